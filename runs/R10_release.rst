R10 and R11, release 1.0
========================

R10: the recorded full run
--------------------------

R10 ran ``make signoff SIGNOFF_FLAGS=--record`` in a clean checkout of
40953dc, whose design, scripts and views are those of fb94029 (the commits
between them change only documents and records). Every level was run again
from the checkout: synthesis (108,441 cells by the synthesis report), the
flow to a routed GDS, the hand-off views. The routed DEF and netlist are
byte for byte those of R9's build and of L4, and the layout picture is the
same file. Every own check passed and ``own-checks-bad`` ended ``every
check failed on its bad input`` (31 bad inputs). The sign-off run ended::

  SIGNOFF PASS woodrush_psd: 29 passed; not applicable: frozen, antenna, levels, faults, record

Report lines by check: lock 2 of 2, rebuilt 11 of 11 (the LEF, nine
Liberty models and the pin order equal the ones built), size 2 of 2
(108,434 synthesized cells by the sign-off count), structure 7 of 7, design
14 of 14, grid 7 of 7, crossings 11 of 11, lvs 7 of 7, placement 4 of 4,
equiv 6 of 6, macros 15 of 15, coverage 3 of 3 (lines 99.13%, branches
98.54%), power 6 of 6 (72.29 mW, workload run, gen5, TT), parasitics 3 of 3,
electrical 19 of 19, slack 63 of 63, corners 14 of 14, rtl 7 of 7, bench 18
of 18, ir 2 of 2 (1.333% VDD, 1.421% VSS), gatesim 24 of 24, routing 6 of 6
(1,382,038 um of wire), drc 3 of 3 (0 violations, on 110 of the die's 546
windows), mutants 2 of 2 (29 of 30, 18 of 20), exceptions 3 of 3, clocks 24
of 24, constrained 26 of 26, sdc 35 of 35, goals 7 of 7. The sign-off part
took 2 h 34 min (9,236 s) with four checks side by side. runs/signoff.csv
holds its 18 recorded figures.

Worst sign-off paths (R10):

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup
     - Hold
   * - gen5 SS
     - +61.2 ps, insert queue ``head[67]`` to ``block_first_offset[28]``
     - +28.4 ps, insert queue beat to beat
   * - gen5 TT
     - +304.5 ps
     - +16.4 ps
   * - gen5 FF
     - +345.7 ps
     - +9.0 ps, insert queue beat 13 to beat 14
   * - gen4 SS
     - +614.1 ps, core reset synchronizer to the ring node's state
       synchronizer
     - +28.4 ps
   * - gen4 FF
     - +763.9 ps
     - +9.0 ps
   * - shift SS
     - +124.3 ps, ``core_rst_n`` to insert queue ``window[122]``
     - +28.4 ps
   * - shift FF
     - +463.5 ps
     - +9.0 ps

Own figures on R10's layout:

* core_clk insertion from the capture pin at SS: 311.13 ps (gen5), 310.53 ps
  (gen4), 333.06 ps from ``scan_clk`` (shift); at FF 210.79, 210.14 and
  221.29 ps.
* Skew at SS: 50.23 ps (gen5), 50.59 ps (gen4), 48.47 ps (shift); at FF
  41.73, 41.94 and 41.06 ps.
* The sign-off command's own clock figures: core_clk arrival 288.4 ps (gen5
  SS, its average), 316.6 ps its latest (shift SS), skew 30.2 ps, port
  skew 12.6 ps, clock slew 30.1 ps.
* SRAM input hold with the sign-off parasitics, in each mode: at least
  +23.33 ps at FF (context table ``addr_in[4]``) and +94.79 ps at SS
  (next-address table ``addr_in[7]``); 705 inputs timed, 101 tied to a
  constant and without a check.
* Mode switch with the SS and FF delays of the sign-off parasitics, 3,200
  scenarios each way per corner (``cap_g4_clk`` phase in 5 ps steps over its
  period, eight select offsets): no switch pulse shorter than the steady
  Gen5 pulse, which is 503.009 ps high and 496.991 ps low at SS and 499.678
  ps high and 500.322 ps low at FF.
* Floorplan check: utilization 60.7%, 36 scan chains of at most 947 flops,
  986 pins in table order; SLVT share 6.19%.

The two mutants that survived R10's draw
-----------------------------------------

R10's draw of control mutants left two survivors, both in the live flags of
the tag table (``tag_live``, at ``advance_late[tag_entry[i]]``): mutant 90
inverts bit 1 of tag row 221's match entry, mutant 109 holds bit 1 of tag
row 156's at 1. Each makes its row follow the wrong entry's generation
changes. The bench's ``generation_wrap`` cases put their late read at tags
of the case's own sequence, which never reached those rows with another
entry idle.

The run now also holds a case that waits a list read at every tag row but
the 32 its own fetches use, through eight owners of the entry, and completes
them all late; two such cases cover the 256 rows (bench commit e7d9617).
Each mutant, planted in a copy of the RTL, now fails the run with
eight failures (the old command's pages attributed to the last owner, and
that owner's own list lost); the unchanged RTL passes it, and all twelve
runs pass. The case covers a stuck-at-0 of an entry bit only where the
entry's bit is 1, and its entry is 0. The bench change came after R10 and
after the release commit, so no full sign-off run has its draw yet:
the sign-off command's mutant check alone (``signoff run --only mutants``, run M1, on e7d9617 in the working build) gave 29 of 30 and 20 of 20, with both mutants caught by ``generation_wrap`` and write data bit 62 of interval way 1 the one survivor.

R11: the release run
--------------------

R11 ran ``make signoff SIGNOFF_FLAGS=--release`` in a clean checkout of
89f39cc, the release commit, which adds R10's runs/signoff.csv (and the
``SIGNOFF_JOBS`` setting of the Makefile, left at 4) to 40953dc. Every level
was rebuilt, every own check passed and ``own-checks-bad`` ended ``every
check failed on its bad input``. The sign-off run, with the release bars and
the record compared, ended::

  SIGNOFF PASS woodrush_psd: 30 passed; not applicable: frozen, antenna, levels, faults

The record check passed 20 of 20 against R10's figures, and the rebuilt
check 11 of 11. All 133 figures of the sign-off report equal R10's but the
simulator's run time, so the tables above stand for R11 too; its mutant
draw is R10's, with the same three survivors, as R11 ran the bench of the
release commit. The sign-off part took 2 h 46 min (9,931 s); the mutant check
run M1 and a local run of the CI command shared the machine with it for
part of that time.

After the sign-off run, R11's mode switch with the SS and FF delays of its
parasitics passed with the same pulses as R10's (503.009 / 496.991 ps at SS,
499.678 / 500.322 ps at FF), and the SRAM hold check gave the same +23.33 ps
at FF and +94.79 ps at SS; ``make signoff`` exited 0.

Release 1.0 is 89f39cc, tagged ``v1.0``.
