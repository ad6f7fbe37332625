# Scan chains of a stitched design, for the failing cases of the layout check

proc traced_source {net passes} {
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      return {none}
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return {none}
    }
    set inst [$driver getInst]
    set input ""
    dict for {pattern pin} $passes {
      if {[regexp $pattern [[$inst getMaster] getName]]} {
        set input $pin
        break
      }
    }
    if {$input eq ""} {
      return [list pin [$inst getName] [[$driver getMTerm] getName]]
    }
    set net [[$inst findITerm $input] getNet]
  }
  return {none}
}

proc clock_root {inst} {
  return [lindex [traced_source [[$inst findITerm CLK] getNet] {{^ICG} CLK {^(BUF|INV|HB)} A}] 1]
}

# Chains by the index of their scan_in port, each a list of flop names
proc scan_chains {block} {
  set next {}
  set heads {}
  foreach inst [$block getInsts] {
    if {![regexp {^SDF[HL]x} [[$inst getMaster] getName]]} continue
    lassign [traced_source [[$inst findITerm SI] getNet] {{^(BUF|INV|HB)} A}] kind from pin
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
