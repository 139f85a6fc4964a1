# Debug link hold of CTRL writes

set block [ord::get_db_block]
set db [ord::get_db]
set micron [$block getDbUnitsPerMicron]

# Find cells by their RTL register names
proc eco_register {name} {
  foreach inst [[ord::get_db_block] getInsts] {
    set plain [string map {\\ ""} [$inst getName]]
    if {[string first "${name}\$" $plain] == 0} {
      return $inst
    }
  }
  error "ECO: no register $name"
}

proc eco_pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "ECO: [$inst getName]/$pin is not connected"
  }
  return [$iterm getNet]
}

proc eco_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Follow buffers back from a net to the port that feeds it
proc eco_source_port {net} {
  while {1} {
    if {[llength [$net getBTerms]] > 0} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver [eco_driver $net]
    if {$driver eq "" || ![string match "*BUF*" [[[$driver getInst] getMaster] getName]]
        && ![string match "HB*" [[[$driver getInst] getMaster] getName]]} {
      return ""
    }
    set net [eco_pin_net [$driver getInst] A]
  }
}

# Add a cell beside a point, with its pins on the given nets
proc eco_cell {name master x y connections} {
  set block [ord::get_db_block]
  set cell [[ord::get_db] findMaster $master]
  if {$cell eq "NULL"} {
    error "ECO: no master $master"
  }
  if {[$block findInst $name] ne "NULL"} {
    error "ECO: $name exists already"
  }
  set inst [odb::dbInst_create $block $cell $name]
  set micron [$block getDbUnitsPerMicron]
  $inst setLocation [expr {round($x * $micron)}] [expr {round($y * $micron)}]
  $inst setPlacementStatus PLACED
  foreach {pin net} $connections {
    [$inst findITerm $pin] connect $net
  }
  return $inst
}

proc eco_new_net {name} {
  set block [ord::get_db_block]
  if {[$block findNet $name] ne "NULL"} {
    error "ECO: net $name exists already"
  }
  return [odb::dbNet_create $block $name]
}

proc eco_location {inst} {
  set micron [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [$inst getLocation] x y
  return [list [expr {$x / double($micron)}] [expr {$y / double($micron)}]]
}

# Collect the registers and nets of the change
# Flops are scan flops with a QN output, and each D pin carries the
# register's next value: QN of occupied_q[14] is 1 while the queue holds 14
# entries or fewer.
set in_ready [eco_register u_debug_link.in_ready_q]
set expect_data [eco_register u_debug_link.expect_data_q]
set out_valid [eco_register u_debug_link.out_valid_q]
set occupied [eco_register {u_segment_queue.occupied_q[14]}]
set address_next {}
for {set bit 0} {$bit < 8} {incr bit} {
  lappend address_next [eco_pin_net [eco_register "u_debug_link.address_q\[$bit\]"] D]
}
set expect_next [eco_pin_net $expect_data D]
set ready_next [eco_pin_net $in_ready D]
set queue_room [eco_pin_net $occupied QN]

# Find the response-held term out_valid_q & !dbg_out_ready
# It is the NOR2 on QN of out_valid_q whose other input comes from
# dbg_out_ready, and it already gates the next value of in_ready_q.
set response_held ""
foreach iterm [[eco_pin_net $out_valid QN] getITerms] {
  set inst [$iterm getInst]
  if {![string match "NOR2*" [[$inst getMaster] getName]]} {
    continue
  }
  set other [expr {[[$iterm getMTerm] getName] eq "A" ? "B" : "A"}]
  if {[eco_source_port [eco_pin_net $inst $other]] eq "dbg_out_ready"} {
    set response_held [eco_pin_net $inst Y]
  }
}
if {$response_held eq ""} {
  error "ECO: no NOR2 of out_valid_q and dbg_out_ready"
}
puts "ECO change: next in_ready_q on [$ready_next getName], response held on [$response_held getName],\
  queue room on [$queue_room getName]"

# Buffer the queue's room beside its register
# The register sits in the queue's loop near the north edge, and the debug
# link on the south edge, so a buffer takes the long wire off that loop.
lassign [eco_location $occupied] x y
set room_far [eco_new_net eco_s10_queue_room]
eco_cell eco_s10_room_buffer BUFx4_ASAP7_75t_L [expr {$x + 1.0}] $y [list A $queue_room Y $room_far]

# Decode a CTRL data word next
# The link's next word is the data word of a CTRL write when the next
# expect_data_q is 1 and the next address_q is 0x01.
lassign [eco_location $in_ready] x y
set address_high [eco_new_net eco_s10_address_high]
eco_cell eco_s10_address_or OR5x1_ASAP7_75t_L [expr {$x + 4.0}] [expr {$y + 1.1}] [list \
  A [lindex $address_next 7] B [lindex $address_next 6] C [lindex $address_next 5] \
  D [lindex $address_next 4] E [lindex $address_next 3] Y $address_high]
set not_ctrl_write [eco_new_net eco_s10_not_ctrl_write]
eco_cell eco_s10_write_nand NAND2x1_ASAP7_75t_L [expr {$x + 2.0}] [expr {$y + 1.1}] [list \
  A [lindex $address_next 0] B $expect_next Y $not_ctrl_write]

# Release the word unless it is a CTRL data word and the queue has no room
set release [eco_new_net eco_s10_release]
eco_cell eco_s10_release_or OR5x1_ASAP7_75t_L [expr {$x + 2.0}] [expr {$y + 0.5}] [list \
  A $address_high B $not_ctrl_write C [lindex $address_next 2] D [lindex $address_next 1] \
  E $room_far Y $release]

# Gate the next in_ready_q
# A held response keeps in_ready_q as it is, as before the change.
set gated_next [eco_new_net eco_s10_in_ready_next]
[$in_ready findITerm D] disconnect
eco_cell eco_s10_ready_gate OA21x2_ASAP7_75t_L [expr {$x + 0.5}] [expr {$y + 0.5}] [list \
  A1 $release A2 $response_held B $ready_next Y $gated_next]
[$in_ready findITerm D] connect $gated_next
puts "ECO change: 5 cells and 5 nets added, D of [$in_ready getName] moved to [$gated_next getName]"
