# ORFS configuration of cwe_top, with cwe_lane as a hardened macro

export TOP_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT := $(abspath $(TOP_FLOW_DIR)/../..)

export DESIGN_NAME = cwe_top
export DESIGN_NICKNAME = cwe_top
export PLATFORM = asap7
export PLATFORM_HOME = $(PROJECT_ROOT)/build/platform

# Design
TOP_VERILOG ?= $(sort $(wildcard $(PROJECT_ROOT)/rtl/top/*.sv))
export VERILOG_FILES = $(addprefix $(PROJECT_ROOT)/rtl/common/, \
                         cwe_clock_gate.sv cwe_clock_mux.sv cwe_reset_sync.sv cwe_sync.sv) \
                       $(TOP_VERILOG)
export SYNTH_HDL_FRONTEND = slang
export TOP_CONSTRAINTS = $(PROJECT_ROOT)/constraints
export SDC_FILE = $(TOP_CONSTRAINTS)/cwe_top.flow.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1176

# Lane views from the lane's own flow, one Liberty file for each corner, and its layout
LANE_VIEWS ?= $(PROJECT_ROOT)/build/cwe_lane/views
export LANE_SLOW_LIB ?= $(LANE_VIEWS)/cwe_lane_slow.lib
LANE_FAST_LIB ?= $(LANE_VIEWS)/cwe_lane_fast.lib
LANE_RESULTS ?= $(PROJECT_ROOT)/build/cwe_lane/results/asap7/cwe_lane/base
export LANE_LEF = $(LANE_VIEWS)/cwe_lane.lef
export ADDITIONAL_LEFS = $(LANE_LEF)
export ADDITIONAL_LIBS = $(LANE_SLOW_LIB)
export ADDITIONAL_GDS = $(LANE_RESULTS)/6_final.gds
export LANE_CHAINS ?= $(LANE_RESULTS)/scan_chains.txt

# Synthesis maps at SS, with the adder map and ABC's own flow left out as at the lane. LVT comes
# first, so flops and clock buffers are LVT; the clock gate wrapper names an RVT cell.
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc
export CORNER = WC
# Unpacked arrays keep one register for each element, named as in the RTL (synth_names.tcl)
export SYNTH_CANONICALIZE_TCL = $(TOP_FLOW_DIR)/synth_names.tcl

# Placement repairs at SS and FF
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(LANE_SLOW_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(LANE_FAST_LIB)

# Outline from the lane's abstract: four lanes and three channels across, and two rows of lanes,
# the spine and the north strip up. Each lane edge keeps 6 um to the die edge.
export TOP_EDGE_MARGIN = 6
export TOP_CHANNEL = 12
export TOP_SPINE_HEIGHT = 40
export TOP_NORTH_STRIP = 16
LANE_SIZE := $(shell awk '$$1 == "SIZE" { print $$2, $$4; exit }' $(LANE_LEF) 2>/dev/null)
export DIE_AREA = $(shell echo $(LANE_SIZE) | awk '{ \
  printf "0 0 %.3f %.3f", 2 * $(TOP_EDGE_MARGIN) + 4 * $$1 + 3 * $(TOP_CHANNEL), \
                          $(TOP_EDGE_MARGIN) + 2 * $$2 + $(TOP_SPINE_HEIGHT) + $(TOP_NORTH_STRIP) }')
export CORE_AREA = $(shell echo $(DIE_AREA) | awk '{ printf "1.08 1.08 %.3f %.3f", $$3 - 1.08, $$4 - 1.08 }')

# Floorplan, macros, regions and pins
export TOP_PIN_ORDER = $(PROJECT_ROOT)/constraints/cwe_top.pins
export MACRO_PLACEMENT_TCL = $(TOP_FLOW_DIR)/lanes.tcl
export POST_MACRO_PLACE_TCL = $(TOP_FLOW_DIR)/regions.tcl
export TOP_NORTH_MODULES = u_ingress.u_port u_egress.u_port
export IO_CONSTRAINTS = $(TOP_FLOW_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(TOP_FLOW_DIR)/scan_swap.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2

# Power grid
export PDN_TCL = $(TOP_FLOW_DIR)/pdn.tcl
export TOP_BUMPS = $(TOP_FLOW_DIR)/bumps.tcl

# Placement
# Every cell of the top belongs to a fence during global placement. Buffers that the timing-driven
# mode would keep, and the port buffers, would belong to none, so the mode only estimates
# (GPL_KEEP_OVERFLOW = 0) and the port buffers come after it. The routability mode reads the lanes'
# blocked layers as overflow (30% of the tiles) and only loops, and improve_placement stops on the
# fenced rows (DPL-0400).
export PLACE_DENSITY = 0.45
export GPL_TIMING_DRIVEN = 1
export GPL_KEEP_OVERFLOW = 0
export GPL_ROUTABILITY_DRIVEN = 0
export ENABLE_DPO = 0
export DONT_BUFFER_PORTS = 1
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW_DIR)/global_place.tcl
export PRE_DETAIL_PLACE_TCL = $(TOP_FLOW_DIR)/groups.tcl

# Clock tree
# Timing repair waits for the tree, since the port budgets follow it (cts_repair.tcl). The lanes'
# clock pins hang on taps of their own one level above the registers' taps (clock_trunk.tcl),
# since the tree builder balances no latency below taps given as -clk_nets.
export TOP_CLOCK_BUFFER = BUFx12_ASAP7_75t_L
export CTS_BUF_LIST = $(TOP_CLOCK_BUFFER)
export PRE_CTS_TCL = $(TOP_FLOW_DIR)/cts_setup.tcl
# Core clock trunk from the root mux along the spine to taps at the four lane columns and the
# two halves of the north strip (clock_trunk.tcl), with repeaters at most TOP_TRUNK_SEGMENT um
# apart. The tree builder then works below the taps.
export TOP_CLOCK_TRUNK ?= 1
export TOP_TRUNK_BUFFER ?= BUFx16f_ASAP7_75t_L
export TOP_TRUNK_SEGMENT ?= 100
# The branch balance after the tree may raise its target this far (ps) over the mean to reach
# late branches behind shared buffers (clock_balance.tcl)
export TOP_BALANCE_RAISE ?= 50
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TOP_FLOW_DIR)/cts_repair.tcl
export HOLD_SLACK_MARGIN = 10
# Setup, slew and capacitance repair keep 20 in hand, as the lane's do: the routed top of the
# rebuild with the chain tails read setup 64 ps worse than its global route on long north-strip
# nets, and 384 pins over the slew limit that its global route had met.
export SETUP_SLACK_MARGIN = 20
# repair_design gives no driver more than this many um of wire (repair_design.tcl), at placement,
# after global routing and in the ECO
export TOP_MAX_WIRE_LENGTH ?= 100
# The ECO moves a clock leaf buffer that stands farther than this (um) from one of its registers
# to their centroid (eco.tcl)
export TOP_ECO_LEAF_REACH ?= 45
# and gives a lane clock pin farther than this (um) from its driver a buffer of its own
export TOP_ECO_LANE_CLOCK_REACH ?= 30
# Setup margin of the ECO's repair, whose changed nets are judged on global route estimates (eco.tcl)
export TOP_ECO_SETUP_MARGIN ?= 40
export PRE_RESIZE_TCL = $(TOP_FLOW_DIR)/repair_design.tcl
export SLEW_MARGIN = 20
export CAP_MARGIN = 20
# Port registers one at a time after the branch balance, and again at global route
# (port_balance.tcl): the branch balance leaves branches late behind shared tree buffers, and the
# routed tree's wire delay moved port registers by up to 243 ps from the estimate after the tree.
export TOP_PORT_BALANCE ?= 1
# Hold repair at the tree and at global route stops at this many percent more cells. At 5% it
# stopped with 1,354 misses left after the tree, with scan chains stitched gate by gate.
export TOP_HOLD_BUFFER_PERCENT ?= 10
# The HB delay cells, which the platform's *xp* pattern bars, give hold repair more delay per
# cell than a buffer.
export TOP_HOLD_CELLS ?= */HB1xp67_ASAP7_75t_R */HB2xp67_ASAP7_75t_R */HB3xp67_ASAP7_75t_R \
  */HB4xp67_ASAP7_75t_R

# Routing
# The repair after global routing takes setup and then hold, with a limit on hold buffers
# (route_setup.tcl)
export MAX_ROUTING_LAYER = M7
export PRE_GLOBAL_ROUTE_TCL = $(TOP_FLOW_DIR)/route_setup.tcl
export PRE_DETAIL_ROUTE_TCL = $(TOP_FLOW_DIR)/net_names.tcl

# Final report and layout. The fake macros inside the lane have no layout.
export PRE_FINAL_REPORT_TCL = $(TOP_FLOW_DIR)/final_setup.tcl
export POST_FINAL_REPORT_TCL = $(TOP_FLOW_DIR)/final_timing.tcl
export GDS_ALLOW_EMPTY = fake.*
# Plain fillers, as in the lane: the platform's default list has decap cells
override export FILL_CELLS = $(foreach flavour,L R SL,FILLERxp5_ASAP7_75t_$(flavour) FILLER_ASAP7_75t_$(flavour))

# Reports
# test_mode selects the clock ahead of the registers, and the stock metrics' report_checks -from
# then never ends
export SKIP_REPORT_METRICS = 1
