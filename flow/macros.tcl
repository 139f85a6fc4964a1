# Macro placement

# Find the register files by name
set block [ord::get_db_block]
set micron [[ord::get_db_tech] getDbUnitsPerMicron]
set ways {}
set banks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  if {[regexp {u_dictionary[./]u_way_([0-7])[./]u_macro$} $name -> way]} {
    dict set ways $way $name
  } elseif {[regexp {u_path_buffer[./]u_bank_([01])_(low|high)[./]u_macro$} $name -> bank half]} {
    dict set banks $bank,$half $name
  } else {
    error "macro placement: no place for macro $name"
  }
}
if {[dict size $ways] != 8 || [dict size $banks] != 4} {
  error "macro placement: found [dict size $ways] dictionary ways and [dict size $banks] buffer macros"
}

# Read the core and macro sizes
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($micron)}]
set core_bottom [expr {[$core yMin] / double($micron)}]
set core_right [expr {[$core xMax] / double($micron)}]
set core_top [expr {[$core yMax] / double($micron)}]
set core_height [expr {$core_top - $core_bottom}]
set master [[$block findInst [dict get $ways 0]] getMaster]
set macro_width [expr {[$master getWidth] / double($micron)}]
set macro_height [expr {[$master getHeight] / double($micron)}]

# Each pair faces its pins across a channel that holds the two ways' read
# registers and comparators. The channel is the narrowest that keeps 13 um of
# rows inside the row halos, so the central column gets the rest of the width.
set channel 15.12

# The north band holds the retire registers, path builder and queue, about
# 27% of the core height above the dictionary row.
set row_height 0.27
set north_band [expr {round(0.27 * $core_height / $row_height) * $row_height}]
set dictionary_bottom [expr {$core_top - $north_band - $macro_height}]
set dictionary_bottom [expr {floor($dictionary_bottom / $row_height) * $row_height}]

# Place the west half: outer way flush with the west core edge
set west_x [list \
  $core_left \
  [expr {$core_left + $macro_width + $channel}] \
  [expr {$core_left + 2 * $macro_width + $channel}] \
  [expr {$core_left + 3 * $macro_width + 2 * $channel}]]

# Place the east half: outer way flush with the east core edge
set east_x [list \
  [expr {$core_right - 4 * $macro_width - 2 * $channel}] \
  [expr {$core_right - 3 * $macro_width - $channel}] \
  [expr {$core_right - 2 * $macro_width - $channel}] \
  [expr {$core_right - $macro_width}]]

# Mirror the first macro of every pair, so that its pins on the left edge
# face the channel on its right. No macro is rotated, since the pins must stay
# on a vertical edge.
set column_x [concat $west_x $east_x]
for {set way 0} {$way < 8} {incr way} {
  set orientation [expr {$way % 2 == 0 ? "MY" : "R0"}]
  place_macro -macro_name [dict get $ways $way] \
    -location [list [lindex $column_x $way] $dictionary_bottom] -orientation $orientation
}

# Place the buffer pairs centred on the south core edge, under the central column
set buffer_width [expr {4 * $macro_width + 2 * $channel}]
set buffer_left [expr {($core_left + $core_right - $buffer_width) / 2.0}]
set buffer_left [expr {floor($buffer_left / 0.054) * 0.054}]
set buffer_x [list \
  $buffer_left \
  [expr {$buffer_left + $macro_width + $channel}] \
  [expr {$buffer_left + 2 * $macro_width + $channel}] \
  [expr {$buffer_left + 3 * $macro_width + 2 * $channel}]]
set position 0
foreach key {0,low 0,high 1,low 1,high} {
  set orientation [expr {$position % 2 == 0 ? "MY" : "R0"}]
  place_macro -macro_name [dict get $banks $key] \
    -location [list [lindex $buffer_x $position] $core_bottom] -orientation $orientation
  incr position
}

# Keep cells out of the buffer channels' mouths
# Records from the dictionary enter each channel past the top corners of the
# buffer macros' pin edges. With cells placed up to those corners, global
# routing left 4 tracks of overflow at one of them, so each corner gets a
# placement blockage of 2.4 by 3 um on its channel side. It starts 1.5 um from
# the macro, clear of the halo's end caps, which are fixed.
foreach key {0,low 0,high 1,low 1,high} {
  set box [[$block findInst [dict get $banks $key]] getBBox]
  if {[string match *low $key]} {
    set near_x [expr {[$box xMax] + round(1.5 * $micron)}]
  } else {
    set near_x [expr {[$box xMin] - round(3.9 * $micron)}]
  }
  odb::dbBlockage_create $block $near_x [expr {[$box yMax] - round(1.0 * $micron)}] \
    [expr {$near_x + round(2.4 * $micron)}] [expr {[$box yMax] + round(2.0 * $micron)}]
}

# Report the result
foreach name [concat [dict values $ways] [dict values $banks]] {
  set inst [$block findInst $name]
  set box [$inst getBBox]
  puts [format "macro %-40s %-3s x %8.3f y %8.3f" $name [$inst getOrient] \
    [expr {[$box xMin] / double($micron)}] [expr {[$box yMin] / double($micron)}]]
}
puts [format "dictionary row at y %.3f, central column %.3f um wide" $dictionary_bottom \
  [expr {$core_right - $core_left - 8 * $macro_width - 4 * $channel}]]
