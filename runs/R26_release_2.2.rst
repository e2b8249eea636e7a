Release 2.2: the flags of a read name the commands of its lookup's view
========================================================================

Release 2.1 failed a case at its ports that the interface allows: a
``DOUBLE_HIT`` flag, or the flag of a list fetch refused for ``TAG_ALIAS``,
named a command whose list pointer took the read's entry only after the
read, instead of the command whose list the read overlapped. We mended it
in ``rtl/``, added a testbench case that fails on release 2.1's RTL and
passes on the mended one, laid the block out anew in the same outline and
signed it off with the same limits. This record keeps the case, the layout
and the sign-off runs.

The defect and its case
-----------------------

The match array registers the hit vector at the second edge after a read's
header, from the entries as the first edge left them and without an entry
renewed at the second edge. At the third edge it registers the lowest hit's
entry number and generation from the entries as the second edge left them.
The two ``DOUBLE_HIT`` flags read queue and command ID from
``entries[lookup_entry]`` and ``entries[lookup_second_entry]`` in the next
cycle, and the refused fetch's command was loaded from
``entries[lookup_entry]`` at the fourth edge. An allocation written at the
third edge is seen by both, while the tag record keeps the old generation.
The same flag sources are in the RTL of releases 1.0 to 2.0.

``case_flag_names_lookup_view`` (``errors``) runs after a core reset with
queue 4. A's and C's list pointers take entries 0 and 1, C's list starting
at the last element of A's. Edges count from the first read: TA reads A's
first seven elements at 1, TB the shared element at 2 (a double hit, taken
by entry 0), TN the SQ entry of command N at 3. TA completes at 15 and TB
at 20, which completes A's list, so entry 0 is freed at 26. N's SQ beat
comes at 21, 22 or 23, and its list pointer takes entry 0 six edges later.
TR reads the shared element again at 24; its lookup at 27 still takes entry
0 with A's generation. The case expects ``DOUBLE_HIT`` for A and C from TB
and again from TR. Its alias variant puts X's list on another page, leaves
X's fetch open with tag 1A5h, and reads A's third element at 24 with tag
0A5h, expecting one ``TAG_ALIAS`` for A. Each of the six parts starts from
its own core reset and ends with the open fetches completed and a state
check.

The reference model changed with the case. It compared a read with the
entries as it had already changed them, so that A's entry was free for TR
and the model expected no flag at all. It now keeps, with every change it
makes to an entry, the entry as it was before, and compares a read sampled
at edge *h* with each entry as it stood after edge *h* + 1: before the
first change the model made that the block writes after *h* + 1, and
without an entry renewed at *h* + 2. The flags and the tag record of the
read take the command, kind and generation of that view.

Run V3 is the release 2.2 bench (00a9697) on release 2.1's RTL in
Verilator: ``errors`` fails, and only where N's SQ beat is at 21; the other
eleven runs pass.

.. code-block:: text

   double hit of a freed entry, N's SQ beat at 21: FLAG_LOG gives 83040100 83040101 83040103 83040101, expected 83040100 83040101 83040100 83040101
   tag alias of a freed entry, N's SQ beat at 21: FLAG_LOG gives 8904010f, expected 8904010c

Run V4 is the same bench on the release 2.2 RTL (3e142f0): 12 of 12 in
Verilator and 12 of 12 in the simulator.

The mend
--------

The match array registers the queue and command ID of the lowest two hits
at the third edge, beside the generation and from the same entries
(``lookup_queue``, ``lookup_command_id``, ``lookup_second_queue``,
``lookup_second_command_id``). The two ``DOUBLE_HIT`` flag sources take
them directly, and the refused fetch's registers load from the first pair
at the fourth edge, so the 20-bit entry mux in front of them goes.
``lookup_second_entry`` had no other reader and goes as well.

Other readers of an entry were read for the same cause. The lost fetch's
flag reads the entry named by its record at the report edge and drops the
flag when the entry was renewed at that edge or the record is stale, so
its command always has the record's generation. The slot reuse flag reads
its entry in the cycle in which it finds it. The chain walker reads the
entry of a completion's record only together with its generation compare.
None of them names a command from an entry written after the view it
judged.

Synthesis gives 109,916 cells, 34,041 of them registers, and 26,073 um2,
against 110,069 cells, 34,005 registers and 26,071 um2 for release 2.1
(FLOW-040 of the synthesis log): 40 flops more, five less for
``lookup_second_entry``, and 153 cells less with the entry mux gone.

The layout
----------

U3 laid the release 2.2 RTL out in a working folder with the flow and
settings of release 2.1. The flow's timing met setup (+47.9 ps at SS) and
hold (+5.3 ps at FF) on the final database; global routing ended with 37
tracks of overflow on edges that all had free tracks, and detailed routing
with no violation. Our floorplan check:

.. list-table::
   :header-rows: 1

   * - Stage
     - Release 2.1 (U2)
     - Release 2.2 (U3)
   * - floorplan
     - 57.3%
     - 57.2%
   * - placed
     - 59.1%
     - 59.0%
   * - routed
     - 63.5%
     - 63.6%

The routed figure misses the check's 62% as release 2.1's did; the bound
stays, and the miss stays open. The core chains hold 967 and 968 flops.

``make handoff`` on U3 wrote a LEF and pin order equal to release 2.1's byte
for byte; the nine Liberty models are new and were committed (d4548ab).

B16 ran ``make release-build RELEASE=2.1`` at f6ac374, beside the layout
steps of R26. It rebuilt release 2.1 from 8b5f2e0 in a clone in 4.1
minutes, with the MD5 sums of U2, R23 and R24:

.. code-block:: text

   13024f8bea95af01358afca54c76d963  2.1/6_final.def
   4c0e5e93ea7b5ae7d6e11b1edf45ccfc  2.1/6_final.v
   8fa0658ea75f5b618e0ae739673565d2  2.1/6_final.spef
   release-build: release 2.1 rebuilt with the recorded MD5 sums

R26 and R27: ``make signoff`` with ``--record``
-----------------------------------------------

R26 cloned the repository at f6ac374 into a folder under /var/cache,
linked ``build`` to a new folder there, and ran

.. code-block:: text

   env -i HOME=<new empty folder> PATH=$PATH make signoff SIGNOFF_FLAGS=--record

Its layout was byte for byte U3's (final DEF ``fc3972d9…``, netlist
``72806ee1…``, SPEF ``d53226b9…``), and its hand-off views equal to the
committed ones. In that folder the sign-off command found no locked limits
to compare, so its lock check was not applicable, where R24's had compared
3 of 3. We stopped R26 26 minutes into its sign-off run, with rebuilt, size,
placement, structure, grid, design, bench (18 of 18), equiv and lvs passed,
and started R27 the same way in a clone beside the working one.

R27 cloned the repository at f6ac374 into a folder beside the working one,
linked ``build`` to a new folder under /var/cache, and ran the same
command. The layout and the hand-off views were again byte for byte U3's.
The sign-off run took 84 min and ended in

.. code-block:: text

   SIGNOFF PASS woodrush_psd: 30 passed; not applicable: antenna, levels, faults, record

with lock 3 of 3 and rebuilt 11 of 11. Record wrote its 18 figures into
runs/signoff.csv (c6a5e7b); they replace release 2.1's rows, which stay in
the file at 8b5f2e0. The whole log is runs/excerpts/R27_signoff.txt.

The own checks beside it did not all run. Under ``env -i`` the scripts of
the clock tree, scan shift, mode switch, mode switch delays and SRAM hold
checks stopped on an unset FLOW_HOME, and the x propagation check with
them; six bad inputs failed for the same reason and not on their rules,
which the bad-input check reports as a failure. Only the floorplan check
(utilization 63.6%, the listed miss) and the SLVT check (10.85%) gave
verdicts. make's exit was 2 after 5,383 s (90 min). Memory, sampled every
20 s with ``free``: at most 35.5 GiB used on the machine, with the
checks below running beside it, which left 11.7 GiB of 47.2 GiB.

The make include of the own checks set FLOW_HOME but did not export it;
R24 had run with the caller's environment, which has it. d7c3f15 exports
it. Beside R27's sign-off run, ``make layout-own-checks``,
``layout-post-checks`` (with R26's sign-off parasitics, of the same
layout) and ``own-checks-bad`` then ran under ``env -i`` on U3's layout:
every check passed but the floorplan check's utilization, and every bad
input failed on its rule.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.1 (R24)
     - Release 2.2 (R27)
   * - setup, gen5 SS
     - +26.8 ps
     - +56.6 ps (insert queue head to the block registers)
   * - setup, shift SS
     - +51.9 ps
     - +108.1 ps
   * - hold, FF / SS
     - +5.8 / +28.3 ps
     - +7.3 / +25.6 ps (a scan shift path in the insert queue)
   * - power (gen5, TT, workload)
     - 57.373 mW
     - 56.932 mW
   * - cells and clock
     - 14.62 mW
     - 14.18 mW
   * - static drop, VDD / VSS
     - 0.84% / 1.15%
     - 2.00% / 1.32%
   * - SLVT
     - 10.29%
     - 10.85%
   * - cells, sign-off size check
     - 110,062
     - 109,909
   * - mutants, all / control
     - 27 of 30 / 19 of 20
     - 28 of 30 / 20 of 20, one more proved equivalent

The mutant check drew anew for the new RTL. Two mutants survived, 27 and
28, the list tracker's address-valid gate enable stuck open and its reset
and context-write term stuck at 0, which are the survivors of release
2.0's and 2.1's draws under new numbers (runs/R20_release_2.0_signoff.rst
gives why no passing test sees them). The ``.ci/run`` in a clean clone of
f6ac374 beside R26 drew the same and caught the same.

R28: ``make signoff`` with ``--release``
----------------------------------------

With R27's rows committed (c6a5e7b, which also holds d7c3f15), R28 cloned
the repository at c6a5e7b beside the working folder, linked ``build`` to a
new folder under /var/cache and ran

.. code-block:: text

   env -i HOME=<new empty folder> PATH=$PATH make signoff SIGNOFF_FLAGS=--release

It rebuilt the layout byte for byte as U3's and R27's, wrote hand-off views
equal to the committed ones, and ran the sign-off configuration with the
release bars beside the own checks. The sign-off run took 75 min and ended
in

.. code-block:: text

   SIGNOFF PASS woodrush_psd: 31 passed; not applicable: antenna, levels, faults

with lock 3 of 3, rebuilt 11 of 11 and record 20 of 20 against R27's rows;
its mutant check drew as R27's and caught 28 of 30 and 20 of 20. Every own
check passed except the floorplan check's utilization (63.6%), and all 32
bad inputs failed on their rules, so make's exit was 2 after 4,986 s (83
min), at a peak of 33.6 GiB used on the machine (13.6 GiB free). The
excerpts are runs/excerpts/R28_release.txt and R28_own_checks.txt.

.. list-table::
   :header-rows: 1

   * - Own check
     - Release 2.1 (R24)
     - Release 2.2 (R28)
   * - insertion, gen5 / gen4, SS
     - 343.68 / 342.84 ps
     - 334.62 / 334.01 ps
   * - skew, gen5 / gen4 / shift
     - 56.55 / 56.89 / 54.49 ps
     - 67.73 / 68.13 / 67.23 ps
   * - insertion from scan_clk, SS
     - 393.21 ps
     - 354.51 ps
   * - SRAM input hold, FF / SS
     - +15.54 / +88.19 ps
     - +18.32 / +81.79 ps
   * - steady Gen5 pulses at SS
     - 502.977 / 497.023 ps
     - 502.812 / 497.188 ps
   * - scan chains, longest
     - 36, 967 flops
     - 36, 968 flops

The skew misses our 60 ps target, which release 2.1's layout met, and
stays inside the specification's 80 ps. The earliest registers of the
gen5 tree arrive at 266.9 ps and the latest at 334.6 ps. We made no
further layout for it: R27's recorded figures and the release are of this
layout, and the cause of the earlier early end was not analysed.

What was not run or not met
---------------------------

* Our floorplan check's utilization bound (62% routed): 63.6% in U3, R26,
  R27 and R28, the third layout to miss it after U1 and U2. make signoff
  exits 2 on it alone. It stays open, in the README and the
  specification's Status, because the sign-off command keeps one list of
  open items and that list is the locked tb/pending.
* Our skew target of 60 ps: 67.7, 68.1 and 67.2 ps. Our insertion target
  of 330 ps: 334.6 and 334.0 ps.
* The model-against-RTL differences of ECO 2 are still unexercised, and
  the model accepts either outcome for the loss of a list fetch whose entry
  has been freed, renewed or made stale. The model's new lookup view does
  not check that the model makes an entry's changes in the order in which
  the block writes them.
* The Murphi models (``make model``) were not run for this release; the
  mend changes no rule they model.
* The static drop on VDD grew from 0.84% (R24) to 2.00% (R27), inside the
  3% limit; its worst point is a leaf clock buffer, and we did not analyse
  why it moved.
