# Abstract and parasitics of the final layout

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] libraries.tcl]
set views_dir $::env(VIEWS_DIR)
file mkdir $views_dir

read_db $::env(FLOW_DIR)/final/final.odb

write_abstract_lef -bloat_occupied_layers $views_dir/tonlesap_mmu.lef

# Parasitics
# The platform's rules hold a single RC set, so the three corners share one
# extraction and differ only in their Liberty. A trial on a placed database
# has no wires to extract and takes the placement estimate instead.
if {$::env(FINAL_TRIAL)} {
  read_corner_libraries {ss SS}
  source $platform_dir/setRC.tcl
  estimate_parasitics -placement -spef_file $views_dir/tonlesap_mmu.ss.spef
} else {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $views_dir/tonlesap_mmu.ss.spef
}
foreach corner {tt ff} {
  file copy -force $views_dir/tonlesap_mmu.ss.spef $views_dir/tonlesap_mmu.$corner.spef
}
