# Revision B by ECO 3, on the top after ECO 2 of release 1.1's layout. The
# product's RTL and bench hold revision B since, so this fragment is not
# included; it runs at commit e67fd5b.

# REVISION B
# A copy of rtl/ and tb/ with the patches of eco/ applied; the partition's
# files in it stay as released, and designs/trk_top_eco3.json names the copy
# for the top's own files and the bench. Its synthesized top is the netlist
# that ECO 3's layout is proved against.
REVB := $(BUILD)/revision_b
REVB_JSON := designs/trk_top_eco3.json
ECO3 := $(BUILD)/trk_top_eco3
REVB_PATCHES := $(wildcard eco/revision_b.*.patch)

.PHONY: revision-b synth-revision-b

revision-b: $(REVB)/copy.done

$(REVB)/copy.digest: FORCE
	$(call digest,$(wildcard rtl/*.sv) $(wildcard tb/*.sv) $(REVB_PATCHES),)

$(REVB)/copy.done: $(REVB)/copy.digest
	@rm -rf $(REVB)/rtl $(REVB)/tb && mkdir -p $(REVB)
	@cp -r rtl tb $(REVB)/
	@for patch in $(REVB_PATCHES); do patch -s -p1 -d $(REVB) < $$patch || exit 1; done
	@for file in $$(python3 -c 'import json; print(" ".join(json.load(open("designs/trk_part.json"))["files"]))'); do \
	  cmp -s $$file $(REVB)/$$file || { echo "failed: the patches change $$file, which the partition elaborates"; exit 1; }; done
	@touch $@

synth-revision-b: $(ECO3)/synth.v
	@cat $(ECO3)/synth.counts

$(ECO3)/synth.digest: $(REVB)/copy.done FORCE
	$(call digest,$(REVB_JSON) $(call sources,$(REVB_JSON)) $(TOP_SDC) tools/synth.tcl,$(TOP_MACROS) trk_part)

$(ECO3)/synth.v: $(ECO3)/synth.digest
	@printf '%s\n' $(call sources,$(REVB_JSON)) > $(ECO3)/synth.files
	$(call run_logged,env TOP=trk_top SOURCES=$(ECO3)/synth.files DEFINES="$(call defines,$(REVB_JSON))" BLACKBOXES=trk_part SDC=$(TOP_SDC) WINDOW_SDC= MACROS="$(TOP_MACROS)" OUT_DIR=$(ECO3) THREADS=$(THREADS) $(GATESYN) tools/synth.tcl,$(ECO3)/logs/1_synth.log)

# ECO 3
# Revision B on the top after ECO 2, in Metal1 to Metal3: the patch's cells
# mapped onto the nearest free spares, the moved pins cut off their old nets,
# the new branches routed with every other net held as special wiring, and
# the result spliced in and compared with the start, net by net.
ECO3_PATCH := eco/revision_b.patch.json
# Nets of the patch that take a spare diode against the antenna rule, and
# spares that the mapping leaves alone, each with its reason
ECO3_DIODES := eco/revision_b.diodes
ECO3_AVOID := eco/revision_b.avoid
ECO3_ENV = LEVEL=trk_top STAGE_DIR=$(ECO3) SDC=$(TOP_SDC) WINDOW_SDC="$(ECO_WINDOW)" MACROS="$(TOP_MACROS)" BLOCKS=trk_part BLOCK_DIR=$(PART_ECO2_VIEWS)
ECO3_LAYERS := Metal1-Metal3

.PHONY: eco3

eco3: $(ECO3)/final.gds $(ECO3)/flat.report.txt
	@cat $(ECO3)/eco3.report.txt $(ECO3)/eco3.timing.txt $(ECO3)/6_route.report.txt

$(ECO3)/6_route.digest: $(TOP_ECO2)/final.odb FORCE
	$(call digest,$(TOP_ECO2)/final.odb $(TOP_ECO2)/final.def $(TOP_ECO2)/final.spef $(ECO3_PATCH) $(ECO3_DIODES) $(ECO3_AVOID) $(foreach corner,$(VIEW_CORNERS),$(PART_ECO2_VIEWS)/trk_part_$(corner).lib) $(TOP_SDC) $(ECO_WINDOW) $(FLOW_SCRIPTS) flow/trk_top.tcl flow/eco3.tcl scripts/eco3_map.py $(HELD_ROUTE_SCRIPTS),$(TOP_MACROS) $(ECO3_LAYERS))

$(ECO3)/6_route.odb: $(ECO3)/6_route.digest
	$(call run_logged,python3 scripts/eco3_map.py --patch $(ECO3_PATCH) --diodes $(ECO3_DIODES) --avoid $(ECO3_AVOID) --def $(TOP_ECO2)/final.def --lef $(CELL_LEFS) --edits $(ECO3)/6_eco3.edits.tcl --nets $(ECO3)/6_eco3.nets --moves $(ECO3)/6_eco3.moves --reroute $(ECO3)/6_eco3.reroute --report $(ECO3)/eco3.report.txt,$(ECO3)/logs/6_eco3_map.log)
	$(call run_logged,env $(ECO3_ENV) CORNERS="slow fast" START_DIR=$(TOP_ECO2) EDITS=$(ECO3)/6_eco3.edits.tcl ROUTE_NETS=$(ECO3)/6_eco3.nets $(LAYPNR) flow/eco3.tcl,$(ECO3)/logs/6_eco3.log)
	$(call run_logged,python3 scripts/def_hold.py cut --def $(ECO3)/6_eco3_place.def --moves $(ECO3)/6_eco3.moves --reroute $(ECO3)/6_eco3.reroute --lef $(CELL_LEFS) --out $(ECO3)/6_eco3_cut.def,$(ECO3)/logs/6_eco3_cut.log)
	$(call held_route,$(ECO3),$(ECO3_ENV),eco3,$(ECO3_LAYERS),$(ECO3)/6_eco3_cut.def,$(TOP_ECO2)/final.def)
	@{ cat $(ECO3)/6_eco3.nets; awk '{print $$3}' $(ECO3)/6_eco3.moves; } | sort -u > $(ECO3)/6_eco3.changed
	$(call run_logged,python3 scripts/def_hold.py compare --start $(TOP_ECO2)/final.def --def $(ECO3)/6_eco3_spliced.def --cut $(ECO3)/6_eco3_cut.def --reroute $(ECO3)/6_eco3.reroute --nets $(ECO3)/6_eco3.changed --lef $(CELL_LEFS),$(ECO3)/logs/6_eco3_compare.log)
	@cp $(ECO3)/logs/6_eco3_compare.log $(ECO3)/eco3.nets.txt
	$(call run_logged,env $(ECO3_ENV) ROUTE_DEF=$(ECO3)/6_eco3_spliced.def $(LAYPNR) flow/eco_wires.tcl,$(ECO3)/logs/6_eco3_wires.log)
	@if grep -E '^[A-Z][A-Za-z]+ [^ ]+ (Metal|Via|TopMetal|TopVia)' $(ECO3)/logs/6_eco3_wires.log | grep -v '^Loop '; then \
	  echo "failed: wiring faults other than loops, see $(ECO3)/logs/6_eco3_wires.log"; rm -f $@; exit 1; fi

$(ECO3)/final.digest: $(ECO3)/6_route.odb FORCE
	$(call digest,$(ECO3)/6_route.odb $(TOP_SDC) $(ECO_WINDOW) $(EXTRACTION_RULES) $(call LAYOUT_SCRIPTS,trk_top) flow/final.tcl,$(TOP_MACROS))

$(ECO3)/final.odb: $(ECO3)/final.digest
	$(call run_logged,env $(ECO3_ENV) CORNERS="slow fast" $(LAYPNR) flow/final.tcl,$(ECO3)/logs/7_final.log)

$(ECO3)/gds.digest: $(ECO3)/final.odb $(PART_ECO2)/final.gds FORCE
	$(call digest,$(ECO3)/final.def flow/gds.py $(GDS_MAP) $(filter-out --%,$(TOP_ECO2_GDS_INPUTS)),$(TOP_MACROS))

$(ECO3)/final.gds: $(ECO3)/gds.digest
	$(call run_logged,python3 flow/gds.py --def $(ECO3)/final.def --map $(GDS_MAP) $(TOP_ECO2_GDS_INPUTS) --out $@,$(ECO3)/logs/8_gds.log)
	@tail -n 1 $(ECO3)/logs/8_gds.log

$(ECO3)/flat.digest: $(ECO3)/final.odb $(PART_ECO2)/final.odb FORCE
	$(call digest,$(ECO3)/final.v $(ECO3)/final.spef $(PART_ECO2_VIEWS)/trk_part.v $(PART_ECO2)/final.spef $(TOP_SDC) $(FLOW_SCRIPTS) flow/trk_top.tcl flow/arrivals.tcl flow/flat.tcl,$(TOP_MACROS) $(PART_MACROS))

$(ECO3)/flat.report.txt: $(ECO3)/flat.digest $(PART_ECO2_VIEWS)/trk_part_slow.lib
	$(call run_logged,env $(ECO3_ENV) CORNERS="slow fast" MACROS="$(TOP_MACROS) $(filter-out $(TOP_MACROS),$(PART_MACROS))" BLOCKS= PART_NETLIST=$(PART_ECO2_VIEWS)/trk_part.v PART_SPEF=$(PART_ECO2)/final.spef $(LAYPNR) flow/flat.tcl,$(ECO3)/logs/10_flat.log)

# The patch applied to the routed netlist after ECO 2, proved equal to
# revision B's synthesized netlist before any layout, the partition a black
# box and scan held off; and the patch counted in spare cells.
REVB_PROOF = $(realpath $(BUILD))/revision_b_proof
REVB_LIBS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach macro,$(TOP_MACROS),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)
.PHONY: revision-b-proof

revision-b-proof: $(ECO3)/synth.v $(TOP_ECO2)/final.odb $(ECO3_PATCH) scripts/revb_patch.py tools/trk_top_revb.eqcheck.yaml tools/remove_ports.py
	@rm -rf $(REVB_PROOF) && mkdir -p $(REVB_PROOF)/in
	python3 scripts/revb_patch.py --patch $(ECO3_PATCH) --out $(REVB_PROOF)/patched.v --count $(REVB_PROOF)/count.json
	@cp $(REVB_LIBS) $(REVB_PROOF)/in/
	$(call run_logged,$(GATESYN) ref --top trk_top $(foreach lib,$(REVB_LIBS),--lib $(lib)) --blackbox trk_part --remove-port scan_out -o $(REVB_PROOF)/ref.v $(call sources,$(REVB_JSON)),$(REVB_PROOF)/reference.log)
	@cp $(REVB_PROOF)/ref.v.boxes $(REVB_PROOF)/in/ref.v.boxes
	@python3 tools/remove_ports.py $(ECO3)/synth.v $(REVB_PROOF)/in/gold.v scan_out
	@python3 tools/remove_ports.py $(REVB_PROOF)/patched.v $(REVB_PROOF)/in/net.v scan_out
	@cp tools/trk_top_revb.eqcheck.yaml $(REVB_PROOF)/job.yaml
	$(call run_logged,(cd $(REVB_PROOF) && $(EQCHECK) --config job.yaml),$(REVB_PROOF)/proof.log)
	@grep -o "Verdict: [A-Z-]*" $(REVB_PROOF)/eqcheck.log | head -1
	python3 scripts/spare_groups.py trk_top --def $(TOP_ECO2)/final.def --lef $(PART_ECO2_VIEWS)/trk_part.lef --patch $(REVB_PROOF)/count.json --out $(REVB_PROOF)/spare_reserve.txt > /dev/null
	@grep "reserve\|spare groups:" $(REVB_PROOF)/spare_reserve.txt

# Every path through a net of revision B's change, on its routed and
# extracted top, in both modes, slow and fast, with the clock pin window.
.PHONY: reports-eco3
reports-eco3: $(foreach mode,func shift,$(CHECKS)/reports/eco3_paths_$(mode).txt)

$(CHECKS)/reports/eco3_paths_%.txt: $(ECO3)/final.odb scripts/new_paths.tcl
	$(call run_logged,env $(ECO3_ENV) CORNERS="slow fast" MODE_SDC="constraints/trk_top.$*.sdc $(ECO_WINDOW)" NETS=$(ECO3)/6_eco3.nets REPORT=$@ $(LAYPNR) scripts/new_paths.tcl,$(CHECKS)/reports/logs/eco3_paths_$*.log)
	@tail -n 1 $@
