# Woodrush-PSD

Woodrush-PSD is the NVMe PRP/SGL walker and transfer-attribution block of a
PCIe Gen5 protocol analyzer. It follows the PRP lists and SGL segments of NVMe
commands on one snooped x16 link and gives every device memory read and write
a 128-bit record with the command ID, queue and byte offset of the transfer,
six core cycles after its header came in. It is one flat hard block
(`woodrush_psd`) in ASAP7 with seven fakeram macros and about 110,000 standard
cells, running at 1.0 GHz in Gen5 captures and 500 MHz in Gen4 captures.

![Routed layout](runs/images/woodrush_psd_2.2_routed.png)

Release 2.2's routed layout (R27, a clean checkout of `f6ac374`, byte for
byte the layout of U3, R26 and R28). The macros are blue; the insert queue
is orange, the chain walker red, the match array pink, the tag table
purple, the interval table blue, the register bank green and the record
assembly cyan. runs/images/woodrush_psd_2.2_gates_spares.png shows its
2,278 clock gates (yellow) and 58 spare-cell groups (cyan).

## Releases

A clone of the repository holds no tags, so each release is named by its
commit.

| Release | Commit | Signed off by | What it changed |
|---|---|---|---|
| 1.0 | `89f39cc` | R10 (`--record`), R11 (`--release`) | the block |
| 1.1 | `8215a27` | R12 (`--record`), R15 (`--release`) | ECO 1 on 1.0's routed database: a stale list beat no longer reads the next-address table |
| 1.2 | `8aae26c` | R17 (`make signoff` with `--record`, clean checkout), R18 (`--release`) | ECO 2 on 1.1's routed database: a new command's slot take frees the entries that an old command's list beat takes just before it, and a walked segment is tracked whole or not at all |
| 2.0 | `407dd83` | R20 (`make signoff` with `--record`, clean checkout), R21 (`--release`) | both ECOs in the RTL, clock gating, spare cells; a new layout inside 1.2's outline, pins and macro places |
| 2.1 | `8b5f2e0` | R24 (`make signoff` with `--record`, clean checkout), R25 (`--release`) | four RTL mends: inserts drain four pages a cycle, no walk right after a `QUEUE_FULL` drop, every lost fetch flagged with its command, every flag of a cycle logged; a new layout inside the same outline, pins and macro places |
| 2.2 | `c6a5e7b` | R27 (`make signoff` with `--record`, clean checkout), R28 (`make signoff` with `--release`, clean checkout) | one RTL mend: the `DOUBLE_HIT` flags and a refused list fetch's flag name the commands of the entries that the read was compared with; a new layout inside the same outline, pins and macro places |

Each earlier release rebuilds from its own commit: `make release-build
RELEASE=2.1` (or 1.0, 1.1, 1.2, 2.0) clones this repository into
build/releases/, checks the release's commit out, runs that commit's layout
steps and compares the MD5 sums of the final DEF, netlist and parasitics
with runs/releases.md5. All five rebuilt that way with equal sums: 1.2 in
R19, 1.0 and 1.1 beside R21, 2.0 in B15 (runs/R22_release_2.1.rst) and 2.1
in B16 (runs/R26_release_2.2.rst).

| Release | final DEF | netlist | parasitics |
|---|---|---|---|
| 1.0 | `3c09496155369ab2cdc7e2092ed0a394` | `45f4e715d6a461d31f2bce0cde16afa5` | `da08ea1cbed7a131664d17510a54562f` |
| 1.1 | `1142c17e5cad0a570dcb0885e63bbe0a` | `c64a28429448f1ba2b043b1e40dc7dfd` | `dd4d34608a6d212516f47d1cad6d6ba7` |
| 1.2 | `ff0a7cb70f8bd2d7fc28e1a0b0c3fe20` | `c1a4a61e78ac3eb1e05edfe233f85919` | `7cb31e7021e7a0b50c76fdad36faa960` |
| 2.0 (R19, R20, B15) | `32998aa4b21f9153f92840c750822de0` | `9bf67b7272ba249f4ab7a91553e7b8f2` | `1020be6a82837eac499aafa2366a16dc` |
| 2.1 (U2, R23, R24, B16) | `13024f8bea95af01358afca54c76d963` | `4c0e5e93ea7b5ae7d6e11b1edf45ccfc` | `8fa0658ea75f5b618e0ae739673565d2` |
| 2.2 (U3, R26, R27, R28) | `fc3972d9818dd7bfb7562f1602f439aa` | `72806ee1ec2bbb146513fcee81b3bcd7` | `d53226b917da4d2afb212aa562616038` |

eco/ keeps the scripts and patches of ECO 1 and ECO 2 as they ran. They run
at the release commits `8215a27` (ECO 1) and `8aae26c` (ECO 2), whose
Makefiles apply them (`make release-build RELEASE=1.1` or `1.2`); the head's
build and CI do not use them. Release 2.2 is a new layout and needs no ECO.

## Status: release 2.2, SIGNOFF PASS; three own targets open

Release 2.2 is the mainline: release 2.1's block with one mend in `rtl/`
(*Woodrush-PSD interface*, Errata of releases 1.0 to 2.1), with a testbench
case that fails on release 2.1's RTL and passes on 2.2's, laid out anew
inside the outline, pins and macro places that 2.0 and 2.1 kept from 1.2
(runs/R26_release_2.2.rst). Its release commit is `c6a5e7b`; the figures
below come from R27 (the sign-off run) and R28 (the own checks) unless a
row names another run.

R27 ran `make signoff SIGNOFF_FLAGS=--record` in a clean checkout of
`f6ac374`, with `build` linked to a new folder under /var/cache and an
empty environment (`env -i` with only PATH and a new HOME). It rebuilt the
layout byte for byte as U3's (the MD5 sums above) and the hand-off views
equal to the committed ones, and ran the sign-off configuration at seven
checks side by side. The sign-off run ended after 84 min in

    SIGNOFF PASS woodrush_psd: 30 passed; not applicable: antenna, levels, faults, record

with lock 3 of 3, and record wrote its 18 figures into runs/signoff.csv
(`c6a5e7b`). In that empty environment the own checks that read the kit's
folder from FLOW_HOME could not run (clock tree, scan shift, x
propagation, mode switch, mode switch delays, SRAM hold, and six bad
inputs), so they failed, and make's exit was 2 after 90 min. `d7c3f15`
exports FLOW_HOME to them. R28 then ran `make signoff
SIGNOFF_FLAGS=--release` in a clean checkout of the release commit
`c6a5e7b`, in the same empty environment: it rebuilt the layout byte for byte once more, and its sign-off run ended
after 75 min in

    SIGNOFF PASS woodrush_psd: 31 passed; not applicable: antenna, levels, faults

with lock 3 of 3, rebuilt 11 of 11 and record 20 of 20 against R27's rows.
Every own check passed and all 32 bad inputs failed their checks, except
the floorplan check, which reports the routed utilization of 63.6% against
our bound of 62% (Open). make's exit was therefore 2, after 83 min, at a
peak of 33.6 GiB used on the machine (13.6 GiB of 47.2 GiB free; sampled
every 20 s).

The verdicts and check lines are in runs/excerpts/R27_signoff.txt and
R28_release.txt, the own checks' result lines in R28_own_checks.txt. The
sign-off command keeps one list of open items, and that list is
tb/pending, the specification's locked file, which allows any row and lists
none; the misses of our own targets therefore stand under Open below and in
the specification's Status.

| Target (the specification's, or ours where marked) | Limit | Release 2.2 (R27, R28) | Release 2.1 (R24, R25) |
|---|---|---|---|
| Sign-off, all checks, three modes, SS/TT/FF | SIGNOFF PASS | SIGNOFF PASS, 30 passed with lock 3 of 3 (R27); 31 passed with the release bars, lock 3 of 3, record 20 of 20 (R28) | SIGNOFF PASS, 30 passed with lock 3 of 3 (R24); 31 passed with the release bars, record 20 of 20 (R25) |
| Setup, sign-off, worst | met | +56.6 ps (gen5 SS, insert queue head to the block registers); shift SS +108.1 ps | +26.8 ps (gen5 SS); shift SS +51.9 ps |
| Hold, sign-off, worst | met | +7.3 ps (FF, a scan shift path in the insert queue); +25.6 ps at SS | +5.8 ps (FF); +28.3 ps at SS |
| Hold at every SRAM input, SS and FF, every mode (ours) | 10 ps | +18.3 ps at FF (addr_in of interval way 0), +81.8 ps at SS (addr_in of the next-address SRAM) | +15.5 ps at FF, +88.2 ps at SS |
| Power, workload run, gen5, TT (our goal) | 64.0 mW | 56.9 mW (33.93 mW of instances, the macros' Liberty power among them, and the 23 mW that the specification adds for the arrays); cells and clock 14.18 mW | 57.4 mW; 14.62 mW |
| Flops behind a clock gate; mean enable duty | (reported) | not measured for 2.2 | not measured for 2.1; 94.9% and 0.042 for 2.0 (R19) |
| Record latency, Gen5 and Gen4 | at most 9 cycles, equal | 6 and 6 | 6 and 6 |
| Flags of a read whose entry a new command takes at the read's third edge | the commands whose lists the read overlaps | A's and C's (double hit), A's (`TAG_ALIAS`) at every spacing (V4) | N's instead of A's when N's list pointer takes the entry at the third edge (V3) |
| Inserts on an idle stream | four pages a cycle | a 456-entry list read as one 57-beat completion passes | the same |
| Standard cells, synthesized | 100,000, 1.5 times allowed | 109,916 by our synthesis (U3); 109,909 as the sign-off size check counts them | 110,069; 110,062 |
| Outline, pins, pin order, macro places | frozen to 1.2's | frozen check 5 of 5; LEF and pin order byte for byte 2.1's | frozen check 5 of 5 |
| Utilization, our floorplan check (specification: 54% at the freeze) | 62% routed (ours) | 57.2% at the floorplan, 59.0% placed, 63.6% routed (U3): missed, open | 57.3%, 59.1%, 63.5%: missed |
| Spare cells (ours) | about 1% | 58 groups of 24, 1.01% of the routed cells | 58 groups, 1.00% |
| SLVT share | at most 25% | 10.85% (R27) | 10.29% |
| core_clk insertion from either capture pin, SS | 350 ps; ours 330 ps | 334.6 ps (gen5), 334.0 ps (gen4); 354.5 ps from scan_clk, which has no limit | 343.7, 342.8; 393.2 ps |
| core_clk skew, SS, gen5 / gen4 / shift | 80 ps; ours 60 ps | 67.7 / 68.1 / 67.2 ps | 56.6 / 56.9 / 54.5 ps |
| Mode switch, no core_clk pulse under 500 ps | 500 ps | no switch pulse shorter than the steady Gen5 pulse with the 2.2 netlist's SS and FF delays (3,200 switches each way); steady low phase 497.188 ps at SS | steady low phase 497.023 ps at SS |
| Scan chains, shift with every gate's test enable | at most 1,000 flops | 36 chains, longest 968, shift passed through every chain | 36 chains, longest 967 |
| Four-state reset | outputs known | passed | passed |
| Static IR drop | 3% | 2.00% (VDD), 1.32% (VSS) | 0.84%, 1.15% |
| DRC violations, the kit's deck | none | 0 (the deck checks 110 of 546 windows, its sampling) | 0 |
| Mutants caught | 85% all, 70% control | 28 of 30 (93.3%); control 20 of 20, one more proved equivalent (R27) | 28 of 30; 19 of 20 (R25) |
| Bench runs | all pass | 12 of 12 (18 of 18 items) | 12 of 12 |
| Hand-off views, rebuilt and compared | equal | 11 of 11 (R27, R28) | 11 of 11 |
| `make signoff` from a clean checkout | exit 0, 8 GiB free | exit 2 by the floorplan check's utilization alone (R28); 83 min, 13.6 GiB free | exit 2 by the floorplan check's utilization alone; 111 min, 13.5 GiB free |

Clock skew is read as the own clock tree check measures it: the spread of
one core_clk edge's arrivals at the registers in each mode at SS, without the
OCV derates, which the sign-off slack already applies to every path.

## Closed

- Release 2.2's mend, in `rtl/` at its cause: the match array registers
  the queue and command ID of a lookup's lowest two hits at the edge that
  registers the generation, and the `DOUBLE_HIT` flags and a refused list
  fetch's flag take them from there. The case
  `case_flag_names_lookup_view` (`errors`) fails on release 2.1's RTL (V3)
  and passes on 2.2's (V4, 12 of 12 runs in Verilator and in the
  simulator); the reference model compares a read with the entries as the
  block's span compare sees them.
- Release 2.2: SIGNOFF PASS from a clean checkout with `--record` (R27),
  and with the release bars from a clean checkout of the release
  commit (R28), every own check but the floorplan check's utilization
  passing and every bad input failing.
- Earlier releases rebuild from their commits (`make release-build`):
  1.0, 1.1 and 1.2 did in release 2.0's runs, 2.0 in B15 and 2.1 in B16,
  each with its recorded MD5 sums.
- Release 2.2's LEF and pin order equal release 2.1's, and so release 1.2's
  pins and size.
- The own checks run in an empty environment (`d7c3f15`); under `env -i`
  they had stopped on an unset FLOW_HOME in R27.
- `.ci/run` in clean clones with an empty HOME: `5 passed, 0 failed`, exit
  0, at `f6ac374` in 19.7 min beside R26 and at `6efddad` in 17.5 min
  (bench and mutants by the sign-off command, synthesis, placement with the
  floorplan check, the placed netlist's equivalence proof, the early
  sign-off check); both mutant checks caught 28 of 30 and 20 of 20.

## Open

- Our floorplan check's bound of 62% utilization after routing, six points
  over the 55.9% at which release 2.0's RTL starts the floorplan. Release
  2.2's RTL starts it at 57.2% and its routed layout is at 63.6% (U3, R27),
  with no route violation and timing met; this alone fails the check and
  makes `make signoff` exit 2. Release 2.1's mends added about 1.7 points,
  which three layouts did not recover (U1 64.3%, U2 63.5%, U3 63.6%); the
  rest of the growth after placement is tree buffers, gate copies and hold
  padding that follow the clock tree.
- Our own skew target of 60 ps: 67.7, 68.1 and 67.2 ps (gen5, gen4, shift) in R28,
  inside the specification's 80 ps. Release 2.1's layout met it (56.6 ps),
  release 2.0's missed it (65.1 ps). The clock tree
  of release 2.2's layout is the flow's, with release 2.1's settings, and
  was not tried again: R27's recorded figures and the release are of that
  layout. Why its early end (266.9 ps at gen5) sits 11 ps before release
  2.1's was not analysed.
- Our own insertion target of 330 ps (pending after three attempts on
  release 2.0): 334.6 ps (gen5) and 334.0 ps (gen4) in R28, inside
  the specification's 350 ps and 9 ps nearer the target than release 2.1's
  343.7 ps. In shift the insertion from scan_clk is 354.5 ps; the
  specification sets it no limit.
- Three differences between the model and the RTL that no case exercises
  (*Woodrush-PSD specification*, ECO 2).

## Known weaknesses

- Mutants that no passing test sees: the list tracker's address-valid gate
  enable held open (power only) and the same enable without its reset and
  context-write term (the kept-address fault for every slot), survivors 27
  and 28 of R27's draw, with their reasons in
  runs/R20_release_2.0_signoff.rst.
- The reference model accepts either outcome for the loss of a list fetch
  whose entry has been freed, renewed or made stale, so no case holds the
  RTL to the rule that such a loss is neither flagged nor counted.
- The model's lookup view takes each entry as it was before the first
  change that the model made and the block writes after the compare. That
  is the block's view when the model makes an entry's changes in the order
  in which the block writes them; the model does not check that order.
- Against 500 ps taken absolutely, the steady Gen5 low phase at the mux
  output is about 3 ps short at SS, from the mux cells' rise and fall
  mismatch. No switch makes a shorter pulse.
- With a gap of two or three edges, the old command's next-page entry
  stands for one edge before the late free (ECO 2); no output shows it.
- The record egress's first side stage still loads every cycle, because no
  lookup valid reaches the unit.
- The Liberty arcs moved against release 2.1's, a `req_timestamp` input
  constraint most among the west pins (181 ps) and `ring_in_valid` among
  the ring pins (176 ps), all within their budgets (doc/integration.rst).
- The three SPEF files of the hand-off set are equal, because the kit's
  extraction rules hold one model.
- Figures through the fakeram macros rest on typical-only abstract views.
- The simulator's workload run counts 11,602 cycles where Verilator counts
  11,672, as in releases 2.0 and 2.1.

## Using the repository

`make ci` is the test command; `.ci/run` calls it on a clean checkout. It
runs the sign-off command's lock, design, bench, coverage and mutant checks,
synthesis, the flow through global placement with the floorplan check, the
equivalence proof of the placed netlist and the sign-off command's early
check.

| Target | What it does |
|---|---|
| `make bench` | the twelve testbench runs in Verilator (`tb/run.sh`) |
| `make synth`, `make place`, `layout-cts`, `layout-route`, `layout-final`, `layout-gds` | the block from synthesis to GDS |
| `make handoff` | the hand-off views of the layout into build/handoff; views/ holds the committed ones |
| `make mode-switch`, `mode-switch-delays`, `xprop`, `scan-shift`, `slvt`, `clock-tree`, `macro-hold`, `own-checks-bad` | the project's own checks, and each on a bad input, where it must fail |
| `make signoff` | the block from a clean checkout, its hand-off set, and its sign-off run beside the own checks (`SIGNOFF_JOBS`, 7 by default; `SIGNOFF_FLAGS=--record` renews its rows of runs/signoff.csv) |
| `make release-build RELEASE=1.0`, `1.1`, `1.2`, `2.0`, `2.1` | an earlier release rebuilt from its commit under build/releases, checked against runs/releases.md5 |
| `make release-outline` | release 1.2 rebuilt and cut down to the frozen start of releases 2.0 to 2.2 (signoff/woodrush_psd_1.2_outline.def) |

build/ is expected to be a link to a folder under /var/cache; every result
rebuilds from the committed files.

Tools the project needs: the `signoff` command (the project's sign-off),
OpenROAD-flow-scripts with the ASAP7 platform, Verilator, Yosys, OpenSTA and,
for `make model`, rumur. Synthesis, place and route, simulation and
equivalence use the team's tools, which tools/README.rst names with their
versions and the step each runs.

## Documents

- doc/specification.rst: the specification, with floorplan, clocking, sizes, margins, power and clock gating, spare cells, and ECO 1 and ECO 2 as history
- doc/interface.rst: ports, registers, record and entry layouts, every outcome, and the errata of earlier releases, those of releases 2.0 and 1.0 to 2.1 among them
- doc/integration.rst: notes for chip integration and the hand-off sets of each release
- doc/design_review.rst, doc/model_checking.rst: the review table; the protocol models
- runs/runs.rst: the run table; runs/R26_release_2.2.rst the record of release 2.2 (the mend and its case, the layout, sign-off); runs/R22_release_2.1.rst that of release 2.1; runs/R19_release_2.0.rst and runs/R20_release_2.0_signoff.rst those of release 2.0; and one record for each earlier run that decided something
- views/: release 2.2's hand-off LEF, Liberty models and pin order; earlier releases' views stay in their commits
- signoff/: the locked limits, the shared design settings (`woodrush_psd_block.toml`), the configuration of the current release and its frozen start
- eco/: the ECO 1 and ECO 2 scripts and patches, which run at their release commits
