include = "signoff/woodrush_psd_block.toml"
name = "woodrush_psd_eco1"
design = "build/eco1/src/design.json"
patience = 3

[files]
synth = "build/eco1/synth/woodrush_psd.v"
def = "build/eco1/pnr/final.def"
gds = "build/eco1/pnr/final.gds"

# RELEASE 1.0 LAYOUT
# The start is the DEF written from release 1.0's routed database, because
# the database itself carries a schema that the sign-off tools do not read.
# The 88 new cells are added cells, not moved ones, so they need no except
# entry (one that matches no change fails).
[frozen]
start = "build/pnr/results/asap7/woodrush_psd/base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "ECO 1 adds the live-entry gate of the next-address table read and changes no start cell"

# SIZE OF THE CHANGE
# The gate plan holds 88 cells: the fetch select (2 inverters, 8 AO22), the
# entry decode (4 inverters, 24 AND2), the 16-entry read of the valid flag
# and generation (32 AO22, 8 OR4, 4 OR2), the compare (3 XNOR2, an inverter,
# an AND5) and the gate on the read flag (an AND2).
[[goal]]
figure = "cells_added"
max = 176

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# The edit explains 170 nets: the 88 new ones and the 82 that take new pins
# (81 register outputs read by the new cells and the old input of the read
# flag). The detailed router also reroutes neighbours where the new pins
# first left violations, 20 in the ECO's own run.
[[goal]]
figure = "nets_rerouted"
max = 200

# HAND-OFF VIEWS
[[rebuilt]]
committed = "eco/eco1/views/woodrush_psd.lef"
built = "build/eco1/handoff/views/woodrush_psd.lef"

[[rebuilt]]
committed = "eco/eco1/views/woodrush_psd_*.lib"
built = "build/eco1/handoff/views/woodrush_psd_*.lib"

[[rebuilt]]
committed = "eco/eco1/views/woodrush_psd_pins.csv"
built = "build/eco1/handoff/views/woodrush_psd_pins.csv"
