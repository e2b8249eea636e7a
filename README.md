# Woodrush-PSD

Woodrush-PSD is the NVMe PRP/SGL walker and transfer-attribution block of a
PCIe Gen5 protocol analyzer. It follows the PRP lists and SGL segments of NVMe
commands on one snooped x16 link and gives every device memory read and write
a 128-bit record with the command ID, queue and byte offset of the transfer,
six core cycles after its header came in. It is one flat hard block
(`woodrush_psd`) in ASAP7 with seven fakeram macros and about 108,000 standard
cells, running at 1.0 GHz in Gen5 captures and 500 MHz in Gen4 captures.

![Routed layout](runs/images/woodrush_psd_routed.png)

The picture shows the routed layout of release 1.0, as built by runs R10 and
R11 (runs/R10_release.rst; the same layout as commit `fb94029`'s). The
macros are blue; the insert queue is orange, the chain walker red, the match
array pink, the tag table purple, the interval table blue, the register
bank green and the record assembly cyan.

## Status: release 1.0, signed off; release 1.1 in its release run

Release 1.1 is release 1.0 with ECO 1, the fix of the stale list beat made
on release 1.0's routed database (eco/eco1/, runs/R12_eco1.rst). Its
recorded sign-off run R12 (`signoff run signoff/woodrush_psd_eco1.toml
--record` on the working build of `e257edd`) ended in `SIGNOFF PASS
woodrush_psd_eco1: 30 passed` and wrote its rows of runs/signoff.csv. Its
release run is the next full `make signoff` in a clean checkout; until it
passes, the figures below are release 1.0's.


Release 1.0 is commit `89f39cc` (tag `v1.0`). Run R11, `make signoff
SIGNOFF_FLAGS=--release` in a clean checkout of it, with the sign-off
command's release bars and its figures compared with runs/signoff.csv,
ended in:

    SIGNOFF PASS woodrush_psd: 30 passed; not applicable: frozen, antenna, levels, faults

Run R10, `make signoff SIGNOFF_FLAGS=--record` in a clean checkout of
`40953dc` (the same design, scripts and views), ended in `SIGNOFF PASS
woodrush_psd: 29 passed; not applicable: frozen, antenna, levels, faults,
record` and wrote runs/signoff.csv. In both runs every own check passed and
every own check failed on its bad input. The figures below are R10's; R11
gave every one of them again (133 figures, equal but for the simulator's run time), its record check passed 20 of 20 against runs/signoff.csv, and its rebuilt check found the committed views equal to the ones built. Nothing stands in signoff/pending.

| Target (the specification's, or ours where marked) | Limit | Release 1.0 (R10, R11) |
|---|---|---|
| Sign-off, all checks, three modes, SS/TT/FF | SIGNOFF PASS | R11 SIGNOFF PASS with the release bars (30 passed, record 20 of 20); R10 SIGNOFF PASS (29 passed) |
| Setup, sign-off, worst | met | +61.2 ps (gen5 SS); shift SS +124.3 ps |
| Hold, sign-off, worst | met | +9.0 ps (FF); +28.4 ps at SS |
| Hold at every SRAM input, SS and FF, every mode (ours) | 10 ps | +23.3 ps at FF, +94.8 ps at SS |
| Record latency, Gen5 and Gen4 | at most 9 cycles, equal | 6 and 6 |
| Record rate, a header every cycle | 1.0 record per cycle | 1.000 |
| Standard cells, synthesized | 100,000 (twice the requirements' estimate of 50,000), 1.5 times allowed | 108,434 (sign-off count; 108,441 in the synthesis report) |
| Outline | die_area_um2 52,148 to 52,149 | 52,148.5 (200.772 x 259.74 um) |
| Starting utilization, aspect | 54%, 1.3:1 | 55.9% at the floorplan (the outline of the freeze, 54.0% for its RTL), 1.300; 60.7% routed |
| SLVT share | at most 25% | 6.19% |
| core_clk insertion from either capture pin, SS | 350 ps; ours 330 ps | 311.1 ps (gen5), 310.5 ps (gen4); 333.1 ps from scan_clk |
| core_clk skew, SS, gen5 / gen4 / shift | 80 ps; ours 60 ps | 50.2 / 50.6 / 48.5 ps |
| Mode switch, no core_clk pulse under 500 ps | 500 ps | no switch pulse shorter than the steady Gen5 pulse, with SS and FF delays (3,200 switches each way); the steady low phase is 496.991 ps at SS (below) |
| Scan chains | at most 1,000 flops | 36 chains, longest 947 flops; scan shift passed |
| Static IR drop | 3% | 1.33% (VDD), 1.42% (VSS) |
| DRC | none | 0, on 110 of the die's 546 windows (the deck's sampling) |
| Power, workload run, gen5, TT | (reported) | 72.3 mW |
| Mutants caught | 85% all, 70% control | 29 of 30 and 18 of 20 (R10); 29 of 30 and 20 of 20 with the bench of `e7d9617` (M1, the mutant check alone) |
| Bench runs | all pass | 12 of 12 |
| Hand-off views, rebuilt and compared | equal | LEF, nine Liberty models and pin order equal (11 of 11) |

The cell count is about twice the requirements' estimate. The insert queue
takes 37,038 cells, because review case SR-5 needs 32 beats of 505 bits
(*Woodrush-PSD specification*, Size, gives every unit).

### Closed since R7

- The reset paths in shift at SS (R7's only failure): held to 920 ps in the
  repair after the tree; R8 passed every check.
- `generation_wrap`: a list read that completed after its match entry had
  eight or sixteen new owners was attributed to the last owner. The tag
  table now ends a list record when its entry's generation changes (the one
  RTL change after the freeze, 1,302 flops). The run passes and is a
  sign-off bench run; the protocol model no longer assumes a completion
  comes back before the generation wraps.
- The clock insertion after that change: the denser placement made the tree
  builder's leaves smaller and the tree a level deeper (331.4 ps); a leaf
  slew aim of 40 ps gives 311.1 ps.
- The release run: R9 gave the record and the release bars in one run,
  which the sign-off command refuses; R10 and R11 made them one after the
  other.

### Open

- Two control mutants survived R10's draw, both in the tag table's live
  flags (rows 221 and 156). The bench's `generation_wrap` run now waits a
  list read at every tag row (commit `e7d9617`, after the release), and
  each mutant fails it when planted in a copy of the RTL. The sign-off command's mutant check alone on that commit (run M1) catches 29 of 30 and 20 of 20, both of them included. No full sign-off run has this bench yet.

Known weaknesses, not failing anything:

- A stale list beat whose match entry now belongs to a command that keeps an
  address still reads the next-address table and can make that command walk a
  looping segment again at a wrong offset. The bench expects it.
- Against 500 ps taken absolutely, the steady Gen5 low phase at the mux
  output is 3.0 ps short at SS, from the mux cells' rise and fall
  mismatch. No switch makes a shorter pulse.
- One mutant of the draw is unobservable: interval way 1's write data bit 62,
  a field that no output reads.
- The bench's new all-rows case catches a stuck-at-0 of a tag row's entry
  bit only where that bit is 1; its entry is 0.
- The insertion follows the placement density: the live-record change moved
  it by 20 ps until the leaf slew aim was set.
- The utilization starts at 55.9%, not 54%, because the outline stays the
  one fixed at the freeze (the locked die area) and the live records came
  after it.
- The three SPEF files of the hand-off set are equal, because the kit's
  extraction rules hold one model.
- 36 scan chains stand where 32 were planned, because 31 core chains would
  exceed 1,000 flops.
- The protocol model reaches the generation wrap only at a depth bound of 16
  (`make -C model deep`, about 1,000 s); CI does not run the models.
- Figures through the fakeram macros (their arcs, power, IR drop at them and
  their empty layout) rest on typical-only abstract views and are estimates.

## RTL freeze

RTL freeze was declared on the RTL of commit `9d4409d`. The outline that 54%
starting utilization on a 1.3:1 rectangle gives for its netlist
(`scripts/outline.py`) is fixed: die 200.772 x 259.74 um, core 196.452 x
255.42 um, die_area_um2 = 52,148.5. One RTL change came after it, with a
failing bench run as its reason: the live list records of the tag table
(`882560a`).

Cells by unit (`make unit-cells`, a synthesis that keeps the modules; 103,979
cells there against 108,441 in the flat netlist):

| Unit | Cells | Flops |
|---|---|---|
| list_tracker, all | 78,803 | 26,977 |
| of which insert_queue | 37,038 | 17,269 |
| of which tag_table | 12,617 | 2,295 |
| of which match_array | 9,068 | 2,644 |
| of which the list tracker's own logic | 8,247 | 1,233 |
| of which chain_walker | 7,948 | 3,204 |
| of which queue_filter, entry_extractor, SRAM wrappers | 3,885 | 332 |
| interval_table | 10,413 | 2,797 |
| register_bank | 8,582 | 2,580 |
| top-level logic | 3,977 | 0 |
| record_egress, ring_node, request_ingress, clock_mux, reset_sync | 2,204 | 975 |

## Using the repository

`make ci` is the test command; `.ci/run` calls it on a clean checkout. It runs
the sign-off command's lock, design, bench, coverage and mutant checks, the
lock, design and bench checks of the ECO configuration on the patched copy,
the patched bench against the unpatched RTL (which must fail), synthesis, the
flow through global placement with the floorplan check, the equivalence proof
of the placed netlist against the RTL, and the sign-off command's early
check on the placed layout. A local run of `.ci/run` in a clean clone of
`855f647` with an empty HOME ended `7 passed, 0 failed`.

| Target | What it does |
|---|---|
| `make bench` | the twelve testbench runs in Verilator (`tb/run.sh`); fails if a run fails |
| `make synth`, `make unit-cells` | synthesis to build/synth/woodrush_psd.v; cells by unit |
| `make place` | synthesis, floorplan, scan insertion and placement, picture |
| `make layout-cts`, `layout-route`, `layout-final`, `layout-gds` | clock tree with scan reorder and repair, routing, fill, GDS |
| `make handoff` | the hand-off views of the routed layout into build/handoff (views/ holds the committed ones) |
| `make layout-check` | the floorplan and scan check on a layout |
| `make early` | the sign-off command's early check on the placed layout |
| `make model` | the two Murphi models (needs the rumur package); `make -C model variants`, `make -C model deep` |
| `make mode-switch`, `mode-switch-delays`, `xprop`, `scan-shift`, `slvt`, `clock-tree`, `macro-hold` | the project's own checks |
| `make own-checks-bad` | every own check on a bad input, each of which must fail |
| `make eco1-source` | the copy of the RTL and bench with ECO 1's patches in build/eco1/src |
| `make eco1-synth`, `eco1-layout`, `eco1-handoff`, `eco1-picture` | synthesis of the patched RTL; the ECO stage on release 1.0's routed database with the final report and GDS; its hand-off views; its pictures |
| `make eco1-bench`, `eco1-bench-unpatched`, `eco1-known-misses` | the ECO configuration's lock, design and bench checks; the patched bench on the unpatched RTL, which must fail; the listed miss `slot_race`, which fails |
| `make signoff` | every level from a clean checkout to GDS for release 1.0 and ECO 1, both hand-off sets, both sign-off runs side by side with the own checks on both layouts (about two and a half hours on this machine, outside CI); `SIGNOFF_FLAGS` and `ECO1_SIGNOFF_FLAGS` go to the two runs (`--record` renews a configuration's rows of runs/signoff.csv, and `--release` then runs with the release bars against them, in a run of its own) |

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
- views/: the hand-off LEF, Liberty models and pin order of release 1.0's layout (built by `make handoff` from `fb94029`'s layout, compared in R10 and R11)
- eco/eco1/: ECO 1's RTL and bench patches, its netlist edit and layout script (`eco.tcl`), and the hand-off views of release 1.1 (built by `make eco1-handoff`, compared in R12)
- signoff/: the locked limits, the design settings that both configurations share (`woodrush_psd_block.toml`), release 1.0's configuration and ECO 1's
