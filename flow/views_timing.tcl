# Liberty model of the block at one corner, in functional mode

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] libraries.tcl]
set views_dir $::env(VIEWS_DIR)
set corner $::env(VIEWS_CORNER)

# One corner a session, since with several loaded the fast model takes the
# slow corner's clock-to-output. The SRAM's typical view serves at every
# corner, so arcs through the SRAMs are estimates.
read_db $::env(FLOW_DIR)/final/final.odb
read_corner_libraries [list $corner [string toupper $corner]]
read_spef $views_dir/tonlesap_mmu.$corner.spef

# Constraints without input drivers
# write_timing_model adds the SDC's driving cell to every arc from an input,
# so set_driving_cell is skipped while the SDC is read. The SDC as read is
# kept beside the log, where make checks it.
rename ::set_driving_cell ::set_driving_cell_kept
proc ::set_driving_cell {args} {}
set ::clock_tree_built [expr {!$::env(FINAL_TRIAL)}]
read_constraints constraints/func.sdc
rename ::set_driving_cell ""
rename ::set_driving_cell_kept ::set_driving_cell
write_sdc -no_timestamp $::env(VIEWS_MODEL_SDC)

write_timing_model -library_name tonlesap_mmu_$corner -cell_name tonlesap_mmu \
  $views_dir/tonlesap_mmu.$corner.lib
