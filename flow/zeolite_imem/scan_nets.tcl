# Scan net helpers

# Find a port's net, making one if the port drives nothing yet
proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# Name the clock port behind a clock pin, through clock gates
proc clock_domain {net} {
  for {set depth 0} {$depth < 4 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set source ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
        set source [[[$iterm getInst] findITerm CLK] getNet]
      }
    }
    if {$source eq ""} {
      return ""
    }
    set net $source
  }
  return ""
}
