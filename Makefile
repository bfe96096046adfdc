# Cardoon-CWE build

NUM_CORES ?= 4
# The layout stages repeat exactly only at a fixed thread count, so each level keeps the count at
# which its signed database was built
LANE_NUM_CORES ?= 8
TOP_NUM_CORES ?= 12
FLOW_HOME ?= /opt/orfs/flow
export TMPDIR = /tmp

BUILD := $(CURDIR)/build
PLATFORM_COPY := $(BUILD)/platform/asap7

# The platform sets DONT_USE_CELLS itself, so only make's command line reaches it. DFFHQx4 is
# barred because it has no scan twin.
ASAP7_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

.PHONY: all platform check-memory
all: lane-place

# Flow inputs keep the date at which their content last changed, so that a new checkout over an
# old build/ reruns only the stages whose inputs differ
FLOW_INPUTS = $(shell git ls-files rtl sim flow constraints designs design.json 2>/dev/null)

.PHONY: dates
dates:
	@flow/common/settle_dates.sh $(BUILD)/dates $(FLOW_INPUTS)

# Memory set-up without the withdrawn 256x64 SRAM
$(PLATFORM_COPY)/config.mk: flow/common/platform.sh | dates
	flow/common/platform.sh $(FLOW_HOME)/platforms/asap7 $(PLATFORM_COPY)

platform: dates $(PLATFORM_COPY)/config.mk

# Lane partition
LANE_WORK := $(BUILD)/cwe_lane
LANE_RESULTS := $(LANE_WORK)/results/asap7/cwe_lane/base
LANE_LOGS := $(LANE_WORK)/logs/asap7/cwe_lane/base
# The flow's stage rules are not safe under a parallel make, so each level's flow runs with -j1
LANE_FLOW = $(MAKE) --no-print-directory -j1 -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/flow/lane/config.mk \
  WORK_HOME=$(LANE_WORK) \
  NUM_CORES=$(LANE_NUM_CORES) \
  DONT_USE_CELLS="$(ASAP7_DONT_USE)"

# The flow's own rules do not know the hooks, so a hook newer than its stage's database removes
# that database, and the flow restarts there.
define lane_restart
	@for hook in $(2); do \
	  if [ -f $(LANE_RESULTS)/$(1) ] && [ $$hook -nt $(LANE_RESULTS)/$(1) ]; then \
	    echo "$$hook changed: rerunning from $(1)"; rm -f $(LANE_RESULTS)/$(1); \
	  fi; \
	done
endef

.PHONY: lane-synth lane-floorplan lane-place lane-report lane-check lane-early lane-image lane-clean ci-lane
.PHONY: lane-cts lane-route lane-final lane-final-report lane-views lane-route-image

lane-synth: platform
	$(LANE_FLOW) synth

lane-floorplan: lane-synth
	$(call lane_restart,2_1_floorplan.odb,flow/lane/floorplan_size.tcl flow/lane/pins.tcl flow/lane/scan_swap.tcl)
	$(call lane_restart,2_2_floorplan_macro.odb,flow/lane/macro_place.tcl)
	$(call lane_restart,2_4_floorplan_pdn.odb,flow/lane/pdn.tcl)
	$(LANE_FLOW) floorplan

lane-place: lane-floorplan
	$(call lane_restart,3_3_place_gp.odb,flow/lane/scan_stitch.tcl)
	$(call lane_restart,3_5_place_dp.odb,flow/lane/supply_connect.tcl)
	$(LANE_FLOW) place
	@if [ $(LANE_RESULTS)/3_place.odb -nt $(LANE_WORK)/place_figures.txt ]; then \
	  $(MAKE) --no-print-directory lane-report; \
	fi

lane-cts: lane-place
	$(call lane_restart,4_1_cts.odb,flow/lane/cts_prepare.tcl flow/lane/cts_repair.tcl constraints/cwe_lane.flow.sdc)
	$(LANE_FLOW) cts

lane-route: lane-cts
	$(LANE_FLOW) route

# GDS, the final netlist and SPEF, and the final figures at both corners in each mode
lane-final: lane-route
	$(call lane_restart,6_1_fill.odb,flow/lane/final_corners.tcl)
	$(LANE_FLOW) finish
	@if [ $(LANE_RESULTS)/6_final.odb -nt $(LANE_WORK)/final_figures_func.txt ]; then \
	  $(MAKE) --no-print-directory lane-final-report; \
	fi

lane-final-report:
	for mode in func shift; do \
	  $(LANE_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/lane/report_final.tcl RUN_LOG_NAME_STEM=6_report_$$mode \
	    LANE_MODE=$$mode || exit 1; \
	done

# Views for the top: abstract, one Liberty file for each corner that the top's sign-off reads, each
# written in a session of its own, and the hand-off files. LANE_VIEW_STAGE=4_cts gives an early set
# from the built tree.
LANE_VIEW_STAGE ?= 6_final
LANE_VIEWS_DIR := $(LANE_WORK)/views
lane-views: $(if $(filter 6_final,$(LANE_VIEW_STAGE)),lane-final,lane-cts)
	mkdir -p $(LANE_VIEWS_DIR)
	for corner in none slow fast typical; do \
	  $(LANE_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/lane/views.tcl \
	    RUN_LOG_NAME_STEM=7_views_$$corner LANE_VIEW_CORNER=$$corner LANE_VIEW_STAGE=$(LANE_VIEW_STAGE) \
	    LANE_VIEWS_DIR=$(LANE_VIEWS_DIR) || exit 1; \
	done
	if [ $(LANE_VIEW_STAGE) = 6_final ]; then \
	  cp $(LANE_RESULTS)/6_final.v $(LANE_VIEWS_DIR)/cwe_lane.v; \
	  cp $(LANE_RESULTS)/6_final.gds $(LANE_VIEWS_DIR)/cwe_lane.gds; \
	  cp $(LANE_RESULTS)/6_final.spef $(LANE_VIEWS_DIR)/cwe_lane.spef; \
	  cp constraints/cwe_lane.func.sdc constraints/cwe_lane.shift.sdc $(LANE_VIEWS_DIR)/; \
	fi

lane-route-image:
	PLATFORM_DIR=$(PLATFORM_COPY) LANE_DEF=$(LANE_RESULTS)/6_final.def LANE_IMAGE=$(CURDIR)/runs/cwe_lane_route.png \
	  klayout -zz -r flow/lane/route_image.py

lane-report:
	rm -f $(LANE_WORK)/place_figures.txt
	$(LANE_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/lane/report_place.tcl RUN_LOG_NAME_STEM=3_report

lane-check:
	flow/common/check_logs.sh $(LANE_LOGS) $(LANE_WORK)/place_figures.txt
	scripts/check_memory.sh $(LANE_RESULTS)/1_2_yosys.v $(LANE_RESULTS)/3_place.odb
	CHECK_ODB=$(LANE_RESULTS)/3_place.odb openroad -no_init -no_splash -threads $(NUM_CORES) -exit \
	  scripts/check_floorplan.tcl

lane-early:
	signoff run signoff/cwe_lane.toml --early $(LANE_RESULTS)/3_place.odb

lane-image:
	PLATFORM_DIR=$(PLATFORM_COPY) LANE_DEF=$(LANE_WORK)/3_place.def LANE_IMAGE=$(CURDIR)/runs/cwe_lane_place.png \
	  klayout -zz -r flow/lane/image.py

lane-clean:
	rm -rf $(LANE_WORK)

ci-lane: lane-place
	$(MAKE) --no-print-directory lane-check

# CI on every landing, in three parallel groups: both levels' benches, coverage and mutants; the
# lane's flow through global placement with its checks and early sign-off; and the top's
# synthesized netlist with its early sign-off. The project's quick checks follow.
.PHONY: ci ci-lane-function ci-top-function ci-lane-flow ci-top-early ci-checks
ci:
	$(MAKE) --no-print-directory -j4 -k ci-lane-function ci-top-function ci-lane-flow ci-top-early
	$(MAKE) --no-print-directory ci-checks

ci-lane-function:
	signoff run signoff/cwe_lane.toml --only lock,design,bench,coverage,mutants -j 2 --out $(BUILD)/signoff/ci_lane

ci-top-function:
	signoff run signoff/cwe_top.toml --only lock,design,bench,coverage,mutants -j 4 --out $(BUILD)/signoff/ci_top

ci-lane-flow: ci-lane
	signoff run signoff/cwe_lane.toml --early $(LANE_RESULTS)/3_place.odb --out $(BUILD)/signoff/ci_lane_early

# The top's netlist for the early sign-off, with the lane as a black box from its ports alone,
# since the lane's views come only from its routed database
CI_TOP := $(BUILD)/ci_top
CI_TOP_NETLIST := $(CI_TOP)/results/asap7/cwe_top/base/1_2_yosys.v
$(CI_TOP)/cwe_lane_ports.sv: rtl/lane/cwe_lane.sv
	mkdir -p $(CI_TOP)
	sed -n '/^module cwe_lane (/,/^);/p' $< > $@
	echo endmodule >> $@

ci-top-early: platform $(CI_TOP)/cwe_lane_ports.sv
	$(MAKE) --no-print-directory -j1 -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/top/config.mk \
	  WORK_HOME=$(CI_TOP) NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(ASAP7_DONT_USE)" \
	  ADDITIONAL_LIBS= ADDITIONAL_LEFS= SYNTH_BLACKBOXES=cwe_lane \
	  TOP_VERILOG="$(sort $(wildcard $(CURDIR)/rtl/top/*.sv)) $(CI_TOP)/cwe_lane_ports.sv" \
	  $(CI_TOP_NETLIST)
	scripts/check_memory.sh $(CI_TOP_NETLIST)
	signoff run signoff/cwe_top.toml --early $(CI_TOP_NETLIST) --out $(BUILD)/signoff/ci_top_early

ci-checks: check-fourstate check-latency check-bumps
	$(MAKE) --no-print-directory check-slvt SLVT_FILES="cwe_lane=$(LANE_RESULTS)/3_place.odb cwe_top=$(CI_TOP_NETLIST)"

# Sign-off: every level from a clean checkout to GDS, then the command on each level and the
# project's own checks on the final databases. The lane's sign-off runs beside the top's build,
# which reads only the lane's views, and the project's checks beside the top's sign-off, each at
# SIGNOFF_SIDE_CORES threads. Every step after the lane's build runs to its end, even when an
# earlier one failed, and the target fails if any of them did. A whole run takes about seven hours.
.PHONY: signoff signoff-lane signoff-top
SIGNOFF_LOGS := $(BUILD)/signoff/logs
SIGNOFF_SIDE_CORES ?= 3
signoff:
	$(MAKE) --no-print-directory lane-final lane-views
	mkdir -p $(SIGNOFF_LOGS)
	MAKE="$(MAKE) NUM_CORES=$(SIGNOFF_SIDE_CORES)" CHECK_LOGS=$(SIGNOFF_LOGS) \
	  scripts/run_checks.sh signoff-lane > $(SIGNOFF_LOGS)/lane_summary.txt 2>&1 & side=$$!; \
	$(MAKE) --no-print-directory top-eco; built=$$?; \
	wait $$side; lane=$$?; \
	if [ $$built -ne 0 ]; then \
	  cat $(SIGNOFF_LOGS)/lane_summary.txt; echo "signoff: the top's build failed"; exit 1; \
	fi; \
	CHECK_LANE_DB=$(CHECK_LANE_RESULTS)/6_final.odb CHECK_TOP_DB=$(CHECK_TOP_RESULTS)/6_final.odb \
	  MAKE="$(MAKE) NUM_CORES=$(SIGNOFF_SIDE_CORES)" CHECK_LOGS=$(SIGNOFF_LOGS) \
	  scripts/run_checks.sh $(PROJECT_CHECKS) > $(SIGNOFF_LOGS)/checks_summary.txt 2>&1 & side=$$!; \
	MAKE="$(MAKE)" CHECK_LOGS=$(SIGNOFF_LOGS) scripts/run_checks.sh signoff-top; top=$$?; \
	wait $$side; checks=$$?; \
	cat $(SIGNOFF_LOGS)/lane_summary.txt $(SIGNOFF_LOGS)/checks_summary.txt; \
	test $$lane -eq 0 -a $$top -eq 0 -a $$checks -eq 0

signoff-lane:
	signoff run signoff/cwe_lane.toml -j $(NUM_CORES) --out $(BUILD)/signoff/cwe_lane

signoff-top:
	signoff run signoff/cwe_top.toml -j $(NUM_CORES) --out $(BUILD)/signoff/cwe_top

# No netlist or database of either level may hold the withdrawn SRAM, the final ones included
MEMORY_CHECKED += $(LANE_RESULTS)/1_2_yosys.v $(LANE_RESULTS)/3_place.odb \
  $(LANE_RESULTS)/6_final.v $(LANE_RESULTS)/6_final.odb \
  $(TOP_RESULTS)/6_final.v $(TOP_RESULTS)/6_final.odb

check-memory:
	status=0; \
	for file in $(MEMORY_CHECKED); do \
	  scripts/check_memory.sh $$file || status=1; \
	done; \
	exit $$status

-include flow/top/top.mk
CHECK_TOP_RESULTS ?= $(TOP_RESULTS)
-include scripts/checks.mk
include scripts/handoff.mk
