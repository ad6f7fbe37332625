# Scan chains of a stitched design, for the failing cases of the layout check

source [file join [file dirname [info script]] .. .. scripts net_source.tcl]

proc clock_root {inst} {
  return [lindex [source_of [[$inst findITerm CLK] getNet] {{^ICG} CLK {^(BUF|INV|HB)} A}] 1]
}

# Chains by the index of their scan_in port, each a list of flop names
proc scan_chains {block} {
  set next {}
  set heads {}
  foreach inst [$block getInsts] {
    if {![regexp {^SDF[HL]x} [[$inst getMaster] getName]]} continue
    lassign [source_of [[$inst findITerm SI] getNet] {{^(BUF|INV|HB)} A}] kind from pin
    if {$kind eq "pin" && $pin eq "QN" && $from ne [$inst getName]} {
      dict set next $from [$inst getName]
    } elseif {$kind eq "port" && [regexp {^scan_in\[(\d+)\]$} $from -> chain]} {
      dict set heads $chain [$inst getName]
    }
  }
  set chains {}
  dict for {chain flop} $heads {
    set members [list $flop]
    while {[dict exists $next $flop] && [llength $members] < 100000} {
      set flop [dict get $next $flop]
      lappend members $flop
    }
    dict set chains $chain $members
  }
  if {![dict size $chains]} {
    error "no scan chains in the source database"
  }
  return $chains
}
