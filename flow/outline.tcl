# Core outline

# Size the core for the scan netlist. The flops become SDFHx1 only after the
# floorplan is made, so the utilization target is scaled by the area that the
# swap will add.
set block [ord::get_db_block]
set scan_master [[ord::get_db] findMaster SDFHx1_ASAP7_75t_L]
set scan_flop_area [expr {double([$scan_master getWidth]) * [$scan_master getHeight]}]
set netlist_area 0.0
set scan_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  set netlist_area [expr {$netlist_area + $area}]
  if {[string match DFFHQNx*_ASAP7_75t_* [$master getName]]} {
    set area $scan_flop_area
  }
  set scan_area [expr {$scan_area + $area}]
}
set target $::env(CORE_UTILIZATION)
set ::env(CORE_UTILIZATION) [expr {$target * $netlist_area / $scan_area}]
puts [format "outline: %.1f%% with scan flops is %.2f%% of the synthesized netlist" \
  $target $::env(CORE_UTILIZATION)]
