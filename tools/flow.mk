# SETTINGS
THREADS ?= 8
BUILD ?= build
RUNS ?= runs/flow
RUNS_LAYOUT ?= runs/layout
PART_SDC ?= constraints/trk_part.func.sdc
TOP_SDC ?= constraints/trk_top.func.sdc

# SPEED GRADE
# GRADE=g133 builds the 133.3 MHz grade from its own design descriptions into
# folders of its own. Every tool gets GRADE, from which the constraints take
# the core period. The top of either product reads the clock pin window from
# its first stage on.
GRADE ?=
grade_suffix := $(if $(GRADE),_$(GRADE))
PART_JSON ?= designs/trk_part$(grade_suffix).json
TOP_JSON ?= $(if $(GRADE),designs/trk_top$(grade_suffix).json,design.json)
FLOW_WINDOW := constraints/trk_top.window.sdc
# Timing sessions and scripts outside the flow read GRADE too. The grade's own
# checks and hand-off go under build/GRADE, the product's stay in build.
export GRADE
CHECKS := $(BUILD)$(if $(GRADE),/$(GRADE))

PART_MACROS := RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist
TOP_MACROS := RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist

PART := $(BUILD)/trk_part$(grade_suffix)
TOP := $(BUILD)/trk_top$(grade_suffix)
VIEWS := $(PART)/abstract

GATESYN := env GRADE=$(GRADE) gatesyn
LAYPNR := env GRADE=$(GRADE) laypnr -exit -no_splash -threads $(THREADS)
EQCHECK := eqcheck
OPENROAD := openroad -no_init -exit

sources = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))
defines = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1])).get("defines", [])))' $(1))

FLOW_SCRIPTS := flow/setup.tcl flow/layout.tcl flow/tracks.tcl flow/pins.tcl flow/macros.tcl
FLOORPLAN_SCRIPTS = $(FLOW_SCRIPTS) flow/floorplan.tcl flow/scan_swap.tcl flow/clocks.tcl flow/$(1).tcl flow/$(1).floorplan.tcl flow/$(1).regions.tcl flow/$(1).pdn.tcl
PLACE_SCRIPTS = $(FLOW_SCRIPTS) flow/place.tcl flow/scan_stitch.tcl flow/clocks.tcl flow/report.tcl flow/$(1).tcl

.PHONY: synth-part floorplan-part place-part abstract-part synth-top floorplan-top place-top
.PHONY: runs-flow ci-flow equiv-part FORCE
.DELETE_ON_ERROR:

# CONTENT DIGESTS
# A stage's digest file changes only when the content of its inputs or its
# settings change, so a stage reruns on content and never on dates alone.
define digest
@mkdir -p $(dir $@)
@{ sha256sum $(1) && echo '$(2)'; } > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Runs one stage's tool and shows the end of its log when it fails.
define run_logged
@mkdir -p $(dir $(2))
@echo "[$(notdir $(basename $(2)))] $(1)"
@$(1) > $(2) 2>&1 || { tail -n 40 $(2); echo "failed: see $(2)"; exit 1; }
endef

# PARTITION
synth-part: $(PART)/synth.v
	@cat $(PART)/synth.counts

$(PART)/synth.digest: FORCE
	$(call digest,$(PART_JSON) $(call sources,$(PART_JSON)) $(PART_SDC) tools/synth.tcl,$(PART_MACROS))

$(PART)/synth.v: $(PART)/synth.digest
	@printf '%s\n' $(call sources,$(PART_JSON)) > $(PART)/synth.files
	$(call run_logged,env TOP=trk_part SOURCES=$(PART)/synth.files DEFINES="$(call defines,$(PART_JSON))" BLACKBOXES= SDC=$(PART_SDC) MACROS="$(PART_MACROS)" OUT_DIR=$(PART) THREADS=$(THREADS) $(GATESYN) tools/synth.tcl,$(PART)/logs/1_synth.log)

floorplan-part: $(PART)/2_floorplan.odb

$(PART)/2_floorplan.digest: $(PART)/synth.v FORCE
	$(call digest,$(PART)/synth.v $(call FLOORPLAN_SCRIPTS,trk_part),$(PART_MACROS))

$(PART)/2_floorplan.odb: $(PART)/2_floorplan.digest
	$(call run_logged,env LEVEL=trk_part STAGE_DIR=$(PART) MACROS="$(PART_MACROS)" BLOCKS= $(LAYPNR) flow/floorplan.tcl,$(PART)/logs/2_floorplan.log)

place-part: $(PART)/3_place.odb
	@cat $(PART)/3_place.report.txt

$(PART)/3_place.digest: $(PART)/2_floorplan.odb FORCE
	$(call digest,$(PART)/2_floorplan.odb $(PART)/synchronizers.txt $(PART_SDC) $(call PLACE_SCRIPTS,trk_part),$(PART_MACROS))

$(PART)/3_place.odb: $(PART)/3_place.digest
	$(call run_logged,env LEVEL=trk_part STAGE_DIR=$(PART) SDC=$(PART_SDC) MACROS="$(PART_MACROS)" BLOCKS= $(LAYPNR) flow/place.tcl,$(PART)/logs/3_place.log)

# Each corner's view is written in a session of its own, the LEF with the slow one.
VIEW_CORNERS := slow typ fast
.NOTPARALLEL: abstract-part

abstract-part: $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/trk_part_$(corner).lib)

$(VIEWS)/views.digest: $(PART)/3_place.odb FORCE
	$(call digest,$(PART)/3_place.odb $(PART_SDC) $(FLOW_SCRIPTS) flow/abstract.tcl,$(PART_MACROS))

$(VIEWS)/trk_part_%.lib: $(VIEWS)/views.digest
	$(call run_logged,env LEVEL=trk_part STAGE_DIR=$(PART) CORNER=$* SDC=$(PART_SDC) MACROS="$(PART_MACROS)" BLOCKS= $(LAYPNR) flow/abstract.tcl,$(PART)/logs/4_abstract_$*.log)

$(VIEWS)/trk_part.lef: $(VIEWS)/trk_part_slow.lib

# TOP
synth-top: $(TOP)/synth.v
	@cat $(TOP)/synth.counts

$(TOP)/synth.digest: FORCE
	$(call digest,$(TOP_JSON) $(call sources,$(TOP_JSON)) $(TOP_SDC) $(FLOW_WINDOW) tools/synth.tcl,$(TOP_MACROS) trk_part)

$(TOP)/synth.v: $(TOP)/synth.digest
	@printf '%s\n' $(call sources,$(TOP_JSON)) > $(TOP)/synth.files
	$(call run_logged,env TOP=trk_top SOURCES=$(TOP)/synth.files DEFINES="$(call defines,$(TOP_JSON))" BLACKBOXES=trk_part SDC=$(TOP_SDC) WINDOW_SDC="$(FLOW_WINDOW)" MACROS="$(TOP_MACROS)" OUT_DIR=$(TOP) THREADS=$(THREADS) $(GATESYN) tools/synth.tcl,$(TOP)/logs/1_synth.log)

# The top's clock tree and routing run on the routed partition's views. With
# one of their goals, or a goal that reads the routed top, on the command line
# the top's floorplan and placement read those views too; otherwise the placed
# views, as in CI.
FINAL_VIEWS := $(PART)/views
# The routed partition that the own checks and the hand-off read: the
# product's with its spare groups, the grade's as routed.
PART_FINAL ?= $(if $(GRADE),$(PART),$(BUILD)/trk_part_eco2)
PART_FINAL_VIEWS ?= $(PART_FINAL)/views
# The design description whose RTL and bench the own checks' simulations
# read. TOP_JSON itself stays the build's.
CHECK_JSON ?= $(TOP_JSON)
TOP_LAYOUT_GOALS := cts-top global-route-top route-top final-top gds-top layout-top flat-top runs-layout \
	signoff reports reports-gray reports-flat reports-clock-tree reports-floorplan reports-ir lane-latency \
	reports-paths deskew-netlist handoff handoff-% eco1 final-eco1 gds-eco1 flat-eco1 layout-eco1 scan-shift four-state lane-latency-self-test window-self-test reports-eco1 eco2 eco2-top spares-check
ifneq ($(filter $(TOP_LAYOUT_GOALS) $(BUILD)/reports/%,$(MAKECMDGOALS)),)
TOP_VIEWS ?= $(FINAL_VIEWS)
endif
TOP_VIEWS ?= $(VIEWS)

TOP_ENV = LEVEL=trk_top STAGE_DIR=$(TOP) SDC=$(TOP_SDC) WINDOW_SDC="$(FLOW_WINDOW)" MACROS="$(TOP_MACROS)" BLOCKS=trk_part BLOCK_DIR=$(TOP_VIEWS)

floorplan-top: $(TOP)/2_floorplan.odb

$(TOP)/2_floorplan.digest: $(TOP)/synth.v $(foreach corner,$(VIEW_CORNERS),$(TOP_VIEWS)/trk_part_$(corner).lib) FORCE
	$(call digest,$(TOP)/synth.v $(TOP_VIEWS)/trk_part.lef $(TOP_VIEWS)/trk_part_slow.lib $(call FLOORPLAN_SCRIPTS,trk_top),$(TOP_MACROS))

$(TOP)/2_floorplan.odb: $(TOP)/2_floorplan.digest
	$(call run_logged,env $(TOP_ENV) $(LAYPNR) flow/floorplan.tcl,$(TOP)/logs/2_floorplan.log)

place-top: $(TOP)/3_place.odb
	@cat $(TOP)/3_place.report.txt

$(TOP)/3_place.digest: $(TOP)/2_floorplan.odb FORCE
	$(call digest,$(TOP)/2_floorplan.odb $(TOP)/synchronizers.txt $(TOP_SDC) $(FLOW_WINDOW) $(TOP_VIEWS)/trk_part_slow.lib $(call PLACE_SCRIPTS,trk_top),$(TOP_MACROS))

$(TOP)/3_place.odb: $(TOP)/3_place.digest
	$(call run_logged,env $(TOP_ENV) $(LAYPNR) flow/place.tcl,$(TOP)/logs/3_place.log)

# LAYOUT
# Clock trees, global route, detailed route, final checks, GDS and, for the
# partition, the routed views. Every stage times and repairs the slow and fast
# corners together; the views take one corner a session.
PART_ENV = LEVEL=trk_part STAGE_DIR=$(PART) SDC=$(PART_SDC) MACROS="$(PART_MACROS)" BLOCKS=

# Without a skew bound laypnr's tree builder spends skew on timing.
CTS_ARGS := -max_skew 0.3
LAYOUT_SCRIPTS = $(FLOW_SCRIPTS) flow/$(1).tcl flow/stage_report.tcl flow/arrivals.tcl
KIT := $(PDK_ROOT)/ihp-sg13g2
EXTRACTION_RULES := $(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
GDS_MAP := $(KIT)/libs.tech/klayout/tech/sg13g2.map
CELL_LEFS := $(KIT)/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef $(KIT)/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef
CELL_GDS := $(KIT)/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds
macro_lefs = $(foreach macro,$(1),$(KIT)/libs.ref/sg13g2_sram/lef/$(macro).lef)
macro_gds = $(foreach macro,$(1),$(KIT)/libs.ref/sg13g2_sram/gds/$(macro).gds)

.PHONY: cts-part global-route-part route-part final-part gds-part views-part layout-part
.PHONY: cts-top global-route-top route-top final-top gds-top layout-top flat-top runs-layout

cts-part: $(PART)/4_cts.odb
	@cat $(PART)/4_cts.report.txt

$(PART)/4_cts.digest: $(PART)/3_place.odb FORCE
	$(call digest,$(PART)/3_place.odb $(PART_SDC) $(call LAYOUT_SCRIPTS,trk_part) flow/cts.tcl,$(PART_MACROS) $(CTS_ARGS))

$(PART)/4_cts.odb: $(PART)/4_cts.digest
	$(call run_logged,env $(PART_ENV) CORNERS="slow fast" CTS_ARGS="$(CTS_ARGS)" $(LAYPNR) flow/cts.tcl,$(PART)/logs/4_cts.log)

global-route-part: $(PART)/5_grt.odb
	@cat $(PART)/5_grt.report.txt

$(PART)/5_grt.digest: $(PART)/4_cts.odb FORCE
	$(call digest,$(PART)/4_cts.odb $(PART_SDC) $(call LAYOUT_SCRIPTS,trk_part) flow/global_route.tcl flow/edge_diodes.tcl,$(PART_MACROS))

$(PART)/5_grt.odb: $(PART)/5_grt.digest
	$(call run_logged,env $(PART_ENV) CORNERS="slow fast" $(LAYPNR) flow/global_route.tcl,$(PART)/logs/5_grt.log)

route-part: $(PART)/6_route.odb
	@cat $(PART)/6_route.report.txt

$(PART)/6_route.digest: $(PART)/5_grt.odb FORCE
	$(call digest,$(PART)/5_grt.odb $(PART_SDC) $(call LAYOUT_SCRIPTS,trk_part) flow/detail_route.tcl,$(PART_MACROS))

$(PART)/6_route.odb: $(PART)/6_route.digest
	$(call run_logged,env $(PART_ENV) CORNERS="slow fast" $(LAYPNR) flow/detail_route.tcl,$(PART)/logs/6_route.log)

final-part: $(PART)/final.odb
	@cat $(PART)/final.report.txt

$(PART)/final.digest: $(PART)/6_route.odb FORCE
	$(call digest,$(PART)/6_route.odb $(PART_SDC) $(EXTRACTION_RULES) $(call LAYOUT_SCRIPTS,trk_part) flow/final.tcl,$(PART_MACROS))

$(PART)/final.odb: $(PART)/final.digest
	$(call run_logged,env $(PART_ENV) CORNERS="slow fast" $(LAYPNR) flow/final.tcl,$(PART)/logs/7_final.log)

gds-part: $(PART)/final.gds

PART_GDS_INPUTS = --lef $(CELL_LEFS) $(call macro_lefs,$(PART_MACROS)) --gds $(CELL_GDS) $(call macro_gds,$(PART_MACROS))

$(PART)/gds.digest: $(PART)/final.odb FORCE
	$(call digest,$(PART)/final.def flow/gds.py $(GDS_MAP) $(filter-out --%,$(PART_GDS_INPUTS)),$(PART_MACROS))

$(PART)/final.gds: $(PART)/gds.digest
	$(call run_logged,python3 flow/gds.py --def $(PART)/final.def --map $(GDS_MAP) $(PART_GDS_INPUTS) --out $@,$(PART)/logs/8_gds.log)
	@tail -n 1 $(PART)/logs/8_gds.log

views-part: $(foreach corner,$(VIEW_CORNERS),$(FINAL_VIEWS)/trk_part_$(corner).lib)

# One corner a session, as for the placed views.
.NOTPARALLEL: views-part

$(FINAL_VIEWS)/views.digest: $(PART)/final.odb FORCE
	$(call digest,$(PART)/final.odb $(PART)/final.spef $(PART_SDC) $(FLOW_SCRIPTS) flow/abstract.tcl,$(PART_MACROS))

$(FINAL_VIEWS)/trk_part_%.lib: $(FINAL_VIEWS)/views.digest
	$(call run_logged,env $(PART_ENV) CORNER=$* SOURCE_STAGE=final VIEW_DIR=$(FINAL_VIEWS) $(LAYPNR) flow/abstract.tcl,$(PART)/logs/9_views_$*.log)

$(FINAL_VIEWS)/trk_part.lef: $(FINAL_VIEWS)/trk_part_slow.lib

layout-part: gds-part views-part

cts-top: $(TOP)/4_cts.odb
	@cat $(TOP)/4_cts.report.txt

$(TOP)/4_cts.digest: $(TOP)/3_place.odb FORCE
	$(call digest,$(TOP)/3_place.odb $(TOP_SDC) $(FLOW_WINDOW) $(foreach corner,$(VIEW_CORNERS),$(TOP_VIEWS)/trk_part_$(corner).lib) $(call LAYOUT_SCRIPTS,trk_top) flow/cts.tcl,$(TOP_MACROS) $(CTS_ARGS))

$(TOP)/4_cts.odb: $(TOP)/4_cts.digest
	$(call run_logged,env $(TOP_ENV) CORNERS="slow fast" CTS_ARGS="$(CTS_ARGS)" $(LAYPNR) flow/cts.tcl,$(TOP)/logs/4_cts.log)

global-route-top: $(TOP)/5_grt.odb
	@cat $(TOP)/5_grt.report.txt

$(TOP)/5_grt.digest: $(TOP)/4_cts.odb FORCE
	$(call digest,$(TOP)/4_cts.odb $(TOP_SDC) $(FLOW_WINDOW) $(call LAYOUT_SCRIPTS,trk_top) flow/global_route.tcl flow/edge_diodes.tcl,$(TOP_MACROS))

$(TOP)/5_grt.odb: $(TOP)/5_grt.digest
	$(call run_logged,env $(TOP_ENV) CORNERS="slow fast" $(LAYPNR) flow/global_route.tcl,$(TOP)/logs/5_grt.log)

route-top: $(TOP)/6_route.odb
	@cat $(TOP)/6_route.report.txt

$(TOP)/6_route.digest: $(TOP)/5_grt.odb FORCE
	$(call digest,$(TOP)/5_grt.odb $(TOP_SDC) $(FLOW_WINDOW) $(call LAYOUT_SCRIPTS,trk_top) flow/detail_route.tcl,$(TOP_MACROS))

$(TOP)/6_route.odb: $(TOP)/6_route.digest
	$(call run_logged,env $(TOP_ENV) CORNERS="slow fast" $(LAYPNR) flow/detail_route.tcl,$(TOP)/logs/6_route.log)

final-top: $(TOP)/final.odb
	@cat $(TOP)/final.report.txt

$(TOP)/final.digest: $(TOP)/6_route.odb FORCE
	$(call digest,$(TOP)/6_route.odb $(TOP_SDC) $(FLOW_WINDOW) $(EXTRACTION_RULES) $(call LAYOUT_SCRIPTS,trk_top) flow/final.tcl,$(TOP_MACROS))

$(TOP)/final.odb: $(TOP)/final.digest
	$(call run_logged,env $(TOP_ENV) CORNERS="slow fast" $(LAYPNR) flow/final.tcl,$(TOP)/logs/7_final.log)

gds-top: $(TOP)/final.gds

# The partitions come from their own GDS, which holds its cells and SRAMs.
TOP_GDS_INPUTS = --lef $(CELL_LEFS) $(call macro_lefs,$(TOP_MACROS)) $(TOP_VIEWS)/trk_part.lef --gds $(CELL_GDS) $(call macro_gds,$(TOP_MACROS)) $(PART)/final.gds

$(TOP)/gds.digest: $(TOP)/final.odb $(PART)/final.gds FORCE
	$(call digest,$(TOP)/final.def flow/gds.py $(GDS_MAP) $(filter-out --%,$(TOP_GDS_INPUTS)),$(TOP_MACROS))

$(TOP)/final.gds: $(TOP)/gds.digest
	$(call run_logged,python3 flow/gds.py --def $(TOP)/final.def --map $(GDS_MAP) $(TOP_GDS_INPUTS) --out $@,$(TOP)/logs/8_gds.log)
	@tail -n 1 $(TOP)/logs/8_gds.log

layout-top: gds-top flat-top

# Clock arrivals at the registers of both levels, from both netlists and their
# extracted wires.
flat-top: $(TOP)/flat.report.txt
	@cat $<

$(TOP)/flat.digest: $(TOP)/final.odb $(PART)/final.odb FORCE
	$(call digest,$(TOP)/final.v $(TOP)/final.spef $(FINAL_VIEWS)/trk_part.v $(PART)/final.spef $(TOP_SDC) $(FLOW_WINDOW) $(FLOW_SCRIPTS) flow/trk_top.tcl flow/arrivals.tcl flow/flat.tcl,$(TOP_MACROS) $(PART_MACROS))

$(TOP)/flat.report.txt: $(TOP)/flat.digest $(FINAL_VIEWS)/trk_part_slow.lib
	$(call run_logged,env LEVEL=trk_top STAGE_DIR=$(TOP) SDC=$(TOP_SDC) WINDOW_SDC="$(FLOW_WINDOW)" MACROS="$(TOP_MACROS) $(filter-out $(TOP_MACROS),$(PART_MACROS))" BLOCKS= CORNERS="slow fast" PART_NETLIST=$(FINAL_VIEWS)/trk_part.v PART_SPEF=$(PART)/final.spef $(LAYPNR) flow/flat.tcl,$(TOP)/logs/10_flat.log)

# RUNS
runs-flow: $(RUNS)/trk_part.place.png $(RUNS)/trk_top.place.png $(RUNS)/trk_part.txt $(RUNS)/trk_top.txt

$(RUNS)/trk_part.txt: $(PART)/3_place.odb
	@mkdir -p $(RUNS)
	@cat $(PART)/synth.counts $(PART)/3_place.report.txt > $@

$(RUNS)/trk_top.txt: $(TOP)/3_place.odb
	@mkdir -p $(RUNS)
	@cat $(TOP)/synth.counts $(TOP)/3_place.report.txt > $@

# The picture tool only warns when it cannot write the file.
$(RUNS)/trk_part.place.png: $(PART)/3_place.odb scripts/pictures/layout.tcl
	@mkdir -p $(RUNS)
	$(call run_logged,env QT_QPA_PLATFORM=offscreen MACROS="$(PART_MACROS)" BLOCK_LEFS= DEF=$(PART)/3_place.def IMAGE=$@ WIDTH=1600 $(OPENROAD) scripts/pictures/layout.tcl,$(PART)/logs/picture.log)
	@test -s $@ || { echo "failed: no picture $@"; exit 1; }

$(RUNS)/trk_top.place.png: $(TOP)/3_place.odb scripts/pictures/layout.tcl
	@mkdir -p $(RUNS)
	$(call run_logged,env QT_QPA_PLATFORM=offscreen MACROS="$(TOP_MACROS)" BLOCK_LEFS=$(TOP_VIEWS)/trk_part.lef DEF=$(TOP)/3_place.def IMAGE=$@ WIDTH=1600 $(OPENROAD) scripts/pictures/layout.tcl,$(TOP)/logs/picture.log)
	@test -s $@ || { echo "failed: no picture $@"; exit 1; }

# Routed pictures of the levels that sign-off reads: the product's after the
# spare stage, the grade's partition as routed and its top after the hold
# stage. The top's partitions are drawn as their abstracts.
PICTURE_PART := $(if $(GRADE),$(PART),$(BUILD)/trk_part_eco2)
PICTURE_TOP := $(if $(GRADE),$(BUILD)/trk_top$(grade_suffix)_eco1,$(BUILD)/trk_top_eco2)
runs-layout: $(RUNS_LAYOUT)/trk_part.route.png $(RUNS_LAYOUT)/trk_top.route.png $(RUNS_LAYOUT)/trk_top.small.png

$(RUNS_LAYOUT)/trk_part.route.png: $(PICTURE_PART)/final.odb scripts/pictures/layout.tcl
	@mkdir -p $(RUNS_LAYOUT)
	$(call run_logged,env QT_QPA_PLATFORM=offscreen MACROS="$(PART_MACROS)" BLOCK_LEFS= DEF=$(PICTURE_PART)/final.def IMAGE=$@ WIDTH=1600 $(OPENROAD) scripts/pictures/layout.tcl,$(PICTURE_PART)/logs/picture_route.log)
	@test -s $@ || { echo "failed: no picture $@"; exit 1; }

$(RUNS_LAYOUT)/trk_top.%.png: $(PICTURE_TOP)/final.odb scripts/pictures/layout.tcl
	@mkdir -p $(RUNS_LAYOUT)
	$(call run_logged,env QT_QPA_PLATFORM=offscreen MACROS="$(TOP_MACROS)" BLOCK_LEFS=$(PICTURE_PART)/views/trk_part.lef DEF=$(PICTURE_TOP)/final.def IMAGE=$@ WIDTH=$(if $(filter small,$*),400,1600) $(OPENROAD) scripts/pictures/layout.tcl,$(PICTURE_TOP)/logs/picture_$*.log)
	@test -s $@ || { echo "failed: no picture $@"; exit 1; }

# CI
# Synthesis, floorplan and global placement of the partition, then the checks.
# Besides the checks' own failures, a constraint that matches nothing fails it:
# the timer only warns of those.
ci-flow: $(PART)/checks.log
	@echo "early DEF: $(PART)/3_place.def"

$(PART)/checks.digest: $(PART)/3_place.odb FORCE
	$(call digest,$(PART)/3_place.odb $(PART_SDC) $(FLOW_SCRIPTS) flow/checks.tcl flow/scan_trace.tcl,$(PART_MACROS))

$(PART)/checks.log: $(PART)/checks.digest
	$(call run_logged,env LEVEL=trk_part STAGE_DIR=$(PART) SDC=$(PART_SDC) MACROS="$(PART_MACROS)" BLOCKS= $(LAYPNR) flow/checks.tcl,$(PART)/logs/5_checks.log)
	@if grep -E '\] .* not found\.$$|does nothing: one of its lists is empty' $(PART)/logs/5_checks.log; then \
	  echo "failed: constraints that match nothing, see $(PART)/logs/5_checks.log"; exit 1; fi
	@cp $(PART)/logs/5_checks.log $@

# EQUIVALENCE
# The placed partition against its RTL, with scan held off and the scan
# outputs taken off both sides. The checker refuses paths through links and
# inputs in its own folder, so it runs in the real folder with inputs below it.
EQ = $(realpath $(PART))/eqcheck
KIT_LIBS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach macro,$(PART_MACROS),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)

equiv-part: $(PART)/3_place.odb tools/trk_part.eqcheck.yaml tools/remove_ports.py
	@rm -rf $(EQ) && mkdir -p $(EQ)/in
	@cp $(KIT_LIBS) $(EQ)/in/
	@cp -r $(realpath $(PART))/stages $(EQ)/in/stages
	@cp tools/trk_part.eqcheck.yaml $(EQ)/job.yaml
	@python3 tools/remove_ports.py $(PART)/3_place.v $(EQ)/in/net.v scan_out
	$(call run_logged,$(GATESYN) ref --top trk_part $(foreach lib,$(KIT_LIBS),--lib $(lib)) --remove-port scan_out --findings $(EQ)/in/ref.findings -o $(EQ)/in/ref.v $(foreach define,$(call defines,$(PART_JSON)),-D $(define)) $(call sources,$(PART_JSON)),$(PART)/logs/6_reference.log)
	$(call run_logged,(cd $(EQ) && $(EQCHECK) --config job.yaml),$(PART)/logs/6_eqcheck.log)
	@tail -n 3 $(PART)/logs/6_eqcheck.log

# PATH GROUPS
# Named groups of paths of a level at one stage (REPORT_STAGE: 3_place, 4_cts
# or final, the last on its extraction and, for the top, after the ECO), slow
# corner: worst paths, east ports, the history SRAM's read, the deskew
# arithmetic and the paths between core_clk and axi_clk.
REPORT_STAGE ?= 3_place
.PHONY: paths-part paths-top

paths-part: $(PART)/$(REPORT_STAGE).odb
	$(call run_logged,env $(PART_ENV) REPORT_STAGE=$(REPORT_STAGE) REPORT=$(PART)/$(REPORT_STAGE).paths.txt $(LAYPNR) flow/path_groups.tcl,$(PART)/logs/paths_$(REPORT_STAGE).log)
	@cat $(PART)/$(REPORT_STAGE).paths.txt

# TOP_FINAL comes with the ECO's settings, so the prerequisite is expanded late.
PATHS_TOP = $(if $(filter final,$(REPORT_STAGE)),$(TOP_FINAL),$(TOP))
.SECONDEXPANSION:

paths-top: $$(PATHS_TOP)/$(REPORT_STAGE).odb
	$(call run_logged,env $(TOP_ENV) STAGE_DIR=$(PATHS_TOP) REPORT_STAGE=$(REPORT_STAGE) REPORT=$(PATHS_TOP)/$(REPORT_STAGE).paths.txt $(LAYPNR) flow/path_groups.tcl,$(PATHS_TOP)/logs/paths_$(REPORT_STAGE).log)
	@cat $(PATHS_TOP)/$(REPORT_STAGE).paths.txt
