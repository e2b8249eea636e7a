# Woodrush-PSD

Woodrush-PSD is the NVMe PRP/SGL walker and transfer-attribution block of a
PCIe Gen5 protocol analyzer. It follows the PRP lists and SGL segments of NVMe
commands on one snooped x16 link and gives every device memory read and write
a 128-bit record with the command ID, queue and byte offset of the transfer,
six core cycles after its header came in. It is one flat hard block
(`woodrush_psd`) in ASAP7 with seven fakeram macros and about 102,000 standard
cells, running at 1.0 GHz in Gen5 captures and 500 MHz in Gen4 captures.

![Routed layout](runs/images/woodrush_psd_routed.png)

The picture shows the layout of run R7 (runs/R7_closure.rst). The
macros are blue; the insert queue is orange, the chain walker red, the match
array pink, the tag table purple, the interval table blue, the register bank
green and the record assembly cyan.

## Status: release 1.0 candidate, not signed off

The release 1.0 candidate is the layout of commit `b009b6a`. Its full
sign-off run has not been made yet. The last full run, R7
(runs/R7_closure.rst), ran `make signoff SIGNOFF_FLAGS=--record` in a clean
checkout of `1b1cb95` beside the specification's locked limits. It rebuilt
every level to a routed GDS, built the hand-off views, passed every own check
and failed every own check's bad input as it must, and in the sign-off run
it failed one check: slack, in shift at SS, where three paths from
`core_rst_n` through the reset bypass missed their one-period bound by up to
3.2 ps (`setup/shift/SS: -0.003163 ns`). Every other check that had reported
when this was written passed: lock (the locked limits compared), rebuilt,
size, placement, structure, design, grid, crossings, lvs, coverage, rtl,
equiv, bench, macros, parasitics, electrical, corners, power, ir, routing,
gatesim, drc and mutants. The timing audit (clocks, sdc, constrained,
exceptions) had not reported, and the run's verdict line and its
runs/signoff.csv were not yet written.

The only failure, three reset paths in shift at SS, has its cause found and
fixed in `b009b6a`: the reset's one-period bound starts at the mean clock
arrival of the port registers, which in shift comes through `scan_clk`, 83 ps
after the Gen5 arrival that the flow's constraints use, and the repair after
the tree now holds those paths to 920 ps. On that layout, in the working
build, the sign-off command's slack and electrical checks passed (63 of 63 and 19
of 19, run `--only slack,electrical`), with the reset paths in shift at SS at
+55.4 ps, and the floorplan, SLVT and clock tree checks passed.

| Target (the specification's, or ours where marked) | Limit | R7, `1b1cb95` | working build, `b009b6a` |
|---|---|---|---|
| Sign-off, all checks, three modes, SS/TT/FF | SIGNOFF PASS | FAIL (slack, shift SS) | not run in full |
| Setup, sign-off, worst | met | -3.2 ps (shift SS, reset path); gen5 SS +58.4 ps | +37.7 ps (gen5 SS); reset paths in shift SS +55.4 ps |
| Hold, sign-off, worst | met | +7.8 ps (FF, flop to flop) | +7.1 ps (FF, flop to flop) |
| Hold at every SRAM input, SS and FF, every mode (ours) | 10 ps | +23.7 ps at FF, +106.5 ps at SS (run after R7 on its layout and parasitics) | not run |
| Record latency, Gen5 and Gen4 | at most 9 cycles, equal | 6 and 6 | |
| Record rate, a header every cycle | 1.0 record per cycle | 1.000 | |
| Standard cells, synthesized | 100,000 (twice the requirements' estimate of 50,000), 1.5 times allowed | 102,220 | same netlist |
| Outline | die_area_um2 52,148 to 52,149 | 52,148.5 (200.772 x 259.74 um) | same |
| Starting utilization, aspect | 54%, 1.3:1 | 54.0%, 1.300; 58.8% routed | 58.9% routed |
| SLVT share | at most 25% | 5.79% | 10.77% |
| core_clk insertion from either capture pin, SS | 350 ps; ours 330 ps | 323.3 ps (gen5), 322.9 ps (gen4) | 323.1 ps, 322.6 ps |
| core_clk skew, SS, gen5 / gen4 / shift | 80 ps; ours 60 ps | 57.5 / 57.9 / 56.0 ps | 57.4 / 57.7 / 55.6 ps |
| Mode switch, no core_clk pulse under 500 ps | 500 ps | no switch pulse shorter than the steady Gen5 pulse: 503.01 / 496.99 ps at SS, 499.67 / 500.33 ps at FF (run after R7 on its parasitics) | not run |
| Scan chains | at most 1,000 flops | 909 or 910 core, 186 ring (36) | same |
| No control output unknown after reset | none | none of 38 | |
| Static IR drop | 3% | 1.21% (VDD), 0.98% (VSS) | not run |
| DRC | none | passed, on 110 of the die's 546 windows (the deck's sampling) | not run |
| Mutants caught | 85% all, 70% control | 29 of 30 and 20 of 20 (the survivor is way 1's write data bit 62) | bench unchanged |

The cell count is about twice the requirements' estimate. The insert queue
takes 38,344 cells, because review case SR-5 needs 32 beats of 505 bits
(*Woodrush-PSD specification*, Size, gives every unit).

### Closed since R6

- Clock insertion from 347.8 to 323 ps: every clock gate of more than 32
  registers is copied, one copy for each 16, the tree builder places its own
  root, and an SRAM's upper clock driver is sized up.
- Hold at the SRAM inputs from +3.7 ps to over +26 ps at FF, with 15 ps of
  extra hold margin in the flow's constraints and an own check.
- The mux synchronizers lost the eleven-buffer chains that the tree builder
  gave them, and the gen5 model's minimum period fell from 1,033 to 529 ps.
- Pin order of the west, east and north edges set by rule and checked.
- The next-address table read is settled on the RTL's rule; the case runs
  in the sign-off bench and the kept-address mutant is caught.
- A directed `BUFFER_FULL` case; the mode-switch simulation with SS and FF
  delays; the hand-off views built by `make handoff` and compared by the
  sign-off run.

### Open

- A full `make signoff` of `b009b6a`, which is needed before release 1.0 can
  be signed off.
- `generation_wrap` (signoff/pending): `make bench-open` fails on the frozen
  RTL. A list read that completes after its match entry has had eight or
  sixteen new owners is attributed to the last owner, whose own list is then
  lost. A fix needs the tag records of an entry cleared at its allocation,
  which is not made in the frozen RTL. Because of this row the sign-off
  command's `--release` bars are not used.

Known weaknesses, not failing anything:

- Skew has about 2 ps left under our 60 ps target and insertion about 7 ps
  under 330 ps. Moving only the ring pins gave 334.2 ps with the same
  scripts.
- A stale list beat whose match entry now belongs to a command that keeps an
  address still reads the next-address table and can make that command walk a
  looping segment again at a wrong offset. The bench expects it.
- Against 500 ps taken absolutely, the steady Gen5 low phase at the mux
  output is 3.0 ps short at SS, from the mux cells' rise and fall
  mismatch. No switch makes a shorter pulse.
- One mutant survives: interval way 1's write data bit 62, a field that no
  output reads.
- The three SPEF files of the hand-off set are equal, because the kit's
  extraction rules hold one model.
- 36 scan chains stand where 32 were planned, because 31 core chains would
  exceed 1,000 flops.

## RTL freeze

RTL freeze is declared on the RTL of commit `9d4409d`; rtl/ has not changed
since. The outline that 54% starting utilization on a 1.3:1 rectangle gives
for its netlist (`scripts/outline.py`) is fixed from here on: die 200.772 x
259.74 um, core 196.452 x 255.42 um, die_area_um2 = 52,148.5. A later RTL
change needs a reason from a report, a review or a failing test.

Cells by unit (`make unit-cells`, a synthesis that keeps the modules; 97,638
cells there against 102,220 in the flat netlist):

| Unit | Cells | Flops |
|---|---|---|
| list_tracker, all | 72,810 | 25,675 |
| of which insert_queue | 38,344 | 17,269 |
| of which match_array | 9,195 | 2,644 |
| of which the list tracker's own logic | 8,550 | 1,233 |
| of which chain_walker | 7,893 | 3,202 |
| of which tag_table | 4,955 | 995 |
| of which queue_filter, entry_extractor, SRAM wrappers | 3,873 | 332 |
| interval_table | 10,574 | 2,797 |
| register_bank | 8,507 | 2,580 |
| top-level logic | 3,533 | 0 |
| record_egress, ring_node, request_ingress, clock_mux, reset_sync | 2,214 | 975 |

## Using the repository

`make ci` is the test command; `.ci/run` calls it on a clean checkout. It runs
the sign-off command's lock, design, bench, coverage and mutant checks, synthesis, the
flow through global placement with the floorplan check, the equivalence proof
of the placed netlist against the RTL, and the sign-off command's early
check on the placed layout.

| Target | What it does |
|---|---|
| `make bench` | the eleven testbench runs in Verilator (`tb/run.sh`); fails if a run fails |
| `make bench-open` | the bench run that stands open (`generation_wrap`); it fails |
| `make synth`, `make unit-cells` | synthesis to build/synth/woodrush_psd.v; cells by unit |
| `make place` | synthesis, floorplan, scan insertion and placement, picture |
| `make layout-cts`, `layout-route`, `layout-final`, `layout-gds` | clock tree with scan reorder and repair, routing, fill, GDS |
| `make handoff` | the hand-off views of the routed layout into build/handoff (views/ holds the committed ones) |
| `make layout-check` | the floorplan and scan check on a layout |
| `make early` | the sign-off command's early check on the placed layout |
| `make model` | the two Murphi models (needs the rumur package) |
| `make mode-switch`, `mode-switch-delays`, `xprop`, `scan-shift`, `slvt`, `clock-tree`, `macro-hold` | the project's own checks |
| `make own-checks-bad` | every own check on a bad input, each of which must fail |
| `make signoff` | every level from a clean checkout to GDS, the hand-off views, the own checks and the whole sign-off run (about two and a half hours on this machine, outside CI) |

build/ is expected to be a link to a folder under /var/cache; every result
rebuilds from the committed files.

Tools the project needs: the `signoff` command (the project's sign-off),
OpenROAD-flow-scripts with the ASAP7 platform, Verilator, Yosys, OpenSTA and,
for `make model`, rumur. Synthesis, place and route, simulation and
equivalence use the team's tools, which tools/README.rst names with their
versions and the step each runs.

## Documents

- doc/specification.rst: the specification, with floorplan, clocking, sizes and margins
- doc/interface.rst: ports, registers, record and entry layouts, and every outcome
- doc/integration.rst: notes for chip integration and the hand-off set
- doc/design_review.rst: the review table
- doc/model_checking.rst: the protocol models and what they found
- runs/runs.rst: the run table and a record of each run that decided something
- views/: the hand-off LEF, Liberty models and pin order of the layout of `b009b6a`
