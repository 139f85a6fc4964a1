# Scan flop swap

# Replace every DFFHQN by SDFHx1 under the same name. Both have only QN, so
# the functional logic is unchanged. The master has more pins than the plain
# flop, so odb cannot swap it in place: each flop is rebuilt and reconnected.
# The scan input takes the flop's own output until the chains are stitched,
# so that no input floats and the data net carries no extra load. A flop
# whose output drives nothing takes its data net instead.
set block [ord::get_db_block]
set scan_master [[ord::get_db] findMaster SDFHx1_ASAP7_75t_L]
set scan_enable [$block findNet scan_en]
if {$scan_master eq "NULL" || $scan_enable eq "NULL"} {
  error "scan swap: SDFHx1_ASAP7_75t_L or the scan_en net is missing"
}

set swapped 0
foreach inst [$block getInsts] {
  if {![string match DFFHQNx*_ASAP7_75t_* [[$inst getMaster] getName]]} {
    continue
  }
  set name [$inst getName]
  set clock [[$inst findITerm CLK] getNet]
  set data [[$inst findITerm D] getNet]
  set output [[$inst findITerm QN] getNet]
  odb::dbInst_destroy $inst

  set flop [odb::dbInst_create $block $scan_master $name]
  [$flop findITerm CLK] connect $clock
  [$flop findITerm D] connect $data
  [$flop findITerm SE] connect $scan_enable
  if {$output ne "NULL"} {
    [$flop findITerm QN] connect $output
    [$flop findITerm SI] connect $output
  } else {
    [$flop findITerm SI] connect $data
  }
  incr swapped
}

# Report what is left
set plain 0
foreach inst [$block getInsts] {
  if {[string match DFF* [[$inst getMaster] getName]]} {
    incr plain
  }
}
puts "scan swap: $swapped flops replaced by SDFHx1, $plain plain flops left"
if {$plain > 0} {
  error "scan swap: $plain flops have no scan twin"
}
