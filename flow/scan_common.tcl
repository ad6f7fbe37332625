# Clock source of a register, through buffers, inverters and clock gates
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set master [[$driver getInst] getMaster]
    switch -regexp [$master getName] {
      {^ICG}           { set input CLK }
      {^(BUF|INV|HB)}  { set input A }
      default          { return "" }
    }
    set net [[[$driver getInst] findITerm $input] getNet]
  }
  return ""
}
