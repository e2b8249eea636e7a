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

R17: make signoff with the record, clean checkout
-------------------------------------------------

In a clean clone of ``d76d421`` with ``build`` linked to a new folder under
/var/cache:

    python3 scripts/peak_memory.py /var/cache/r17.peak -- make signoff SIGNOFF_FLAGS=--record

The target synthesized and laid out release 1.0, applied and laid out ECO 1
and ECO 2, built the three hand-off sets, and ran release 1.2's sign-off
at nine checks side by side with its own checks beside it. The DEF,
netlist and parasitics of all three layouts have the MD5 sums of the
working build's. It ended::

    SIGNOFF PASS woodrush_psd_eco2: 30 passed; not applicable: antenna, levels, faults, record
    exit_status: 0
    wall_s: 4190
    tree_pss_peak_gib: 36.79 (at 987 s)
    machine_used_peak_gib: 37.53 (at 987 s)

The peak came 16 minutes in, while the own checks' simulations ran beside
the sign-off run's first checks. Own checks on the ECO 2 layout: floorplan,
pin order, SLVT 6.19%, insertion 311.28 / 310.69 ps and skew 50.26 / 50.61
/ 48.50 ps at SS, 333.21 ps from ``scan_clk``, 36 chains shift (longest
947), four-state reset, mode switch without and with delays (steady Gen5
pulse 503.009 / 496.991 ps at SS, 499.678 / 500.322 ps at FF, no shorter
pulse in 3,200 switches each way), SRAM input hold +23.33 ps at FF and
+111.43 ps at SS (705 inputs timed, 101 tied), and each of the 31 bad
inputs failed its check.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (R12)
     - Release 1.2 (R17)
   * - setup, worst (gen5 SS); shift SS
     - +61.2 ps; +124.0 ps
     - +61.2 ps; +123.4 ps
   * - hold, worst (FF); SS
     - +9.0 ps; +28.4 ps
     - +9.0 ps; +28.4 ps
   * - power (workload, gen5, TT)
     - 72.29 mW
     - 72.29 mW
   * - synthesized cells
     - 109,779
     - 108,058
   * - cell area, utilization
     - 22,388 um2, 61.2%
     - 22,393 um2, 61.2%
   * - wire
     - 1,386,445 um
     - 1,387,670 um
   * - cells added, moved, removed, resized
     - 88, 0, 0, 0
     - 38, 0, 0, 0
   * - nets rerouted
     - 190
     - 100
   * - mutants, all; control
     - 28 of 30; 18 of 21
     - 28 of 30; 20 of 20
   * - lines, branches covered
     - 98.97%, 98.33%
     - 98.98%, 98.34%

.. image:: images/woodrush_psd_eco2_routed.png

.. image:: images/woodrush_psd_eco2_cells.png

The routed ECO 2 layout, and the 43.7 x 47.6 um window that holds its 38
cells (in yellow, drawn at their real widths), from R17's build.

The two survivors of R17's draw: write data bit 62 of interval way 1, and
``context_write_slot == i`` stuck at 0 in the clear of a slot's kept
address (``list_tracker.sv``), the kept address held through a new
command, which the specification explains (ECO 2, Slot 156's kept
address). The synthesized cell count of the ECO 2 RTL is 1,721 below ECO
1's: synthesis of the changed netlist differs, and only its equivalence
with the layout's netlist matters here (equiv and rtl passed).

R18: the release run
--------------------

R17's clean checkout was brought to ``8aae26c``, which adds the bench's
refused-segment and queue-full cases and R17's rows of runs/signoff.csv and
changes no layout input. ``make eco2-source`` renewed the patched copy, and

    python3 scripts/peak_memory.py /var/cache/r18.peak -- \
      signoff run signoff/woodrush_psd_eco2.toml -j 9 --release --out build/signoff/R18_release

ended::

    PASS  mutants      2 of 2 items passed, 2047 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS woodrush_psd_eco2: 31 passed; not applicable: antenna, levels, faults
    wall_s: 3619
    tree_pss_peak_gib: 35.30 (at 378 s)

Mutants 28 of 30 and 20 of 20, with the same two survivors as R17. This
makes ``8aae26c`` release 1.2.
