export DESIGN_NAME = potoroo_seg
export DESIGN_NICKNAME = potoroo_seg
export PLATFORM = ihp-sg13g2

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export FLOW_SCRIPTS = $(PROJECT_ROOT)/flow
export FLOORPLAN_DIR ?= $(PROJECT_ROOT)/build/flow/floorplan

# Kit SRAMs
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lef/$(m).lef)
export ADDITIONAL_GDS = $(foreach m,$(SRAMS),$(SRAM_DIR)/gds/$(m).gds)
export ADDITIONAL_LIBS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)

# Corners, each with the SRAM views
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_HOME)/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export FAST_LIB_FILES = $(PLATFORM_HOME)/ihp-sg13g2/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
export LIB_FILES = $(SLOW_LIB_FILES)

# Constraints
# The flow reads potoroo_seg.sdc without a mode file, which leaves the test inputs free
# so that shift paths get hold repair. The POST_CTS hook reads it again by this name.
export SDC_FILE = $(PROJECT_ROOT)/constraints/potoroo_seg.sdc
export POTOROO_SDC = $(SDC_FILE)

# Synthesis
export VERILOG_FILES ?= $(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv))
export SYNTH_HDL_FRONTEND = slang
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 8474

# Wire RC of the estimates, fitted to the sign-off extraction (runs/parasitics-calibration.rst)
export LAYER_PARASITICS_FILE = $(FLOW_SCRIPTS)/set_rc.tcl

# Floorplan
-include $(FLOORPLAN_DIR)/outline.mk
export MAKE_TRACKS = $(FLOW_SCRIPTS)/make_tracks.tcl
export FASTROUTE_TCL = $(FLOW_SCRIPTS)/fastroute.tcl
export REMOVE_ABC_BUFFERS = 1
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/macros.tcl
export TAPCELL_TCL = $(FLOW_SCRIPTS)/tapcell.tcl
export PDN_TCL = $(FLOW_SCRIPTS)/pdn.tcl
export POST_PDN_TCL = $(FLOW_SCRIPTS)/supply_straps.tcl

# Placement
# Electrical repair leaves a fifth of the slew and capacitance limits, so that long channel nets
# keep within them once routed
export SLEW_MARGIN = 20
export CAP_MARGIN = 20

export PLACE_DENSITY = 0.55
export GPL_TIMING_DRIVEN = 0
export GPL_ROUTABILITY_DRIVEN = 1
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_SCRIPTS)/anchors.tcl
export PRE_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/padding.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl
export PRE_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/padding.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/place_post.tcl

# Clock tree
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/clock_pre.tcl
export POST_CTS_TCL = $(FLOW_SCRIPTS)/clock_post.tcl
export HOLD_SLACK_MARGIN = 0.05

# Routing
# Delay buffers of late clock branches taken out at global route (flow/global_route_post.tcl)
export CLOCK_BALANCE_GRT ?= 1
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/global_route_pre.tcl
# The router's overflow at the lower channel's east mouth fell from 235 gcells to 1 over its 30
# congestion iterations on the clean run at 2d53373 and stopped there (GRT-0116, Metal5), so it
# gets 60.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 60 -congestion_report_iter_step 5 -verbose
export POST_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/global_route_post.tcl
export PRE_DETAIL_ROUTE_TCL = $(FLOW_SCRIPTS)/detail_route_pre.tcl
export POST_DETAIL_ROUTE_TCL = $(FLOW_SCRIPTS)/detail_route_post.tcl
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8

# Stages run again when our own scripts change
STAGE_RESULTS = $(WORK_HOME)/results/$(PLATFORM)/$(DESIGN_NICKNAME)/base
$(STAGE_RESULTS)/2_1_floorplan.odb: $(FLOORPLAN_DIR)/geometry.tcl $(MAKE_TRACKS) $(FASTROUTE_TCL) \
    $(POST_FLOORPLAN_TCL) $(FLOW_SCRIPTS)/pins.tcl $(FLOW_SCRIPTS)/scan_swap.tcl
$(STAGE_RESULTS)/2_2_floorplan_macro.odb: $(MACRO_PLACEMENT_TCL)
$(STAGE_RESULTS)/2_4_floorplan_pdn.odb: $(POST_PDN_TCL)
$(STAGE_RESULTS)/3_1_place_gp_skip_io.odb: $(PRE_GLOBAL_PLACE_SKIP_IO_TCL)
$(STAGE_RESULTS)/3_3_place_gp.odb: $(POST_GLOBAL_PLACE_TCL) $(PRE_GLOBAL_PLACE_TCL)
$(STAGE_RESULTS)/3_4_place_resized.odb: $(LAYER_PARASITICS_FILE)
$(STAGE_RESULTS)/3_5_place_dp.odb: $(PRE_DETAIL_PLACE_TCL) $(POST_DETAIL_PLACE_TCL)
$(STAGE_RESULTS)/4_1_cts.odb: $(PRE_CTS_TCL) $(POST_CTS_TCL) $(POTOROO_SDC)
$(STAGE_RESULTS)/5_1_grt.odb: $(PRE_GLOBAL_ROUTE_TCL) $(POST_GLOBAL_ROUTE_TCL) $(FLOW_SCRIPTS)/padding.tcl $(FLOW_SCRIPTS)/clock_balance.tcl \
    $(FLOW_SCRIPTS)/port_taps.tcl $(FLOW_SCRIPTS)/sram_diodes.tcl
$(STAGE_RESULTS)/5_2_route.odb: $(PRE_DETAIL_ROUTE_TCL) $(FLOW_SCRIPTS)/clock_layers.tcl $(FLOW_SCRIPTS)/padding.tcl $(FLOW_SCRIPTS)/route_padding.tcl $(FLOW_SCRIPTS)/wire_copy.tcl \
    $(POST_DETAIL_ROUTE_TCL) $(FLOW_SCRIPTS)/clock_trunk_repair.tcl $(PROJECT_ROOT)/scripts/manufacturing_rules.tcl
