# ECO 1
# Hold repair on the routed top of release 1.0, against the window between the
# two synchronous clock pins: delay cells before the capturing pins, every
# other cell locked, only the changed nets rerouted. The stage reads 1.0's
# routed top and writes the new one into its own folder; the final stage, the
# GDS and the clock arrivals are those of the top, run on that folder.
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
# constraints read after the top's own there: release 1.1's top, after ECO 1,
# with the clock pin window. TOP_FINAL=$(TOP) judges 1.0's top instead.
TOP_FINAL ?= $(ECO)
TOP_WINDOW ?= $(ECO_WINDOW)
