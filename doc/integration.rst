Woodrush-PSD integration notes
==============================

Woodrush-PSD is one flat hard block, ``woodrush_psd``, placed between the
capture front end on its west edge and the trace memory writer on its east
edge. Both neighbours abut it. The register ring enters on the north edge and
the test and reset pins on the south edge. The block's function, floorplan and
budgets are given in *Woodrush-PSD specification*, and its ports and
registers in *Woodrush-PSD interface*.

The outline below is fixed at RTL freeze. Timing, clock and drop figures
come from the sign-off run of the final layout, listed in *Runs*, and the
hand-off LEF and Liberty models replace them with the built figures.

Outline and abutment
--------------------

The die is 200.772 um wide and 259.74 um tall (die_area_um2 52,148.5), a core
of 196.452 x 255.42 um with 2.16 um on every side. The specification derives
it from the frozen RTL's synthesized netlist at 54% utilization and an aspect
of 1.3.

* The west edge abuts the front end and the east edge the trace memory
  writer. Their pins face ours at the same heights, in the order below.
* Signals use M1 to M7. M9 carries the block's supply straps over its whole
  area and M8 ties them over the macros. The parent cannot route over the
  block.
* The block has no power ring. Its M9 straps run the full height and are its
  supply pins.

Pin order
---------

Pins on the west and east edges are on M4, and pins on the north and south
edges on M5. The rule is the same on every edge:

* Each interface keeps its pins together, in the place given in the table.
* Within a group, ports follow the order of the table, and each bus runs in
  bit order from bit 0.
* Along the west and east edges the order runs from south to north, and along
  the north and south edges from west to east.

.. list-table::
   :header-rows: 1
   :widths: 10 10 62 18

   * - Edge
     - Pins
     - Order
     - Place
   * - west
     - 838
     - ``cpl_valid``, ``cpl_start``, ``cpl_end``, ``cpl_header[0]`` to
       ``[127]``, ``cpl_payload[0]`` to ``[511]``
     - south half
   * -
     -
     - ``cap_g4_clk``, ``cap_g5_clk``
     - mid-height
   * -
     -
     - ``req_valid``, ``req_header[0]`` to ``[127]``,
       ``req_timestamp[0]`` to ``[63]``
     - north half
   * - east
     - 129
     - ``rec_valid``, ``rec_data[0]`` to ``[127]``
     - mid-height, beside the record path's gap
   * - north
     - 19
     - ``ring_clk``, ``ring_in_valid``, ``ring_in_data[0]`` to ``[7]``,
       ``ring_out_valid``, ``ring_out_data[0]`` to ``[7]``
     - over the west quarter, centred at one eighth of the width
   * - south
     - 77
     - ``scan_in[c]`` and ``scan_out[c]`` side by side for chain *c*, chains
       0 to 35 from west to east, with ``scan_clk``, ``scan_enable``,
       ``test_mode``, ``core_rst_n`` and ``ring_rst_n`` between them
     - over the full width

The flow's floorplan script sets the west, east and north groups by this rule
and not by the placement. Each group is spread evenly over its stretch of the
edge, on every other routing track or wider, so a rebuild or an ECO keeps
every pin in its slot. The completion group takes the stretch from 2 um above
the core's south edge to 4 um below mid-height, the request group the stretch
from 4 um above mid-height to 2 um below the core's north edge, and the record
group the gap between the two east ways of the interval table. The south
control pins alone are placed by the router, between the scan pins. The
floorplan check fails if any pin of the west, east or north edge is out of
this order.

The exact positions are given by the hand-off LEF and the pin order file
(``views/woodrush_psd_pins.csv``). The neighbours should take them from there
rather than from this description.

Clocks
------

* ``cap_g5_clk`` (1.0 GHz) and ``cap_g4_clk`` (500 MHz) come from the capture
  PLL to the middle of the west edge. Both must run whenever the block is
  powered, in every mode. Each branch of the clock mux is switched by a
  synchronizer on its own clock, so a stopped capture clock would stall a mode
  switch and could leave the core without a clock.
* ``core_clk`` is made inside the block and is not brought out. The
  front end launches ``req_*`` and ``cpl_*`` from the same PLL, on the branch
  that ``CLOCK_SELECT`` selects, and the trace memory writer captures ``rec_*``
  the same way. Each neighbour's registers at the shared edge must be clocked
  at the mean arrival of ``core_clk`` at our port registers. That arrival is at
  most 350 ps after the capture pin in Gen5 and Gen4 (the specification's
  insertion limit). The final layout's own clock tree check measures 311.1 ps
  to the latest flops at SS, and the Liberty model of each mode gives the built
  value.
* ``ring_clk`` (100 MHz) comes with the ring on the north edge and is
  asynchronous to the others.
* ``scan_clk`` (100 MHz) comes from the tester on the south edge and reaches
  the core only while ``test_mode`` is 1.

Port budgets
------------

Budgets are the share of the period left to the neighbour, counted from the
mean clock arrival at our port registers. The block meets the rest, less the
setup uncertainty (3% of the period). The minimum input delay is 0, so hold
at our port registers is met inside the block.

.. list-table::
   :header-rows: 1
   :widths: 24 20 14 14 28

   * - Ports
     - Outside the block
     - Gen5
     - Gen4
     - Inside the block, Gen5
   * - ``req_*``, ``cpl_*`` in
     - 40% of the period
     - 400 ps
     - 800 ps
     - 570 ps from pin to port register
   * - ``rec_*`` out
     - 45% of the period
     - 450 ps
     - 900 ps
     - 520 ps from clock to pin
   * - ``ring_in_*``, ``ring_out_*``
     - 5 ns
     - 5 ns
     - 5 ns
     - 4.7 ns
   * - ``scan_enable``, ``test_mode``, chains 0 to 34
     - 50% of the period
     - 500 ps
     - 1 ns
     - 470 ps
   * - chain 35
     - 50% of the period
     - 5 ns
     - 5 ns
     - 4.7 ns

The first of these groups is timed against ``core_clk`` and the second against
``ring_clk``. In ``shift`` every port has 50% of the 10 ns period.
``core_rst_n`` and ``ring_rst_n`` have no budget. Both are asserted
asynchronously and released through the block's synchronizers, so the
constraints give them an input delay of 0, one Gen5 period from the pin and
no hold check.

Mode switch
-----------

The core clock follows ``CLOCK_SELECT`` (ring register F0h, 0 for Gen5 and 1
for Gen4). A switch is made between captures, while the link is changing
speed and nothing flows on the west ports.

#. The front end holds ``req_valid`` and ``cpl_valid`` low. The last record
   leaves six core cycles after the last header, well before a ring write can
   complete.
#. The ring master writes ``CLOCK_SELECT`` and waits for the write response.
   The core runs on the new clock within 10 ns of the register changing
   (*Woodrush-PSD specification*, section Clocks and modes). ``CLOCK_SELECT``
   is a ring register, so its two-byte response starts two ``ring_clk``
   edges after the request's last byte. The switch is over when the response
   has arrived.
#. The neighbours move their own launch and capture clocks to the same
   branch, then the front end resumes.

Both capture clocks keep running through the switch. Inserts still queued
inside the block are written on the new clock, and the interval table is kept.
A header or completion beat sent during the switch has no defined outcome.

Reset sequencing
----------------

The reset lengths are given in *Woodrush-PSD specification*, section Resets.

Power-on. Both capture clocks and ``ring_clk`` run, ``test_mode`` and
``scan_enable`` are 0, and both resets are held low together for at least
100 ns. The resets may be released in either order. The block comes up in
Gen5, with every table empty and the core registers at their reset values.
The core takes headers from the third ``core_clk`` edge that samples
``core_rst_n`` high. For a Gen4 capture, the mode switch above follows.

Core reset alone. The clock stays on its branch and the ring keeps running.
Ring accesses to core registers are refused (status 01h, read data 0) and
counted while the core is in reset, and the configuration must be written
again afterwards. An access already pending at the reset is carried out after
it, and can run twice if the ring node had not yet seen the acknowledge, so
the ring master should read back rather than count on a single write. The
west ports may keep sending, because transfers are ignored during the reset.
Records still in the pipeline are lost, so the trace memory writer receives no
record for a header sampled in the last six cycles before the reset or during
it.

Ring reset alone. The core keeps working and keeps its configuration and
clock. A packet in progress is lost and its response is not sent. An access
already handed to the core still completes there. The ring master should read
back before repeating a write, and note that a ``FLAG_LOG`` read whose response
is lost has still popped its entry.

Supply
------

VDD and VSS are the block's M9 straps, vertical over the full height. They are
0.32 um wide, each net repeats every 7.776 um with the other net half a pitch
away, and the LEF gives them as supply pins. The M8 straps inside the block,
which lie over the macros only, are not pins.

* The block's static drop limit is 3% of the supply (21 mV at 0.7 V), counted
  from its M9 pins. The estimate is about 2.3 mV. Both nets pass the grid
  connectivity check at floorplan.
* Any drop before the pins, in the chip's grid or along the straps, adds to
  the block's. At chip level the limit is shared between the levels, so the
  chip should feed the straps along their length, from above, rather than
  only at their north and south ends.
* The current is estimated at up to about 117 mA per net (82 mW at 0.7 V,
  with 23 mW in the macros). The power check on the testbench's workload gives
  the built figure.

Hand-off set
------------

Release 1.1 (ECO 1) changes no pin, port, timing budget or outline. Its
views are built by ``make eco1-handoff`` into ``build/eco1/handoff/`` and
committed under ``eco/eco1/views/``, where the ECO's sign-off configuration
compares them. The LEF and the pin order file are byte for byte those of
release 1.0, so the front end and the trace memory writer connect as before.
The records change only in the case that release 1.0 got wrong (the stale
list beat in *Woodrush-PSD interface*, Errata of release 1.0), where a
segment that loops on itself is now attributed once at its right offsets.

In the Liberty models the cell area rises by 9.55 um2 (30,290.109 to
30,299.659 um2), two input capacitances move by about 0.005 fF, and about 70
setup and hold constraints of the west inputs (``req_valid`` and
``req_header`` among them) move by up to 3 ps in each SS and TT model, by the
rerouted nets around the new cells. The FF models differ from release 1.0's
only in those capacitances and one more table template. These figures come
from the sign-off command's view comparison of the ECO's views against
release 1.0's (its rebuilt check run with release 1.0's views as committed).

Release 1.2 (ECO 2) changes no pin, port, timing budget or outline either.
Its views come from ``make eco2-handoff`` into ``build/eco2/handoff/`` and
are committed under ``eco/eco2/views/``. The LEF and the pin order file are
byte for byte those of releases 1.0 and 1.1. For the front end nothing
changes. The trace memory writer sees different records only where an old
command's list beat meets a new command in its slot (*Woodrush-PSD
interface*, Commands): a read of the old command's next list page is no
longer attributed to it, and a walked segment whose second page finds no
free entry leaves its whole next segment untracked. Both cases still flag
the old command as before (``SLOT_REUSED``, ``ARRAY_FULL``).

In the Liberty models the cell area rises by 5.28 um2 (30,299.659 to
30,304.937 um2). About 420 of the 4,657 arcs of each model move, by at
most 1.33 ps (a setup constraint of ``req_header[84]`` at SS, 0.61 ps at FF),
and one input capacitance falls by 0.45 fF (``req_header[86]``), by the
nets around the new cells. These figures come from a comparison of the
tables of ``eco/eco2/views`` with ``eco/eco1/views``, model by model.

Release 2.0 is a new layout of the same block: both ECOs in the RTL, clock
gates on most register banks and 58 groups of spare cells. The outline, the
1,065 pins of the LEF and the pin order file are those of release 1.2, and
the sign-off frozen check holds them to an excerpt of 1.2's routed DEF; the
seven macros keep their places. The LEF differs from 1.2's only in its
obstruction shapes, which follow the new routing. The records are those of
release 1.2, since the bench of 1.2 passes unchanged.

The Liberty models are new, because every register that meets a port now
sits in a new placement and most of them behind a clock gate. Compared table
by table with release 1.2's models (first entry of each table, gen5 SS):

* cell area 30,304.9 to 30,851.5 um2, with the spare cells;
* setup and hold constraints of ``req_header``, ``req_timestamp`` and
  ``cpl_header`` move by up to 166 ps either way, within the port budgets
  of Port budgets, which the sign-off slack check holds;
* the ring pins, timed at 10 ns, move most: ``ring_in_data`` setup grows by
  up to 627 ps and ``ring_out_data`` clock to output by up to 207 ps, against
  the 5 ns that each side has;
* the scan inputs' constraints move by up to 194 ps, in shift at 10 ns.

Release 2.1 is a new layout of release 2.0's block with four mends in the
RTL (*Woodrush-PSD interface*, Errata of release 2.0). The LEF and the pin
order file are byte for byte those of release 2.0, so the outline, the pins
and their order are unchanged for both neighbours, and the seven macros keep
their places. The records differ from release 2.0's only in the four cases
of those errata: a long list on an idle stream is no longer cut by a
``QUEUE_FULL`` drop, a completion right after such a drop is no longer
walked, and the flag log now names every lost fetch and holds every flag of
a cycle while it has room.

The Liberty models are new with the layout. They hold the same 3,137 pin
and arc groups as release 2.0's, and the cell area grows from 30,832.7 to
31,714.1 um2. Compared table by table with release 2.0's models (first entry
of each table, gen5 SS):

* setup and hold constraints of the west inputs move by up to 172 ps
  (``req_timestamp``), 151 ps (``cpl_header``) and 137 ps (``req_header``),
  and the east outputs' clock to output by up to 66 ps, within the port
  budgets of Port budgets, which the sign-off slack check holds;
* the ring pins, timed at 10 ns, move most: a ``ring_in_data`` setup
  constraint by 645 ps (smaller) and ``ring_out_data`` clock to output by up
  to 77 ps, against the 5 ns that each side has;
* the scan inputs' constraints move by up to 333 ps, in shift at 10 ns.

Release 2.2 is a new layout of release 2.1's block with one mend in the RTL
(*Woodrush-PSD interface*, Errata of releases 1.0 to 2.1). The LEF and the
pin order file are byte for byte those of release 2.1, and so of release
2.0. The records are those of release 2.1; the flag log and
``EVENT_COUNT`` differ only where a read's entry is taken by a new command
at the read's third edge, where the ``DOUBLE_HIT`` flags and the flag of a
refused list fetch now name the command whose list the read overlapped.

The Liberty models are new with the layout and hold the same pin, bus and
timing groups as release 2.1's; the cell area grows from 31,714.1 to
31,730.9 um2. Compared table by table with release 2.1's models (first
entry of each table, gen5 SS, and shift SS for the scan pins):

* setup and hold constraints of the west inputs move by up to 181 ps
  (``req_timestamp``), 145 ps (``req_header``) and 140 ps
  (``cpl_header``), and the east outputs' clock to output by up to 66 ps,
  within the port budgets of Port budgets, which the sign-off slack check
  holds;
* the ring pins, timed at 10 ns: a ``ring_in_valid`` setup constraint by
  176 ps, ``ring_in_data`` by 126 ps and ``ring_out_data`` clock to output
  by 76 ps, against the 5 ns that each side has;
* the scan pins in shift: ``scan_out`` clock to output by 110 ps and the
  ``scan_in`` constraints by 74 ps, at 10 ns.

The block's power for the chip's budget is that of the sign-off power check
on the workload (gen5, TT), given in the README for each release. Release
2.2 draws 56.9 mW in R27 (goal 64 mW or less), against 57.4 mW for release
2.1 in R24 and 57.0 mW for release 2.0 in R20 (42.75 mW of it the macros'
share, their Liberty power and the 23 mW that the specification adds for
the arrays) and 72.29 mW for release 1.2. The static drop is 2.00% of the
supply on VDD and 1.32% on VSS (R27).

``make handoff`` builds these views from the routed layout into
``build/handoff/``, and ``make signoff`` runs it before the sign-off run. The
LEF, the nine Liberty models and the pin order file are committed under
``views/``, each with a first line that names the target that made it, and
the sign-off run compares them with the ones it has just built; in R10 all
eleven were equal, again in R11, the release run, and in R14, a clean
checkout of release 1.1's commit. Release 2.0's views were equal to the
rebuilt ones in R19, in R20 (a clean checkout) and in R21, its release run,
and stay in its commit. Release 2.1's views were equal to the rebuilt ones
in R24, a clean checkout, and in R25, its release run, and stay in its
commit. Release 2.2's views in ``views/`` were equal to the rebuilt ones in
R27 and R28, clean checkouts, the second with the release bars. The GDS,
the netlist, the SDC files and the SPEF stay in the build folder.

.. list-table::
   :header-rows: 1
   :widths: 14 34 52

   * - View
     - File
     - Content
   * - GDS
     - ``woodrush_psd.gds``
     - the routed block, with the fakeram macros as empty cells because the
       kit has no layout for them
   * - LEF
     - ``views/woodrush_psd.lef``
     - the 200.772 x 259.74 um outline, the 1,063 signal pins edge by edge in
       the order of their position, VDD and VSS as M9 pins along the 51
       straps, and obstructions over the whole outline on M1 to M8 and on M9
       between the straps
   * - Liberty
     - ``views/woodrush_psd_<mode>_<corner>.lib``
     - one model for each mode (``gen5``, ``gen4``, ``shift``) at each
       sign-off corner (SS, TT, FF), with arcs from the clock pins that
       include the clock insertion
   * - SDC
     - ``sdc/<mode>.sdc``
     - the mode's constraints with the shared file written in
   * - netlist
     - ``woodrush_psd.v``
     - the final Verilog netlist with the 36 scan chains stitched
   * - SPEF
     - ``spef/woodrush_psd_<corner>.spef``
     - parasitics of the routed layout, one file for each sign-off corner
   * - pin order
     - ``views/woodrush_psd_pins.csv``
     - the 838 west and 129 east pins from south to north, with their
       centre, direction and layer, for the front end and the trace memory
       writer

Each Liberty model is written by a session that holds the libraries of one
corner alone, so that no clock latency of another corner reaches it. The
models are made from the mode's constraints without ``set_driving_cell``,
because a driving cell on a clock port would add its delay to every arc. The
parent applies its own drivers. The exceptions that end on internal pins (the
crossings' bounds) are left out of the models, and no port arc depends on
them.

The parasitics come from one extraction of the final layout with the kit's
rules, with the platform's via resistances and the M8 and M9 values of the
flow's final report. The kit's rules hold a single model, so the three SPEF
files are equal, and the corners differ in the models only by their cell
libraries. The sign-off run's own extraction is also a single one.

The models give this insertion from the clock pin to the registers
(``max_clock_tree_path``, for a rising edge with 5 ps of input slew, views of
commit fb94029). They carry no port driver, where the own clock tree check
of the final layout counts the 24 ps of the specification's driver model and
measures 311.1 ps (gen5, SS) with the flow's parasitics.

.. list-table::
   :header-rows: 1

   * - Mode
     - Clock pin
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - ``gen5``
     - ``cap_g5_clk``
     - 269.9
     - 208.8
     - 179.8
   * - ``gen4``
     - ``cap_g4_clk``
     - 269.4
     - 208.2
     - 179.3
   * - ``shift``
     - ``scan_clk``
     - 287.2
     - 220.9
     - 189.3
   * - every mode
     - ``ring_clk``
     - 116.6
     - 93.8
     - 81.5

The capture clock pins also carry the minimum period of the registers that
they clock directly. For ``cap_g5_clk`` in the gen5 models it is 529 ps at
SS, 428 ps at TT and 363 ps at FF. The models' area attribute counts the
cells and macros only, and the LEF gives the outline.

Estimates. The SRAMs are the kit's fakeram abstracts, whose Liberty views are
typical only and are read unchanged at every corner. Every figure that rests
on them is an estimate:

* every macro timing arc, derated by 10% at every corner, and therefore every
  path and every model arc that passes through a macro
* the macro power of 4, 2 and 1 mW, and the IR drop at and under the macros
* the macros' layout, which is empty in the GDS

These figures are to be checked again when real SRAM views replace the
fakeram ones.
