P1 and P2: first placements
===========================

P1 ran the flow from the S2 netlist and stopped in the scan stitch:

    [ERROR FLW-0933] scan chain 0 has 1025 flops, more than 1000

With 31,978 registers the plan's 31 core chains cannot stay under the
specification's 1,000 flops. The scan ports were widened to 36 chains (35 on
core_clk, one on ring_clk), which gives 908 or 909 flops a core chain.

P2 placed the block (outline 194.6 x 253.0 um, macro columns at 23%, 64% and
85% of the width). The flow's detailed placement report gave:

    tns max -396771.94
    wns max -328.86

Two causes, read from the worst paths at the slow corner:

* Every ring_clk endpoint under -280 ps was a scan-enable pin, and 176
  core_clk endpoints were too. The flow's constraints leave scan_enable free
  with a 500 ps budget against the 1 ns core clock, while the tree from the
  pin reaches 32,000 scan flops. No sign-off mode times scan_enable at that
  period: the functional modes hold it at 0 and shift runs at 10 ns. The
  flow's constraints now give its paths ten Gen5 periods, one shift cycle.
* The rest was the insert queue: read_select to lane_offset[30], -195 ps. The
  head select drives about 500 bits of 31 stored beats through a 600 ps
  buffer tree, and the expansion's adders start from the select's output.

.. list-table::
   :header-rows: 1

   * - Figure
     - P2
     - P3 (scan_enable fix)
   * - WNS, SS, gen5 flow constraints
     - -328.9 ps
     - -184.8 ps
   * - TNS
     - -396.8 ns
     - -16.4 ns
   * - Utilization after placement
     - 55.7%
     - 55.7%

In P3 the remaining failures are the insert queue's expansion registers (the
head read, up to -185 ps) and 35 bits of the tracker's flag register (up to
-40 ps). The picture of P3 is runs/images/woodrush_psd_placed.png: the
insert queue (orange) fills the band between the west column and column A and
spills around column A, the interval table (blue) sits in the lookup channel.
