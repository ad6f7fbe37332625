# One mode's constraints, as read on the final layout at every corner

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] libraries.tcl]
set views_dir $::env(VIEWS_DIR)
set mode $::env(VIEWS_MODE)

read_db $::env(FLOW_DIR)/final/final.odb

# Corners
# Port delays count from the register nearest the mean clock arrival at every
# corner loaded, so all three are read with their parasitics.
read_corner_libraries {ss SS tt TT ff FF}
foreach corner {ss tt ff} {
  read_spef -corner $corner $views_dir/tonlesap_mmu.$corner.spef
}

set ::clock_tree_built [expr {!$::env(FINAL_TRIAL)}]
read_constraints constraints/$mode.sdc
write_sdc -no_timestamp $views_dir/tonlesap_mmu.$mode.sdc
