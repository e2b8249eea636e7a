include = "signoff/woodrush_psd.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/synth/woodrush_psd.v"
def = "build/pnr/final.def"
gds = "build/pnr/final.gds"

# MACROS
[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x32"

# MODES
[[mode]]
name = "gen5"
sdc = ["constraints/gen5.sdc"]

[[mode]]
name = "gen4"
sdc = ["constraints/gen4.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# SCAN
[[inserted]]
hold = { scan_enable = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; the RTL holds the ports with outputs tied low"
