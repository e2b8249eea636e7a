Release 2.1: four RTL mends, a new layout and sign-off
======================================================

Release 2.0 failed four cases at its ports that the interface allows. We
mended each in ``rtl/``, added a testbench case for each that fails on
release 2.0's RTL and passes on the mended one, laid the block out anew in
the same outline and signed it off with the same limits. This record keeps
the cases, the layouts and the sign-off runs.

The defects and their cases
---------------------------

The bench and its reference model were open for this release. Run V1 is the
release 2.1 bench on release 2.0's RTL (63f0e02) in Verilator: ``limits``
and ``errors`` fail, the other ten runs pass. Run V2 is the same bench on
the release 2.1 RTL: 12 of 12 in Verilator and 12 of 12 in the simulator.

Insert drain. The candidate window had six places, and the expansion gives
it only as many pages as it has places free before the accept, so after an
accept of four only two came back. An eight-page beat left as 4, 2 and 2
pages. The window now has eight places and refills four pages a cycle; the
late accept still selects one of five prepared shifts. The case
``case_idle_list_four_pages_a_cycle`` (``limits``) reads a 456-entry list of
consecutive frames as one 57-beat completion on an idle stream and looks
the last page up at edge 122. Three one-page commands in PRP1's set go
ahead of it, so that the set pointers leave every group of four pages on
four ways. V1:

.. code-block:: text

   record ...67c99 does not match header ... address 00000045601c7000 ...: [hit cid c800 queue 0 offset 001c8000]
   (96 more mismatches for list entries 360 to 455)
   list drained at four pages a cycle: EVENT_COUNT QUEUE_FULL is 1, expected 0..0

Completion behind a ``QUEUE_FULL`` drop. A stage 5 beat behind a stage 6
beat that found the queue full was held back only when it was not a first
beat, and the drop frees its entries one edge later. The walker now also
holds back a first beat of the dropped beat's entry or of that entry's
successor (an SGL segment's second page), the set of entries that the drop
frees. ``case_completion_behind_queue_full_drop`` (gaps 1 and 2, full
load), ``case_second_page_behind_queue_full_drop`` (4 and 8 descriptors
ahead of the drop) and ``case_idle_completion_behind_queue_full_drop`` (a
36-beat completion whose last beat is dropped, then one beat of the same
entry at the next edge) cover it. The idle case sends nine headers after
the first beat so that the first page is accepted at a known edge; without
them the bounds of the interface leave the drop undecided. The trial line
that tests only the dropped beat's own entry still fails the case with 8
descriptors ahead. V1:

.. code-block:: text

   completion 1 edges behind a queue full drop: EVENT_COUNT QUEUE_FULL is 3, expected 2..2
   second page 1 edges behind a queue full drop, 4 descriptors ahead: EVENT_COUNT QUEUE_FULL is 5, expected 4..4
   second page 1 edges behind a queue full drop, 8 descriptors ahead: EVENT_COUNT OUT_OF_ORDER is 1, expected 0..0
   completion behind a queue full drop on an idle stream: EVENT_COUNT QUEUE_FULL is 2, expected 1..1

Lost fetches. A loss whose record was only in the tag SRAM waited in one
pending register for a port cycle without a completion read. A second such
loss meanwhile was reported without its record, and a loss found in the
write buffer in the cycle that the SRAM result returned was lost. Each tag
row now keeps its kind (SQ or list) and its queue or match entry in flops,
written with the row's tag bits 9:8, and a loss is reported from them at
the next edge, so the SRAM is never read for a loss. The cases (``limits``)
lose two and three list fetches and two SQ fetches while an Unsupported
Request completion reads the SRAM in every cycle, and end ten records of
one tag two edges apart. V1:

.. code-block:: text

   2 list fetches lost under lookups: FLAG_LOG gives 87000000 87060100, expected 87060100 87060101
   SQ fetches lost under lookups: FLAG_LOG gives 87000000 87060000, expected 87060000 87090000
   lost fetches of one tag: EVENT_COUNT LOST_FETCH went from 8 to 14, expected +10
   lost fetches of one tag, SRAM and buffer: FLAG_LOG gives 87000e41, expected 87000e41 87000e40

The first layout of this mend also kept each record's 3-bit generation in
the row flops. The live flag already ends a record at the first change of
its entry, one edge late, so the second layout drops the generation: a
record stored at the edge after a change of its entry is stored as not
live, a change at the edge before the loss makes the loss stale, and a
change at the loss's own edge is seen in the advanced mask. That saves 768
flops and their read mux; ``case_old_generation_record`` (``sgl``) and
``generation_wrap`` pass on it.

Flags of one cycle. The list tracker kept two of its nine flag sources a
cycle, and the register bank logged two. All nine sources are now
registered, and the register bank places the flags of a cycle in source
order behind the write pointer while the log has room.
``case_flags_in_one_cycle`` (``errors``) raises a loss with a double hit,
and a loss, a bad completion and an aliasing list fetch, in one cycle. V1:

.. code-block:: text

   loss and double hit: FLAG_LOG gives 83060a60 83060c60, expected 87060e60 83060a60 83060c60
   loss, bad completion and tag alias: FLAG_LOG gives 87060e60 84060f60, expected 87060e60 84060f60 89060d60

With the loss reported at the next edge, the filed stimulus no longer puts
three flags into one cycle on the mended RTL, so the case adds a third part
(a loss at edge 62 and a double hit at 63) that does. That part passes on
release 2.0's RTL as well; we did not work out why.

The model changed where it followed release 2.0 rather than the rules: a
lost SQ fetch is now flagged with its queue and CID 0 and counted, a lost
fetch takes no cycle of the tag SRAM port, pages of one beat or SGL block
drain up to four in a free cycle while their sets and ways differ, and a
beat stops counting against the queue once it has left.

One more thing showed up on the way. The tag table first wrote its per-row
fields from sixteen generate blocks into shared arrays. The simulator
counts each such array as having a second writer, and with four of them
its warning summary followed ``BENCH PASS``, so ``tools/bench.mk`` judged
every run as failed. Each group now writes arrays of its own.

Layouts
-------

The mends make the block larger, inside the outline, pins and macro places
that release 2.0 kept from release 1.2. Our synthesis of release 2.0's RTL
(S3) and of release 2.1's (U2) gives:

.. list-table::
   :header-rows: 1

   * - RTL
     - Cells
     - Registers
     - Area (um2)
   * - release 2.0 (S3)
     - 106,590
     - 33,314
     - 25,460
   * - release 2.1 with the generation flops (U1)
     - 111,956
     - 34,776
     - 26,434
   * - release 2.1 (U2)
     - 110,069
     - 34,005
     - 26,071

A second synthesis of release 2.1 with six window places instead of eight
gave 107,865 cells and 25,739 um2, so the window takes about 330 um2 of the
610 um2 that the mends add; the nine-flag log, the tag rows' kind bit and
the walker's hold take the rest.

U1 laid out the first RTL to GDS in the working folder. The flow's timing
met setup (+33.9 ps at SS) and hold (+2.4 ps at FF), global routing left 17
tracks of overflow that detailed routing cleared, and there was no route
violation. R22 then ran ``make signoff`` on it in the working folder. Two
own checks failed on the final layout: the floorplan check's utilization,
64.3% against our 62%, and its scan enable walk, which stopped after 32
cells while repair's hold padding had made paths of up to 39 cells (742 SE
pins reported). We stopped R22 30 minutes into its sign-off run, with 17
checks passed, to lay out a smaller RTL. The walk's bound became a guard of
128 cells (d88572d), and the lost-fetch rows lost their generation flops
(9651e26).

U2 laid the release 2.1 RTL out in a second working folder: setup +22.8 ps
at SS and hold +3.0 ps at FF in the flow's timing, 30 tracks of overflow at
global routing on edges that all had free tracks, and no violation after
detailed routing. Utilization:

.. list-table::
   :header-rows: 1

   * - Stage
     - Release 2.0 (R19)
     - Release 2.1 (U2)
   * - floorplan
     - 55.9%
     - 57.3%
   * - placed
     - 57.7%
     - 59.1%
   * - routed
     - 61.8%
     - 63.5%

After placement the tree buffers (994 um2), clock gate copies (578 um2) and
hold buffers (648 um2) add 4.4 points, as they added 4.1 to release 2.0.
The routed figure misses the floorplan check's 62%, which is six points
over release 2.0's floorplan start. The bound stays, and the README lists
the miss as open: the mends alone add about 1.7 points, and the clock
gate copies and hold padding that make up most of the rest follow the
clock tree, whose settings were fixed by release 2.0's trials.

``make handoff`` on U2 wrote views whose LEF and pin order equal release
2.0's byte for byte; the nine Liberty models are new and were committed
(45e72a2).

R23 ran ``make signoff SIGNOFF_FLAGS=--record`` in a clean checkout of
10f2d0a with an empty HOME. Its layout and hand-off views were byte for
byte U2's. The own checks passed except the floorplan check's utilization,
but the sign-off run stopped before its first check:

.. code-block:: text

   SIGNOFF ERROR: there are two lists of open items, tb/pending and signoff/pending; keep one

10f2d0a had listed the utilization miss in signoff/pending beside the
locked tb/pending. ec9f76b takes that file out again, and we stopped R23.

B15 ran ``make release-build RELEASE=2.0`` at e704573 beside R23. It
rebuilt release 2.0 from 407dd83 in 4.9 minutes, with the MD5 sums of R19
and R20:

.. code-block:: text

   32998aa4b21f9153f92840c750822de0  2.0/6_final.def
   9bf67b7272ba249f4ab7a91553e7b8f2  2.0/6_final.v
   1020be6a82837eac499aafa2366a16dc  2.0/6_final.spef

R24: ``make signoff`` with ``--record``
---------------------------------------

R24 cloned the repository at ec9f76b into a new folder beside the working
one, linked ``build`` to a new folder under /var/cache, and ran

.. code-block:: text

   HOME=<new empty folder> make signoff SIGNOFF_FLAGS=--record

The target rebuilt the layout byte for byte as U2's, wrote the hand-off set
(equal to the committed views), and ran the sign-off configuration at seven
checks side by side beside the own checks and their bad inputs, then the own
checks that read the sign-off parasitics. The sign-off run took 98 min and
ended in

.. code-block:: text

   SIGNOFF PASS woodrush_psd: 30 passed; not applicable: antenna, levels, faults, record

with lock 3 of 3 and rebuilt 11 of 11. Record wrote its 18 figures into
runs/signoff.csv (8b5f2e0); they replace release 2.0's rows of the same name,
which stay in the file at 407dd83. The own checks passed except the
floorplan check (utilization 63.5%), and all 32 bad inputs failed their
checks, so make's exit was 2 after 6,661 s (111 min). Memory, sampled every
20 s with ``free``: at most 33.7 GiB used on the machine, 21 minutes in,
which left 13.5 GiB of 47.2 GiB (the target asks for at least 8). A
``.ci/run`` in a clean clone of ec9f76b ran beside the sign-off run for 28
minutes, during which the machine used at most 31.8 GiB.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0 (R20)
     - Release 2.1 (R24)
   * - setup, gen5 SS
     - +32.8 ps
     - +26.8 ps (insert queue head to the SGL block registers)
   * - setup, shift SS
     - +81.6 ps
     - +51.9 ps
   * - hold, FF
     - +7.6 ps
     - +5.8 ps (a scan shift path in the insert queue)
   * - SRAM input hold, FF / SS
     - +14.56 / +105.46 ps
     - +15.54 / +88.19 ps
   * - power (gen5, TT, workload)
     - 57.015 mW
     - 57.373 mW
   * - static drop, VSS / VDD
     - 1.46% / 0.94%
     - 1.15% / 0.84%
   * - insertion, gen5 / gen4, SS
     - 336.49 / 336.32 ps
     - 343.68 / 342.84 ps
   * - skew, gen5 / gen4 / shift
     - 65.13 / 65.53 / 63.36 ps
     - 56.55 / 56.89 / 54.49 ps
   * - steady Gen5 pulses at SS
     - 503.003 / 496.997 ps
     - 502.977 / 497.023 ps
   * - cells, sign-off size check
     - 106,583
     - 110,062
   * - utilization routed (sign-off check / ours)
     - 61.8% (ours)
     - 64.0% / 63.5%
   * - mutants, all / control
     - 26 of 30 / 19 of 20
     - 27 of 30 / 19 of 20

The mutant check drew anew for the new RTL. Four mutants survived R24's
draw: 26 and 27, the list tracker's address-valid gate enable held open and
without its reset and context-write term, are the survivors of release
2.0's draw (runs/R20_release_2.0_signoff.rst gives why no passing test sees
them); 6 and 90 are in the new flag log. Mutant 6 holds bit 2 of the log's
push count at 0, which shows only when four flags enter in one cycle, and
mutant 90 makes place 13 take every ``LOST_FETCH`` flag too. No case had
four flags in one cycle, or a loss while entry 13 held another flag.

``case_flag_log_wrap`` (``errors``, 2194927) kills both. After a core reset
it leaves twelve losses unread in entries 0 to 11, then makes a cycle with
four flags (an Unsupported Request completion at edge 59, a loss read at
60 and a double-hit read at 61, which land as DOUBLE_HIT, DOUBLE_HIT,
LOST_FETCH and BAD_COMPLETION in entries 12 to 15), reads all sixteen back
in order and expects an empty log. A second part fills the log with
sixteen losses and drops a seventeenth, which is still counted. A
``TAG_ALIAS`` cannot take the place of the completion: a refused fetch
flags five edges after its read, as a loss does, and two reads cannot share
an edge. Hand-made copies of the two mutants fail the case:

.. code-block:: text

   mutant 6:  flag log wrap: FLAG_LOG gives 87060e70 87060f70 ... (12 words), expected ... 83060a70 83060c70 87060e70 84060b70
   mutant 90: flag log wrap: FLAG_LOG gives ... 83060a70 87060e70 87060e70 84060b70, expected ... 83060a70 83060c70 87060e70 84060b70

R25: the release run
--------------------

With R24's rows committed (8b5f2e0, which also holds the flag log case and
changes nothing that the layout or the hand-off set is built from), R25 ran

.. code-block:: text

   signoff run signoff/woodrush_psd.toml -j 7 --release --out build/signoff/R25_release

in R24's clone, pulled to 8b5f2e0, with ``build`` linked to R24's build. It
ended in

.. code-block:: text

   SIGNOFF PASS woodrush_psd: 31 passed; not applicable: antenna, levels, faults

with lock 3 of 3, rebuilt 11 of 11 and record 20 of 20 against R24's rows,
after 6,962 s (116 min) at a peak of 34.6 GiB used on the machine, with a
``.ci/run`` of 8b5f2e0 running beside it for 28 minutes. The report excerpt
is runs/excerpts/R25_release.txt.

Its mutant check drew the same mutants as R24 and caught 6 and 90 with the
new case: 28 of 30 in the all draw. In the control draw it counted mutant
104 (the core reset term of the queue filter's read valid stuck at 1) as a
survivor, where R24 and the ``.ci/run`` beside R25, at the same commit,
proved 104 equivalent (in 25 s) and drew one more control mutant, 110,
which was caught. In
R25 the proof's log for 104 is empty, so we take it as a proof that did not
finish on the loaded machine, and report R25's figure as measured: 19 of 20
(95%).

What was not run or not met
---------------------------

* Our floorplan check's utilization bound (62% routed): 63.5% in U2, R23
  and R24. make signoff exits 2 on it alone. It stays open, in the README
  and the specification's Status, because the sign-off command keeps one
  list of open items and that list is the locked tb/pending.
* Our insertion target of 330 ps: 343.7 ps (gen5) and 342.8 ps (gen4) at
  SS. No new attempt was made for release 2.1.
* The model-against-RTL differences of ECO 2 other than the one mended here
  are still unexercised, and the model accepts either outcome for the loss
  of a list fetch whose entry has been freed, renewed or made stale.
* The Murphi models (``make model``) were not run for this release; the
  mends change no rule they model.
