# Fault: scan chain that skips one flop

set database build/flow/results/asap7/trenc/base/6_final.odb
set report build/flow/reports/asap7/trenc/base/scan_chains.txt
read_db $database
set block [ord::get_db_block]

# Read the flops of chain 5 from the stitching report
set flops {}
set file [open $report]
foreach line [split [read $file] "\n"] {
  if {[regexp {^5\s+\d+\s+(\S+)\s+\S+\s+\d+$} $line -> name] && ![string match scan_lockup* $name]} {
    lappend flops $name
  }
}
close $file
if {[llength $flops] < 102} {
  error "fault: chain 5 has [llength $flops] flops in $report"
}

# Feed flop 101 from the scan input of flop 100
set skipped [$block findInst [lindex $flops 100]]
set receiver [$block findInst [lindex $flops 101]]
if {$skipped eq "NULL" || $receiver eq "NULL"} {
  error "fault: flops 100 and 101 of chain 5 are not in $database"
}
set source [[$skipped findITerm SI] getNet]
set scan_input [$receiver findITerm SI]
$scan_input disconnect
$scan_input connect $source
puts "fault: [$receiver getName] takes SI from [$source getName], skipping [$skipped getName]"

# Replace the database, never writing through a link
write_db $database.fault
file rename -force $database.fault $database
puts "fault: wrote $database"
