# Timing ECO on the routed database

set block [ord::get_db_block]
set start [clock seconds]

# Read the flow's constraints
# The stage loads the constraints written at global routing, which can be
# older than the flow's file.
set ::clock_tree_built 1
source $::env(TRENC_SDC)
set_propagated_clock [all_clocks]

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

# Report the worst slacks and the slew and load misses
proc report_misses {label} {
  foreach corner $::env(CORNERS) {
    set scene [sta::find_scene $corner]
    puts [format "ECO: %s, %s worst setup %.1f ps, worst hold %.1f ps" $label $corner \
      [expr {[sta::worst_slack_scene $scene max] * 1e12}] [expr {[sta::worst_slack_scene $scene min] * 1e12}]]
  }
  puts [format "ECO: %s, %d slew and %d load misses" $label \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

# Time the routed wires
set before_spef $::env(RESULTS_DIR)/5_3_eco_before.spef
annotate_extraction $::env(RESULTS_DIR)/5_2_route.odb $before_spef
report_misses "before"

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
if {$change eq "" && [sta::worst_slack_cmd max] >= 0 && [sta::worst_slack_cmd min] >= 0
    && [sta::max_slew_violation_count] == 0 && [sta::max_capacitance_violation_count] == 0} {
  puts "ECO: nothing to repair, the routed database is kept"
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

# Make the scripted change
if {$change ne ""} {
  puts "ECO: change script $change"
  source $change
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
set changed {}
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq [net_pins $net]} {
    continue
  }
  lappend changed $net
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "ECO: [llength $changed] nets changed, their wires removed, at [expr {[clock seconds] - $start}] s"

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

# Route the changed nets in a scratch session
# The scratch session reads the patched block from DEF and holds every other
# net as special wires, so that the router's passes see only the changed
# nets. Their new wiring comes back as a DEF of those nets alone.
set scratch $::env(RESULTS_DIR)/5_3_eco_scratch
write_def $scratch.def
set guides [open $scratch.guide w]
foreach net $changed {
  puts $guides [$net getName]
  puts $guides "("
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    puts $guides "[$box xMin] [$box yMin] [$box xMax] [$box yMax] [[$guide getLayer] getName]"
  }
  puts $guides ")"
}
close $guides
set names [open $scratch.nets w]
puts $names [dict keys $changed_names]
close $names
set ::env(TRENC_ECO_JOB) route
set ::env(TRENC_ECO_DEF) $scratch.def
set ::env(TRENC_ECO_GUIDES) $scratch.guide
set ::env(TRENC_ECO_NETS) $scratch.nets
set ::env(TRENC_ECO_WIRES) $scratch.wires.def
set ::env(TRENC_ECO_DRC) $::env(REPORTS_DIR)/eco_drc.rpt
set route_start [clock seconds]
exec [info nameofexecutable] -no_init -no_splash -exit -threads $::env(NUM_CORES) \
  $::env(PROJECT_DIR)/flow/eco_extract.tcl >@ stdout 2>@ stderr

# Read the new wiring over the block
# A DEF read to update the floorplan replaces the wires of the nets that it
# lists and leaves every other net as it is.
set wiring [open $scratch.wires.def]
set violations [lindex [gets $wiring] 2]
close $wiring
read_def -floorplan_initialize $scratch.wires.def
set unrouted 0
foreach net $changed {
  if {[$net getWire] eq "NULL"} {
    incr unrouted
  }
}
puts "ECO: route of [llength $changed] nets took [expr {[clock seconds] - $route_start}] s,\
  $violations violations, $unrouted unrouted"

# Check the result
global_connect
if {![design_is_routed]} {
  error "ECO: the design has unrouted nets"
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
if {$violations > 0} {
  error "ECO: $violations routing violations remain, see $::env(REPORTS_DIR)/eco_drc.rpt"
}

# Report the misses after the ECO
orfs_write_db $::env(RESULTS_DIR)/5_3_eco_routed.odb
annotate_extraction $::env(RESULTS_DIR)/5_3_eco_routed.odb $::env(RESULTS_DIR)/5_3_eco_after.spef
report_misses "after"
puts "ECO: took [expr {[clock seconds] - $start}] s"
