Model checking
==============

We check the list-tracking protocol of Woodrush-PSD with two small Murphi
models. The first,
``model/tag_list.m``, treats the block as a set of handlers for the messages
that cross the link: device reads, split completions, commands and resets. The
second, ``model/insert_lookup.m``, runs the insert queue and the interval
table one ``core_clk`` edge at a time. Both are checked with Rumur, and
``make model`` (or ``make -C model``) builds and runs them outside CI.

Running the models
------------------

``make -C model`` needs the ``rumur`` package and a C compiler. It writes the
generated verifiers and their logs to ``build/model`` (``BUILD=`` moves them),
compiles with ``cc -O2 -mcx16``, runs each verifier on four threads under a
five-minute time-out and fails on a property violation, a time-out, a crash or
a missing tool. ``make -C model variants`` builds every broken variant listed
below and fails unless each one gives a counterexample.

.. list-table:: Results of ``make -C model``
   :header-rows: 1

   * - Model
     - Depth bound
     - State size
     - States
     - Run time
   * - ``tag_list``
     - 12 messages
     - 202 bits
     - 2.7 to 3.6 million
     - 56 to 84 s
   * - ``insert_lookup``
     - 6 edges
     - 155 bits
     - 1.9 to 3.4 million
     - 15 to 50 s

The state count of a bounded run on four threads varies from run to run,
because the threads do not keep a strict breadth-first order: a state first
reached on a longer path is cut at the bound, and some states within the bound
can then be missed in a given run. The table gives the range of five or six
runs of each model. Every broken variant gave its counterexample in every run.

``insert_lookup`` was also run once to 7 edges (``rumur --threads 4 --bound 7
--pack-state off``): 10.1 million states in 218 s with no error. That is too
close to the time-out for every run, so the Makefile keeps 6.

Tag and list model
------------------

The model holds the device, the host and the block. The device fetches
submission-queue entries, reads list pages in any split and order, reads data
pages, ends or aborts commands and reuses tags. The host answers with split
completions in address order within each read, with error or poisoned
completions, or not at all (a completion timeout). The block side follows the
command tracking rules of *Woodrush-PSD interface*: round-robin slots, lowest free
match entry, the tag table indexed by tag[7:0] with tag[9:8] kept beside it,
the end offset of every read and Byte Count, generations on match entries, PRP
by position, SGL in order, chain pointers and the core reset.

Sizes: 2 command slots, 2 match entries, tag[7:0] with 2 values and tag[9:8]
with 2 values (4 tags), at most 2 reads outstanding, 2 commands at the device,
2 list pages in host memory of 2 elements each, and lists of 2 or 3 data
elements. A 3-element list needs a chain: element 1 of its first page is the
chain pointer (PRP entry 511) or the Segment descriptor, and the second page
holds the rest. The generation has 1 bit.

Properties:

- Ownership and data. Every element that the walker turns into an insert
  belongs to the command in the entry's slot and gets that element's offset, or
  both commands involved are flagged. A command that the block never tracked
  counts as noticed, because its loss was counted when its submission-queue
  entry was missed.
- Completeness. Every data element returned to a tracked command is attributed
  or the command is flagged, in the same step.
- Order. An SGL completion that does not start at the entry's next descriptor
  is dropped. PRP elements take their offset from their position.
- A tag record is valid only for the read that the device still has
  outstanding on that 10-bit tag, or for a lost read, which the next read on
  the tag ends with ``LOST_FETCH``.
- A valid match entry belongs to the command now in its slot. With round-robin
  slots, this bounds every leaked entry to one pass of the slots.
- Every message is accepted in every state. A combination that the handlers
  do not expect (list data on a submission-queue record, data of an untracked
  read on any record) is an error.

A list record holds a live flag, which the next generation change of its
entry clears (the RTL clears it one edge later, see the specification's
Match array section), and a completion is walked only on a live record of
its entry's generation. The model makes no assumption on when a completion
returns. Its earlier versions assumed that a completion came back before the
generation wrapped, which the RTL did not ensure. At the depth bound of 12
the wrap is out of reach: ``make -C model deep`` runs the tag model to a
bound of 16, which reaches it. That run, on the model of the live-record
change, found no error in 54,128,228 states (983 s on 4 threads).

Insert and lookup model
-----------------------

The model has the request port register, the lookup stages (SRAM read at the
edge after sampling, read registers with the valid and pointer flops, way
compare and bounds check, newest-hit select), the insert queue and the insert
engine with its port rule, per-set replacement pointers and valid flops. Every
edge takes a request header or none and a completion beat or none. A
reference table records, per set, the inserts in the order they were written.
Each lookup takes its expected result from the reference at the edge that
samples its header and compares it with the pipeline's result at the
select, three edges later.

Sizes: 2 sets of 2 ways, a 2-beat queue, one element per beat, 2 list fetches
of two beats each, and three page frames (frame A in set 0, frames B and C in
set 1). Frame B can be inserted with lower-half bounds, and every lookup
addresses the upper half, so the newest hit can be an older entry.

Properties:

- A lookup sees exactly the inserts written up to and including its sampling
  edge, and the newest hit wins.
- No way port is used by an insert and a lookup at the same edge.
- Inserts are written in queue order, at most one per way in a cycle.
- A beat that finds the queue full is dropped with the rest of its fetch.
- In every cycle whose port register holds no header, a non-empty queue
  writes at least one page.

Broken variants
---------------

Each switch below is a constant near the top of its model. Set to false, it
gives the counterexample shown. ``make -C model variants`` runs all eight.
``LIVE_RECORDS`` runs at a depth bound of 16, the others at their model's
bound. ``GENERATION_CHECK`` alone gives no counterexample at the bound of 12:
the model ends a record at the same step as its entry's generation changes,
so the live flag alone rejects the completion. In the RTL the generation
compare still rejects a record stored in the two edges after a change, so
the switch is broken together with ``LIVE_RECORDS``.

.. list-table::
   :header-rows: 1

   * - Switch
     - Counterexample
   * - ``GENERATION_CHECK`` and ``LIVE_RECORDS``
     - A list fetch is recorded on entry 0. The entry is freed (by slot reuse in
       the trace, by a drop in the directed case) and taken by a new command.
       The first fetch's completion is then walked as the new command's list,
       and no flag is raised (11 steps).
   * - ``LIVE_RECORDS``
     - Two list fetches of an SGL command are recorded on entry 0. A full
       queue drops the first completion, which frees the entry. Two new
       commands take the entry in turn, the 1-bit generation wraps, and the
       second fetch's completion is walked as the last command's list, with
       no flag (16 steps).
   * - ``TAG_HIGH_CHECK``
     - An untracked read on tag 0x1xx is outstanding when an SQ fetch on tag
       0x0xx is recorded. The untracked read's completion matches the record
       on tag[7:0] alone (5 steps).
   * - ``EARLY_CHAIN``
     - A 3-element PRP list. The device reads the chain pointer first, then the
       second list page, while element 0 is still outstanding. The match entry
       still waits on the first page, so the second page's elements go
       unattributed and unflagged (6 steps).
   * - ``FLAG_ALIASED_LIST_FETCH``
     - An SQ fetch holds tag[7:0] when a list fetch on the same tag[7:0] with
       other tag[9:8] arrives. The list fetch is only counted (``TAG_ALIAS``),
       and its elements are lost with no flag on the command (5 steps).
   * - ``SINGLE_READ_PER_ELEMENT``
     - The device reads PRP element 0 twice. The walked count reaches the list
       length, the entry is freed, and element 1 is lost with no flag (8
       steps).
   * - ``PORT_RULE``
     - An insert is written at the edge where a lookup reads its set (2
       edges).
   * - ``FLOPS_WITH_READ_DATA``
     - Two inserts to different sets are written in one cycle, one edge after
       a lookup of frame B read its set. Taking the valid and pointer flops an
       edge later makes the lookup treat a way as valid whose SRAM word it read
       before the write (5 edges).

Findings and decisions
----------------------

The models confirm three rules that *Woodrush-PSD interface* already stated:

- Completions are matched on all 10 tag bits, and the request side ends a
  record with the same 10-bit tag (``LOST_FETCH``) before it checks for an
  alias. Without the tag[9:8] compare the block walks data of an untracked
  read.
- A drop (``BAD_COMPLETION``, ``OUT_OF_ORDER``, ``QUEUE_FULL``) frees the entry
  and ends the tag record. Later completions of that read are ignored as
  unrecorded.
- Slot reuse frees the match entries of the old command and flags it. This
  bounds every leaked entry to one pass of the slots.

The models also found two losses that no flag reported. Both are fixed in
the RTL and stated in *Woodrush-PSD interface*, section Command tracking
(rows MC-1 and MC-2 of *Woodrush-PSD design review*):

- A PRP chain pointer can be walked before the rest of its list page, and the
  device can then read the next page at once (``EARLY_CHAIN``). Under the old
  rule the entry moved to the next page only when its page was done, so the
  next page went untracked and unflagged. A walked chain pointer now takes a
  second match entry at once and flags ``ARRAY_FULL`` if none is free. The
  first entry is freed when its own elements are done. A read of the next page
  whose header is sampled at the fifth edge after the chain pointer's beat, or
  later, is tracked.
- A list fetch refused for ``TAG_ALIAS`` lost its elements with only a count
  (``FLAG_ALIASED_LIST_FETCH``). The command is known from the match hit, so
  the block now flags it in the flag log. A list fetch refused for
  ``BUFFER_FULL`` is flagged the same way. The model leaves the write buffer
  out, so only the first case is checked here.

The other findings were settled as follows:

- The generation of a match entry advances at every allocation and at every
  new span, and the tag record keeps the generation it was recorded with. A
  completion is walked only when the two are equal, which ignores other reads
  on an entry freed by a drop or by slot reuse. The RTL keeps 3 bits. A
  completion that came back after its entry had eight new owners was
  misattributed (the testbench run ``generation_wrap``), until the tag
  table's live flags were added: a record now ends at its entry's next
  generation change, which the ``LIVE_RECORDS`` switch models.
- ``LOST_FETCH`` flags the command of a list record. The loss of an SQ record
  has no command, and it is flagged with its queue and CID 0.
- The PRP walk counts elements, so a second read of an element that is still
  in its entry counts again (``SINGLE_READ_PER_ELEMENT``). The entry can then
  end before every element is walked, and the rest of the list is neither
  attributed nor flagged. The interface states this outcome. A chain pointer
  read twice takes no second entry, because each slot keeps the last list
  address that its entries were given in the next-address SRAM.
- A match entry of a command that the device ended without reading its list
  stays until the slot comes round again. If the host reuses that list page
  for a new command, that command's list hits the old entry. A tracked new
  command also hits its own entry, so both are flagged ``DOUBLE_HIT`` and the
  elements go to the old command. A new command that the block missed (its SQ
  fetch counted as ``TAG_ALIAS``, ``BUFFER_FULL`` or ``SQ_PARTIAL``) is
  attributed to the old command with no flag. We accept this, and the
  specification states it.
- The ordering point: an insert written at the edge that samples a header is
  seen by that header's lookup, because the SRAM read happens one edge later.
  The interface now says "at or before". The valid and pointer flops are
  registered at the same edge as the read data, and the newest-hit rank uses
  that pointer value.
- The insert engine may write elements of the next queue beat in the same
  cycle as the last ones of the head beat, while their ways differ. A dropped
  fetch stays dropped up to its last beat, and beats of later fetches are
  queued again.

Directed cases
--------------

Each counterexample, and the accepted outcome of a reused list page, is
written up as a directed case in ``tests/cases/`` with its setup, sequence
and expected result. Each case is a directed part of one testbench run, and
all eleven runs pass.

.. list-table::
   :header-rows: 1

   * - Case (``tests/cases/model_*.txt``)
     - Variant
     - Run
   * - ``prp_chain_before_page_done``
     - ``EARLY_CHAIN``
     - prp
   * - ``prp_element_reread``
     - ``SINGLE_READ_PER_ELEMENT``
     - prp
   * - ``newest_hit_flops``
     - ``FLOPS_WITH_READ_DATA``
     - sgl
   * - ``insert_port_rule``
     - ``PORT_RULE``
     - limits
   * - ``tag_alias_list_fetch``
     - ``FLAG_ALIASED_LIST_FETCH``
     - limits
   * - ``tag_high_untracked_completion``
     - ``TAG_HIGH_CHECK``
     - limits
   * - ``stale_entry_reused_page``
     - none (accepted outcome)
     - limits
   * - ``generation_stale_fetch``
     - ``GENERATION_CHECK``
     - errors

What the models leave out
-------------------------

- Both runs are bounded by depth: 12 messages from reset for the tag and list
  model, 6 edges from reset for the pipeline. A core reset can come at any step,
  so every state within that distance of an empty block is covered. Leak and
  drain properties are therefore safety checks (an entry belongs to its slot's
  command, a free cycle writes the head), not liveness checks.
- Deadlock is not checked as such. No port can push back, and the core reset
  is enabled in every state, so every state has a successor. We check instead
  that every message is handled in every state and that the queue head moves
  in every free cycle.
- Byte-level list spans. Every list starts at element 0 of its page, so several
  lists in one page and an SGL segment that crosses a page are not modelled.
  Completion boundaries fall on element boundaries. A completion that starts or
  ends inside an element is folded into the bad completion message.
- The tag-table write buffer (``BUFFER_FULL``), Lower Address checks, Bit Bucket
  descriptors, ``LONG_SEGMENT`` and the SQ filter ranges.
- The ring reset, because it reaches none of the modelled state. The mailbox is
  not modelled.
- In the pipeline model: the walker latency between a completion beat and its
  queue push, page expansion (one page per element), more than 2 ways, sets
  beyond 2, lookups of set 0 and of the lower half, and the 32-beat queue
  depth. The bounds on insert timing in *Woodrush-PSD interface* are
  therefore left to the testbench, which does not yet probe exactly at the
  third-edge bound.
