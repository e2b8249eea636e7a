P4 and P5: insert queue head register and synthesis margin
==========================================================

P4 placed the RTL with the insert queue's head beat read into its own
register (run P3 missed by up to 185 ps from the head select). The head
select's paths were gone, and the flow's detailed placement report gave:

    tns max -1118.03
    wns max -85.85

All 29 failing endpoints were in the insert queue's expansion registers
(lane_offset, block_offset, block_first_offset, block_pages). The worst path
ran from beat_lanes[65] through the SGL length sums into lane_offset[31]:
about 40 levels, almost all of them LVT cells of small drive. Synthesis had
met its own layout estimate by 20 ps and spent the rest of the period on
area, and placement takes back more than that estimate allows for.

P5 gave synthesis 150 ps of setup uncertainty on core_clk (120 ps more than
the constraints), for synthesis alone. The same RTL then placed at:

    tns max -1002.29
    wns max -48.93

.. list-table::
   :header-rows: 1

   * - Figure
     - P4
     - P5
   * - WNS, SS, gen5 flow constraints
     - -85.9 ps
     - -48.9 ps
   * - TNS
     - -1.12 ns
     - -1.00 ns
   * - Cells after synthesis
     - 94,044
     - 97,287
   * - Design area after placement
     - 
     - 27,592 um2, 56%

In P5 the insert queue's lane_offset has two endpoints left near -20 ps, and
40 bits of the tracker's flag register fail by up to 49 ps: the slot-reuse
flag compares the newly allocated slot with every match entry's slot and
selects the old command's CID and queue in the same cycle as the flag
priority select. Both are ahead of timing repair, which the flow runs only
after the clock tree. The picture of P5 is runs/images/woodrush_psd_placed.png.
