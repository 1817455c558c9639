# timing and abstract views of the routed level, one session for each
# corner (CORNERS holds one name): with both loaded, the fast view takes the
# slow clock-to-output and hides hold at the top. The views are written
# from the func constraints, without the input driver, which
# write_timing_model would add to every arc.
source $::env(SCRIPTS_DIR)/util.tcl
set view_corner $::env(CORNERS)
set handoff $::env(HANDOFF_DIR)

source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(RESULTS_DIR)/6_final.spef

set ::timing_model_view 1
set ::clock_tree_built 1
read_sdc $::env(PROJECT_DIR)/constraints/selayar_pme_func.sdc

set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name selayar_pme_$view_corner $handoff/selayar_pme_$view_corner.lib

if { $view_corner == "slow" } {
  write_abstract_lef -bloat_occupied_layers $handoff/selayar_pme.lef
}
