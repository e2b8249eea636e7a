P6 and P7: placement of the committed RTL
=========================================

P6 placed the RTL with the second match entry for a walked chain pointer,
the flags of refused list fetches, the next-address table and the two
registers added for timing (the slot-reuse flag and the stage-5 chain
pointer), on the outline of S2. An STA of the placed database (slow corner,
gen5 flow constraints, placement parasitic estimates, ideal clocks) gave:

    tns max -4.20
    wns max -4.20

The one failing endpoint was the insert queue's window_count. The slot-reuse
flag path, which P5 had at -49 ps, now starts from a register.

The synthesized netlist had grown to 102,227 cells (19,014 um2 counted with
scan flops), so the outline was recomputed for 54% on a 1.3:1 core: 196.5 x
255.4 um in place of 194.6 x 253.0 um. P7 placed the same RTL on that
outline:

    tns max 0.00
    wns max 0.00

.. list-table::
   :header-rows: 1

   * - Figure
     - P6
     - P7
   * - Core (um)
     - 194.6 x 253.0
     - 196.5 x 255.4
   * - WNS, SS, gen5 flow constraints
     - -4.2 ps
     - 0 ps
   * - TNS
     - -0.004 ns
     - 0 ns
   * - Cells after synthesis
     - 102,227
     - 102,227
   * - Utilization after placement (floorplan check)
     - 56.4%
     - 55.3%
   * - SLVT share (own check)
     - 12.48%
     - 12.00%
   * - Scan chains (floorplan check)
     - 35 of 909 or 910 flops, ring chain 186
     - 35 of 909 or 910 flops, ring chain 186

The floorplan check passed on both. Timing after the clock tree, routing and
sign-off were not run on this RTL in the landed flow.
