# Top level: cwe_top with the lane as a hardened macro, from synthesis to GDS

TOP_WORK ?= $(BUILD)/top_back
TOP_RESULTS := $(TOP_WORK)/results/asap7/cwe_top/base
TOP_LOGS := $(TOP_WORK)/logs/asap7/cwe_top/base
TOP_REPORTS := $(TOP_WORK)/reports/asap7/cwe_top/base

# Lane views from the lane's own flow, one Liberty file for each corner
LANE_VIEWS ?= $(BUILD)/cwe_lane/views
LANE_SLOW_LIB ?= $(LANE_VIEWS)/cwe_lane_slow.lib
LANE_FAST_LIB ?= $(LANE_VIEWS)/cwe_lane_fast.lib
LANE_RESULTS ?= $(BUILD)/cwe_lane/results/asap7/cwe_lane/base
TOP_LANE_VIEWS = $(LANE_VIEWS)/cwe_lane.lef $(LANE_SLOW_LIB) $(LANE_FAST_LIB)

TOP_FLOW = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/flow/top/config.mk \
  WORK_HOME=$(TOP_WORK) \
  NUM_CORES=$(TOP_NUM_CORES) \
  LANE_VIEWS=$(LANE_VIEWS) \
  LANE_SLOW_LIB=$(LANE_SLOW_LIB) \
  LANE_FAST_LIB=$(LANE_FAST_LIB) \
  LANE_RESULTS=$(LANE_RESULTS) \
  DONT_USE_CELLS="$(ASAP7_DONT_USE)"
TOP_REPORT_ENV = PLATFORM_HOME=$(BUILD)/platform \
  LANE_VIEWS=$(LANE_VIEWS) \
  LANE_SLOW_LIB=$(LANE_SLOW_LIB) \
  LANE_FAST_LIB=$(LANE_FAST_LIB) \
  TOP_CONSTRAINTS=$(CURDIR)/constraints \
  TOP_PLACED=$(TOP_RESULTS)/3_place.odb \
  TOP_FIGURES=$(TOP_WORK)/place_figures.txt \
  TOP_DEF=$(TOP_WORK)/3_place.def

# A hook or input newer than the output of its stage removes that output, so that the flow
# restarts there, as the lane's rules do
define top_restart
	@for input in $(2); do \
	  if [ -f $(1) ] && [ $$input -nt $(1) ]; then \
	    echo "$$input changed: rerunning from $(notdir $(1))"; rm -f $(1); \
	  fi; \
	done
endef

.PHONY: top-synth top-floorplan top-place top-cts top-grt top-route top-extract top-final top-eco
.PHONY: top-report top-final-report top-image top-route-image top-early top-clean ci-top

top-synth: platform $(TOP_LANE_VIEWS)
	$(call top_restart,$(TOP_RESULTS)/1_1_yosys_canonicalize.rtlil,flow/top/synth_names.tcl)
	$(TOP_FLOW) synth

top-floorplan: top-synth
	$(call top_restart,$(TOP_RESULTS)/2_1_floorplan.odb,flow/top/pins.tcl flow/top/scan_swap.tcl $(LANE_VIEWS)/cwe_lane.lef)
	$(call top_restart,$(TOP_RESULTS)/2_2_floorplan_macro.odb,flow/top/lanes.tcl flow/top/regions.tcl)
	$(call top_restart,$(TOP_RESULTS)/2_4_floorplan_pdn.odb,flow/top/pdn.tcl flow/top/bumps.tcl)
	$(TOP_FLOW) floorplan

top-place: top-floorplan
	$(call top_restart,$(TOP_RESULTS)/3_3_place_gp.odb,flow/top/global_place.tcl flow/top/scan_stitch.tcl flow/top/ports.tcl $(LANE_RESULTS)/scan_chains.txt)
	$(call top_restart,$(TOP_RESULTS)/3_4_place_resized.odb,flow/top/repair_design.tcl flow/top/crossing_nets.tcl flow/top/clock_nets.tcl)
	$(call top_restart,$(TOP_RESULTS)/3_5_place_dp.odb,flow/top/groups.tcl)
	$(TOP_FLOW) place
	$(MAKE) --no-print-directory top-report

top-report:
	$(TOP_REPORT_ENV) openroad -no_init -no_splash -threads $(NUM_CORES) -exit \
	  flow/top/report_place.tcl > $(TOP_WORK)/place_report.txt

# The tree is balanced against the lanes' clock latency, so new lane timing views restart it
top-cts: top-place
	$(call top_restart,$(TOP_RESULTS)/4_1_cts.odb,flow/top/cts_setup.tcl flow/top/cts_repair.tcl flow/top/clock_balance.tcl flow/top/clock_common.tcl \
	  flow/top/clock_trunk.tcl flow/top/tap_balance.tcl flow/top/config.mk \
	  flow/top/port_balance.tcl flow/top/clock_ndr.tcl flow/top/clock_nets.tcl flow/top/fences.tcl \
	  flow/top/groups.tcl $(wildcard constraints/cwe_top.*.sdc) $(LANE_SLOW_LIB) $(LANE_FAST_LIB))
	$(TOP_FLOW) cts

# Detailed routing starts only on a global route without overflow
top-grt: top-cts
	$(call top_restart,$(TOP_RESULTS)/5_1_grt.odb,flow/top/fences.tcl flow/top/route_setup.tcl flow/top/clock_common.tcl flow/top/tap_balance.tcl \
	  flow/top/port_balance.tcl flow/top/clock_ndr.tcl flow/top/clock_nets.tcl flow/top/net_names.tcl flow/top/repair_design.tcl \
	  flow/top/crossing_nets.tcl)
	$(TOP_FLOW) grt
	@overflow=$$(grep "^Total" $(TOP_LOGS)/5_1_grt.log | tail -1 | awk '{ print $$NF }'); \
	if [ "$$overflow" != 0 ]; then echo "top-grt: global route overflows ($$overflow)"; exit 1; fi

top-route: top-grt
	$(TOP_FLOW) route

# Fill, extraction and the final report at both corners
top-extract: top-route
	$(call top_restart,$(TOP_LOGS)/6_report.log,flow/top/final_setup.tcl flow/top/final_timing.tcl)
	$(TOP_FLOW) $(TOP_LOGS)/6_report.log

# The GDS, with the lane's layout merged
top-final: top-extract $(LANE_RESULTS)/6_final.gds
	$(TOP_FLOW) finish

# Scripted repair on the routed database, in passes, each written as a new final database and
# GDS. A pass writes its variant's 6_1_fill.odb and .sdc itself. The variant has no 5_route.sdc
# for the stock copies, so its final SDC is copied from the pass's.
# $(1) variant, $(2) results that it starts from, $(3) whether it routes every signal net again
# from the guides (1) or only those that it changed (0), $(4) its setup margin in ps, or empty for
# the configuration's TOP_ECO_SETUP_MARGIN, $(5) how early (ps) a port register's clock may
# arrive against the mean before the pass gives it delay buffers, $(6) whether the nets that drive
# extracted slew misses go to the upper layers with a larger driver (1) or not (0).
# The first pass (eco) starts from the routed and extracted build and routes only the nets that it
# changed, so that its estimates stand for a few hundred nets and every other net keeps its
# extracted wire, with 60 ps of setup margin for those estimates. Until the build with the
# crossing nets it routed every net again from the guides, since the incremental route of the
# bounded-wire build had stopped with DRT-1231 in five runs; that moved every net, and the
# extraction after it read setup -38.8 ps at SS where the pass had repaired to +40.1 ps, so a
# second pass (eco2) routed only its changes (+6.3 ps) and a third (eco3) moved the slew misses'
# nets to the upper layers. The incremental passes of that chain routed clean, with the retry on
# DRT-1231 in eco.tcl, whose second stop falls back to routing every net from the guides. At the
# literal-run RTL the second and third passes below (top-eco-2, top-eco-3) each start from the
# pass before and route only their changes; top-eco runs all three.
# The first pass balances a port register 25 ps early; a later pass reads the routed tree and only
# brings back a register that nears the 58.8 ps limit (on the bounded-wire build the first pass
# left the worst at 26.9 ps, and 25 ps would have given 51 registers a buffer again).
# The wire bound for repair_design in um (0 for none) is set here rather than in config.mk, whose
# content the tree stage's restart rule reads; eco.tcl gives the reasons.
TOP_ECO_MAX_WIRE_LENGTH ?= 0
TOP_ECO2_SETUP_MARGIN ?= 60
# $(7), where given, is the slew (ps at the slow corner) over which a register clock pin's leaf
# net is split, into groups of at most TOP_ECO_CLOCK_SPLIT_SPAN um, each behind a copy of the
# leaf driver;
# $(8), where given, the hold slack (ps, extracted) under which a register data pin gets delay
# cells (TOP_ECO_HOLD_PIN_CELL) until it reads TOP_ECO_HOLD_PIN_TARGET ps (eco_clock_hold.tcl).
TOP_ECO_CLOCK_SPLIT_SPAN ?= 30
TOP_ECO_HOLD_PIN_TARGET ?= 20
TOP_ECO_HOLD_PIN_CELL ?= HB1xp67_ASAP7_75t_R
define top_eco_pass
	$(TOP_FLOW) FLOW_VARIANT=$(1) run RUN_SCRIPT=$(CURDIR)/flow/top/eco.tcl RUN_LOG_NAME_STEM=6_eco \
	  TOP_ROUTED=$(2)/6_final.odb TOP_ROUTED_SPEF=$(2)/6_final.spef \
	  TOP_ROUTED_SDC=$(CURDIR)/constraints/cwe_top.flow.sdc \
	  TOP_ECO_MAX_WIRE_LENGTH=$(TOP_ECO_MAX_WIRE_LENGTH) TOP_ECO_ROUTE_ALL=$(3) \
	  $(if $(4),TOP_ECO_SETUP_MARGIN=$(4)) TOP_ECO_PORT_EARLY=$(5) TOP_ECO_LONG_NETS=$(6) \
	  $(if $(7),TOP_ECO_CLOCK_SLEW=$(7) TOP_ECO_CLOCK_SPLIT_SPAN=$(TOP_ECO_CLOCK_SPLIT_SPAN)) \
	  $(if $(8),TOP_ECO_HOLD_PIN_MARGIN=$(8) TOP_ECO_HOLD_PIN_TARGET=$(TOP_ECO_HOLD_PIN_TARGET) \
	    TOP_ECO_HOLD_PIN_CELL=$(TOP_ECO_HOLD_PIN_CELL))
	cp $(TOP_WORK)/results/asap7/cwe_top/$(1)/6_1_fill.sdc $(TOP_WORK)/results/asap7/cwe_top/$(1)/6_final.sdc
	$(TOP_FLOW) FLOW_VARIANT=$(1) do-6_report do-gds
endef
TOP_ECO_RESULTS := $(TOP_WORK)/results/asap7/cwe_top/eco
TOP_ECO2_RESULTS := $(TOP_WORK)/results/asap7/cwe_top/eco2
TOP_ECO3_RESULTS := $(TOP_WORK)/results/asap7/cwe_top/eco3
# The third pass's database is the signed one: sign-off (signoff/cwe_top.toml), the project's
# checks and the hand-off read it
TOP_SIGNED_RESULTS := $(TOP_ECO3_RESULTS)
.PHONY: top-eco-1 top-eco-2 top-eco-3
top-eco-1: top-final
	$(call top_eco_pass,eco,$(TOP_RESULTS),0,$(TOP_ECO2_SETUP_MARGIN),25,1)
# The second pass alone, from the first pass's database. At the literal-run RTL the first pass left
# one hold miss of 2.6 ps at SS and 41 clock pins over the clock slew limit at TT, which this pass
# mends with delay cells on pins under 5 ps of hold slack and leaf splits at 55 ps of slew at SS
# (about 51 ps at TT, runs/literal_runs.rst). Its setup margin is 20 ps, since the first pass's
# result already meets setup (+25.4 ps at SS) and a larger margin only moves more nets.
top-eco-2:
	@test -f $(TOP_ECO_RESULTS)/6_final.spef || { echo "top-eco-2: no first ECO pass in $(TOP_ECO_RESULTS)"; exit 1; }
	$(call top_eco_pass,eco2,$(TOP_ECO_RESULTS),0,20,45,0,55,5)
# The third pass, from the second's database, with delay cells on every register data pin under
# 8 ps of hold slack on the extracted timing with the lane views. At the literal-run RTL the second
# pass's final report read hold +1.7 ps at FF, and flat timing of both levels (make
# check-flat-timing) -2.2 ps on the same kind of path, a scan hop into
# u_egress.g_lane[0].u_lane.hold_last SI, whose clock the leaf split had made later; flat timing
# reads hold inside the top up to 6 ps worse than the top on the lane views.
top-eco-3:
	@test -f $(TOP_ECO2_RESULTS)/6_final.spef || { echo "top-eco-3: no second ECO pass in $(TOP_ECO2_RESULTS)"; exit 1; }
	$(call top_eco_pass,eco3,$(TOP_ECO2_RESULTS),0,20,45,0,,8)
# The three passes, one after the other
top-eco: top-eco-1
	$(MAKE) --no-print-directory top-eco-2
	$(MAKE) --no-print-directory top-eco-3

# The signed database's netlist and parasitics, where its final report did not leave them (the
# flat timing check and the hand-off read them)
.PHONY: top-signed-netlist
top-signed-netlist:
	$(TOP_FLOW) FLOW_VARIANT=$(notdir $(TOP_SIGNED_RESULTS)) run RUN_SCRIPT=$(CURDIR)/flow/top/write_netlist.tcl \
	  RUN_LOG_NAME_STEM=6_netlist

# Reroute of the first pass's database around the markers that its detailed route left (eco_route),
# for a pass that ends with violations: every wire on a cell within TOP_REROUTE_REACH um of a
# marker goes, and the router picks those cells' access anew (eco_reroute.tcl)
TOP_REROUTE_REACH ?= 2
TOP_REROUTE_RESULTS := $(TOP_WORK)/results/asap7/cwe_top/eco_route
.PHONY: top-eco-reroute
top-eco-reroute:
	$(TOP_FLOW) FLOW_VARIANT=eco_route run RUN_SCRIPT=$(CURDIR)/flow/top/eco_reroute.tcl \
	  RUN_LOG_NAME_STEM=6_eco_reroute TOP_ROUTED=$(TOP_ECO_RESULTS)/6_1_fill.odb \
	  TOP_ROUTED_DRC=$(TOP_WORK)/reports/asap7/cwe_top/eco/5_route_drc.rpt TOP_REROUTE_REACH=$(TOP_REROUTE_REACH)
	cp $(TOP_ECO_RESULTS)/6_final.sdc $(TOP_REROUTE_RESULTS)/6_1_fill.sdc
	cp $(TOP_ECO_RESULTS)/6_final.sdc $(TOP_REROUTE_RESULTS)/6_final.sdc
	$(TOP_FLOW) FLOW_VARIANT=eco_route do-6_report do-gds

top-final-report:
	$(TOP_REPORT_ENV) TOP_FINAL=$(TOP_RESULTS) openroad -no_init -no_splash -threads $(NUM_CORES) -exit \
	  flow/top/report_final.tcl > $(TOP_WORK)/final_report.txt

top-image:
	PLATFORM_DIR=$(PLATFORM_COPY) LANE_LEF=$(LANE_VIEWS)/cwe_lane.lef TOP_DEF=$(TOP_WORK)/3_place.def \
	  TOP_IMAGE=$(CURDIR)/runs/cwe_top_place.png klayout -zz -r flow/top/image.py

top-route-image:
	TOP_GDS=$(TOP_SIGNED_RESULTS)/6_final.gds TOP_IMAGE=$(CURDIR)/runs/cwe_top_route.png \
	  klayout -zz -r flow/top/route_image.py

top-early:
	signoff run signoff/cwe_top.toml --early $(TOP_RESULTS)/3_place.odb

top-clean:
	rm -rf $(TOP_WORK)/results $(TOP_WORK)/logs $(TOP_WORK)/reports $(TOP_WORK)/objects

# CI: the top through placement on the lane views at hand, and its early sign-off
ci-top: top-place
	$(MAKE) --no-print-directory top-early

MEMORY_CHECKED += $(TOP_RESULTS)/1_2_yosys.v $(TOP_RESULTS)/3_place.odb \
  $(TOP_SIGNED_RESULTS)/6_final.v $(TOP_SIGNED_RESULTS)/6_final.odb

# The project checks read this level's results
CHECK_TOP_RESULTS ?= $(TOP_SIGNED_RESULTS)
# The signed database once it exists, else the placed one; the chain map stays with the placement
CHECK_TOP_DB ?= $(firstword $(wildcard $(TOP_SIGNED_RESULTS)/6_final.odb) $(TOP_RESULTS)/3_place.odb)
CHECK_TOP_CHAINS ?= $(TOP_RESULTS)/scan_chains.txt
