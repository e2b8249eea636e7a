# Woodrush-PSD

Woodrush-PSD is the NVMe PRP/SGL walker and transfer-attribution block of a
PCIe Gen5 protocol analyzer. It follows the PRP lists and SGL segments of NVMe
commands on one snooped x16 link and gives every device memory read and write
a 128-bit record with the command ID, queue and byte offset of the transfer,
six core cycles after its header came in. It is one flat hard block
(`woodrush_psd`) in ASAP7 with seven fakeram macros and about 108,000 standard
cells, running at 1.0 GHz in Gen5 captures and 500 MHz in Gen4 captures.

![Routed layout](runs/images/woodrush_psd_eco1_routed.png)

The picture shows the routed layout of release 1.1 (ECO 1 on release 1.0's
layout), as built by E1 and rebuilt byte for byte by R14
(runs/R12_eco1.rst). The
macros are blue; the insert queue is orange, the chain walker red, the match
array pink, the tag table purple, the interval table blue, the register
bank green and the record assembly cyan.

## Status: release 1.1, signed off

Release 1.1 is commit `8215a27` (tag `v1.1`): release 1.0 with ECO 1, the
fix of release 1.0's stale list beat, made as a scripted functional ECO on
release 1.0's routed database (eco/eco1/; *Woodrush-PSD specification*,
ECO 1; runs/R12_eco1.rst). Its release run R15, `signoff run
signoff/woodrush_psd_eco1.toml -j 9 --release` in a clean checkout of it
whose build `make signoff` had just made (run R14), ended in:

    SIGNOFF PASS woodrush_psd_eco1: 31 passed; not applicable: antenna, levels, faults

with the release bars, its figures compared with those that R12 recorded
(`signoff run signoff/woodrush_psd_eco1.toml --record` on the working
build of `e257edd`, `SIGNOFF PASS woodrush_psd_eco1: 30 passed`). R14
rebuilt release 1.0 and the ECO layout byte for byte, passed every own
check on both layouts and failed each on its bad input, but its two
sign-off runs side by side, six checks each, ran the machine out of memory
(runs/R12_eco1.rst). Nothing stands in signoff/pending.

Release 1.0 (commit `89f39cc`, tag `v1.0`, runs R10 and R11) stays as it
was signed off; `make` still builds it exactly, and its committed views
still equal the rebuilt ones (R14's rebuilt check).

| Target (the specification's, or ours where marked) | Limit | Release 1.0 (R10, R11) | Release 1.1 (R12, R15) |
|---|---|---|---|
| Sign-off, all checks, three modes, SS/TT/FF | SIGNOFF PASS | R11 PASS with the release bars (30 passed) | R15 PASS with the release bars (31 passed, record 20 of 20); R12 PASS (30 passed) |
| Setup, sign-off, worst | met | +61.2 ps (gen5 SS); shift SS +124.3 ps | +61.2 ps (gen5 SS); shift SS +124.0 ps |
| Hold, sign-off, worst | met | +9.0 ps (FF); +28.4 ps at SS | +9.0 ps (FF); +28.4 ps at SS |
| Hold at every SRAM input, SS and FF, every mode (ours) | 10 ps | +23.3 ps at FF, +94.8 ps at SS | +23.3 ps at FF, +95.0 ps at SS |
| Record latency, Gen5 and Gen4 | at most 9 cycles, equal | 6 and 6 | 6 and 6 |
| Record rate, a header every cycle | 1.0 record per cycle | 1.000 | 1.000 |
| Standard cells, synthesized | 100,000 (twice the requirements' estimate of 50,000), 1.5 times allowed | 108,434 (sign-off count) | 109,779 for the patched RTL's synthesis; the layout holds release 1.0's cells and 88 more |
| Outline | die_area_um2 52,148 to 52,149 | 52,148.5 (200.772 x 259.74 um) | unchanged (frozen) |
| Starting utilization, aspect | 54%, 1.3:1 | 55.9% at the floorplan, 1.300; 60.7% routed | 61.2% routed |
| SLVT share | at most 25% | 6.19% | 6.19% |
| core_clk insertion from either capture pin, SS | 350 ps; ours 330 ps | 311.1 ps (gen5), 310.5 ps (gen4); 333.1 ps from scan_clk | 311.3 ps (gen5), 310.7 ps (gen4); 333.2 ps from scan_clk |
| core_clk skew, SS, gen5 / gen4 / shift | 80 ps; ours 60 ps | 50.2 / 50.6 / 48.5 ps | 50.3 / 50.6 / 48.5 ps |
| Mode switch, no core_clk pulse under 500 ps | 500 ps | no switch pulse shorter than the steady Gen5 pulse, with SS and FF delays (3,200 switches each way); the steady low phase is 496.991 ps at SS (below) | the same, on the ECO netlist's delays |
| Scan chains | at most 1,000 flops | 36 chains, longest 947 flops; scan shift passed | the same |
| Static IR drop | 3% | 1.33% (VDD), 1.42% (VSS) | 1.42% worst |
| DRC | none | 0, on 110 of the die's 546 windows (the deck's sampling) | 0, on the same windows |
| Power, workload run, gen5, TT | (reported) | 72.3 mW | 72.3 mW |
| Mutants caught | 85% all, 70% control | 29 of 30 and 18 of 20 (R10); 29 of 30 and 20 of 20 with the bench of `e7d9617` (M1, the mutant check alone) | 28 of 30 and 18 of 21 (R12); 28 of 30 and 19 of 21 (the other two one equivalent, one hung) with the bench of the release (R15) |
| Bench runs | all pass | 12 of 12 | 12 of 12; the listed miss `slot_race` fails (below) |
| Hand-off views, rebuilt and compared | equal | 11 of 11 | 11 of 11 (eco/eco1/views) |
| ECO change (ours): cells added, moved; nets rerouted | at most 176, 0; at most 200 | | 88, 0; 190 |

Release 1.1's clock figures come from the flow's extraction of the ECO
layout, its SRAM hold and mode switch from the sign-off parasitics of R12,
on the layout that R14 rebuilt byte for byte.

### What 1.1 changes

A list beat reads the next-address table only for a live match entry of its
own generation. A stale beat of a freed or re-owned entry therefore no longer
takes the table port from a waiting address, and a segment that loops on
itself is found as repeated and walked once at its right offsets
(*Woodrush-PSD interface*, Command tracking, and Errata of release 1.0). The
pins, the LEF and the pin order are those of release 1.0; the Liberty models
moved by up to 3 ps on some input constraints (doc/integration.rst).

### Closed

- The stale list beat of release 1.0, by ECO 1. The patched bench fails
  `sgl` on the release 1.0 RTL (16 records at offset 0x1800) and passes all
  twelve runs on release 1.1 (`make eco1-bench-unpatched` shows the first on
  every CI run).
- The two control mutants that survived R10's draw: the bench of `e7d9617`
  catches them (M1). No full sign-off run of release 1.0's configuration
  has reached its mutant check with that bench: R13 and R14 were stopped
  before it.
- The control mutant that survived R12's draw (tag row 90's live flag
  cleared at every edge): `case_live_rows` catches it when planted, as do
  the same fault on rows 0 and 255, and R15's mutant check catches it in `limits`.

### Open

- `make signoff` with both sign-off runs side by side has not ended on this
  machine: at six checks each they ran out of memory (R14). Four each, the
  default, is untried.

- `slot_race`, a listed miss of both releases: a new command that takes a
  slot one to three edges behind an old command's list beat with a chain
  pointer leaves the chain pointer's next-page entry live, and a later read
  of that page is attributed to the old command (five records fail;
  *Woodrush-PSD interface*, Errata of releases 1.0 and 1.1). The run stands
  outside the passing set, and `make eco1-known-misses` shows it failing.
- One mutant of R12's draw survives and no passing test can see it: slot
  156's kept address held through a new command. The address is read only
  for a live entry, and the new command writes its own address first; the
  one window is the race above.

Known weaknesses, not failing anything:

- Every stale beat of the bench has a freed entry. None meets an entry that
  is valid again with a new generation, so the generation compare of ECO 1
  is proved equal to the RTL (equiv and rtl) but driven by no bench case.
- Two differences between the reference model and the RTL were found by
  reading and are not exercised by any case: with no free entry for a
  walked segment descriptor's second page, the model frees the command's
  own entry while the RTL moves it onto the new segment; on a PRP
  `QUEUE_FULL` drop, the model frees every entry of the command, the RTL
  the dropped beat's entry and its successor.
- Against 500 ps taken absolutely, the steady Gen5 low phase at the mux
  output is 3.0 ps short at SS (496.991 ps), from the mux cells' rise and
  fall mismatch. No switch makes a pulse shorter than the steady one.
- One mutant of each draw is unobservable: interval way 1's write data bit
  62, a field that no output reads.
- The all-rows case of `generation_wrap` catches a stuck-at-0 of a tag row's
  entry bit only where that bit is 1; its entry is 0.
- The frozen check of the ECO starts from the DEF written from release
  1.0's routed database, because the sign-off tools do not read the
  database's schema.
- `make eco1-equivalence` (the team's equivalence check of the ECO netlist
  against the patched RTL) was stopped after 31 minutes without a verdict,
  once the sign-off equiv and rtl checks had passed; it is not part of
  `make signoff`.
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
