# clock arrivals of a routed database at one corner, for the integration
# notes; run with
#   ARRIVAL_ODB=<odb> ARRIVAL_SPEF=<spef> ARRIVAL_CORNER=slow|fast \
#     openroad -exit flow/clock_arrivals.tcl
# (make clock-arrivals runs it on the final database at both corners)
# Timed as scripts/check_targets.tcl times the insertion: clocks from their
# ports, propagated, no derating, scan enable low, the controllers' own
# registers left out. For each domain it prints the earliest sink by its
# early arrival and the latest by its late one, for the registers and the
# macro clock pins apart, with the registers' 1st, 50th and 99th
# percentiles of the late arrival. It is a report, not a pass/fail check;
# it fails when it cannot read its inputs or finds no sink.
set root [file dirname [file dirname [file normalize [info script]]]]
foreach name {ARRIVAL_ODB ARRIVAL_SPEF ARRIVAL_CORNER} {
  if { ![info exists ::env($name)] } {
    puts stderr "clock_arrivals: $name is not set"
    exit 1
  }
}
set corner $::env(ARRIVAL_CORNER)
if { $corner ni {slow fast} } {
  puts stderr "clock_arrivals: ARRIVAL_CORNER is $corner, not slow or fast"
  exit 1
}
set flow_corner [dict get {slow WC fast BC} $corner]
if { [catch {exec make --no-print-directory -C $root -f $::env(FLOW_HOME)/Makefile \
               DESIGN_CONFIG=$root/flow/config.mk CORNER=$flow_corner print-LIB_FILES 2>@1} text]
     || ![regexp -line {^LIB_FILES: (.*)$} $text -> libraries] || [llength $libraries] == 0 } {
  puts stderr "clock_arrivals: make could not list the $corner libraries"
  exit 1
}
foreach library $libraries {
  read_liberty $library
}
read_db $::env(ARRIVAL_ODB)
create_clock -name clk_core -period 1000 [get_ports clk_core]
create_clock -name clk_xbar -period 800 [get_ports clk_xbar]
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports test_scan_enable]
read_spef $::env(ARRIVAL_SPEF)

set sinks 0
foreach pin [all_registers -clock_pins] {
  set name [get_full_name $pin]
  if { [regexp {^u_occ_(core|xbar)[./]} $name] } {
    continue
  }
  set clocks [get_property $pin clocks]
  if { [llength $clocks] != 1 } {
    continue
  }
  set clock [get_name [lindex $clocks 0]]
  set inst [[sta::sta_to_db_pin $pin] getInst]
  set kind [expr { [[$inst getMaster] isBlock] ? "macro" : "register" }]
  lappend late($clock,$kind) [list [get_property $pin arrival_max_rise] $name]
  lappend early($clock,$kind) [list [get_property $pin arrival_min_rise] $name]
  incr sinks
}
if { $sinks == 0 } {
  puts stderr "clock_arrivals: no clock sink found"
  exit 1
}
set view [dict get {slow SS fast FF} $corner]
foreach clock {clk_core clk_xbar} {
  foreach kind {register macro} {
    if { ![info exists late($clock,$kind)] } {
      continue
    }
    set lates [lsort -real -index 0 $late($clock,$kind)]
    set earlies [lsort -real -index 0 $early($clock,$kind)]
    set count [llength $lates]
    lassign [lindex $earlies 0] first first_name
    lassign [lindex $lates end] last last_name
    set line [format "clock_arrivals: %s %s %s, %d sinks: earliest %.1f ps (%s), latest %.1f ps (%s)" \
      $view $clock ${kind}s $count $first [string map {\\ ""} $first_name] $last [string map {\\ ""} $last_name]]
    if { $kind == "register" } {
      set p1 [lindex [lindex $lates [expr { $count / 100 }]] 0]
      set p50 [lindex [lindex $lates [expr { $count / 2 }]] 0]
      set p99 [lindex [lindex $lates [expr { 99 * $count / 100 }]] 0]
      append line [format "; late 1st, 50th, 99th percentile %.1f, %.1f, %.1f ps" $p1 $p50 $p99]
    }
    puts $line
  }
}
