# Whole-block router check of runs route-check-01

# Check one tile
# The database holds the technology and the cell and macro views, as the
# ECO stage's check session reads it.
if {[info exists ::env(TRENC_CHECK_BOX)]} {
  set start [clock seconds]
  read_db $::env(TRENC_CHECK_DB)
  drt::check_drc -box $::env(TRENC_CHECK_BOX) -output_file $::env(TRENC_CHECK_REPORT)
  puts "route check: ($::env(TRENC_CHECK_BOX)) took [expr {[clock seconds] - $start}] s"
  exit
}

# Split the die into tiles
# One check of the whole die grew past 43 GB and was ended by the kernel's
# out-of-memory killer, so the die is checked in tiles, each in a session of
# its own. A pair on a tile edge can appear in two reports, and the class
# report counts it once.
read_db $::env(TRENC_CHECK_DB)
set die [[ord::get_db_block] getDieArea]
lassign $::env(TRENC_CHECK_TILES) columns rows
set width [expr {[$die dx] / $columns + 1}]
set height [expr {[$die dy] / $rows + 1}]
set folder $::env(TRENC_CHECK_FOLDER)
file mkdir $folder

# Check each tile and record its time and peak memory
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set x_min [expr {[$die xMin] + $column * $width}]
    set y_min [expr {[$die yMin] + $row * $height}]
    set box [list $x_min $y_min [expr {min($x_min + $width, [$die xMax])}] [expr {min($y_min + $height, [$die yMax])}]]
    set name tile_${column}_${row}
    set ::env(TRENC_CHECK_BOX) $box
    set ::env(TRENC_CHECK_REPORT) $folder/$name.rpt
    exec /usr/bin/time -f "route check: $name peak %M kB, %e s" \
      [info nameofexecutable] -no_init -no_splash -exit -threads $::env(NUM_CORES) \
      -log $folder/$name.log [info script] >@ stdout 2>@ stderr
    unset ::env(TRENC_CHECK_BOX)
    if {![file exists $folder/$name.rpt]} {
      error "route check: $name wrote no report"
    }
  }
}
puts "route check: $columns by $rows tiles checked"
