set constraints [file dirname [info script]]

# clocks
create_clock -name clk_core -period 1000 [get_ports clk_core]
create_clock -name clk_xbar -period 800 [get_ports clk_xbar]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -setup 24 [get_clocks clk_xbar]
set_clock_uncertainty -hold 8 [get_clocks {clk_core clk_xbar}]

# functional mode
# Both controllers select their PLL clock, and the burst gates stay open.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports test_scan_enable]

source [file join $constraints selayar_pme_boundary.tcl]
source [file join $constraints selayar_pme_interfaces.tcl]

# scan ports
# The chains are not shifted in this mode and the tester holds the scan inputs, so the scan inputs are
# bounded like the static inputs and have no hold check. Before the chains are stitched the scan
# inputs drive nothing, so there is nothing to bound. The scan outputs are constant in this mode:
# tied low in the RTL, and after the stitch each is an AND with test_mode, which is 0 here.
if {[llength [get_pins -quiet -of_objects [get_nets -quiet test_scan_in*]]]} {
    set_max_delay 800 -ignore_clock_latency -from [get_ports test_scan_in*]
    set_false_path -hold -from [get_ports test_scan_in*]
}

source [file join $constraints selayar_pme_static.tcl]
source [file join $constraints selayar_pme_crossings.tcl]
