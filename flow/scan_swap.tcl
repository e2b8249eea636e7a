set block [ord::get_db_block]
set db [ord::get_db]

# Synchronizer flops stay plain: the clock mux's own and the reset synchronizers.
set keep_pattern {u_clock_mux[./]u_sync_|u_[A-Za-z0-9_]*reset_sync}

set swapped 0
set kept {}
set refused {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  set name [string map {\\ ""} [$inst getName]]
  if {![regexp {^(DFF|SDF|DHL|DLL|ASYNC)} $master_name]} {
    continue
  }
  if {[regexp $keep_pattern $name]} {
    lappend kept $name
    continue
  }
  if {![regexp {^DFF([HL])QNx(\d)_(ASAP7_75t_\w+)$} $master_name -> edge strength flavor]} {
    if {![regexp {^SDF} $master_name]} {
      lappend refused "$name ($master_name)"
    }
    continue
  }

  # The scan twin has the same QN and D, with SE and SI added.
  set scan_master [$db findMaster "SDF${edge}x${strength}_${flavor}"]
  if {$scan_master eq "NULL"} {
    lappend refused "$name ($master_name)"
    continue
  }
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  set inst_name [$inst getName]
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $inst_name]
  foreach {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  incr swapped
}

utl::info FLW 910 "scan swap: $swapped flops to scan flops, [llength $kept] synchronizer flops kept"
foreach name $kept {
  utl::info FLW 911 "  kept $name"
}
if {[llength $refused] > 0} {
  foreach name $refused {
    utl::warn FLW 912 "  no scan twin: $name"
  }
  utl::error FLW 913 "[llength $refused] flops have no scan twin; full scan needs them changed in the RTL"
}
