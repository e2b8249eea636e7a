Release 2.0: sign-off from a clean checkout and release run
===========================================================

R20: ``make signoff`` with ``--record``
---------------------------------------

R20 cloned the repository at c636db1 into a new folder under /var/cache,
linked ``build`` to another new folder there, and ran

.. code-block:: text

   HOME=<new empty folder> python3 scripts/peak_memory.py <report> -- make signoff SIGNOFF_FLAGS=--record

The target synthesized the RTL, laid the block out to GDS, wrote the
hand-off set, and ran release 2.0's sign-off configuration at seven checks
side by side, beside the own checks on the final layout and on their bad
inputs, then the own checks that read the sign-off parasitics. make's exit
was 0 after 6,473 s (108 min): synthesis to GDS and hand-off views about 9.5
min, the sign-off run 94 min, the later own checks 4 min. Peak memory: 32.6
GiB for the process tree (Pss) and 33.2 GiB used on the machine, both 876 s
in, which left 14.0 GiB of the machine's 47.2 GiB free (the target asks for
at least 8).

The layout is byte for byte R19's, whose build was the working folder of
0865a71:

.. code-block:: text

   32998aa4b21f9153f92840c750822de0  6_final.def
   9bf67b7272ba249f4ab7a91553e7b8f2  6_final.v
   1020be6a82837eac499aafa2366a16dc  6_final.spef

The sign-off run ended in

.. code-block:: text

   SIGNOFF PASS woodrush_psd: 29 passed; not applicable: lock, antenna, levels, faults, record

The clone has no specification lock beside it, so lock had nothing to
compare there; the release run below ran it. With ``--record`` the record
check writes the 18 figures into runs/signoff.csv and compares none
(3aa2d4f commits them). Release 1.0's configuration had the same name,
``woodrush_psd``, so its rows are replaced; they stay in runs/signoff.csv at
89f39cc. Releases 1.1 and 1.2 keep their rows (``woodrush_psd_eco1``,
``woodrush_psd_eco2``).

Figures of the run (report excerpt in runs/excerpts/R20_signoff.txt):

.. code-block:: text

   setup       +32.8 ps  gen5 SS  u_insert_queue.u_lane.data_out[42] -> data_out[64]
   hold         +7.6 ps  FF;  +27.2 ps at SS
   power       57.015 mW (gen5, TT, workload run; goal at most 64.0)
   static drop  1.46% (VSS), 0.94% (VDD)
   drc          0 on the deck's 110 of 546 windows
   mutants      all: 26 of 30 caught (86.7%); control: 19 of 20 (95%), 1 proved equivalent
   goals        8 of 8; frozen 5 of 5; rebuilt 11 of 11; bench 18 of 18; slack 63 of 63

The own checks passed, and every one of the 32 bad inputs failed its check:

.. code-block:: text

   clock tree, SS     insertion 336.49 ps (gen5), 336.32 ps (gen4), 358.15 ps (scan_clk);
                      skew 65.13 / 65.53 / 63.36 ps (limits 350 and 80 ps; ours 330 and 60)
   SLVT               PASS
   floorplan, pins    PASS (final layout)
   scan shift         PASS, 36 chains
   four-state reset   PASS
   mode switch        PASS; with the 2.0 netlist's delays: steady Gen5 pulses
                      503.003 / 496.997 ps at SS, 499.727 / 500.273 ps at FF, PASS
   SRAM input hold    +14.56 ps at FF, +105.46 ps at SS (we_in of interval way 2), every mode

R21: the release run
--------------------

With the rows committed (3aa2d4f) and the repository at 407dd83, which
changes nothing that the layout or the hand-off set is built from, R21 ran

.. code-block:: text

   signoff run signoff/woodrush_psd.toml -j 7 --release --out build/signoff/R21_release

in the working folder, with ``build`` linked to R20's build. It ended in

.. code-block:: text

   SIGNOFF PASS woodrush_psd: 31 passed; not applicable: antenna, levels, faults

with lock 3 of 3 (the tb and limits files equal the specification's lock)
and record 20 of 20 against R20's rows, and every other figure equal to
R20's (mutants 26 of 30 and 19 of 20, the same five survivors). It took
5,716 s (95 min) at a peak of 30.7 GiB for its process tree and 31.7 GiB
used on the machine, with the two release rebuilds below running beside it
for eleven minutes. The report excerpt is runs/excerpts/R21_release.txt.
Release 2.0's release commit is 407dd83; a clone holds no tags, so the
README names it.

Releases 1.0 and 1.1 rebuilt from their commits
------------------------------------------------

While R21 ran (below), ``make release-build RELEASE=1.0`` and then
``RELEASE=1.1`` cloned the repository at 407dd83 into build/releases/,
checked out 89f39cc and 8215a27 and ran each commit's layout steps, in 4.5
and 6 minutes. Both ended in ``release-build: release 1.0 rebuilt with the
recorded MD5 sums`` and the same for 1.1:

.. code-block:: text

   3c09496155369ab2cdc7e2092ed0a394  1.0/6_final.def
   45f4e715d6a461d31f2bce0cde16afa5  1.0/6_final.v
   da08ea1cbed7a131664d17510a54562f  1.0/6_final.spef
   1142c17e5cad0a570dcb0885e63bbe0a  1.1/6_final.def
   c64a28429448f1ba2b043b1e40dc7dfd  1.1/6_final.v
   dd4d34608a6d212516f47d1cad6d6ba7  1.1/6_final.spef

With release 1.2's rebuild in R19, every earlier release has now rebuilt
from its commit with the sums of runs/releases.md5.

Mutant survivors
----------------

The bench is locked for release 2.0, so a survivor is listed with its reason
and no case is added. R20 drew the same mutants as R19, and the same five
survived. Each reason below was worked out from the RTL, the bench source
and the mutated netlist that the mutant check writes; no further run tried
them.

* 26, ``valid_update`` of the list tracker stuck at 1: the sixteen clock
  gates of the address-valid flops then pass every edge. The flops load the
  same values at the edges the gate used to block, since their next state
  then equals their state; only power changes, and no output shows power.
* 27, ``reset | stage3_valid`` stuck at 0 in ``valid_update``: the
  address-valid flops are then clocked only when an address write may come
  (an extractor allocation or a walk result). A reset, and the clear of a
  slot's valid bit when a new command takes the slot, are lost unless such
  a write falls on the same edge. A valid bit left set is the kept-address
  fault of ECO 2 for every slot: a slot's next-address word is read only for
  a beat of a live entry, the slot's live entries after a take are the new
  command's, and its own list pointer writes the slot's address (setting the
  bit again) before any of its beats can read it. No passing test can see
  it (*Woodrush-PSD specification*, ECO 2, slot 156's kept address).
* 5, bit 0 of the tag table's read index stuck at 1 in one row's live
  compare. The mutated netlist shows the row: the compare is
  ``{read_index[7:1], read_index[0] | mutant} == 8'hd1``, tag row 209. Row
  209's live flag is then also loaded when a read is stored in row 208. The
  bench takes tags in order (``fresh_tag`` counts up, modulo 768), so row
  208 is stored before row 209 and never while row 209 holds a record, and
  ``case_live_rows`` stores rows 0 to 255 in rising order, so row 209's own
  store sets its flag after row 208's. A failing case would store a read in
  row 208 while row 209 holds a list record whose flag differs.
* 9, bit 13 of an SQ entries write held at 0: every SQ size that the bench
  writes (64, 16, 24 to 1,023, and their reconfigured values under 1,536)
  is under 2^13, so the written bit is 0 with or without the mutant.
* 108 (control), bit 14 of the ring's drop counter stuck at 1: the bench
  reads DROPPED_BYTES twice and checks only the growth between the reads
  (the ``ring_reset`` run), and a bit that is always 1 adds 16,384 to both. It never
  reads the counter right after reset, nor lets it pass 16,384.
