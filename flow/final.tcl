# Final stage: fill and supplies, then the database, DEF, netlist and SDC for sign-off

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] libraries.tcl]
set final_dir $::env(FLOW_DIR)/final
file mkdir $final_dir

read_db $::env(FINAL_INPUT)
set block [ord::get_db_block]

# Stale parasitics
# The ECO stage's repair run extracts the routed block and writes its database
# with that extraction inside, and the routing run then routes every net again,
# so the RC networks that reach this stage describe wires that no longer exist.
# Nothing after this stage reads them (sign-off and the views extract their
# own), and they held 76 MB of r25's 364 MB ECO database; sign-off estimates a
# step's memory from this database's size. Every net's are removed here.
set stale 0
foreach net [$block getNets] {
  if {[$net getRSegCount] || [$net getCapNodeCount] || [$net getCcCount]} {
    $net destroyParasitics
    incr stale
  }
}
puts "nets whose stale parasitics were removed: $stale"

# Guides
# The route stage's database keeps every net's guides, which nothing after
# routing reads. When this stage takes it directly (FINAL_INPUT), they would
# grow the final database by about a third, and sign-off would then run its
# steps one after another.
set guided [lsearch -all -inline -not [lmap net [$block getNets] {
  expr {[llength [$net getGuides]] ? $net : ""}
}] {}]
foreach net $guided {
  $net clearGuides
}
puts "nets whose guides were cleared: [llength $guided]"

# Fill and decap
# Every row gap is filled after routing, because sign-off's LVS needs each
# n-well to reach a tap and its DRC wants full rows. The placer takes the widest
# master that fits, so decaps fill most of each gap (226,758 cells on run r15,
# where FILLER and FILLERxp5 alone took 1,020,590), and sign-off sizes its
# memory by this database. Decaps after routing are safe here because the
# router puts no wire on M1 and its V1 landings stay within a pin's width, while
# a decap's own M1 lies at least 40 nm inside its edges. Without a master of
# each threshold flavour the placer stops with DPL-0050.
filler_placement [concat {*}[lmap vt $vt_flavours {
  lmap cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    string cat $cell _ASAP7_75t_ $vt
  }
}]]
check_placement -verbose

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
