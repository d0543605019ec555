.DEFAULT_GOAL := help
.PHONY: help

include tools/flow.mk
include tools/eco.mk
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
	@echo "eco1            hold stage on the routed top: delay cells for hold against the clock pin window, into build/trk_top_eco1"
	@echo "final-eco1, gds-eco1, layout-eco1"
	@echo "                final checks and extraction, GDS, and clock arrivals of the top after the hold stage"
	@echo "eco2            spare stage on the routed partition and on the top after the hold stage, into build/trk_part_eco2"
	@echo "                and build/trk_top_eco2; spares-check checks the groups"
	@echo "scan-shift      every scan chain of the routed partition and top that the own checks judge, shifted in simulation"
	@echo "four-state      resets from an unknown start: top RTL, routed partition, routed top"
	@echo "reports         Gray buses, flat timing with the clock pin window, clock trees, floorplan and static drop"
	@echo "                of the routed levels: the product's after the spare stage (TOP_FINAL=build/trk_top: before the hold stage)"
	@echo "reports-self-test  each of those scripts on its bad inputs"
	@echo "window-self-test   the product's top before the hold stage timed flat with the clock pin window, which must fail"
	@echo "reports-eco1    the endpoints that the hold stage repaired, before and after, into build/reports"
	@echo "                (RECORD=--record: into runs/eco1_paths.rst)"
	@echo "lane-latency    each lane's pin to the sample-buffer write on the routed netlists"
	@echo "lane-latency-self-test  the same at a limit of 13 cycles, which must fail on a lane's own pin"
	@echo "reports-paths   five worst setup and hold paths of each level, mode and corner, into build/reports"
	@echo "                (RECORD=--record: into runs/worst_paths.rst)"
	@echo "deskew-netlist  the deskew runs of the top bench on the routed netlists"
	@echo "handoff         views of both routed levels for chip integration into build/handoff, with its manifest"
	@echo "survivors       proofs that mutant-check survivors change no output of their unit, with failing cases"
	@echo "signoff         every level to GDS, the sign-off command on each, and the own checks"
	@echo "paths-part, paths-top"
	@echo "                named path groups of a level at REPORT_STAGE (3_place or 4_cts), slow corner"
	@echo "trial-g133      the 133.3 MHz grade (GRADE=g133) synthesized and placed at both levels, the partition's"
	@echo "                clock tree, path groups and pictures into build/trk_part_g133 and build/trk_top_g133"
	@echo "periods         unit benches, model tests, lane latency and four-state runs on the RTL at 8.503 and 7.5 ns,"
	@echo "                and the deskew case that the 117.6 MHz step must fail at 7.5 ns"
	@echo "ci              what continuous integration runs, for both products"

# CONTINUOUS INTEGRATION
# Two lanes side by side. The function lane runs the benches, coverage and
# mutants of all four configurations at once, four threads for each top and
# two for each partition; the layout lane runs on two threads the model, the
# deskew budget, the spare groups' self-test, and each product's partition
# through placement with its equivalence, both placed levels' early sign-off
# and the floorplan checks. The 12 and 2 threads fit the machine's 15 cores.
# Each log is shown at the end, and CI fails if any failed.
CI_LOGS := $(BUILD)/logs/ci
# configuration:checks:threads of the function lane, each into build/signoff/ci_<configuration>
CI_FUNCTION := trk_top:lock,design,bench,coverage,mutants:4 trk_top_g133:lock,design,bench,coverage,mutants:4 \
  trk_part:design,bench,coverage,mutants:2 trk_part_g133:lock,design,bench,coverage,mutants:2
.PHONY: ci ci-function ci-layout ci-layout-level

ci:
	@mkdir -p $(CI_LOGS); rm -f $(CI_LOGS)/*.rc; \
	( $(MAKE) --no-print-directory ci-function > $(CI_LOGS)/function.log 2>&1; echo $$? > $(CI_LOGS)/function.rc ) & \
	( $(MAKE) --no-print-directory THREADS=2 ci-layout > $(CI_LOGS)/layout.log 2>&1; echo $$? > $(CI_LOGS)/layout.rc ) & \
	wait; failed=0; \
	for lane in function layout; do \
	  echo "[$$lane] $(CI_LOGS)/$$lane.log"; cat $(CI_LOGS)/$$lane.log; \
	  test "$$(cat $(CI_LOGS)/$$lane.rc 2>/dev/null)" = 0 || { echo "failed: $$lane"; failed=1; }; \
	done; \
	exit $$failed

ci-function:
	@mkdir -p $(CI_LOGS); rm -f $(CI_LOGS)/function_*.rc; \
	for entry in $(CI_FUNCTION); do \
	  config=$${entry%%:*}; rest=$${entry#*:}; checks=$${rest%%:*}; threads=$${rest#*:}; \
	  ( start=$$(date +%s); \
	    signoff run signoff/$$config.toml --only $$checks -j $$threads --out build/signoff/ci_$$config \
	      > $(CI_LOGS)/function_$$config.log 2>&1; status=$$?; \
	    echo "$$config: $$(( $$(date +%s) - start )) s" >> $(CI_LOGS)/function_$$config.log; \
	    echo $$status > $(CI_LOGS)/function_$$config.rc ) & \
	done; \
	wait; failed=0; \
	for entry in $(CI_FUNCTION); do \
	  config=$${entry%%:*}; \
	  echo "[$$config] $(CI_LOGS)/function_$$config.log"; cat $(CI_LOGS)/function_$$config.log; \
	  test "$$(cat $(CI_LOGS)/function_$$config.rc 2>/dev/null)" = 0 || { echo "failed: $$config"; failed=1; }; \
	done; \
	exit $$failed

ci-layout:
	python3 -m unittest discover -s tests/model
	python3 tests/cases/generate.py --check
	python3 -m unittest tests/floorplan/test_check_floorplan.py
	python3 -m unittest discover -s tests/spares -p "test_*.py"
	python3 -m unittest discover -s tests/grade_values -p "test_*.py"
	python3 tests/grade_values/deskew_budget.py --jobs 2
	$(MAKE) --no-print-directory ci-layout-level
	$(MAKE) --no-print-directory GRADE=g133 ci-layout-level

ci-layout-level:
	$(MAKE) ci-flow
	$(MAKE) equiv-part
	signoff run signoff/trk_part$(grade_suffix).toml --early $(PART)/3_place.def -j 2 --out build/signoff/ci_early_part$(grade_suffix)
	$(MAKE) place-top
	signoff run signoff/trk_top$(grade_suffix).toml --early $(TOP)/3_place.def -j 2 --out build/signoff/ci_early_top$(grade_suffix)
	python3 scripts/check_floorplan.py trk_part --def $(PART)/3_place.def --start $(PART)/2_floorplan.def --settings flow/trk_part.tcl flow/layout.tcl
	python3 scripts/check_floorplan.py trk_top --def $(TOP)/3_place.def --start $(TOP)/2_floorplan.def --settings flow/trk_top.tcl flow/layout.tcl --lef $(TOP_VIEWS)/trk_part.lef

# OWN SIGN-OFF FIGURES
# What sign-off does not measure, on the routed levels. Timing runs one
# session at a time, four threads each; a failed report's figures stay in its log.
REPORTS ?= $(CHECKS)/reports
STA := sta -no_init -no_splash -threads 4 -exit
ALL_MACROS := $(TOP_MACROS) $(filter-out $(TOP_MACROS),$(PART_MACROS))
ROUTED := $(PART_FINAL)/final.odb $(TOP_FINAL)/final.odb
# The flat timing reads the window after the top's constraints, and holds the
# top's own hold paths to OWN_HOLD_MIN at every corner.
OWN_HOLD_MIN ?= 0.1
FLAT_ENV = TOP_NETLIST=$(TOP_FINAL)/final.v TOP_SPEF=$(TOP_FINAL)/final.spef PART_NETLIST=$(PART_FINAL)/final.v PART_SPEF=$(PART_FINAL)/final.spef MACROS="$(ALL_MACROS)" WINDOW_SDC="$(TOP_WINDOW)" OWN_HOLD_MIN=$(OWN_HOLD_MIN)
mode_of = $(word 1,$(subst _, ,$(1)))
corner_of = $(word 2,$(subst _, ,$(1)))
# The functional sessions also measure the Gray buses of every partition.
gray_top = $(if $(filter func,$(call mode_of,$*)),$(REPORTS)/gray_top_$(call corner_of,$*).txt)

.PHONY: reports reports-gray reports-flat reports-clock-tree reports-floorplan reports-ir reports-self-test
.NOTPARALLEL: reports reports-gray reports-flat

reports: reports-gray reports-flat reports-clock-tree reports-floorplan reports-ir

# Gray buses of the partition alone.
reports-gray: $(REPORTS)/gray_part_slow.txt $(REPORTS)/gray_part_fast.txt

$(REPORTS)/gray_part_%.txt: $(PART_FINAL)/final.odb FORCE
	$(call run_logged,env CORNER=$* MACROS="$(PART_MACROS)" NETLIST=$(PART_FINAL)/final.v SPEF=$(PART_FINAL)/final.spef SDC=$(PART_SDC) GRAY_REPORT=$@ $(STA) scripts/gray_bus.tcl,$(REPORTS)/logs/gray_part_$*.log)
	@cat $@

reports-flat: $(foreach mode,func shift,$(foreach corner,slow fast,$(REPORTS)/flat_$(mode)_$(corner).txt))

$(REPORTS)/flat_%.txt: $(ROUTED) FORCE
	$(call run_logged,env MODE=$(call mode_of,$*) CORNER=$(call corner_of,$*) $(FLAT_ENV) TOP_SDC=constraints/trk_top.$(call mode_of,$*).sdc PART_SDC=constraints/trk_part.$(call mode_of,$*).sdc REPORT=$@ $(if $(gray_top),GRAY_REPORT=$(gray_top)) $(STA) scripts/flat_timing.tcl,$(REPORTS)/logs/flat_$*.log)
	@cat $@ $(gray_top)

# The grade's deskew budget keeps half a margin in the tie band only with at
# most 0.51 ns of core_clk skew between partitions (plan, Deskew error budget).
CORE_SKEW_MAX := $(if $(GRADE),0.5,0.7)

reports-clock-tree: $(TOP_FINAL)/flat.report.txt
	$(call run_logged,python3 scripts/clock_tree_report.py $< --core-skew-max $(CORE_SKEW_MAX),$(REPORTS)/clock_trees.txt)
	@cat $(REPORTS)/clock_trees.txt

reports-floorplan: $(ROUTED)
	$(call run_logged,python3 scripts/targets.py floorplan --part-def $(PART_FINAL)/final.def --part-start $(PART)/2_floorplan.def --top-def $(TOP_FINAL)/final.def --lef $(PART_FINAL_VIEWS)/trk_part.lef,$(REPORTS)/floorplan.txt)
	@cat $(REPORTS)/floorplan.txt

# Sign-off's figures where its runs hold them, else sessions of its own.
reports-ir: $(ROUTED) $(PART_FINAL_VIEWS)/trk_part_typ.lib
	$(call run_logged,python3 scripts/ir_share.py --build $(BUILD) --part $(notdir $(PART_FINAL)) --part-run trk_part$(grade_suffix) --top $(notdir $(TOP_FINAL)) --top-run trk_top$(grade_suffix) --signoff $(BUILD)/signoff --out $(REPORTS)/ir,$(REPORTS)/ir.txt)
	@cat $(REPORTS)/ir.txt

# WORST PATHS
# Five worst setup and hold paths of each level, mode and corner, one session
# at a time; the record's tables are generated from the reports into the build
# folder, with the committed record's notes. RECORD=--record renews the
# committed record instead.
PATHS_REPORTS ?= $(CHECKS)/reports/paths
PATHS_NOTES := runs/worst_paths$(grade_suffix).rst
PATHS_RECORD ?= $(if $(RECORD),$(PATHS_NOTES),$(CHECKS)/reports/worst_paths.rst)
PATH_REPORTS := $(foreach level,trk_part trk_top,$(foreach mode,func shift,$(foreach corner,slow fast,$(PATHS_REPORTS)/$(level)_$(mode)_$(corner).txt)))
.PHONY: reports-paths
.NOTPARALLEL: reports-paths

reports-paths: $(PATH_REPORTS)
	python3 scripts/worst_paths.py --reports $(PATHS_REPORTS) --notes $(PATHS_NOTES) --out $(PATHS_RECORD)

$(PATHS_REPORTS)/trk_part_%.txt: $(PART_FINAL)/final.odb FORCE
	$(call run_logged,env LEVEL=trk_part MODE=$(call mode_of,$*) CORNER=$(call corner_of,$*) MACROS="$(PART_MACROS)" PART_NETLIST=$(PART_FINAL)/final.v PART_SPEF=$(PART_FINAL)/final.spef PART_SDC=constraints/trk_part.$(call mode_of,$*).sdc REPORT=$@ $(STA) scripts/worst_paths.tcl,$(PATHS_REPORTS)/logs/trk_part_$*.log)

$(PATHS_REPORTS)/trk_top_%.txt: $(ROUTED) FORCE
	$(call run_logged,env LEVEL=trk_top MODE=$(call mode_of,$*) CORNER=$(call corner_of,$*) $(FLAT_ENV) TOP_SDC=constraints/trk_top.$(call mode_of,$*).sdc PART_SDC=constraints/trk_part.$(call mode_of,$*).sdc REPORT=$@ $(STA) scripts/worst_paths.tcl,$(PATHS_REPORTS)/logs/trk_top_$*.log)

# ECO 1 PATHS
# Every endpoint that ECO 1 repaired, timed flat with the window in release
# 1.0's top and in the top after the ECO, at both corners; the table goes into
# the build folder, or with RECORD=--record into runs/eco1_paths.rst.
ECO1_PATHS := $(foreach top,trk_top trk_top_eco1,$(foreach corner,slow fast,$(REPORTS)/eco1_paths/$(top)_$(corner).txt))
eco1_corner = $(lastword $(subst _, ,$(1)))
eco1_top = $(patsubst %_$(call eco1_corner,$(1)),%,$(1))
.PHONY: reports-eco1
.NOTPARALLEL: reports-eco1

reports-eco1: $(ECO1_PATHS)
	python3 scripts/eco1_paths.py --reports $(REPORTS)/eco1_paths --out $(if $(RECORD),runs/eco1_paths.rst,$(REPORTS)/eco1_paths.rst)

$(REPORTS)/eco1_paths/%.txt: $(PART)/final.odb $(TOP)/final.odb $(ECO)/final.odb FORCE
	@mkdir -p $(dir $@)
	$(call run_logged,env MODE=func CORNER=$(call eco1_corner,$*) TOP_NETLIST=$(BUILD)/$(call eco1_top,$*)/final.v TOP_SPEF=$(BUILD)/$(call eco1_top,$*)/final.spef PART_NETLIST=$(PART)/final.v PART_SPEF=$(PART)/final.spef MACROS="$(ALL_MACROS)" TOP_SDC=constraints/trk_top.func.sdc WINDOW_SDC="$(ECO_WINDOW)" PART_SDC=constraints/trk_part.func.sdc ENDPOINTS=$(ECO)/eco1.report.txt RESULT=$@ $(STA) scripts/eco1_paths.tcl,$(REPORTS)/logs/eco1_paths_$*.log)

reports-self-test:
	$(call run_logged,python3 scripts/targets.py self-test --out $(REPORTS)/self_test,$(REPORTS)/self_test.txt)
	@cat $(REPORTS)/self_test.txt

# SIGN-OFF
# Every level of both products from its sources to GDS: the 117.6 MHz
# product's partition with its spare groups, and its top with the hold stage
# and the spare groups; the 133.3 MHz grade's partition, and its top with the
# same hold stage. The sign-off command runs on each product's partition first
# and then on its top, since a top's DRC takes its partition as a black box
# only once the partition's run has passed; the two products' chains run side
# by side, and beside those the project's own checks and hand-off of each
# product and the survivor proofs. The static drop of each product comes last,
# since it reads the sign-off runs. Each step runs even when an earlier one
# fails, and the target fails if any did.
# RECORD=--record renews runs/signoff.csv, runs/worst_paths.rst,
# runs/worst_paths_g133.rst and runs/eco1_paths.rst from these runs.
OWN_CHECKS := reports-gray reports-flat reports-clock-tree reports-floorplan reports-paths reports-eco1 scan-shift four-state \
  lane-latency lane-latency-self-test window-self-test deskew-netlist handoff handoff-sdc-check spares-check
# The window self-test and the hold stage's paths judge the product's top
# before the hold stage; the grade has no spare groups.
GRADE_OWN_CHECKS := $(filter-out reports-eco1 window-self-test spares-check,$(OWN_CHECKS))
.PHONY: spares-check

spares-check: $(BUILD)/trk_part_eco2/final.odb $(BUILD)/trk_top_eco2/final.odb
	@mkdir -p $(REPORTS)
	python3 scripts/spare_groups.py trk_part --def $(BUILD)/trk_part_eco2/final.def --out $(REPORTS)/spares_trk_part.txt > /dev/null
	python3 scripts/spare_groups.py trk_top --def $(BUILD)/trk_top_eco2/final.def --lef $(BUILD)/trk_part_eco2/views/trk_part.lef --out $(REPORTS)/spares_trk_top.txt > /dev/null
	@tail -n 1 $(REPORTS)/spares_trk_part.txt $(REPORTS)/spares_trk_top.txt

SIGNOFF_LOGS := $(CHECKS)/logs/signoff
SIGNOFF_THREADS ?= 4
PRODUCT_CONFIGS := trk_part trk_top
GRADE_CONFIGS := trk_part_g133 trk_top_g133

.PHONY: signoff lane-latency lane-latency-self-test window-self-test
signoff:
	$(MAKE) --no-print-directory layout-part layout-top layout-eco1 eco2
	$(MAKE) --no-print-directory GRADE=g133 layout-part layout-top layout-eco1
	@mkdir -p $(SIGNOFF_LOGS); rm -f $(SIGNOFF_LOGS)/*.rc; failed=0; \
	echo "[own checks and hand-off, product] $(SIGNOFF_LOGS)/own_checks.log"; \
	( $(MAKE) -k $(OWN_CHECKS) > $(SIGNOFF_LOGS)/own_checks.log 2>&1; echo $$? > $(SIGNOFF_LOGS)/own_checks.rc ) & \
	echo "[own checks and hand-off, grade g133] $(SIGNOFF_LOGS)/own_checks_g133.log"; \
	( $(MAKE) -k GRADE=g133 $(GRADE_OWN_CHECKS) > $(SIGNOFF_LOGS)/own_checks_g133.log 2>&1; echo $$? > $(SIGNOFF_LOGS)/own_checks_g133.rc ) & \
	echo "[survivor proofs] $(SIGNOFF_LOGS)/survivors.log"; \
	( $(MAKE) survivors > $(SIGNOFF_LOGS)/survivors.log 2>&1; echo $$? > $(SIGNOFF_LOGS)/survivors.rc ) & \
	for chain in product grade; do \
	  case $$chain in product) configs="$(PRODUCT_CONFIGS)";; *) configs="$(GRADE_CONFIGS)";; esac; \
	  echo "[sign-off, $$configs] $(SIGNOFF_LOGS)/signoff_$$chain.log"; \
	  ( status=0; part=$${configs%% *}; tops=$${configs#* }; \
	    { signoff run signoff/$$part.toml -j $(SIGNOFF_THREADS) $(RECORD) || status=1; \
	    for config in $$tops; do \
	      ( signoff run signoff/$$config.toml -j $(SIGNOFF_THREADS) $(RECORD) > $(SIGNOFF_LOGS)/signoff_$$config.log 2>&1; \
	        echo $$? > $(SIGNOFF_LOGS)/signoff_$$config.rc ) & \
	    done; wait; \
	    for config in $$tops; do \
	      cat $(SIGNOFF_LOGS)/signoff_$$config.log; test "$$(cat $(SIGNOFF_LOGS)/signoff_$$config.rc)" = 0 || status=1; \
	    done; } > $(SIGNOFF_LOGS)/signoff_$$chain.log 2>&1; echo $$status > $(SIGNOFF_LOGS)/signoff_$$chain.rc ) & \
	done; \
	wait; \
	$(MAKE) reports-ir || failed=1; \
	$(MAKE) GRADE=g133 reports-ir || failed=1; \
	for part in signoff_product signoff_grade own_checks own_checks_g133 survivors; do \
	  echo "[$$part] end of $(SIGNOFF_LOGS)/$$part.log"; tail -n 40 $(SIGNOFF_LOGS)/$$part.log; \
	  test "$$(cat $(SIGNOFF_LOGS)/$$part.rc 2>/dev/null)" = 0 || { echo "failed: $$part"; failed=1; }; \
	done; \
	if [ -n "$(RECORD)" ]; then \
	  for config in $(PRODUCT_CONFIGS) $(GRADE_CONFIGS); do \
	    grep -q "^$$config," runs/signoff.csv || { echo "failed: runs/signoff.csv has no row of $$config"; failed=1; }; \
	  done; \
	fi; \
	exit $$failed

# The window's failing case: the product's top before the hold stage, timed
# flat with the window, must miss the top's own hold limit at the fast corner.
WINDOW_TEST := $(BUILD)/window_self_test
window-self-test: $(PART_FINAL)/final.odb $(TOP)/final.odb
	@rm -rf $(WINDOW_TEST)
	@if $(MAKE) --no-print-directory TOP_VIEWS=$(FINAL_VIEWS) TOP_FINAL=$(TOP) REPORTS=$(WINDOW_TEST) $(WINDOW_TEST)/flat_func_fast.txt > $(WINDOW_TEST).log 2>&1; then \
	  echo "failed: the top before the hold stage met the window"; exit 1; fi
	@grep -q "^FAIL top's own hold: [0-9]* paths below" $(WINDOW_TEST)/logs/flat_func_fast.log || { echo "failed: no own hold miss, see $(WINDOW_TEST)/logs"; exit 1; }
	@grep "^FAIL" $(WINDOW_TEST)/logs/flat_func_fast.log
	@echo "window self-test: the top before the hold stage fails the flat timing with the window, as it must"

# The latency from each lane's own pin is judged, not only from the last lane
# of a word. With the limit at 13 cycles, which every last lane meets, the
# runs must fail on a lane's own pin.
lane-latency: $(PART_FINAL)/final.odb $(TOP_FINAL)/final.odb
	python3 tests/lane_latency/run.py --netlist $(TOP_FINAL)/final.v --netlist $(PART_FINAL)/final.v --design $(CHECK_JSON) --liberty $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib --build $(CHECKS)/lane_latency --report $(CHECKS)/lane_latency/report.txt

lane-latency-self-test: $(PART_FINAL)/final.odb $(TOP_FINAL)/final.odb
	@if python3 tests/lane_latency/run.py --netlist $(TOP_FINAL)/final.v --netlist $(PART_FINAL)/final.v --design $(CHECK_JSON) --liberty $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib --build $(CHECKS)/lane_latency_self_test --limit 13 --report $(CHECKS)/lane_latency_self_test/report.txt > /dev/null; then \
	  echo "failed: the lane latency passed at a limit of 13 cycles"; exit 1; fi
	@grep -q "ERROR: .* latency from lane [0-3]'s pin .* over the limit of 13" $(CHECKS)/lane_latency_self_test/report.txt || \
	  { echo "failed: the lane latency failed at 13 cycles, but not on a lane's own pin"; exit 1; }
	@! grep -q "lane latency .* over the limit" $(CHECKS)/lane_latency_self_test/report.txt || \
	  { echo "failed: at 13 cycles the last lane failed too, so the case shows nothing"; exit 1; }
	@echo "lane latency self-test: failed at 13 cycles on a lane's own pin, as it must"

# SURVIVOR PROOFS
# The product's cases and the grade's side by side, two cases at a time each,
# each case on SURVIVOR_THREADS threads. Both run to the end, and the target
# fails if either did.
.PHONY: survivors
SURVIVOR_THREADS ?= 4
survivors:
	@status=0; \
	python3 tools/survivors.py --cases tests/survivors/cases.toml --build $(BUILD)/survivors --report $(BUILD)/survivors/report.txt --jobs 2 --threads $(SURVIVOR_THREADS) > $(BUILD)/survivors.log 2>&1 & product=$$!; \
	python3 tools/survivors.py --cases tests/survivors/cases_g133.toml --build $(BUILD)/survivors_g133 --report $(BUILD)/survivors_g133/report.txt --jobs 2 --threads $(SURVIVOR_THREADS) > $(BUILD)/survivors_g133.log 2>&1 & grade=$$!; \
	wait $$product || status=1; wait $$grade || status=1; \
	echo "[product cases] $(BUILD)/survivors.log"; cat $(BUILD)/survivors.log; \
	echo "[grade cases] $(BUILD)/survivors_g133.log"; cat $(BUILD)/survivors_g133.log; \
	exit $$status

# SPEED GRADE 133 TRIAL
# Both levels of the 133.3 MHz grade through placement on release 1.1's
# floorplan, the partition through its clock tree, and the path groups and
# pictures of each.
.PHONY: trial-g133
trial-g133:
	$(MAKE) --no-print-directory GRADE=g133 place-part cts-part place-top
	$(MAKE) --no-print-directory GRADE=g133 paths-part paths-top
	$(MAKE) --no-print-directory GRADE=g133 REPORT_STAGE=4_cts paths-part
	$(MAKE) --no-print-directory GRADE=g133 RUNS=$(BUILD)/trial_g133 runs-flow

# BOTH CORE PERIODS
# The project's own benches on the RTL of each grade: the product at 8.503 ns
# and the 133.3 MHz grade at 7.5 ns. Each step runs even when an earlier one
# fails, and the target fails if any did.
PERIOD_DESIGNS := 8.503:design.json 7.5:designs/trk_top_g133.json
.PHONY: periods
periods:
	@failed=0; \
	python3 -m unittest discover -s tests/model || failed=1; \
	for entry in $(PERIOD_DESIGNS); do \
	  period=$${entry%%:*}; design=$${entry#*:}; \
	  echo "[unit benches at $$period ns]"; \
	  python3 tests/unit/run.py --period $$period --build $(BUILD)/unit/$$period || failed=1; \
	  echo "[lane latency at $$period ns]"; \
	  python3 tests/lane_latency/run.py --design $$design --build $(BUILD)/lane_latency_rtl/$$period --report $(BUILD)/lane_latency_rtl/$$period/report.txt || failed=1; \
	  echo "[four-state top at $$period ns]"; \
	  python3 tests/four_state/run.py --simulator '$(SIMULATE)' --level top --design $$design || failed=1; \
	done; \
	echo "[deskew case at 7.5 ns]"; \
	python3 tests/grade_values/run.py --build $(BUILD)/grade_values || failed=1; \
	exit $$failed
