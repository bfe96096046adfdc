# Project checks beyond signoff, each with a run on a bad input that must fail

CHECK_THREADS ?= 4
CHECK_BUILD ?= $(CURDIR)/build/scripts
export FLOW_HOME ?= /opt/orfs/flow

CHECK_LANE_RESULTS ?= $(CURDIR)/build/cwe_lane/results/asap7/cwe_lane/base
CHECK_TOP_RESULTS ?= $(CURDIR)/build/cwe_top/results/asap7/cwe_top/base

# The final database of a level once it exists, else the placed one
check_database = $(firstword $(wildcard $(1)/6_final.odb) $(1)/3_place.odb)
CHECK_LANE_DB ?= $(call check_database,$(CHECK_LANE_RESULTS))
CHECK_TOP_DB ?= $(call check_database,$(CHECK_TOP_RESULTS))

OPENROAD_CHECK = timeout 900 openroad -no_init -no_splash -threads $(CHECK_THREADS) -exit
EXPECT_FAILURE = scripts/expect_failure.sh

.PHONY: checks check-faults
.PHONY: check-lane-floorplan check-top-floorplan check-top-floorplan-bad
.PHONY: check-fourstate check-fourstate-bad check-latency check-latency-bad check-slvt check-slvt-bad
.PHONY: check-scan check-scan-bad check-flat-timing check-flat-timing-bad check-bumps check-bumps-bad
.PHONY: check-egress-workloads check-egress-workloads-bad

# Every check runs, even after one has failed, and a line for each closes the output
PROJECT_CHECKS = check-lane-floorplan check-top-floorplan check-scan check-fourstate check-latency \
  check-slvt check-flat-timing check-memory check-bumps check-egress-workloads

checks:
	MAKE="$(MAKE)" CHECK_LOGS=$(CHECK_BUILD)/logs scripts/run_checks.sh $(PROJECT_CHECKS)

check-faults: check-top-floorplan-bad check-fourstate-bad check-latency-bad check-slvt-bad check-scan-bad \
  check-flat-timing-bad check-bumps-bad check-egress-workloads-bad

# Sign-off's supply bump list against the bump pattern on the locked outline
TOP_DIE_SIZE = 604.848 294.740

check-bumps:
	python3 signoff/bumps.py $(TOP_DIE_SIZE) --check

check-bumps-bad:
	$(EXPECT_FAILURE) "does not match a die" python3 signoff/bumps.py 606.144 295.280 --check

# Floorplans of both levels: outlines, lanes, channels, macros, pin edges and order, layers, chains
check-lane-floorplan:
	CHECK_ODB=$(CHECK_LANE_DB) $(OPENROAD_CHECK) scripts/check_floorplan.tcl

check-top-floorplan:
	CHECK_ODB=$(CHECK_TOP_DB) $(OPENROAD_CHECK) scripts/check_top_floorplan.tcl

# Copies of the top's database, one with two north pins swapped, one with a lane moved and one
# with a logic cell in a channel
TOP_FLOORPLAN_BAD := $(CHECK_BUILD)/top_floorplan_bad

check-top-floorplan-bad:
	for kind in pins lane channel; do \
	  FAULT_KIND=$$kind CHECK_ODB=$(CHECK_TOP_DB) FAULT_ODB=$(TOP_FLOORPLAN_BAD)/$$kind.odb \
	    $(OPENROAD_CHECK) scripts/top_floorplan_fault.tcl || exit 1; \
	done
	CHECK_ODB=$(TOP_FLOORPLAN_BAD)/pins.odb \
	  $(EXPECT_FAILURE) "FAIL north pins in file order, 2 out of place" $(OPENROAD_CHECK) scripts/check_top_floorplan.tcl
	CHECK_ODB=$(TOP_FLOORPLAN_BAD)/lane.odb \
	  $(EXPECT_FAILURE) "FAIL channels equal" $(OPENROAD_CHECK) scripts/check_top_floorplan.tcl
	CHECK_ODB=$(TOP_FLOORPLAN_BAD)/channel.odb \
	  $(EXPECT_FAILURE) "FAIL 1 logic cells in the channels" $(OPENROAD_CHECK) scripts/check_top_floorplan.tcl

# No control output unknown once reset has acted
check-fourstate:
	WORK_DIR=$(CHECK_BUILD)/fourstate scripts/fourstate/run.sh cwe_top cwe_lane

check-fourstate-bad:
	for level in cwe_top cwe_lane; do \
	  scripts/fourstate/plant.sh $$level $(CHECK_BUILD)/fourstate_bad/$$level/rtl && \
	  RTL_DIR=$(CHECK_BUILD)/fourstate_bad/$$level/rtl WORK_DIR=$(CHECK_BUILD)/fourstate_bad/$$level \
	    $(EXPECT_FAILURE) "FAIL $$level .* is [01]*[xz]" scripts/fourstate/run.sh $$level || exit 1; \
	done

# Hash to compare in at most six cycles, on random and dictionary blocks
LATENCY_BOUND ?= 6

check-latency:
	WORK_DIR=$(CHECK_BUILD)/latency scripts/latency/run.sh $(LATENCY_BOUND)

check-latency-bad:
	WORK_DIR=$(CHECK_BUILD)/latency_bad $(EXPECT_FAILURE) "positions over the bound" scripts/latency/run.sh 4

# Lane time per block on literal-run streams: six seeds, one random block in two or in four, eight and six lanes
check-egress-workloads:
	WORK_DIR=$(CHECK_BUILD)/egress_workloads scripts/egress_workloads.sh

# The RTL from before loads ran under the drains, whose literal-run blocks take over 4,700 cycles in their lane
EGRESS_WORKLOADS_BAD := $(CHECK_BUILD)/egress_workloads_bad
EGRESS_WORKLOADS_OLD_RTL ?= d458606

check-egress-workloads-bad:
	rm -rf $(EGRESS_WORKLOADS_BAD)/rtl && mkdir -p $(EGRESS_WORKLOADS_BAD)
	git archive $(EGRESS_WORKLOADS_OLD_RTL) rtl | tar -x -C $(EGRESS_WORKLOADS_BAD)
	RTL_DIR=$(EGRESS_WORKLOADS_BAD)/rtl WORK_DIR=$(EGRESS_WORKLOADS_BAD) WORKLOAD_SEEDS=1 WORKLOAD_PERIODS=2 WORKLOAD_LANES=8 \
	  $(EXPECT_FAILURE) "FAIL n8_p2_s1: longest lane time [0-9]+, [1-9][0-9]* blocks over 4700" scripts/egress_workloads.sh

# SLVT at most 28% of the standard cells of each level
SLVT_FILES ?= cwe_lane=$(CHECK_LANE_DB) cwe_top=$(CHECK_TOP_DB)

check-slvt:
	SLVT_FILES="$(SLVT_FILES)" $(OPENROAD_CHECK) scripts/check_slvt.tcl

check-slvt-bad:
	SLVT_FILES="slvt_heavy=tests/cases/scripts/slvt_heavy.v" \
	  $(EXPECT_FAILURE) "FAIL slvt_heavy SLVT share" $(OPENROAD_CHECK) scripts/check_slvt.tcl

# Scan shift through every chain of each level's stitched netlist
CHECK_LANE_CHAINS ?= $(CHECK_LANE_RESULTS)/scan_chains.txt
CHECK_TOP_CHAINS ?= $(CHECK_TOP_RESULTS)/scan_chains.txt
SCAN_INPUTS = LANE_DB=$(CHECK_LANE_DB) TOP_DB=$(CHECK_TOP_DB) LANE_MAP=$(CHECK_LANE_CHAINS) TOP_MAP=$(CHECK_TOP_CHAINS)

check-scan:
	$(SCAN_INPUTS) WORK_DIR=$(CHECK_BUILD)/scan_shift scripts/scan_shift/run.sh cwe_lane; lane=$$?; \
	$(SCAN_INPUTS) WORK_DIR=$(CHECK_BUILD)/scan_shift scripts/scan_shift/run.sh cwe_top; top=$$?; \
	test $$lane -eq 0 -a $$top -eq 0

check-scan-bad:
	$(SCAN_INPUTS) SCAN_CUT=1000 WORK_DIR=$(CHECK_BUILD)/scan_shift_bad \
	  $(EXPECT_FAILURE) "FAIL chain [0-9]+: (the walking one never|length)" scripts/scan_shift/run.sh cwe_lane

# Flat timing of the routed top with its lanes, both modes
FLAT_TIGHT_PERIOD ?= 600

check-flat-timing:
	FLAT_TOP_RESULTS=$(CHECK_TOP_RESULTS) FLAT_LANE_RESULTS=$(CHECK_LANE_RESULTS) WORK_DIR=$(CHECK_BUILD)/flat_timing \
	  scripts/flat_timing.sh func shift

check-flat-timing-bad:
	FLAT_TOP_RESULTS=$(CHECK_TOP_RESULTS) FLAT_LANE_RESULTS=$(CHECK_LANE_RESULTS) \
	  FLAT_SPEF=$(CHECK_BUILD)/flat_timing_bad/missing.spef WORK_DIR=$(CHECK_BUILD)/flat_timing_bad \
	  $(EXPECT_FAILURE) "flat_timing: FAIL .* is missing" scripts/flat_timing.sh func
	if [ -f $(CHECK_TOP_RESULTS)/6_final.v ] && [ -f $(CHECK_TOP_RESULTS)/6_final.spef ]; then \
	  FLAT_TOP_RESULTS=$(CHECK_TOP_RESULTS) FLAT_LANE_RESULTS=$(CHECK_LANE_RESULTS) \
	    FLAT_PARTITION_LIBS=$(CHECK_TOP_RESULTS)/6_final.v WORK_DIR=$(CHECK_BUILD)/flat_timing_bad \
	    $(EXPECT_FAILURE) "flat_timing: FAIL FLAT_PARTITION_LIBS names 1 files" scripts/flat_timing.sh func; \
	else \
	  echo "check-flat-timing-bad: no routed top yet, so the reference pass's view case is not run"; \
	fi
	if [ -f $(CHECK_LANE_RESULTS)/6_final.v ] && [ -f $(CHECK_LANE_RESULTS)/6_final.spef ]; then \
	  mkdir -p $(CHECK_BUILD)/flat_timing_bad/tight && \
	  sed 's/-period 1176 /-period $(FLAT_TIGHT_PERIOD) /' constraints/cwe_lane.func.sdc \
	    >$(CHECK_BUILD)/flat_timing_bad/tight/cwe_lane.func.sdc && \
	  FLAT_TOP=cwe_lane FLAT_PARTITION= FLAT_NETLISTS=$(CHECK_LANE_RESULTS)/6_final.v \
	    FLAT_SPEF=$(CHECK_LANE_RESULTS)/6_final.spef FLAT_SDC_DIR=$(CHECK_BUILD)/flat_timing_bad/tight \
	    WORK_DIR=$(CHECK_BUILD)/flat_timing_bad \
	    $(EXPECT_FAILURE) "flat_timing: FAIL func setup slow" scripts/flat_timing.sh func; \
	else \
	  echo "check-flat-timing-bad: no routed lane yet, so the tight clock case is not run"; \
	fi
