read_db $::env(HANDOFF_ODB)

# EXTRACTION
# The platform's via values and the M8 and M9 values of the final report are
# set first, as for the flow's own extraction. The kit's rules hold a single
# model, so one extraction serves every corner.
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FLOW_DIR)/layer_rc.tcl
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(HANDOFF_SPEF)
