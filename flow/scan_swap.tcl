# Scan flop swap on the mclk and hclk flops

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] scan_common.tcl]
set flow_dir $::env(FLOW_DIR)

read_db $flow_dir/3_pdn.odb
set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "no net scan_en"
}

set swapped {mclk 0 hclk 0}
set kept {}
set unknown {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![[$inst getMaster] isSequential]} continue
  set root [clock_root [$inst findITerm CLK]]
  if {![regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(R|L|SL)$} $master_name -> edge size flavour]} {
    dict incr kept "$root $master_name"
    continue
  }
  if {$root eq ""} {
    lappend unknown [$inst getName]
    continue
  }
  if {$root ni {mclk hclk}} {
    dict incr kept "$root $master_name"
    continue
  }
  set scan_master [$db findMaster SDF${edge}x${size}_ASAP7_75t_${flavour}]
  if {$scan_master eq "NULL"} {
    error "no scan twin for $master_name"
  }

  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set location [$inst getLocation]
  set orientation [$inst getOrient]
  set status [$inst getPlacementStatus]
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SE] connect $scan_enable
  # Until the chains are stitched, SI takes the flop's own QN, so that every
  # output already carries the one scan load that a chain will give it.
  [$scan_inst findITerm SI] connect [dict get $nets QN]
  $scan_inst setOrient $orientation
  $scan_inst setLocation {*}$location
  $scan_inst setPlacementStatus $status
  dict incr swapped $root
}
if {[llength $unknown]} {
  error "[llength $unknown] flops have no clock port behind them: [lrange $unknown 0 9]"
}

# Scan enable fan-out
# With every SE pin on the one scan_en net, each timing update during repair
# walks all of them, and repair of a flop's output takes seconds. SE pins are
# split into groups of 64, in name order so that a group stays within a unit,
# each behind its own buffer. Repair sizes and re-buffers these after placement.
set scan_pins {}
foreach iterm [$scan_enable getITerms] {
  if {[[$iterm getMTerm] getName] eq "SE" && [string match SDF* [[[$iterm getInst] getMaster] getName]]} {
    lappend scan_pins [list [[$iterm getInst] getName] $iterm]
  }
}
set scan_pins [lsort -dictionary -index 0 $scan_pins]
set buffer_master [$db findMaster BUFx4_ASAP7_75t_L]
set group_size 64
set groups 0
for {set first 0} {$first < [llength $scan_pins]} {incr first $group_size} {
  set buffer [odb::dbInst_create $block $buffer_master scan_enable_buffer_$groups]
  set net [odb::dbNet_create $block scan_enable_$groups]
  [$buffer findITerm A] connect $scan_enable
  [$buffer findITerm Y] connect $net
  foreach pin [lrange $scan_pins $first [expr {$first + $group_size - 1}]] {
    set iterm [lindex $pin 1]
    $iterm disconnect
    $iterm connect $net
  }
  incr groups
}

global_connect
check_supply_pins $block

set report [open $flow_dir/reports/scan_swap.rpt w]
dict for {clock count} $swapped {
  puts $report "$clock: $count flops swapped"
}
puts $report "scan enable: $groups buffers of up to $group_size SE pins"
dict for {kind count} $kept {
  lassign $kind clock master_name
  puts $report "$clock: $count $master_name kept"
}
close $report

write_db $flow_dir/4_scan.odb
