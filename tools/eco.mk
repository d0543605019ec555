# ECO 1: HOLD STAGE
# Hold repair on a routed top against the window between the two synchronous
# clock pins: delay cells before the capturing pins, every other cell locked,
# only the changed nets rerouted. The stage reads the routed top and writes the
# new one into its own folder; the final stage, the GDS and the clock arrivals
# are those of the top, run on that folder. Both products' tops take it.
ECO := $(BUILD)/trk_top$(grade_suffix)_eco1
ECO_WINDOW := constraints/trk_top.window.sdc
# Hold slack to leave at the fast corner on the start's extraction: the 0.1 ns
# target, plus the 0.03 ns by which the hand-off's corner parasitics read hold
# below the flat timing, plus 0.02 ns for the new wires.
ECO_HOLD_TARGET := 0.15
# Setup slack that a delay cell must leave at the slow corner.
ECO_SETUP_KEEP := 0.5
ECO_ENV = LEVEL=trk_top STAGE_DIR=$(ECO) SDC=$(TOP_SDC) WINDOW_SDC="$(FLOW_WINDOW)" MACROS="$(TOP_MACROS)" BLOCKS=trk_part BLOCK_DIR=$(FINAL_VIEWS)

.PHONY: eco1 final-eco1 gds-eco1 flat-eco1 layout-eco1

eco1: $(ECO)/6_route.odb
	@grep -v '^  ' $(ECO)/eco1.report.txt

$(ECO)/6_route.digest: $(TOP)/final.odb FORCE
	$(call digest,$(TOP)/final.odb $(TOP)/final.spef $(foreach corner,$(VIEW_CORNERS),$(FINAL_VIEWS)/trk_part_$(corner).lib) $(FINAL_VIEWS)/trk_part.lef $(TOP_SDC) $(ECO_WINDOW) $(FLOW_SCRIPTS) flow/trk_top.tcl flow/eco1.tcl,$(TOP_MACROS) $(ECO_HOLD_TARGET) $(ECO_SETUP_KEEP))

$(ECO)/6_route.odb: $(ECO)/6_route.digest
	$(call run_logged,env $(ECO_ENV) CORNERS="slow fast" START_DIR=$(TOP) WINDOW_SDC="$(ECO_WINDOW)" HOLD_TARGET=$(ECO_HOLD_TARGET) SETUP_KEEP=$(ECO_SETUP_KEEP) $(LAYPNR) flow/eco1.tcl,$(ECO)/logs/6_eco1.log)

final-eco1: $(ECO)/final.odb
	@cat $(ECO)/final.report.txt

$(ECO)/final.digest: $(ECO)/6_route.odb FORCE
	$(call digest,$(ECO)/6_route.odb $(TOP_SDC) $(EXTRACTION_RULES) $(call LAYOUT_SCRIPTS,trk_top) flow/final.tcl,$(TOP_MACROS))

$(ECO)/final.odb: $(ECO)/final.digest
	$(call run_logged,env $(ECO_ENV) CORNERS="slow fast" $(LAYPNR) flow/final.tcl,$(ECO)/logs/7_final.log)

gds-eco1: $(ECO)/final.gds

ECO_GDS_INPUTS = --lef $(CELL_LEFS) $(call macro_lefs,$(TOP_MACROS)) $(FINAL_VIEWS)/trk_part.lef --gds $(CELL_GDS) $(call macro_gds,$(TOP_MACROS)) $(PART)/final.gds

$(ECO)/gds.digest: $(ECO)/final.odb $(PART)/final.gds FORCE
	$(call digest,$(ECO)/final.def flow/gds.py $(GDS_MAP) $(filter-out --%,$(ECO_GDS_INPUTS)),$(TOP_MACROS))

$(ECO)/final.gds: $(ECO)/gds.digest
	$(call run_logged,python3 flow/gds.py --def $(ECO)/final.def --map $(GDS_MAP) $(ECO_GDS_INPUTS) --out $@,$(ECO)/logs/8_gds.log)
	@tail -n 1 $(ECO)/logs/8_gds.log

flat-eco1: $(ECO)/flat.report.txt
	@cat $<

$(ECO)/flat.digest: $(ECO)/final.odb $(PART)/final.odb FORCE
	$(call digest,$(ECO)/final.v $(ECO)/final.spef $(FINAL_VIEWS)/trk_part.v $(PART)/final.spef $(TOP_SDC) $(FLOW_SCRIPTS) flow/trk_top.tcl flow/arrivals.tcl flow/flat.tcl,$(TOP_MACROS) $(PART_MACROS))

$(ECO)/flat.report.txt: $(ECO)/flat.digest $(FINAL_VIEWS)/trk_part_slow.lib
	$(call run_logged,env $(ECO_ENV) CORNERS="slow fast" MACROS="$(TOP_MACROS) $(filter-out $(TOP_MACROS),$(PART_MACROS))" BLOCKS= PART_NETLIST=$(FINAL_VIEWS)/trk_part.v PART_SPEF=$(PART)/final.spef $(LAYPNR) flow/flat.tcl,$(ECO)/logs/10_flat.log)

layout-eco1: gds-eco1 flat-eco1

# The routed top that the project's own checks and the hand-off judge, and the
# constraints read after the top's own there: the product's top after the hold
# stage and the spare groups, the grade's after its hold stage, both with the
# clock pin window. TOP_FINAL=$(TOP) judges the top before the hold stage.
TOP_FINAL ?= $(if $(GRADE),$(ECO),$(BUILD)/trk_top_eco2)
TOP_WINDOW ?= $(ECO_WINDOW)

# ECO 2: SPARE STAGE
# Spare groups on the product's routed partition and on its top after ECO 1:
# fillers give way to the groups, every start cell stays locked and only the
# tie nets are routed, on Metal1 and Metal2. The top's ECO 2 takes the new
# partition's routed views and GDS.
PART_ECO2 := $(BUILD)/trk_part_eco2
TOP_ECO2 := $(BUILD)/trk_top_eco2
PART_ECO2_VIEWS := $(PART_ECO2)/views
PART_ECO2_ENV = LEVEL=trk_part STAGE_DIR=$(PART_ECO2) SDC=$(PART_SDC) MACROS="$(PART_MACROS)" BLOCKS=
TOP_ECO2_ENV = LEVEL=trk_top STAGE_DIR=$(TOP_ECO2) SDC=$(TOP_SDC) WINDOW_SDC="$(ECO_WINDOW)" MACROS="$(TOP_MACROS)" BLOCKS=trk_part BLOCK_DIR=$(PART_ECO2_VIEWS)

.PHONY: eco2 eco2-part eco2-top

eco2: eco2-part eco2-top

eco2-part: $(PART_ECO2)/final.gds $(foreach corner,$(VIEW_CORNERS),$(PART_ECO2_VIEWS)/trk_part_$(corner).lib)
	@cat $(PART_ECO2)/6_route.report.txt

eco2-top: $(TOP_ECO2)/final.gds $(TOP_ECO2)/flat.report.txt
	@cat $(TOP_ECO2)/6_route.report.txt

# The tie nets are routed in a scratch session from the DEF in which every
# other net is held as special wiring, and spliced back (held_route).
HELD_ROUTE_SCRIPTS := scripts/def_hold.py flow/hold_route.tcl flow/eco_wires.tcl
TECH_LEF := $(KIT)/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef

# $(1) stage folder, $(2) its environment, $(3) the edit's name, $(4) layers,
# $(5) the edited DEF whose listed nets are routed
define held_route
$(call run_logged,python3 scripts/def_hold.py scratch --def $(5) --joints $(5).joints --start $(6) --nets $(1)/6_$(3).nets --lef $(CELL_LEFS) --out $(1)/6_$(3)_scratch.def,$(1)/logs/6_$(3)_scratch.log)
$(call run_logged,env $(2) SCRATCH_DEF=$(1)/6_$(3)_scratch.def ROUTE_LAYERS=$(4) ROUTED_DEF=$(1)/6_$(3)_routed.def $(LAYPNR) flow/hold_route.tcl,$(1)/logs/6_$(3)_route.log)
$(call run_logged,python3 scripts/def_hold.py splice --def $(5) --routed $(1)/6_$(3)_routed.def --nets $(1)/6_$(3).nets --require-routed --out $(1)/6_$(3)_spliced.def,$(1)/logs/6_$(3)_splice.log)
endef

$(PART_ECO2)/6_route.digest: $(PART)/final.odb FORCE
	$(call digest,$(PART)/final.odb $(PART_SDC) $(FLOW_SCRIPTS) flow/trk_part.tcl flow/eco2.tcl flow/trk_part.spares.tcl scripts/def_hold.py,$(PART_MACROS))

$(PART_ECO2)/6_route.odb: $(PART_ECO2)/6_route.digest
	$(call run_logged,python3 scripts/def_hold.py covered --def $(PART)/final.def --lef $(CELL_LEFS) --layer Metal1 --out $(PART_ECO2)/6_eco2.covered,$(PART_ECO2)/logs/6_eco2_covered.log)
	$(call run_logged,env $(PART_ECO2_ENV) CORNERS="slow fast" START_DIR=$(PART) SPARES=flow/trk_part.spares.tcl COVERED_FILLERS=$(PART_ECO2)/6_eco2.covered $(LAYPNR) flow/eco2.tcl,$(PART_ECO2)/logs/6_eco2.log)

$(PART_ECO2)/final.digest: $(PART_ECO2)/6_route.odb FORCE
	$(call digest,$(PART_ECO2)/6_route.odb $(PART_SDC) $(EXTRACTION_RULES) $(call LAYOUT_SCRIPTS,trk_part) flow/final.tcl,$(PART_MACROS))

$(PART_ECO2)/final.odb: $(PART_ECO2)/final.digest
	$(call run_logged,env $(PART_ECO2_ENV) CORNERS="slow fast" $(LAYPNR) flow/final.tcl,$(PART_ECO2)/logs/7_final.log)

$(PART_ECO2)/gds.digest: $(PART_ECO2)/final.odb FORCE
	$(call digest,$(PART_ECO2)/final.def flow/gds.py $(GDS_MAP) $(filter-out --%,$(PART_GDS_INPUTS)),$(PART_MACROS))

$(PART_ECO2)/final.gds: $(PART_ECO2)/gds.digest
	$(call run_logged,python3 flow/gds.py --def $(PART_ECO2)/final.def --map $(GDS_MAP) $(PART_GDS_INPUTS) --out $@,$(PART_ECO2)/logs/8_gds.log)
	@tail -n 1 $(PART_ECO2)/logs/8_gds.log

$(PART_ECO2_VIEWS)/views.digest: $(PART_ECO2)/final.odb FORCE
	$(call digest,$(PART_ECO2)/final.odb $(PART_ECO2)/final.spef $(PART_SDC) $(FLOW_SCRIPTS) flow/abstract.tcl,$(PART_MACROS))

.NOTPARALLEL: eco2-part
$(PART_ECO2_VIEWS)/trk_part_%.lib: $(PART_ECO2_VIEWS)/views.digest
	$(call run_logged,env $(PART_ECO2_ENV) CORNER=$* SOURCE_STAGE=final VIEW_DIR=$(PART_ECO2_VIEWS) $(LAYPNR) flow/abstract.tcl,$(PART_ECO2)/logs/9_views_$*.log)

$(PART_ECO2_VIEWS)/trk_part.lef: $(PART_ECO2_VIEWS)/trk_part_slow.lib

$(TOP_ECO2)/6_route.digest: $(ECO)/final.odb $(foreach corner,$(VIEW_CORNERS),$(PART_ECO2_VIEWS)/trk_part_$(corner).lib) FORCE
	$(call digest,$(ECO)/final.odb $(foreach corner,$(VIEW_CORNERS),$(PART_ECO2_VIEWS)/trk_part_$(corner).lib) $(PART_ECO2_VIEWS)/trk_part.lef $(TOP_SDC) $(ECO_WINDOW) $(FLOW_SCRIPTS) flow/trk_top.tcl flow/eco2.tcl flow/trk_top.spares.tcl scripts/def_hold.py,$(TOP_MACROS))

$(TOP_ECO2)/6_route.odb: $(TOP_ECO2)/6_route.digest
	$(call run_logged,python3 scripts/def_hold.py covered --def $(ECO)/final.def --lef $(CELL_LEFS) --layer Metal1 --out $(TOP_ECO2)/6_eco2.covered,$(TOP_ECO2)/logs/6_eco2_covered.log)
	$(call run_logged,env $(TOP_ECO2_ENV) CORNERS="slow fast" START_DIR=$(ECO) SPARES=flow/trk_top.spares.tcl COVERED_FILLERS=$(TOP_ECO2)/6_eco2.covered $(LAYPNR) flow/eco2.tcl,$(TOP_ECO2)/logs/6_eco2.log)

$(TOP_ECO2)/final.digest: $(TOP_ECO2)/6_route.odb FORCE
	$(call digest,$(TOP_ECO2)/6_route.odb $(TOP_SDC) $(ECO_WINDOW) $(EXTRACTION_RULES) $(call LAYOUT_SCRIPTS,trk_top) flow/final.tcl,$(TOP_MACROS))

$(TOP_ECO2)/final.odb: $(TOP_ECO2)/final.digest
	$(call run_logged,env $(TOP_ECO2_ENV) CORNERS="slow fast" $(LAYPNR) flow/final.tcl,$(TOP_ECO2)/logs/7_final.log)

TOP_ECO2_GDS_INPUTS = --lef $(CELL_LEFS) $(call macro_lefs,$(TOP_MACROS)) $(PART_ECO2_VIEWS)/trk_part.lef --gds $(CELL_GDS) $(call macro_gds,$(TOP_MACROS)) $(PART_ECO2)/final.gds

$(TOP_ECO2)/gds.digest: $(TOP_ECO2)/final.odb $(PART_ECO2)/final.gds FORCE
	$(call digest,$(TOP_ECO2)/final.def flow/gds.py $(GDS_MAP) $(filter-out --%,$(TOP_ECO2_GDS_INPUTS)),$(TOP_MACROS))

$(TOP_ECO2)/final.gds: $(TOP_ECO2)/gds.digest
	$(call run_logged,python3 flow/gds.py --def $(TOP_ECO2)/final.def --map $(GDS_MAP) $(TOP_ECO2_GDS_INPUTS) --out $@,$(TOP_ECO2)/logs/8_gds.log)
	@tail -n 1 $(TOP_ECO2)/logs/8_gds.log

$(TOP_ECO2)/flat.digest: $(TOP_ECO2)/final.odb $(PART_ECO2)/final.odb FORCE
	$(call digest,$(TOP_ECO2)/final.v $(TOP_ECO2)/final.spef $(PART_ECO2_VIEWS)/trk_part.v $(PART_ECO2)/final.spef $(TOP_SDC) $(FLOW_SCRIPTS) flow/trk_top.tcl flow/arrivals.tcl flow/flat.tcl,$(TOP_MACROS) $(PART_MACROS))

$(TOP_ECO2)/flat.report.txt: $(TOP_ECO2)/flat.digest $(PART_ECO2_VIEWS)/trk_part_slow.lib
	$(call run_logged,env $(TOP_ECO2_ENV) CORNERS="slow fast" MACROS="$(TOP_MACROS) $(filter-out $(TOP_MACROS),$(PART_MACROS))" BLOCKS= PART_NETLIST=$(PART_ECO2_VIEWS)/trk_part.v PART_SPEF=$(PART_ECO2)/final.spef $(LAYPNR) flow/flat.tcl,$(TOP_ECO2)/logs/10_flat.log)
