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
64,000 standard cells. It runs at 1.0 GHz in Gen5 captures and at 500 MHz in
Gen4 captures. We keep it flat because no path gets easier across a partition,
while a partition would add abstract views, a shared IR budget and flat timing
scripts. The level, the top module and the sign-off configuration are all named
``woodrush_psd``.

Ports, registers and every outcome that a testbench checks are given in
*Woodrush-PSD interface* and are not repeated here. Unless a figure names a
run, it is derived by hand from the kit's LEF and Liberty files and the planned
cell count, because no synthesis or layout run exists yet. The figures are
replaced by measured ones as the runs land.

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
* The chain walker walks a list completion eight PRP entries or four SGL
  descriptors per 512-bit beat. The walk state that changes along a list
  (position, running byte offset, chain count, flags) is kept in the match
  entry's flops. The walker reads the context table once per completion and
  never writes it, which leaves the extractor as its only writer.
* Walked elements enter the insert queue as whole beats, in chain-fetch order.
  A chain pointer is written back as the next list address. For PRP this is
  the last entry of a list page when more than one page is still unmapped
  there, and for SGL a Segment or Last Segment descriptor.
* The insert engine expands each queued element into page inserts, one
  interval entry per page. In each cycle in which no lookup holds the way ports
  it writes up to four inserts, one per way, in queue order while their ways
  differ.

Nothing can push back on the valid-only west ports. Every overflow and every
conflict therefore has a defined outcome, flagged on the
command or counted against its queue. The exact rules and reasons are in
*Woodrush-PSD interface*, section Command tracking. In outline:

* A beat that finds the insert queue full is dropped with the rest of its list
  fetch.
* A list pointer that finds no free match entry leaves its list untracked.
* A read that overlaps two entries takes the lower one and flags both
  commands.
* A tracked read whose tag bits 7:0 are recorded with other bits 9:8, or that
  finds the tag write buffer full, is not recorded.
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
under ``list_tracker``, which offers the interval table up to four insert
candidates a cycle in queue order and is told how many were written.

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
     - completion port register and the six tracking units below
   * - ``queue_filter``
     - ``core_clk``
     - 16 range comparators
   * - ``entry_extractor``
     - ``core_clk``
     - command fields, slot allocation, first inserts, list pointers
   * - ``match_array``
     - ``core_clk``
     - ``MATCH_ENTRIES`` entries (frame, first and last qword, slot, kind,
       generation, walk state) and the span compare on every request
   * - ``tag_table``
     - ``core_clk``
     - 256x32 SRAM, 256 valid flops with tag bits 9:8 beside them, 4-entry
       write buffer with forwarding
   * - ``chain_walker``
     - ``core_clk``
     - completion checks, 8 PRP lanes, 4 SGL lanes, chain pointer write-back
   * - ``insert_queue``
     - ``core_clk``
     - 32 beats in flops, drop on full, page expansion
   * - ``interval_table``
     - ``core_clk``
     - four 256x128 ways, 4x256 valid flops, 256x2 replacement pointers, port
       arbiter, way compare, bounds check, newest-hit select, offset add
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
     - per slot: address of the next list page or segment
     - extractor and walker write, walker reads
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
decoded, without an SRAM read.

The fakeram Liberty views are typical only (0.7 V, 25 C). We therefore derate
every macro arc by 10% at every corner: read data arrives 240 ps after the
clock (218 ps in the view), and setup and hold are 55 ps at every input (50 ps
in the view). Figures that rest on these views are estimates.

Validity is held in flops for the interval ways and the tag table. A core
reset therefore empties every table in one cycle, and no SRAM word is read
before it has been written.

Request pipeline and latency
----------------------------

Edge 0 is the ``core_clk`` edge that samples ``req_valid`` high into the port
register. The record is driven from the east port register loaded at edge 6,
so L = 6 in both modes, against the specification's limit of 9.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Cycle
     - Work
   * - 1
     - decode, page frame and set index, way ports granted to the lookup,
       match array and queue filter compares on their own address copies
   * - 2
     - SRAM read clocked at edge 1 (240 ps) and registered at each way's
       pins, valid and pointer flops read with the registered index
   * - 3
     - four tag compares and four bounds checks in parallel
   * - 4
     - newest-hit select (one-hot) and the 32-bit offset add
   * - 5
     - record assembly and the first half of the run to the east edge
   * - 6
     - east port register

Every stage is one core cycle in both modes, and the latency in cycles does
not change with the clock. The three cycles left under the limit are kept in
reserve.

Ordering point. An insert is clocked into a way at the end of a cycle whose
request port register holds no header. The lookup of a header sampled at edge
*e* is clocked at edge *e* + 1, and an insert never meets a lookup on a port.
The lookup sees every insert clocked at edge *e* or earlier and none clocked
later, and the valid and pointer flops, read in cycle 2, agree with the SRAM
data. This is the ordering point of *Woodrush-PSD interface*, section Interval
table. The same section bounds the time from a completion beat to its inserts
(none before the third edge, the element queued by the eighth), which leaves
the walker room for the tag and context reads.

Insert queue
------------

The queue holds 32 beats in flops, each 505 bits in the RTL package: eight
52-bit PRP frames or four SGL descriptors in 416 bits, with their common
fields (kind, CID, queue, slot, lane valid bits, base offset, first and last
DW). A queue beat is filled from one completion beat,
or from one command's first inserts, and leaves when its last page has been
written. Its drain rate depends on the ways that its pages need. Consecutive
pages usually differ in the low bits of their set index and drain at up to four
a cycle. Pages that all need the same way (for example pages four frames
apart in fresh sets) drain at one a cycle.

The list lengths below pass without a drop. They count queue beats, which
equal the list's completion beats when each completion of the list carries a
multiple of 64 bytes (the last one aside). A shorter completion still takes a
whole beat. Both figures start from an empty queue, and a command's own beat
counts while it is still queued. Completion beats reach the block at most one
a core cycle in both modes, and the figures hold in Gen5 and Gen4 alike.

Full request load. With a header in every cycle the way ports never fall
free, so no insert is written and the queue only fills. It takes 32 beats.

* A PRP list passes when it has at most 256 entries. A 1 MiB command (255
  entries) passes.
* The 33rd beat is dropped with the rest of its fetch and the command is
  flagged ``QUEUE_FULL``. The 511-entry list of a 2 MiB command keeps entries
  0 to 255 and drops the rest.
* An SGL segment list passes with at most 128 descriptors, whatever their
  block sizes.

Idle request stream. Here the head writes at least one page in every cycle
once its beat is queued, which *Woodrush-PSD interface* bounds at the eighth
edge after the completion beat. With the first list beat sampled at edge 0 and
one beat a cycle, beat *j* is queued no earlier than edge *j* + 2, and at the
slowest drain (one page a cycle, eight pages a beat) beat *k* has left by
edge 16 + 8 *k*. The beats ahead of beat *j* are then at most *j* less the
number of beats *k* with 16 + 8 *k* <= *j* + 2. That first reaches 32 at
*j* = 35, so beats 0 to 34 pass.

* A list of 35 beats passes at any drain rate: 280 PRP entries, or 140 SGL
  descriptors of at most two pages each.
* At four pages a cycle beat *k* has left by edge 10 + 2 *k*, and 57 beats
  (456 PRP entries) pass.
* A whole 512-entry list page (64 beats) is therefore not guaranteed even on
  an idle stream. SGL descriptors of more than two pages hold the head longer,
  and only the full-load figure of 32 beats holds for them.

The testbench checks these lengths: a 255-entry list passes at full load, a
511-entry list drops at entry 256 at full load, and a 35-beat list of pages
four frames apart passes on an idle stream.

Match array
-----------

The array has ``MATCH_ENTRIES`` = 24 entries, and 16 to 32 are accepted after
trial synthesis. An entry is held from the time a list pointer is registered
until its list is walked or dropped, or its slot is taken again. The array
therefore bounds how many commands can wait for a list fetch at once, and a
page-crossing SGL segment holds two entries. A list pointer that finds the
array full leaves its list untracked (``ARRAY_FULL``).

A page-aligned PRP command has a list only above 8 KiB. With data moving in
one direction at about 64 GB/s, the link carries at most about 7.8 such
commands per microsecond, so 24 entries cover about 3 us from a command's
fetch to the end of its list fetch (half that with reads and writes mixed). A
device that fetches commands further ahead of their lists will see
``ARRAY_FULL``.

Each entry costs 164 flops in the RTL package and about 300 cells. The scan
chains cap the size at about 30 entries (see Test). The entry count also sets
the fanout of the request address into the span compares. ``request_ingress``
keeps one address copy for each group of entries and one for the queue filter,
and the hit vector is registered before it is encoded. ``STATUS`` bits 5:0
hold up to 63 entries in use, enough for any accepted size.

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
and one clock tree. Both functional modes define both capture clocks, because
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
shorter than 500 ps during the switch. This is shown by the mode-switch
gate-level simulation of the final netlist in both phase orders. The test
states its delay model. With cell delays, Gen5's own half-period differs from
500 ps by the rise and fall mismatch of the OR and test mux, so the check
compares switch pulses against the steady Gen5 half-period of the same run,
and the output stage is chosen to keep that mismatch small. The procedure for
a switch is given in *Woodrush-PSD integration notes*, section Mode switch.

Resets
------

``core_rst_n`` and ``ring_rst_n`` are asserted asynchronously and released
through a two-flop synchronizer in their own domain. The functional flops use
the synchronized reset synchronously, because no ASAP7 scan flop has an
asynchronous reset. The outcomes seen at the ports are given in
*Woodrush-PSD interface*, section Clocks, resets and modes.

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
     - ``scan_clk``, ``scan_enable``, ``scan_in[31:0]``, ``scan_out[31:0]``,
       ``test_mode``, ``core_rst_n``, ``ring_rst_n``
     - own clock
     - 50% of its period

The minimum input delay is 0, so hold at the west port registers is met inside
the block. The scan ports stand in the RTL with their outputs tied low until
the chains are stitched.

Floorplan
---------

Outline. The outline follows from 54% utilization on a rectangle 1.3 times as
tall as wide, counting macros and standard cells. The macro sizes come from
the kit's fakeram LEF files, and the flop area from the kit's SDFHx1
(1.35 x 0.27 um).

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
   * - scan flops at 0.3645 um2
     - 30,200
     - 11,007.9
   * - other cells at about 0.09 um2
     - 34,000
     - 3,060.0
   * - total
     -
     - 22,143.7

The flop count takes the queue beat and match entry widths from the RTL
package. The main groups are the insert queue (32 x 505 = 16,160), the match
array (24 x 164 = 3,936), the interval valid and pointer flops (1,536), the tag
valid flops and tag bits 9:8 (768), configuration, counters, flag log and ring
node (about 2,800), and port registers, the lookup pipeline, walker, extractor
and write buffer (about 5,000). The other cells are taken at 34,000, the count
estimated before the queue grew, at about 0.09 um2 (a mix of NAND2xp5 at
0.058, AOI22xp5 at 0.087 and AO22x1 at 0.131). The queue's
wider head select is not in that count.

The core area is 22,143.7 / 0.54 = 41,007 um2. With height 1.3 times the
width, the width is the square root of 41,007 / 1.3, which is 177.6 um, and the
height is 230.9 um. On the placement grid this is 177.61 um (3,289 sites) by
230.85 um (855 rows), at 54.0% and an aspect of 1.30. The die adds 2.16 um (8
rows) on every side, which makes it 181.93 by 235.17 um.

The outline is provisional. The first synthesis gives the cell area, which
replaces this estimate, and the outline is fixed at RTL freeze. Band edges are
shares of the width and move with it. The figures in um below are for a
width of 177.61 um.

Bands. The data runs west to east through three macro columns. Each column
is 12% of the width (21.3 um), which leaves about 2.3 um on each side of a
16.72 um macro. The logic bands are sized from the cells they hold.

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
     - 0 to 40.8
     - port registers, decode, queue filter, match array, extractor, tag
       control and walker lanes, with the register bank and ring node at the
       north end
     - 9,860
     - 5,280
     - 56%
   * - 23 to 35%
     - 40.8 to 62.2
     - column W, pins west: tag table and next-address in the south half,
       context table in the north half
     -
     -
     -
   * - 35 to 64%
     - 62.2 to 113.7
     - insert queue and insert engine
     - 16,800
     - 6,890
     - 58%
   * - 64 to 76%
     - 113.7 to 135.0
     - column A, mirrored so its pins face east: way 0 south, way 1 north
     -
     -
     -
   * - 76 to 85%
     - 135.0 to 151.0
     - lookup channel: arbiter, read registers, compares, select, valid and
       pointer flops
     - 2,950
     - 1,530
     - 42%
   * - 85 to 97%
     - 151.0 to 172.3
     - column B, pins west: way 2 south, way 3 north
     -
     -
     -
   * - 97 to 100%
     - 172.3 to 177.6
     - record assembly and east port register
     - 560
     - 360
     - 29%

The queue band is the widest, because the 32-beat queue alone is about 5,900
um2 of flops. The spare height of the macro columns (about 2,100 um2 each)
takes the cells that overflow a neighbouring band.

Macros. Every macro is unrotated (R0) or mirrored about the vertical axis
(MY) to keep its M4 pins on the horizontal M4 tracks. The fakeram pins are on
the macro's west edge in R0. Columns W and B are therefore placed R0 and
column A MY.
Every pin edge faces the logic that uses it. Each column has an 18 um gap at
mid-height, with 84 um of macros above and below it (the tag table below the
next-address in column W). The columns run from about 22.4 um to 208.4 um in y.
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
* South: ``scan_in`` and ``scan_out`` of each chain side by side, the chains in
  order from west to east over the width, so that each chain starts and ends
  below its own strip. The other test and reset ports sit between them.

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

Clock. The capture clock pins sit on the west edge at mid-height, with the mux
right behind them. The tree root sits at the flop-weighted centroid. From the
band flop counts above it is at 41% of the width (73 um from the west edge),
at mid-height. Macro clock pins hang on the register tree, which gives each
way and its read registers the same edge. Flops are LVT, and the tree
builder's buffer list holds SLVT buffers only, wired on M5 and above.

Test
----

Full scan with 32 chains of at most 1,000 flops. Chains 0 to 30 are on
``core_clk`` and are stitched by placement, and chain 31 is on ``ring_clk``.
With about 29,950 core flops the core chains hold about 970 flops each, and
the ring chain about 250. The core chains reach 1,000 flops at 31,000 core
flops, which leaves only about 3% for growth. Each match entry adds 164 flops,
so the chains hold at most about 30 entries, and 32 entries would need about
1,010 flops a chain. The first synthesis must confirm the count before the
entry number is fixed.

The clock-mux and reset synchronizers are the only flops left out of the
chains. The clock-mux synchronizers run on falling edges of the capture clocks,
which the tester does not drive, and the reset synchronizers are bypassed by
``test_mode``. Clock gates take ``scan_enable`` on their test enable.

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
   * - wire (130 um buffered to column B, or at the pins)
     - 130
     - 15
   * - setup (macro with 10% derate, or SDFHx1)
     - 55
     - 35
   * - margin
     - 495
     - 550

Gen4 has twice the period and the same paths, and Gen5 bounds it. The tight
stages are cycles 3 and 4 (compares and select), which start and end in flops
and are checked by the first synthesis.

Hold. The 55 ps hold of about 800 macro data inputs is met with LVT delay
cells, two or three for each input (about 2,000 cells, 150 um2). Hold is
checked at SS and FF in every mode with 8 ps uncertainty.

Clock insertion, SS, from either capture pin through the mux.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Segment
     - Estimate (ps)
   * - capture pin to mux
     - 5
   * - mux: clock gate, OR, test mux (SLVT)
     - 80
   * - trunk to the root, 73 um
     - 60
   * - root to the farthest sink, 220 um, about six buffer levels
     - 190
   * - total, against 350
     - 335

The margin of 15 ps is thin. The tree builder is therefore held to 200 ps from
the root, and the root must not move east of the centroid. Skew is at most
80 ps in each mode. The tree after the mux is the same in every mode, and the
Gen4 insertion equals the Gen5 one. In ``shift`` the extra wire from the
``scan_clk`` pin is not budgeted.

Static IR drop, against 3% of 0.7 V (21 mV). The macros take 4, 2 and 1 mW
each, 23 mW in all. For the cells we take 57 mW as an upper estimate: about
32 mW for 30,200 flop clock pins at about 1.05 fJ a cycle (kit TT Liberty of
SDFHx1, no clock gating counted), 15 mW for the tree and 10 mW for logic. That
is 81 mA of cell current over the 32,900 um2 outside the macros, or
2.5 uA/um2, and 114 mA per net in all. Resistances are those of the platform's
RC settings, single cuts per via level.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Path to the worst point
     - Drop (mV)
     - Share of 0.7 V
   * - cell rail: via stack from M9 (98 ohm, 10.4 uA every 7.776 um)
     - 1.02
     -
   * - cell rail: M1 and M2 rail between stacks (28 ohm/um)
     - 0.28
     -
   * - cell rows, total
     - 1.30
     - 0.19%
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

SLVT share. SLVT is used for the clock tree (about 1,600 buffers for 30,200
sinks at a fanout near 20), the mux cells and repairs in the lookup
channel (about 2,000 cells at most). That is about 3,600 of some 68,000 logic
and clock cells (hold cells included), or about 5%, against 25%. Fill, tap
and decap cells are not counted. The share only goes wrong if SLVT is named
before LVT, which would make every flop and hold cell SLVT.

Summary.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Target
     - Limit
     - Derived by hand
   * - latency, Gen5 and Gen4
     - 9 cycles, equal
     - 6 cycles
   * - utilization, aspect
     - 54%, 1.3
     - 54.0%, 1.30 at 177.61 x 230.85 um
   * - SRAM stage setup margin
     - not negative
     - 495 ps
   * - clock insertion
     - 350 ps
     - 335 ps
   * - core_clk skew
     - 80 ps
     - to be measured after the clock tree
   * - static IR drop
     - 3%
     - 0.33%
   * - SLVT share
     - 25%
     - 5%
   * - scan chain length
     - 1,000 flops
     - 970 flops

Verification
------------

The list and tag lifecycle and the insert and lookup pipeline are
model-checked before the walker and interval table RTL. The results, and the
decisions their writer had to make, are given in *Model checking*. A
SystemVerilog reference model in the testbench package, written from
*Woodrush-PSD interface* and this specification, predicts every record. The
testbench prints ``FIGURE record_rate`` (records per core cycle with a header
every cycle), ``FIGURE latency_gen5_cycles`` and
``FIGURE latency_gen4_cycles``. The runs that cover each review finding are
listed in *Woodrush-PSD design review*.
