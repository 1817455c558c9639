# global routing may end with overflow, which the detailed router clears,
# so every call of the stage gets -allow_congestion. With the stage's repair
# skipped and power recovery off, its incremental reroutes have nothing to
# route; on the congested route they dropped the routes that the parasitics
# estimate needs (EST-0005, run grt_c), so they are skipped.
rename ::global_route ::global_route_stock
proc ::global_route { args } {
  if { "-start_incremental" in $args || "-end_incremental" in $args } {
    puts "global_route: $args skipped, nothing to reroute"
    return
  }
  if { "-allow_congestion" ni $args } {
    lappend args -allow_congestion
  }
  ::global_route_stock {*}$args
}
