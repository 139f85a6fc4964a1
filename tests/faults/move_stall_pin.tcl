# Fault: rt_stall_req on the south edge

set database build/flow/results/asap7/trenc/base/3_3_place_gp.odb
read_db $database
set block [ord::get_db_block]

# Move the pin straight across the die, from the north edge to the south
set port [$block findBTerm rt_stall_req]
if {$port eq "NULL" || [llength [$port getBPins]] == 0} {
  error "fault: rt_stall_req is not placed in $database"
}
set pin [[lindex [$port getBPins] 0] getBBox]
set micron [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
set x [expr {([$pin xMin] + [$pin xMax]) / 2.0 / $micron}]
set y [expr {[[$block getDieArea] yMin] / $micron}]
place_pin -pin_name rt_stall_req -layer M5 -location [list $x $y] -force_to_die_boundary
set moved [[lindex [$port getBPins] 0] getBBox]
puts [format "fault: rt_stall_req moved to (%.3f, %.3f) um" [expr {[$moved xMin] / $micron}] \
  [expr {[$moved yMin] / $micron}]]

# Replace the database, never writing through a link
write_db $database.fault
file rename -force $database.fault $database
puts "fault: wrote $database"
