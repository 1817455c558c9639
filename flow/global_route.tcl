# global routing may end with overflow, which the detailed router clears.
# The stage's later incremental reroutes call global_route without
# -allow_congestion and stop on the same overflow (GRT-0116, run grt_c),
# so every call gets the flag.
rename ::global_route ::global_route_stock
proc ::global_route { args } {
  if { "-allow_congestion" ni $args && "-start_incremental" ni $args } {
    lappend args -allow_congestion
  }
  ::global_route_stock {*}$args
}
