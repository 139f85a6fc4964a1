# Before global routing

# Keep clock nets on M5 and M6
set_routing_layers -signal M2-M7 -clock M5-M6

# Let the incremental routes end with overflow
# The first route may end with a few overflowed gcells (the flow's route
# arguments allow it), and the detailed router clears them. The stock script
# runs its incremental routes after repair without that allowance, and they
# stopped with GRT-0116 on the 4 tracks of overflow at the corner of a buffer
# macro that the first route had left.
if {[info commands ::trenc_stock_global_route] eq ""} {
  rename ::global_route ::trenc_stock_global_route
  proc ::global_route {args} {
    if {"-end_incremental" in $args && "-allow_congestion" ni $args} {
      lappend args -allow_congestion
    }
    uplevel 1 [list ::trenc_stock_global_route {*}$args]
  }
}
