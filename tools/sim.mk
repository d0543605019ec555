# SIMULATION
# The scripts fill in the bench, the files and the plusargs. The kit's cell
# models hold zero delays only, so paths and timing checks stay off.
SIM_THREADS ?= 4
SIMULATE = poppy sim -nospecify --timescale 1ns/1ps --threads $(SIM_THREADS) --top {top} {files} {plusargs}

.PHONY: scan-shift four-state

# Every chain of the placed partition, then of the placed top with the
# partition netlist in all four places.
scan-shift: $(PART)/3_place.odb $(TOP)/3_place.odb
	python3 tests/scan_shift/run.py --simulator '$(SIMULATE)' --level part --build $(BUILD)
	python3 tests/scan_shift/run.py --simulator '$(SIMULATE)' --level top --build $(BUILD)

# The top from its RTL, the placed partition, and the placed top with the
# partition netlist.
four-state: $(PART)/3_place.odb $(TOP)/3_place.odb
	python3 tests/four_state/run.py --simulator '$(SIMULATE)' --level top --design $(TOP_JSON)
	python3 tests/four_state/run.py --simulator '$(SIMULATE)' --level part --netlist $(PART)/3_place.v
	python3 tests/four_state/run.py --simulator '$(SIMULATE)' --level top --netlist $(PART)/3_place.v --top-netlist $(TOP)/3_place.v

# Deskew runs of the top bench on the routed top, with the routed partition in
# all four places.
SIMULATE_NETLIST = poppy sim -nospecify --timescale 1ns/1ps --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) --top {top} {files} {plusargs}

.PHONY: deskew-netlist
deskew-netlist: $(PART)/final.v $(TOP)/final.v
	python3 tests/final_netlist/run.py --simulator '$(SIMULATE_NETLIST)' --top-netlist $(TOP)/final.v --part-netlist $(PART)/final.v --build $(BUILD)/final_netlist
