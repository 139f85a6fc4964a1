# Floorplan check

set database $::env(CHECK_ODB)
puts "check: $database against the floorplan targets"
read_db $database
set block [ord::get_db_block]
set micron [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
set failures 0

proc fail {message} {
  global failures
  puts "check: FAIL $message"
  incr failures
}

proc pass {message} {
  puts "check: pass $message"
}

# Read the flow settings
set settings {}
set config [open $::env(PROJECT_DIR)/flow/config.mk]
foreach line [split [read $config] "\n"] {
  if {[regexp {^export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
    dict set settings $name $value
  }
}
close $config
foreach name {DIE_AREA CORE_AREA MACRO_ROWS_HALO_X MACRO_ROWS_HALO_Y
  MIN_ROUTING_LAYER MAX_ROUTING_LAYER} {
  if {![dict exists $settings $name]} {
    fail "flow/config.mk sets no $name"
    dict set settings $name 0
  }
}

# Check the routing layers
set min_layer [dict get $settings MIN_ROUTING_LAYER]
set max_layer [dict get $settings MAX_ROUTING_LAYER]
if {$max_layer eq "M7" && $min_layer in {M1 M2}} {
  pass "signal layers $min_layer to $max_layer"
} else {
  fail "signal layers $min_layer to $max_layer, not within M1 to M7"
}

# Check the outline against its fixed settings
set die [$block getDieArea]
set core [$block getCoreArea]
set core_left [$core xMin]
set core_right [$core xMax]
set core_bottom [$core yMin]
set core_top [$core yMax]
foreach {name box} [list DIE_AREA $die CORE_AREA $core] {
  set built [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($micron)}}]
  set same 1
  foreach value $built setting [dict get $settings $name] {
    if {$setting eq "" || abs($value - $setting) > 0.001} {
      set same 0
    }
  }
  if {$same} {
    pass "$name [dict get $settings $name]"
  } else {
    fail "$name is $built, the settings give [dict get $settings $name]"
  }
}
set ratio [expr {double([$core dx]) / [$core dy]}]
if {$ratio >= 1.4 && $ratio <= 1.6} {
  pass [format "core %.2f x %.2f um (%.2f:1)" \
    [expr {[$core dx] / $micron}] [expr {[$core dy] / $micron}] $ratio]
} else {
  fail [format "core %.2f:1, not about 1.5:1" $ratio]
}

# Collect the macros and the placed cells
set ways {}
set banks {}
set macro_area 0.0
set cell_area 0.0
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + $area}]
    lappend cells $inst
    continue
  }
  set macro_area [expr {$macro_area + $area}]
  set name [$inst getName]
  if {[regexp {u_dictionary[./]u_way_([0-7])[./]u_macro$} $name -> way]} {
    dict set ways $way $inst
  } elseif {[regexp {u_path_buffer[./]u_bank_([01])_(low|high)[./]u_macro$} $name -> bank half]} {
    dict set banks $bank,$half $inst
  } else {
    fail "macro $name is not a dictionary way or a buffer bank"
  }
}
if {[dict size $ways] != 8 || [dict size $banks] != 4} {
  fail "found [dict size $ways] dictionary ways and [dict size $banks] buffer banks, not 8 and 4"
  exit 1
}

# Check the utilization
set utilization [expr {100.0 * ($cell_area + $macro_area) / ([$core dx] * double([$core dy]))}]
if {$utilization >= 50 && $utilization <= 62} {
  pass [format "utilization %.1f%%" $utilization]
} else {
  fail [format "utilization %.1f%%, outside 50%% to 62%%" $utilization]
}

# Check orientation and placement of every macro
set tolerance [expr {0.1 * $micron}]
foreach inst [concat [dict values $ways] [dict values $banks]] {
  set orientation [$inst getOrient]
  if {$orientation ni {R0 MY}} {
    fail "[$inst getName] is $orientation, not R0 or MY"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "[$inst getName] is not fixed"
  }
  set box [$inst getBBox]
  if {[$box xMin] < $core_left || [$box xMax] > $core_right || [$box yMin] < $core_bottom \
      || [$box yMax] > $core_top} {
    fail "[$inst getName] lies outside the core"
  }
}

# Check one macro row of four face-to-face pairs, flush with the side edges
proc box {inst} {
  return [$inst getBBox]
}
set row_bottom [[box [dict get $ways 0]] yMin]
for {set way 0} {$way < 8} {incr way} {
  if {abs([[box [dict get $ways $way]] yMin] - $row_bottom) > $tolerance} {
    fail "dictionary way $way is not in the row of way 0"
  }
}
if {abs([[box [dict get $ways 0]] xMin] - $core_left) > $tolerance} {
  fail "dictionary way 0 is not flush with the west core edge"
}
if {abs([[box [dict get $ways 7]] xMax] - $core_right) > $tolerance} {
  fail "dictionary way 7 is not flush with the east core edge"
}

# Check each pair: mirrored west macro, pins facing a channel of 15 um or more
proc check_pair {label west east} {
  global micron
  set gap [expr {([[box $east] xMin] - [[box $west] xMax]) / $micron}]
  if {[$west getOrient] ne "MY" || [$east getOrient] ne "R0"} {
    fail "$label is [$west getOrient]/[$east getOrient], not face to face (MY/R0)"
  } elseif {$gap < 15.0} {
    fail [format "%s channel is %.2f um, below 15 um" $label $gap]
  } else {
    pass [format "%s face to face, channel %.2f um" $label $gap]
  }
}
foreach {west east} {0 1 2 3 4 5 6 7} {
  check_pair "ways $west and $east" [dict get $ways $west] [dict get $ways $east]
}
check_pair "bank 0" [dict get $banks 0,low] [dict get $banks 0,high]
check_pair "bank 1" [dict get $banks 1,low] [dict get $banks 1,high]

# Check that the gaps between pairs are abutted or wide enough for tapped rows
foreach {west east} {1 2 3 4 5 6} {
  set gap [expr {([[box [dict get $ways $east]] xMin] - [[box [dict get $ways $west]] xMax]) / $micron}]
  if {$gap > 0.1 && $gap < 14.0} {
    fail [format "gap of %.2f um between ways %d and %d" $gap $west $east]
  }
}

# Check the buffer banks in the south band, flush with the south edge
foreach {key inst} $banks {
  if {[[box $inst] yMax] > $row_bottom} {
    fail "buffer bank $key reaches into the dictionary row"
  }
  if {abs([[box $inst] yMin] - $core_bottom) > $tolerance} {
    fail "buffer bank $key is not flush with the south core edge"
  }
}
pass [format "dictionary row at y %.2f um, buffer banks in the south band" \
  [expr {($row_bottom - $core_bottom) / $micron}]]

# Check row halos: the setting, the rows and the placed cells
set halo_x [expr {[dict get $settings MACRO_ROWS_HALO_X] * $micron}]
set halo_y [expr {[dict get $settings MACRO_ROWS_HALO_Y] * $micron}]
if {$halo_x <= 0 || $halo_x > 1.5 * $micron || $halo_y <= 0} {
  fail "row halo [dict get $settings MACRO_ROWS_HALO_X] um, not an explicit halo of 1.5 um or less"
}
set keepouts {}
foreach inst [concat [dict values $ways] [dict values $banks]] {
  set macro [box $inst]
  lappend keepouts [list [$inst getName] [expr {[$macro xMin] - $halo_x + 1}] \
    [expr {[$macro yMin] - $halo_y + 1}] [expr {[$macro xMax] + $halo_x - 1}] \
    [expr {[$macro yMax] + $halo_y - 1}]]
}
proc inside {box keepout} {
  lassign $keepout name left bottom right top
  return [expr {[$box xMax] > $left && [$box xMin] < $right && [$box yMax] > $bottom \
    && [$box yMin] < $top}]
}
set bad_rows 0
foreach row [$block getRows] {
  foreach keepout $keepouts {
    if {[inside [$row getBBox] $keepout]} {
      incr bad_rows
    }
  }
}

# Global placement does not legalize and spills cells over macro edges, so
# before detailed placement a cell over a macro is only counted. The rows keep
# the halo clear once cells are legalized.
set legalized [expr {![regexp {/(2_[^/]*|3_[1-4]_[^/]*)\.odb$} $database]}]
set bad_cells 0
foreach inst $cells {
  if {![$inst isPlaced]} {
    continue
  }
  set cell [$inst getBBox]
  set x [expr {([$cell xMin] + [$cell xMax]) / 2}]
  set y [expr {([$cell yMin] + [$cell yMax]) / 2}]
  foreach macro [concat [dict values $ways] [dict values $banks]] {
    set body [box $macro]
    if {$x > [$body xMin] && $x < [$body xMax] && $y > [$body yMin] && $y < [$body yMax]} {
      incr bad_cells
    }
  }
}
if {$bad_rows > 0} {
  fail "$bad_rows rows inside a macro halo"
} else {
  pass "no row inside a macro halo"
}
if {$bad_cells > 0 && $legalized} {
  fail "$bad_cells cells over a macro"
} elseif {$bad_cells > 0} {
  puts "check: note $bad_cells cells centred over a macro before legalization"
}

# Check the pin sides
set die [$block getDieArea]
set sides {
  north {clk_core div_phase rst_core_n rt_valid* rt_type* rt_taken* rt_target* rt_stall_req}
  south {trc_valid trc_data* trc_ready dbg_in_valid dbg_in_data* dbg_in_ready dbg_out_valid
    dbg_out_data* dbg_out_ready rst_trc_n rst_dbg_n}
  east {clk_ts ts_gray*}
  west {test_mode scan_en scan_in* scan_out*}
}
set wrong 0
set counted 0
foreach term [$block getBTerms] {
  set name [$term getName]
  if {[$term getSigType] in {POWER GROUND}} {
    continue
  }
  set expected ""
  dict for {side patterns} $sides {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set expected $side
      }
    }
  }
  if {$expected eq ""} {
    fail "port $name has no edge"
    continue
  }
  set pins [$term getBPins]
  if {[llength $pins] == 0} {
    fail "port $name is not placed"
    continue
  }
  set pin [[lindex $pins 0] getBBox]
  set found ""
  if {[$pin yMax] >= [$die yMax]} {
    set found north
  } elseif {[$pin yMin] <= [$die yMin]} {
    set found south
  } elseif {[$pin xMax] >= [$die xMax]} {
    set found east
  } elseif {[$pin xMin] <= [$die xMin]} {
    set found west
  }
  set layer [[lindex [[lindex $pins 0] getBoxes] 0] getTechLayer]
  if {[$layer getRoutingLevel] > 7} {
    fail "port $name is on [$layer getName], above M7"
  }
  incr counted
  if {$found ne $expected} {
    fail "port $name is on the ${found} edge, not the $expected edge"
    incr wrong
  }
}
if {$wrong == 0} {
  pass "$counted ports on their edges"
}

# Check the retire port's lane order, west to east
set expected_order {}
for {set lane 0} {$lane < 4} {incr lane} {
  lappend expected_order rt_valid\[$lane\] rt_type\[[expr {2 * $lane}]\] rt_type\[[expr {2 * $lane + 1}]\] \
    rt_taken\[$lane\]
  for {set bit [expr {48 * $lane}]} {$bit < 48 * ($lane + 1)} {incr bit} {
    lappend expected_order rt_target\[$bit\]
  }
}
set retire_pins {}
foreach name $expected_order {
  set term [$block findBTerm $name]
  if {$term eq "NULL" || [llength [$term getBPins]] == 0} {
    fail "retire port $name is missing or not placed"
    continue
  }
  set box [[lindex [$term getBPins] 0] getBBox]
  lappend retire_pins [list $name [expr {([$box xMin] + [$box xMax]) / 2}]]
}
set found_order [lmap pin [lsort -integer -index 1 $retire_pins] {lindex $pin 0}]
if {$found_order eq $expected_order} {
  set west [expr {[lindex $retire_pins 0 1] / double($micron)}]
  set east [expr {[lindex $retire_pins end 1] / double($micron)}]
  pass [format "retire port in lane order from %.2f to %.2f um" $west $east]
} else {
  foreach expected $expected_order found $found_order {
    if {$expected ne $found} {
      fail "retire port out of lane order: $found where $expected belongs"
      break
    }
  }
}

# Check that no two macros overlap
set macros [concat [dict values $ways] [dict values $banks]]
set overlaps 0
foreach first $macros {
  foreach second $macros {
    if {[$first getName] >= [$second getName]} {
      continue
    }
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      fail "[$first getName] overlaps [$second getName]"
      incr overlaps
    }
  }
}
if {$overlaps == 0} {
  pass "no two macros overlap"
}

# Check that every supply pin is on a supply net of its kind
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if {$kind ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net == "NULL" || [$net getSigType] != $kind} {
      if {$unconnected < 5} {
        fail "[$inst getName]/[[$iterm getMTerm] getName] is not on a $kind net"
      }
      incr unconnected
    }
  }
}
if {$unconnected == 0} {
  pass "every supply pin is on a supply net"
} else {
  fail "$unconnected supply pins unconnected"
}

# Check the scan chains
# Each chain is traced from scan_in through the SI pins and lockup latches to
# scan_out, and through any buffers that repair puts on it.
proc scan_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  return NULL
}

proc scan_tree {net} {
  set tree core
  for {set step 0} {$step < 64} {incr step} {
    if {[llength [$net getBTerms]] > 0} {
      return $tree
    }
    set source [scan_driver $net]
    if {$source eq "NULL"} {
      return "undriven"
    }
    set inst [$source getInst]
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[string match *u_ts_mux* $name]} {
      return timestamp
    } elseif {[string match ICG* $master] && [regexp {u_trc_gate|u_entry_gate} $name]} {
      set tree trace
      set net [[$inst findITerm CLK] getNet]
    } elseif {[string match ICG* $master] && [string match *u_dbg_gate* $name]} {
      set tree debug
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return "unknown ($name)"
    }
  }
  return "unknown (too deep)"
}

# Return the scan pins and scan ports that a net reaches through buffers
proc scan_loads {net} {
  set pins {}
  set ports {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets current]
    foreach bterm [$current getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend ports [$bterm getName]
      }
    }
    foreach iterm [$current getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {([string match SDFH* $master] && $pin eq "SI") || ([string match DLL* $master] && $pin eq "D")} {
        lappend pins $iterm
      } elseif {[regexp {^(BUF|HB)} $master]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return [list $pins $ports]
}

set scan_flops 0
set scan_latches 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    incr scan_flops
  } elseif {[string match DLL* $master]} {
    incr scan_latches
  }
}
set visited {}
set lengths {}
set lockup_count 0
set scan_failures $failures
for {set index 0} {$index < 16} {incr index} {
  set port [$block findBTerm scan_in\[$index\]]
  if {$port eq "NULL" || [$block findBTerm scan_out\[$index\]] eq "NULL"} {
    fail "scan port scan_in\[$index\] or scan_out\[$index\] is missing"
    continue
  }
  set net [$port getNet]
  set flops {}
  set pending_lockup NULL
  while 1 {
    lassign [scan_loads $net] pins ports
    if {[llength $pins] + [llength $ports] != 1} {
      fail "chain $index: net [$net getName] reaches [llength $pins] scan inputs and ports {$ports}, not one"
      break
    }
    if {[llength $ports] == 1} {
      if {[lindex $ports 0] ne "scan_out\[$index\]"} {
        fail "chain $index ends on [lindex $ports 0]"
      }
      break
    }
    set inst [[lindex $pins 0] getInst]
    if {[dict exists $visited [$inst getName]]} {
      fail "chain $index: [$inst getName] is already in chain [dict get $visited [$inst getName]]"
      break
    }
    dict set visited [$inst getName] $index
    if {[string match DLL* [[$inst getMaster] getName]]} {
      if {$pending_lockup ne "NULL" || [llength $flops] == 0} {
        fail "chain $index: lockup [$inst getName] does not follow a flop"
      } elseif {[[$inst findITerm CLK] getNet] ne [[[lindex $flops end] findITerm CLK] getNet]} {
        fail "chain $index: lockup [$inst getName] is not on the clock of [[lindex $flops end] getName]"
      } elseif {[string match *stage1_q* [[lindex $flops end] getName]]} {
        fail "chain $index: lockup [$inst getName] follows the synchronizer stage [[lindex $flops end] getName]"
      }
      set pending_lockup $inst
      incr lockup_count
      set net [[$inst findITerm Q] getNet]
      continue
    }

    # Hold the tree changes to the lockups
    set tree [scan_tree [[$inst findITerm CLK] getNet]]
    if {$tree ni {core trace debug timestamp}} {
      fail "chain $index: [$inst getName] has its clock from no known tree: $tree"
    }
    if {[llength $flops] > 0} {
      set previous [scan_tree [[[lindex $flops end] findITerm CLK] getNet]]
      if {$tree ne $previous && $pending_lockup eq "NULL"} {
        fail "chain $index: [$inst getName] changes from tree $previous to $tree without a lockup"
      } elseif {$tree eq $previous && $pending_lockup ne "NULL"} {
        fail "chain $index: lockup [$pending_lockup getName] sits inside tree $tree"
      }
    }
    set pending_lockup NULL
    lappend flops $inst
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      fail "chain $index: [$inst getName] has no QN net"
      break
    }
  }
  if {$pending_lockup ne "NULL"} {
    fail "chain $index ends on lockup [$pending_lockup getName]"
  }
  if {[llength $flops] > 0 && [string match *stage1_q* [[lindex $flops end] getName]]} {
    fail "chain $index ends on the synchronizer stage [[lindex $flops end] getName]"
  }
  if {[llength $flops] > 0 && [scan_tree [[[lindex $flops end] findITerm CLK] getNet]] eq "timestamp"} {
    fail "chain $index ends on the timestamp capture flop [[lindex $flops end] getName]"
  }
  lappend lengths [llength $flops]
}
set chained_flops [expr {[dict size $visited] - $lockup_count}]
if {$chained_flops != $scan_flops} {
  fail "$chained_flops of $scan_flops scan flops are in a chain"
}
if {$lockup_count != $scan_latches} {
  fail "$lockup_count of $scan_latches DLL latches are lockups in a chain"
}
if {[llength $lengths] > 0 && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
  fail "chain lengths differ by more than one: $lengths"
}
if {$failures == $scan_failures} {
  pass [format "16 scan chains of %d to %d flops hold all %d scan flops, %d lockups at tree changes" \
    [tcl::mathfunc::min {*}$lengths] [tcl::mathfunc::max {*}$lengths] $scan_flops $lockup_count]
}

# Report the verdict
if {$failures > 0} {
  puts "check: $failures failures"
  exit 1
}
puts "check: floorplan passed"
