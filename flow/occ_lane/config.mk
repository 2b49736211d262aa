# occ_lane: one candidate lane, hardened once and placed four times

export PLATFORM = ihp-sg13g2
export DESIGN_NAME = occ_lane
export DESIGN_NICKNAME = occ_lane

OCC_ROOT ?= $(abspath $(dir $(DESIGN_CONFIG))/../..)
OCC_FLOW = $(OCC_ROOT)/flow
OCC_LANE = $(OCC_FLOW)/occ_lane
SRAM_VIEWS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
WINDOW_SRAM = RM_IHPSG13_2P_512x32_c2_bm_bist

# Sources
LANE_RTL ?= $(OCC_ROOT)/rtl/occ_pkg.sv \
  $(OCC_ROOT)/rtl/occ_clock_gate.sv \
  $(OCC_ROOT)/rtl/occ_sram_window.sv \
  $(OCC_ROOT)/rtl/occ_mbist.sv \
  $(sort $(wildcard $(OCC_ROOT)/rtl/occ_lane_*.sv)) \
  $(OCC_ROOT)/rtl/occ_lane.sv
export VERILOG_FILES = $(LANE_RTL)
export SDC_FILE = $(OCC_ROOT)/constraints/occ_lane/flow.sdc
export OCC_SDC = $(SDC_FILE)
export OCC_FLOW

# Kit SRAM views, both corners
export ADDITIONAL_LEFS = $(SRAM_VIEWS)/lef/$(WINDOW_SRAM).lef
export ADDITIONAL_GDS = $(SRAM_VIEWS)/gds/$(WINDOW_SRAM).gds
export ADDITIONAL_SLOW_LIBS = $(SRAM_VIEWS)/lib/$(WINDOW_SRAM)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_VIEWS)/lib/$(WINDOW_SRAM)_fast_1p32V_m55C.lib
export ADDITIONAL_TYP_LIBS = $(SRAM_VIEWS)/lib/$(WINDOW_SRAM)_typ_1p20V_25C.lib
export ADDITIONAL_LIBS = $(ADDITIONAL_SLOW_LIBS)
export CORNERS = slow fast
export LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_SLOW_LIBS)

# Synthesis
export SYNTH_HDL_FRONTEND = slang
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 8695
export REMOVE_ABC_BUFFERS = 1

# Floorplan: 2.5:1 outline sized for 52% utilization at placement
export LANE_WIDTH ?= 2116.8
export LANE_HEIGHT ?= 846.72
export LANE_MARGIN = 7.56
export DIE_AREA = 0 0 $(LANE_WIDTH) $(LANE_HEIGHT)
export CORE_AREA = $(LANE_MARGIN) $(LANE_MARGIN) \
  $(shell echo "$(LANE_WIDTH) - $(LANE_MARGIN)" | bc) $(shell echo "$(LANE_HEIGHT) - $(LANE_MARGIN)" | bc)
export MAKE_TRACKS = $(OCC_FLOW)/make_tracks.tcl
export LAYER_PARASITICS_FILE = $(OCC_FLOW)/layer_rc.tcl
export FASTROUTE_TCL = $(OCC_FLOW)/fastroute.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export POST_FLOORPLAN_TCL = $(OCC_LANE)/scan_replace.tcl
export IO_CONSTRAINTS = $(OCC_LANE)/pins.tcl
export MACRO_PLACEMENT_TCL = $(OCC_LANE)/macros.tcl
export MACRO_PLACE_HALO = 10 10
export TAPCELL_TCL = $(OCC_FLOW)/rows.tcl
export PDN_TCL = $(OCC_LANE)/pdn.tcl

# Placement: scan is stitched by location after the first global placement
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(OCC_LANE)/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL = $(OCC_LANE)/scan_reorder.tcl
export GPL_TIMING_DRIVEN = 0
export PLACE_DENSITY ?= 0.60

# Clock tree: IHP's fanout limit of 8 binds the tree too
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(OCC_LANE)/post_cts.tcl
export HOLD_SLACK_MARGIN = 0.08
export SETUP_SLACK_MARGIN = 0.3
export SLEW_MARGIN = 20
export CAP_MARGIN = 20

# Routing and finishing
export PRE_GLOBAL_ROUTE_TCL = $(OCC_FLOW)/global_route_layers.tcl
export POST_DETAIL_ROUTE_TCL = $(OCC_FLOW)/route_eco.tcl
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
export SKIP_REPORT_METRICS = 1

# Lane views for the top
export ABSTRACT_SOURCE ?= 6_final
