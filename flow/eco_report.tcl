# ECO stage, third run: the figures after repair, on parasitics extracted from
# the new routes. It renames 10_eco_routed.odb to 10_eco.odb once they are
# written, so that the stage's database exists only after all three runs.

source [file join [file dirname [info script]] eco_common.tcl]
open_eco_report a

read_for_timing $flow_dir/10_eco_routed.odb
define_process_corner -ext_model_index 0 X
puts $report [join [read_extracted_parasitics] "\n"]
note_step extraction

report_figures "After repair"
report_paths $reports/eco_after.rpt
close $report
file rename -force $flow_dir/10_eco_routed.odb $flow_dir/10_eco.odb
