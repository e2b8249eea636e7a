S1: first synthesis of the full RTL
===================================

Synthesis of the first complete RTL at the slow corner, LVT first, with the
gen5 constraints and ideal clocks (`make synth`, 8 threads).

The netlist had 105,897 cells and 31,984 registers, against the plan's
55,000 cells. Synthesis missed the 1,000 ps clock by 451 ps in its own
estimate, and an STA of the netlist (OpenSTA, SS, ideal clocks, no wires)
gave a worst slack of -328 ps on 4,780 endpoints. Because one path missed by
far, synthesis relaxed the whole clock and built the other adders as slow
ripple chains, so most of those endpoints were not real.

The real long paths were few:

* insert queue, block_valid to lane_offset and block_pages: the page
  expansion's adders fed from the head select, about 1,280 ps, 50 levels;
* queue filter, copy_line to compare_hit: base + 64 x entries added in the
  compare cycle, 1,280 ps;
* interval table, stage3_page_tag to result_offset: tag compare, bounds,
  newest-hit select and a 32-bit offset add in one stage, 1,208 ps;
* chain walker info5 to the match entries, 1,219 ps on 3,240 endpoints.

By unit the list tracker held 77,600 cells (insert queue 37,500, match array
13,200 at about 550 cells an entry, chain walker 11,100).

Decisions:

* the match array goes to 16 entries, the low end of the accepted range,
  which comes nearest the planned size (about 4,400 cells less);
* the planned size is corrected in the specification: the 32-beat insert
  queue that the second review asked for dominates the area;
* the four long paths are restructured in the RTL (run S2).

.. list-table::
   :header-rows: 1

   * - Figure
     - S1
     - S2
   * - Cells
     - 105,897
     - 95,062
   * - Registers
     - 31,984
     - 31,978
   * - Worst slack, SS, ideal clocks
     - -328 ps
     - -188 ps before buffering, met in synthesis' own layout estimate
