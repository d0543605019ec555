# HAND-OFF
HANDOFF ?= $(CHECKS)/handoff
HANDOFF_WORK ?= $(CHECKS)/handoff_check
HANDOFF_PART := $(HANDOFF)/trk_part
HANDOFF_TOP := $(HANDOFF)/trk_top
HANDOFF_CORNERS := slow typ fast
HANDOFF_LAYPNR := laypnr -exit -no_splash -threads 4
HANDOFF_STA := sta -no_init -no_splash -threads 4 -exit
HANDOFF_MAKE = $(MAKE) --no-print-directory TOP_VIEWS=$(FINAL_VIEWS)

HANDOFF_REPORTS := gray_part_slow gray_part_fast gray_top_slow gray_top_fast flat_func_slow flat_func_fast lane_latency
HANDOFF_FILES := $(HANDOFF_PART)/trk_part.gds $(HANDOFF_PART)/trk_part.lef $(HANDOFF_PART)/trk_part.v \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_PART)/trk_part_$(corner).lib $(HANDOFF_PART)/trk_part_$(corner).spef) \
  $(HANDOFF_TOP)/trk_top.gds $(HANDOFF_TOP)/trk_top.lef $(HANDOFF_TOP)/trk_top.v \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TOP)/trk_top_$(corner).lib $(HANDOFF_TOP)/trk_top_$(corner).spef) \
  $(HANDOFF_TOP)/trk_top.func.sdc $(HANDOFF_TOP)/trk_top.shift.sdc \
  $(foreach report,$(HANDOFF_REPORTS),$(HANDOFF)/reports/$(report).txt) \
  $(HANDOFF)/west_pins.rst

.PHONY: handoff handoff-west-pins handoff-sdc-check handoff-files handoff-pins-compare handoff-sdc-compare

# Each public goal runs make again with TOP_VIEWS on the routed partition's
# views, as the top's layout goals get it, so that a stale routed top is never
# rebuilt on the placed views.
handoff:
	@$(HANDOFF_MAKE) handoff-files

handoff-west-pins:
	@$(HANDOFF_MAKE) handoff-pins-compare

handoff-sdc-check:
	@$(HANDOFF_MAKE) handoff-sdc-compare

handoff-files: $(HANDOFF_FILES) handoff-pins-compare
	python3 scripts/handoff_manifest.py --dir $(HANDOFF) --expect $(HANDOFF_FILES) --out $(HANDOFF)/MANIFEST.txt

# LAYOUT AND NETLISTS
$(HANDOFF_PART)/trk_part.gds: $(PART_FINAL)/final.gds scripts/handoff_gds.py
	@mkdir -p $(dir $@)
	python3 scripts/handoff_gds.py --gds $< --top trk_part --out $@

$(HANDOFF_TOP)/trk_top.gds: $(TOP_FINAL)/final.gds scripts/handoff_gds.py
	@mkdir -p $(dir $@)
	python3 scripts/handoff_gds.py --gds $< --top trk_top --partition trk_part --instances 4 --out $@

$(HANDOFF_PART)/trk_part.v: $(PART_FINAL)/final.odb
	@mkdir -p $(dir $@)
	cp $(PART_FINAL)/final.v $@

$(HANDOFF_TOP)/trk_top.v: $(TOP_FINAL)/final.odb $(PART_FINAL)/final.odb scripts/handoff_netlist.py
	@mkdir -p $(dir $@)
	python3 scripts/handoff_netlist.py --top $(TOP_FINAL)/final.v --partition $(PART_FINAL)/final.v --instances 4 --out $@

# PARASITICS
$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_PART)/trk_part_$(corner).spef) &: $(PART_FINAL)/final.odb scripts/handoff_spef.py
	python3 scripts/handoff_spef.py --spef $(PART_FINAL)/final.spef --level trk_part --out $(HANDOFF_PART)

$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TOP)/trk_top_$(corner).spef) &: $(TOP_FINAL)/final.odb scripts/handoff_spef.py
	python3 scripts/handoff_spef.py --spef $(TOP_FINAL)/final.spef --level trk_top --out $(HANDOFF_TOP)

# LEF AND LIBERTY
# One corner a session, each on its own corner's parasitics; the LEF comes
# with the slow one.
$(HANDOFF_PART)/trk_part_%.lib: $(HANDOFF_PART)/trk_part_%.spef $(PART_FINAL)/final.odb $(PART_SDC) $(FLOW_SCRIPTS) flow/handoff_views.tcl
	$(call run_logged,env $(PART_ENV) STAGE_DIR=$(PART_FINAL) CORNER=$* SPEF=$< OUT_DIR=$(HANDOFF_PART) WORK_DIR=$(HANDOFF_WORK)/views $(HANDOFF_LAYPNR) flow/handoff_views.tcl,$(HANDOFF_WORK)/logs/views_trk_part_$*.log)

$(HANDOFF_PART)/trk_part.lef: $(HANDOFF_PART)/trk_part_slow.lib

HANDOFF_TOP_ENV = LEVEL=trk_top STAGE_DIR=$(TOP_FINAL) MACROS="$(TOP_MACROS)" BLOCKS=trk_part BLOCK_DIR=$(HANDOFF_PART)

$(HANDOFF_TOP)/trk_top_%.lib: $(HANDOFF_TOP)/trk_top_%.spef $(HANDOFF_PART)/trk_part_%.lib $(HANDOFF_PART)/trk_part.lef $(TOP_FINAL)/final.odb $(TOP_SDC) $(FLOW_SCRIPTS) flow/handoff_views.tcl
	$(call run_logged,env $(HANDOFF_TOP_ENV) SDC=$(TOP_SDC) CORNER=$* SPEF=$< OUT_DIR=$(HANDOFF_TOP) WORK_DIR=$(HANDOFF_WORK)/views $(HANDOFF_LAYPNR) flow/handoff_views.tcl,$(HANDOFF_WORK)/logs/views_trk_top_$*.log)

$(HANDOFF_TOP)/trk_top.lef: $(HANDOFF_TOP)/trk_top_slow.lib

# CONSTRAINTS
# Written from a timing session of the routed top on the extracted slow and
# fast corners, after the tree, with every port budget's reference register
# resolved, so that they need no helper.
HANDOFF_TIMING_ENV = CORNERS="slow fast" MACROS="$(TOP_MACROS)" NETLIST=$(TOP_FINAL)/final.v PART_LIB_DIR=$(HANDOFF_PART) SPEF_DIR=$(HANDOFF_TOP)

$(HANDOFF_TOP)/trk_top.%.sdc: constraints/trk_top.%.sdc $(TOP_WINDOW) $(HANDOFF_TOP)/trk_top_slow.spef $(HANDOFF_TOP)/trk_top_fast.spef \
  $(HANDOFF_PART)/trk_part_slow.lib $(HANDOFF_PART)/trk_part_fast.lib $(TOP_FINAL)/final.odb flow/handoff_design.tcl flow/handoff_sdc.tcl
	$(call run_logged,env $(HANDOFF_TIMING_ENV) SDC=$< WINDOW_SDC="$(TOP_WINDOW)" OUT=$@ $(HANDOFF_STA) flow/handoff_sdc.tcl,$(HANDOFF_WORK)/logs/sdc_$*.log)
	@if grep -n -E '^[[:space:]]*source[[:space:]]|/opt/signoff|at_mean_arrival' $@; then echo "failed: $@ does not stand alone"; exit 1; fi

# REPORTS
# The Gray buses of the partition and across the levels, the flat functional
# timing that measures the latter, and the lane latency.
HANDOFF_REPORT_RUNS := $(HANDOFF_WORK)/reports/gray_part_slow.txt $(HANDOFF_WORK)/reports/gray_part_fast.txt \
  $(HANDOFF_WORK)/reports/flat_func_slow.txt $(HANDOFF_WORK)/reports/flat_func_fast.txt

$(foreach report,$(HANDOFF_REPORTS),$(HANDOFF)/reports/$(report).txt) &: $(PART_FINAL)/final.odb $(TOP_FINAL)/final.odb
	$(MAKE) --no-print-directory REPORTS=$(HANDOFF_WORK)/reports $(HANDOFF_REPORT_RUNS)
	$(MAKE) --no-print-directory lane-latency
	@mkdir -p $(HANDOFF)/reports
	cp $(foreach report,$(filter-out lane_latency,$(HANDOFF_REPORTS)),$(HANDOFF_WORK)/reports/$(report).txt) $(HANDOFF)/reports/
	cp $(CHECKS)/lane_latency/report.txt $(HANDOFF)/reports/lane_latency.txt

# WEST-EDGE PINS
# The committed table must be the one that the routed top gives.
WEST_PINS_DEF ?= $(TOP_FINAL)/final.def
WEST_PINS_OUT ?= $(HANDOFF)/west_pins.rst

handoff-pins-compare: $(TOP_FINAL)/final.odb
	@mkdir -p $(dir $(WEST_PINS_OUT))
	python3 scripts/west_pins.py --def $(WEST_PINS_DEF) --lef $(CELL_LEFS) --sdc constraints/trk_top.func.sdc --out $(WEST_PINS_OUT)
	@diff -u doc/west_pins.rst $(WEST_PINS_OUT) || { echo "failed: doc/west_pins.rst differs from the routed top's pins"; exit 1; }

$(HANDOFF)/west_pins.rst: handoff-pins-compare

# CONSTRAINTS CHECK
# The hand-off constraints and the project's, each in a timing session of the
# routed top at the slow and fast corners. Every worst slack, by path group and
# by port too, must agree within 1 ps, and the top's own hold paths keep
# OWN_HOLD_MIN.
HANDOFF_SDC_DIR ?= $(HANDOFF_TOP)
HANDOFF_MODES := func shift

handoff-sdc-compare: $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_SDC_DIR)/trk_top.$(mode).sdc) \
  $(foreach corner,slow fast,$(HANDOFF_TOP)/trk_top_$(corner).spef $(HANDOFF_PART)/trk_part_$(corner).lib) flow/handoff_design.tcl flow/handoff_slack.tcl
	@mkdir -p $(HANDOFF_WORK)/slack
	@for mode in $(HANDOFF_MODES); do \
	  pids=; \
	  for source in project handoff; do \
	    if [ $$source = project ]; then sdc=constraints/trk_top.$$mode.sdc; window="$(TOP_WINDOW)"; else sdc=$(HANDOFF_SDC_DIR)/trk_top.$$mode.sdc; window=; fi; \
	    rm -f $(HANDOFF_WORK)/slack/$${source}_$$mode.txt; \
	    echo "[slack $${source}_$$mode] $$sdc"; \
	    env $(HANDOFF_TIMING_ENV) SDC=$$sdc WINDOW_SDC="$$window" RESULT=$(HANDOFF_WORK)/slack/$${source}_$$mode.txt \
	      $(HANDOFF_STA) flow/handoff_slack.tcl > $(HANDOFF_WORK)/slack/$${source}_$$mode.log 2>&1 & \
	    pids="$$pids $$!"; \
	  done; \
	  for pid in $$pids; do wait $$pid || { echo "failed: a timing session of $$mode, see $(HANDOFF_WORK)/slack"; exit 1; }; done; \
	done
	python3 scripts/handoff_sdc_check.py --dir $(HANDOFF_WORK)/slack --modes $(HANDOFF_MODES) --own-hold-min $(OWN_HOLD_MIN) --out $(HANDOFF_WORK)/sdc_check.txt
