Woodrush-PSD design review
==========================

Before any design work, the plan went through three independent reviews, by
reviewers who had no part in it and were given only the requirements and the
plan. Each review hunted one kind of failure: ordinary operation, limits with
errors and mode changes, and budgets (area and pins against the floorplan,
timing across boundaries and corners, the clock and power plans).
The reviewers worked concrete cases through the plan step by step, recomputed
its budgets, and reported only faults they could show with a failing case.
Every finding was fixed in the plan before the specification was written from
it. The reviews also worked through, and found sound, the six-stage lookup
timing, the ordering point between inserts and lookups, the widths of the
interval entry, tag entry and record, SQ entries under 64-byte and 128-byte
splits, the pin counts per edge, the ring and south budgets, the latency and
the macro power.

A later change of the architecture gets the same review. The SR rows come from
a second review of the revised plan, and their fixes are such a change: the
32-beat insert queue, and the rules for tags, slots and SGL completions.

Each row names the testbench run or flow run that covers it. Runs that do not
exist yet are marked planned.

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
     - prp run (lists sharing a page), sgl run (segment across a page),
       planned
   * - DR-2
     - A 255-entry list is read as two 512-byte requests, and their 128-byte
       completions return as T1a, T2a, T1b. A start offset kept per tag cannot
       place T1b, so 16 pages get offsets 64 KiB off and the chain entry is
       taken from the wrong place.
     - serious
     - The tag record holds the read's end offset, and each completion starts
       at that end less its Byte Count.
     - prp run (split completions of two reads of one list, reordered),
       random run, tag and list lifecycle model, planned
   * - DR-3
     - A 1 MiB command's 255-entry list arrives in 32 beats on an idle link.
       With one insert a cycle and a 32-element queue, about 85% of its pages
       are dropped.
     - serious
     - Beat-wide queue entries, up to four inserts in each free cycle (one per
       way, in queue order), and the way taken as the set pointer plus the set
       index's low bits. The specification states the list lengths absorbed at
       idle and at full request load. The depth was raised again by SR-5.
     - limits run, planned
   * - DR-4
     - One list returned as 32 one-beat completions, one every 1.33 cycles,
       with an SQ fetch behind it. A context read and write for each
       completion needs 1.5 accesses a cycle on one port, so walk positions or
       new commands are lost.
     - serious
     - The walk state lives in the match entry's flops. The walker reads the
       context once per completion and never writes it, and the extractor is
       its only writer.
     - prp run (two lists interleaved in 64-byte completions, SQ fetch
       behind), workload run, planned
   * - DR-5
     - Namespaces with 4 KiB and 512-byte LBAs share one I/O queue. A
       per-queue LBA size makes a 16 KiB read 128 KiB, and its match entry is
       never freed.
     - minor
     - The LBA size comes from a 16-entry namespace table with a default.
     - prp run (two namespace formats on one queue), planned
   * - DR-6
     - In a Gen4 capture a core reset returns the mux to Gen5 while the front
       end still launches on ``cap_g4_clk``. Each header is sampled twice and
       the port paths cross untimed.
     - serious
     - Neither reset alone changes the clock select or the mux, and only both
       together (power-on) return it to Gen5. The select is written only while
       the west ports are idle.
     - core_reset and ring_reset runs in Gen4 in mid-traffic, each with an
       access in the first cycle after the reset, gen4 run, planned
   * - DR-7
     - The mailbox is a toggle pair. A ring reset after an odd number of
       writes invents a write to register 0, a core reset after a new toggle
       loses the write but reports it done, and writes while the core is held
       in reset have no outcome.
     - serious
     - A four-phase level request and acknowledge, both reset to 0. The held
       address and data survive a ring reset. The ring node refuses and counts
       a core access while the core is in reset or an access is pending.
     - ring_reset and core_reset runs (a write in flight at each reset,
       writes while the core is held in reset), planned
   * - DR-8
     - An SGL segment at Q+0x008 split at a 64-byte boundary gives
       descriptors built from halves of two. A list fetch answered with
       Unsupported Request is walked as eight lanes of stale payload.
     - serious
     - Status, poison, Byte Count and Lower Address are checked. A bad
       completion ends its fetch as a drop and is flagged, lanes past the Byte
       Count are masked, and a segment that is not 16-byte aligned is left
       untracked and flagged.
     - errors run, planned
   * - DR-9
     - With 10-bit tags, an SQ fetch on tag 0x105 is overwritten by a list
       fetch on 0x205 and its commands are lost unflagged. Sixteen SQ fetches
       in 16 cycles under 76% completion starts overflow the write buffer with
       no outcome.
     - serious
     - Completions read the SRAM only when their valid flop is set. A tracked
       read whose record is valid for other tag bits 9:8, or that finds the
       4-entry write buffer full, is not recorded and is counted.
     - errors run (aliasing tags), limits run (SQ fetch burst under
       completion load), planned
   * - DR-10
     - M8 runs horizontal like the rails, so via stacks from M8 reach only the
       rails under a strap. 17 of every 20 rails and most macro stripes are
       left unconnected.
     - serious
     - Via stacks come down from the M9 straps, which cross every rail and
       stripe. Every cell band and every macro has an M9 strap of each net.
     - CI flow run through global placement (fails on an unconnected supply),
       sign-off grid and ir checks, planned
   * - DR-11
     - Case analysis on the mux's internal select holds the selected clock
       gate enable at 1. OpenSTA then passes no rising edge, the flow leaves
       the core untimed, and hold repair misses about 800 macro inputs (-15 to
       -55 ps at FF).
     - serious
     - ``core_clk`` is a ``-combinational`` generated clock on the mux output
       in each mode, and only the unselected enable is held at 0. The flow's
       constraints leave ``scan_enable`` and ``test_mode`` free.
     - CI flow run through global placement (fails on an unconstrained
       endpoint), and a run record comparing the flow's hold report with
       sign-off slack, planned
   * - DR-12
     - With the tree root in the lookup channel, the farthest west port
       registers are about 300 um of clock wire from the capture pin, about
       375 ps of insertion against 350.
     - serious
     - The mux sits right behind the capture pins and the root at the
       flop-weighted centroid, about 40% of the width from the west edge.
     - insertion and skew check after the clock tree, in each mode, planned
   * - DR-13
     - Naming SLVT first in the threshold order makes every flop and hold
       buffer SLVT, about 39% of the cells against 25%.
     - minor
     - LVT is named first. SLVT is used only for the tree buffers and repairs.
     - SLVT share check, planned
   * - DR-14
     - The outline took 0.34 um2 for SDFHx1, where the kit's is 0.3645 um2, so
       the planned 150 x 195 um starts at 56%.
     - minor
     - The outline is derived from the kit's areas and replaced by the first
       synthesis' cell area, and band edges are shares of the width.
     - floorplan check, planned
   * - DR-15
     - In a simulation with cell delays, the rise and fall delays of the OR and
       the clock gates shave Gen5's own 500 ps half-periods, so the mode-switch
       check can fail without any switch.
     - minor
     - The test states its delay model, and the mux's output stage is chosen
       to keep the duty cycle.
     - mode-switch gate-level simulation on the final netlist, both phase
       orders, planned
   * - SR-1
     - A page-aligned 132 KiB command has a 32-entry PRP list at page offset
       0xF00, so its last data page is in entry 511 of the list page. Taken
       as a chain pointer, that entry loses the page and sends the walk to a
       list page that does not exist.
     - serious
     - Entry 511 is a chain pointer only when more than one page is still
       unmapped at it. Otherwise it is a data page.
     - prp run, planned
   * - SR-2
     - An aborted command, a list that the device never fetches or a
       controller reset leaves a match entry held with nothing to free it.
       After 24 of them every new list is ``ARRAY_FULL`` for good.
     - serious
     - When the extractor allocates a slot, every match entry still holding
       that slot is freed and the old command is flagged ``SLOT_REUSED``.
       Round-robin allocation then bounds an abandoned entry's life at 256
       commands.
     - limits run (a list never fetched, then a round of 256 commands),
       planned
   * - SR-3
     - The two reads of one SGL segment are completed in reverse order.
       Walking each completion as it comes gives its descriptors the wrong
       running offsets, with no flag. The second entry of a page-crossing
       segment starts its walk from offset 0.
     - serious
     - SGL completions are checked against the walk position, and a mismatch
       drops the rest of the fetch and flags ``OUT_OF_ORDER``. The second
       entry inherits the running offset when the first is done.
     - sgl run, planned
   * - SR-4
     - A list fetch whose completions never come keeps its tag record. A
       later untracked read with the same tag then has its data walked as list
       elements. With tag bits 9:8 in the SRAM word, the request side cannot
       see the full tag in the cycle it decodes a read.
     - serious
     - Tag bits 9:8 are kept in flops beside the valid flops. Every device
       read, tracked or not, ends a recorded fetch with the same full tag,
       which is counted and flagged ``LOST_FETCH``.
     - errors run, random run, planned
   * - SR-5
     - With 16 beats, a 1 MiB command whose pages lie four frames apart needs
       the same way for every page and drains at one insert a cycle. Only 17
       beats of its 32-beat list are sure to pass, even on an idle link.
     - serious
     - The queue holds 32 beats (about 7,400 more flops, about 2,700 um2),
       which take a whole 255-entry list at any drain rate.
     - limits run (255-entry list at full load, 35-beat list of strided pages
       at idle, drop at beat 33 at full load), planned
