# Placement report

set mode $::env(TRENC_MODE)
set stage $::env(TRENC_STAGE)
puts "report: $stage in mode $mode at SS"

# Read the slow corner and the placed database
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
foreach vt {LVT SLVT} {
  foreach group {AO OA SIMPLE} {
    read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_211120.lib.gz
  }
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
read_liberty $lib_dir/fakeregfile_128x64.lib
read_db $::env(FLOW_RESULTS)/$stage.odb
read_sdc $::env(PROJECT_DIR)/constraints/trenc_$mode.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# Report setup slack by path group
puts [format "%-8s %-22s %10s %12s %8s" mode group "WNS (ps)" "TNS (ps)" failing]
foreach group [sta::path_group_names] {
  set worst [find_timing_paths -path_group [list $group] -group_path_count 1 -sort_by_slack]
  if {[llength $worst] == 0} {
    continue
  }
  set wns [get_property [lindex $worst 0] slack]
  set failing [find_timing_paths -path_group [list $group] -group_path_count 1000000 \
    -endpoint_path_count 1 -unique_paths_to_endpoint -slack_max 0]
  set tns 0.0
  foreach path $failing {
    set tns [expr {$tns + [get_property $path slack]}]
  }
  puts [format "%-8s %-22s %10.1f %12.1f %8d" $mode $group $wns $tns [llength $failing]]
}
report_checks -path_delay max -group_path_count 20 -format end
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Report utilization once, with the functional mode
if {$mode ne "func"} {
  exit
}

# Sum cell area inside a box, clipped to it
set block [ord::get_db_block]
set micron [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
proc overlap {box left bottom right top} {
  set width [expr {min([$box xMax], $right) - max([$box xMin], $left)}]
  set height [expr {min([$box yMax], $top) - max([$box yMin], $bottom)}]
  if {$width <= 0 || $height <= 0} {
    return 0.0
  }
  return [expr {double($width) * $height}]
}
proc cell_area {left bottom right top} {
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
      continue
    }
    set area [expr {$area + [overlap [$inst getBBox] $left $bottom $right $top]}]
  }
  return $area
}
proc row_area {left bottom right top} {
  set area 0.0
  foreach row [[ord::get_db_block] getRows] {
    set area [expr {$area + [overlap [$row getBBox] $left $bottom $right $top]}]
  }
  return $area
}

# Report the core
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy]}]
set macro_area 0.0
set cells 0
set slvt 0
set ways {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + double([$master getWidth]) * [$master getHeight]}]
    if {[string match *u_dictionary* [$inst getName]]} {
      lappend ways [$inst getBBox]
    }
    continue
  }
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}
set std_area [cell_area [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
puts [format "core %.2f x %.2f um, cells %d, SLVT %.1f%%" [expr {[$core dx] / $micron}] \
  [expr {[$core dy] / $micron}] $cells [expr {100.0 * $slvt / $cells}]]
puts [format "%-16s %8s %8s %10s %8s %8s" region "x (um)" "width" "area (um2)" "util" "rows"]
puts [format "%-16s %8.2f %8.2f %10.1f %7.1f%% %7.1f%%" core [expr {[$core xMin] / $micron}] \
  [expr {[$core dx] / $micron}] [expr {$core_area / $micron / $micron}] \
  [expr {100.0 * ($std_area + $macro_area) / $core_area}] \
  [expr {100.0 * $std_area / [row_area [$core xMin] [$core yMin] [$core xMax] [$core yMax]]}]]

# Report the dictionary channels and the central column
set ways [lsort -command {apply {{a b} {expr {[$a xMin] - [$b xMin]}}}} $ways]
set names {channel_0_1 - channel_2_3 column channel_4_5 - channel_6_7}
for {set index 0} {$index < [llength $ways] - 1} {incr index} {
  set name [lindex $names $index]
  if {$name eq "-"} {
    continue
  }
  set left [[lindex $ways $index] xMax]
  set right [[lindex $ways [expr {$index + 1}]] xMin]
  set bottom [[lindex $ways $index] yMin]
  set top [[lindex $ways $index] yMax]
  set area [expr {double($right - $left) * ($top - $bottom)}]
  set cells_inside [cell_area $left $bottom $right $top]
  puts [format "%-16s %8.2f %8.2f %10.1f %7.1f%% %7.1f%%" $name [expr {$left / $micron}] \
    [expr {($right - $left) / $micron}] [expr {$area / $micron / $micron}] \
    [expr {100.0 * $cells_inside / $area}] \
    [expr {100.0 * $cells_inside / max(1.0, [row_area $left $bottom $right $top])}]]
}
