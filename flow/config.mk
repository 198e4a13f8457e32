# Agave-RCE flow settings

export DESIGN_NAME = agave_rce
export PLATFORM = asap7

export PROJECT_DIR := $(abspath $(dir $(DESIGN_CONFIG))/..)
export FLOW_DIR = $(PROJECT_DIR)/flow
export PLATFORM_DIR = $(PROJECT_DIR)/build/platform/asap7

# Design and constraints
# The flow drops SDC_FILE after synthesis, so the tree step finds the
# constraints to source again under FLOW_SDC.
export VERILOG_FILES := $(addprefix $(PROJECT_DIR)/,$(shell jq -r '.files[]' $(PROJECT_DIR)/design.json))
ifeq ($(strip $(VERILOG_FILES)),)
  $(error no RTL files listed in $(PROJECT_DIR)/design.json)
endif
export SDC_FILE = $(PROJECT_DIR)/constraints/agave_rce_flow.sdc
export FLOW_SDC = $(SDC_FILE)
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# Corners
# Synthesis maps at the slow corner, and every later stage repairs at both.
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Synthesis
# The stock adder map (FAx1, HAxp5) and the generic ABC pass give slow
# arithmetic at 800 MHz, so both are left out.
export SYNTH_HDL_FRONTEND = slang
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export ABC_CLOCK_PERIOD_IN_PS = 1250

# Floorplan
# The outline is fixed. It was solved once for 52% utilization of the core at
# a 1.3:1 die, from the synthesized area of the frozen RTL with every flop at
# its scan flop's area (15,401.7 um2), and snapped to whole sites and rows with
# a 2.16 um margin. The floorplan hook reports the utilization it now gives.
export TARGET_UTILIZATION = 52
export OUTLINE_RATIO = 1.3
export DIE_AREA = 0 0 201.204 154.71
export CORE_AREA = 2.16 2.16 199.044 152.55
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/core_size.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export STATION_STRIP_UM = 40
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export HOLD_BUFFERS_PER_PIN = 5
export PDN_TCL = $(FLOW_DIR)/pdn.tcl

# Placement
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/pins.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/supplies.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/supplies.tcl

# Clock tree
# The hooks split wide clock gates before the tree, and after it size the
# leaf buffers to their load, trim early leaves, balance the two clocks and
# order the scan chains by leaf. The tree builder takes the largest buffer
# of the list for the trunk and hangs no dummy loads. Hold is repaired with
# a margin from here on, because timing at the SoC level reads a few
# picoseconds worse than the block alone.
export PRE_CTS_TCL = $(FLOW_DIR)/clock_tree_setup.tcl
export POST_CTS_TCL = $(FLOW_DIR)/clock_tree_finish.tcl
export CTS_BUF_LIST = BUFx4f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list {$(CTS_BUF_LIST)} -root_buf BUFx16f_ASAP7_75t_SL \
	-dont_use_dummy_load
export CLOCK_LEAF_SLEW_PS = 45
export CLOCK_GATE_CELL = ICGx4_ASAP7_75t_SL
export CLOCK_GATE_SINKS = 48
export CLOCK_GATE_SPAN_UM = 40
export CLOCK_PORT_CELL = BUFx24_ASAP7_75t_SL
export CLOCK_LEAF_WINDOW_PS = 40
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN = 6

# Delay cells for the tree's hold repair
# The platform bars every *xp* cell for its pin access. The repair after
# the tree may use these, because one of them replaces a string of BUFx2.
# The routed trial that allowed them is in the run records.
export HOLD_DELAY_CELLS = HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R

# Timing ECO on the routed block
# Slew and load are repaired on the extracted wiring with a margin, since
# sign-off's extraction reads slews a few percent above the flow's.
export ECO_SLEW_MARGIN = 10

# Clock leaves are sized up where the routed slew at the slow corner tops
# 58 ps, about 50 ps at TT, so that sign-off's own extraction stays under
# its 60 ps clock-pin limit at TT.
export ECO_CLOCK_SLEW_PS = 58

# Leakage swap after the timing ECO
# Setup slack at the slow corner stays at or above this margin, about one
# loaded gate at SS, so that a later fix on the routed block has room
# without a new swap.
export LEAKAGE_SETUP_MARGIN_PS = 20

# Routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Final report
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/final_setup.tcl
export POST_FINAL_REPORT_TCL = $(FLOW_DIR)/final_finish.tcl

# Static IR drop estimate
# The SoC's bumps are taken on a 50 um grid for each rail, each feeding the
# nearest M9 strap, and every input toggles at the given rate.
export IR_ACTIVITY = 0.2
export IR_MACRO_MW = 2.5
export IR_BUMP_PITCH_UM = 50
export IR_BUMP_SIZE_UM = 1.6
export IR_SUPPLY_V = 0.70

# Rebuild a stage when one of its hooks changes
STAGE_RESULTS = $(WORK_HOME)/results/$(PLATFORM)/$(DESIGN_NAME)/base
$(STAGE_RESULTS)/2_1_floorplan.odb: $(FLOW_DIR)/core_size.tcl $(FLOW_DIR)/scan_swap.tcl
$(STAGE_RESULTS)/3_1_place_gp_skip_io.odb: $(FLOW_DIR)/scan_stitch.tcl
$(STAGE_RESULTS)/3_2_place_iop.odb: $(FLOW_DIR)/pins.tcl
$(STAGE_RESULTS)/3_3_place_gp.odb: $(FLOW_DIR)/supplies.tcl
$(STAGE_RESULTS)/3_5_place_dp.odb: $(FLOW_DIR)/supplies.tcl
$(STAGE_RESULTS)/4_1_cts.odb: $(FLOW_DIR)/clock_tree_setup.tcl $(FLOW_DIR)/clock_tree_finish.tcl $(FLOW_DIR)/scan_restitch.tcl $(FLOW_SDC)
$(WORK_HOME)/logs/$(PLATFORM)/$(DESIGN_NAME)/base/6_report.log: $(FLOW_DIR)/final_setup.tcl $(FLOW_DIR)/final_finish.tcl
