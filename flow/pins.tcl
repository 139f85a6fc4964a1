# Pin placement by edge

# Find the macro rows, which the side pins must avoid
set block [ord::get_db_block]
set micron [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]
set die_right [expr {[$die xMax] / double($micron)}]
set dictionary_bottom $die_right
set buffer_left $die_right
set buffer_right 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set left [expr {[$box xMin] / double($micron)}]
  set right [expr {[$box xMax] / double($micron)}]
  if {[string match *u_dictionary* [$inst getName]]} {
    set dictionary_bottom [expr {min($dictionary_bottom, [$box yMin] / double($micron))}]
  } else {
    set buffer_left [expr {min($buffer_left, $left)}]
    set buffer_right [expr {max($buffer_right, $right)}]
  }
}

# Place the retire port as a pin group centred on the north edge
# Lanes run west to east, each lane's valid, type, taken and target pins
# together, with clk_core on the centre track between lanes 1 and 2. Pins sit
# every fourth M5 track, and a pin that would land on a power strap moves one
# track east, so a parent can reach each one on M5.
set track 0.048
set pitch [expr {4 * $track}]
set lane_gap [expr {4 * $pitch}]
set die_top [expr {[$die yMax] / double($micron)}]
set core_left [expr {[[$block getCoreArea] xMin] / double($micron)}]
proc retire_lane {lane} {
  set names [list rt_valid\[$lane\] rt_type\[[expr {2 * $lane}]\] rt_type\[[expr {2 * $lane + 1}]\] \
    rt_taken\[$lane\]]
  for {set bit [expr {48 * $lane}]} {$bit < 48 * ($lane + 1)} {incr bit} {
    lappend names rt_target\[$bit\]
  }
  return $names
}
proc clear_of_straps {x direction} {
  upvar track track core_left core_left
  while {1} {
    set offset [expr {fmod($x - $core_left - 0.3, 5.4)}]
    if {$offset < 0} {
      set offset [expr {$offset + 5.4}]
    }
    if {$offset > 0.44 && $offset < 5.34} {
      return $x
    }
    set x [expr {$x + $direction * $track}]
  }
}
proc place_north {names x direction} {
  upvar track track pitch pitch die_top die_top core_left core_left
  foreach name $names {
    set x [clear_of_straps $x $direction]
    place_pin -pin_name $name -layer M5 -location [list $x [expr {$die_top - 0.042}]] \
      -pin_size {0.024 0.084} -force_to_die_boundary
    set x [expr {$x + $direction * $pitch}]
  }
  return [expr {$x - $direction * $pitch}]
}
set centre [expr {0.012 + $track * round(($die_right / 2.0 - 0.012) / $track)}]
set centre_pins {rt_stall_req div_phase clk_core rst_core_n}
place_north $centre_pins [expr {$centre - 2 * $pitch}] 1
set west_end [expr {$centre - 2 * $pitch - $lane_gap}]
set west_end [place_north [lreverse [retire_lane 1]] $west_end -1]
place_north [lreverse [retire_lane 0]] [expr {$west_end - $lane_gap}] -1
set east_end [place_north [retire_lane 2] [expr {$centre + $pitch + $lane_gap}] 1]
place_north [retire_lane 3] [expr {$east_end + $lane_gap}] 1

# Place the trace bus south-west and the debug link south-east, either side of
# the buffer macros
set trace [get_ports {trc_valid trc_data[*] trc_ready rst_trc_n}]
set_io_pin_constraint -pin_names $trace -region [format "bottom:0-%.2f" [expr {$buffer_left - 1}]]
set debug [get_ports {dbg_in_valid dbg_in_data[*] dbg_in_ready dbg_out_valid dbg_out_data[*] dbg_out_ready rst_dbg_n}]
set_io_pin_constraint -pin_names $debug -region [format "bottom:%.2f-*" [expr {$buffer_right + 1}]]

# Place the timestamp east and the test ports west, in the south band below the
# dictionary macros, which are flush with both side edges. The pins keep 5 um
# from the south corners, where the trace and debug pins end.
set south_band [format "%.2f-%.2f" 5.0 [expr {$dictionary_bottom - 2}]]
set_io_pin_constraint -pin_names [get_ports {clk_ts ts_gray[*]}] -region right:$south_band
set test [get_ports {test_mode scan_en scan_in[*] scan_out[*]}]
set_io_pin_constraint -pin_names $test -region left:$south_band
