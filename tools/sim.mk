# SIMULATION
# The scripts fill in the bench, the files and the plusargs. The kit's cell
# models hold zero delays only, so paths and timing checks stay off.
SIM_THREADS ?= 4
SIMULATE = poppy sim -nospecify --timescale 1ns/1ps --threads $(SIM_THREADS) --top {top} {files} {plusargs}

.PHONY: scan-shift four-state

# Every chain of the routed partition, then of the routed top that the own
# checks judge, with the partition netlist in all four places.
scan-shift: $(PART_FINAL)/final.odb $(TOP_FINAL)/final.odb
	python3 tests/scan_shift/run.py --simulator '$(SIMULATE)' --level part --part-dir $(PART) --part-netlist $(PART_FINAL)/final.v
	python3 tests/scan_shift/run.py --simulator '$(SIMULATE)' --level top --part-dir $(PART) --top-dir $(TOP) --part-netlist $(PART_FINAL)/final.v --top-netlist $(TOP_FINAL)/final.v

# The top from its RTL, the routed partition, and the routed top with the
# partition netlist.
four-state: $(PART_FINAL)/final.odb $(TOP_FINAL)/final.odb
	python3 tests/four_state/run.py --simulator '$(SIMULATE)' --level top --design $(CHECK_JSON)
	python3 tests/four_state/run.py --simulator '$(SIMULATE)' --level part --design $(CHECK_JSON) --netlist $(PART_FINAL)/final.v
	python3 tests/four_state/run.py --simulator '$(SIMULATE)' --level top --design $(CHECK_JSON) --netlist $(PART_FINAL)/final.v --top-netlist $(TOP_FINAL)/final.v

# Deskew runs of the top bench on the routed top that the own checks judge, with the routed partition in
# all four places.
SIMULATE_NETLIST = poppy sim -nospecify --timescale 1ns/1ps --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) --top {top} {files} {plusargs}

.PHONY: deskew-netlist
deskew-netlist: $(PART_FINAL)/final.odb $(TOP_FINAL)/final.odb
	python3 tests/final_netlist/run.py --simulator '$(SIMULATE_NETLIST)' --design $(CHECK_JSON) --top-netlist $(TOP_FINAL)/final.v --part-netlist $(PART_FINAL)/final.v --build $(CHECKS)/final_netlist
