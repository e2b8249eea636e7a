foreach name {DEF_FILE SDC_FILE OUT} {
  if {![info exists env($name)]} {
    puts stderr "late_clock_pin: $name is not set"
    exit 2
  }
}
set buffers 12

# LAYOUT
set platform $env(FLOW_HOME)/platforms/asap7
foreach group {AO INVBUF OA SEQ SIMPLE} {
  foreach vt {LVT RVT SLVT} {
    read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_2*]] 0]
  }
}
set macros {fakeram_256x128 fakeram_256x64 fakeram7_256x32}
foreach macro $macros {
  read_liberty $platform/lib/NLDM/$macro.lib
}
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macros {
  read_lef $platform/lef/$macro.lef
}
read_def $env(DEF_FILE)
set ::clock_tree_built 1
read_sdc $env(SDC_FILE)

# BUFFER STRING
set clock_pin [lindex [all_registers -clock core_clk -clock_pins] 0]
if {$clock_pin eq ""} {
  puts stderr "late_clock_pin: no core_clk register clock pin"
  exit 1
}
set block [ord::get_db_block]
set register [sta::sta_to_db_inst [get_cells -of_objects $clock_pin]]
set register_pin [$register findITerm [get_property $clock_pin lib_pin_name]]
set net [$register_pin getNet]
$register_pin disconnect
set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
lassign [$register getLocation] x y

for {set index 0} {$index < $buffers} {incr index} {
  set buffer [odb::dbInst_create $block $master late_clock_buffer_$index]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  set net [odb::dbNet_create $block late_clock_net_$index]
  [$buffer findITerm Y] connect $net
}
$register_pin connect $net

write_def $env(OUT)
puts "late_clock_pin: $buffers buffers in front of [get_full_name $clock_pin]"
