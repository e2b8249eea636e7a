# Chains are stitched on the first global placement, and the spare cells
# join after them, so that no spare flop goes into a chain.
source [file join $::env(FLOW_DIR_HOOKS) scan_stitch.tcl]
source [file join $::env(FLOW_DIR_HOOKS) spare_cells.tcl]
