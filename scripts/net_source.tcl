# Source of a net: followed back through the cells that pass a signal on
# (buffers and inverters, for clocks also clock gates) to a port or to the
# output pin that drives it
proc source_of {net passes} {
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
