Woodrush-PSD specification
==========================

Woodrush-PSD follows the PRP lists and SGL segments of NVMe commands on one
snooped PCIe link and attributes every device memory read and write to the
command that mapped its page. It sits in the protocol analyzer between the
capture front end (west) and the trace memory writer (east). For every memory
request header that the device sends, it gives one 128-bit record with the
command ID, the queue and the byte offset of the transfer, a fixed six core
cycles after the header came in.

The block is one flat hard block in ASAP7 with seven fakeram macros and about
105,000 standard cells. It runs at 1.0 GHz in Gen5 captures and at 500 MHz in
Gen4 captures. We keep it flat because no path gets easier across a partition,
while a partition would add abstract views, a split IR budget and flat timing
scripts. The level, the top module and the sign-off configuration are all named
``woodrush_psd``.

Release 2.0 is the mainline. Its RTL holds ECO 1 and ECO 2, which releases
1.1 and 1.2 made as changes of the routed layout (sections ECO 1 and ECO 2
keep their history), and adds clock gating and spare cells in a new layout
inside release 1.2's outline and pins (Power and clock gating, Spare cells).

Ports, registers and every outcome that a testbench checks are given in
*Woodrush-PSD interface* and are not repeated here. Each measured figure names
the run that made it. The others are derived by hand from the kit's LEF and
Liberty files and the synthesized netlist, and are replaced as the layout runs
land.

Data flow
---------

The front end filters by direction. The request stream carries only the
device's own memory requests (MRd and MWr), and the completion stream only the
completions returned to the device.

* Every request header is looked up in the interval table, which holds one
  entry for each mapped 4 KiB page, and leaves east as one record, hit or miss.
* A device read in one of the 16 configured submission-queue ranges is
  recorded by its tag as an SQ fetch. The entry extractor decodes each 64-byte
  command in its completions, gives the command the next slot of the context
  table (round-robin over 256), queues the pages that PRP1 and PRP2 or SGL1 map
  directly, and registers a list pointer when the command has a PRP list or an
  SGL segment.
* A list pointer is written to the next-address SRAM under its slot and, if
  a match entry is free, into the match array. An entry covers the list's bytes
  within one page (frame, first and last qword), which lets several small
  lists share a page. An SGL segment that runs past its page takes a second
  entry for the next page.
* A device read whose byte range overlaps an entry is recorded in the tag
  table with the entry and the read's end offset in the list page. Each
  completion of that read finds its first byte as the end offset less its Byte
  Count, so split completions of several reads may interleave in any order.
  The record reaches the tag table's write buffer and valid flops at the
  fourth edge after the read's header was sampled, and a completion whose
  first beat is sampled at that edge or later finds it by forwarding. This is
  the completion gap of *Woodrush-PSD interface*, section Command tracking.
* The chain walker walks a list completion eight PRP entries or four SGL
  descriptors per 512-bit beat. The walk state that changes along a list
  (elements walked, running byte offset, waiting for the first page) is kept
  in the match entry's flops. The walker reads the context table once per
  completion and never writes it, which leaves the extractor as its only
  writer.
* Walked elements enter the insert queue as whole beats, in chain-fetch order.
  A walked chain element points to the next list page or segment. For PRP
  this is entry 511 of a list page when more than one page of the command is
  still unmapped at it, and otherwise entry 511 is a data page. For SGL it is
  a Segment or Last Segment descriptor. A PRP chain pointer takes a second
  match entry for the next page at once (see Match array).
* The next-address SRAM keeps, for each slot, the list address that its
  entries were given last. A chain element that repeats it (the device read
  the element twice) takes no second entry.
* The insert engine expands each queued element into page inserts, one
  interval entry per page, and offers the interval table four candidates a
  cycle. In each cycle whose request port register holds no header the table
  accepts a leading run of them, one per way, in queue order while their ways
  differ, and writes them one edge later.

Nothing can push back on the valid-only west ports. Every overflow and every
conflict therefore has a defined outcome, flagged on the
command or counted against its queue. The exact rules and reasons are in
*Woodrush-PSD interface*, section Command tracking. In outline:

* A walked beat that finds the insert queue full is dropped with the rest of
  its list fetch. A command's first inserts that find it full are dropped, but
  the command's list pointer stays tracked.
* A list pointer or a walked PRP chain pointer that finds no free match
  entry leaves its list page untracked and flags the command.
* A read that overlaps two or more entries takes the lowest one and flags
  the commands of the lowest two.
* A tracked read whose tag bits 7:0 are recorded with other bits 9:8
  (``TAG_ALIAS``), or that finds the tag write buffer full (``BUFFER_FULL``),
  is not recorded. Such a list fetch flags the command of its match entry,
  because its elements are lost. Such an SQ fetch names no command and is
  counted only.
* A bad completion (status, poison, Lower Address, an element cut at either
  end) ends its fetch as a drop. So does an SGL completion that is not the next
  one in the walk.
* Any device read with the same 10-bit tag as a recorded fetch ends that fetch
  as lost.
* A slot taken by a new command frees every match entry that still holds it.
  An abandoned list (an aborted command, a list never fetched, a controller
  reset) therefore holds its entry for at most one round of 256 commands.

Units
-----

The top module instantiates the units below. The six tracking units sit
under ``list_tracker``, which offers the interval table four insert
candidates a cycle in queue order and is told how many were accepted.

.. list-table::
   :header-rows: 1
   :widths: 20 14 66

   * - Module
     - Clock
     - Contents
   * - ``clock_mux``
     - capture clocks
     - glitch-free 2:1 of ``cap_g5_clk`` and ``cap_g4_clk`` (falling-edge
       two-flop synchronizers, cross-coupled enables, clock gates, OR), then
       the test mux to ``scan_clk``
   * - ``reset_sync``
     - each domain
     - asynchronous assertion, synchronous release, bypassed by ``test_mode``
   * - ``ring_node``
     - ``ring_clk``
     - packet decode and forwarding, ``CLOCK_SELECT``, ring counters, mailbox
       to the core
   * - ``register_bank``
     - ``core_clk``
     - SQ ranges, namespace table, enable, counters and flag log
   * - ``request_ingress``
     - ``core_clk``
     - request port register, header decode, set index, address copies for
       the match array, queue filter and lookup
   * - ``list_tracker``
     - ``core_clk``
     - the six tracking units below, the context and next-address tables,
       the flag registers and the refused-fetch flags
   * - ``queue_filter``
     - ``core_clk``
     - 16 range comparators
   * - ``entry_extractor``
     - ``core_clk``
     - command fields, slot allocation, first inserts, list pointers
   * - ``match_array``
     - ``core_clk``
     - ``MATCH_ENTRIES`` = 16 entries (frame, first and last qword, slot,
       kind, generation, walk state) and the span compare on every request
   * - ``tag_table``
     - ``core_clk``
     - 256x32 SRAM, 256 valid flops with tag bits 9:8, the kind (SQ or
       list), match entry or queue and live flag of each tag beside them,
       4-entry write buffer with forwarding
   * - ``chain_walker``
     - ``core_clk``
     - completion port register and checks, 8 PRP lanes, 4 SGL lanes, next
       list page, repeated chain element compare
   * - ``insert_queue``
     - ``core_clk``
     - 32 beats in flops, drop on full, page expansion, eight-place
       candidate window
   * - ``interval_table``
     - ``core_clk``
     - four 256x128 ways, 4x256 valid flops, 256x2 next-way flops, insert
       acceptance, way compare, bounds check, newest-hit select, offset add
   * - ``record_egress``
     - ``core_clk``
     - record assembly and the east port register
   * - ``sram_256x128``, ``sram_256x64``, ``sram_256x32``, ``clock_gate``,
       ``synchronizer``
     -
     - wrappers around the macros and the special cells

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 18 18 14 30 20

   * - Instance
     - Macro
     - Size (um)
     - Word
     - Port use
   * - context table
     - ``fakeram_256x128``
     - 16.72 x 84.0
     - per slot: CID, queue, opcode, PSDT, data length, PRP1 page offset,
       generation
     - extractor writes, walker reads once per list completion
   * - next-address
     - ``fakeram_256x64``
     - 16.72 x 42.0
     - per slot: address of the list page or segment that its entries were
       given last, with a valid flop beside it
     - read for list beats that may hold a chain element, written from a
       one-word buffer in cycles without a read
   * - tag table
     - ``fakeram7_256x32``
     - 8.36 x 42.0
     - per tag bits 7:0: kind (SQ, PRP, SGL), match entry or queue, end
       offset of the read within its page, generation
     - request side writes, completion side reads at ``cpl_start``
   * - interval ways 0 to 3
     - ``fakeram_256x128``
     - 16.72 x 84.0 each
     - per page: the interval entry of *Woodrush-PSD interface*, section
       Interval table
     - a lookup reads all four, an insert writes one

The interval entry's bit layout is the one in *Woodrush-PSD interface* and in
the RTL package. The other three words are internal and fit their macros with
room to spare. Tag bits 9:8 are kept in flops beside the tag valid flops, so
that a request can end a recorded fetch or refuse an alias in the cycle it is
decoded, without an SRAM read. The kind (SQ or list) and the queue or match
entry that a lost fetch reports are kept in flops beside them for the same
reason, so every loss is reported at the next edge.

The fakeram Liberty views are typical only (0.7 V, 25 C). We therefore derate
every macro arc by 10% at every corner: read data arrives 240 ps after the
clock (218 ps in the view), and setup and hold are 55 ps at every input (50 ps
in the view). Figures that rest on these views are estimates.

Validity is held in flops for the interval ways and the tag table. A core
reset therefore empties every table in one cycle, and no SRAM word is read
before it has been written. An interval entry is never invalidated otherwise.
It stays valid until an insert replaces it.

Size
----

*Woodrush-PSD: implementation requirements* estimates the block at about
50,000 standard cells, and our first plan allowed 55,000 for a deeper insert
queue. The specification's cell figure of 100,000 is twice that estimate, and
the sign-off size check allows 1.5 times the figure. The block as built has
about twice the estimate, and the planned size is now the synthesized one:
about 102,000 cells at the freeze, and about 108,000 with the live list
records added after it.

The synthesized netlist of the frozen RTL has 102,227 cells, 32,027 of them
registers, and 24,591 um2 including the macros (``make synth``, slow corner,
LVT read first). The sign-off size check of R6 counted 102,220. This is the
netlist that runs P6, P7 and P9 placed. The growth over the 95,062 cells of
run S2 comes from the 150 ps of setup margin that synthesis keeps inside the
core period (about 3,200 cells, run P5) and from the second match entry of a
chain pointer, the refused-fetch flags and their timing registers.

The one RTL change after the freeze, live list records (Verification, run
``generation_wrap``), adds 1,302 registers: each tag's match entry (1,024)
and live flag (256), the registered generation changes (16), the stale flags
and the 16 clock gates of the tag rows. The synthesized netlist of the
current RTL has 108,441 cells, 33,329 of them registers, and 25,496.5 um2
(``make synth``), 6,214 cells and 905 um2 (3.7%) more than the frozen RTL's.
The outline stays the one fixed at the freeze.

The mends of release 2.1 add 691 registers and 3,479 cells: the insert
window's two further places, the nine registered flag sources and the log's
write select, and each tag row's kind bit. Our synthesis gives 110,069
cells, 34,005 of them registers, and 26,071 um2 for release 2.1's RTL, against
106,590 cells, 33,314 registers and 25,460 um2 for release 2.0's RTL in the
same build (U2 and S3, FLOW-040 of the synthesis log). Release 2.2 registers
the commands of a lookup's lowest two hits (40 flops) and drops the second
hit's entry number and the refused fetch's entry mux: 109,916 cells, 34,041
registers and 26,073 um2 (U3).

Against the estimate, the excess lies in the list tracker. The insert queue
alone took 38,344 cells in the frozen RTL's build by unit (37,038 now),
because review case SR-5 (*Woodrush-PSD design review*) needs 32 beats of
505 bits, so that a 255-entry list sent at a stride of four frames on an idle stream is taken without a drop. The first plan gave
it about 5,000 cells. The match array takes about 575 cells an entry, where
the plan assumed 300. The table below gives every unit.

The split by unit comes from ``make unit-cells``, a second synthesis of the
current RTL with the same settings that keeps the RTL's modules but optimizes
across them, and ``scripts/unit_cells.py``, which adds up each unit with its
submodules. That build has 103,979 cells and the same 33,329 registers, so
its shares hold for the flat netlist to within about 5%. On the frozen RTL
the same build had 97,638 cells, and the tag table 4,955 cells and 995
flops.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Unit
     - Cells
     - Flops
     - Share of cells
   * - ``list_tracker``: the rows named after it and its SRAM wrappers
     - 78,803
     - 26,977
     - 75.8%
   * - ``list_tracker.insert_queue``
     - 37,038
     - 17,269
     - 35.6%
   * - ``list_tracker.tag_table``
     - 12,617
     - 2,295
     - 12.1%
   * - ``interval_table``
     - 10,413
     - 2,797
     - 10.0%
   * - ``list_tracker.match_array`` (16 entries)
     - 9,068
     - 2,644
     - 8.7%
   * - ``register_bank``
     - 8,582
     - 2,580
     - 8.3%
   * - ``list_tracker`` own logic
     - 8,247
     - 1,233
     - 7.9%
   * - ``list_tracker.chain_walker``
     - 7,948
     - 3,204
     - 7.6%
   * - top-level logic
     - 3,977
     - 0
     - 3.8%
   * - ``list_tracker.queue_filter``
     - 2,707
     - 154
     - 2.6%
   * - ``record_egress``
     - 1,175
     - 559
     - 1.1%
   * - ``list_tracker.entry_extractor``
     - 1,059
     - 178
     - 1.0%
   * - ``ring_node``
     - 716
     - 186
     - 0.7%
   * - ``request_ingress``
     - 286
     - 222
     - 0.3%
   * - SRAM wrappers, clock mux, reset synchronizers
     - 146
     - 8
     - 0.1%
   * - total, macros aside
     - 103,979
     - 33,329
     - 100%

The insert queue dominates. Its 32 beats of 505 bits hold about 16,200 storage
flops, and its head select and page expansion add most of the rest. The queue
has this depth because of the second review's SR-5 fix (see *Woodrush-PSD
design review*).

Request pipeline and latency
----------------------------

Edge 0 is the ``core_clk`` edge that samples ``req_valid`` high into the port
register. The record is driven from the east port register loaded at edge 6,
so L = 6 in both modes, against the specification's limit of 9.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Edge
     - Registered at the edge
   * - 0
     - request port register
   * - 1
     - set index, page tag and DW of the request
   * - 2
     - the four ways are read from the registered set index, and the set's
       valid bits and next-way pointer are registered
   * - 3
     - read registers at the way pins
   * - 4
     - four tag compares and bounds checks, one-hot newest-hit select, then
       the chosen entry's offset and the DW distance (request DW less the
       entry's start DW)
   * - 5
     - record assembly, with the low 12 bits of the offset sum
   * - 6
     - east port register, which adds the carry into offset bits 31:12

Every stage is one core cycle in both modes, and the latency in cycles does
not change with the clock. The three cycles left under the limit are kept in
reserve. The offset add is kept out of the compare stage and split over edges
5 and 6, because the compare, select and add together did not fit 1.0 GHz in
the first full synthesis.

Each set stores its next way, the replacement pointer plus set index bits 1:0,
so a candidate's way is one flop read. The pointer moves at the edge that
accepts the insert.

Inserts and the ordering point. The list tracker drives four insert
candidates straight from an eight-place window register. The interval table
accepts a leading run of them, in queue order while their ways differ, only in
a cycle whose request port register holds no header, and writes them one edge
later. A lookup sampled at edge *h* therefore sees every insert accepted at
edge *h* or earlier and none accepted later. An insert accepted at *h* is
written at *h* + 1, before the ways are read at *h* + 2. No insert is
accepted at *h* + 1, because the port register holds the header through the
cycle that ends there. This is the ordering point of *Woodrush-PSD interface*,
section Interval table.

The same section bounds the time from a completion beat to its inserts (none
accepted before the third edge, the element queued by the eighth). With an
idle request stream, a beat sampled at edge 0 has its first page accepted by
edge 9 at the latest.

Insert queue
------------

The queue holds 32 beats in flops, each 505 bits in the RTL package: eight
52-bit PRP frames or four SGL descriptors in 416 bits, with their common
fields (kind, CID, queue, slot, lane valid bits, base offset, first and last
DW). The 32 beats are 31 stored beats and the one being expanded, whose pages
sit in the eight-place candidate window. A queue beat is filled from one
completion beat, or from one command's first inserts, and leaves when its last
page has been accepted. The four candidates can come from consecutive beats
and SGL blocks. Its drain rate depends on the ways that its pages need. Consecutive
pages usually differ in the low bits of their set index and drain at up to four
a cycle. Pages that all need the same way (for example pages four frames
apart in fresh sets) drain at one a cycle.

The list lengths below pass without a drop. They count queue beats, which
equal the list's completion beats when each completion of the list carries a
multiple of 64 bytes (the last one aside). A shorter completion still takes a
whole beat. Both figures start from an empty queue, and a command's own beat
counts while it is still queued. Completion beats reach the block at most one
a core cycle in both modes, and the figures hold in Gen5 and Gen4 alike.

Full request load. With a header in every cycle no insert is accepted, and
the queue only fills. It takes 32 beats.

* A PRP list passes when it has at most 256 entries. A 1 MiB command (255
  entries) passes.
* The 33rd beat is dropped with the rest of its fetch and the command is
  flagged ``QUEUE_FULL``. The 511-entry list of a 2 MiB command keeps entries
  0 to 255 and drops the rest.
* An SGL segment list passes with at most 128 descriptors, whatever their
  block sizes.

When a walked beat finds the queue full, its match entry, and the entry of
a segment's second page, are freed. When a command's first-insert beat finds
it full, the command is flagged ``QUEUE_FULL`` and its list pointer stays
tracked.

Idle request stream. Here the head has at least one page accepted in every
cycle once its beat is queued, which *Woodrush-PSD interface* bounds at the
eighth edge after the completion beat. With the first list beat sampled at
edge 0 and one beat a cycle, beat *j* is queued no earlier than edge *j* + 2.
Beat 0 has its first page accepted by edge 9, so at the slowest drain (one page
a cycle, eight pages a beat) beat *k* has left by edge 16 + 8 *k*. The beats
ahead of beat *j* are then at most *j* less the number of beats *k* with
16 + 8 *k* <= *j* + 2. That first reaches 32 at *j* = 35, so beats 0 to 34
pass.

* A list of 35 beats passes at any drain rate: 280 PRP entries, or 140 SGL
  descriptors of at most two pages each.
* At four pages a cycle beat *k* has left by edge 10 + 2 *k*, and 57 beats
  (456 PRP entries) pass.
* A whole 512-entry list page (64 beats) is therefore not guaranteed even on
  an idle stream. SGL descriptors of more than two pages hold the head longer,
  and only the full-load figure of 32 beats holds for them.

The testbench's limits run checks four of these cases. On an idle stream a
255-entry list of pages four frames apart passes, and so does a 456-entry
list of pages on consecutive frames, whose last page a lookup sees at edge
122. At full request load a 255-entry list fills the queue with 32 beats and
the next list's beat is dropped and flagged. A 36-beat completion of pages
four frames apart has its last beat dropped on an idle stream once headers
hold its first page to edge 13. The 511-entry list and the 35-beat idle
figure are not run.

Match array
-----------

The array has ``MATCH_ENTRIES`` = 16 entries, the low end of the 16 to 32
accepted in the plan (see Revision notes). An entry is held from the time a
list pointer is registered until its list is walked or dropped, or its slot is
taken again. The array therefore bounds how many commands can wait for a list
fetch at once. A page-crossing SGL segment holds two entries, and so does a
chained PRP list from the walk of its chain pointer until the rest of the
first page is walked. A list pointer that finds the array full leaves its list
untracked (``ARRAY_FULL``).

A page-aligned PRP command has a list only above 8 KiB. With data moving in
one direction at about 64 GB/s, the link carries at most about 7.8 such
commands per microsecond, so 16 entries cover about 2 us from a command's
fetch to the end of its list fetch (half that with reads and writes mixed). A
device that fetches commands further ahead of their lists will see
``ARRAY_FULL``.

Each entry holds 164 flops in the RTL package and costs about 520 cells in
synthesis (8,339 cells for 16 entries). The entry count also sets the fanout
of the request address into the span compares. ``request_ingress`` keeps one
address copy for each group of entries and one for the queue filter, and the
hit vector is registered before it is encoded. ``STATUS`` bits 5:0 hold up to
63 entries in use.

Walk state. These rules are internal and follow from the rules of
*Woodrush-PSD interface*, section Command tracking.

* A walked PRP chain pointer takes a second entry, the lowest free one, as
  soon as it is walked, while the first entry still waits for the rest of its
  page. The walker registers the pointer at the fifth edge after the beat that
  holds it, and the new entry is written at the sixth. A read of the next page
  whose header is sampled at the fifth edge after that beat, or later, is
  compared with the new entry and is a list fetch of it. The device can read
  the next page as soon as it has the pointer, so the entry must not wait for
  the first page.
* The new entry covers the page entries still unmapped at the pointer, from
  the pointer to qword 511 at most, and continues their offsets. The first
  entry is freed when its own elements are walked. An entry that the chain
  pointer's own beat completes counts as free for the new one, so a full
  array can still move a list on. With no free entry the next page is not
  tracked and the command is flagged ``ARRAY_FULL``. A chain pointer in a
  beat that is dropped for ``QUEUE_FULL`` takes no entry.
* A walked SGL Segment descriptor retargets the current entry in place, with a
  new generation, so a tag record of the old segment no longer matches it. Only
  a next segment that crosses a page takes a second, free entry.
* A walked chain pointer or Segment descriptor whose address (bits 63:3) equals
  the one kept for its slot in the next-address SRAM points to a list that is
  already tracked. It takes no entry and raises no flag, and such a segment
  descriptor also frees its own entry. The kept address is cleared when a new
  command takes the slot. The SRAM is read for a list beat that holds qword
  511 of its page or a segment descriptor, when the beat's match entry is
  valid, of the beat's generation and not stale, and its slot keeps an
  address that is not the one waiting in the buffer. A stale beat would
  otherwise take the port from a live command's waiting address (the entry
  condition came with ECO 1, in release 1.1). A new address waits in a
  one-word buffer for a cycle without a read. When another slot's address
  arrives while it still waits, the waiting one is dropped, and its slot
  then takes its next chain element as new.
* Every entry has a 3-bit generation, which advances at each allocation and
  at each new span. A tag record keeps the generation that it was recorded
  with, and a completion is walked only when the two agree and the record is
  still live. The tag table keeps each tag's match entry and a live flag in
  flops beside its valid flop. A list record is live from its store until its
  entry's generation next changes: one edge after a change, every record of
  that entry loses its live flag. A record stored in the two edges after a
  change carries the old generation and is ended by the entry's next change.
  So no record outlives eight changes of its entry, and a completion that
  comes back after any number of new owners is treated like one of an older
  generation: it is not walked, and its loss names no command.
* A read's span compare registers its hit vector at the second edge after
  the header, against the entries as the first edge left them, and leaves
  out an entry renewed at the second edge. The third edge registers the
  lowest hit's entry number and generation and, from the same entries, the
  queue and command ID of the lowest two hits. The ``DOUBLE_HIT`` flags and
  the flag of a fetch refused for ``TAG_ALIAS`` or ``BUFFER_FULL`` take the
  commands from these registers, so a new command whose list pointer takes
  the entry at the third edge is never named for a read of another list.
* An entry of a command that the device ended without reading its list stays
  until the slot comes round again. If the host reuses that list page for a
  new command, the new list hits the old entry. When the new command is
  tracked, both commands are flagged ``DOUBLE_HIT`` and the elements go to the
  old one. When the block missed the new command, its elements go to the old
  command with no flag. We accept this outcome, and the limits run checks it.
* A PRP element is counted each time it is walked. A list page whose elements
  are read twice can therefore be counted as done before all of them have
  been read. *Woodrush-PSD interface* states this outcome, and the prp run
  checks it.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1
   :widths: 16 22 18 44

   * - Clock
     - Source
     - Period
     - Notes
   * - ``cap_g5_clk``
     - west pin
     - 1.0 ns
     - capture PLL, Gen5
   * - ``cap_g4_clk``
     - west pin
     - 2.0 ns
     - capture PLL, Gen4, logically exclusive with ``cap_g5_clk``
   * - ``core_clk``
     - ``clock_mux`` output
     - 1.0, 2.0 or 10 ns by mode
     - one tree in every mode
   * - ``ring_clk``
     - north pin
     - 10 ns
     - asynchronous to all others
   * - ``scan_clk``
     - south pin
     - 10 ns
     - reaches ``core_clk`` through the test mux

The modes are ``gen5`` (the main one), ``gen4`` and ``shift``, on one layout
and one clock tree. The tree's insertion budget, its split by segment and the
structure that meets it (copied clock gates, the tree builder's own root,
sized-up SRAM clock drivers, synchronizers on the capture ports) are derived
under Budgets and margins. Both functional modes define both capture clocks, because
each mux synchronizer runs on its own clock. In each mode ``core_clk`` is a
``-combinational`` generated clock on the mux output with the selected capture
clock as its master. Case analysis holds only the unselected branch's gate
enable at 0. The selected enable is left to its synchronizer, because an ICG
enable held at 1 passes no rising edge in OpenSTA and would leave the core
untimed. The flow's constraints leave ``scan_enable`` and ``test_mode`` free.
The sign-off modes hold them, at 0 in ``gen5`` and ``gen4`` and at 1 in
``shift``. The ring-domain
flops shift on ``ring_clk``, which the tester also drives at 100 MHz.

Crossings. ``CLOCK_SELECT`` reaches each mux branch through that branch's own
synchronizer. The mailbox hands a held address and data word over with a
four-phase level request and acknowledge, each through a two-flop synchronizer.
The core's reset state reaches the ring node through a synchronizer. No other
signal crosses, and each crossing is bounded by one Gen5 period
(the specification's ``max_delay_ns``).

Mode switch. When ``CLOCK_SELECT`` changes, the old branch closes after two
falling edges of its own clock, and the new branch opens after two falling
edges of its clock once the old one is closed. Allowing one more period in
each for synchronizer resolution, and half a period of the new clock to its
first rising edge, ``core_clk`` runs on the new clock within 10 ns in either
direction (3 x 1 ns plus 3 x 2 ns plus 1 ns). No ``core_clk`` pulse is
shorter than 500 ps during the switch. The mode-switch simulation shows this
in zero delay on the RTL mux, on the synthesized netlist and on the routed
netlist, and with delays on the final routed netlist.

The run with delays takes the fan-in of the mux out of the routed netlist,
with the synchronizers, their clock buffers and the clock gates, and
annotates it with cell and wire delays. Static timing writes them from the
sign-off parasitics, once with the SS Liberty (SDF maximum) and once with FF
(SDF minimum). The pulse is measured at the test mux output
(``u_clock_mux.u_test_mux/Y``), where the mux drives the clock tree. Both
capture clocks run. The phase of ``cap_g4_clk`` is swept over its 2 ns period
in 5 ps steps, so that coincident edges are covered in both orders, and the
select changes at eight points of each capture clock's cycle, to Gen4 and
back. That gives 3,200 switches each way at each corner.

The clock path has unequal rise and fall delays, so even the steady Gen5
pulses at the mux output differ from 500 ps. High and low of a steady cycle
add up to 1,000 ps, so on any path whose rise and fall delays differ one of
them is shorter than 500 ps in every cycle, whether or not the clock is
switched. Static timing covers this distortion, because it propagates rising
and falling edges separately, and its minimum pulse width check passes. The
500 ps bound therefore applies to what the switch does: every pulse must be
at least 500 ps long, or at least as long as the steady Gen5 pulse of the same
level in the same run, whichever is shorter. Timing check violations are
accepted only at the first stage of each synchronizer.

.. list-table::
   :header-rows: 1

   * - Corner
     - Steady Gen5 high / low (ps)
     - Shortest pulse after a switch, high / low (ps)
     - Longest switch (ns)
   * - SS
     - 503.01 / 496.99
     - 503.01 / 496.99
     - 7.15
   * - FF
     - 499.67 / 500.33
     - 499.67 / 500.33
     - 7.08

No switch gives a pulse shorter than the steady pulse of its level. Against
500 ps taken absolutely, the steady mux output is 3.01 ps short in its low
phase at SS and 0.33 ps short in its high phase at FF (R7's layout and
parasitics). This is the duty
cycle of the mux path itself, not an effect of the switch, and it is listed
under Status. The procedure for a switch is given in *Woodrush-PSD
integration notes*, section Mode switch.

Resets
------

``core_rst_n`` and ``ring_rst_n`` are asserted asynchronously and released
through a two-flop synchronizer in their own domain. The functional flops use
the synchronized reset synchronously, because no ASAP7 scan flop has an
asynchronous reset. The synchronizer's ``test_mode`` bypass is placed in the
RTL as cells (an inverter and an AO22). Written as a mux, it lets synthesis add
a consensus term, which would keep a path from the reset pin into every
functional reset with ``test_mode`` at 0. The outcomes seen at the ports are
given in *Woodrush-PSD interface*, section Clocks, resets and modes.

* A core reset alone clears every valid flop, queue, match entry, tag record,
  pipeline stage and core register. It leaves ``CLOCK_SELECT`` and the mux on
  their branch. No west transfer is taken and no record leaves while the core
  is in reset or in the synchronizer's two release cycles.
* A ring reset alone restarts the ring node. It changes neither ``core_clk``
  nor the core's configuration. The mailbox's held address and data are not
  cleared, and a write already handed over completes in the core.
* ``CLOCK_SELECT`` returns to Gen5 only while both resets are asserted
  (power-on). The select flop is reset on ``ring_clk`` when the ring reset and
  the synchronized core reset are both active.
* The ring node sees the core's synchronized reset state. It refuses and
  counts an access to a core register while the core is in reset or a mailbox
  access is pending, and accepts no ring transfer while it is itself in reset.
* A mailbox access pending at a core reset is carried out after it. It runs a
  second time if the ring node had not yet seen the acknowledge.

Reset lengths, with the clocks of the domain running:

* A core reset alone is held for at least two ``core_clk`` cycles.
* A ring reset alone is held for at least two ``ring_clk`` cycles.
* At power-on both resets are held together for at least 100 ns with all
  three functional clocks running. The select needs three ``ring_clk`` edges
  (30 ns) to see both resets, the mux then needs up to 10 ns, and the core
  needs a few cycles on the new branch.

Ports
-----

All ports are valid-only and registered at the port. The exact fields,
timing and outcomes are in *Woodrush-PSD interface*. Budgets count from the
mean clock arrival at the port registers.

.. list-table::
   :header-rows: 1
   :widths: 18 8 44 12 18

   * - Interface
     - Side
     - Ports
     - Clock
     - Budget outside the block
   * - request stream
     - west
     - ``req_valid``, ``req_header[127:0]``, ``req_timestamp[63:0]``
     - ``core_clk``
     - 40% of the period
   * - completion stream
     - west
     - ``cpl_valid``, ``cpl_start``, ``cpl_end``, ``cpl_header[127:0]``,
       ``cpl_payload[511:0]``
     - ``core_clk``
     - 40%
   * - capture clocks
     - west
     - ``cap_g5_clk``, ``cap_g4_clk``
     -
     -
   * - record stream
     - east
     - ``rec_valid``, ``rec_data[127:0]``
     - ``core_clk``
     - 45%
   * - ring
     - north
     - ``ring_clk``, ``ring_in_valid``, ``ring_in_data[7:0]``,
       ``ring_out_valid``, ``ring_out_data[7:0]``
     - ``ring_clk``
     - 5 ns
   * - test and reset
     - south
     - ``scan_clk``, ``scan_enable``, ``scan_in[35:0]``, ``scan_out[35:0]``,
       ``test_mode``, ``core_rst_n``, ``ring_rst_n``
     - own clock
     - 50% of its period

The minimum input delay is 0, so hold at the west port registers is met inside
the block. The scan ports stand in the RTL with their outputs tied low until
the chains are stitched.

Floorplan
---------

Outline. The outline follows from 54% utilization on a rectangle 1.3 times as
tall as wide, counting macros and standard cells. ``scripts/outline.py``
derives it from the synthesized netlist, with the flops counted as the kit's
SDFHx1 scan flops (1.35 x 0.27 um) that replace them after the floorplan.

.. list-table::
   :header-rows: 1
   :widths: 50 20 30

   * - Item
     - Count
     - Area (um2)
   * - ``fakeram_256x128``, 16.72 x 84.0
     - 5
     - 7,022.4
   * - ``fakeram_256x64``, 16.72 x 42.0
     - 1
     - 702.2
   * - ``fakeram7_256x32``, 8.36 x 42.0
     - 1
     - 351.1
   * - standard cells, scan flops as SDFHx1
     - 102,220
     - 19,014
   * - total
     -
     - 27,090

The core area is 27,090 / 0.54 = 50,167 um2. With height 1.3 times the width,
the width is the square root of 50,167 / 1.3, which is 196.4 um. On the
placement grid the core is 196.452 um (3,638 sites) by 255.42 um (946 rows),
at 54.0% and an aspect of 1.30. It runs from 2.16 to 198.612 um in x and from
2.16 to 257.58 um in y. The die adds 2.16 um (8 rows) on every side, which
makes it 200.772 by 259.74 um. After placement P7 reports 55.3% of the core,
with the scan flops swapped in and the buffers that placement adds.

RTL freeze is declared on the RTL of commit 9d4409d. ``scripts/outline.py``
on its synthesized netlist gives the outline above: core 196.452 x 255.42 um,
die 200.772 x 259.74 um, die_area_um2 = 52,148.5 (core 50,177.8 um2). The
outline is fixed from here on, and a later RTL change needs a reason from a
report, a review or a failing test. One change has been made since: the live
list records of the tag table, whose reason is the failing run
``generation_wrap`` (Verification). It adds 3.7% of cell area inside the
fixed outline, so the floorplan starts at 55.9% instead of 54.0%, and the
floorplan check allows 62% after routing instead of 60% (six points over the
start, as before). Band
edges are shares of the width and move with it. The figures in um below are
from the west core edge for a width of 196.452 um.

Bands. The data runs west to east through three macro columns. Each macro's
west edge is placed at a share of the width, snapped to 0.432 um: column W at
23% (pins west), column A at 64% (mirrored, pins east) and column B at 85%
(pins west). The insert queue band lies between columns W and A. Flops and
cell area are taken from the unit split under Size, with flops at 0.3645 um2
and other cells at the netlist's mean of 0.108 um2.

.. list-table::
   :header-rows: 1
   :widths: 14 14 40 10 12 10

   * - Share of width
     - x (um)
     - Contents
     - Flops
     - Cell area (um2)
     - Density
   * - 0 to 23%
     - 0 to 45.4
     - port registers, decode, queue filter, match array, extractor, tag
       control and walker lanes, with the register bank and ring node at the
       north end
     - 11,340
     - 7,470
     - 65%
   * - 23 to 32%
     - 45.4 to 62.1
     - column W, pins west: tag table and next-address in the south half,
       context table in the north half
     -
     -
     -
   * - 32 to 64%
     - 62.1 to 125.7
     - insert queue and insert engine
     - 17,540
     - 9,020
     - 56%
   * - 64 to 73%
     - 125.7 to 142.4
     - column A, mirrored so its pins face east: way 0 south, way 1 north
     -
     -
     -
   * - 73 to 85%
     - 142.4 to 167.2
     - lookup channel: insert acceptance, read registers, compares, select,
       valid and next-way flops
     - 2,810
     - 2,120
     - 34%
   * - 85 to 94%
     - 167.2 to 183.9
     - column B, pins west: way 2 south, way 3 north
     -
     -
     -
   * - 94 to 100%
     - 183.9 to 196.5
     - record assembly and east port register
     - 560
     - 270
     - 8%

The west band is the densest. The rows of column W beside, between and around
its macros (about 1,770 um2) take the cells that overflow it, and columns A
and B have about 1,420 um2 of rows each. Run R1 routed this floorplan with
18 gcell edges one track over after global routing and no violation after
detailed routing.

Macros. Every macro is unrotated (R0) or mirrored about the vertical axis
(MY) to keep its M4 pins on the horizontal M4 tracks. The fakeram pins are on
the macro's west edge in R0. Columns W and B are therefore placed R0 and
column A MY.
Every pin edge faces the logic that uses it. Each column has a gap of about
18 um at mid-height (17.5 um on the 2.16 um grid), with 84 um of macros above
and below it (the tag table below the next-address in column W). The columns
run from 36.7 um to 222.2 um in y on the die, and the tag table from 30.2 um.
The record leaves the lookup channel through the gap in column B. Signals may
also cross a macro on M5 to M7, because the fakeram obstructions end at M4.

Pins. Signals use M1 to M7 only. The west and east pins are on M4 and the
north and south pins on M5.

* West: the completion stream in the south half, the two capture clocks at
  mid-height, the request stream in the north half. The mux sits right behind
  the clock pins.
* East: ``rec_valid`` and ``rec_data`` on the stretch beside the gap of
  column B.
* North: the ring ports, which the pin placer puts next to the ring node in
  the west band.
* South: ``scan_in`` and ``scan_out`` of each of the 36 chains side by side,
  the chains in order from west to east over the width, so that each chain
  starts and ends below its own strip. The other test and reset ports sit
  between them.

Each bus is in bit order along its edge. The exact order is given by the pin
placement script and the hand-off LEF, and *Woodrush-PSD integration notes*
describes it for the neighbours.

Power grid. Followpins on M1 and M2 (0.018 um), vertical straps on M9, and
horizontal straps on M8 over the macros.

* The M9 straps are 0.32 um wide. Each net repeats every 7.776 um, with VDD and
  VSS half a pitch apart. Every macro, the 8.36 um tag table included, then
  lies fully under at least one strap of each net, and each 16.72 um macro
  under two.
* Via stacks come down from the M9 straps to the rails and to the macros' M4
  supply stripes. The rails and the stripes are horizontal like M8, so an M8
  strap would reach only the rails under it, while an M9 strap crosses every
  rail and every stripe.
* The M8 straps (0.4 um, every 10.752 um) tie the M9 straps together over the
  macros only. Over the rows, an M8 strap of one net would block the stacks of
  the other net's rails in its shadow and cut those rails off.
* The M9 straps are the block's supply pins. The estimate of the static drop
  is under Budgets and margins.

Both nets pass ``check_power_grid`` in the floorplan run.

Clock. The capture clock pins sit on the west edge at mid-height, with the mux
right behind them (the placement run puts the mux cells within about 2 um of
the west core edge). The tree root sits at the flop-weighted centroid. From
the band flop counts above it is at about 39% of the width (77 um from the
west core edge), at mid-height. The macro clock pins are taken off before the
tree is built. Each is then driven by a BUFx12f beside its pin, fed from the
net that drives the leaf buffer of its read registers, which gives each way
and its read registers nearly the same edge. Flops
are LVT, and the tree builder's buffer list holds SLVT buffers only, wired on
M5 and above, with skew bounded at 50 ps.

Test
----

Full scan with 36 chains of at most 1,000 flops. Chains 0 to 34 are on
``core_clk`` and are stitched after global placement, and chain 35 is on
``ring_clk``. After the clock tree each chain keeps its flops and is put in
clock-leaf order, which cuts the hold buffers on shift paths.
At the freeze the synthesized netlist had 32,027 registers, of which 32,019
were scanned: 186 on the ring chain and 909 or 910 on each core chain
(floorplan check on P7). The release 2.2 netlist has 34,041 registers, of
which 34,033 are scanned, and its core chains hold 967 or 968 flops (U3),
32 under the limit.

The clock-mux and reset synchronizers (8 flops) are the only flops left out of
the chains. The clock-mux synchronizers run on falling edges of the capture
clocks, which the tester drives at 100 MHz in shift like every other clock,
and the test mux keeps them off ``core_clk``. The reset synchronizers are
bypassed by ``test_mode``. Clock gates take ``scan_enable`` on their test
enable.

Each chain ends on a buffer or an inverter, so that ``scan_out`` repeats
``scan_in`` after as many shifts as the chain has flops. An AND gate with
``scan_enable`` and a port buffer follow, which hold ``scan_out`` at 0
outside shift. The last flop of a chain holds functional data that no reset
clears, and without the gate ``scan_out`` was unknown after reset in the
four-state simulation (run R3).

Budgets and margins
-------------------

Setup of the SRAM read stage, Gen5 at SS (0.63 V, 100 C). We take the
1000 ps period less 30 ps setup uncertainty and a 5% OCV derate, which leaves
920 ps, and keep the full 80 ps skew limit aside. The stage has two halves, the
run into the macros in cycle 1 and the read in cycle 2.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Item (ps)
     - Into the macros
     - Out of the macros
   * - usable period
     - 920
     - 920
   * - skew allowance
     - 80
     - 80
   * - launch (SDFHx1 clock to Q, or macro read with 10% derate)
     - 60
     - 240
   * - address select, set index, port mux
     - 100
     -
   * - wire (165 um buffered to column B, or at the pins)
     - 165
     - 15
   * - setup (macro with 10% derate, or SDFHx1)
     - 55
     - 35
   * - margin
     - 460
     - 550

Gen4 has twice the period and the same paths, and Gen5 bounds it. The tight
paths start and end in flops. Synthesis keeps 150 ps of extra setup
uncertainty on ``core_clk``, because the netlist synthesized against the bare
period missed after placement. With that margin ``make synth`` meets the
1,000 ps period with 25 ps to spare by its estimate of the layout (wires,
clock tree, port buffers), and its latest path runs from the chain walker's
walk stage into its entry frees. This is an estimate before placement. The
placed and routed figures are under Status.

Hold. The 55 ps hold of about 800 macro data inputs is met with LVT delay
cells, two or three for each input (about 2,000 cells, 150 um2). Hold is
checked at SS and FF in every mode with 8 ps uncertainty.

Clock insertion, SS, from either capture pin through the mux. The limit is
350 ps, and we keep at least 20 ps of it in hand (330 ps), because the figure
moved by 10 to 15 ps between layouts of the same netlist. Skew must stay at
60 ps or less in every mode. The first column is the estimate for the
synthesized outline. The other two split the path to the latest register of
R6 and of the final layout, by the own clock tree check's figure at SS with
the flow's parasitics.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Segment (ps)
     - Estimate
     - R6
     - Final
   * - capture pin, with the port's driver model, to the mux
     - 5
     - 25.1
     - 24.3
   * - mux: clock gate, OR, test mux (SLVT)
     - 80
     - 56.3
     - 56.6
   * - trunk to the root: root buffers and their wires
     - 64
     - 56.7
     - 18.1
   * - tree levels down to the clock gate (two in R6, four in the final
       layout)
     - 213
     - 54.6
     - 131.4
   * - clock gate of the insert queue beat, or its copy
     -
     - 25.8
     - 20.2
   * - levels below the gate (three in R6, two in the final layout), with the
       last wire
     -
     - 129.3
     - 72.5
   * - total, against 350
     - 362
     - 347.8
     - 323.1

In R6 the latest registers sat behind the insert queue's 32 beat gates. Each
gate clocked 505 flops spread over a large part of the die, through three
more levels, and the tree builder balanced the whole tree to that depth. Its
trunk from the mux to our root buffer at the register centroid took two
buffers.
Every gate with more than 32 registers now has copies, one for each group of
at most 16 registers, split by location, each at its group's centroid
(1,152 copies). Two levels stay below each copy. We also dropped the
root buffer that our script placed at the register centroid and let the
tree builder place its own. At the tree step the two changes gave, in
ps of latest latency: no change 341.7, copies of 64 332.8, copies of 16
with the centroid root 331.7, copies of 16 alone 311.4. An SRAM clock pin of
25 fF hangs on the net above its read registers' leaf, and when that net's
driver was a BUFx4 it clocked the SRAM and those registers 14 ps after the
rest of the tree. That driver is now sized up to BUFx16f. Larger or smaller
leaf clusters and another leaf slew aim moved the latest latency by 2 to
50 ps, none of them down by more than 2 ps.

The own clock tree check on the layout of b009b6a (working build) gives
323.1 ps (gen5) and 322.6 ps (gen4) from the capture pin at SS, with skew of
57.4 and 57.7 ps. In
``shift`` the tree from the mux output is the same, and the insertion from
``scan_clk`` is 382.3 ps with skew of 55.6 ps. ``scan_clk`` has no insertion
limit, because the tester sees it only through the scan ports at 10 ns. The
figure did move with the placement. With the ring pins at five eighths of the
width instead of one eighth the same scripts gave 334.2 ps, so the 6.9 ps
left under 330 ps is about what one unrelated floorplan change can take away.
The skew has 2.3 ps left under 60 ps. Its earliest registers are flops of
the tag table, at 265.8 ps.

The capture clocks' own synchronizer flops are not ``core_clk`` sinks. The
tree builder gave each pair a chain of eleven buffers that matched the core
tree, which made the half-cycle path from the Gen5 synchronizer into its
clock gate the block's worst setup path (+70 ps at SS) and gave the gen5
timing model at SS a minimum period of 1,033 ps. The flow puts each pair
back behind one buffer on its capture port after the tree and removes the
chains.

Static IR drop, against 3% of 0.7 V (21 mV). The macros take 4, 2 and 1 mW
each, 23 mW in all. For the cells we take 59 mW as an upper estimate: about
34 mW for 32,019 flop clock pins at about 1.05 fJ a cycle (kit TT Liberty of
SDFHx1, no clock gating counted), 15 mW for the tree and 10 mW for logic. That
is 84 mA of cell current over the 42,100 um2 outside the macros, or
2.0 uA/um2, and 117 mA per net in all. Resistances are those of the platform's
RC settings, single cuts per via level.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Path to the worst point
     - Drop (mV)
     - Share of 0.7 V
   * - cell rail: via stack from M9 (98 ohm, 8.4 uA every 7.776 um)
     - 0.82
     -
   * - cell rail: M1 and M2 rail between stacks (28 ohm/um)
     - 0.23
     -
   * - cell rows, total
     - 1.05
     - 0.15%
   * - way macro: stacks to M4 (46 ohm, 26 uA each on 218 stacks)
     - 1.21
     -
   * - way macro: M4 stripe beyond the last strap (up to 8.9 um)
     - 0.63
     -
   * - way macro, total
     - 1.84
     - 0.26%
   * - tag table, total (one strap of each net)
     - 1.72
     - 0.25%
   * - M9 straps and M8 ties, allowance
     - 0.5
     -
   * - worst, estimated
     - 2.3
     - 0.33%

The sign-off check feeds each net over its block pins on M9, and uses the
workload's power with the macros' figures added. The estimate leaves about
nine tenths of the 3% unused. The drop inside the macros is not modelled by
the fakeram abstract.

SLVT share. Synthesis reads LVT first and uses SLVT on late paths, and the own
SLVT check gives 12.0% on the placed runs P7 and P9. The clock tree of R1 added 1,698
SLVT buffers, and the repairs after it added 14,028 buffers and 3,627
inverters. No SLVT figure is recorded for R1. If every repair cell were SLVT,
the share would be about 26% of R1's 120,241 cells, against 25%, so the
share must be checked on the routed netlist. Fill, tap and decap cells are
not counted. The share also goes wrong if SLVT is named before LVT, which
would make every flop and hold cell SLVT.

Summary.

.. list-table::
   :header-rows: 1
   :widths: 30 24 46

   * - Target
     - Limit
     - Figure
   * - latency, Gen5 and Gen4
     - 9 cycles, equal
     - 6 cycles in both (testbench)
   * - cells
     - 100,000, of which the size check allows 1.5 times
     - 102,227 (``make synth``, the netlist of P7); 108,441 with the live
       list records
   * - utilization, aspect
     - 54%, 1.3
     - 54.0%, 1.30 at 196.452 x 255.42 um (``scripts/outline.py``), 55.3%
       after placement (P7); 55.9% at the floorplan with the live list
       records (L4); release 2.1 57.3% at the floorplan, 59.1% placed and
       63.5% routed (U2); release 2.2 57.2%, 59.0% and 63.6% (U3)
   * - setup, gen5, slow corner
     - met
     - WNS 0 ps, TNS 0 after placement (P7), +39.7 ps after routing with the
       flow's parasitics (R1)
   * - SRAM stage setup margin
     - not negative
     - 460 ps by hand
   * - clock insertion
     - 350 ps (our target 330 ps)
     - 323.1 ps (R7, gen5, own clock tree check)
   * - core_clk skew
     - 80 ps (our target 60 ps)
     - 57.7 ps (R7, gen4, own clock tree check)
   * - static IR drop
     - 3%
     - 0.33% by hand
   * - SLVT share
     - 25%
     - 12.0% after placement (P7), 10.77% on the final layout (R7)
   * - scan chain length
     - 1,000 flops
     - 909 or 910 flops (35 core chains), 186 (ring chain), P7

Power and clock gating
----------------------

The sign-off power check runs the workload test on the final netlist with its
parasitics at TT and writes the power of every instance. Release 1.2 read
72.29 mW (R18): 42.75 mW of macros (19.75 mW from their Liberty views and the
23 mW that the specification adds for the arrays) and 29.54 mW of cells and
clock. The breakdown below comes from R18's instance power, split by
``scripts/power_breakdown.py``. It gives logic to the unit of the registers
that its output reaches and each clock buffer to the units of the sinks below
it.

.. list-table:: Release 1.2, cells and clock by unit and kind (mW, R18)
   :header-rows: 1
   :widths: 28 12 12 14 12 12

   * - Unit
     - Flops
     - Clock gates
     - Clock buffers
     - Logic
     - Total
   * - chain walker
     - 4.04
     - 0
     - 1.85
     - 0.01
     - 5.90
   * - insert queue
     - 1.51
     - 0.76
     - 2.73
     - 0.12
     - 5.11
   * - interval table
     - 3.48
     - 0
     - 1.73
     - 0.19
     - 5.40
   * - register bank
     - 3.26
     - 0
     - 1.39
     - 0.02
     - 4.68
   * - list tracker, own registers
     - 1.55
     - 0
     - 0.86
     - 0.02
     - 2.43
   * - tag table
     - 0.97
     - 0.09
     - 0.75
     - 0.07
     - 1.88
   * - match array
     - 0.53
     - 0.15
     - 0.82
     - 0.10
     - 1.60
   * - record egress
     - 0.75
     - 0
     - 0.35
     - 0.02
     - 1.13
   * - others
     - 0.78
     - 0
     - 0.43
     - 0.21
     - 1.42
   * - total
     - 16.86
     - 1.00
     - 10.92
     - 0.75
     - 29.54

Of 33,329 flops, 19,921 sit behind the 1,362 clock gates of the insert queue,
the match array and the tag table. A gated flop costs 0.004 uW, since its gate
opens in well under 0.1% of the cycles, while a flop on the free-running tree
costs 1.26 uW whatever its data does. The 13,408 ungated flops take 16.8 mW of
the 16.86. Clock buffers follow the number of sinks on the free-running
tree, about 0.55 uW for each ungated flop below them.

Plan. Target: ``power_mw`` at most 64.0 mW, a goal of the configuration.
The macros keep their 42.75 mW, so cells and clock must come down from 29.54
to 21.25 mW, a saving of 8.3 mW.

* Every bank that is loaded in few cycles gets clock gates in the RTL, one
  ICGx2 for each slice of at most 16 flops (``gated_bank``), with
  ``scan_enable`` on the gate's test enable so that shift clocks every flop.
  We gate in the RTL and do not let synthesis infer gates. The pipeline
  registers have no enable to infer from, since they load every cycle and
  only their readers look at the valid bit. Synthesis keeps the registers
  by name, and inferred gates would come with tied test enables. Gates of 16
  flops also serve as the tree's leaf drivers, as the 1,362 gates of release
  1.2 do, so the tree keeps the shape that met the skew target.
* An enable is the load condition or a superset of it. Where a register now
  holds its value instead of loading a don't-care, every reader of it was
  checked to qualify it with the same valid bit. Registers with a synchronous
  reset take ``reset`` into their enable.
* Enables are register outputs or one to three gates from them, with two
  exceptions noted below. A gate clocks its flops through its own delay
  only, because it drives them directly, and its enable must settle a setup
  time before the gate's clock pin, which the tree reaches 10 to 20 ps
  before the flops. The worst path of release 1.2 had +61.2 ps (R17), and
  the enables are far from it.

.. list-table:: Ungated banks of release 1.2 and their gating
   :header-rows: 1
   :widths: 22 8 8 26 18 10

   * - Bank
     - Flops
     - mW
     - Load condition and enable
     - Activity (workload)
     - Saving (mW)
   * - chain walker payload pipeline (``port_payload``, ``payload2`` to
       ``extract_payload``, stage 5 lanes and entry copy)
     - 2,760
     - 3.48
     - a completion beat in the stage before: ``cpl_valid`` (input pin,
       arrives at 40% of the period), then ``port_valid`` and the beat valid
       flags of stages 2 to 4
     - completions in 0.7% of cycles
     - 3.4
   * - interval table ``entry_valid``
     - 1,024
     - 1.25
     - a way write: ``reset`` or any ``write_valid``
     - inserts, Q toggles 0.00004 a cycle
     - 1.2
   * - interval table ``next_way``, write registers
     - 1,056
     - 1.24
     - an insert candidate offered: any candidate valid bit while no lookup
       is in the port register (the acceptance itself comes too late for a
       gate)
     - inserts, about 1%
     - 1.2
   * - interval table lookup stages 1 to 3 and result
     - 720
     - 0.94
     - the valid bit of the stage before
     - lookups, about 40%
     - 0.5
   * - register bank settings (SQ ranges, namespaces, control)
     - 1,805
     - 2.29
     - a mailbox write from the ring, or ``reset``
     - none in the workload
     - 2.3
   * - register bank flag log, event and wide counts
     - 691
     - 0.87
     - a log push, or the counter's pulse, or ``reset``
     - record count up to 40%, the rest rare
     - 0.8
   * - list tracker own registers (push beat, write buffer, next-address
       copies, kept addresses, flags)
     - 1,100
     - 1.38
     - a push, a table write or a read in flight
     - under 1%
     - 1.3
   * - insert queue window and block registers
     - 874
     - 1.09
     - a new beat in expansion
     - under 1%
     - 1.0
   * - tag table live and valid flags, buffer record
     - 620
     - 0.78
     - a tag allocation, free or buffered record
     - under 0.1%
     - 0.7
   * - record egress side pipe and record data
     - 556
     - 0.75
     - the valid bit of the stage before
     - records, about 40%
     - 0.3

The banks add about 700 clock gates at 0.7 uW each, 0.5 mW. Together the flops
save about 12.2 mW net. The free-running tree then drives about 700 gates
where it drove about 11,000 flops, and we count 40% of the 6 mW of clock
buffers of these units as saved, 2.4 mW. The plan's total is 14.6 mW, which
brings cells and clock to about 15 mW and ``power_mw`` to about 58 mW, so
gating alone reaches the target with 6 mW to spare. Had it not, the next lever
would have been the tree itself: its SLVT BUFx12f and BUFx16f leaves driven at
a 40 ps slew aim, and its wire on M5 and above.

Banks left free: the request ingress (0.31 mW) and the queue filter (0.22 mW)
load on most requests, the synchronizers and the mailbox registers are named
by the crossing checks, and the clock mux has its own gates.

Spare cells
-----------

Metal-only ECOs draw on 58 spare groups of 24 cells, 1,392 cells or 1.05% of
the routed netlist's cells, placed after the first global placement
(``flow/spare_cells.tcl``). The groups stand at the points of an 8 x 10 grid
over the core, 24.6 um apart across and 25.5 um up, less the points that fall
on a macro or within 4 um of one. A 7 x 9 grid gave 45 groups, 0.81% once
repair had added its buffers. Each group holds what ECO 1 and ECO 2 were built from, in LVT:

.. list-table::
   :header-rows: 1
   :widths: 40 10 50

   * - Cells
     - Count
     - Use
   * - NAND2x1, NOR2x1
     - 2 each
     - any small gate
   * - NAND3x1, NOR3x1, AND2x2, OR2x2, AND4x1, OR4x1
     - 1 each
     - wide terms and decodes
   * - XOR2x1, XNOR2x1
     - 1 each
     - compares
   * - AOI21x1, OAI21x1, AOI22x1, OAI22x1, AO22x1, OA21x2
     - 1 each
     - complex gates, muxes
   * - INVx2, BUFx2
     - 2, 1
     - polarity and repeaters
   * - SDFHx1
     - 1
     - a new register
   * - TIEHIx1, TIELOx1
     - 1 each
     - a constant for the change, and the group's own tie

Every input of a group is tied to its TIELO cell, and every output stays open.
Cells are named ``spare_r<row>c<column>_<cell>_<index>``, so a later ECO's
frozen check lists them as ``spare_*``. The spare flop's clock, data, scan-in
and scan-enable pins are tied low. It is on no chain and no clock tree, since
an ECO that takes it connects its clock to the nearest leaf buffer and its scan
pins where the change needs them, and a flop on the tree would cost clock power
and skew for nothing. The gates and the tie nets carry dont_touch, so repair
leaves them. The flop does not, because the tree builder stops on a flop under
dont_touch. The spare cells add about 0.3% of the core to the utilization and
a leakage of a few uW, and none is SLVT.

Verification
------------

The testbench (``tb/woodrush_psd_tb.sv``) drives the ports and checks every
record, register read and ring response against a SystemVerilog reference
model in its package, written from *Woodrush-PSD interface* and this
specification. ``tb/run.sh`` lists its twelve runs, and all of them pass in
the testbench and in the sign-off command's bench check.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Run
     - Content
   * - workload
     - mixed traffic in Gen5, record rate and Gen5 latency
   * - gen4
     - switch to Gen4, traffic, switch back to Gen5 and traffic, with the
       latency in both modes
   * - prp
     - PRP1 and PRP2 data pages, the 132 KiB command whose entry 511 is data,
       a 601-page chained list, split and reordered completions of two reads
       of one list, two lists interleaved in 64-byte completions with an SQ
       fetch behind, two namespace formats on one queue, newest-hit select, a
       chain pointer read before the rest of its page, an element read twice,
       a chain pointer read twice
   * - sgl
     - data blocks, bit buckets and segment chains, a segment across a page,
       out-of-order completions, misaligned and bad descriptors, a segment
       over three pages, a lookup in flight while its set is written, a Last
       Segment that points back at its own segment, a freed command's list
       beat between two buffered list pointers before a segment that loops on
       itself, and the same beat in every one of the 256 slots
   * - limits
     - lists sharing a page and a double hit, a 255-entry list at a stride of
       four frames on an idle stream, 32 beats at full load then the drop,
       abandoned lists and slot reuse, aliasing tags, 16 SQ fetches under
       completion load, a lost fetch, inserts held back by back-to-back
       headers, a list fetch refused for ``TAG_ALIAS``, a completion of an
       untracked read on an aliasing tag, a reused list page under a stale
       entry, a chain pointer that finds the array full, a list fetch refused
       for ``BUFFER_FULL`` while eight completion lookups hold the tag
       table's port, completions one and two edges behind a ``QUEUE_FULL``
       drop (also of a segment's second page), list and SQ fetches lost
       while completions read the tag SRAM in every cycle, ten losses of
       one tag, a 456-entry list drained at four pages a cycle, and a
       completion behind a drop on an idle stream
   * - errors
     - SQ fetches with error status or poisoned data, partial SQ entries, an
       untracked opcode, bad list completions, a misaligned segment, a stale
       list fetch after its entry changed owner, three flags in one cycle,
       and after a core reset four flags in one cycle behind twelve unread
       flag log entries, then a full flag log that drops a loss; after core
       resets, a double hit and a list fetch refused for ``TAG_ALIAS`` whose
       entry is freed at the lookup's second edge, with the next command's
       list pointer taking it at the third, fourth and fifth edge
   * - core_reset
     - core reset in Gen4 in mid-traffic, with an access in the first cycle
       after
   * - ring_reset
     - ring reset in mid-traffic, writes in flight at a ring reset and at a
       core reset, writes refused while the core is held in reset, register
       rules, forwarding, dropped bytes
   * - random, seeds 1 and 2
     - queue ranges and namespace entries with random values read back,
       fetches just inside and outside every range, completions while their
       tag record is in the write buffer, 16 chained PRP lists above 2^48,
       page-crossing and chained SGL segments, bad descriptors, every
       interval set, then random PRP commands and traffic against the
       reference model
   * - scan_mode
     - the core clocked from ``scan_clk`` with ``test_mode`` set and the reset
       synchronizers bypassed: traffic, a core reset in traffic with headers
       from the first edge after its release, and traffic after it
   * - generation_wrap
     - a list read of a command freed by a bad completion that completes
       only after its match entry has had 1 to 16 new owners, each taking
       the lowest free entry, then the last owner's own list

The testbench prints ``FIGURE record_rate`` (records per core cycle with a
header every cycle), ``FIGURE latency_gen5_cycles`` and
``FIGURE latency_gen4_cycles``. The bench check reports a record rate of 1
and a latency of 6 cycles in both modes. The runs that cover each review
finding are listed in *Woodrush-PSD design review*.

Each counterexample of the protocol models (*Woodrush-PSD model checking*)
was written up as a directed case in ``tests/cases/`` and is a directed part
of one run.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Model case
     - Run
     - Task in the testbench
   * - ``prp_chain_before_page_done``
     - prp
     - ``case_chain_before_page_done``
   * - ``prp_element_reread``
     - prp
     - ``case_element_reread``
   * - ``newest_hit_flops``
     - sgl
     - ``case_newest_hit_flops``
   * - ``insert_port_rule``
     - limits
     - ``case_insert_port_rule``
   * - ``tag_alias_list_fetch``
     - limits
     - ``case_tag_alias_list_fetch``
   * - ``tag_high_untracked_completion``
     - limits
     - ``case_tag_high_untracked``
   * - ``stale_entry_reused_page``
     - limits
     - ``case_stale_entry_reused_page`` (parts A and B)
   * - ``generation_stale_fetch``
     - errors
     - ``case_generation_stale_fetch``

The run ``generation_wrap`` failed on the frozen RTL. With eight and sixteen
new owners the 3-bit generation matched again, the old command's two pages
were attributed to the last owner, and that owner's own list was lost.
Widening the generation would only move the wrap. The RTL now keeps list
records live only until their entry's generation changes (Match array),
which is the one RTL change after the freeze, and the run passes in all 16
owner counts. With the stale check taken out of the chain walker it fails
again. The protocol model has the same live flag and no longer assumes that
a completion returns before its generation wraps (*Woodrush-PSD model
checking*).

The reference model compares a read sampled at edge *h* with each match
entry as the block's span compare sees it: as the entry stood after edge
*h* + 1, before the first change that the model made and the block writes
later, and without an entry renewed at *h* + 2. The flags and the tag record
of the read take the command and generation of that view. Release 2.2's case
``case_flag_names_lookup_view`` (``errors``) reads a list whose entry is
freed at *h* + 2 and taken by a new command at *h* + 3 to *h* + 5; on
release 2.1's RTL it fails at *h* + 3, with the new command in the flag log,
and on 2.2's it passes at all three.

Release 1.0 had a second weakness, which its bench accepted rather than
failed. A stale list beat whose match entry, or its old slot, already
belonged to a command that kept an address still read the next-address
table, and could make that command's waiting address be dropped. A segment
that loops on itself was then walked again at an offset 0x1000 too high.
ECO 1 (release 1.1) reads the table only for a live entry of the beat's
generation (ECO 1, below). Its bench and reference model expect the address
kept and the segment walked once: the every-slot case checks each round's
data-block probe against a fixed hit at offset 0x800 and the sixteen
``SLOT_REUSED`` flags of the round. That bench fails the ``sgl`` run on the
release 1.0 RTL (16 records at offset 0x1800, one a round) and passes all 12
runs on the patched RTL. Every stale beat of the bench has a freed entry;
none has an entry that is valid again with a new generation, and
``generation_wrap`` makes no table reads.

Mutants. The sign-off mutant check caught 29 of 30 mutants over all modules
and 20 of 20 in the control logic, against the specification's 85% and 70%
(sign-off bench, coverage and mutant checks on commit 417e0f7's bench). On
the release RTL (R10) it caught 29 of 30 and 18 of 20. The two control
survivors sat in the tag table's live flags: one inverted bit 1 of tag row
221's match entry where the flag reads its entry's generation change, the
other held bit 1 of row 156's at 1. The ``generation_wrap`` cases had put
their late read only on tags of their own sequence. The run now also waits
a list read at every tag row but the 32 that the case's own fetches use,
through eight owners of the entry, in two cases that cover all 256 rows;
planted in a copy of the RTL, each survivor fails it with eight failures.
The entry of these cases is 0, so a stuck-at-0 of an entry bit is not
caught by them. The survivor of all modules inverts write data bit 62 of interval way 1, bit 6 of the entry's
command slot field (*Woodrush-PSD interface*, Interval table). A lookup reads
the field into its way read registers, but the compare and the newest-hit
select use only the page tag, the DW bounds, the command ID, the queue and the
offset, no other unit reads the ways, and no record carries the slot. No
output can show the mutant, so no test can catch it. The design and the
mutant draw are left as they are.

Own checks. The mode-switch simulation passes in zero delay on the RTL mux and
on the synthesized netlist, and with the SS and FF delays of the sign-off
parasitics on the final routed netlist. The SLVT share check and the
floorplan check pass on the placed runs P7 and P9. The clock tree check
passes in all three modes on R1 with the flow's parasitics. The checks on
the final layout are given under Status. Each own check is also run on a bad
input by ``make own-checks-bad`` and must fail there.

Model checking. Both Murphi models run to their depth bounds with no
violation, and every broken variant gives its counterexample
(*Woodrush-PSD model checking*).

The testbench does not cover these cases:

* refusal of a second access while a mailbox access is pending
* scan shift and capture, which only the scan shift simulation exercises
  (the scan_mode run uses ``scan_clk`` in functional operation only)
* a clock switch with traffic in flight (the switch happens only while idle)
* an SGL segment's second page completing before its first page is done
* PSDT 11, and SGL data blocks that are not DW-aligned
* random SGL traffic (the random runs use SGL segments in fixed patterns
  only)
* a probe exactly at the third-edge insert bound

ECO 1
-----

ECO 1 is the one functional change after release 1.0. It makes release 1.1
on release 1.0's routed database, and leaves the base RTL, bench, scripts
and flow as they are, so that ``make`` still builds release 1.0 exactly.

The change. ``eco/eco1/rtl.patch`` gates the chain walker's table read flag
(``next_read``, stage 3 to 4) with the live entry of the beat's fetch: the
entry's valid flag, its generation against the record's, and the record's
stale flag. The entry index, generation and stale flag come from the tag
record on a first beat and from the stage-4 fetch record on later beats, as
the read's slot does. ``eco/eco1/bench.patch`` changes the reference model
and the every-slot case to match (Verification). ``make eco1-source``
applies both to a copy in ``build/eco1/src``, with a design description
that names the copy, and ``make eco1-bench-unpatched`` shows the patched
bench failing on the unpatched RTL.

The netlist edit. No tool derives a functional patch, so ``eco/eco1/eco.tcl``
builds the gate from the RTL expression. It finds its 81 source registers
by name in the routed database and reads each through its inverted output,
since every flop of the netlist has only that. The 88 cells, all LVT and
named ``eco1_*``, fall in five groups:

.. list-table::
   :header-rows: 1

   * - Group
     - Cells
     - Function
   * - Current fetch
     - 2 INVx1, 8 AO22x1
     - entry, generation and stale flag of the beat's record
   * - Entry decode
     - 4 INVx1, 24 AND2x2
     - one line for each of the 16 entries
   * - Entry read
     - 32 AO22x1, 8 OR4x1, 4 OR2x2
     - valid flag and generation of the decoded entry
   * - Live entry
     - 3 XNOR2x1, 1 INVx1, 1 AND5x1
     - valid, same generation, not stale
   * - Read gate
     - 1 AND2x2
     - the old next state of ``next_read`` and the live entry

The first-beat flag feeds a path with 65 ps of setup slack, so it takes one
new load (an inverter) and the selects are driven from the new cells. The
read gate lies on the table read flag's longest path, which kept 64.7 ps at
global route in the ECO's own run.

The stage. ``make eco1-layout`` runs the script in a flow variant of its
own (``build/eco1/pnr``). It reads release 1.0's final database and
constraints, starts an incremental global route, makes the edits, takes
out the fill, locks every start cell and lets the detailed placer place
only the new cells, destroys the wires of the 82 nets whose pins changed,
ends the incremental global route, checks the new paths at global route,
routes in detail, fills and writes ``6_1_fill.odb``. A repair round runs
only when the read flag misses the flow's 10 ps margins, and may then touch
only the new cells. The flow's final report and GDS merge follow, and
``make eco1-handoff`` builds the views.

The bench of release 1.1. Besides the every-slot case, the patched bench
holds two cases for properties that the mutant check of the ECO's first
sign-off run (R12) showed untested. ``case_kept_address_every_slot`` opens
the ``limits`` run: for each of the 256 slots an old command walks a list,
and the slot's next owner reaches the rewritten old list from its own list
and must walk it at its own offsets, with no flag. ``case_live_rows`` ends
``generation_wrap``: one PRP command's 256-element list is read one element
at a time with every value of tag bits 7:0, and each completion, 4 to 11
edges after its read, must be walked. The workload run is unchanged, so the
bench's recorded cycle count stays 11,672.

Mutants of release 1.1. R12 drew 30 mutants over all modules and 21 in the
control logic from the patched RTL, and caught 28 and 18 (limits 85% and
70%). Three survived. Write data bit 62 of interval way 1 is the
unobservable field of release 1.0 (Verification, Mutants). Tag row 90's
live flag cleared at every edge is caught by ``case_live_rows`` and, through
its fresh tags, by ``limits``, and the same fault planted on rows 0 and 255
fails as well. The third holds slot 156's kept address through a new
command. No passing test can see it: the kept address is read only for a
beat whose entry is live, the old command's entries are freed at the edge
that the new command takes the slot, and the new command's own list
pointer writes the slot's address before any of its beats can read it. The
one window is the race below, where the RTL itself fails.

A listed miss. ``make eco1-known-misses`` runs ``slot_race``, a bench run
outside the passing set, which fails on the RTL of both releases. When a
new command takes a slot one to three edges behind an old command's list
beat that holds a chain pointer, the beat is walked before the free and the
chain pointer's next-page entry is taken after it. That entry escapes the
rule that a new command frees every entry of its slot. With a gap of one
edge the beat is not walked at all; with two or three the leaked entry is
later walked with the new owner's context and gives the old command hits
at offsets 0x2000 and 0x3000 where misses are due. A gap of four passes.
Five records fail in all. ECO 2 fixes it in release 1.2.

Sign-off. ``signoff/woodrush_psd_eco1.toml`` includes the same limits and
design settings as release 1.0 (``signoff/woodrush_psd_block.toml``), takes
the design and bench from the patched copy and its synthesis as the
reference of the equivalence checks, and freezes ports, pins, pin order,
outline, clock tree and placement against release 1.0's routed DEF. Its
goals bound the change: at most 176 cells added (twice the plan's 88), no
cell moved, removed or resized, and at most 200 nets rerouted (the 170 that
the edit explains, and the neighbours that the detailed router moves).

ECO 2
-----

ECO 2 makes release 1.2 on release 1.1's routed database, the ECO 1 layout.
It closes the slot race that both earlier releases carry and makes a walked
segment all-or-nothing where its second page finds no free entry. The base
RTL, ECO 1 and their builds stay as they are: ``make eco2-source`` applies
``eco/eco2/rtl.patch`` and ``eco/eco2/bench.patch`` on top of ECO 1's
patched copy, in ``build/eco2/src``.

Cause. A list beat sampled at edge *e* is walked at stage 5 against its
entry as it stands after edge *e* + 4, and its stage-6 result is written at
*e* + 6: the next page's entry of a chain pointer, the new span and
successor of a Segment descriptor, and the slot's kept address. A new
command's SQ beat sampled at *e* + *d* frees the slot's entries at its
stage 3, at edge *e* + *d* + 3. With *d* = 1 the free comes at *e* + 4,
before the walk, and the beat finds its entry gone. With *d* = 2 the free
comes at *e* + 5, between the walk and its result, and the next page's
entry written at *e* + 6 was never in the freed set. With *d* = 3 the free
and that write share edge *e* + 6, and the write wins, since the free mask
holds only entries valid before the edge and a new entry takes the valid
flag over a free. From *d* = 4 the entry is valid when the free comes. The
outcome of release 1.2 keeps the order of the stages: a beat walked before
the free is the old command's, and what its walk gives after the free is
freed (*Woodrush-PSD interface*, Commands).

The change. Entries taken, or given a new span, at an edge are freed at the
next edge when the write buffer's slot (every entry taken at an edge comes
with an address write of its slot at that edge) equals the slot that a new
command took one or two edges before, or when that edge refused a segment's
second page (the only ``ARRAY_FULL`` that can come with a renewed entry).
The free has priority over a new allocation, which cannot fall on an entry
taken at the edge before. The tag table's registered advance mask, the
extractor's stage-4 and stage-5 slot registers, the write buffer's slot and
the ``ARRAY_FULL`` event register are all flops already, so the change adds
no register and no clock sink.

Gate plan. We wrote the first plan before any edit: gate every stage-6
action with the walked entry's valid flag (a 16-way read of the valid flags
by the stage-6 entry index, two OR gates on the stage-6 valid and
chain-pointer flags) and free at the next edge only for *d* = 3, in 56
cells. Its layout (E2, first attempt) met hold but missed setup by 252 ps
at global route: the read put six levels ahead of the walk result's loads,
whose paths had about 220 ps. The second plan moves *d* = 2 into the late
free as well, which adds nothing to the walker's paths, in 38 cells:

.. list-table::
   :header-rows: 1

   * - Group
     - Cells
     - Function
   * - Taken slot compare
     - 16 XOR2x1, 4 OR4x1
     - write buffer slot against the stage-4 and stage-5 taken slots
   * - Late free
     - 2 OA31x2
     - kept unless ``ARRAY_FULL`` or a new command of the same slot
   * - Valid flags
     - 16 OA21x2
     - each entry's next valid flag, cleared where its advance flag is set
       and the late free applies

With the second plan the old command's kept address of *d* = 2 is written
one edge after the take. Only a beat of a live entry reads the table, and
the slot's live entries are then the new command's, whose list pointer
rewrites the address first, so no output shows it.

The stage. ``eco/start.tcl`` and ``eco/finish.tcl`` hold the parts that
both ECOs share, and each ECO's ``eco.tcl`` its edits and the pins its
timing check reads. ECO 1 rebuilt with the shared scripts gives release
1.1's database, DEF, netlist and parasitics byte for byte (its GDS differs
only in the time stamps of the GDS headers). ``make eco2-layout`` reads
release 1.1's final database, adds the 38 cells, places them between the
locked start cells (largest move 1.6 um), destroys the wires of the 59 nets
whose pins changed (43 register outputs and the 16 old inputs of the valid
flags), and checks the new paths at global route: setup +47.5 ps and hold
+29.3 ps at the 16 valid flags, so no repair round ran. The detailed router
ended with no violation. Compared with release 1.1's DEF, 100 nets are
rerouted: the 38 new ones, the 59 with new pins and 3 neighbours.

The bench of release 1.2. ``eco/eco2/bench.patch`` moves the reference
model to the outcome of 1.2. A new command's take undoes what a walk of
the old command did in the two edges before it: the whole walk of a beat
sampled one edge ahead, and only the walk result (entries taken, spans,
kept addresses and their flags) of a beat sampled two edges ahead. An
entry that a walk result takes at the take's own edge is freed one edge
later. A walked Segment descriptor moves its own entry onto the next
segment, and a refused second page frees it one edge after the move. A
PRP beat dropped for ``QUEUE_FULL`` frees only its own entry (the model of
1.1 freed every entry of the command, where the RTL and this specification
free the beat's entry and a segment's second page). The slot race cases,
for a chain pointer (``case_slot_taken_behind_list_beat``) and for a
Segment descriptor whose next segment crosses its page
(``case_slot_taken_behind_segment_beat``), each at gaps of one to four
edges, open the ``limits`` run, because the sign-off set allows twelve
runs; the run ``slot_race`` gives them alone. On release 1.1's RTL they
fail with 12 failures at gaps 2 and 3 (hits of the old command at offsets
0x2000 and 0x3000, an entry still in use after the take, and an
``OUT_OF_ORDER`` flag from the leaked segment entry), and ``make
eco2-bench-unpatched`` repeats that on every CI run. Two more cases stand
in ``limits``. ``case_segment_second_page_refused`` fills the array so that
a walked Last Segment descriptor's crossing next segment finds no entry for
its second page; neither page may be tracked, and release 1.1's RTL fails
it with hits at both descriptors of the first page. ``case_chain_kept_after_queue_full``
walks a PRP page's chain-pointer beat, then fills the queue under a header
in every cycle so that the page's first beats are dropped for
``QUEUE_FULL``; the next page must stay tracked. It passes on both RTLs and
fails with the model of release 1.1. All twelve runs pass on release 1.2
in Verilator and in the simulator, and the workload run is unchanged
(11,672 cycles).

After release 1.2 (on main after 8aae26c) the bench adds two cases, run so
far only by ``make eco2-bench`` (the design and bench checks), not by a
full sign-off run. ``case_old_generation_record`` (``sgl``) drives ECO 1's
generation compare: a read of a segment sampled three edges after the beat
that moves its entry gets the old generation, and the tag table stores it
live because its live flag lags by an edge. Its completion comes with two
other commands' list pointers due at the next two edges, so only the
compare keeps the beat off the next-address table and the waiting command
walks its looping segment once. With the compare taken out of the RTL,
``sgl`` fails (offset 0x1FFC where 0xFFC is due). The model's drop for
``BAD_COMPLETION`` and ``OUT_OF_ORDER`` now frees the beat's entry and its
segment's second page, as the RTL and this specification do, not every
entry of the command; ``case_bad_completion_keeps_next_page`` (``errors``)
fails with the old model.

Differences between the model and the RTL still known, none exercised by a
passing case: a read of the old command's next page sampled exactly at the
fifth edge after the beat (gaps 2 to 4) is a list fetch in the RTL, and
with an aliasing tag the RTL counts ``TAG_ALIAS`` where the model, which
frees the old entries three edges earlier, predicts nothing; a
``QUEUE_FULL`` drop of an SGL beat that holds a Segment descriptor (the RTL
still moves the entry); and segment lengths of 1 to 15 bytes (the model
flags ``BAD_DESCRIPTOR``, the RTL only length 0).

Slot 156's kept address. The mutant of R12's draw that held slot 156's
kept address through a new command is still unobservable in release 1.2.
The old command's late address write of *d* = 3 falls on the take's own
edge, and the take's clear wins. That of *d* = 2 comes one edge after the
take, and with or without the mutant the slot then keeps an address that
only a beat of a live entry can read. The slot's live entries are then the
new command's, and its own list pointer writes the slot's address before
any of its beats can read it.

Sign-off. ``signoff/woodrush_psd_eco2.toml`` includes the shared design
settings and locked limits, takes the design and bench from the ECO 2 copy
and its synthesis as the reference of equiv and rtl, and freezes ports,
pins, pin order, outline, clock tree and placement against release 1.1's
routed DEF with no except. Its goals: at most 76 cells added (twice the
plan's 38), none moved, removed or resized, and at most 120 nets rerouted
(the 97 that the edit explains and the router's neighbours).

Status
------

Release 2.2 is the mainline of ``rtl/``: release 2.1's block with one mend
(*Woodrush-PSD interface*, Errata of releases 1.0 to 2.1), laid out anew
inside release 1.2's outline, pins and macro places. Its release commit is
c6a5e7b. R27 ran ``make signoff`` with ``--record`` from a clean checkout of
f6ac374 in an empty environment and its sign-off run ended in SIGNOFF PASS
with 30 checks passed, lock 3 of 3; the own checks that read FLOW_HOME
could not run there, which d7c3f15 mends. R28 ran ``make signoff`` with
``--release`` from a clean checkout of c6a5e7b: SIGNOFF PASS with 31 checks passed, lock
3 of 3 and record 20 of 20; every own check passed except the floorplan
check's utilization (Open below), so make's exit was 2 after 83 minutes,
with 13.6 GiB of the machine free at the peak (*Runs*, record
of release 2.2). Releases 1.0 (89f39cc), 1.1 (8215a27), 1.2 (8aae26c), 2.0
(407dd83) and 2.1 (8b5f2e0) stay as they were signed off and rebuild from
their commits (``make release-build``).

On the release 2.2 layout (U3, and R26, R27 and R28 byte for byte the
same):

* setup +56.6 ps (gen5 SS), +108.1 ps in shift at SS, hold +7.3 ps (FF);
  SRAM input hold +18.3 ps at FF and +81.8 ps at SS in every mode;
* the mode switch with the SS and FF delays of the 2.2 netlist makes no
  pulse shorter than the steady Gen5 pulse (502.812 ps high, 497.188 ps
  low at SS);
* power 56.9 mW on the workload, of which cells and clock take 14.18 mW
  (Power and clock gating);
* core_clk insertion 334.6 ps (gen5) and 334.0 ps (gen4) at SS against
  350 ps, skew 67.7, 68.1 and 67.2 ps (gen5, gen4, shift) against 80 ps;
* utilization 57.2% at the floorplan, 59.0% after placement and 63.6%
  after routing; SLVT 10.85%; 58 spare groups, 1.01% of the cells;
* static drop 2.00% (VDD) and 1.32% (VSS), no DRC marker on the deck's 110
  windows, mutants 28 of 30 (all draw) and 20 of 20 (control draw) in R27.

Open:

* Our floorplan check's bound of 62% utilization after routing, six points
  over the 55.9% at which release 2.0's RTL starts the floorplan. The
  release 2.2 RTL starts it at 57.2% and its routed layout is at 63.6%
  (U3), with no route violation. Release 2.1's mends added about 1.7
  points, which three layouts did not recover (U1 64.3%, U2 63.5%, U3
  63.6%).
* Our own skew target of 60 ps: 67.7, 68.1 and 67.2 ps in R28, inside the
  specification's 80 ps; release 2.1's layout met it (56.6 ps) and release
  2.0's missed it (65.1 ps). Release 2.2's clock tree was not tried
  again.
* Our own insertion target of 330 ps: 334.6 ps (gen5) and 334.0 ps (gen4)
  at SS, inside the specification's 350 ps; it was missed by three layouts
  of release 2.0 as well.
* Three model-against-RTL differences that no case exercises (ECO 2).

Known weaknesses:

* With a gap of two or three edges the old command's next-page entry
  stands for one edge before the late free, and with two the old kept
  address is written after the take (ECO 2). No output shows either.
* The steady Gen5 low phase at the mux output is about 3 ps under 500 ps at
  SS (Clocks and modes, Mode switch); no switch makes a shorter pulse.
* Mutants that no passing test sees: write data bit 62 of interval way 1
  (no output reads it), the kept address of a slot held through a new
  command (ECO 2), and in the draws of R24 and R27 the address-valid gate
  enable of the list tracker held open (power only) or without its reset
  and context-write term (the kept-address fault in every slot). *Runs*,
  sign-off of release 2.0, gives the reasons.
* The record egress's first side stage loads every cycle, since no lookup
  valid reaches it.
* The protocol model reaches the generation wrap only at a depth bound of
  16 (``make -C model deep``, about 1,000 s), which is not part of CI.
* The reference model accepts either outcome for the loss of a list fetch
  whose entry has been freed, renewed or made stale, so no case holds the
  RTL to the rule that such a loss is neither flagged nor counted.
* The reference model's lookup view takes each entry as it was before the
  first change that the model made and the block writes after the compare,
  which is the block's view only when the model makes an entry's changes
  in the order the block writes them; the model does not check that order.

Revision notes
--------------

The design as built differs from the plan in these points.

* ``MATCH_ENTRIES`` is 16, not 24. The first full synthesis gave about 103,000
  cells against the planned 55,000, with the list tracker at 77,600 (insert
  queue 37,500, match array 13,200 at about 550 cells an entry, chain walker
  11,100). Sixteen entries, the low end of the accepted range, come nearest
  the planned size.
* The planned size is replaced by the synthesized one (Size). The netlist of
  the current RTL has 102,227 cells, about 2% over the specification's
  figure of 100,000 and within the 1.5 times that the size check allows. The outline is derived
  from it and is 196.452 x 255.42 um of core.
* The scan has 36 chains instead of 32. With 31,833 scanned core flops, 31
  core chains would hold about 1,027 flops each, over the limit of 1,000.
* The lookup keeps six stages, but the offset add leaves the compare stage and
  is split over edges 5 and 6, the insert candidates come from a window
  register, and each set stores its next way. The first full synthesis had
  register-to-register paths of about 1,280 ps, and these changes, with
  counters split into carried 16-bit halves, brought them under 940 ps.
* The reset synchronizer's test bypass is placed as cells, so that synthesis
  cannot add a consensus term that keeps a path from the reset pin into every
  functional reset.
* The M8 straps lie over the macros only, where the plan had them over the
  whole block. Over the rows an M8 strap cuts off the other net's rails
  beneath it.
* A walked PRP chain pointer takes a second match entry at once, and a list
  fetch refused for ``TAG_ALIAS`` or ``BUFFER_FULL`` flags its command. The
  protocol models showed that the earlier rules lost list elements with no
  flag (*Woodrush-PSD model checking*, section Findings and decisions).
* The clock insertion estimate, the IR drop estimate and the SLVT share are
  derived again for the larger outline and the synthesized cell count.
