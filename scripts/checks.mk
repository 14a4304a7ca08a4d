# Own checks: what sign-off does not measure
# Each target prints its figure and limit and fails on a miss or on anything it cannot read.

CHECK_RESULTS ?= $(RESULTS)

.PHONY: own-checks x-reset x-reset-netlist gated-flops density scan-shift idle-power clock-tree spares

own-checks: x-reset x-reset-netlist gated-flops density scan-shift idle-power clock-tree spares

x-reset:
	BUILD=$(BUILD) scripts/x_reset.sh

x-reset-netlist:
	BUILD=$(BUILD) NETLIST=$(CHECK_RESULTS)/1_2_yosys.v scripts/x_reset.sh

gated-flops:
	ODB=$(CHECK_RESULTS)/3_place.odb $(OPENROAD) scripts/gated_flops.tcl

# Utilization itself is check_floorplan.tcl's, on the floorplan database
density:
	ODB=$(CHECK_RESULTS)/3_place.odb $(OPENROAD) scripts/density.tcl

scan-shift:
	ODB=$(CHECK_RESULTS)/3_place.odb BUILD=$(BUILD) NUM_CORES=$(NUM_CORES) scripts/scan_shift.sh

# The final netlist's power takes SPEF=... from the routed layout.
idle-power:
	ODB=$(CHECK_RESULTS)/3_place.odb BUILD=$(BUILD) NUM_CORES=$(NUM_CORES) VIEWS=$(FLOW_WORK)/views python3 scripts/idle_power.py

clock-tree:
	ODB=$(CHECK_RESULTS)/4_cts.odb VIEWS=$(FLOW_WORK)/views $(OPENROAD) scripts/clock_tree.tcl

# Spares are the instances named spare_*.
spares:
	ODB=$(CHECK_RESULTS)/3_place.odb $(OPENROAD) scripts/spares.tcl
