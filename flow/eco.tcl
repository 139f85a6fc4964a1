# Timing ECO on the routed database

set block [ord::get_db_block]
set start [clock seconds]

# Read the flow's constraints
# The stage loads the constraints written at global routing, which can be
# older than the flow's file.
set ::clock_tree_built 1
source $::env(TRENC_SDC)
set_propagated_clock [all_clocks]

# Hold the port budgets of mode shift too
# Mode shift budgets every input against the scan clock at its mean arrival,
# with no minimum delay, and the scan clock reaches the trace and debug
# registers through their clock gates, later than that mean. Mode func
# budgets the same inputs against their own divided clocks, so the flow,
# which reads mode func, left their hold in shift unrepaired: sign-off found
# 42 endpoints from trc_ready, dbg_in_* and dbg_out_ready short by up to
# 33 ps at FF (run full-14). A second minimum budget of 0 against clk_core at
# its mean arrival puts the same check into this stage. In mode func the
# divided clocks rise with clk_core, so the check's edges are those of shift.
set shift_hold_inputs [get_ports {trc_ready dbg_in_valid dbg_in_data[*] dbg_out_ready}]
set_input_delay {*}[at_mean_arrival clk_core] -min 0 -add_delay $shift_hold_inputs
puts "ECO: [llength $shift_hold_inputs] inputs also budgeted for hold against clk_core, as in mode shift"

# Free the buffer channels' mouths for the fill
# The placement blockages at the channels' mouths (flow/macros.tcl) keep fill
# cells out too, and the row pieces between a blockage and the cells beyond
# it then held n-wells that reached no tap (run full-14, ten rows). Every
# cell is placed by now, and cells that this stage adds are few, so the
# blockages go before the fill.
set blockages [$block getBlockages]
foreach blockage $blockages {
  odb::dbBlockage_destroy $blockage
}
puts "ECO: [llength $blockages] placement blockages removed before the fill"

# Extract the routed wires in a session of its own
# Extraction rewrites every net's wires in the database, and a GDS written
# after it lost 8 M2 shapes (runs eco-02). This session, whose database goes
# on to fill and GDS, therefore only reads the SPEF. extract_parasitics alone
# leaves the timer without wire parasitics in any case. The kit has one rule
# set for all corners.
proc annotate_extraction {database spef} {
  set ::env(TRENC_ECO_JOB) extract
  set ::env(TRENC_ECO_DB) $database
  set ::env(TRENC_ECO_SPEF) $spef
  exec [info nameofexecutable] -no_init -no_splash -exit -threads $::env(NUM_CORES) \
    $::env(PROJECT_DIR)/flow/eco_extract.tcl >@ stdout 2>@ stderr
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

# Clock sinks over the specification's clock pin slew limit (ps)
set ::trenc_clock_slew_limit 60.0
proc stranded_clock_sinks {limit} {
  set found {}
  foreach pin [all_registers -clock_pins] {
    if {[get_property $pin slew_max] > $limit} {
      lappend found $pin
    }
  }
  return $found
}

# Report the worst slacks and the slew and load misses
proc report_misses {label} {
  foreach corner $::env(CORNERS) {
    set scene [sta::find_scene $corner]
    puts [format "ECO: %s, %s worst setup %.1f ps, worst hold %.1f ps" $label $corner \
      [expr {[sta::worst_slack_scene $scene max] * 1e12}] [expr {[sta::worst_slack_scene $scene min] * 1e12}]]
  }
  puts [format "ECO: %s, %d slew and %d load misses" $label \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
  puts [format "ECO: %s, %d clock sinks over %.0f ps of slew" $label \
    [llength [stranded_clock_sinks $::trenc_clock_slew_limit]] $::trenc_clock_slew_limit]
}

# Time the routed wires
set before_spef $::env(RESULTS_DIR)/5_3_eco_before.spef
annotate_extraction $::env(RESULTS_DIR)/5_2_route.odb $before_spef
report_misses "before"

# Route nets in a scratch session
# The scratch session reads the patched block from DEF and holds every other
# net as special wires, so that the router's passes see only the nets given.
# Their new wiring comes back as a DEF of those nets alone, and a DEF read to
# update the floorplan replaces the wires of the nets that it lists and
# leaves every other net as it is. Returns the router's violation count.
proc scratch_route {nets scratch} {
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  write_def $scratch.def
  set guides [open $scratch.guide w]
  set names {}
  foreach net $nets {
    lappend names [$net getName]
    puts $guides [$net getName]
    puts $guides "("
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      puts $guides "[$box xMin] [$box yMin] [$box xMax] [$box yMax] [[$guide getLayer] getName]"
    }
    puts $guides ")"
  }
  close $guides
  set names_file [open $scratch.nets w]
  puts $names_file $names
  close $names_file
  set ::env(TRENC_ECO_JOB) route
  set ::env(TRENC_ECO_DEF) $scratch.def
  set ::env(TRENC_ECO_GUIDES) $scratch.guide
  set ::env(TRENC_ECO_NETS) $scratch.nets
  set ::env(TRENC_ECO_WIRES) $scratch.wires.def
  set ::env(TRENC_ECO_DRC) $scratch.drc.rpt
  exec [info nameofexecutable] -no_init -no_splash -exit -threads $::env(NUM_CORES) \
    $::env(PROJECT_DIR)/flow/eco_extract.tcl >@ stdout 2>@ stderr
  set wiring [open $scratch.wires.def]
  set violations [lindex [gets $wiring] 2]
  close $wiring
  read_def -floorplan_initialize $scratch.wires.def
  foreach net $nets {
    if {[$net getWire] eq "NULL"} {
      error "ECO: [$net getName] is unrouted after the scratch route"
    }
  }
  return $violations
}

# Check the routed block around the given nets, with every net a regular net
# The router in the scratch session holds the other nets as special wires,
# and it does not hold its new wires to the corner spacing of M2 against
# them: sign-off found two such pairs after the first version of this stage
# (run full-14). The router's checker, run in a session of its own on the
# block written back, sees them. It also reports pairs that the block's
# first route left and that sign-off does not count (159 in run full-14), so
# only pairs with a net of this round count. Returns the names of the nets in
# those pairs.
proc check_round {nets scratch} {
  set block [ord::get_db_block]
  set margin [expr {[$block getDbUnitsPerMicron] * 2}]
  set box ""
  foreach net $nets {
    foreach guide [$net getGuides] {
      set guide_box [$guide getBox]
      if {$box eq ""} {
        set box [list [$guide_box xMin] [$guide_box yMin] [$guide_box xMax] [$guide_box yMax]]
      } else {
        lassign $box x_min y_min x_max y_max
        set box [list [expr {min($x_min, [$guide_box xMin])}] [expr {min($y_min, [$guide_box yMin])}] \
          [expr {max($x_max, [$guide_box xMax])}] [expr {max($y_max, [$guide_box yMax])}]]
      }
    }
  }
  lassign $box x_min y_min x_max y_max
  set box [list [expr {$x_min - $margin}] [expr {$y_min - $margin}] [expr {$x_max + $margin}] [expr {$y_max + $margin}]]
  write_db $scratch.check.odb
  set ::env(TRENC_ECO_JOB) check
  set ::env(TRENC_ECO_DB) $scratch.check.odb
  set ::env(TRENC_ECO_BOX) $box
  set ::env(TRENC_ECO_DRC) $scratch.check.rpt
  file delete $scratch.check.rpt
  exec [info nameofexecutable] -no_init -no_splash -exit -threads $::env(NUM_CORES) \
    $::env(PROJECT_DIR)/flow/eco_extract.tcl >@ stdout 2>@ stderr
  file delete $scratch.check.odb
  if {![file exists $scratch.check.rpt]} {
    error "ECO: the routing check wrote no report"
  }
  lassign [violation_nets $scratch.check.rpt $nets] pairs others names
  puts "ECO: check of ([join $box {, }]) found $pairs violations on this round's nets and $others elsewhere"
  return $names
}

# Read a router's violation report
# Returns the count of violations with a net of the given nets, the count of
# the others, and the names of the nets in the first kind.
proc violation_nets {file nets} {
  set round_names [dict create]
  foreach net $nets {
    dict set round_names [$net getName] 1
  }
  set report [open $file]
  set found [dict create]
  set pairs 0
  set others 0
  while {[gets $report line] >= 0} {
    if {![regexp {^\s*srcs:} $line]} {
      continue
    }
    set pair_nets {}
    foreach {-> name} [regexp -all -inline {net:(\S+)} $line] {
      lappend pair_nets $name
    }
    set ours 0
    foreach name $pair_nets {
      if {[dict exists $round_names $name]} {
        set ours 1
      }
    }
    if {$ours} {
      incr pairs
      foreach name $pair_nets {
        dict set found $name 1
      }
    } else {
      incr others
    }
  }
  close $report
  return [list $pairs $others [dict keys $found]]
}

# Route the given nets, then the nets of each violation that the router or
# the check finds, with their first guides, for up to three rounds
proc route_rounds {route_nets scratch label} {
  set block [ord::get_db_block]
  set round 1
  while {1} {
    set route_start [clock seconds]
    set violations [scratch_route $route_nets $scratch]
    puts "ECO: $label, round $round, route of [llength $route_nets] nets took [expr {[clock seconds] - $route_start}] s,\
      $violations violations"
    # A violation against a held net stays for the router, which cannot move
    # that net (a short with one in run full-13), so both nets go to the next
    # round, as do the nets of each violation that the check finds.
    set names [check_round $route_nets $scratch]
    if {$violations > 0} {
      lassign [violation_nets $scratch.drc.rpt $route_nets] pairs others router_names
      set names [lsort -unique [concat $names $router_names]]
    }
    if {[llength $names] == 0} {
      return
    }
    if {$round == 3} {
      error "ECO: violations remain after $round rounds, see $scratch.drc.rpt and $scratch.check.rpt"
    }
    set route_nets {}
    foreach name $names {
      set net [$block findNet $name]
      if {$net eq "NULL" || [llength [$net getGuides]] == 0} {
        error "ECO: net $name of a violation has no global route to route it again"
      }
      lappend route_nets $net
    }
    incr round
  }
}

# Route detoured nets that miss the slew limit again along their boxes
# Nets that global routing detoured get guides along their boxes before
# detailed routing (flow/pre_detail_route.tcl). The same measure on the
# routed wires finds any that the detailed router detoured, and those with a
# pin over the specification's slew limit are routed again here. Only those:
# the 249 detoured nets of run full-18's routed wires, routed here all at
# once, left pairs against the held nets that three rounds did not clear
# (runs eco-05).
source $::env(PROJECT_DIR)/flow/direct_guides.tcl
set ::trenc_slew_limit 320.0
proc over_slew_limit {net} {
  foreach iterm [$net getITerms] {
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} {
      error "ECO: the timer has no pin $name"
    }
    if {[get_property $pin slew_max] > $::trenc_slew_limit} {
      return 1
    }
  }
  return 0
}
set detoured_nets {}
foreach entry [detoured_nets wire_length] {
  set net [lindex $entry 0]
  if {[over_slew_limit $net]} {
    lappend detoured_nets $net
    direct_guides $net
  }
}
puts "ECO: [llength $detoured_nets] detoured nets over the slew limit, given guides along their boxes"
if {[llength $detoured_nets] > 0} {
  route_rounds $detoured_nets $::env(RESULTS_DIR)/5_3_eco_detour "detours"
  set length 0
  foreach net $detoured_nets {
    set length [expr {$length + [wire_length $net] / double([$block getDbUnitsPerMicron])}]
  }
  puts [format "ECO: the detoured nets now take %.0f um" $length]
  orfs_write_db $::env(RESULTS_DIR)/5_3_eco_direct.odb
  set before_spef $::env(RESULTS_DIR)/5_3_eco_direct.spef
  annotate_extraction $::env(RESULTS_DIR)/5_3_eco_direct.odb $before_spef
  report_misses "after the detours"
}

# Find the change script, if any
# TRENC_ECO_CHANGE names a Tcl script of edits (resizes, moves, new cells)
# that the stage makes before its own repair.
set change ""
if {[info exists ::env(TRENC_ECO_CHANGE)] && $::env(TRENC_ECO_CHANGE) ne ""} {
  set change [file normalize $::env(TRENC_ECO_CHANGE)]
  if {![file readable $change]} {
    error "ECO: change script $change is missing"
  }
}
# Find clock sinks over the clock pin slew limit
# The tree builder clusters leaf sinks without regard to the macros, so one
# leaf net can take sinks on both sides of a register file, and its route
# then goes round the macro: two sinks of one leaf net of clk_trc, 59 um
# apart, read 129 ps of slew at SS on a 185 um route (run full-14), against
# the specification's 60 ps. Repair leaves clock nets alone, so each such
# sink moves to the nearest other leaf net of its own tree, whose latency the
# tree builder balanced with the first one's. The slow corner's slew bounds
# the typical one that sign-off judges.
set stranded [stranded_clock_sinks $::trenc_clock_slew_limit]

if {$change eq "" && [llength $stranded] == 0 && [sta::worst_slack_cmd max] >= 0 && [sta::worst_slack_cmd min] >= 0
    && [sta::max_slew_violation_count] == 0 && [sta::max_capacitance_violation_count] == 0} {
  puts "ECO: nothing to repair"
  return
}

# Start the incremental global route
# The stage's session starts without the router's layer settings.
source $::env(PLATFORM_DIR)/fastroute.tcl
source $::env(PROJECT_DIR)/flow/pre_route.tcl
global_route -start_incremental -allow_congestion

# Record the pins of every net
# A net is rerouted when any pin on it is added, removed, moved or resized.
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] \
      [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return [lsort $pins]
}
set pins_before [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    dict set pins_before [$net getName] [net_pins $net]
  }
}
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Move each stranded clock sink to the nearest other leaf of its tree
# The leaf nets are named clknet_leaf_N_TREE by the tree builder.
proc leaf_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}
foreach pin $stranded {
  set iterm [sta::sta_to_db_pin $pin]
  set net [$iterm getNet]
  if {![regexp {^clknet_leaf_[0-9]+_(.+)$} [$net getName] -> tree]} {
    puts "ECO: [get_full_name $pin] is on [$net getName], which is no leaf net, and stays"
    continue
  }
  lassign [$iterm getAvgXY] found x y
  set best ""
  set best_distance 0
  foreach other [$block getNets] {
    if {$other eq $net || ![string match "clknet_leaf_*_$tree" [$other getName]]} {
      continue
    }
    set driver [leaf_driver $other]
    if {$driver eq ""} {
      continue
    }
    lassign [$driver getAvgXY] found driver_x driver_y
    set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $other
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    puts "ECO: [get_full_name $pin] has no other leaf of $tree and stays"
    continue
  }
  lassign [[leaf_driver $net] getAvgXY] found driver_x driver_y
  set micron [$block getDbUnitsPerMicron]
  $iterm disconnect
  $iterm connect $best
  puts [format "ECO: %s moved from %s (driver %.1f um away) to %s (driver %.1f um away)" \
    [get_full_name $pin] [$net getName] [expr {(abs($driver_x - $x) + abs($driver_y - $y)) / double($micron)}] \
    [$best getName] [expr {$best_distance / double($micron)}]]
}

# Make the scripted change
# Repair then works only on the nets that the change touched, so that a
# hold repair that the change starts does not also work its margin on paths
# that the change left alone (one input of the debug link in the first
# trial of Release 1.1's change).
set held_nets {}
if {$change ne ""} {
  puts "ECO: change script $change"
  source $change
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$net getSigType] in {POWER GROUND} || [$net isDoNotTouch]
        || ![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
      continue
    }
    $net setDoNotTouch 1
    lappend held_nets $net
  }
  puts "ECO: [llength $held_nets] nets that the change did not touch are held from repair"
}

# Estimate the wires for repair
# Repair estimates the nets that it changes from placement, and the
# extraction is read again over those estimates for every other net. Nets
# that the change script edited keep their extracted wires until they are
# rerouted. Estimating after the change also clears the edits that repair
# would otherwise refuse (EST-0104).
estimate_parasitics -placement
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $before_spef
}

# Repair slew, load, setup and hold
# The limits themselves apply, with no margin, so that only the last misses
# change nets. Each repair runs only where something misses, because
# rebuffering reads the stored global routes, and one that misses a pin
# stops repair (RSZ-0074).
report_misses "after the change"
if {[sta::max_slew_violation_count] > 0 || [sta::max_capacitance_violation_count] > 0} {
  repair_design -slew_margin 0 -cap_margin 0
}
if {[sta::worst_slack_cmd max] < 0} {
  repair_timing -setup -setup_margin 0 -verbose
}
if {[sta::worst_slack_cmd min] < 0} {
  repair_timing -hold -hold_margin 5 -verbose
}
foreach net $held_nets {
  $net setDoNotTouch 0
}

# Legalize only new, resized and moved cells
# Every other cell is locked, so that no routed cell moves.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells_before $name]
      && [dict get $cells_before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Take the wires off every changed net
# A net that repair left without wires counts as changed even with the same
# pins (net14652, between a hold buffer and an input buffer, in run full-18).
set changed {}
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set unwired [expr {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1}]
  if {!$unwired && [dict exists $pins_before $name] && [dict get $pins_before $name] eq [net_pins $net]} {
    continue
  }
  lappend changed $net
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "ECO: [llength $changed] nets changed, their wires removed, at [expr {[clock seconds] - $start}] s"

# Keep the routed database when repair changed no net
# Repair can find nothing it may change, as on a clock net, and the router
# takes no empty guide file (GRT-0253). What still misses is reported and
# left to sign-off.
if {[llength $changed] == 0} {
  global_route -end_incremental -allow_congestion
  puts "ECO: no net changed, the routed database is kept"
  report_misses "after"
  return
}

# Route the changed nets globally
global_route -end_incremental -allow_congestion

# Check that every changed net has a global route
set changed_names [dict create]
set unguided 0
foreach net $changed {
  dict set changed_names [$net getName] 1
  if {[llength [$net getGuides]] == 0} {
    incr unguided
  }
}
if {$unguided > 0} {
  error "ECO: $unguided changed nets have no global route"
}

route_rounds $changed $::env(RESULTS_DIR)/5_3_eco_scratch "repair"

# Check the result
global_connect
if {![design_is_routed]} {
  error "ECO: the design has unrouted nets"
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log

# Report the misses after the ECO
orfs_write_db $::env(RESULTS_DIR)/5_3_eco_routed.odb
annotate_extraction $::env(RESULTS_DIR)/5_3_eco_routed.odb $::env(RESULTS_DIR)/5_3_eco_after.spef
report_misses "after"
puts "ECO: took [expr {[clock seconds] - $start}] s"
