# ECO edit procedures

# Find cells by their RTL register names
proc eco_register {name} {
  foreach inst [[ord::get_db_block] getInsts] {
    set plain [string map {\\ ""} [$inst getName]]
    if {[string first "${name}\$" $plain] == 0} {
      return $inst
    }
  }
  error "ECO: no register $name"
}

proc eco_pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "ECO: [$inst getName]/$pin is not connected"
  }
  return [$iterm getNet]
}

proc eco_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Follow buffers back from a net to the port that feeds it
proc eco_source_port {net} {
  while {1} {
    if {[llength [$net getBTerms]] > 0} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver [eco_driver $net]
    if {$driver eq "" || ![string match "*BUF*" [[[$driver getInst] getMaster] getName]]
        && ![string match "HB*" [[[$driver getInst] getMaster] getName]]} {
      return ""
    }
    set net [eco_pin_net [$driver getInst] A]
  }
}

# Add a cell beside a point, with its pins on the given nets
proc eco_cell {name master x y connections} {
  set block [ord::get_db_block]
  set cell [[ord::get_db] findMaster $master]
  if {$cell eq "NULL"} {
    error "ECO: no master $master"
  }
  if {[$block findInst $name] ne "NULL"} {
    error "ECO: $name exists already"
  }
  set inst [odb::dbInst_create $block $cell $name]
  set micron [$block getDbUnitsPerMicron]
  $inst setLocation [expr {round($x * $micron)}] [expr {round($y * $micron)}]
  $inst setPlacementStatus PLACED
  foreach {pin net} $connections {
    [$inst findITerm $pin] connect $net
  }
  return $inst
}

proc eco_new_net {name} {
  set block [ord::get_db_block]
  if {[$block findNet $name] ne "NULL"} {
    error "ECO: net $name exists already"
  }
  return [odb::dbNet_create $block $name]
}

proc eco_location {inst} {
  set micron [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [$inst getLocation] x y
  return [list [expr {$x / double($micron)}] [expr {$y / double($micron)}]]
}

# Remove a cell and every net that only it joined to one other pin
proc eco_remove_cell {name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "ECO: no cell $name"
  }
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend nets $net
    }
  }
  odb::dbInst_destroy $inst
  foreach net $nets {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] <= 1} {
      odb::dbNet_destroy $net
    }
  }
}
