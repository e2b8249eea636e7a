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
