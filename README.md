# Woodrush-PSD

Woodrush-PSD is the NVMe PRP/SGL walker and transfer-attribution block of a
PCIe Gen5 protocol analyzer. It follows the PRP lists and SGL segments of NVMe
commands on one snooped x16 link and gives every device memory read and write
a 128-bit record with the command ID, queue and byte offset of the transfer,
six core cycles after its header came in. It is one flat hard block
(`woodrush_psd`) in ASAP7 with seven fakeram macros and about 102,000 standard
cells, running at 1.0 GHz in Gen5 captures and 500 MHz in Gen4 captures.

![Placed layout](runs/images/woodrush_psd_placed.png)

The picture shows the placed block (run P9 in runs/). The macros are blue;
the insert queue is orange, the chain walker red, the match array pink, the
tag table purple, the interval table blue, the register bank green and the
record assembly cyan.

## Status

The design is **not signed off**. The RTL, testbench, reference model,
protocol models, constraints by mode and the flow through global placement
are in place and run in CI. The clock tree, routing, fill and GDS stages took the design to a routed,
router-clean GDS (runs R1 and R2). The full sign-off run on R2 passed lock,
size, design, placement, lvs, equiv, grid, bench, coverage, macros,
electrical, corners, power, rtl and ir, and failed structure, crossings and
shift-mode setup at the clock mux, which signoff/pending lists with their
figures; its drc, gatesim and mutant checks did not finish in that session.
That run is not yet recorded in runs/, and RTL freeze is not declared.
Figures below come from commit
`86d3052` unless a row says otherwise, and every figure names the run that
made it (runs/runs.rst).

| Target (the specification's) | Limit | Measured | Run |
|---|---|---|---|
| Record latency, Gen5 and Gen4 | at most 9 cycles, equal | 6 and 6 | testbench workload and gen4 runs (sign-off bench check) |
| Record rate, a header every cycle | 1.0 record per cycle | 1.000 | testbench workload run |
| Setup, gen5, slow corner, placed | WNS no worse than -50 ps at placement | 0 ps (worst slack +9.8 ps) | P9 |
| Setup and hold, routed, flow constraints and parasitics | met | setup +39.7 ps (SS), hold +3.6 ps (FF) | R1; not the sign-off command's figure |
| Setup and hold in all modes, sign-off | met | not run | needs the full sign-off run |
| Standard cells, synthesized | planned 100,000; the size check allows 1.5 times | 102,227 | P7 and P9 synthesis |
| Starting utilization, aspect | 54%, 1.3:1 | 54.0%, 1.300 | outline of P7; floorplan check on P9 (55.3% placed) |
| SLVT share | at most 25% | 12.0% placed | own SLVT check on P9 |
| Scan chains | at most 1,000 flops | 909 or 910 core, 186 ring (36 chains) | floorplan check on P9 |
| core_clk skew / insertion from the capture pin | 80 ps / 350 ps | 51.8 ps / 349.5 ps (SS, gen4 worst) | own clock tree check on R1 |
| Mode switch, no core_clk pulse under 500 ps | 500 ps | 500 ps shortest, both orders | own mode-switch simulation, zero delay, synthesized netlist |
| Equivalence, placed netlist to RTL | proved | proved | CI flow, equivalence job |
| Static IR drop | 3% | not run | needs the full sign-off run |
| Mutants caught | 85% all, 70% control | 26 of 30, 20 of 20 | sign-off mutant check in CI |

Open items are listed with their figures in signoff/pending. The insertion
delay has only about 1 ps of margin on R1. The scan has 36 chains where 32
were planned, because 31 core chains would exceed 1,000 flops each.

## Using the repository

`make ci` is the test command; `.ci/run` calls it on a clean checkout. It runs
the sign-off command's lock, design, bench, coverage and mutant checks, synthesis, the
flow through global placement with the floorplan check, the equivalence proof
of the placed netlist against the RTL, and the sign-off command's early
check on the placed layout.

| Target | What it does |
|---|---|
| `make bench` | the eleven testbench runs in Verilator (`tb/run.sh`) |
| `make synth` | synthesis to build/synth/woodrush_psd.v |
| `make place` | synthesis, floorplan, scan insertion and placement, picture |
| `make layout-cts`, `layout-route`, `layout-final` | clock tree with scan reorder and repair, routing, fill |
| `make layout-check` | the floorplan and scan check on the placed layout |
| `make early` | the sign-off command's early check on the placed layout |
| `make model` | the two Murphi models (needs the rumur package) |
| `make mode-switch`, `xprop`, `scan-shift`, `slvt`, `clock-tree` | the project's own checks |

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
