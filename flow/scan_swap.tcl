# Scan flop swap

# Replace every flop by its scan twin, with the enable on scan_en. Chains are
# stitched by location after global placement, so SCD stays open until then.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  utl::error FLW 920 "scan_swap: port scan_en drives no net"
}

# Collect the flops first, since the loop below edits the block
set flops {}
foreach inst [$block getInsts] {
  if {[regexp {^sky130_fd_sc_hd__(e?df[a-z]+)_([0-9]+)$} [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}

set swapped 0
foreach inst $flops {
  set old_master [$inst getMaster]
  set scan_name [regsub {^sky130_fd_sc_hd__} [$old_master getName] {sky130_fd_sc_hd__s}]
  set scan_master [$db findMaster $scan_name]
  if {$scan_master eq "NULL"} {
    utl::error FLW 921 "scan_swap: no scan twin $scan_name for [$inst getName]"
  }

  # Keep the name and every connection
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  $inst rename "${name}__unscanned"
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  odb::dbInst_destroy $inst
  foreach {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SCE] connect $scan_enable
  incr swapped
}
puts "scan_swap: $swapped flops replaced by scan flops"
