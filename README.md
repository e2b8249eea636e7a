# Woodrush-PSD

Woodrush-PSD is the NVMe PRP/SGL walker and transfer-attribution block of a
PCIe Gen5 protocol analyzer. It follows the PRP lists and SGL segments of NVMe
commands on one snooped x16 link and gives every device memory read and write
a 128-bit record with the command ID, queue and byte offset of the transfer,
six core cycles after its header came in. It is one flat hard block
(`woodrush_psd`) in ASAP7 with seven fakeram macros and about 102,000 standard
cells, running at 1.0 GHz in Gen5 captures and 500 MHz in Gen4 captures.

![Routed layout](runs/images/woodrush_psd_routed.png)

The picture shows the final layout of run R6 (runs/R3_first_full_pass.rst).
The macros are blue; the insert queue is orange, the chain walker red, the
match array pink, the tag table purple, the interval table blue, the register
bank green and the record assembly cyan.

## Status

**Signed off by the sign-off command:** run R6, `make signoff
SIGNOFF_FLAGS=--record` in a clean checkout of commit `c5e64f9`, ended with
`SIGNOFF PASS woodrush_psd: 28 passed` (gen5, gen4 and shift at SS, TT and
FF, the comparison with the specification's locked limits included). The project's
own checks passed on the same layout, and each was seen to fail on its bad
input. RTL freeze is declared below. Figures in this file come from R6 on
`c5e64f9` unless a row names another run; the commits after it change the
bench, make targets, records and documents, not the layout.

Closed in R3 to R6: the unread header bits and every clock-domain crossing
are listed with their reasons, shift-mode setup at the clock mux, the unknown
`scan_out` after reset, unbuffered `scan_out` ports, and the clock insertion
that an SRAM clock buffer had pushed to 359 ps.

Open, as signoff/pending lists them with their figures:

- `stale_table_read`: `make bench-open` fails on the frozen RTL. The RTL and
  the specification differ on when the next-address table is read for a
  freed command's list beat (one match entry in use where two are
  specified). The case is not part of the sign-off bench.
- `mode_switch`: the clock-mux simulation runs in zero delay only.

Known weaknesses, not failing anything: clock insertion has 2.2 ps of margin
and hold at FF 3.7 ps (into an SRAM whose view is typical only); two mutants
survive the bench (a write data bit that no output reads, and the case
above); 36 scan chains stand where 32 were planned, because 31 core chains
would exceed 1,000 flops; the DRC deck ran on 110 of the die's 546 windows.

| Target (the specification's) | Limit | Measured | Run |
|---|---|---|---|
| Sign-off, all checks, three modes, SS/TT/FF | SIGNOFF PASS | SIGNOFF PASS, 28 passed | R6 |
| Setup and hold, sign-off | met in every mode and corner | worst setup +47.7 ps (gen5 SS), worst hold +3.7 ps (FF) | R6 |
| Record latency, Gen5 and Gen4 | at most 9 cycles, equal | 6 and 6 | R6 bench check |
| Record rate, a header every cycle | 1.0 record per cycle | 1.000 | R6 bench check |
| Standard cells, synthesized | planned 100,000; the size check allows 1.5 times | 102,220 | R6 size check |
| Starting utilization, aspect | 54%, 1.3:1 | 54.0%, 1.300; 57.8% routed | outline of the frozen netlist; R6 |
| SLVT share | at most 25% | 5.0% | own SLVT check on R6 |
| Scan chains | at most 1,000 flops | 909 or 910 core, 186 ring (36 chains) | floorplan check on R6 |
| core_clk skew / insertion from the capture pin | 80 ps / 350 ps | 51.8 ps / 347.8 ps (SS) | own clock tree check on R6 |
| Mode switch, no core_clk pulse under 500 ps | 500 ps | 500 ps shortest, both orders, zero delay | own mode-switch simulation on R6 |
| No control output unknown after reset | none | none of 38 | own four-state simulation on R6 |
| Static IR drop | 3% | 0.95% | R6 ir check |
| Mutants caught | 85% all, 70% control | 28 of 30, 20 of 20 | CI run on `8a185e4` (26 of 30 on R6's bench) |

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
| `make bench-open` | the bench case that stands open (`stale_table_read`); it fails |
| `make synth`, `make unit-cells` | synthesis to build/synth/woodrush_psd.v; cells by unit |
| `make place` | synthesis, floorplan, scan insertion and placement, picture |
| `make layout-cts`, `layout-route`, `layout-final`, `layout-gds` | clock tree with scan reorder and repair, routing, fill, GDS |
| `make layout-check` | the floorplan and scan check on a layout |
| `make early` | the sign-off command's early check on the placed layout |
| `make model` | the two Murphi models (needs the rumur package) |
| `make mode-switch`, `xprop`, `scan-shift`, `slvt`, `clock-tree` | the project's own checks |
| `make own-checks-bad` | every own check on a bad input, each of which must fail |
| `make signoff` | every level from a clean checkout to GDS, the own checks and the whole sign-off run (about two and a half hours on this machine, outside CI) |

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
