Record of ECO 2 and release 1.2
===============================

R16: release 1.0's configuration alone
--------------------------------------

Before ECO 2 we ran release 1.0's configuration in full, alone on the
machine, so that the project's own record holds its figures with the bench
of ``e7d9617`` (earlier only the mutant check M1 had run with it), and so
that ``make signoff`` could be planned by a measured peak:

    python3 scripts/peak_memory.py build/signoff/R16_base.peak -- \
      signoff run signoff/woodrush_psd.toml -j 9 --out build/signoff/R16_base

on the working build of ``0afebbc`` (release 1.0's layout, rebuilt byte for
byte from that commit). It ended::

    PASS  mutants      2 of 2 items passed, 2555 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS woodrush_psd: 30 passed; not applicable: frozen, antenna, levels, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - R16
   * - wall time
     - 4,618 s (77 min)
   * - peak memory of the run's processes (Pss)
     - 31.69 GiB, at 1,892 s (the lvs, rtl and gatesim checks side by side)
   * - machine in use at that peak
     - 32.26 GiB of 47
   * - mutants, all modules
     - 29 of 30 (survivor 18, write data bit 62 of interval way 1)
   * - mutants, control
     - 20 of 20 (one more proved equivalent)
   * - setup, hold
     - +61.2 ps, +9.0 ps
   * - power, wire
     - 72.29 mW, 1,382,000 um

The mutant figures of the bench of ``e7d9617`` now come from a full
sign-off run, R16, and equal M1's.

E2: the ECO 2 stage
-------------------

First plan, 56 cells: the walked entry's valid flag, read by the stage-6
entry index, gated every stage-6 action, and a late free took the entries
of a slot taken one edge before. At global route:

    ECO 2: setup slack -252.167435, hold slack 36.115921 at the new paths

The worst path ran from ``walk6_entry[0]`` through the entry decode, the
16-way read and the gate on ``walk6_chain`` to a valid flag of the match
array (arrival 1,476 ps). The read put six cells (about 270 ps) ahead of
the walk result's loads, which had about 220 ps. The repair round left -94.5 ps,
so that plan was dropped and its routed layout not taken further.

Second plan, 38 cells: no cell on the walker's paths. The late free also
covers a slot taken two edges before, with a second compare of the write
buffer's slot. At global route:

    ECO 2: 38 cells added, 59 existing nets take new pins
    ECO 2: largest move from a planned location 1.647 um
    ECO 2: setup slack 47.510605, hold slack 29.262741 at the new paths
    ECO 2: no repair, the new paths meet the margins

The detailed router ended with no violation. A DEF comparison with release
1.1's layout counts 100 rerouted nets: 38 new, 59 with new pins and 3
neighbours. The sign-off command's equiv, rtl and frozen checks passed on
this layout at once (``--only frozen,goals,equiv,rtl,size,placement,structure``;
goals failed there only for the bench figures that such a run does not
measure).

Own checks on the E2 layout, working build: floorplan and pin order pass,
utilization 60.7%, SLVT 6.19%, insertion 311.28 ps (gen5) and 310.69 ps
(gen4) at SS, skew 50.26, 50.61 and 48.50 ps (gen5, gen4, shift), 333.21 ps
from ``scan_clk``, 36 scan chains shift, four-state reset and the zero-delay
mode switch pass.

ECO 1 with the shared scripts. Rebuilt from release 1.0 with
``eco/start.tcl`` and ``eco/finish.tcl``, ECO 1's ``6_1_fill.odb``,
``6_final.def``, ``6_final.v`` and ``6_final.spef`` have the same MD5 sums as
before the change. Its GDS differs in 1,362 bytes, all in the time stamps of
the library and structure headers.

Hand-off views of E2 (``make eco2-handoff``): the LEF and pin order equal
release 1.1's byte for byte. The Liberty area grew by 5.28 um2 (30,299.659
to 30,304.937), about 420 arcs of 4,657 moved in each model, by at most
1.33 ps (a setup constraint of ``req_header[84]`` at SS), and one input
capacitance fell by 0.45 fF (``req_header[86]``).
