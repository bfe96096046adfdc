# Hand-off views and reports of both levels, from their routed databases. Neither target builds a
# database, and each stops at the first input that is missing.

HANDOFF := $(BUILD)/handoff
HANDOFF_REPORTS := $(BUILD)/reports
HANDOFF_WORK := $(BUILD)/handoff_work
HANDOFF_THREADS ?= 2
HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES := func shift
HANDOFF_TECH_LEF := $(PLATFORM_COPY)/lef/asap7_tech_1x_201209.lef
HANDOFF_CHECK = openroad -no_init -no_splash -threads 1 -exit
HANDOFF_COMMIT = $(shell git describe --always --dirty 2>/dev/null)
LANE_MACRO_LIBS := $(PLATFORM_COPY)/lib/NLDM/fakeram7_128x64.lib $(PLATFORM_COPY)/lib/NLDM/fakeregfile_128x64.lib

# The lane's power at TT in the top's drop analysis: its own sign-off run on the lane testbench's
# workload, as in the top's IR record
HANDOFF_LANE_POWER_MW ?= 64.19

# Each session runs through the flow's run target, which gives it the platform's library lists of
# every corner, with the level's configuration and its log in the work folder
HANDOFF_LANE_RUN = $(MAKE) --no-print-directory -j1 -C $(FLOW_HOME) run \
  DESIGN_CONFIG=$(CURDIR)/flow/lane/config.mk WORK_HOME=$(HANDOFF_WORK)/cwe_lane \
  NUM_CORES=$(HANDOFF_THREADS)
HANDOFF_TOP_RUN = $(MAKE) --no-print-directory -j1 -C $(FLOW_HOME) run \
  DESIGN_CONFIG=$(CURDIR)/flow/top/config.mk WORK_HOME=$(HANDOFF_WORK)/cwe_top \
  NUM_CORES=$(HANDOFF_THREADS) LANE_VIEWS=$(LANE_VIEWS) LANE_SLOW_LIB=$(LANE_SLOW_LIB) \
  LANE_FAST_LIB=$(LANE_FAST_LIB) LANE_RESULTS=$(LANE_RESULTS)

define handoff_require
	@for file in $(1); do \
	  if [ ! -f $$file ]; then echo "$@: $$file is missing"; exit 1; fi; \
	done
endef

.PHONY: handoff handoff-lane handoff-top reports reports-lane reports-top
handoff: handoff-lane handoff-top
reports: reports-lane reports-top

# Lane views. The obstructions of its abstract stop at its core, 1.08 um inside the outline.
LANE_HANDOFF := $(HANDOFF)/cwe_lane
LANE_HANDOFF_INPUTS = $(addprefix $(LANE_RESULTS)/6_final.,odb v gds spef) \
  $(addprefix constraints/cwe_lane.,func.sdc shift.sdc views.sdc) $(HANDOFF_TECH_LEF)

handoff-lane:
	$(call handoff_require,$(LANE_HANDOFF_INPUTS))
	rm -rf $(LANE_HANDOFF)
	mkdir -p $(LANE_HANDOFF)
	for corner in none $(HANDOFF_CORNERS); do \
	  $(HANDOFF_LANE_RUN) RUN_SCRIPT=$(CURDIR)/flow/lane/views.tcl RUN_LOG_NAME_STEM=views_$$corner \
	    RESULTS_DIR=$(LANE_RESULTS) LANE_VIEW_CORNER=$$corner LANE_VIEW_STAGE=6_final \
	    LANE_VIEWS_DIR=$(LANE_HANDOFF) || exit 1; \
	done
	cp $(LANE_RESULTS)/6_final.gds $(LANE_HANDOFF)/cwe_lane.gds
	cp $(LANE_RESULTS)/6_final.v $(LANE_HANDOFF)/cwe_lane.v
	for corner in $(HANDOFF_CORNERS); do \
	  cp $(LANE_RESULTS)/6_final.spef $(LANE_HANDOFF)/cwe_lane_$$corner.spef || exit 1; \
	done
	cp constraints/cwe_lane.func.sdc constraints/cwe_lane.shift.sdc $(LANE_HANDOFF)/
	printf '%s\n' \
	  "cwe_lane hand-off views, written by make handoff-lane at commit $(HANDOFF_COMMIT)" \
	  "from the routed lane in $(LANE_RESULTS)." \
	  "" \
	  "cwe_lane.gds                layout (6_final.gds)" \
	  "cwe_lane.lef                abstract (write_abstract_lef -bloat_occupied_layers, flow/lane/views.tcl)" \
	  "cwe_lane_<corner>.lib       timing views at SS, TT and FF (write_timing_model, one corner a session, constraints/cwe_lane.views.sdc)" \
	  "cwe_lane.v                  final netlist (6_final.v)" \
	  "cwe_lane_<corner>.spef      parasitics. The kit has one set of extraction rules, so one SPEF (6_final.spef) serves every corner and each of these files is a copy of it." \
	  "cwe_lane.<mode>.sdc         constraints of modes func and shift. They source /opt/signoff/sdc.tcl for the port budgets." \
	  > $(LANE_HANDOFF)/README
	CHECK_DESIGN=cwe_lane CHECK_LEF=$(LANE_HANDOFF)/cwe_lane.lef CHECK_TECH_LEF=$(HANDOFF_TECH_LEF) \
	  CHECK_EDGES="north M5" CHECK_PINS= CHECK_SUPPLY_LAYER=M6 CHECK_OBS_LAYERS="M1 M2 M3 M4 M5 M6" \
	  CHECK_OBS_MARGIN=1.08 $(HANDOFF_CHECK) scripts/handoff/check_lef.tcl
	for corner in $(HANDOFF_CORNERS); do \
	  CHECK_DESIGN=cwe_lane CHECK_LEF=$(LANE_HANDOFF)/cwe_lane.lef CHECK_TECH_LEF=$(HANDOFF_TECH_LEF) \
	    CHECK_LIBERTY=$(LANE_HANDOFF)/cwe_lane_$$corner.lib CHECK_CLOCKS=core_clk \
	    CHECK_UNTIMED="test_mode scan_en" $(HANDOFF_CHECK) scripts/handoff/check_liberty.tcl || exit 1; \
	done

# Top views. The abstract is checked against the pin order file, pin by pin. Besides the test
# controls, two pins carry no arcs: ingress_first is read only by an assertion, and status bit 13
# is zero on every beat (Cardoon-CWE interface, Framing errors and Egress).
TOP_HANDOFF := $(HANDOFF)/cwe_top
TOP_UNTIMED_PINS := test_mode scan_en scan_clk ingress_first egress_status[13]
TOP_HANDOFF_INPUTS = $(addprefix $(TOP_SIGNED_RESULTS)/6_final.,odb v gds spef) \
  $(foreach corner,$(HANDOFF_CORNERS),$(LANE_VIEWS)/cwe_lane_$(corner).lib) \
  $(addprefix constraints/cwe_top.,func.sdc shift.sdc views.sdc pins) $(HANDOFF_TECH_LEF)

handoff-top:
	$(call handoff_require,$(TOP_HANDOFF_INPUTS))
	rm -rf $(TOP_HANDOFF)
	mkdir -p $(TOP_HANDOFF)
	for corner in none $(HANDOFF_CORNERS); do \
	  $(HANDOFF_TOP_RUN) RUN_SCRIPT=$(CURDIR)/flow/top/views.tcl RUN_LOG_NAME_STEM=views_$$corner \
	    RESULTS_DIR=$(TOP_SIGNED_RESULTS) TOP_VIEW_CORNER=$$corner TOP_VIEW_STAGE=6_final \
	    TOP_VIEWS_DIR=$(TOP_HANDOFF) || exit 1; \
	done
	cp $(TOP_SIGNED_RESULTS)/6_final.gds $(TOP_HANDOFF)/cwe_top.gds
	cp $(TOP_SIGNED_RESULTS)/6_final.v $(TOP_HANDOFF)/cwe_top.v
	for corner in $(HANDOFF_CORNERS); do \
	  cp $(TOP_SIGNED_RESULTS)/6_final.spef $(TOP_HANDOFF)/cwe_top_$$corner.spef || exit 1; \
	done
	cp constraints/cwe_top.func.sdc constraints/cwe_top.shift.sdc constraints/cwe_top.pins $(TOP_HANDOFF)/
	WORK_DIR=$(HANDOFF_WORK)/cwe_top/sdc FLAT_TOP_RESULTS=$(TOP_SIGNED_RESULTS) FLAT_LANE_VIEWS=$(LANE_VIEWS) \
	  FLAT_REFERENCE_ONLY=1 scripts/flat_timing.sh $(HANDOFF_MODES)
	for mode in $(HANDOFF_MODES); do \
	  { echo "# Generated by make handoff-top from constraints/cwe_top.$$mode.sdc: the reference register and the"; \
	    echo "# mean clock arrival of the routed top are written in for at_mean_arrival and mean_clock_arrival"; \
	    grep -v '^source /opt/signoff/sdc.tcl' $(HANDOFF_WORK)/cwe_top/sdc/cwe_top.$$mode.flat.sdc; } \
	    > $(TOP_HANDOFF)/cwe_top.$$mode.standalone.sdc || exit 1; \
	  if grep -v '^#' $(TOP_HANDOFF)/cwe_top.$$mode.standalone.sdc | grep -q 'signoff\|at_mean_arrival\|mean_clock_arrival'; then \
	    echo "handoff-top: cwe_top.$$mode.standalone.sdc still needs the sign-off procedures"; exit 1; fi; \
	done
	printf '%s\n' \
	  "cwe_top hand-off views, written by make handoff-top at commit $(HANDOFF_COMMIT)" \
	  "from the routed top in $(TOP_SIGNED_RESULTS), on the lane views in $(LANE_VIEWS)." \
	  "" \
	  "cwe_top.gds                 layout with the eight lanes merged (6_final.gds)" \
	  "cwe_top.lef                 abstract (write_abstract_lef, M1 to M9 obstructed over the whole outline, flow/top/views.tcl)" \
	  "cwe_top_<corner>.lib        timing views at SS, TT and FF (write_timing_model, one corner a session, constraints/cwe_top.views.sdc)" \
	  "cwe_top.v                   final netlist, with the lanes as cells (6_final.v)" \
	  "cwe_top_<corner>.spef       parasitics of the top's own nets. The kit has one set of extraction rules, so one SPEF (6_final.spef) serves every corner and each of these files is a copy of it." \
	  "cwe_top.<mode>.sdc          constraints of modes func and shift. They source /opt/signoff/sdc.tcl for the port budgets." \
	  "cwe_top.<mode>.standalone.sdc  the same constraints for tools without that file: the register from which the port budgets count and the mean clock arrival are those of this routed top (scripts/flat_timing.sh, reference pass)" \
	  "cwe_top.pins                pin order: edge and port, west to east on the north edge, south to north on the west edge" \
	  > $(TOP_HANDOFF)/README
	CHECK_DESIGN=cwe_top CHECK_LEF=$(TOP_HANDOFF)/cwe_top.lef CHECK_TECH_LEF=$(HANDOFF_TECH_LEF) \
	  CHECK_EDGES="north M5 west M4" CHECK_PINS=constraints/cwe_top.pins CHECK_SUPPLY_LAYER=M9 \
	  CHECK_OBS_LAYERS="M1 M2 M3 M4 M5 M6 M7 M8 M9" CHECK_OBS_MARGIN=0 \
	  $(HANDOFF_CHECK) scripts/handoff/check_lef.tcl
	for corner in $(HANDOFF_CORNERS); do \
	  CHECK_DESIGN=cwe_top CHECK_LEF=$(TOP_HANDOFF)/cwe_top.lef CHECK_TECH_LEF=$(HANDOFF_TECH_LEF) \
	    CHECK_LIBERTY=$(TOP_HANDOFF)/cwe_top_$$corner.lib CHECK_CLOCKS="core_clk ring_clk" \
	    CHECK_UNTIMED="$(TOP_UNTIMED_PINS)" $(HANDOFF_CHECK) scripts/handoff/check_liberty.tcl || exit 1; \
	done

# Timing in each mode at each corner, one corner a session, and the static drop at TT. The lane's
# drop is fed from its own supply pins, the top's from the bump points of its sign-off
# configuration.
LANE_REPORTS := $(HANDOFF_REPORTS)/cwe_lane
LANE_REPORT_INPUTS = $(addprefix $(LANE_RESULTS)/6_final.,odb spef) \
  $(addprefix constraints/cwe_lane.,func.sdc shift.sdc) $(LANE_MACRO_LIBS) signoff/cwe_lane.toml

reports-lane:
	$(call handoff_require,$(LANE_REPORT_INPUTS))
	rm -rf $(LANE_REPORTS) $(HANDOFF_WORK)/cwe_lane/ir
	mkdir -p $(LANE_REPORTS)
	for mode in $(HANDOFF_MODES); do \
	  for corner in $(HANDOFF_CORNERS); do \
	    $(HANDOFF_LANE_RUN) RUN_SCRIPT=$(CURDIR)/scripts/handoff/timing.tcl \
	      RUN_LOG_NAME_STEM=timing_$${mode}_$$corner HANDOFF_MODE=$$mode HANDOFF_CORNER=$$corner \
	      HANDOFF_DB=$(LANE_RESULTS)/6_final.odb HANDOFF_SPEF=$(LANE_RESULTS)/6_final.spef \
	      HANDOFF_SDC=$(CURDIR)/constraints/cwe_lane.$$mode.sdc HANDOFF_MACRO_LIBS="$(LANE_MACRO_LIBS)" \
	      HANDOFF_REPORT=$(LANE_REPORTS)/timing_$${mode}_$$corner.txt || exit 1; \
	  done; \
	done
	$(HANDOFF_LANE_RUN) RUN_SCRIPT=$(CURDIR)/scripts/handoff/ir.tcl RUN_LOG_NAME_STEM=ir \
	  HANDOFF_DB=$(LANE_RESULTS)/6_final.odb HANDOFF_SPEF=$(LANE_RESULTS)/6_final.spef \
	  HANDOFF_SDC=$(CURDIR)/constraints/cwe_lane.func.sdc HANDOFF_MACRO_LIBS="$(LANE_MACRO_LIBS)" \
	  HANDOFF_MACRO_POWER="fakeram7_128x64 1.8 fakeregfile_128x64 2.5" HANDOFF_SOURCES= \
	  HANDOFF_IR_DIR=$(HANDOFF_WORK)/cwe_lane/ir
	$(PYTHON_EXE) scripts/handoff/ir_report.py cwe_lane $(HANDOFF_WORK)/cwe_lane/ir $(LANE_REPORTS) \
	  signoff/cwe_lane.toml

TOP_REPORTS := $(HANDOFF_REPORTS)/cwe_top
TOP_REPORT_INPUTS = $(addprefix $(TOP_SIGNED_RESULTS)/6_final.,odb spef) \
  $(foreach corner,$(HANDOFF_CORNERS),$(LANE_VIEWS)/cwe_lane_$(corner).lib) \
  $(addprefix constraints/cwe_top.,func.sdc shift.sdc) signoff/cwe_top.toml

reports-top:
	$(call handoff_require,$(TOP_REPORT_INPUTS))
	rm -rf $(TOP_REPORTS) $(HANDOFF_WORK)/cwe_top/ir
	mkdir -p $(TOP_REPORTS)
	for mode in $(HANDOFF_MODES); do \
	  for corner in $(HANDOFF_CORNERS); do \
	    $(HANDOFF_TOP_RUN) RUN_SCRIPT=$(CURDIR)/scripts/handoff/timing.tcl \
	      RUN_LOG_NAME_STEM=timing_$${mode}_$$corner HANDOFF_MODE=$$mode HANDOFF_CORNER=$$corner \
	      HANDOFF_DB=$(TOP_SIGNED_RESULTS)/6_final.odb HANDOFF_SPEF=$(TOP_SIGNED_RESULTS)/6_final.spef \
	      HANDOFF_SDC=$(CURDIR)/constraints/cwe_top.$$mode.sdc \
	      HANDOFF_MACRO_LIBS=$(LANE_VIEWS)/cwe_lane_$$corner.lib \
	      HANDOFF_REPORT=$(TOP_REPORTS)/timing_$${mode}_$$corner.txt || exit 1; \
	  done; \
	done
	$(PYTHON_EXE) scripts/handoff/bump_sources.py signoff/cwe_top.toml $(HANDOFF_WORK)/cwe_top/ir 0.7 M9
	$(HANDOFF_TOP_RUN) RUN_SCRIPT=$(CURDIR)/scripts/handoff/ir.tcl RUN_LOG_NAME_STEM=ir \
	  HANDOFF_DB=$(TOP_SIGNED_RESULTS)/6_final.odb HANDOFF_SPEF=$(TOP_SIGNED_RESULTS)/6_final.spef \
	  HANDOFF_SDC=$(CURDIR)/constraints/cwe_top.func.sdc \
	  HANDOFF_MACRO_LIBS=$(LANE_VIEWS)/cwe_lane_typical.lib \
	  HANDOFF_MACRO_POWER="cwe_lane $(HANDOFF_LANE_POWER_MW)" HANDOFF_SOURCES=$(HANDOFF_WORK)/cwe_top/ir \
	  HANDOFF_IR_DIR=$(HANDOFF_WORK)/cwe_top/ir
	$(PYTHON_EXE) scripts/handoff/ir_report.py cwe_top $(HANDOFF_WORK)/cwe_top/ir $(TOP_REPORTS) \
	  signoff/cwe_top.toml
