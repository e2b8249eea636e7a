Woodrush-PSD interface
======================

Woodrush-PSD sees the device side of one snooped PCIe link. It takes the
device's memory requests and the completions returned to the device from the
capture front end on its west edge, and gives one attribution record for every
request header to the trace memory writer on its east edge. A byte ring on the
north edge reaches its registers. This note gives what is seen at the ports and
in the registers, exactly enough to build a testbench and a reference model
from it.

The note describes the RTL in ``rtl/``, which is release 2.2's. It behaves as
release 1.2 does at every port, since ECO 1 and ECO 2 are part of it, except
where the errata of release 2.0 and of releases 1.0 to 2.1 below say
otherwise, so the outcomes given for release 1.2 hold for release 2.2 in
every other case.
The errata of the earlier releases stay for their users.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Notes
   * - ``cap_g5_clk``
     - in
     - capture PLL, 1.0 GHz in Gen5 captures
   * - ``cap_g4_clk``
     - in
     - capture PLL, 500 MHz in Gen4 captures
   * - ``ring_clk``
     - in
     - 100 MHz, asynchronous to the others
   * - ``scan_clk``
     - in
     - 100 MHz tester clock
   * - ``core_rst_n``
     - in
     - core reset, active low, asynchronous assertion
   * - ``ring_rst_n``
     - in
     - ring reset, active low, asynchronous assertion
   * - ``test_mode``
     - in
     - 1 selects ``scan_clk`` for the core and bypasses the reset synchronizers
   * - ``scan_enable``
     - in
     - shift enable of the scan chains
   * - ``scan_in[35:0]``, ``scan_out[35:0]``
     - in, out
     - chains 0 to 34 on ``core_clk``, chain 35 on ``ring_clk``; ``scan_out``
       is 0 while ``scan_enable`` is 0

Both capture clocks run whenever the block is powered. ``core_clk`` is made
inside the block by a glitch-free mux of the two capture clocks, selected by
the ``CLOCK_SELECT`` ring register, and then by a test mux that passes
``scan_clk`` while ``test_mode`` is 1. Every west and east port is timed by
``core_clk``; the front end launches on the same capture PLL.

Modes:

* ``gen5``: ``CLOCK_SELECT`` = 0, ``test_mode`` = 0, ``core_clk`` = 1.0 GHz.
* ``gen4``: ``CLOCK_SELECT`` = 1, ``test_mode`` = 0, ``core_clk`` = 500 MHz.
* ``shift``: ``test_mode`` = 1, ``scan_enable`` = 1, ``core_clk`` follows
  ``scan_clk``.

Reset release. Each reset is released through a two-flop synchronizer in its
own domain. ``req_valid`` and ``cpl_valid`` are ignored at the first two
``core_clk`` rising edges that sample ``core_rst_n`` high, and are sampled from
the third such edge on. A header sampled at that third edge gets its record.
The ring ports follow the same rule on ``ring_clk``.

.. list-table::
   :header-rows: 1

   * - Event
     - Outcome
   * - ``core_rst_n`` low alone
     - every valid flop, queue, match entry, tag record, pipeline stage,
       counter, flag log entry and core register returns to its reset value.
       Records in the pipeline are lost and no record leaves until a header is
       sampled after the release. ``CLOCK_SELECT`` and the clock mux keep
       their branch.
   * - ``ring_rst_n`` low alone
     - the ring node restarts: a packet in progress is lost and its response
       is not sent. ``core_clk``, ``CLOCK_SELECT`` and the core's registers are
       unchanged. A register access already handed to the core completes
       there; its response is not sent.
   * - both low together (power-on)
     - as both of the above, and ``CLOCK_SELECT`` returns to 0 (Gen5). An
       access waiting in the mailbox is dropped, not carried out. Both
       happen whenever the ring node sees both resets low together, however
       briefly, and both must be low together for at least three
       ``ring_clk`` edges to make sure that it does.
   * - ``CLOCK_SELECT`` written
     - the core clock moves to the other capture clock within a few cycles of
       both clocks, with no ``core_clk`` pulse shorter than 500 ps. The
       register is written only while the west ports are idle; a header or
       completion beat during the switch has no defined outcome.

Request stream (west)
---------------------

``req_valid``, ``req_header[127:0]`` and ``req_timestamp[63:0]`` are sampled at
each ``core_clk`` rising edge. There is no ready signal: every header with
``req_valid`` high is taken, one per cycle at most. The front end sends only
the device's own memory requests (MRd and MWr, three or four DW headers).

Header packing, for both streams: DW *i* of the TLP header is
``header[32*i+31:32*i]``, and each DW keeps the bit numbering of the PCIe base
specification (the first byte of the DW in bits 31:24).

.. list-table:: Request header fields
   :header-rows: 1

   * - Field
     - Bits
     - Use
   * - Fmt
     - DW0[31:29]
     - Fmt[1] = 1 marks a write (MWr), Fmt[0] = 1 a four-DW header
   * - Type
     - DW0[28:24]
     - not checked
   * - T9, T8
     - DW0[23], DW0[19]
     - tag bits 9 and 8
   * - Length
     - DW0[9:0]
     - payload or request length in DW, 0 means 1024
   * - Tag
     - DW1[15:8]
     - tag bits 7:0
   * - Address
     - DW2[31:2] (3 DW) or DW2, DW3[31:2] (4 DW)
     - DW address; address bits 63:32 are 0 for a three-DW header

The request's byte range is ``[A, A + 4*Length)``, A being the DW address. A
request never crosses a 4 KiB page. The byte enables are not used: every
figure below is in DW.

Completion stream (west)
------------------------

``cpl_valid``, ``cpl_start``, ``cpl_end``, ``cpl_header[127:0]`` and
``cpl_payload[511:0]`` are sampled at each ``core_clk`` rising edge. A
completion comes as one or more beats with ``cpl_valid`` high. Its first beat
has ``cpl_start`` and carries the header; its last beat has ``cpl_end``; a
one-beat completion has both. Beats of one completion may have idle cycles
between them, but completions never interleave. A completion without data
(Cpl) is one beat whose payload is ignored. ``cpl_header`` is read only with
``cpl_start``.

Payload byte *i* of a beat is ``cpl_payload[8*i+7:8*i]``. Beat *k* carries
bytes 64 *k* to 64 *k* + 63 of the completion's data, so the completion's first
data byte is always in lane 0. Multi-byte fields in the data (NVMe commands,
PRP entries, SGL descriptors) are little-endian, so PRP entry *j* of a beat is
``cpl_payload[64*j+63:64*j]`` and SGL descriptor *d* is
``cpl_payload[128*d+127:128*d]``.

.. list-table:: Completion header fields
   :header-rows: 1

   * - Field
     - Bits
     - Use
   * - Fmt
     - DW0[31:29]
     - 010 for CplD; any other value carries no data
   * - T9, T8
     - DW0[23], DW0[19]
     - tag bits 9 and 8
   * - EP
     - DW0[14]
     - poisoned
   * - Length
     - DW0[9:0]
     - payload length in DW, 0 means 1024
   * - Status
     - DW1[15:13]
     - 000 is Successful Completion
   * - Byte Count
     - DW1[11:0]
     - bytes left in the request, this completion included; 0 means 4096
   * - Tag
     - DW2[15:8]
     - tag bits 7:0
   * - Lower Address
     - DW2[6:0]
     - address bits 6:0 of the first data byte

A completion ends its request when its status is not Successful, or when its
Byte Count equals 4 x Length.

Record stream (east)
--------------------

Every header sampled on the request stream gives exactly one record on
``rec_valid`` and ``rec_data[127:0]``, in the order of the headers. The record
of a header sampled at edge 0 is driven from the port register loaded at edge
6, in Gen5 and in Gen4 alike (latency L = 6 ``core_clk`` cycles). There is no
ready signal. ``rec_data`` is 0 while ``rec_valid`` is low.

.. list-table:: Attribution record
   :header-rows: 1

   * - Bits
     - Field
     - Hit
     - Miss
   * - 127:96
     - offset
     - byte offset of the request's first DW in the command's data
     - 0
   * - 95:86
     - length
     - the header's Length field
     - the same
   * - 85
     - write
     - Fmt[1] of the header
     - the same
   * - 84
     - hit
     - 1
     - 0
   * - 83:80
     - queue
     - submission queue range of the command
     - 0
   * - 79:64
     - command ID
     - CID of the command
     - 0
   * - 63:0
     - timestamp
     - ``req_timestamp`` sampled with the header
     - the same

A request hits when an interval entry holds its page and its first DW lies
within the entry's DW bounds. The offset is then the entry's offset plus 4 x
(address DW within the page - the entry's start DW), modulo 2^32.

Interval table
--------------

The table has 256 sets of four ways. A page frame F (address bits 63:12) has
set index F[7:0] XOR F[15:8] and page tag F[51:8].

.. list-table:: Interval entry
   :header-rows: 1

   * - Bits
     - Field
   * - 127:84
     - page tag
   * - 83:68
     - command ID
   * - 67:64
     - queue
   * - 63:56
     - command slot
   * - 55:24
     - offset: the command's byte offset at the start DW
   * - 23:14
     - start DW within the page
   * - 13:4
     - end DW within the page, inclusive
   * - 3:0
     - reserved, 0

Inserts. Every page insert writes one entry, with no read. Its way is
(P + S[1:0]) mod 4, P being the set's replacement pointer and S the set index,
and P then advances by one. After a core reset every entry is invalid and
every pointer is 0. An entry is never invalidated except by a core reset, and
stays until an insert replaces it. Inserts are written in the order in which their elements
arrived (chain-fetch order), and pages of one element in address order.

Lookups. A lookup reads all four ways of its set. Where several valid ways hit,
the one written last wins: with P the pointer value at the lookup, the ways
are ranked newest first as (P - 1 + S[1:0]), (P - 2 + S[1:0]) and so on, mod 4.

Ordering point. A lookup sees exactly the inserts accepted at or before the
edge that sampled its header. Inserts are accepted only at the edge that ends
a cycle whose request port register holds no header, up to four at one edge,
in queue order while their ways differ. Two bounds let a testbench tell which
inserts a lookup must see:

* an insert is never accepted before the third ``core_clk`` edge after the
  edge that sampled the completion beat holding its element;
* an element is in the insert queue by the eighth edge after that beat; from
  then on, in every cycle whose request port register holds no header, the
  head of the queue has at least one page accepted.

A lookup that falls between the bounds may see the insert or not.

Command tracking
----------------

Configuration. Software sets up to 16 submission-queue ranges (base address,
64-byte aligned, and number of entries), a 16-entry namespace table (NSID and
LBA size as a power of two) with a default LBA size, and sets ``CONTROL``
enable. Enable gates only the detection of SQ fetches.

Submission-queue fetches. A device read (MRd) whose first byte lies in range
*q* (base <= A < base + 64 x entries) is an SQ fetch of queue *q*, when enable
is set. A range must end at or below 2^64. Where ranges overlap, the lowest *q* wins, and an SQ fetch is never
also taken as a list fetch. A beat of its completions holds one command when
the completion's Lower Address bits 5:0 are 0 and all 64 bytes of the beat lie
within the completion's data. Any other beat is counted (``SQ_PARTIAL``) and
skipped. A completion of an SQ fetch that is not Successful, is poisoned or
carries no data is skipped without a count or flag, because it names no
command.

Commands. Only opcodes 01h (Write) and 02h (Read) are tracked; others are
counted (``UNTRACKED_OPCODE``). A tracked command takes the next command slot
round-robin (256 slots, starting at 0 after a core reset) and its fields are:
CID (DW0[31:16]), PSDT (DW0[15:14]), NSID (DW1), PRP1 (DW7:DW6), PRP2
(DW9:DW8) or SGL1 (DW9:DW6), and NLB (DW12[15:0]). Its data length is
((NLB + 1) << shift) mod 2^32, where shift is the LBA size of the first valid
namespace entry whose NSID matches, else the default. If the slot still holds
a list that a match entry tracks, that entry is freed and the old command is
flagged (``SLOT_REUSED``).

Slot taken behind a list beat. The old command's entries are freed at the
third ``core_clk`` edge after the edge that sampled the new command's SQ
beat. A list beat is walked against its entry as that entry stands after
the fourth edge from its own sampling, and what the walk gives (a next
page's entry, a new span or successor, a kept address) is written at the
sixth. Where the new command's SQ beat is sampled *d* edges after an old
command's list beat, release 1.2 gives:

.. list-table::
   :header-rows: 1

   * - *d*
     - The old command's beat
     - What its walk gives
   * - 0 or less
     - not walked (the SQ beat came first, or the completion port carries
       one beat an edge)
     - nothing
   * - 1
     - not walked: its entry is freed before the walk, so its data elements
       are not inserted
     - nothing
   * - 2
     - walked, its data elements are inserted for the old command
     - a next page's entry is taken at the sixth edge and freed at the
       seventh; a Segment descriptor's new span is freed at the seventh
       edge; the kept address is written at the sixth edge
   * - 3
     - walked, its data elements are inserted for the old command
     - a next page's entry is taken at the sixth edge and freed at the
       seventh; a Segment descriptor's new span is freed at the seventh
       edge; the new command's take clears the kept address at that same
       edge
   * - 4 or more
     - walked, its data elements are inserted for the old command
     - freed with the old command's other entries

The old command is flagged (``SLOT_REUSED``) once in each case where it
still held an entry. A next page's entry that stands for the one edge after
the sixth can be met only by a read whose header is sampled exactly at the
fifth edge after the beat. Such a read is a list fetch of that entry, and
its completion is ignored because the entry has been freed. No read meets a
Segment descriptor's new span, because a read sampled at the fifth edge is
not a list fetch of it. The kept address of
*d* = 2 is never read: only a beat of a live entry reads the table, and the
slot's live entries are then the new command's, whose own list pointer
writes the slot's address three edges after the take, before any of its
beats.

PRP commands (PSDT = 00). With o the page offset of PRP1 and n the length:

* PRP1's page is inserted: start DW o/4, end DW min(1023, (o + n - 1)/4),
  offset 0.
* If n > 4096 - o and n <= 8192 - o, PRP2 is a data page: inserted with
  start DW 0, end DW (n - (4096 - o) - 1)/4, offset 4096 - o.
* If n > 8192 - o, PRP2 points to a PRP list of (n + o - 1) >> 12 page
  entries. Its first list page's bytes run from PRP2 bits 11:3 for that many
  entries, up to qword 511 at most.

PRP1 bits 1:0, list pointer bits 2:0 and list entry bits 11:0 are ignored.

A PRP list holds one entry for each remaining page. Page entry *j* of the list
(counting from 0 at its first entry, across chained list pages, with chain
pointers not counted) maps offset (4096 - o) + 4096 *j*; the last page's end
DW follows from n, every other page ends at DW 1023 and starts at
DW 0. The last entry of a list page (byte offset 0xFF8) points to the next list
page only when more than one page is still to be mapped at that entry;
otherwise it is a data page like the others.

SGL commands (PSDT = 01 or 10; 11 is treated as SGL). SGL1 is a 16-byte
descriptor: address bytes 0 to 7, length bytes 8 to 11, identifier byte 15
(type in bits 7:4). Types:

.. list-table::
   :header-rows: 1

   * - Type
     - Meaning
     - Outcome
   * - 0
     - Data Block
     - its bytes are inserted page by page, each page with its DW bounds and
       the command offset of its first DW; the running offset grows by the
       length. For a block that starts inside a DW, the first page's offset
       is that of the start DW's first byte, the running offset less address
       bits 1:0. A block of length 0 inserts nothing.
   * - 1
     - Bit Bucket
     - nothing inserted; the running offset grows by the length
   * - 2, 3
     - Segment, Last Segment
     - the address and length give the next segment, a list of descriptors
   * - other
     -
     - ``BAD_DESCRIPTOR``: the rest of the command is not tracked and the
       command is flagged. The descriptors before it are still walked.

A Segment or Last Segment descriptor ends its segment and starts the next one.
A segment address that is not 16-byte aligned, or a segment length of 0, is
flagged (``BAD_DESCRIPTOR``) and frees the match entry. A length that is not
a multiple of 16 is not flagged. Only whole descriptors are walked, so a
segment that ends inside a descriptor keeps its entry until its slot is
taken again.

Lists and the match array. A PRP list or SGL segment pointer takes a free match
entry (the lowest free one) covering the list's bytes within its page: from the
pointer to the end of the list or of the page, whichever comes first. An
allocation takes only an entry freed at an earlier edge, except the entry
that a chain pointer's own beat completes. A read of a command's list is a
list fetch when its header is sampled at the fifth ``core_clk`` edge after
the edge that sampled the SQ beat holding the command, or later. An SGL
segment that runs past its page takes a second entry for the next page; its
walk starts when the first entry's walk is done and continues its running
offset. A segment that would need a third entry is tracked for two pages and
flagged (``LONG_SEGMENT``). With no free entry the list is not tracked and the
command is flagged (``ARRAY_FULL``). An SGL1 segment that crosses its page
needs two free entries. A walked Segment descriptor moves its own entry on to
the next segment, so only a next segment that crosses a page needs a free
entry. Without one, neither page of the next segment is tracked: the command
is flagged (``ARRAY_FULL``) and its entry is freed at the edge after the one
that moved it. The block has 16 match entries.

A walked PRP chain pointer takes a second entry (the lowest free one) for the
next list page at once, even while the rest of its own page is still to be
walked. The new entry covers the page entries still to be mapped at the chain
pointer, from the pointer up to qword 511 at most, and continues their count
*j*. The first entry is freed when its own page is done, and an entry that the
chain pointer's beat completes counts as free for the new one. With no free
entry the next page is not tracked and the command is flagged (``ARRAY_FULL``).
A read of the next page is a list fetch of the new entry when its header is
sampled at the fifth ``core_clk`` edge after the edge that sampled the beat
holding the chain pointer, or later. A read sampled earlier is not tracked.

Repeated chain elements. Every command slot keeps the address of the list page
or segment that its entries were given last. This is the PRP2 or SGL1 list
pointer when it takes an entry, and then each walked chain pointer or Segment
or Last Segment descriptor that takes one. A walked chain pointer or segment
descriptor whose address (bits 63:3) equals the one kept for its slot points
to a list that is already tracked, so it takes no entry and nothing is
flagged. Such a segment descriptor also frees its own entry, as the end of a
segment does. A new command in the slot clears the kept address, and a
chain pointer that takes no entry leaves it unchanged.

The addresses are held in a single-port SRAM. A list completion beat that
holds qword 511 of its page (PRP) or a segment descriptor (SGL) reads it in the
cycle after the third edge from the beat, when three conditions hold at that
edge. The beat's match entry is valid and has the generation of the beat's tag
record, and the record is not stale (its entry has kept that generation since
the fetch). The entry's slot has a kept address. That address is not the one
waiting in the write buffer. Any other beat leaves the port to the waiting
write. A new address enters a one-word write buffer at the sixth edge after its
beat and is written in the first cycle after that without a read. When another
slot's address enters while it still waits, the waiting address is dropped and
its slot takes its next chain element as new.

A beat of a freed or re-owned entry therefore never reads the table, so it
cannot make a live command's waiting address be dropped, and a segment that
loops on itself is found as repeated and walked once. The entry condition is
new in release 1.1; release 1.0 behaves differently (Errata of release 1.0,
below).

List fetches. A device read (MRd) whose byte range overlaps an entry's bytes is
a list fetch of that entry. If it overlaps two or more entries, the
lowest-numbered entry is taken and the commands of the lowest two entries are flagged
(``DOUBLE_HIT``). An SQ fetch never flags a double hit. A read is compared
with the entries as the first ``core_clk`` edge after its header leaves them:
an entry freed at the second edge is still overlapped, and one taken or given
a new span at the second edge is not. The flags of the read name the commands
of the entries so compared, also when a new command takes an entry at the
third edge.

Tags. A tracked fetch records its 10-bit tag. Every device read, tracked or
not, ends a recorded fetch with the same 10-bit tag, which is then flagged
(``LOST_FETCH``). A lost list fetch keeps its match entry, and a lost SQ fetch
is flagged with its queue and CID 0. A tracked fetch whose tag bits 7:0 are
recorded for a fetch with other tag bits 9:8 is not recorded (``TAG_ALIAS``).
The tag record has a four-deep write buffer, and a tracked fetch that finds all
four places in use in its cycle is not recorded either (``BUFFER_FULL``). The
buffer drains one record a cycle into the tag SRAM, in each cycle in which
the SRAM is not read for a completion's first beat. Such
a list fetch loses its elements, so the command of the entry it takes is
flagged, after the ``DOUBLE_HIT`` flags of the same read. Such an SQ fetch
names no command and is counted only. The loss of a list fetch whose entry
has been freed or given a new span since the fetch, at the loss's edge or
before, is neither flagged nor counted. A read acts on the tag records at
the fourth ``core_clk`` edge after its header is sampled, and a completion at
the edge after its first beat is sampled. A read therefore sees the records
as the completions sampled up to two edges after it leave them. A completion
sampled three edges after the read is still matched to the old record, and
the read then also ends that record (``LOST_FETCH``) or is refused against
it (``TAG_ALIAS``). A new record wins over a completion clearing the old one
at the same edge.
Completions with an unrecorded tag are ignored. A completion is matched to
the record of its read only when its first beat is sampled at the fourth
``core_clk`` edge after the edge that sampled the read's header, or later. An
earlier completion has no defined outcome.

Walking a list fetch. A completion is checked on its first beat, and finds its
first byte as the read's end less its Byte Count. Its data length is the
smaller of its Byte Count and 4 x Length. It ends its fetch as a drop, freeing
the match entry and flagging the command (``BAD_COMPLETION``), when its status
is not Successful, it is poisoned, it carries no data, its Byte Count exceeds
the read's end offset, its Lower Address bits 6:0 disagree with its first
byte, or its start or end falls inside a list element (8 bytes for PRP, 16 for
SGL). Elements outside the entry's bytes are ignored.

* PRP: each element's place in the list follows from its address, so split
  completions of several reads may interleave in any order. The entry is done
  and freed when every element of its bytes, the chain pointer included, has
  been walked. An element read twice is counted twice, so such a page can be
  taken as done before all its elements have been walked.
* SGL: descriptors are walked in order. A completion whose first byte is not
  the entry's next descriptor ends the fetch as a drop (``OUT_OF_ORDER``). So
  does a completion for a segment's second page before the first page is
  done.

Insert queue. Walked elements enter a 32-beat insert queue in chain-fetch
order, one queue beat for each completion beat or command. A beat with no
page to insert (bit buckets only, or elements outside the entry) takes
none. A walked beat that
finds the queue full is dropped with the rest of its list fetch, and a chain
pointer in it takes no entry. Its match entry, and the entry of a segment's
second page, are freed and the command is flagged (``QUEUE_FULL``). A command's
first inserts that find the queue full are dropped and the command is flagged
(``QUEUE_FULL``), but its list pointer stays tracked.

Register ring (north)
---------------------

``ring_in_valid`` and ``ring_in_data[7:0]`` are sampled, and ``ring_out_valid``
and ``ring_out_data[7:0]`` driven, at ``ring_clk`` rising edges, one byte a
cycle, with a budget of 5 ns each way. ``ring_out_data`` is 0 while
``ring_out_valid`` is low.

Packets. The first byte is a header, {hop[7:4], opcode[3:0]}. The bytes of
one packet may have idle cycles between them.

.. list-table::
   :header-rows: 1

   * - Opcode
     - Packet
     - Bytes
   * - 1h
     - write request: header, address, data bits 7:0, 15:8, 23:16, 31:24
     - 6
   * - 2h
     - read request: header, address
     - 2
   * - 9h
     - write response: header, status
     - 2
   * - Ah
     - read response: header, status, data bits 7:0, 15:8, 23:16, 31:24
     - 6
   * - other
     - unknown, forwarded as one byte
     - 1

A request with hop 0 is for this node. A request with another hop is forwarded
with hop less one; responses and unknown opcodes are forwarded unchanged. A
forwarded byte sampled at edge *n* leaves on ``ring_out`` from the register
loaded at edge *n* + 1. The node answers each of its requests with a response
of hop 0. Status 00h is done, 01h refused, and a refused read returns data 0.

* For a ring register or a refused access, with the request's last byte
  sampled at edge *n*, the response's first byte leaves from the register
  loaded at edge *n* + 3.
* For a core register the response is sent after the whole four-phase
  handshake, when the acknowledge is back low. With the request's last byte
  sampled at edge *n*, its first byte leaves from the register loaded at
  edge *n* + 9 at the latest, in gen5 and in gen4. A write takes effect in
  the core at one edge between the request's last byte and the response.
* Once started, a response holds ``ring_out`` to its last byte. A byte sampled
  at edge *m* for forwarding is dropped and counted (``DROPPED_BYTES``) when the
  register loaded at edge *m* + 1 holds a response byte.
* A request that completes while the node still serves an earlier one gets no
  response and is not counted.

The ring master sends one request at a time and waits for its response.

Core registers. Addresses 00h to EFh are core registers, reached over a mailbox
that holds the address and data and hands them over with a level request and
acknowledge. The node refuses (status 01h, counted in ``REFUSED_COUNT``) an
access to a core register while the core is in reset or a mailbox access is
still pending. An access pending when the core is reset is carried out after
the core reset ends, unless the ring node sees both resets low together,
which drops it. It runs a second time if the ring node had not yet seen the
acknowledge. With a master that waits for each response, such a refusal and
``RING_STATUS`` bit 1 are seen only after a ring reset that ends while an
access handed to the core is still running.

.. list-table:: Ring registers
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Content
   * - 00h
     - ``CONTROL``
     - RW
     - 0
     - bit 0 enable
   * - 01h
     - ``STATUS``
     - RO
     - 0
     - bits 5:0 match entries in use, bits 13:8 insert queue beats in use
   * - 02h
     - ``DEFAULT_FORMAT``
     - RW
     - 9
     - bits 3:0 default LBA shift
   * - 04h
     - ``RECORD_COUNT``
     - RO
     - 0
     - records sent, wrapping
   * - 05h
     - ``HIT_COUNT``
     - RO
     - 0
     - records with hit, wrapping
   * - 06h
     - ``COMMAND_COUNT``
     - RO
     - 0
     - commands given a slot, wrapping
   * - 07h
     - ``FLAG_LOG``
     - RO, read pops
     - 0
     - bit 31 valid, bits 27:24 reason, bits 19:16 queue, bits 15:0 CID
   * - 10h + 4 *q*
     - ``SQ_BASE_LOW`` *q*
     - RW
     - 0
     - base address bits 31:6 in bits 31:6
   * - 11h + 4 *q*
     - ``SQ_BASE_HIGH`` *q*
     - RW
     - 0
     - base address bits 63:32
   * - 12h + 4 *q*
     - ``SQ_SIZE`` *q*
     - RW
     - 0
     - bits 15:0 entries, bit 31 valid
   * - 50h + 2 *n*
     - ``NS_ID`` *n*
     - RW
     - 0
     - NSID
   * - 51h + 2 *n*
     - ``NS_FORMAT`` *n*
     - RW
     - 0
     - bits 3:0 LBA shift, bit 31 valid
   * - 70h + *r*
     - ``EVENT_COUNT`` *r*
     - RO
     - 0
     - events of reason *r* (1 to 13), 16 bits, saturating
   * - F0h
     - ``CLOCK_SELECT``
     - RW
     - 0 at power-on
     - bit 0: 0 Gen5, 1 Gen4
   * - F1h
     - ``RING_STATUS``
     - RO
     - 0
     - bit 0 core in reset, bit 1 mailbox access pending
   * - F2h
     - ``REFUSED_COUNT``
     - RO
     - 0
     - refused core accesses, 16 bits, saturating
   * - F3h
     - ``DROPPED_BYTES``
     - RO
     - 0
     - dropped ring bytes, 16 bits, saturating

Writes to read-only or unmapped addresses are done and change nothing; reads of
unmapped addresses return 0. Bits that the table does not name read 0 and
ignore writes. A ring reset returns ``REFUSED_COUNT`` and ``DROPPED_BYTES``
to 0. ``RECORD_COUNT`` and ``HIT_COUNT`` count a record
one cycle after it leaves.

The flag log holds 16 entries and drops new flags when full. Every flag raised
in a cycle enters the log while it has room, in this order: the two flags of
a double hit (the command of the lower-numbered entry first), a lost fetch, a
reused slot, a walked beat (``BAD_COMPLETION``, ``OUT_OF_ORDER`` or
``BAD_DESCRIPTOR``), a bad SGL1 descriptor, ``QUEUE_FULL``, an allocation
(``ARRAY_FULL`` or ``LONG_SEGMENT``), and a refused list fetch (``TAG_ALIAS``
or ``BUFFER_FULL``). Flags of different events can enter the log out of the
order of their events, so a ``LOST_FETCH`` can follow flags of later events.
A read of an empty ``FLAG_LOG`` returns 0 and pops nothing. Every event is counted in its
``EVENT_COUNT``, whether or not its flag is logged. A counter adds at most one
in a cycle, so a ``DOUBLE_HIT`` counts once although it logs two flags.

.. list-table:: Reasons
   :header-rows: 1

   * - *r*
     - Name
     - Flag log
   * - 1
     - ``QUEUE_FULL``
     - yes
   * - 2
     - ``ARRAY_FULL``
     - yes
   * - 3
     - ``DOUBLE_HIT``
     - yes, both commands
   * - 4
     - ``BAD_COMPLETION``
     - yes
   * - 5
     - ``OUT_OF_ORDER``
     - yes
   * - 6
     - ``BAD_DESCRIPTOR``
     - yes
   * - 7
     - ``LOST_FETCH``
     - yes
   * - 8
     - ``SLOT_REUSED``
     - yes, the old command
   * - 9
     - ``TAG_ALIAS``
     - list fetches only
   * - 10
     - ``BUFFER_FULL``
     - list fetches only
   * - 11
     - ``SQ_PARTIAL``
     - no
   * - 12
     - ``UNTRACKED_OPCODE``
     - no
   * - 13
     - ``LONG_SEGMENT``
     - yes


Errata of release 1.0
---------------------

Stale list beat. In release 1.0 a list beat read the next-address table
without the entry condition above. The slot read was the one that the beat's
entry held at the read, which for a freed entry is that of its last owner. A
stale beat whose entry, or its old slot, already belonged to a command that
kept an address then took the port from that command's waiting address. When
the next address entered the write buffer, the waiting one was dropped, and
the command took its own Segment descriptor or chain pointer again as new. A
segment that loops on itself was then walked a second time, with its pages at
an offset 0x1000 too high. Release 1.1 reads the table only for a live entry
of the beat's generation.


Errata of releases 1.0 and 1.1
------------------------------

Slot taken behind a list beat. When a new command takes a slot one to three
``core_clk`` edges after an old command's list beat that holds a chain
pointer was sampled, the rule that a new command frees every match entry of
its slot is broken. With one edge the beat's own data elements are not
attributed. With two or three the chain pointer's next-page entry is taken
after the free and stays live, so a later read of the next page is
attributed to the old command (at offsets 0x2000 and 0x3000 in the bench's
case) where it must not be tracked. With four or more edges the outcome is
as specified. Release 1.2 gives the outcome under Commands. The bench run
``slot_race`` fails on releases 1.0 and 1.1 and passes on 1.2.

Segment second page with no free entry. In releases 1.0 and 1.1 a walked
Segment descriptor whose next segment crosses its page, with no free entry
for the second page, kept its own entry on the next segment's first page.
That page was tracked and the second was not, and the command was flagged
(``ARRAY_FULL``). Release 1.2 tracks neither page, as for an SGL1 segment
that finds one free entry of the two it needs.


Errata of release 2.0
---------------------

Insert drain. In release 2.0 the insert engine's candidate window had six
places, so a beat of eight pages on different ways left in three cycles (4,
2 and 2 pages) instead of two. A PRP list of 456 entries read as one 57-beat
completion on an idle request stream then filled the insert queue at beat
45, which was dropped with the rest of its fetch (``QUEUE_FULL``). Release
2.1 drains four pages a cycle.

Completion behind a ``QUEUE_FULL`` drop. In release 2.0 the first beat of a
completion sampled one edge after a beat that was dropped for
``QUEUE_FULL``, and whose entry is that beat's entry or its segment's second
page, was walked although the drop frees both. Under full request load it
was dropped again and counted a second time. On an idle stream its pages
were inserted for the command, or it was dropped as ``OUT_OF_ORDER`` when it
was a segment's second page still waiting.

Lost fetches. In release 2.0 a loss whose record was held only in the tag
SRAM waited for a cycle without a completion's read. A second such loss in
the meantime was flagged with queue 0 and CID 0, and a loss found in the
write buffer in the cycle that a waiting loss was reported was neither
flagged nor counted.

Flags of one cycle. In release 2.0 the flag log took two flags a cycle. A
third flag raised in the same cycle was counted in its ``EVENT_COUNT`` but
not logged.


Errata of releases 1.0 to 2.1
-----------------------------

Flags of a read whose entry is taken at its third edge. In releases 1.0 to
2.1 the ``DOUBLE_HIT`` flags of a read, and the flag of a list fetch refused
for ``TAG_ALIAS`` or ``BUFFER_FULL``, named the command that held the entry
after the third ``core_clk`` edge from the read's header, not the one whose
list the read overlapped. When the read's entry was freed at the second edge
and a new command's list pointer took it at the third, the flag named the new
command. With A's list in entry 0 and N's list pointer taking entry 0 at
the read's third edge, a double hit of A's (CID 0100h) and C's lists logged
83040103h for N (CID 0103h) before 83040101h for C, where 83040100h for A is
due, and a refused fetch of A's list (CID 010Ch) logged 8904010Fh for N
(CID 010Fh) where 8904010Ch is due. The read's tag record kept A's
generation, so its elements were not attributed to N. The bench case ran
on release 2.1's RTL; releases 1.0 to 2.0 have the same flag sources, read
from their RTL. Release 2.2 names the commands of the entries that the read
was compared with.
