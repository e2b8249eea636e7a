# Woodrush-PSD

Woodrush-PSD is the NVMe PRP/SGL walker and transfer-attribution block of a
PCIe Gen5 protocol analyzer. It follows the PRP lists and SGL segments of NVMe
commands on one snooped x16 link and gives every device memory read and write
a 128-bit record with the command ID, queue and byte offset of the transfer,
six core cycles after its header came in. It is one flat hard block
(`woodrush_psd`) in ASAP7 with seven fakeram macros and about 108,000 standard
cells, running at 1.0 GHz in Gen5 captures and 500 MHz in Gen4 captures.

![Routed layout](runs/images/woodrush_psd_eco2_routed.png)

The routed layout of release 1.2, as `make signoff` built it in R17 (a clean
checkout of `d76d421`). The macros are blue; the insert queue is orange, the
chain walker red, the match array pink, the tag table purple, the interval
table blue, the register bank green and the record assembly cyan. The 38
cells of ECO 2 are in runs/images/woodrush_psd_eco2_cells.png.

## Releases

A clone of the repository holds no tags, so each release is named by its
commit.

| Release | Commit | Signed off by | What it changed |
|---|---|---|---|
| 1.0 | `89f39cc` | R10 (`--record`), R11 (`--release`) | the block |
| 1.1 | `8215a27` | R12 (`--record`), R15 (`--release`) | ECO 1 on 1.0's routed database: a stale list beat no longer reads the next-address table |
| 1.2 | `8aae26c` | R17 (`make signoff` with `--record`, clean checkout), R18 (`--release`, on R17's build at `8aae26c`) | ECO 2 on 1.1's routed database: a new command's slot take frees the entries that an old command's list beat takes just before it, and a walked segment is tracked whole or not at all |

Each release stays as it was signed off: `make` builds release 1.0, and
`make signoff` builds all three, byte for byte in R17 (DEF, netlist and
parasitics of each layout; the GDS headers carry time stamps).

## Status: release 1.2, signed off

Release 1.2 is commit `8aae26c`: release 1.1 with ECO 2, made as a
scripted functional ECO on release 1.1's routed database (eco/eco2/;
*Woodrush-PSD specification*, ECO 2; runs/R16_eco2.rst). R17 ran `make
signoff SIGNOFF_FLAGS=--record` in a clean checkout of `d76d421`. It rebuilt
releases 1.0, 1.1 and 1.2 byte for byte, passed every own check on release
1.2's layout, saw each own check fail on its bad input (31 of 31), and
ended its sign-off run in

    SIGNOFF PASS woodrush_psd_eco2: 30 passed; not applicable: antenna, levels, faults, record

with make's exit 0. R18 then ran `signoff run signoff/woodrush_psd_eco2.toml
-j 9 --release` on that build, brought to `8aae26c` (the same layouts and
the bench with two more cases), in 60 min at a peak of 35.3 GiB, and
ended in

    SIGNOFF PASS woodrush_psd_eco2: 31 passed; not applicable: antenna, levels, faults

Nothing stands in signoff/pending.

| Target (the specification's, or ours where marked) | Limit | Release 1.2 | Release 1.1 |
|---|---|---|---|
| Sign-off, all checks, three modes, SS/TT/FF | SIGNOFF PASS | R18 PASS with the release bars (31 passed, record 20 of 20); R17 PASS (30 passed) | R15 PASS, release bars (31 passed); R12 PASS |
| Setup, sign-off, worst | met | +61.2 ps (gen5 SS); shift SS +123.4 ps (R17) | +61.2 ps (gen5 SS); shift SS +124.0 ps |
| Hold, sign-off, worst | met | +9.0 ps (FF); +28.4 ps at SS (R17) | +9.0 ps (FF) |
| Hold at every SRAM input, SS and FF, every mode (ours) | 10 ps | +23.3 ps at FF, +111.4 ps at SS (R17's parasitics) | +23.3 ps at FF, +95.0 ps at SS |
| Record latency, Gen5 and Gen4 | at most 9 cycles, equal | 6 and 6 (R17) | 6 and 6 |
| Record rate, a header every cycle | 1.0 record per cycle | 1.000 (R17) | 1.000 |
| Standard cells, synthesized | 100,000, 1.5 times allowed | 108,058 for the patched RTL's synthesis; the layout holds 1.1's cells and 38 more (R17) | 109,779 |
| Outline | die_area_um2 52,148 to 52,149 | 52,148.5, frozen (R17) | 52,148.5, frozen |
| SLVT share | at most 25% | 6.19% (R17) | 6.19% |
| core_clk insertion from either capture pin, SS | 350 ps; ours 330 ps | 311.3 ps (gen5), 310.7 ps (gen4); 333.2 ps from scan_clk (R17) | 311.3, 310.7; 333.2 ps |
| core_clk skew, SS, gen5 / gen4 / shift | 80 ps; ours 60 ps | 50.3 / 50.6 / 48.5 ps (R17; see below) | 50.3 / 50.6 / 48.5 ps |
| Mode switch, no core_clk pulse under 500 ps | 500 ps | no switch pulse shorter than the steady Gen5 pulse, with the ECO 2 netlist's SS and FF delays (3,200 switches each way); the steady low phase is 496.991 ps at SS (R17) | the same reading on 1.1's netlist |
| Scan chains | at most 1,000 flops | 36 chains, longest 947 flops, shift passed (R17) | the same |
| Static IR drop | 3% | 1.42% (R17) | 1.42% |
| DRC | none | 0, on 110 of the die's 546 windows, the deck's sampling (R17) | 0 |
| Power, workload run, gen5, TT | (reported) | 72.3 mW (R17) | 72.3 mW |
| Mutants caught | 85% all, 70% control | 28 of 30, 20 of 20 (R17) | 28 of 30, 19 of 21 (R15) |
| Bench runs | all pass | 12 of 12, the slot race cases in `limits` (R17) | 12 of 12, `slot_race` a listed miss |
| Hand-off views, rebuilt and compared | equal | 11 of 11 (R17, eco/eco2/views) | 11 of 11 |
| ECO change (ours): cells added, moved, removed, resized; nets rerouted | at most 76, 0, 0, 0; at most 120 | 38, 0, 0, 0; 100 (R17) | 88, 0, 0, 0; 190 |

Release 1.0's configuration alone (R16, the working build of `0afebbc`):
SIGNOFF PASS, 30 passed, mutants 29 of 30 and 20 of 20 with the bench of
`e7d9617`.

Clock skew has two readings. The own clock tree check measures the spread
of one core_clk edge's arrivals at the registers in each mode at SS, as the
specification states the target (about 50 ps). The clock tree step's timer
also reports the spread over all modes and edges with the 5% OCV derates
applied, late arrival against early: 78.2 ps in release 1.0's clock tree
report, also under 80 ps. We judge the target by the first reading,
because the derates are a timing margin that the sign-off slack checks
already apply to every path, and counting them in the skew as well would
count them twice. Our own 60 ps target is judged the same way.

## Closed

- The slot race of releases 1.0 and 1.1, by ECO 2 (*Woodrush-PSD
  interface*, Commands and Errata of releases 1.0 and 1.1). The bench of
  1.2 fails on release 1.1's RTL with 12 failures and passes on 1.2;
  `make eco2-bench-unpatched` repeats the failing half on every CI run.
- A walked segment's refused second page: the model was right, and ECO 2
  makes the RTL track neither page (`case_segment_second_page_refused`).
- A PRP `QUEUE_FULL` drop: the RTL was right, and the model now frees only
  the dropped beat's entry (`case_chain_kept_after_queue_full`).
- `make signoff` from a clean checkout to SIGNOFF PASS with exit 0 (R17):
  70 min, peak 36.8 GiB of the machine's 47 GiB.
- Release 1.0's mutant figures with the bench of `e7d9617` now come from a
  full sign-off run (R16).

## Open

- After release 1.2, main's bench adds `case_old_generation_record`,
  which drives ECO 1's generation compare (`sgl` fails with the compare
  taken out), and a model fix for `BAD_COMPLETION` and `OUT_OF_ORDER`
  drops with its case. `make eco2-bench` (design and bench checks) passes
  with it, and it fails on 1.1's RTL; no full sign-off run has used it yet.
- Four differences between the model and the RTL that no case exercises
  (*Woodrush-PSD specification*, ECO 2): a read of the old next page at
  exactly the fifth edge with an aliasing tag (the RTL counts `TAG_ALIAS`),
  an SGL `QUEUE_FULL` drop of a Segment descriptor's beat, a completion
  right after a `QUEUE_FULL` drop, and segment lengths of 1 to 15 bytes.
- `make signoff-1.0` and `make signoff-1.1` were not run in this form. R16
  ran release 1.0's configuration by the same command line on the working
  build; release 1.1's last full run is R15.
- `make eco2-equivalence`, the team's equivalence check of the ECO 2
  netlist, was not run; the sign-off equiv and rtl checks passed on it
  (R17).

## Known weaknesses

- Against 500 ps taken absolutely, the steady Gen5 low phase at the mux
  output is 3.0 ps short at SS (496.991 ps), from the mux cells' rise and
  fall mismatch. No switch makes a pulse shorter than the steady one.
- One mutant of each draw is unobservable: interval way 1's write data bit
  62, which no output reads. A second, the kept address of a slot held
  through a new command, cannot be seen by a passing test (*Woodrush-PSD
  specification*, ECO 2).
- With a gap of two or three edges, the old command's next-page entry
  stands for one edge before the late free, and a read sampled at exactly
  the fifth edge after the beat is recorded against it and then ignored.
  With two edges the old command's kept address is written one edge after
  the take; no beat can read it.
- The all-rows case of `generation_wrap` catches a stuck-at-0 of a tag row's
  entry bit only where that bit is 1.
- The frozen checks of both ECOs start from DEF files, because the sign-off
  tools do not read the router's database schema.
- The equivalence checks of the team's tool on the ECO netlists
  (`make eco1-equivalence`, `eco2-equivalence`) are not part of
  `make signoff`; eco1's was stopped after 31 minutes without a verdict.
  The sign-off equiv and rtl checks judge both ECO netlists.
- The utilization starts at 55.9%, not 54%, because the outline stays the
  one fixed at the freeze and the live records came after it. The
  insertion follows the placement density.
- The three SPEF files of the hand-off set are equal, because the kit's
  extraction rules hold one model. 36 scan chains stand where 32 were
  planned.
- The protocol model reaches the generation wrap only at a depth bound of
  16 (`make -C model deep`); CI does not run the models.
- Figures through the fakeram macros rest on typical-only abstract views
  and are estimates.

## Using the repository

`make ci` is the test command; `.ci/run` calls it on a clean checkout. It
runs the sign-off command's lock, design, bench, coverage and mutant checks,
the lock, design and bench checks of both ECO configurations on their
patched copies, the bench of each ECO against the RTL before it (which must
fail), synthesis, the flow through global placement with the floorplan
check, the equivalence proof of the placed netlist and the sign-off
command's early check.

| Target | What it does |
|---|---|
| `make bench` | the twelve testbench runs in Verilator (`tb/run.sh`) |
| `make synth`, `make place`, `layout-cts`, `layout-route`, `layout-final`, `layout-gds` | release 1.0 from synthesis to GDS |
| `make handoff`, `eco1-handoff`, `eco2-handoff` | the hand-off views of each layout |
| `make eco1-source`, `eco2-source` | the copies of the RTL and bench with each ECO's patches (build/eco1/src, build/eco2/src) |
| `make eco1-synth`, `eco1-layout`; `eco2-synth`, `eco2-layout` | synthesis of each patched RTL; each ECO stage on the routed database before it |
| `make eco2-bench`, `eco2-bench-unpatched`, `eco1-known-misses` | ECO 2's lock, design and bench checks; its bench on 1.1's RTL, which must fail; the slot race on 1.1, which fails |
| `make mode-switch`, `mode-switch-delays`, `xprop`, `scan-shift`, `slvt`, `clock-tree`, `macro-hold`, `own-checks-bad` | the project's own checks, and each on a bad input, where it must fail |
| `make signoff` | all three releases from a clean checkout, their hand-off sets, and release 1.2's sign-off run at nine checks side by side with the own checks beside it (70 min and 36.8 GiB in R17); `SIGNOFF_FLAGS=--record` renews its rows of runs/signoff.csv |
| `make signoff-1.0`, `signoff-1.1` | an earlier release's configuration alone on the build that `make signoff` made (R16: 77 min, 31.7 GiB) |

build/ is expected to be a link to a folder under /var/cache; every result
rebuilds from the committed files.

Tools the project needs: the `signoff` command (the project's sign-off),
OpenROAD-flow-scripts with the ASAP7 platform, Verilator, Yosys, OpenSTA and,
for `make model`, rumur. Synthesis, place and route, simulation and
equivalence use the team's tools, which tools/README.rst names with their
versions and the step each runs.

## Documents

- doc/specification.rst: the specification, with floorplan, clocking, sizes, margins, ECO 1 and ECO 2
- doc/interface.rst: ports, registers, record and entry layouts, every outcome, and the errata of earlier releases
- doc/integration.rst: notes for chip integration and the hand-off sets
- doc/design_review.rst, doc/model_checking.rst: the review table; the protocol models
- runs/runs.rst: the run table; runs/R16_eco2.rst the record of ECO 2 and release 1.2, and one record for each earlier run that decided something
- views/, eco/eco1/views/, eco/eco2/views/: the hand-off LEF, Liberty models and pin order of releases 1.0, 1.1 and 1.2
- eco/: the parts that every ECO script shares, and each ECO's RTL and bench patches and netlist edit
- signoff/: the locked limits, the shared design settings (`woodrush_psd_block.toml`) and the configuration of each release
