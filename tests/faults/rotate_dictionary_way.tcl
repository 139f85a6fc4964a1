# Fault: dictionary way turned R180

set database build/flow/results/asap7/trenc/base/3_3_place_gp.odb
read_db $database
set block [ord::get_db_block]

# Turn way 3 about its own footprint, so its pins face away from the channel
set macro [$block findInst u_dictionary.u_way_3.u_macro]
if {$macro eq "NULL"} {
  error "fault: dictionary way 3 is not in $database"
}
set box [$macro getBBox]
set left [$box xMin]
set bottom [$box yMin]
set old [$macro getOrient]
set status [$macro getPlacementStatus]
$macro setPlacementStatus PLACED
$macro setOrient R180
$macro setLocation $left $bottom
$macro setPlacementStatus $status
set micron [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
puts [format "fault: %s turned from %s to %s, lower left corner kept at (%.3f, %.3f) um" \
  [$macro getName] $old [$macro getOrient] [expr {$left / $micron}] [expr {$bottom / $micron}]]

# Replace the database, never writing through a link
write_db $database.fault
file rename -force $database.fault $database
puts "fault: wrote $database"
