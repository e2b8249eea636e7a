ECO 1 and release 1.1
=====================

ECO 1 fixes release 1.0's stale list beat (*Woodrush-PSD interface*,
Errata of release 1.0) on release 1.0's routed database. The base RTL,
bench, flow and layout stay as they are; the change lives in ``eco/eco1/``
and in its own flow variant and sign-off configuration
(*Woodrush-PSD specification*, ECO 1).

The bench against the two RTLs
------------------------------

The patched bench and reference model were run on both RTLs, the twelve
runs in Verilator and in the team simulator (``tb/run.sh all`` in a copy
with the patches applied, and in a copy with only the bench patch). The
base bench was also run again on the base RTL.

.. list-table::
   :header-rows: 1

   * - Bench, RTL
     - Verilator
     - Simulator
   * - release 1.0 bench, release 1.0 RTL
     - 12 of 12 pass
     - 12 of 12 pass
   * - patched bench, patched RTL
     - 12 of 12 pass
     - 12 of 12 pass
   * - patched bench, release 1.0 RTL
     - 11 of 12, ``sgl`` fails
     - 11 of 12, ``sgl`` fails

On the release 1.0 RTL the every-slot case fails once a round, at its
second pair, with 16 failures in all. The first of them::

  BENCH FAIL 14823.0 ns edge 14823: record 0000180004320012000000000000aea4
  does not match header edge 14817 address 0000000c00301800 dwords 16 write 1:
  [hit cid 0012 queue 2 offset 00000800]

The record carries offset 0x1800 where 0x800 is due: the segment was
walked a second time, 0x1000 too high. ``make eco1-bench-unpatched``
repeats the Verilator half of this on every CI run and fails if the
patched bench passes there.

``case_stale_table_read`` passes on both RTLs. Its stale beat's entry is
free and its old slot keeps no address, so the release 1.0 RTL skipped that
read as well; only its comment changed. The every-slot case is the one that
tells the two apart. While the model was brought in line, the RTL's table
read flag and the model's predicted reads were compared at every cycle of
the twelve runs (616 requests, 257 of them stale, all in ``sgl``) and of
random seeds 3 to 42, with no mismatch.

The ECO stage
-------------

``make eco1-layout`` on release 1.0's routed database (the same database
that R10 and R11 signed off, rebuilt by ``make`` with equal views):

.. code-block:: text

  [INFO FLW-0953] ECO 1: 88 cells added, 82 existing nets take new pins
  [INFO FLW-0954] ECO 1: largest move from a planned location 19.821 um
  [INFO FLW-0955] ECO 1: table read flag setup slack 64.694061, hold slack 57.858101
  [INFO FLW-0957] ECO 1: no repair, the new paths meet the margins
  [INFO FLW-0959] ECO 1: 293014 instances, 34 more than at the start

The detailed router started with 30 violations around the new pins and
ended with none after its third pass. The fill lost 54 cells where the new
cells went. No repair round was needed.

The plan was drawn up before the first run: 88 cells from the gate plan,
no repair. A first run had 87 cells, with the first-beat flag driving the
eight selects itself. That put 151 ps of clock-to-output on the flag and
left its existing path to the read flag 55.5 ps at global route. The
second run gives the flag one inverter as its only new load and drives the
selects from a second one: 64.7 ps.

.. list-table::
   :header-rows: 1

   * - Change figure (sign-off frozen check)
     - Goal
     - ECO 1
   * - cells added
     - at most 176 (twice the plan's 88)
     - 88
   * - cells moved, removed, resized
     - 0
     - 0, 0, 0
   * - nets rerouted
     - at most 200
     - 190
   * - ports, pins, pin order, outline, clock tree, placement
     - unchanged
     - 0 changes each

Of the 190 rerouted nets, 88 are new and 82 take new pins (81 register
outputs read by the new cells and the old next state of the read flag).
The other 20 keep their pins; the detailed router moved them while it
cleared the violations around the new pins (a comparison of the two DEFs'
routing).

Where the cells went. The new cells start at the mean place of their
drivers, and the detailed placer moves each to the nearest free site. They
settle in a 56 x 49 um window from (7.1, 112.0) um, in the chain walker and
the match array west of the context table: the decode and compare in one
cluster, and the entry read pairs along the context table's edge, where
the mean place of their drivers fell inside the macro's halo.

.. image:: images/woodrush_psd_eco1_cells.png

The window around the new cells (yellow). Other cells have their unit's
colour at half brightness; the dark blocks are macros and their halos.

.. image:: images/woodrush_psd_eco1_routed.png

The routed ECO layout, drawn as the release 1.0 picture.

Own checks on the ECO layout
----------------------------

All passed on the ECO layout, with the same figures as release 1.0 where
nothing moved:

.. list-table::
   :header-rows: 1

   * - Check
     - Release 1.0 (R10)
     - ECO 1
   * - Floorplan and pin order
     - pass, 986 pins in table order
     - pass, 986 pins in table order
   * - SLVT share
     - 6.19%
     - 6.19% (8,020 cells)
   * - core_clk insertion at SS, gen5 / gen4 (ours 330 ps)
     - 311.13 / 310.53 ps
     - 311.27 / 310.68 ps
   * - from ``scan_clk``
     - 333.06 ps
     - 333.21 ps
   * - skew at SS, gen5 / gen4 / shift (ours 60 ps)
     - 50.23 / 50.59 / 48.47 ps
     - 50.27 / 50.62 / 48.51 ps
   * - Scan shift
     - 36 chains, longest 947
     - 36 chains, longest 947, 4,407 bits compared
   * - Four-state reset simulation
     - pass
     - pass, 2,101 checks
   * - Mode switch, zero delay
     - pass
     - pass
   * - Mode switch, SS and FF delays
     - steady 503.009 / 496.991 ps (SS)
     - the same, 3,200 switches each way, none shorter
   * - SRAM input hold, every mode
     - +23.33 ps FF, +94.79 ps SS
     - +23.31 ps FF (context table ``addr_in[4]``), +94.98 ps SS

The insertion and skew figures come from the flow's extraction
(``6_final.spef``), the mode switch and SRAM hold from R12's sign-off
parasitics.

R12: the recorded sign-off run of ECO 1
---------------------------------------

R12 ran ``signoff run signoff/woodrush_psd_eco1.toml -j 6 --record`` on the
working build of commit e257edd (the ECO stage, configuration and views as
committed there, with the first version of the patched bench). It ended::

  SIGNOFF PASS woodrush_psd_eco1: 30 passed; not applicable: antenna, levels, faults, record

Report lines by check: lock 1 of 1, rebuilt 11 of 11, size 2 of 2,
structure 7 of 7, placement 4 of 4, grid 7 of 7, design 14 of 14, bench 18
of 18, crossings 11 of 11, frozen 6 of 6, equiv 6 of 6, coverage 3 of 3
(lines 98.97%, branches 98.33%), lvs 7 of 7, macros 15 of 15, rtl 7 of 7,
power 6 of 6, parasitics 3 of 3, electrical 19 of 19, corners 14 of 14,
slack 63 of 63, gatesim 24 of 24, ir 2 of 2, routing 6 of 6, drc 3 of 3 (0
violations on 110 of the die's 546 windows), mutants 2 of 2 (28 of 30, 18
of 21 control), exceptions 3 of 3, constrained 26 of 26, clocks 24 of 24,
sdc 35 of 35, goals 12 of 12. The run took 2 h 17 min (8,188 s) and wrote
the configuration's 18 figures to runs/signoff.csv beside release 1.0's.

The equiv check proves the ECO netlist against the synthesis of the patched
RTL, and rtl against the patched RTL itself (2 of 100,941 points rest on
random cycles, the mailbox read data bits that release 1.0 also left to
them). The synthesis of the patched RTL counts 109,779 cells against
release 1.0's 108,434; the reference netlist is synthesized afresh and
differs in structure, while the ECO layout holds release 1.0's cells and 88
more.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (R10)
     - ECO 1 (R12)
   * - Setup, worst (gen5 SS)
     - +61.2 ps
     - +61.2 ps
   * - Setup, shift SS
     - +124.3 ps
     - +124.0 ps
   * - Hold, worst (FF) / at SS
     - +9.0 / +28.4 ps
     - +9.0 / +28.4 ps
   * - Power, workload run, gen5, TT
     - 72.29 mW
     - 72.29 mW
   * - IR drop, worst
     - 1.421%
     - 1.421%
   * - Wire
     - 1,382,038 um
     - 1,386,445 um
   * - Utilization after routing
     - 60.7%
     - 61.2%
   * - Mutants, all / control
     - 29 of 30, 18 of 20
     - 28 of 30, 18 of 21
   * - Coverage, lines / branches
     - 99.13% / 98.54%
     - 98.97% / 98.33%
   * - DRC
     - 0
     - 0

The wire grows by 4.4 mm, most of it on the 64 register outputs of the
match entries' valid flags and generations, which now also reach the read
cluster. The worst paths are release 1.0's; the table read flag's path,
which the ECO lengthened, is not among the worst.

The mutant survivors and the cases that answer them are described in the
specification (ECO 1, Mutants of release 1.1). The bench of the release
commit holds those cases; R12's draw ran on the bench without them.

R14: make signoff in a clean checkout of the release candidate
--------------------------------------------------------------

R14 ran ``make signoff ECO1_SIGNOFF_FLAGS=--release SIGNOFF_JOBS=6`` in a
clean checkout of 8215a27. It rebuilt both layouts from the checkout: the
final DEF and netlist of release 1.0 and of ECO 1 are byte for byte those
of the working build that R12 judged, and so is the close view of the new
cells. The own checks passed on both layouts (floorplan and pin order,
SLVT, clock tree in every mode, scan shift, four-state reset, mode switch),
and ``own-checks-bad`` ended ``every check failed on its bad input`` (31
bad inputs).

The two sign-off runs, six checks each side by side, did not fit the
machine. Sixteen minutes in, with 48 GB in use, the kernel stopped the ECO
run for want of memory; each run's own process held 9 to 12 GB beside
about a dozen timing sessions of 2 to 3 GB. Release 1.0's run had passed
12 checks (lock, rebuilt, size, structure, design, placement, grid,
crossings, coverage, lvs, equiv, bench) when it was stopped by hand to free
the machine for the ECO configuration's release run. The make target's
default of four checks for each run is untried with two runs side by side.

R15: the release run of release 1.1
-----------------------------------

R15 ran ``signoff run signoff/woodrush_psd_eco1.toml -j 9 --release`` alone
in R14's clean checkout of 8215a27, on the build that R14 had made. It
ended::

  SIGNOFF PASS woodrush_psd_eco1: 31 passed; not applicable: antenna, levels, faults

with the release bars, and its record check passed 20 of 20 against R12's
rows. Every figure of the table above came out again: setup +61.2 ps, hold
+9.0 ps, power 72.29 mW, IR drop 1.421%, 0 DRC violations, wire 1,386,445
um, 88 cells added and 190 nets rerouted. Its mutant check, with the bench
of the release commit, caught 28 of 30 and 19 of 21: tag row 90's live flag
is now caught (in ``limits``), slot 156's kept address and way 1's write
data bit 62 survive as described, and of the other two control mutants
one is equivalent and one hangs the workload run. Coverage is 98.97% of
lines and 98.33% of branches. The run took 60 min (3,583 s). The mode
switch with delays and the SRAM hold check passed again on R15's
parasitics with R12's figures.
