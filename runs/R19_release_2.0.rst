Release 2.0: mainline, clock gating and spare cells
===================================================

Mainline
--------

ECO 1 and ECO 2 are folded into ``rtl/`` (8f3d755), and ``tb/`` is release
1.2's bench with both bench patches, as the lock holds it. The folded RTL is
byte-identical to the patched copy that ``make eco2-source`` made at 5c556d0.
Before any power change we proved it against the synthesized netlist of that
copy (the netlist of release 1.2's ECO 2 synthesis):

* the equivalence checker, ``make equivalence`` on that netlist with its
  synthesis stages as hints: EQUIVALENT, exit 0;
* the sign-off equiv check with ``files.synth`` set to that netlist: 6 of 6;
* the sign-off lock, design and bench checks on the folded RTL: 3, 14 and
  18 of 18.

The sign-off rtl check on the same netlist was started and was not waited
for; its result was not read.

Release rebuild
---------------

``make release-build RELEASE=1.2`` cloned the repository into
build/releases/1.2, checked out 8aae26c and ran that commit's layout steps
(release 1.0's layout, ECO 1, ECO 2) in 7 minutes. The final DEF, netlist and
parasitics have the MD5 sums of runs/releases.md5, which were read from two
earlier builds of all three releases (R17's clean checkout and the working
build):

.. code-block:: text

   ff0a7cb70f8bd2d7fc28e1a0b0c3fe20  1.2/6_final.def
   c1a4a61e78ac3eb1e05edfe233f85919  1.2/6_final.v
   7cb31e7021e7a0b50c76fdad36faa960  1.2/6_final.spef
   release-build: release 1.2 rebuilt with the recorded MD5 sums

Releases 1.0 and 1.1 were not rebuilt this way; their sums come from the
two earlier builds.

Layout trials
-------------

Each trial ran from synthesis or from the clock tree to the routed layout,
and was judged by the own clock tree check at SS (gen5) with the flow's
parasitics. Every trial routed with 0 violations.

.. list-table::
   :header-rows: 1
   :widths: 8 52 14 12 14

   * - Trial
     - Change
     - Insertion (ps)
     - Skew (ps)
     - Note
   * - T1
     - register bank and interval table gated, gates of 16 bits, spares
       7 x 9, leaf aim 40 ps
     - 337.5
     - 66.9
     - SLVT 12.7%
   * - T2
     - every planned bank gated, spares 8 x 10
     - 343.6
     - 76.6
     - slack and electrical pass
   * - T3
     - one gate per bank, copied by place into gates of 16 at the tree
     - 333.5
     - 78.6
     - SRAMs 255 ps
   * - T4
     - leaf aim 45 ps, SRAMs hang by their gated read registers
     - 321.9
     - 71.1
     - context table 250.8 ps
   * - T5
     - SRAM buffer on the gate's leaf itself
     - 320.4
     - 82.1
     - context table 238.3 ps
   * - T6
     - an SRAM without read registers takes the nearest gated register's leaf
     - 321.9
     - 56.1
     - south pins moved
   * - T7
     - south test and reset pins at release 1.2's places
     - 332.6
     - 57.4
     - pins equal 1.2's
   * - T8
     - T7 with leaf aim 50 ps
     - 334.0
     - 65.3
     - rejected
   * - T9
     - T7 with the spare flops' clock pins tied, release 2.0's layout
     - 336.5
     - 65.1
     - 0865a71

T1 and T2 showed the tree one level deeper than release 1.2's (path depth 11
to 13 against 10 to 12). Gates cut by bit index gave each gate 16 flops
spread over the bank's area, and the tree builder put a leaf buffer below
most of them. A single gate for each bank, copied by place in the tree step
as the insert queue's beats already were, took 10 ps off (T3). The gated
read registers then left the SRAMs on the leaves of the few free registers,
which are early, so T4 to T6 hang each SRAM on the leaf of its gated read
registers. T6 met both own targets, but the pin placer had moved five south
pins. With those pins fixed at release 1.2's places the placement shifted
and the tree grew a level again in part of the die: T7 reaches 332.6 ps, with
the latest registers behind the insert queue's head and beat gates. A wider
leaf aim (T8) made it worse.

T9 is T7 with one fix: the spare flops' clock pins had been left open, since
a clock pin is not a signal pin, and the sign-off structure check found them
(58 undriven pins). Tying them moved the placement a little, and the tree
came out at 336.5 ps and 65.1 ps. The latest registers are insert queue beats
behind a gate and a leaf buffer. The earliest are registers that a gate copy
drives directly (the chain walker's ``u_info3``), whose early latency through
the gate is about 19 ps under their late one. Both stay inside the
specification's 350 and 80 ps, and the three attempts of T7, T8 and T9 leave
our own 330 and 60 ps open.

Power
-----

R19's power check (gen5, TT, the workload run on the final netlist) gave the
instance power that ``scripts/power_breakdown.py`` splits below, beside
R18's for release 1.2. Figures are mW of cells and clock; the macros' 19.76
mW of Liberty power and the 23 mW that the specification adds are left out
of both.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Unit
     - Flops 1.2 / 2.0
     - Clock gates 1.2 / 2.0
     - Clock buffers 1.2 / 2.0
     - Total 1.2 / 2.0
   * - chain walker
     - 4.04 / 0.14
     - 0 / 0.17
     - 1.85 / 0.55
     - 5.90 / 0.89
   * - insert queue
     - 1.50 / 0.69
     - 0.76 / 1.03
     - 2.73 / 2.72
     - 5.11 / 4.56
   * - interval table
     - 3.48 / 0.51
     - 0 / 0.27
     - 1.73 / 0.79
     - 5.39 / 1.76
   * - register bank
     - 3.26 / 0.20
     - 0 / 0.16
     - 1.39 / 0.47
     - 4.68 / 0.86
   * - list tracker, own registers
     - 1.55 / 0.18
     - 0 / 0.07
     - 0.86 / 0.31
     - 2.43 / 0.58
   * - tag table
     - 0.97 / 0.20
     - 0.09 / 0.14
     - 0.75 / 0.48
     - 1.88 / 0.90
   * - match array
     - 0.53 / 0.51
     - 0.14 / 0.17
     - 0.82 / 0.71
     - 1.60 / 1.53
   * - record egress
     - 0.75 / 0.57
     - 0 / 0.14
     - 0.35 / 0.33
     - 1.13 / 1.09
   * - all units, with logic (0.75 / 0.89)
     - 16.86 / 3.77
     - 1.00 / 2.16
     - 10.92 / 7.43
     - 29.54 / 14.26

Flops behind a clock gate: 19,921 of 33,329 (59.8%) in release 1.2 and
31,686 of 33,372 (94.9%) in 2.0. Their mean enable duty, weighted by the flops
below each gate, is 0.0005 in 1.2 and 0.042 in 2.0, where the interval
table's lookup stages (0.40) and the record pipeline now count as gated.

Against the plan's 14.6 mW the saving is 15.3 mW. Flops saved 13.1 mW and
the clock buffers 3.5 mW, while the gates cost 1.2 mW more, since 2,198 gates
now stand where there were 1,362. The record egress saved little: its first
side stage still loads every cycle, because no lookup valid reaches the unit,
and records come in 40% of the cycles.

Sign-off run
------------

R19 ran ``make signoff-run`` with ``signoff/woodrush_psd.toml`` at ``-j 7``
on the working build of 0865a71, under ``scripts/peak_memory.py``. Beside it
the own checks passed: floorplan (58 spare groups, 1.05% of the cells), SLVT
9.49%, clock tree (above), scan shift through all 36 chains with every
gate's test enable, the four-state reset and the mode switch. Every own
check failed on its bad input, the new spare-output rule among them.

The sign-off run ended in

.. code-block:: text

   SIGNOFF FAIL woodrush_psd (not signed off): 30 passed; failed: record; not applicable: antenna, levels, faults

after 85 minutes; the clock audits took most of it. Every check passed but
record, frozen 5 of 5 against release 1.2's outline excerpt, rebuilt 11 of
11, bench 18 of 18, slack 63 of 63, goals 8 of 8 (power_mw 57.015 against
64.0). The record check holds five figures to the rows of
runs/signoff.csv, which are still release 1.2's:

.. code-block:: text

   fail cell_area_um2: 22921, recorded as 22378 (within 448)
   fail excepted_endpoints: 12634, recorded as 11908 (within 0.02)
   fail power_mw: 57.015, recorded as 72.29 (within 1.45)
   fail setup_slack_ns: 0.032825, recorded as 0.061215 (within 0.02)
   fail wire_length_um: 1.4688e+06, recorded as 1.382e+06 (within 2.76e+04)

All five moved with the new layout on purpose. A ``--record`` run renews the
rows and has not run yet, so release 2.0 is not signed off.

After the run the own checks with the sign-off parasitics passed: SRAM input
hold +14.6 ps at FF and +105.5 ps at SS in every mode (``we_in`` of interval
way 2), and the mode switch with the 2.0 netlist's SS and FF delays (steady
Gen5 pulse 503.003 ps high and 496.997 ps low at SS, no switch shorter in
3,200 each way). make's exit was 2, from the record check. The whole target
took 89 minutes, with a peak of 34.9 GiB for its process tree and 35.7 GiB
used on the machine, 11.3 GiB of 47 left free.

.. code-block:: text

   gen5 SS worst setup  +32.8 ps  u_insert_queue.u_lane.data_out[42] -> u_lane.data_out[64]
   gen5 FF worst hold    +7.6 ps  u_insert_queue.gen_beat[21].beat[172] -> gen_beat[19].beat[172]
   static drop           1.46% (VSS), 0.94% (VDD)
   mutants               all: 26 caught, 4 survived; control: 18 caught, 1 hung, 1 survived, 1 equivalent

The worst paths are in runs/excerpts/. The worst setup path sits in the
insert queue's lane registers, now behind a gate, where release 1.2's +61.2
ps path was. Survivors of the draw, listed with their reason because the
bench is locked for this release:

* 26, the list tracker's address-valid gate enable held open: the gate then
  clocks its flops more often and only costs power, so no output can show it.
* 27, the same enable with its ``reset | stage3_valid`` term taken out.
* 5, a tag table read index bit stuck in a row's live group compare.
* 9, bit 13 of an SQ entries write held at 0.
* 108 (control), bit 14 of the ring's drop counter stuck at 1.

Why no case sees 27, 5, 9 and 108 was not worked out in this run.
