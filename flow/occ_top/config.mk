# occ_top: four hardened lanes, the load distributor, candidate store, combiner, register port, TAP and MBIST

export PLATFORM = ihp-sg13g2
export DESIGN_NAME = occ_top
export DESIGN_NICKNAME = occ_top

OCC_ROOT ?= $(abspath $(dir $(DESIGN_CONFIG))/../..)
OCC_FLOW = $(OCC_ROOT)/flow
OCC_TOP = $(OCC_FLOW)/occ_top
SRAM_VIEWS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
LIST_SRAM = RM_IHPSG13_1P_512x64_c2_bm_bist
LANE_VIEWS ?= $(OCC_ROOT)/build/occ_lane/results/ihp-sg13g2/occ_lane/base

# Sources: the lane is a hardened block, read from its Liberty view
export VERILOG_FILES = $(OCC_ROOT)/rtl/occ_pkg.sv \
  $(OCC_ROOT)/rtl/occ_sync.sv \
  $(OCC_ROOT)/rtl/occ_reset_sync.sv \
  $(OCC_ROOT)/rtl/occ_clock_gate.sv \
  $(OCC_ROOT)/rtl/occ_sram_list.sv \
  $(OCC_ROOT)/rtl/occ_mbist.sv \
  $(OCC_ROOT)/rtl/occ_mbist_link.sv \
  $(OCC_ROOT)/rtl/occ_tap.sv \
  $(OCC_ROOT)/rtl/occ_load_input.sv \
  $(OCC_ROOT)/rtl/occ_load_router.sv \
  $(OCC_ROOT)/rtl/occ_block_sequencer.sv \
  $(OCC_ROOT)/rtl/occ_cand_store.sv \
  $(OCC_ROOT)/rtl/occ_combiner.sv \
  $(OCC_ROOT)/rtl/occ_reg_file.sv \
  $(OCC_ROOT)/rtl/occ_reg_core.sv \
  $(OCC_ROOT)/rtl/occ_top.sv
export SDC_FILE = $(OCC_ROOT)/constraints/occ_top/flow.sdc
export OCC_SDC = $(SDC_FILE)
export OCC_FLOW

# Kit SRAM and lane views, both corners
export ADDITIONAL_LEFS = $(SRAM_VIEWS)/lef/$(LIST_SRAM).lef $(LANE_VIEWS)/occ_lane.lef
export ADDITIONAL_GDS = $(SRAM_VIEWS)/gds/$(LIST_SRAM).gds $(LANE_VIEWS)/6_final.gds
export ADDITIONAL_SLOW_LIBS = $(SRAM_VIEWS)/lib/$(LIST_SRAM)_slow_1p08V_125C.lib $(LANE_VIEWS)/occ_lane_slow.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_VIEWS)/lib/$(LIST_SRAM)_fast_1p32V_m55C.lib $(LANE_VIEWS)/occ_lane_fast.lib
export ADDITIONAL_TYP_LIBS = $(SRAM_VIEWS)/lib/$(LIST_SRAM)_typ_1p20V_25C.lib $(LANE_VIEWS)/occ_lane_typ.lib
export ADDITIONAL_LIBS = $(SRAM_VIEWS)/lib/$(LIST_SRAM)_slow_1p08V_125C.lib $(LANE_VIEWS)/occ_lane_slow.lib
export CORNERS = slow fast
export LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_LIBS)

# Synthesis
export SYNTH_HDL_FRONTEND = slang
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 8695
export REMOVE_ABC_BUFFERS = 1
export SYNTH_CANONICALIZE_TCL = $(OCC_TOP)/synth_keep.tcl

# Floorplan: lanes stacked north to south between a west and an east column,
# a north band for the list SRAMs and a south band for the TAP and scan ports
export LANE_WIDTH = 2116.8
export LANE_HEIGHT = 846.72
export WEST_COLUMN ?= 302.16
export EAST_COLUMN ?= 151.2
export NORTH_BAND ?= 287.28
export SOUTH_BAND ?= 83.16
export LANE_CHANNEL ?= 15.12
export TOP_MARGIN = 7.56
export DIE_AREA = 0 0 \
  $(shell echo "$(WEST_COLUMN) + $(LANE_WIDTH) + $(EAST_COLUMN)" | bc) \
  $(shell echo "$(SOUTH_BAND) + 4 * $(LANE_HEIGHT) + 3 * $(LANE_CHANNEL) + $(NORTH_BAND)" | bc)
export CORE_AREA = $(TOP_MARGIN) $(TOP_MARGIN) \
  $(shell echo "$(WEST_COLUMN) + $(LANE_WIDTH) + $(EAST_COLUMN) - $(TOP_MARGIN)" | bc) \
  $(shell echo "$(SOUTH_BAND) + 4 * $(LANE_HEIGHT) + 3 * $(LANE_CHANNEL) + $(NORTH_BAND) - $(TOP_MARGIN)" | bc)
export MAKE_TRACKS = $(OCC_FLOW)/make_tracks.tcl
export LAYER_PARASITICS_FILE = $(OCC_FLOW)/layer_rc.tcl
export FASTROUTE_TCL = $(OCC_FLOW)/fastroute.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1
export POST_FLOORPLAN_TCL = $(OCC_TOP)/post_floorplan.tcl
export STAGING_WIDTH ?= 90
export COMBINER_HEIGHT ?= 800
export IO_CONSTRAINTS = $(OCC_TOP)/pins.tcl
export MACRO_PLACEMENT_TCL = $(OCC_TOP)/macros.tcl
export MACRO_PLACE_HALO = 10 10
export TAPCELL_TCL = $(OCC_FLOW)/rows.tcl
export PDN_TCL = $(OCC_TOP)/pdn.tcl
export POST_PDN_TCL = $(OCC_TOP)/pdn_straps.tcl

# Placement
export POST_GLOBAL_PLACE_TCL = $(OCC_TOP)/post_place.tcl
export GPL_TIMING_DRIVEN = 0
export PLACE_DENSITY ?= 0.45

# Clock tree: an own trunk to a tap per region, trees below the taps
export PRE_CTS_TCL = $(OCC_TOP)/pre_cts.tcl
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(OCC_TOP)/post_cts.tcl
export HOLD_SLACK_MARGIN = 0.05
export SETUP_MOVE_SEQUENCE = unbuffer,sizedown,sizeup,swap,clone
export SETUP_SLACK_MARGIN = 0.0

# Routing and finishing
export PRE_GLOBAL_ROUTE_TCL = $(OCC_TOP)/pre_route.tcl
export POST_DETAIL_ROUTE_TCL = $(OCC_TOP)/route_eco.tcl
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
export SKIP_REPORT_METRICS = 1
