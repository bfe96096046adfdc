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
.PHONY: check-egress-workloads check-egress-workloads-bad check-drain-share-bad

# Every check runs, even after one has failed, and a line for each closes the output
PROJECT_CHECKS = check-lane-floorplan check-top-floorplan check-scan check-fourstate check-latency \
  check-slvt check-flat-timing check-memory check-bumps check-egress-workloads

checks:
	MAKE="$(MAKE)" CHECK_LOGS=$(CHECK_BUILD)/logs scripts/run_checks.sh $(PROJECT_CHECKS)

check-faults: check-top-floorplan-bad check-fourstate-bad check-latency-bad check-slvt-bad check-scan-bad \
  check-flat-timing-bad check-bumps-bad check-egress-workloads-bad check-drain-share-bad

# Sign-off's supply bump list against the bump pattern on the locked outline
TOP_DIE_SIZE = 635.952 307.700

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

# Lane time per block on literal-run streams, eight seeds each: one random block in two or in
# four between blocks of three 1,000-literal runs, with eight and six lanes, and the 80-block
# streams a (eight, seven and six lanes) and b (eight and seven lanes)
check-egress-workloads:
	WORK_DIR=$(CHECK_BUILD)/egress_workloads scripts/egress_workloads.sh

# Two older RTLs on which blocks take over 4,700 cycles in their lane: the one from before loads
# ran under the drains, on the one-in-two stream, and the one from before the 32-entry sequence
# FIFO and the loading drain's priority, on stream a with eight and six lanes and stream b
EGRESS_WORKLOADS_BAD := $(CHECK_BUILD)/egress_workloads_bad
EGRESS_WORKLOADS_OLD_RTL ?= d458606
EGRESS_WORKLOADS_STREAM_RTL ?= 4ea53be

define egress_workloads_bad
	rm -rf $(EGRESS_WORKLOADS_BAD)/$(1) && mkdir -p $(EGRESS_WORKLOADS_BAD)/$(1)
	git archive $(2) rtl | tar -x -C $(EGRESS_WORKLOADS_BAD)/$(1)
	RTL_DIR=$(EGRESS_WORKLOADS_BAD)/$(1)/rtl WORK_DIR=$(EGRESS_WORKLOADS_BAD)/$(1) WORKLOAD_SEEDS=$(4) WORKLOAD_RUNS=$(3) \
	  $(EXPECT_FAILURE) "FAIL n$(lastword $(subst :, ,$(3)))_$(firstword $(subst :, ,$(3)))_s$(4): longest lane time [0-9]+, [1-9][0-9]* blocks over 4700" \
	  scripts/egress_workloads.sh
endef

check-egress-workloads-bad:
	$(call egress_workloads_bad,p2_8,$(EGRESS_WORKLOADS_OLD_RTL),p2:8,1)
	$(call egress_workloads_bad,a_8,$(EGRESS_WORKLOADS_STREAM_RTL),a:8,1)
	$(call egress_workloads_bad,a_6,$(EGRESS_WORKLOADS_STREAM_RTL),a:6,2)
	$(call egress_workloads_bad,b_8,$(EGRESS_WORKLOADS_STREAM_RTL),b:8,1)

# The arbiter with draining lanes barred from credits (one line of rtl/top changed by sed), on
# which the top testbench's bounds on the beats that pass a drain without a match and the
# padding of a finished block must fail
DRAIN_SHARE_BAD := $(CHECK_BUILD)/drain_share_bad
DRAIN_SHARE_LINE := assign due_request  = request & ~loading & credited;

check-drain-share-bad:
	rm -rf $(DRAIN_SHARE_BAD) && mkdir -p $(DRAIN_SHARE_BAD)
	cp -r rtl $(DRAIN_SHARE_BAD)/rtl
	sed -i 's/$(DRAIN_SHARE_LINE)/assign due_request  = request \& ~drain \& ~loading \& credited;/' \
	  $(DRAIN_SHARE_BAD)/rtl/top/cwe_egress_arbiter.sv
	@if [ "$$(diff rtl/top/cwe_egress_arbiter.sv $(DRAIN_SHARE_BAD)/rtl/top/cwe_egress_arbiter.sv | grep -c '^>')" != 1 ]; then \
	  echo "check-drain-share-bad: FAIL the arbiter has no line '$(DRAIN_SHARE_LINE)' to change"; exit 1; \
	fi
	RTL_DIR=$(DRAIN_SHARE_BAD)/rtl WORK_DIR=$(DRAIN_SHARE_BAD) WORKLOAD_SEEDS=1 WORKLOAD_RUNS=b:8 \
	  $(EXPECT_FAILURE) "without a match let [0-9]+ beats of other blocks pass between two of its drain beats" \
	  scripts/egress_workloads.sh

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
