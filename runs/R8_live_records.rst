R8, the live list records and R9
=================================

R8: full run of the closure state
---------------------------------

R8 ran ``make signoff SIGNOFF_FLAGS=--record`` in a clean checkout of
8d75a42 (the RTL of the freeze, and the reset-path repair of b009b6a),
beside the specification's locked limits. Every level was rebuilt to a
routed GDS, the hand-off views were built, every own check passed and every
own check failed on its bad input (``own-checks-bad: every check failed on
its bad input``). The sign-off run ended::

  SIGNOFF PASS woodrush_psd: 29 passed; not applicable: frozen, antenna, levels, faults, record

Report lines by check: lock 2 of 2, rebuilt 11 of 11, size 2 of 2 (102,220
synthesized cells), structure 7 of 7, design 14 of 14, placement 4 of 4,
grid 7 of 7, equiv 6 of 6, lvs 7 of 7, bench 17 of 17, rtl 7 of 7, crossings
11 of 11, parasitics 3 of 3, electrical 19 of 19, slack 63 of 63, corners 14
of 14, coverage 3 of 3, power 6 of 6 (72.4 mW), macros 15 of 15, ir 2 of 2
(1.32% VDD, 0.95% VSS), gatesim 22 of 22, routing 6 of 6, drc 3 of 3 (0
violations, on 110 of the die's 546 windows), mutants 2 of 2 (29 of 30, 20
of 20), exceptions 3 of 3, clocks 24 of 24, constrained 26 of 26, sdc 35 of
35, goals 7 of 7. The signoff part took 2 h 23 min.

Worst sign-off paths (R8):

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup
     - Hold
   * - gen5 SS
     - +37.7 ps, ``walk6_entry[3]`` to ``walk6_next_pages[8]`` (chain walker)
     - +27.6 ps, insert queue beat to beat
   * - gen5 FF
     - +341.0 ps
     - +7.1 ps, insert queue beat to beat
   * - gen4 SS
     - +582.0 ps
     - +27.6 ps
   * - shift SS
     - +55.4 ps, ``core_rst_n`` to ``window_count[3]`` (the reset bound of
       b009b6a)
     - +27.6 ps
   * - shift FF
     - +419.1 ps
     - +7.1 ps

Own figures on R8's layout: insertion 323.1 ps (gen5) and 322.6 ps (gen4)
at SS, skew 57.4, 57.7 and 55.6 ps (gen5, gen4, shift), 382.3 ps from
``scan_clk``; SRAM input hold at least +27.4 ps at FF and +107.4 ps at SS in
every mode; mode switch with SS and FF delays, no pulse shorter than the
steady Gen5 pulse (499.674 ps high and 500.326 ps low at FF, 3,200 switches
each way).

R8 was run without the release bars because ``generation_wrap`` stood open
in signoff/pending. Its runs/signoff.csv is the one committed with this
record.

The live list records
---------------------

``generation_wrap`` failed on the frozen RTL: a list read that completed
after its match entry had eight or sixteen new owners matched the 3-bit
generation again. The fix (882560a) keeps each tag's match entry and a live
flag in flops and ends a list record one edge after its entry's generation
changes (specification, Match array). It passes the twelve bench runs, and
``generation_wrap`` fails again with the stale check taken out of the chain
walker. It adds 1,302 registers; the tag table grew from 4,955 to 12,617
cells in the build by unit. The same outline now starts at 55.9% at the
floorplan.

Four layouts of the working build, each with the own checks and, where
given, the sign-off command's slack and electrical checks
(``--only slack,electrical``):

.. list-table::
   :header-rows: 1

   * - Layout
     - Change
     - Cells (synthesis)
     - Utilization, routed
     - Insertion gen5 / gen4, SS
     - Skew gen5 / gen4 / shift
   * - L1
     - entry flops without clock gates
     - 109,883
     - 61.0%
     - 335.8 / 335.6 ps
     - 56.6 / 57.0 / 54.6 ps
   * - L2
     - a clock gate for each tag row (256)
     - 106,368
     - 60.7%
     - 330.6 / 330.5 ps
     - 76.0 / 76.4 / 75.0 ps
   * - L3
     - a clock gate for each 16 rows, copied by layout
     - 108,441
     - 61.1%
     - 331.4 / 330.9 ps
     - 52.0 / 52.4 / 50.3 ps
   * - L4
     - L3 with a leaf slew aim of 40 ps
     - 108,441
     - 60.7%
     - 311.1 / 310.5 ps
     - 50.2 / 50.6 / 48.5 ps

L1's tree had a fifth level on its latest branches. In L2 the next-address
SRAM, hung on the leaf of its nearest register, was clocked 254.7 ps after
the pin and made the skew. L3 passed slack (63 of 63, setup +33.0 ps, hold
+6.5 ps) and electrical (19 of 19), but its latest pins were the west port
registers at 331.4 ps, 24 ps later on average than on R7's layout, whose
tree R8 shares (322.6 against 298.2 ps for the 512 ``port_payload`` flops).

The tree step's report gave the cause. The tree builder aims its leaves at
a register clock slew of 32.6 ps where the rows have room. On L3's denser
placement its leaves drove 11 to 16 registers (2,811 leaf buffers, path
depth 12 to 13, 297.0 to 327.5 ps at the tree step), where R8's drove 28 to
36 (2,258 leaves, depth 11 to 13, 286.5 to 311.4 ps). The port registers'
branch went through five tree levels and three buffers below them, against
four levels in R8. L4 sets the aim to 40 ps (``-max_slew``, in
tools/tools.mk): 2,046 leaves, depth 10 to 12, 284.5 to 311.2 ps at the tree
step. Routed, L4 gives 311.1 ps and skew 50.2 ps, utilization 60.7%, SLVT
6.19%, slack 63 of 63 (setup +61.2 ps, hold +9.0 ps) and electrical 19 of
19. The largest register clock slew at the tree step is 40.6 ps.

The floorplan check's limit after routing moved from 60% to 62%, six points
over the new start of 55.9%, as the old limit was six over 54%.

R9: the release run, stopped
----------------------------

R9 ran ``make signoff SIGNOFF_FLAGS="--record --release"`` in a clean
checkout of fb94029, the first commit with the live records, the 40 ps leaf
aim and the views of L4. The layout was the same as L4 (insertion 311.13 and
310.53 ps, skew 50.23, 50.59 and 48.47 ps, utilization 60.7%). Every own
check passed (floorplan, SLVT, clock tree, scan shift through 36 chains of
at most 947 flops, four-state, mode switch in zero delay), and
``own-checks-bad`` ended ``every check failed on its bad input``. The
sign-off command then stopped at once::

  SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

No sign-off check ran, and ``mode-switch-delays`` and ``macro-hold`` failed
for want of the sign-off parasitics (``no input
'build/signoff/woodrush_psd/parasitics/SS.spef'``). The record and the
release bars need two runs: ``make signoff SIGNOFF_FLAGS=--record``, then
``signoff run signoff/woodrush_psd.toml --release``. Neither has been made
on fb94029.
