# Stitched design with a synchronizer first stage moved to the end of its chain

source [file join [file dirname [info script]] layout_scan_trace.tcl]
read_db $::env(SOURCE_ODB)
set block [ord::get_db_block]

set moved ""
dict for {chain members} [scan_chains $block] {
  set index [lsearch -glob [lrange $members 0 end-1] *first_stage*]
  if {$index >= 0} {
    set moved [$block findInst [lindex $members $index]]
    set after [$block findInst [lindex $members [expr {$index + 1}]]]
    set last [$block findInst [lindex $members end]]
    break
  }
}
if {$moved eq ""} {
  error "no synchronizer first stage inside a chain"
}

# The scan_out port hangs on the last flop's QN, directly or through buffers
# and the AND gate that holds it low outside shift.
set last_output [[$last findITerm QN] getNet]
set port [$block findBTerm "scan_out\[$chain\]"]
set net [$port getNet]
set tail ""
if {$net eq $last_output} {
  set tail $port
}
for {set depth 0} {$depth < 16 && $tail eq ""} {incr depth} {
  set driver [[$net getFirstOutput] getInst]
  if {![regexp {^(BUF|INV|HB|AND2)} [[$driver getMaster] getName]]} break
  set input [$driver findITerm A]
  set net [$input getNet]
  if {$net eq $last_output} {
    set tail $input
  }
}
if {$tail eq ""} {
  error "scan_out\[$chain\] is not driven from [$last getName]"
}

# The chain skips the moved flop, which then follows the last flop.
set moved_input [$moved findITerm SI]
set before [$moved_input getNet]
set after_input [$after findITerm SI]
$after_input disconnect
$after_input connect $before
$moved_input disconnect
$moved_input connect $last_output
$tail disconnect
$tail connect [[$moved findITerm QN] getNet]
puts "moved [$moved getName] to the end of scan chain $chain, after [$last getName]"

write_db $::env(CASE_ODB)
