P8, P9 and R1: placement with the test ports fixed, and the first route
=======================================================================

P8 placed commit 4ff9fd4 in a clean checkout. The slow corner gave
WNS -115.9 ps and TNS -16.7 ns, and every failing endpoint was a ring node
flop on ring_clk. The flow constraints bounded scan_enable into those flops
by one Gen5 period, less the ring clock's 300 ps of setup uncertainty. We
replaced that bound with a multicycle of ten core_clk periods counted at the
launch clock (``-start``), with the hold check back at the launch edge. P9
placed the same netlist and met the period again (worst slack +9.8 ps).

The first tree stage on P9 then failed setup by 76 ps with a TNS of
-26.9 ns. The worst paths all started at test_mode and ran through the
reset bypass into the synchronous resets of the core. test_mode's input
delay referred to the registers' mean clock arrival (375 ps), which the
tree had made real, so its one-period bound from the pin had shrunk to
625 ps. Its input delay is now 0 against core_clk.

Hold repair after the tree took 18,770 buffers, nearly all on scan shift
paths, because neighbours in a chain hung on different leaf buffers. The
chains are now put in leaf order after the tree (flow/scan_reorder.tcl),
and the same placement needed 4,339.

.. list-table::
   :header-rows: 1

   * - Figure (slow corner unless stated)
     - before
     - after
   * - Placed WNS, gen5 flow constraints
     - -115.9 ps (P8)
     - +9.8 ps, TNS 0 (P9)
   * - Tree stage, setup after repair
     - -73.6 ps, TNS -24.7 ns (test_mode bound)
     - +27.7 ps, TNS 0
   * - Leaf changes along the chains
     - 20,185
     - 5,879
   * - Hold buffers after the tree
     - 18,770
     - 4,339
   * - Utilization after the tree
     - 59.1%
     - 57.6%

R1 took P9 through the tree, global and detailed routing and fill on
commit 86d3052:

* Global route left 18 gcell edges one track over, scattered, after
  repair. Setup at global route was +29.7 ps (SS) and hold +10.2 ps (FF).
* Detailed route finished with 0 violations, and the antenna check found
  no violation.
* Timing of 6_final with the flow's extracted parasitics, one corner a
  session, flow constraints: setup +39.7 ps at SS and +235.1 ps at FF,
  hold +28.3 ps at SS and +3.6 ps at FF, TNS 0 everywhere.
* Own clock tree check on 6_final with its parasitics: core_clk insertion
  from the capture pin 349.0 ps (gen5) and 349.5 ps (gen4) against 350 ps,
  skew 51.4 and 51.8 ps against 80 ps. All three modes passed.
* Cells: 120,241 without fill and taps (14,028 timing repair buffers,
  3,627 repair inverters, 1,698 clock buffers), 47,661 um2 with fill.

Not run on R1: the GDS merge, the full sign-off command, the scan shift,
four-state and mode-switch simulations on the routed netlist, and the
equivalence proof of the routed netlist. The insertion delay has 1 ps of
margin, which routing changes can take away.
