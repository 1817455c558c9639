# Synthesis and the floorplan read a copy of this file from the results folder, so the shared files
# are then found through the project folder that the flow configuration exports.
set constraints [file dirname [info script]]
if {![file exists [file join $constraints selayar_pme_boundary.tcl]]} {
    set constraints [file join $::env(PROJECT_DIR) constraints]
}

# clocks
create_clock -name clk_core -period 1000 [get_ports clk_core]
create_clock -name clk_xbar -period 800 [get_ports clk_xbar]
create_clock -name clk_scan -period 10000 [get_ports clk_scan]
set_clock_uncertainty -setup 30 [get_clocks {clk_core clk_scan}]
set_clock_uncertainty -setup 24 [get_clocks clk_xbar]
set_clock_uncertainty -hold 8 [get_clocks {clk_core clk_xbar clk_scan}]

# The test inputs are left free, so each domain's registers see both their PLL clock and clk_scan
# and the flow repairs hold for shift as well. The controllers' muxes never pass both at once.
set_clock_groups -logically_exclusive -group clk_scan -group {clk_core clk_xbar}

source [file join $constraints selayar_pme_boundary.tcl]
source [file join $constraints selayar_pme_interfaces.tcl]

# scan ports, clk_scan
set scan_clock [at_mean_arrival clk_scan]
set_input_delay {*}$scan_clock -max 4000 [get_ports test_scan_in*]
set_input_delay {*}$scan_clock -min 0 [get_ports test_scan_in*]
set_output_delay {*}$scan_clock -max 4000 [get_ports test_scan_out*]
set_output_delay {*}$scan_clock -min 0 [get_ports test_scan_out*]

source [file join $constraints selayar_pme_static.tcl]
source [file join $constraints selayar_pme_crossings.tcl]

# test mode and scan enable
# Sign-off holds both by case analysis in each mode. Here they are free, so they are bounded like the
# other static inputs and have no hold check. Both also select the clock muxes, and the clock network
# behind a mux is no data path.
set test_controls [get_ports {test_mode test_scan_enable}]
set_max_delay 800 -ignore_clock_latency -from $test_controls
set_false_path -hold -from $test_controls
set_false_path -from $test_controls -through [get_pins u_occ_*.u_clock_mux.u_mux/Y]
# test_mode also gates each scan output. Sign-off holds it at 0 in func, where the outputs are
# constant, and at 1 in shift and capture, where the gate passes the chain, so no mode times a path
# from the pin itself; bounded here against the scan output delay, it read -3.3 ns (run g).
set_false_path -from [get_ports test_mode] -to [get_ports test_scan_out*]

# Scan enable, test mode and engine_id alone feed some registers (test mode its synchronizers in the
# clock controllers), which the flow's endpoint check counts as unconstrained without a clocked
# arrival. A zero input delay on both PLL clocks gives them one, and the bounds above still govern
# every path from them.
set lone_inputs [get_ports {test_scan_enable test_mode engine_id*}]
set_input_delay -clock clk_core 0 $lone_inputs
set_input_delay -clock clk_xbar 0 -add_delay $lone_inputs
