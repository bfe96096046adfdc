# cwe_lane on the derived ASAP7 platform

export PROJECT_DIR    ?= $(abspath $(dir $(DESIGN_CONFIG))/../..)
export DESIGN_NAME     = cwe_lane
export PLATFORM        = asap7
export PLATFORM_DIR    = $(PROJECT_DIR)/build/platform/asap7

# Synthesis
LANE_RTL ?= $(sort $(wildcard $(PROJECT_DIR)/rtl/lane/*.sv))
export VERILOG_FILES   = $(PROJECT_DIR)/rtl/common/cwe_clock_gate.sv \
                         $(PROJECT_DIR)/rtl/common/cwe_sram_128x64.sv \
                         $(PROJECT_DIR)/rtl/common/cwe_regfile_128x64.sv \
                         $(LANE_RTL)
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE        = $(PROJECT_DIR)/constraints/cwe_lane.flow.sdc
export CORNER          = WC
export SYNTH_HIERARCHICAL ?= 0

# Mapped for delay at the slow corner, without the stock adder cells or the ABC pass inside
# synth. LVT comes first, so flops and clock buffers are LVT.
export ASAP7_USE_VT    = LVT RVT SLVT
export ABC_CLOCK_PERIOD_IN_PS = 1176
export ADDER_MAP_FILE :=
export SYNTH_ARGS      = -noabc

# Macros, with the typical view standing in at both corners
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_128x64.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
# The typical corner serves only the top's views. The platform's list already holds the
# register library that TC_NLDM_DFF_LIB_FILE names, so it is read once.
export TYPICAL_LIB_FILES = $(sort $(TC_NLDM_LIB_FILES) $(TC_NLDM_DFF_LIB_FILE)) $(ADDITIONAL_LIBS)
export GDS_ALLOW_EMPTY = fake.*

# Floorplan
export LANE_UTILIZATION = 52
export LANE_ASPECT      = 1.2
export LANE_MARGIN      = 1.08
# Outline frozen at the pass of the 32-entry sequence FIFO (commit fcf5ab9), derived from its
# synthesis at 52% starting utilization
export LANE_DIE_SIZE    = 146.988 122.850
export PRE_FLOORPLAN_TCL  = $(PROJECT_DIR)/flow/lane/floorplan_size.tcl
export FOOTPRINT_TCL      = $(PROJECT_DIR)/flow/lane/pins.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/lane/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/lane/macro_place.tcl
export MACRO_ROWS_HALO_X = 2.16
export MACRO_ROWS_HALO_Y = 1.08
export PDN_TCL          = $(PROJECT_DIR)/flow/lane/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# Placement
# The stock stage reports are left out, since report_place.tcl gives the figures the checks use.
export SKIP_REPORT_METRICS = 1
export PLACE_DENSITY    = 0.60
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/lane/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(PROJECT_DIR)/flow/lane/supply_connect.tcl

# Clock tree
# The tree is LVT BUFx12 on an M5 wire estimate. Timing repair runs in cts_repair.tcl once the
# port budgets follow the built tree, and LANE_FLOW_SDC carries the constraints there, because
# the flow has unset SDC_FILE by then.
export CTS_BUF_LIST     = BUFx12_ASAP7_75t_L
export PRE_CTS_TCL      = $(PROJECT_DIR)/flow/lane/cts_prepare.tcl
export POST_CTS_TCL     = $(PROJECT_DIR)/flow/lane/cts_repair.tcl
# A clock leaf buffer further than this from its farthest register moves to the middle of its
# registers (cts_repair.tcl)
export LANE_LEAF_REACH ?= 20
export SKIP_CTS_REPAIR_TIMING = 1
export LANE_FLOW_SDC    = $(PROJECT_DIR)/constraints/cwe_lane.flow.sdc

# Repair margins in ps, at both corners
# The hold margin is meant to leave 8 ps at FF after extraction, since the top's flat timing reads
# hold inside the lane 4 to 6 ps worse than the lane alone. A margin of 20 took 4,437 hold buffers
# in the tree step, against 1,978 at 15 and 1,047 at 10.
export SETUP_SLACK_MARGIN = 20
export HOLD_SLACK_MARGIN  = 15
# Slew and capacitance repair keeps 20% in hand: detailed routing lengthened a 48-load net beyond
# its global route, and its far pins reached 347 ps against the 320 ps limit at sign-off.
export SLEW_MARGIN = 20
export CAP_MARGIN = 20

# Routing and fill
# Plain fillers only, of each flavour since a filler takes its neighbours' implant. Decaps placed
# after routing can break spacing to the wires, and the override keeps the platform from adding them.
override export FILL_CELLS = $(foreach flavour,L R SL,FILLERxp5_ASAP7_75t_$(flavour) FILLER_ASAP7_75t_$(flavour))
export POST_FINAL_REPORT_TCL = $(PROJECT_DIR)/flow/lane/final_corners.tcl
