read_db $::env(STAGE_ODB)
write_def $::env(STAGE_DEF)

# Netlist for the equivalence check
if {[info exists ::env(STAGE_NETLIST)]} {
  write_verilog $::env(STAGE_NETLIST)
}
