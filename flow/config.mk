export DESIGN_NAME     = selayar_pme
export DESIGN_NICKNAME = selayar_pme
export PLATFORM        = asap7

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export PROJECT_DIR

# sources and constraints
DESIGN_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(PROJECT_DIR)/design.json"))["files"]))')
export VERILOG_FILES ?= $(addprefix $(PROJECT_DIR)/,$(DESIGN_FILES))
export SDC_FILE      ?= $(PROJECT_DIR)/constraints/selayar_pme_flow.sdc
export FLOW_SDC_FILE  = $(SDC_FILE)
export LAYER_PARASITICS_FILE = $(PROJECT_DIR)/flow/stage_sdc.tcl

export COPY_CHANNELS     ?= 8
export VERILOG_TOP_PARAMS = COPY_CHANNELS $(COPY_CHANNELS)
export SYNTH_HDL_FRONTEND = slang

# macros
MACRO_NAMES = fakeram7_64x256 fakeram_256x128 fakeregfile_128x64
MACRO_LIBS  = $(foreach m,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)
export ADDITIONAL_LEFS = $(foreach m,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(m).lef)
export ADDITIONAL_LIBS = $(MACRO_LIBS)
export GDS_ALLOW_EMPTY = fake.*

# libraries and corners
# The first threshold named gives the flops, clock buffers, taps and fill.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER       = WC
export CORNERS      = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS)

# the platform assigns DONT_USE_CELLS after this file is read, so only an
# override keeps DFFHQx4 out. It has no scan twin, and flops must map to
# DFFHQN so that the scan swap finds an SDFH for every one.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# synthesis
# The stock full-adder map and the ABC pass inside synth give slow carry
# chains on this kit at 1 GHz; the flow's own ABC run maps for delay.
export ADDER_MAP_FILE =
export SYNTH_ARGS     = -noabc
export SYNTH_HIERARCHICAL = 0
export SYNTH_CANONICALIZE_TCL = $(PROJECT_DIR)/flow/synth_names.tcl

# floorplan
# The outline is fixed at what 52% utilization of the frozen netlist gave
# (165.73 x 207.17 um), so that a later netlist change moves no edge.
# The core edges sit on the site grid that the sized floorplan had.
export DIE_AREA  = 0 0 165.734 207.168
export CORE_AREA = 2.052 2.7 163.728 204.66
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 2
export POST_FLOORPLAN_TCL  ?= $(PROJECT_DIR)/flow/scan_swap.tcl
export MACRO_PLACEMENT_TCL  = $(PROJECT_DIR)/flow/floorplan.tcl
export POST_MACRO_PLACE_TCL = $(PROJECT_DIR)/flow/pins.tcl
export PDN_TCL             = $(PROJECT_DIR)/flow/pdn.tcl

# placement
export PLACE_DENSITY ?= 0.62
export SCAN_STITCH_TCL ?= $(PROJECT_DIR)/flow/scan_stitch.tcl
export PRE_GLOBAL_PLACE_SKIP_IO_TCL  = $(PROJECT_DIR)/flow/fixed_cells.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_DIR)/flow/post_place_skip_io.tcl

# clock tree and repair
export CTS_BUF_LIST           = BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL
# small sink clusters keep leaf nets short; with the default clusters one
# leaf net ran 40 um of M5
export CTS_CLUSTER_DIAMETER   = 20
export CTS_CLUSTER_SIZE       = 16
export HOLD_SLACK_MARGIN      ?= 10
export SKIP_CTS_REPAIR_TIMING  = 1
export PRE_CTS_TCL             = $(PROJECT_DIR)/flow/pre_cts.tcl
export POST_CTS_TCL            = $(PROJECT_DIR)/flow/post_cts.tcl

# routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
# global routing left about 80 tracks of overflow over the west line buffer
# and mirror macros, where M6 is the only horizontal layer (run grt_b); the
# detailed router is left to clear them
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -allow_congestion -verbose
# After global routing the stage's repair_design took 21 minutes, and each
# incremental reroute that follows a repair ran over 20 minutes on the
# congested route (run grt_c). Repair is left to the tree stage and to the
# ECO on the routed database.
export SKIP_INCREMENTAL_REPAIR = 1
# Run tree_a's detailed routing was down to one violation, at a pin of the
# descriptor SRAM, by its 35th pass and then spent over 40 minutes in its
# 51st pass alone, on one thread. The ECO ahead of the fill cells routes the
# whole block again and fails while violations remain, so this routing
# stops after 40 passes.
export DETAILED_ROUTE_END_ITERATION ?= 40
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/global_route.tcl
# antennas are repaired after detailed routing; ASAP7 has no diode cell, and
# the repair after global routing left no routes for the parasitics estimate
export SKIP_ANTENNA_REPAIR = 1
export PRE_DETAIL_ROUTE_TCL = $(PROJECT_DIR)/flow/detail_route.tcl
export ECO_TCL              = $(PROJECT_DIR)/flow/eco.tcl
# hold cells on the global routes only when asked for; hold is repaired on
# the routed database after the clock balance
export GRT_ECO_HOLD        ?= 0

# the ECO on the detailed-routed database (flow/route_eco.tcl): the clock
# step and the repairs on the routed parasitics, new hold cells moved beside
# their loads, then a detailed routing of the whole block along the kept
# and the new guides (ROUTE_ECO_REROUTE = full); the stage fails while
# router violations remain
export PRE_FILLCELL_TCL        = $(PROJECT_DIR)/flow/route_eco.tcl
export ROUTE_ECO_REROUTE      ?= full
export ROUTE_ECO_HOLD_AT_LOAD ?= 1

# final
export PRE_FINAL_REPORT_TCL = $(PROJECT_DIR)/flow/final_eco.tcl
