R3 to R6: the first full pass from a clean checkout
===================================================

R3 ran ``make signoff`` in a clean checkout of commit e6d4313, whose layout
scripts are those of R2: synthesis, floorplan, scan, placement, the tree,
routing, fill and GDS, then the project's own checks on the final layout and
netlist, and the whole sign-off run with the three modes (gen5, gen4, shift)
at SS, TT and FF. The layout came out exactly as R2's (insertion 349.49 ps
in both), so the build is repeatable. That checkout had no copy of the
specification's limits beside it, so its lock check had nothing to compare;
R6 compared it.

R3 failed three sign-off checks and one own check:

* structure: 127 input bits are not read (``cpl_end``, and fields of both
  headers that attribution does not use).
* crossings: 84 crossings in gen5 and 83 in gen4 had no entry.
* slack, shift mode only: the Gen5 clock-mux synchronizer's falling-edge
  stage missed the clock gate enable by 222 ps at SS (98 ps TT, 34 ps FF).
* the four-state simulation: every ``scan_out`` bit was unknown after reset.

Fixes
-----

* The unread bits are listed under ``[[allow]]``, one entry for each header
  field with its reason. Each crossing scheme is written as a ``[[crossing]]``
  entry: the two reset synchronizers, the core-state synchronizer into the
  ring, the mailbox request and acknowledge, the mailbox data (qualified by
  the synchronized request and acknowledge), and the glitch-free clock mux,
  whose synchronizers are gated by the clock select and by each other's
  enable.
* The shift SDC clocked both capture clocks at their functional periods with
  the shift uncertainty of 300 ps, which left 200 ps for a half-cycle path.
  The specification's shift limits give every clock other than ``scan_clk``,
  ``core_clk`` and ``ring_clk`` 100 MHz, and the SDC now does so.
* Each ``scan_out`` passes an AND gate with ``scan_enable``. A first try gated
  it with ``test_mode``, which put a port-to-port path from ``test_mode`` to
  ``scan_out[35]`` into the flow's timing at -4,110 ps (its one-period bound
  against a ring-clock output delay of 5 ns). ``scan_enable`` already has the
  shift bounds in every SDC.

R4 built commit d0aca2a in the working build and ran the own checks and the
sign-off command's structure, crossings, slack and electrical checks. The
first three passed, the four-state simulation passed, and electrical found 35
``scan_out`` ports driven straight by the AND gate (port_buffers). A BUFx2 now
drives each port.

R5 ran ``make signoff`` in a clean checkout of 24065c8 and was stopped after
the own clock tree check failed: 359.1 ps of insertion from ``cap_g4_clk``
against 350 ps, skew 62.9 ps. The latest sink was the context table's SRAM.
Its clock buffer had taken the size of its leaf's buffer, a BUFx4 there, and
took 59 ps into the 25 fF clock pin. Each SRAM clock pin now has a BUFx12f.

R6 ran ``make signoff SIGNOFF_FLAGS=--record`` in a clean checkout of
c5e64f9, beside the specification's limits.

.. list-table:: Before and after, by fix
   :header-rows: 1

   * - Item
     - before
     - after
   * - structure, unread input bits without an entry
     - 127 (R3)
     - 0 (R4), 127 listed
   * - crossings without an entry, gen5 and gen4
     - 84 and 83 (R3)
     - 0 and 0 (R4)
   * - shift setup at SS, sync_g5.stage2 to the Gen5 gate enable
     - -222.5 ps (R3)
     - met; shift's worst setup +48.3 ps on another path (R4)
   * - four-state simulation, unknown samples of the control outputs
     - 2,102 (R3)
     - 0 (R4)
   * - flow timing, test_mode to scan_out[35] with the test_mode gate
     - -4,110.5 ps (first try)
     - no such path with the scan_enable gate (R4)
   * - ports that meet logic with no buffer
     - 35 (R4)
     - 0 (R6, electrical 19 of 19)
   * - core_clk insertion from the capture pin, SS, gen4
     - 359.1 ps, latest sink an SRAM (R5)
     - 347.6 ps, latest sink an insert queue flop (R6)

Sign-off report by check
------------------------

Lines of the sign-off command's report (run time in seconds at -j 4, with
other work beside it). R3 ran on e6d4313 and R6 on c5e64f9.

.. list-table::
   :header-rows: 1

   * - Check
     - R3
     - R6
   * - lock
     - N/A, no copy of the limits to compare
     - PASS 2 of 2
   * - size, design, placement, grid
     - PASS 2, 14, 4, 7 of as many
     - PASS 2, 14, 4, 7 of as many
   * - structure
     - OPEN 5 of 6 (127 unread input bits)
     - PASS 7 of 7, 127 unread bits listed
   * - crossings
     - OPEN 2 of 4 (84 and 83 unlisted)
     - PASS 11 of 11
   * - equiv, rtl, lvs
     - PASS 6, 7, 7 of as many
     - PASS 6, 7, 7 of as many
   * - bench, coverage, mutants, gatesim
     - PASS 17, 3, 2, 22 of as many
     - PASS 17, 3, 2, 22 of as many
   * - macros, routing, drc, power, ir
     - PASS 15, 6, 3, 6, 2 of as many
     - PASS 15, 6, 3, 6, 2 of as many
   * - parasitics, corners, electrical
     - PASS 3, 14, 19 of as many
     - PASS 3, 14, 19 of as many
   * - slack
     - OPEN 60 of 63 (shift setup at SS, TT and FF)
     - PASS 63 of 63
   * - clocks, sdc, constrained, exceptions, goals
     - PASS 24, 35, 26, 3, 5 of as many
     - PASS 24, 35, 26, 3, 5 of as many
   * - record
     - ERROR, no runs/signoff.csv yet
     - N/A, 18 figures written to runs/signoff.csv
   * - frozen, antenna, rebuilt, levels, faults
     - N/A
     - N/A
   * - verdict
     - SIGNOFF FAIL
     - SIGNOFF PASS, 28 passed

R6's last line::

    SIGNOFF PASS woodrush_psd: 28 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults, record

Worst paths of R6
-----------------

Slack of the worst path in each mode, as the slack check reports it, with
5% OCV and the extracted parasitics of each corner.

.. list-table::
   :header-rows: 1

   * - Mode, check
     - SS
     - TT
     - FF
     - Worst path
   * - gen5 setup
     - +47.7 ps
     - +172.2 ps
     - +236.0 ps
     - ``u_clock_mux.u_sync_g5.stage2`` (falling edge) to the Gen5 clock gate
       enable, a half-cycle path
   * - gen4 setup
     - +506.8 ps
     - +634.7 ps
     - +700.7 ps
     - ``u_clock_mux.u_sync_g4.stage2`` to the Gen4 clock gate enable
   * - shift setup
     - +50.2 ps
     - +301.6 ps
     - +429.8 ps
     - ``core_rst_n`` through the reset bypass to an insert queue window
       register, under its one-period bound from the pin
   * - hold, every mode
     - +29.1 ps
     - +15.5 ps
     - +3.7 ps
     - at SS a scan shift path into a match entry; at FF
       ``u_list_tracker.waiting_data[22]`` to the next-address SRAM's write
       data
   * - output setup, gen5
     - +355.7 ps
     -
     - +440.5 ps
     - ``rec_data`` port registers

Other R6 figures from the same report: 102,220 synthesized cells (101,592
logic cells, 32,027 registers), 120,037 placed cells, 57.8% utilization,
1.27 m of wire with no router violation, 0 DRC violations on the 110 windows
that the deck ran (88,107 markers in the 18 rules that stock blocks also
break, which are not judged), static IR drop 0.95% (6.6 mV), 68.8 mW at
the workload, clock skew 36.1 ps and port skew 19.6 ps in the command's own
measure, clock slew 29.3 ps at TT.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - R3
     - R6
   * - floorplan and scan (final layout)
     - pass, 57.4%
     - pass, 57.3%, 36 chains of 909 to 910 core flops and 186 ring flops
   * - SLVT share
     - 4.87%
     - 4.99%
   * - core_clk insertion, SS, gen5 and gen4
     - 349.0 and 349.5 ps
     - 347.8 and 347.6 ps (limit 350 ps)
   * - core_clk skew, SS, gen5 and gen4
     - 51.4 and 51.8 ps
     - 51.3 and 51.8 ps (limit 80 ps)
   * - scan shift simulation, routed netlist
     - pass, 4,377 bits
     - pass, 4,377 bits
   * - four-state simulation after reset
     - FAIL, 2,102 unknown samples
     - pass, 2,101 checks of 38 control outputs
   * - mode-switch simulation, zero delay
     - pass, shortest pulse 500 ps
     - pass, shortest pulse 500 ps
   * - every own check on its bad input
     - not part of R3
     - each failed as expected (28 cases)

.. image:: images/woodrush_psd_routed.png

The picture shows the final layout of R6 with the units' colours of the
placed picture.

Open and unchecked
------------------

* Insertion has 2.2 ps of margin to 350 ps. The tree's latest sinks are
  insert queue flops behind their clock gates, and the figure moves by
  10 to 15 ps between layouts (334.2 ps on R4, 359.1 ps on R5 before the
  SRAM clock fix). Any later layout change must rerun the clock tree check.
* Hold at FF has 3.7 ps into the next-address SRAM's write data, whose
  timing view is typical only and derated by 10%.
* The mode-switch simulation runs in zero delay only.
* R6's bench is that of c5e64f9. The mutant check on it had four survivors
  (26 of 30). The bench of 5c26c6d catches two of them, as the mutant check
  of the CI run on 8a185e4 shows (28 of 30, 20 of 20 control). The two left
  are write data bit 62 of interval way 1, the command slot field, which no
  output reads, and the clear of a slot's kept-address valid bit by a new
  command. The case that would show the second makes the RTL differ from
  the specification on a freed command's list beat; it stands open as the
  run ``stale_table_read`` (``make bench-open``).
* The DRC deck ran on 110 of the die's 546 windows, as the command draws
  them. The rtl check rests on 20,000 random cycles for two of its 97,035
  compare points.
