# drivers and loads
# The timing model of the hand-off (flow/abstract.tcl) is written without the
# input driver, since write_timing_model would add it to every arc.
if {![info exists ::timing_model_view]} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The fakeram views are typical-only, so the macros' own delays carry 10% at every corner.
set typical_only_macros [get_lib_cells {*/fakeram7_64x256 */fakeram_256x128 */fakeregfile_128x64}]
set_timing_derate -early -cell_delay 0.90 $typical_only_macros
set_timing_derate -late -cell_delay 1.10 $typical_only_macros
