# Final stage: supplies, then the database, DEF, netlist and SDC for sign-off

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] libraries.tcl]
set final_dir $::env(FLOW_DIR)/final
file mkdir $final_dir

read_db $::env(FINAL_INPUT)
set block [ord::get_db_block]

# Supplies
global_connect
check_supply_pins $block

write_def $final_dir/final.def

# Netlist
# Taps, fill and decap have supply pins only and no model, so they stay out.
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signal_pins [lsearch -all -inline -not -regexp \
      [lmap mterm [$master getMTerms] {$mterm getSigType}] {^(POWER|GROUND)$}]
    if {![llength $signal_pins]} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $final_dir/final.v

# Constraints
read_corner_libraries {ss SS}
set ::clock_tree_built [expr {!$::env(FINAL_TRIAL)}]
read_constraints $::env(SDC_FILE)
write_sdc -no_timestamp $final_dir/final.sdc

write_db $final_dir/final.odb
