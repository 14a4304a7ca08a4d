# Own checks of what sign-off does not measure
# Each target prints its figure and limit and fails on a miss or on anything it cannot read.

CHECK_RESULTS ?= $(RESULTS)
SYNTH_NETLIST ?= $(CHECK_RESULTS)/1_2_yosys.v
PLACED_ODB ?= $(CHECK_RESULTS)/3_place.odb
TREE_ODB ?= $(CHECK_RESULTS)/4_cts.odb
CHECK_SPEF ?=
OWN_CHECKS = x-reset x-reset-netlist gated-flops density scan-shift idle-power clock-tree spares

.PHONY: own-checks $(OWN_CHECKS)

# Every check runs even if an earlier one failed, and the last line counts them.
own-checks:
	@passed=0; failed=0; \
	for check in $(OWN_CHECKS); do \
		echo "== $$check"; \
		if $(MAKE) --no-print-directory $$check; then passed=$$((passed + 1)); \
		else failed=$$((failed + 1)); echo "== $$check failed"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

x-reset:
	BUILD=$(BUILD) scripts/x_reset.sh

x-reset-netlist:
	BUILD=$(BUILD) NETLIST=$(SYNTH_NETLIST) scripts/x_reset.sh

gated-flops:
	ODB=$(PLACED_ODB) $(OPENROAD) scripts/gated_flops.tcl

# Utilization itself is check_floorplan.tcl's, on the floorplan database
density:
	ODB=$(PLACED_ODB) $(OPENROAD) scripts/density.tcl

scan-shift:
	ODB=$(PLACED_ODB) BUILD=$(BUILD) NUM_CORES=$(NUM_CORES) scripts/scan_shift.sh

# On a routed database, CHECK_SPEF names its extraction.
idle-power:
	ODB=$(PLACED_ODB) SPEF=$(CHECK_SPEF) BUILD=$(BUILD) NUM_CORES=$(NUM_CORES) VIEWS=$(FLOW_WORK)/views \
	python3 scripts/idle_power.py

clock-tree:
	ODB=$(TREE_ODB) SPEF=$(CHECK_SPEF) VIEWS=$(FLOW_WORK)/views $(OPENROAD) scripts/clock_tree.tcl

# Spares are the instances named spare_*.
spares:
	ODB=$(PLACED_ODB) $(OPENROAD) scripts/spares.tcl
