include = "signoff/woodrush_psd_block.toml"
design = "design.json"
patience = 3

[files]
synth = "build/synth/woodrush_psd.v"
def = "build/pnr/final.def"
gds = "build/pnr/final.gds"

# HAND-OFF VIEWS
[[rebuilt]]
committed = "views/woodrush_psd.lef"
built = "build/handoff/views/woodrush_psd.lef"

[[rebuilt]]
committed = "views/woodrush_psd_*.lib"
built = "build/handoff/views/woodrush_psd_*.lib"

[[rebuilt]]
committed = "views/woodrush_psd_pins.csv"
built = "build/handoff/views/woodrush_psd_pins.csv"

# RELEASE 1.2 OUTLINE
# The start is an excerpt of release 1.2's routed DEF with its die area,
# rows, macros and pins (make release-outline). The neighbours keep the pins,
# their order and the LEF. Placement holds only the seven macros, which keep
# their places; the cells and the clock tree are new with the clock gates.
[frozen]
start = "signoff/woodrush_psd_1.2_outline.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "Releases 2.0 to 2.2 are placed and clocked anew inside release 1.2's outline, pins and macro places"

# POWER
# Release 1.2 read 72.29 mW, of which the macros take 42.75 mW. Clock gating
# takes the cells and clock from 29.54 mW to at most 21.25 mW.
[[goal]]
figure = "power_mw"
max = 64.0
