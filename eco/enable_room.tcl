# Enable that waits for queue room

source [file join [file dirname [file normalize [info script]]] edit.tcl]

set block [ord::get_db_block]

# Take out Release 1.1's hold of CTRL data words
# The gate's B input is the link's own next in_ready_q, which goes back to
# the register's D pin. The room buffer beside the queue and the hold buffer
# that the last ECO put ahead of it then drive nothing.
set ready_gate [$block findInst eco_s10_ready_gate]
if {$ready_gate eq "NULL"} {
  error "ECO: no eco_s10_ready_gate, so the start is not Release 1.1"
}
set in_ready [eco_register u_debug_link.in_ready_q]
set ready_next [eco_pin_net $ready_gate B]
[$in_ready findITerm D] disconnect
[$in_ready findITerm D] connect $ready_next

set room_buffer [$block findInst eco_s10_room_buffer]
set room_source [eco_pin_net $room_buffer A]
set room_hold [[eco_driver $room_source] getInst]
if {![string match "HB*" [[$room_hold getMaster] getName]] || [llength [$room_source getITerms]] != 2} {
  error "ECO: [$room_source getName] is not a hold buffer's net to the room buffer alone"
}
set removed {}
foreach name {eco_s10_ready_gate eco_s10_release_or eco_s10_address_or eco_s10_write_nand eco_s10_room_buffer} {
  eco_remove_cell $name
  lappend removed $name
}
lappend removed [$room_hold getName]
eco_remove_cell [$room_hold getName]
puts "ECO change: D of [$in_ready getName] back on [$ready_next getName], removed [join $removed {, }]"

# Collect the enable register and the queue's room
# The core-side enable (retire_enable_q) is named after the port that it
# drives, status_enabled. Flops have only QN, and QN of occupied_q[14] is
# 1 while the queue holds 14 entries or fewer.
set enable [eco_register u_path_builder.status_enabled]
set occupied [eco_register {u_segment_queue.occupied_q[14]}]
set enable_next [eco_pin_net $enable D]
set enable_low [eco_pin_net $enable QN]
set queue_room [eco_pin_net $occupied QN]
puts "ECO change: next enable on [$enable_next getName], enable low on [$enable_low getName],\
  queue room on [$queue_room getName]"

# Let the enable rise only with queue room
# The next value becomes CTRL.enable & ~resets & (retire_enable_q | room).
# The old next value keeps its buffered wire from the debug link, and both
# new cells sit beside the register.
lassign [eco_location $enable] x y
set enable_high [eco_new_net eco_s12_enable_high]
eco_cell eco_s12_enable_inv INVx1_ASAP7_75t_L [expr {$x - 1.0}] $y [list A $enable_low Y $enable_high]
set gated_next [eco_new_net eco_s12_enable_next]
[$enable findITerm D] disconnect
eco_cell eco_s12_enable_gate OA21x2_ASAP7_75t_L [expr {$x - 2.0}] $y [list \
  A1 $enable_high A2 $queue_room B $enable_next Y $gated_next]
[$enable findITerm D] connect $gated_next
puts "ECO change: 2 cells and 2 nets added, D of [$enable getName] moved to [$gated_next getName]"
