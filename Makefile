# Ouray-MER build

BUILD ?= build
FLOW_WORK ?= $(abspath $(BUILD))/flow
NUM_CORES ?= 8
FLOW_HOME ?= /opt/orfs/flow

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(FLOW_WORK) NUM_CORES=$(NUM_CORES)
RESULTS = $(FLOW_WORK)/results/sky130hd/ouray_mer/base
OPENROAD = openroad -no_init -no_splash -threads $(NUM_CORES) -exit

RTL = $(sort $(wildcard rtl/*.v))
CONSTRAINTS = $(wildcard constraints/*.sdc)
SRAM_MACROS = sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8
SRAM_VIEWS = $(foreach macro,$(SRAM_MACROS),$(FLOW_WORK)/views/$(macro).lib $(FLOW_WORK)/views/$(macro).lef)
SLOW_LIBERTY = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib \
	$(foreach macro,$(SRAM_MACROS),$(FLOW_WORK)/views/$(macro).lib)
FLOORPLAN_SCRIPTS = $(addprefix flow/scripts/,core_size.tcl floorplan_map.tcl pins.tcl \
	scan_replace.tcl macros.tcl tapcell.tcl pdn.tcl supply_pins.tcl)

.PHONY: synth floorplan place ci-flow check-flow check-floorplan clean-flow

synth: $(RESULTS)/1_synth.odb
floorplan: $(RESULTS)/2_floorplan.odb
place: $(RESULTS)/3_place.odb

# SRAM views
$(SRAM_VIEWS) &: flow/scripts/sram_views.tcl
	tclsh flow/scripts/sram_views.tcl $(FLOW_WORK)/views $(SRAM_MACROS)

# Stages
# Each stage starts afresh when its own inputs change, and the flow's own
# dependencies then carry the change on to the later stages.
$(RESULTS)/1_2_yosys.v: $(RTL) flow/scripts/synth.tcl flow/config.mk $(SRAM_VIEWS)
	$(ORFS) clean_synth
	$(ORFS) $@

$(RESULTS)/1_synth.odb: $(RESULTS)/1_2_yosys.v $(CONSTRAINTS)
	cp constraints/func.sdc $(RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth

$(RESULTS)/2_floorplan.odb: $(RESULTS)/1_synth.odb $(FLOORPLAN_SCRIPTS)
	$(ORFS) clean_floorplan
	$(ORFS) floorplan

$(RESULTS)/3_3_place_gp.odb: $(RESULTS)/2_floorplan.odb flow/scripts/scan_stitch.tcl
	$(ORFS) clean_place
	$(ORFS) 3_3_place_gp

$(RESULTS)/3_place.odb: $(RESULTS)/3_3_place_gp.odb flow/scripts/detail_place.tcl
	rm -f $(RESULTS)/3_5_place_dp.odb
	$(ORFS) place

# CI: the flow through global placement, held to its constraints and to the plan
ci-flow: $(RESULTS)/3_3_place_gp.odb
	$(MAKE) --no-print-directory check-flow check-floorplan

check-flow: $(SRAM_VIEWS)
	for mode in func shift; do \
		ODB=$(RESULTS)/3_3_place_gp.odb SDC=constraints/$$mode.sdc LIBERTY="$(SLOW_LIBERTY)" \
		$(OPENROAD) flow/scripts/flow_checks.tcl || exit 1; \
	done

check-floorplan:
	STAGE=floorplan ODB=$(RESULTS)/2_floorplan.odb FLOW_CONFIG=flow/config.mk \
	$(OPENROAD) scripts/check_floorplan.tcl
	STAGE=place ODB=$(RESULTS)/3_3_place_gp.odb FLOW_CONFIG=flow/config.mk \
	$(OPENROAD) scripts/check_floorplan.tcl

clean-flow:
	rm -rf $(FLOW_WORK)

# CI
# The README's test command. Each step runs even if an earlier one failed, and the
# last line counts them.
CI_STEPS = model-test cases-check signoff-function ci-flow signoff-early
SIGNOFF = signoff run signoff/ouray_mer.toml -j $(NUM_CORES)

.PHONY: ci model-test cases-check signoff-function signoff-early bench

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
		echo "== $$step"; \
		if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
		else failed=$$((failed + 1)); echo "== $$step failed"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

model-test:
	python3 -m pytest -q model/test_model.py

# The committed vectors must be what the generator writes
cases-check:
	rm -rf $(BUILD)/cases
	python3 model/gen_cases.py --out $(BUILD)/cases > /dev/null
	diff -r tests/cases $(BUILD)/cases

bench:
	$(SIGNOFF) --only bench --out $(BUILD)/signoff/bench

signoff-function:
	$(SIGNOFF) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/function

signoff-early: $(RESULTS)/3_3_place_gp.odb
	$(SIGNOFF) --early $(RESULTS)/3_3_place_gp.odb --out $(BUILD)/signoff/early
include scripts/checks.mk
