Woodrush-PSD design review
==========================

Before any design work, the plan went through three independent reviews,
each given only the requirements and the plan. Each review hunted one kind of
failure: ordinary operation, limits with errors and mode changes, and budgets
(area and pins against the floorplan, timing across boundaries and corners,
the clock and power plans). Each worked concrete cases through the plan step
by step, recomputed its budgets, and reported only faults it could show with a
failing case.
Every finding was fixed in the plan before the specification was written from
it. The reviews also worked through, and found sound, the six-stage lookup
timing, the ordering point between inserts and lookups, the widths of the
interval entry, tag entry and record, SQ entries under 64-byte and 128-byte
splits, the pin counts per edge, the ring and south budgets, the latency and
the macro power.

A later change of the architecture gets the same review. The SR rows come from
a second review of the revised plan, and their fixes are such a change: the
32-beat insert queue, and the rules for tags, slots and SGL completions. The
MC rows are the two losses without a flag that the protocol models found
(*Woodrush-PSD model checking*, section Findings and decisions).

Each row names the testbench run, flow run or own check that covers it. The
testbench runs named here are those of ``tb/run.sh``, and all eleven pass.
Checks that have not been run are marked planned or not run.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR-1
     - Two 16 KiB commands keep their PRP lists 256 bytes apart in one page.
       Matched by page frame alone, a read of one list hits both, and its
       entries are walked with the other command's CID and offsets. A 512-byte
       SGL segment at page offset 0xF00 is read as two requests, and the half
       in the next page matches nothing.
     - serious
     - A match entry covers a byte span (frame, first and last qword) and a
       read hits when it overlaps the span. A segment past its page takes a
       second entry. A double hit takes the lower entry and flags both
       commands.
     - prp (lists sharing a page), sgl (segment across a page), limits
       (double hit)
   * - DR-2
     - A 255-entry list is read as two 512-byte requests, and their 128-byte
       completions return as T1a, T2a, T1b. A start offset kept per tag cannot
       place T1b, so 16 pages get offsets 64 KiB off and the chain entry is
       taken from the wrong place.
     - serious
     - The tag record holds the read's end offset, and each completion starts
       at that end less its Byte Count.
     - prp (split and reordered completions of two reads of one list),
       random, tag and list model
   * - DR-3
     - A 1 MiB command's 255-entry list arrives in 32 beats on an idle link.
       With one insert a cycle and a 32-element queue, about 85% of its pages
       are dropped.
     - serious
     - Beat-wide queue entries, up to four inserts in each free cycle (one per
       way, in queue order), and the way taken as the set pointer plus the set
       index's low bits. The specification states the list lengths absorbed at
       idle and at full request load. The depth was raised again by SR-5.
     - limits (255-entry list idle, 32 beats at full load then the drop)
   * - DR-4
     - One list returned as 32 one-beat completions, one every 1.33 cycles,
       with an SQ fetch behind it. A context read and write for each
       completion needs 1.5 accesses a cycle on one port, so walk positions or
       new commands are lost.
     - serious
     - The walk state lives in the match entry's flops. The walker reads the
       context once per completion and never writes it, and the extractor is
       its only writer.
     - prp (two interleaved lists in 64-byte completions with an SQ fetch
       behind), workload
   * - DR-5
     - Namespaces with 4 KiB and 512-byte LBAs share one I/O queue. A
       per-queue LBA size makes a 16 KiB read 128 KiB, and its match entry is
       never freed.
     - minor
     - The LBA size comes from a 16-entry namespace table with a default.
     - prp (two namespace formats on one queue)
   * - DR-6
     - In a Gen4 capture a core reset returns the mux to Gen5 while the front
       end still launches on ``cap_g4_clk``. Each header is sampled twice and
       the port paths cross untimed.
     - serious
     - Neither reset alone changes the clock select or the mux, and only both
       together (power-on) return it to Gen5. The select is written only while
       the west ports are idle.
     - core_reset and ring_reset (Gen4, mid-traffic, access in the first
       cycle after), gen4
   * - DR-7
     - The mailbox is a toggle pair. A ring reset after an odd number of
       writes invents a write to register 0, a core reset after a new toggle
       loses the write but reports it done, and writes while the core is held
       in reset have no outcome.
     - serious
     - A four-phase level request and acknowledge, both reset to 0. The held
       address and data survive a ring reset. The ring node refuses and counts
       a core access while the core is in reset or an access is pending.
     - ring_reset (a write in flight at a ring reset and at a core reset,
       writes refused while the core is held in reset)
   * - DR-8
     - An SGL segment at Q+0x008 split at a 64-byte boundary gives
       descriptors built from halves of two. A list fetch answered with
       Unsupported Request is walked as eight lanes of stale payload.
     - serious
     - Status, poison, Byte Count and Lower Address are checked. A bad
       completion ends its fetch as a drop and is flagged, lanes past the Byte
       Count are masked, and a segment that is not 16-byte aligned is left
       untracked and flagged.
     - errors, sgl (misaligned segment)
   * - DR-9
     - With 10-bit tags, an SQ fetch on tag 0x105 is overwritten by a list
       fetch on 0x205 and its commands are lost unflagged. Sixteen SQ fetches
       in 16 cycles under 76% completion starts overflow the write buffer with
       no outcome.
     - serious
     - Completions read the SRAM only when their valid flop is set. A tracked
       read whose record is valid for other tag bits 9:8, or that finds the
       4-entry write buffer full, is not recorded and is counted.
     - limits (aliasing tags, 16 SQ fetches under completion load)
   * - DR-10
     - M8 runs horizontal like the rails, so via stacks from M8 reach only the
       rails under a strap. 17 of every 20 rails and most macro stripes are
       left unconnected.
     - serious
     - Via stacks come down from the M9 straps to every M1 and M2 rail, which
       every M9 strap crosses. M8 straps lie over the macros only, not
       everywhere as the plan had it, because an M8 strap over the rows would
       cut off the other net's rails beneath it. Every cell band and every
       macro has an M9 strap of each net.
     - floorplan run (``check_power_grid`` on both nets), CI flow run,
       grid and IR checks of the sign-off run on R2 (passed)
   * - DR-11
     - Case analysis on the mux's internal select holds the selected clock
       gate enable at 1. OpenSTA then passes no rising edge, the flow leaves
       the core untimed, and hold repair misses about 800 macro inputs (-15 to
       -55 ps at FF).
     - serious
     - ``core_clk`` is a ``-combinational`` generated clock on the mux output
       in each mode, and only the unselected enable is held at 0. The flow's
       constraints leave ``scan_enable`` and ``test_mode`` free.
     - CI flow run, sign-off run on R2 (its shift-mode setup miss at the
       clock mux is open, see *Woodrush-PSD specification*, section Status)
   * - DR-12
     - With the tree root in the lookup channel, the farthest west port
       registers are about 300 um of clock wire from the capture pin, about
       375 ps of insertion against 350.
     - serious
     - The mux sits right behind the capture pins and the root at the
       flop-weighted centroid, about 40% of the width from the west edge.
     - own clock tree check on R1 and R2 in each mode, with the flow's
       parasitics: 349.5 ps insertion and 51.8 ps skew (gen4, SS)
   * - DR-13
     - Naming SLVT first in the threshold order makes every flop and hold
       buffer SLVT, about 39% of the cells against 25%.
     - minor
     - LVT is named first. SLVT is used only for the tree buffers and repairs.
     - SLVT share check (12.0% on the placed runs P7 and P9)
   * - DR-14
     - The outline took 0.34 um2 for SDFHx1, where the kit's is 0.3645 um2, so
       the planned 150 x 195 um starts at 56%.
     - minor
     - The outline is derived from the kit's areas and the synthesized
       netlist's cells, and band edges are shares of the width.
     - floorplan check (outline from the synthesized netlist)
   * - DR-15
     - In a simulation with cell delays, the rise and fall delays of the OR and
       the clock gates shave Gen5's own 500 ps half-periods, so the mode-switch
       check can fail without any switch.
     - minor
     - The test states its delay model, and the mux's output stage is chosen
       to keep the duty cycle.
     - mode-switch simulation, passing in zero delay on the RTL mux, the
       synthesized netlist and the routed netlist of R2 (with cell delays in
       both phase orders, planned)
   * - SR-1
     - A 132 KiB command has a short PRP list that ends at qword 511 of its
       list page. That entry is its last data page. Read as a chain pointer,
       it loses the page and sends the walk to a list page that does not
       exist.
     - serious
     - Fixed. Entry 511 is a chain pointer only when more than one page of
       the command is still unmapped at it. Otherwise it is inserted as a
       data page.
     - prp (132 KiB command, entry 511 is data)
   * - SR-2
     - Lists that the device never fetches (an aborted command, a controller
       reset) hold their match entries with nothing to free them. Once every
       entry is held, each new list is ``ARRAY_FULL``.
     - serious
     - Fixed. Allocating a command slot frees every match entry of that slot
       and flags the old command ``SLOT_REUSED``. Round-robin allocation
       then bounds an abandoned entry's life at one round of 256 commands.
     - limits (abandoned lists fill the array, slot reuse frees them)
   * - SR-3
     - Two reads of one SGL segment complete in reverse order, and each
       completion is walked as it comes, so its descriptors get wrong running
       offsets with no flag. The second entry of a page-crossing segment
       starts from offset 0.
     - serious
     - Fixed. The start of every SGL completion is compared with the walk
       position. On a mismatch the rest of the fetch is dropped and the
       command is flagged ``OUT_OF_ORDER``. The running offset is handed to
       the second entry when the first is done.
     - sgl (out-of-order completions, a segment across a page)
   * - SR-4
     - A list fetch whose completion is lost keeps its tag record valid. A
       later untracked read on the same tag then has its data walked as list
       elements. With tag bits 9:8 only in the SRAM word, the request side
       cannot compare the full tag in the cycle it decodes a read.
     - serious
     - Fixed. Tag bits 9:8 are kept in flops beside the valid flops. Every
       device read, tracked or not, clears a valid record with its own 10-bit
       tag, counts it and flags ``LOST_FETCH``.
     - limits (a list read that never completes, its tag reused by an
       untracked read)
   * - SR-5
     - A 16-beat insert queue drops part of a 255-entry list whose pages lie
       four frames apart. Every page needs the same way, so the queue drains
       one insert a cycle, and only 17 of the list's 32 beats are sure to
       pass on an idle link.
     - serious
     - Fixed. The queue is 32 beats deep (31 stored and one being expanded)
       and takes a whole 255-entry list at any drain rate. It is the largest
       unit (*Woodrush-PSD specification*, section Size).
     - limits (255-entry list at a stride of four frames on an idle stream,
       no drop)
   * - MC-1
     - The device reads a PRP chain pointer before the rest of its list page,
       then reads the next page at once. The match entry still waits on the
       first page, so the next page's elements are neither attributed nor
       flagged.
     - serious
     - Fixed. A walked chain pointer takes a second match entry at once, and
       a read of the next page sampled from the fifth edge after the
       pointer's beat is tracked. With no free entry the command is flagged
       ``ARRAY_FULL``.
     - prp (chain pointer before the rest of its page), limits (chain
       pointer with the array full), tag and list model (``EARLY_CHAIN``)
   * - MC-2
     - A list fetch on a tag whose bits 7:0 are held by another fetch is
       refused (``TAG_ALIAS``) and only counted. Its elements are lost, and
       the command is not flagged until its slot is reused 256 commands
       later.
     - serious
     - Fixed. A list fetch refused for ``TAG_ALIAS`` or ``BUFFER_FULL`` flags
       the command of its match entry. An SQ fetch refused this way names no
       command and is counted only.
     - limits (list fetch refused for ``TAG_ALIAS``), tag and list model
       (``FLAG_ALIASED_LIST_FETCH``). No directed case forces the
       ``BUFFER_FULL`` flag of a list fetch, and the reference model checks
       it where it occurs.
