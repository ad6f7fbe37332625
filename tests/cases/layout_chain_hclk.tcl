# Stitched design with an hclk flop traded into an mclk chain

source [file join [file dirname [info script]] layout_scan_trace.tcl]
read_db $::env(SOURCE_ODB)
set block [ord::get_db_block]

set picked {}
dict for {chain members} [scan_chains $block] {
  set flop [$block findInst [lindex $members [expr {[llength $members] / 2}]]]
  set root [clock_root $flop]
  if {$root in {mclk hclk} && ![dict exists $picked $root]} {
    dict set picked $root [list $chain $flop]
  }
}
if {![dict exists $picked mclk] || ![dict exists $picked hclk]} {
  error "no mclk and hclk chains to trade between"
}

# The two flops swap their scan inputs.
lassign [dict get $picked mclk] mclk_chain mclk_flop
lassign [dict get $picked hclk] hclk_chain hclk_flop
set mclk_input [$mclk_flop findITerm SI]
set hclk_input [$hclk_flop findITerm SI]
set mclk_net [$mclk_input getNet]
set hclk_net [$hclk_input getNet]
$mclk_input disconnect
$hclk_input disconnect
$mclk_input connect $hclk_net
$hclk_input connect $mclk_net
puts "traded [$hclk_flop getName] of chain $hclk_chain into chain $mclk_chain for [$mclk_flop getName]"

write_db $::env(CASE_ODB)
