# Stitched design with scan chain 5 cut in the middle

source [file join [file dirname [info script]] layout_scan_trace.tcl]
read_db $::env(SOURCE_ODB)
set block [ord::get_db_block]

set members [dict get [scan_chains $block] 5]
set middle [expr {[llength $members] / 2}]
set cut [$block findInst [lindex $members $middle]]
set scan_input [$cut findITerm SI]
$scan_input disconnect
$scan_input connect [[$cut findITerm QN] getNet]
puts "cut scan chain 5 after [lindex $members [expr {$middle - 1}]], flop $middle of [llength $members]"

write_db $::env(CASE_ODB)
