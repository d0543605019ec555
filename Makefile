.DEFAULT_GOAL := help
.PHONY: help

include tools/flow.mk
include tools/sim.mk
include tools/handoff.mk

help:
	@echo "synth-part      synthesis of the partition, with its cell count"
	@echo "place-part      partition through global placement, with timing and utilization"
	@echo "abstract-part   partition LEF and timing views, one session a corner"
	@echo "synth-top       synthesis of the top, the partition a black box"
	@echo "place-top       top through global placement on the partition's views"
	@echo "runs-flow       pictures and summaries of both placed levels into runs/flow"
	@echo "ci-flow         place-part and its checks; writes the DEF for the early sign-off"
	@echo "equiv-part      placed partition netlist against its RTL"
	@echo "cts-part        clock trees of the partition, then setup and hold repair at slow and fast"
	@echo "global-route-part  edge diodes, global route, antenna and timing repair; overflow"
	@echo "route-part      fill cells, detailed route and antenna repair"
	@echo "final-part      final.odb, .def and .v; checks and extracted timing at slow and fast"
	@echo "gds-part        final.gds with the kit's cell and SRAM layouts"
	@echo "views-part      LEF, netlist and Liberty views of the routed partition, one session a corner"
	@echo "layout-part     gds-part and views-part"
	@echo "cts-top, global-route-top, route-top, final-top, gds-top, layout-top"
	@echo "                the same for the top, on the routed partition's views"
	@echo "scan-shift      every scan chain of the placed partition and top, shifted in simulation"
	@echo "four-state      resets from an unknown start: top RTL, placed partition, placed top"
	@echo "reports         Gray buses, flat timing, clock trees, floorplan and static drop of the routed levels"
	@echo "reports-self-test  each of those scripts on its bad inputs"
	@echo "lane-latency    lane pin to sample-buffer write on the routed netlists"
	@echo "reports-paths   five worst setup and hold paths of each level, mode and corner, into runs/worst_paths.rst"
	@echo "deskew-netlist  the deskew runs of the top bench on the routed netlists"
	@echo "handoff         views of both routed levels for chip integration into build/handoff, with its manifest"
	@echo "survivors       proofs that mutant-check survivors change no output of their unit, with failing cases"
	@echo "signoff         every level to GDS, the sign-off command on each, and the own checks"
	@echo "ci              what continuous integration runs"

# CONTINUOUS INTEGRATION
.PHONY: ci
ci:
	signoff run signoff/trk_top.toml --only lock,design,bench,coverage,mutants -j 12 --out build/signoff/ci_bench
	signoff run signoff/trk_part.toml --only design,bench,coverage,mutants -j 12 --out build/signoff/ci_bench_part
	python3 -m unittest discover -s tests/model
	python3 tests/cases/generate.py --check
	python3 -m unittest tests/floorplan/test_check_floorplan.py
	$(MAKE) ci-flow
	$(MAKE) equiv-part
	signoff run signoff/trk_part.toml --early $(PART)/3_place.def --out build/signoff/ci_early_part
	$(MAKE) place-top
	signoff run signoff/trk_top.toml --early $(TOP)/3_place.def --out build/signoff/ci_early_top
	python3 scripts/check_floorplan.py trk_part --def $(PART)/3_place.def --start $(PART)/2_floorplan.def --settings flow/trk_part.tcl flow/layout.tcl
	python3 scripts/check_floorplan.py trk_top --def $(TOP)/3_place.def --start $(TOP)/2_floorplan.def --settings flow/trk_top.tcl flow/layout.tcl --lef $(TOP_VIEWS)/trk_part.lef

# OWN SIGN-OFF FIGURES
# What sign-off does not measure, on the routed levels. Timing runs one
# session at a time, four threads each; a failed report's figures stay in its log.
REPORTS ?= $(BUILD)/reports
STA := sta -no_init -no_splash -threads 4 -exit
ALL_MACROS := $(TOP_MACROS) $(filter-out $(TOP_MACROS),$(PART_MACROS))
ROUTED := $(PART)/final.odb $(TOP)/final.odb
FLAT_ENV = TOP_NETLIST=$(TOP)/final.v TOP_SPEF=$(TOP)/final.spef PART_NETLIST=$(PART)/final.v PART_SPEF=$(PART)/final.spef MACROS="$(ALL_MACROS)"
mode_of = $(word 1,$(subst _, ,$(1)))
corner_of = $(word 2,$(subst _, ,$(1)))
# The functional sessions also measure the Gray buses of every partition.
gray_top = $(if $(filter func,$(call mode_of,$*)),$(REPORTS)/gray_top_$(call corner_of,$*).txt)

.PHONY: reports reports-gray reports-flat reports-clock-tree reports-floorplan reports-ir reports-self-test
.NOTPARALLEL: reports reports-gray reports-flat

reports: reports-gray reports-flat reports-clock-tree reports-floorplan reports-ir

# Gray buses of the partition alone.
reports-gray: $(REPORTS)/gray_part_slow.txt $(REPORTS)/gray_part_fast.txt

$(REPORTS)/gray_part_%.txt: $(PART)/final.odb FORCE
	$(call run_logged,env CORNER=$* MACROS="$(PART_MACROS)" NETLIST=$(PART)/final.v SPEF=$(PART)/final.spef SDC=$(PART_SDC) GRAY_REPORT=$@ $(STA) scripts/gray_bus.tcl,$(REPORTS)/logs/gray_part_$*.log)
	@cat $@

reports-flat: $(foreach mode,func shift,$(foreach corner,slow fast,$(REPORTS)/flat_$(mode)_$(corner).txt))

$(REPORTS)/flat_%.txt: $(ROUTED) FORCE
	$(call run_logged,env MODE=$(call mode_of,$*) CORNER=$(call corner_of,$*) $(FLAT_ENV) TOP_SDC=constraints/trk_top.$(call mode_of,$*).sdc PART_SDC=constraints/trk_part.$(call mode_of,$*).sdc REPORT=$@ $(if $(gray_top),GRAY_REPORT=$(gray_top)) $(STA) scripts/flat_timing.tcl,$(REPORTS)/logs/flat_$*.log)
	@cat $@ $(gray_top)

reports-clock-tree: $(TOP)/flat.report.txt
	$(call run_logged,python3 scripts/clock_tree_report.py $<,$(REPORTS)/clock_trees.txt)
	@cat $(REPORTS)/clock_trees.txt

reports-floorplan: $(ROUTED)
	$(call run_logged,python3 scripts/targets.py floorplan --part-def $(PART)/final.def --part-start $(PART)/2_floorplan.def --top-def $(TOP)/final.def --lef $(FINAL_VIEWS)/trk_part.lef,$(REPORTS)/floorplan.txt)
	@cat $(REPORTS)/floorplan.txt

# Sign-off's figures where its runs hold them, else sessions of its own.
reports-ir: $(ROUTED) $(FINAL_VIEWS)/trk_part_typ.lib
	$(call run_logged,python3 scripts/ir_share.py --build $(BUILD) --signoff $(BUILD)/signoff --out $(REPORTS)/ir,$(REPORTS)/ir.txt)
	@cat $(REPORTS)/ir.txt

# WORST PATHS
# Five worst setup and hold paths of each level, mode and corner, one session
# at a time; the record's tables are generated from the reports.
PATHS_REPORTS ?= $(BUILD)/reports/paths
PATHS_RECORD ?= runs/worst_paths.rst
PATH_REPORTS := $(foreach level,trk_part trk_top,$(foreach mode,func shift,$(foreach corner,slow fast,$(PATHS_REPORTS)/$(level)_$(mode)_$(corner).txt)))
.PHONY: reports-paths
.NOTPARALLEL: reports-paths

reports-paths: $(PATH_REPORTS)
	python3 scripts/worst_paths.py --reports $(PATHS_REPORTS) --out $(PATHS_RECORD)

$(PATHS_REPORTS)/trk_part_%.txt: $(PART)/final.odb FORCE
	$(call run_logged,env LEVEL=trk_part MODE=$(call mode_of,$*) CORNER=$(call corner_of,$*) MACROS="$(PART_MACROS)" PART_NETLIST=$(PART)/final.v PART_SPEF=$(PART)/final.spef PART_SDC=constraints/trk_part.$(call mode_of,$*).sdc REPORT=$@ $(STA) scripts/worst_paths.tcl,$(PATHS_REPORTS)/logs/trk_part_$*.log)

$(PATHS_REPORTS)/trk_top_%.txt: $(ROUTED) FORCE
	$(call run_logged,env LEVEL=trk_top MODE=$(call mode_of,$*) CORNER=$(call corner_of,$*) $(FLAT_ENV) TOP_SDC=constraints/trk_top.$(call mode_of,$*).sdc PART_SDC=constraints/trk_part.$(call mode_of,$*).sdc REPORT=$@ $(STA) scripts/worst_paths.tcl,$(PATHS_REPORTS)/logs/trk_top_$*.log)

reports-self-test:
	$(call run_logged,python3 scripts/targets.py self-test --out $(REPORTS)/self_test,$(REPORTS)/self_test.txt)
	@cat $(REPORTS)/self_test.txt

# SIGN-OFF
# Every level from its sources to GDS, then the sign-off command on each level and the project's own checks.
# Each step runs even when an earlier one fails, and the target fails if any did.
# RECORD=--record renews runs/signoff.csv from these runs.
.PHONY: signoff lane-latency
signoff: layout-part layout-top
	@failed=0; \
	signoff run signoff/trk_part.toml -j $(THREADS) $(RECORD) || failed=1; \
	signoff run signoff/trk_top.toml -j $(THREADS) $(RECORD) || failed=1; \
	$(MAKE) -k reports reports-paths scan-shift four-state lane-latency deskew-netlist handoff handoff-sdc-check survivors || failed=1; \
	exit $$failed

lane-latency: $(PART)/final.v $(TOP)/final.v
	python3 tests/lane_latency/run.py --netlist $(TOP)/final.v --netlist $(PART)/final.v --liberty $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib --build $(BUILD)/lane_latency --report $(BUILD)/lane_latency/report.txt

# SURVIVOR PROOFS
# Two cases side by side, each on four threads.
.PHONY: survivors
survivors:
	python3 tools/survivors.py --cases tests/survivors/cases.toml --build $(BUILD)/survivors --report $(BUILD)/survivors/report.txt --jobs 2 --threads 4
