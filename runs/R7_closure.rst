R7: margins, hand-off views and release 1.0
============================================

R6 passed sign-off with 2.2 ps of clock insertion margin and 3.7 ps of hold
at an SRAM input. We worked on the layout in one working build (steps C1 to
C9 below, each a rebuild from the floorplan or from the tree), judged each
step at the tree and with the own checks on the routed layout, and then ran
``make signoff SIGNOFF_FLAGS=--record`` in a clean checkout beside the
specification's limits. The first such run, on commit 4554c41 (C8), was
stopped once its electrical check had failed (below). R7 is the run on commit
1b1cb95 (C9). It failed sign-off slack in shift at SS, and commit b009b6a
(C10) fixes that cause. C10 has passed the own checks and the sign-off
command's slack and electrical checks in the working build. Its full run has
not been made.

Clock insertion
---------------

The own clock tree check split R6's latest path (gen5, SS, flow parasitics):
25 ps from the pin with the port driver model, 56 ps in the mux cells, 57 ps
over the trunk to our root buffer at the register centroid, 55 ps down to an
insert queue beat gate, 26 ps in the gate, and 129 ps in the three levels
below it. Each beat gate clocked 505 flops, and the tree builder balanced the
whole tree to that depth. The latency at the tree step is the tree builder's
own figure, which includes the mux.

.. list-table:: Latest latency at the tree step, gen5 SS
   :header-rows: 1

   * - Step
     - Change
     - Latency (ps)
   * - R6
     - none
     - 317.7 to 341.7
   * - C1
     - the tree builder's own gate cloning (it made no copies), pins by rule,
       SRAM hold margin in the flow SDC
     - 314.5 to 337.3
   * - C2
     - gates of over 128 registers copied, one copy for each 64
     - 295.6 to 332.8
   * - C3
     - gates of over 32 registers copied, one copy for each 16 (1,152)
     - 295.6 to 331.7
   * - trials on C3's placement
     - no copies: 337.9; copies of 64: 342.1; no forced root with copies of
       16: 311.4; leaf slew aim 25, 50, 70 ps: 347.0, 329.8, 338.1; leaf
       clusters of 32 and 48: 343.2, 362.6; tree built without timing: 346.1;
       no BUFx4: 334.2
     -
   * - C4
     - copies of 16, no forced root, SRAM upper drivers sized to BUFx16f
     - 286.5 to 311.4

C3 also showed the SRAM hang-up at fault after the tree: way 1's clock pin
hung on a net driven by a BUFx4, which took 50 ps and left the SRAM at
345.6 ps and its read registers at 341.7 ps. C4 sizes such drivers up.

.. list-table:: Own clock tree check on the routed layout, SS
   :header-rows: 1

   * - Step
     - gen5 insertion / skew (ps)
     - gen4 insertion / skew (ps)
     - shift insertion / skew (ps)
   * - R6
     - 347.8 / 51.3
     - 347.6 / 51.8
     - not recorded
   * - C4
     - 321.3 / 55.3
     - 320.9 / 55.7
     - 352.1 / 53.8
   * - C5, ring pins at five eighths of the width
     - 334.2 / 53.7
     - 334.7 / 54.1
     - 349.8 / 52.2
   * - C6, ring pins back at one eighth (C4 again, same result)
     - 321.3 / 55.3
     - 320.9 / 55.7
     - 352.1 / 53.8
   * - C8, synchronizer chains removed after the tree
     - 323.5 / 59.1
     - 323.7 / 59.6
     - 351.6 / 57.3
   * - C9, one buffer for each synchronizer pair
     - 323.3 / 57.5
     - 322.9 / 57.9
     - 388.9 / 56.0

C5 moved only the ring pin group and gave 13 ps more, with the same scripts.
That is the spread we see between placements, and it is why the target keeps
20 ps under the limit. C6 reproduced C4 exactly.

Trials with ``-clk_nets`` on the main net alone, so that the gate copies
drive their registers without a tree below them, gave register clock slews of
188 to 392 ps and were dropped. Copies of 8 registers and copies in ICGx4
were no better than C4 at the tree step (331.4 to 337.6 ps).

Synchronizer chains and the model's minimum period
---------------------------------------------------

The tree builder gave the four synchronizer flops of the clock mux, which run
on the capture clocks, chains of eleven BUFx4 that matched the core tree
(287 ps at SS). The half-cycle path from ``u_sync_g5.stage2`` into the Gen5
clock gate was then the worst setup path (+70.4 ps, gen5 SS, on C6), and the
gen5 SS model wrote a minimum period of 1,033 ps for ``cap_g5_clk``. C7 took
the four clock pins off before the tree: the core tree changed and its latest
latency rose from 311.4 to 332.7 ps at the tree step (343.6 ps routed), so we
dropped it. C8 keeps the tree and, after it, joins the pins to the capture
ports again and removes the 22 chain buffers. The model's minimum period was
then 461 ps.

The full run on 4554c41 failed the sign-off electrical check
(``port_buffers: 2 ports meet logic with no buffer or pad between:
cap_g4_clk, cap_g5_clk``), because the synchronizer flops now sat on the
ports. Its other checks up to the IR drop passed (lock, rebuilt, size,
placement, structure, design, grid, crossings, lvs, equiv, power, bench,
coverage, parasitics, slack, corners, macros, rtl, ir), and we stopped it
there. C9 hangs each pair on one BUFx4 behind its port. The core tree is
C8's, the insertion from ``scan_clk`` rose to 388.9 ps in shift, which has
no limit, and the gen5 model's minimum period for ``cap_g5_clk`` is 529 ps at
SS.

Hold at the SRAMs
-----------------

The flow SDC gives the SRAM clock pins 23 ps of hold uncertainty against the
modes' 8 ps, so repair keeps 15 ps more at every SRAM input. With R6's
layout the worst input, ``u_next_address`` write data bit 22, read +3.75 ps at
FF with the sign-off parasitics, the same as sign-off. On C8, with the
parasitics of a sign-off run of its layout, the SRAM hold check gives for 705
timed inputs (101 are tied):

.. list-table::
   :header-rows: 1

   * - Mode
     - FF worst (ps)
     - SS worst (ps)
   * - gen5
     - +26.25
     - +108.91
   * - gen4
     - +26.25
     - +108.91
   * - shift
     - +26.25
     - +108.91

R7's figures are in the sign-off section below.

Pin order
---------

The floorplan script now places the completion, request, record and ring
groups in table order. The new floorplan rule failed on R6's final DEF with
519 pins out of order (``cpl_end not after cpl_start on the west edge`` was
the first), and passes on C1 and later. Placed at the floorplan, the ring pins
drew the ring node and the register bank to the north-west, and the ring
chain's scan input now reaches its first flop through nine repeaters, which
the scan tracer of the floorplan check had cut at eight. It now follows 64.

Bench
-----

No RTL changed. The interface document and the reference model were wrong on
the next-address table read, and ``stale_table_read`` now runs inside the sgl
run, with a second case for a stale beat in each of the 256 slots. The
sign-off bench check passed 17 of 17 items, coverage 3 of 3 (lines 99.12%,
branches 98.52%), and mutants 29 of 30 and 20 of 20; the survivor is interval
way 1's write data bit 62, which no output reads. The run ``generation_wrap``
fails on the frozen RTL and stands in signoff/pending.

Mode switch with delays
-----------------------

On R7's layout and sign-off parasitics (run after R7's sign-off run, with
``make mode-switch-delays``), 3,200 switches each way at each corner:

.. list-table::
   :header-rows: 1

   * - Corner
     - Steady Gen5 high / low (ps)
     - Shortest after a switch (ps)
     - Timing check violations
   * - SS
     - 503.01 / 496.99
     - 503.01 / 496.99
     - 96, all at first synchronizer stages
   * - FF
     - 499.67 / 500.33
     - 499.67 / 500.33
     - 48, all at first synchronizer stages

On C6, before the synchronizer chains were removed, the steady pulses were
502.97 / 497.03 ps at SS. With the synchronizers bypassed (R6's layout) the
check fails with pulses of 15 to 27 ps.

R7 sign-off run
---------------

R7's own checks, before its sign-off run, all passed: floorplan check
(utilization 58.8%, 986 pins in table order, 36 chains), SLVT 5.79%, clock
tree (323.26 / 57.47 ps gen5, 322.89 / 57.85 ps gen4, 388.90 / 55.96 ps from
``scan_clk`` in shift, at SS), scan shift (4,377 bits through 36 chains),
four-state simulation (2,101 checks), mode switch in zero delay (120
scenarios, shortest pulse 500 ps), and every one of the 31 bad inputs failed
as it must. The sign-off command's lines as they stood when this record was
written:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      11 of 11 items passed, 8 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 57 s
   PASS  placement    4 of 4 items passed, 77 s
   PASS  structure    7 of 7 items passed, 92 s
   PASS  design       14 of 14 items passed, 95 s
   PASS  grid         7 of 7 items passed, 116 s
   PASS  crossings    11 of 11 items passed, 378 s
   PASS  lvs          7 of 7 items passed, 545 s
   PASS  coverage     3 of 3 items passed, 888 s
   PASS  rtl          7 of 7 items passed, 980 s
   PASS  equiv        6 of 6 items passed, 1004 s
   PASS  bench        17 of 17 items passed, 1804 s
   PASS  macros       15 of 15 items passed, 1887 s
   PASS  parasitics   3 of 3 items passed, 1962 s
   PASS  electrical   19 of 19 items passed, 1962 s
   FAIL  slack        62 of 63 items passed, 1972 s
           fail setup/shift/SS: -0.003163 ns (at least 0), core_rst_n to
           u_list_tracker.u_insert_queue.window_count[3]$_SDFF_PP0_/D;
           3 of 65967 endpoints miss, by 0.005738 ns in all
   PASS  corners      14 of 14 items passed, 1972 s
   PASS  power        6 of 6 items passed, 2354 s
   PASS  ir           2 of 2 items passed, 2959 s
   PASS  routing      6 of 6 items passed, 3201 s
   PASS  gatesim      22 of 22 items passed, 3776 s
   PASS  drc          3 of 3 items passed, 4930 s
           note: the deck ran on 110 of the die's 546 windows
   PASS  mutants      2 of 2 items passed, 5410 s
           note: survivor 18 (all): rtl/sram_256x128.sv:11:
           u_interval_table.u_way1.write_data[62] inverted

The timing audit (clocks, sdc, constrained, exceptions) had not reported,
and the verdict line and runs/signoff.csv had not been written. The static IR drop was 1.21% on VDD and 0.98% on VSS.

.. list-table:: Worst slack of R7 by mode and corner (ps)
   :header-rows: 1

   * - Mode
     - Setup SS
     - Setup TT
     - Setup FF
     - Hold SS
     - Hold TT
     - Hold FF
   * - gen5
     - +58.4
     - +303.0
     - +342.1
     - +28.2
     - +15.4
     - +7.8
   * - gen4
     - +586.0
     - +687.2
     - +739.3
     - +28.2
     - +15.4
     - +7.8
   * - shift
     - -3.2
     - +261.0
     - +395.9
     - +28.2
     - +15.4
     - +7.8

The gen5 setup path at SS runs from the chain walker's ``info3`` into the
late reuse flag; the hold paths at FF run between insert queue beats. The
SRAM hold check on R7's layout and parasitics gave +23.70 ps at FF and
+106.53 ps at SS as the worst input in every mode.

The shift failure. The reset's bound of one Gen5 period starts at its input
delay, which refers to the mean clock arrival at the port registers: 400 ps
through ``scan_clk`` in shift, against 318 ps through the Gen5 branch, which
the flow's constraints use. The failing paths run from ``core_rst_n`` through
the reset bypass and an OR tree into synchronous-reset flops of the insert
queue. C10 sets the reset's bound to 920 ps for the repair after the tree and
the later stages. On C10 in the working build the sign-off command gave
``PASS slack 63 of 63`` and ``PASS electrical 19 of 19`` (run with ``--only
slack,electrical``): worst setup +37.7 ps (gen5 SS), worst hold +7.1 ps (FF),
and the reset paths in shift at SS at +55.4 ps. The repair made the SLVT
share 10.77% and the utilization 58.9%. The clock tree check gave 323.14 /
57.36 ps (gen5) and 322.64 / 57.72 ps (gen4), 382.33 / 55.64 ps from
``scan_clk``. The LEF and pin order file are unchanged and the Liberty
models were rebuilt.

Not run on C10: the full sign-off run (drc, lvs, equiv, gatesim, mutants,
bench and the rest), the SRAM hold check, the mode-switch simulation with
delays and the bad inputs of the own checks.
