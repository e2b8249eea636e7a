include = "signoff/woodrush_psd_block.toml"
name = "woodrush_psd_eco2"
design = "build/eco2/src/design.json"
patience = 3

[files]
synth = "build/eco2/synth/woodrush_psd.v"
def = "build/eco2/pnr/final.def"
gds = "build/eco2/pnr/final.gds"

# RELEASE 1.1 LAYOUT
# The start is the DEF written from release 1.1's routed database, the ECO 1
# layout. The 38 new cells are added cells, and no start cell is moved,
# removed or resized, so no except entry is needed.
[frozen]
start = "build/eco1/pnr/results/asap7/woodrush_psd/eco1/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "ECO 2 adds the late free of the match entries and changes no start cell"

# SIZE OF THE CHANGE
# The gate plan holds 38 cells: two compares of the write buffer's slot with
# the slots taken one and two edges ago (16 XOR2, 4 OR4), the late free
# condition (2 OA31) and one OA21 at the next valid flag of each of the 16
# entries.
[[goal]]
figure = "cells_added"
max = 76

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# The edit explains 97 nets: the 38 new ones and the 59 that take new pins
# (43 register outputs read by the new cells and the 16 old inputs of the
# valid flags). The detailed router also reroutes neighbours where the new
# pins first left violations, 3 in the ECO's own run.
[[goal]]
figure = "nets_rerouted"
max = 120

# HAND-OFF VIEWS
[[rebuilt]]
committed = "eco/eco2/views/woodrush_psd.lef"
built = "build/eco2/handoff/views/woodrush_psd.lef"

[[rebuilt]]
committed = "eco/eco2/views/woodrush_psd_*.lib"
built = "build/eco2/handoff/views/woodrush_psd_*.lib"

[[rebuilt]]
committed = "eco/eco2/views/woodrush_psd_pins.csv"
built = "build/eco2/handoff/views/woodrush_psd_pins.csv"
