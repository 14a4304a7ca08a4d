# Ouray-MER build

BUILD ?= build
FLOW_WORK ?= $(abspath $(BUILD))/flow
NUM_CORES ?= 8
FLOW_HOME ?= /opt/orfs/flow

# Placement and routing results depend on the thread count, so layout runs always use 8.
FLOW_THREADS = 8

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(FLOW_WORK) NUM_CORES=$(FLOW_THREADS)
RESULTS = $(FLOW_WORK)/results/sky130hd/ouray_mer/base
LOGS = $(FLOW_WORK)/logs/sky130hd/ouray_mer/base
REPORTS = $(FLOW_WORK)/reports/sky130hd/ouray_mer/base
OPENROAD = openroad -no_init -no_splash -threads $(FLOW_THREADS) -exit

RTL = $(sort $(wildcard rtl/*.v))
CONSTRAINTS = $(sort $(wildcard constraints/*.sdc))
SRAM_MACROS = sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8
SRAM_LIBERTY = $(foreach macro,$(SRAM_MACROS),$(FLOW_WORK)/views/$(macro).lib)
PDK_LIBERTY = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
SLOW_LIBERTY = $(PDK_LIBERTY)/sky130_fd_sc_hd__ss_100C_1v60.lib $(SRAM_LIBERTY)
FAST_LIBERTY = $(PDK_LIBERTY)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(SRAM_LIBERTY)
FLOORPLAN_SCRIPTS = $(addprefix flow/scripts/,floorplan_start.tcl core_size.tcl floorplan_map.tcl pins.tcl \
	scan_replace.tcl macros.tcl tapcell.tcl pdn.tcl supply_pins.tcl set_rc.tcl)
GLOBAL_PLACE_SCRIPTS = $(addprefix flow/scripts/,post_global_place.tcl spares.tcl spare_cells.tcl \
	clock_tree.tcl scan_stitch.tcl)
CTS_SCRIPTS = $(addprefix flow/scripts/,cts_prepare.tcl cts_finish.tcl clock_tree.tcl)
GLOBAL_ROUTE_SCRIPTS = $(addprefix flow/scripts/,global_route_prepare.tcl global_route_finish.tcl)
ECO_SCRIPTS = $(addprefix flow/scripts/,eco_extract.tcl eco_report.tcl eco_timing.tcl eco_route.tcl \
	eco_route_driver.tcl eco_check.tcl eco_compare.tcl eco_clean.tcl global_route_prepare.tcl routed_settings.tcl)
HANDOFF_SCRIPTS = $(addprefix flow/scripts/,handoff_block.tcl handoff_mode.tcl handoff_corner.tcl handoff_manifest.sh)

# Stage hashes
# A stage reruns when the content of its inputs changes, whatever the files' dates. Its
# hash covers its scripts, its sections of flow/config.mk (from a heading after a blank
# line to the next) and the hash of the stage before, and is written beside its result
# as RESULT.hash once the stage has finished.
config_sections = awk 'previous == "" && /^\# /{on = /^\# ($(1))$$/} {previous = $$0} on' flow/config.mk
content_hash = $(shell ($(call config_sections,$(2)); cat $(1) /dev/null; echo $(3)) | sha1sum | cut -c1-16)
stale = $(if $(and $(wildcard $(1)),$(filter $(2),$(shell cat $(1).hash 2>/dev/null))),,FORCE)

YOSYS_HASH := $(call content_hash,$(RTL) flow/scripts/synth.tcl flow/scripts/sram_views.tcl,Ouray-MER.*|Design|SRAM views|Corners|Synthesis)
SYNTH_HASH := $(call content_hash,$(CONSTRAINTS),,$(YOSYS_HASH))
FLOORPLAN_HASH := $(call content_hash,$(FLOORPLAN_SCRIPTS),Floorplan|Routing layers,$(SYNTH_HASH) $(OUTLINE))
GLOBAL_PLACE_HASH := $(call content_hash,$(GLOBAL_PLACE_SCRIPTS),Placement,$(FLOORPLAN_HASH) $(FLOW_THREADS))
PLACE_HASH := $(call content_hash,flow/scripts/detail_place.tcl flow/scripts/spares_top_up.tcl,,$(GLOBAL_PLACE_HASH))
CTS_HASH := $(call content_hash,$(CTS_SCRIPTS),Clock tree,$(PLACE_HASH))
GLOBAL_ROUTE_HASH := $(call content_hash,$(GLOBAL_ROUTE_SCRIPTS),Global routing,$(CTS_HASH))
DETAILED_ROUTE_HASH := $(call content_hash,,Detailed routing,$(GLOBAL_ROUTE_HASH))
ROUTE_HASH := $(call content_hash,,,$(DETAILED_ROUTE_HASH))
ECO_HASH := $(call content_hash,$(ECO_SCRIPTS),,$(ROUTE_HASH))
FINAL_HASH := $(call content_hash,,Finishing,$(ECO_HASH))

.DEFAULT_GOAL := gds
.PHONY: FORCE synth floorplan place cts route eco final gds handoff layout-picture
FORCE:

synth: $(RESULTS)/1_synth.odb.hash
floorplan: $(RESULTS)/2_floorplan.odb.hash
place: $(RESULTS)/3_place.odb.hash
cts: $(RESULTS)/4_cts.odb.hash
route: $(RESULTS)/5_route.odb.hash
eco: $(RESULTS)/5_4_eco.odb.hash
final: $(RESULTS)/6_final.odb.hash
gds: $(RESULTS)/6_final.gds.hash

# Stages
# Each stage saves its database; the flow's do- targets run a step whatever the dates.
$(RESULTS)/1_2_yosys.v.hash: $(call stale,$(RESULTS)/1_2_yosys.v,$(YOSYS_HASH))
	tclsh flow/scripts/sram_views.tcl $(FLOW_WORK)/views $(SRAM_MACROS)
	$(ORFS) clean_synth
	$(ORFS) do-yosys-canonicalize do-yosys
	echo $(YOSYS_HASH) > $@

$(RESULTS)/1_synth.odb.hash: $(RESULTS)/1_2_yosys.v.hash $(call stale,$(RESULTS)/1_synth.odb,$(SYNTH_HASH))
	cp constraints/flow.sdc $(RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth
	echo $(SYNTH_HASH) > $@

$(RESULTS)/2_floorplan.odb.hash: $(RESULTS)/1_synth.odb.hash $(call stale,$(RESULTS)/2_floorplan.odb,$(FLOORPLAN_HASH))
	$(ORFS) do-floorplan
	echo $(FLOORPLAN_HASH) > $@

$(RESULTS)/3_3_place_gp.odb.hash: $(RESULTS)/2_floorplan.odb.hash $(call stale,$(RESULTS)/3_3_place_gp.odb,$(GLOBAL_PLACE_HASH))
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	echo $(GLOBAL_PLACE_HASH) > $@

$(RESULTS)/3_place.odb.hash: $(RESULTS)/3_3_place_gp.odb.hash $(call stale,$(RESULTS)/3_place.odb,$(PLACE_HASH))
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	echo $(PLACE_HASH) > $@

$(RESULTS)/4_cts.odb.hash: $(RESULTS)/3_place.odb.hash $(call stale,$(RESULTS)/4_cts.odb,$(CTS_HASH))
	$(ORFS) do-cts
	echo $(CTS_HASH) > $@

$(RESULTS)/5_1_grt.odb.hash: $(RESULTS)/4_cts.odb.hash $(call stale,$(RESULTS)/5_1_grt.odb,$(GLOBAL_ROUTE_HASH))
	$(ORFS) do-5_1_grt
	echo $(GLOBAL_ROUTE_HASH) > $@

$(RESULTS)/5_3_fillcell.odb.hash: $(RESULTS)/5_1_grt.odb.hash $(call stale,$(RESULTS)/5_3_fillcell.odb,$(DETAILED_ROUTE_HASH))
	$(ORFS) do-5_2_route do-5_3_fillcell
	echo $(DETAILED_ROUTE_HASH) > $@

$(RESULTS)/5_route.odb.hash: $(RESULTS)/5_3_fillcell.odb.hash $(call stale,$(RESULTS)/5_route.odb,$(ROUTE_HASH))
	$(ORFS) do-5_route do-5_route.sdc
	echo $(ROUTE_HASH) > $@

# Timing ECO on the routed database
# Repair on parasitics extracted from the routed wires at both corners, and route again
# what the repair changed. The detailed route, extraction, timing at each corner and the
# checks of the result run in sessions of their own. A round fails if its result has
# routing or antenna violations or if a cell that the repair left alone has moved. The
# antenna rounds at the end of a round reroute nets and add diodes after its repair (45
# slew violations at diodes in run R42E), so a second round repairs on the first round's
# extraction, unless the first round's extraction leaves no endpoint failing and no pin
# over a limit at either corner and no figure worse than the routed database's
# (eco_clean.tcl, eco_compare.tcl). The ECO's result is then the first round's. When the
# second round runs, the ECO fails if any timing figure of its result is worse than the
# routed database's (5_4_eco_2_timing.rpt), and the first round's figures
# (5_4_eco_1_timing.rpt) are printed and not held.
RC_RULES = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A
flow_setting = $(shell awk '$$1 == "export" && $$2 == "$(1)" {print $$4}' flow/config.mk)
# The respin routes its changed nets in a session of its own, read from DEF with the
# same LEF files as the flow.
ECO_ENV = SDC=constraints/flow.sdc FLOW_SCRIPTS=flow/scripts PLATFORM_DIR=$(FLOW_HOME)/platforms/sky130hd \
	VIA_IN_PIN_MIN_LAYER=$(call flow_setting,VIA_IN_PIN_MIN_LAYER) \
	VIA_IN_PIN_MAX_LAYER=$(call flow_setting,VIA_IN_PIN_MAX_LAYER) \
	TECH_LEF=$(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef \
	SC_LEF=$(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef \
	ADDITIONAL_LEFS="$(foreach macro,$(SRAM_MACROS),$(FLOW_WORK)/views/$(macro).lef)"

# Extraction and timing run for both corners at once, four threads each.
ECO_SIDE = openroad -no_init -no_splash -threads 4 -exit
# $(1) and $(2) commands, run side by side; fails if either fails
eco_both = ($(1)) & first=$$!; ($(2)); second=$$?; wait $$first && test $$second -eq 0
# $(1) database, $(2) SPEF prefix, $(3) report name, $(4) corner, $(5) max or min
eco_extract = ODB=$(1) RC_RULES=$(RC_RULES).$(5).calibre SPEF=$(2)_$(4).spef \
	$(ECO_SIDE) flow/scripts/eco_extract.tcl > $(LOGS)/5_4_eco_extract_$(3)_$(4).log 2>&1 \
	|| { tail -20 $(LOGS)/5_4_eco_extract_$(3)_$(4).log; exit 1; }
# $(1) database, $(2) SPEF prefix, $(3) report name, $(4) corner, $(5) Liberty
eco_report = $(ECO_ENV) ODB=$(1) SPEF=$(2)_$(4).spef CORNER=$(4) LIBERTY="$(5)" \
	SUMMARY=$(REPORTS)/5_4_eco_$(3)_$(4).txt PATHS=$(REPORTS)/5_4_eco_$(3)_$(4).rpt \
	$(ECO_SIDE) flow/scripts/eco_report.tcl > $(LOGS)/5_4_eco_$(3)_$(4).log 2>&1 \
	|| { tail -20 $(LOGS)/5_4_eco_$(3)_$(4).log; exit 1; }
# $(1) round, $(2) database in, whose extraction $(2:.odb=)_slow.spef and _fast.spef
# exist, $(3) command run when the round's timing is worse than the routed database's
define eco_round
	$(ECO_ENV) ODB=$(2) OUT=$(RESULTS)/5_4_eco_$(1)_repaired.odb REPORTS=$(REPORTS) \
	SLOW_LIBERTY="$(SLOW_LIBERTY)" FAST_LIBERTY="$(FAST_LIBERTY)" \
	SLOW_SPEF=$(2:.odb=)_slow.spef FAST_SPEF=$(2:.odb=)_fast.spef \
	$(OPENROAD) flow/scripts/eco_timing.tcl > $(LOGS)/5_4_eco_$(1).log 2>&1 \
		|| { tail -20 $(LOGS)/5_4_eco_$(1).log; exit 1; }
	$(ECO_ENV) ODB=$(RESULTS)/5_4_eco_$(1)_repaired.odb OUT=$(RESULTS)/5_4_eco_$(1).odb \
	DRC_REPORT=$(REPORTS)/5_4_eco_$(1)_drc.rpt SLOW_LIBERTY="$(SLOW_LIBERTY)" \
	tclsh flow/scripts/eco_route_driver.tcl $(LOGS)/5_4_eco_$(1)_route $(OPENROAD) flow/scripts/eco_route.tcl
	ODB=$(RESULTS)/5_4_eco_$(1).odb REFERENCE_ODB=$(2) \
	DRC_REPORT=$(REPORTS)/5_4_eco_$(1)_drc.rpt ANTENNA_REPORT=$(REPORTS)/5_4_eco_$(1)_antennas.log \
	$(OPENROAD) flow/scripts/eco_check.tcl > $(LOGS)/5_4_eco_$(1)_check.log 2>&1 \
		|| { tail -20 $(LOGS)/5_4_eco_$(1)_check.log; exit 1; }
	$(call eco_both,$(call eco_extract,$(RESULTS)/5_4_eco_$(1).odb,$(RESULTS)/5_4_eco_$(1),after_$(1),slow,max),\
		$(call eco_extract,$(RESULTS)/5_4_eco_$(1).odb,$(RESULTS)/5_4_eco_$(1),after_$(1),fast,min))
	$(call eco_both,$(call eco_report,$(RESULTS)/5_4_eco_$(1).odb,$(RESULTS)/5_4_eco_$(1),after_$(1),slow,$(SLOW_LIBERTY)),\
		$(call eco_report,$(RESULTS)/5_4_eco_$(1).odb,$(RESULTS)/5_4_eco_$(1),after_$(1),fast,$(FAST_LIBERTY)))
	tclsh flow/scripts/eco_compare.tcl $(REPORTS)/5_4_eco_$(1)_timing.rpt \
		$(addprefix $(REPORTS)/5_4_eco_,before_slow.txt after_$(1)_slow.txt before_fast.txt after_$(1)_fast.txt) \
		|| $(3)
endef

$(RESULTS)/5_4_eco.odb.hash: $(RESULTS)/5_route.odb.hash $(call stale,$(RESULTS)/5_4_eco.odb,$(ECO_HASH))
	rm -f $(RESULTS)/5_4_eco*.odb $(RESULTS)/5_4_eco*.spef $(REPORTS)/5_4_eco_*
	$(call eco_both,$(call eco_extract,$(RESULTS)/5_route.odb,$(RESULTS)/5_route,before,slow,max),\
		$(call eco_extract,$(RESULTS)/5_route.odb,$(RESULTS)/5_route,before,fast,min))
	$(call eco_both,$(call eco_report,$(RESULTS)/5_route.odb,$(RESULTS)/5_route,before,slow,$(SLOW_LIBERTY)),\
		$(call eco_report,$(RESULTS)/5_route.odb,$(RESULTS)/5_route,before,fast,$(FAST_LIBERTY)))
	$(call eco_round,1,$(RESULTS)/5_route.odb,echo "ECO round 1: timing worse than the routed database's")
	if tclsh flow/scripts/eco_compare.tcl $(REPORTS)/5_4_eco_1_timing.rpt \
		$(addprefix $(REPORTS)/5_4_eco_,before_slow.txt after_1_slow.txt before_fast.txt after_1_fast.txt) > /dev/null 2>&1 \
		&& tclsh flow/scripts/eco_clean.tcl $(REPORTS)/5_4_eco_after_1_slow.txt $(REPORTS)/5_4_eco_after_1_fast.txt; then \
		echo "ECO: round 1 is the result, with no round 2"; \
		cp $(RESULTS)/5_4_eco_1.odb $(RESULTS)/5_4_eco.odb; \
	else \
		$(MAKE) --no-print-directory eco-round-2; \
	fi
	echo $(ECO_HASH) > $@

# The second round, run by the ECO's recipe when the first leaves something to repair
.PHONY: eco-round-2
eco-round-2:
	$(call eco_round,2,$(RESULTS)/5_4_eco_1.odb,exit 1)
	cp $(RESULTS)/5_4_eco_2.odb $(RESULTS)/5_4_eco.odb

# The finishing steps read the ECO's database in place of 5_route.odb. The platform
# has no metal fill (USE_FILL is 0), so the flow's 6_1_fill step would only copy its
# input, and the copy is made here.
$(RESULTS)/6_final.odb.hash: $(RESULTS)/5_4_eco.odb.hash $(call stale,$(RESULTS)/6_final.odb,$(FINAL_HASH))
	cp $(RESULTS)/5_4_eco.odb $(RESULTS)/6_1_fill.odb
	$(ORFS) do-6_1_fill.sdc do-6_final.sdc do-6_report
	echo $(FINAL_HASH) > $@

$(RESULTS)/6_final.gds.hash: $(RESULTS)/6_final.odb.hash $(call stale,$(RESULTS)/6_final.gds,$(FINAL_HASH))
	$(ORFS) do-gds
	echo $(FINAL_HASH) > $@

# Hand-off views
# Both revisions get the same views, each in its own folder, the base's from the flow's
# final database and the respin's from the layout ECO's. HANDOFF_BASE and HANDOFF_RESPIN
# may name another build's results folder, and the flow is then not run for it. Each timing
# view is written in a session with one corner loaded, since with several the fast view
# takes the slow corner's delays. The views are written again when their database or
# their own scripts change.
HANDOFF = $(BUILD)/handoff
HANDOFF_CORNERS = ss_100C_1v60:max tt_025C_1v80:nom ff_n40C_1v95:min
HANDOFF_MODES = func shift
# The respin that ships is variant both.
RESPIN_RESULTS = $(FLOW_WORK)/results/sky130hd/ouray_mer/respin_both
HANDOFF_BASE ?= $(RESULTS)
HANDOFF_RESPIN ?= $(RESPIN_RESULTS)

# $(1) results folder; the flow's own final stages are named by their hashes, any other
# database by its folder and the hash file beside it, if there is one
handoff_source = $(if $(filter $(RESULTS) $(RESPIN_RESULTS),$(1)),$(1)/6_final.gds.hash,$(1)/6_final.odb $(1)/6_final.gds)
handoff_hash = $(call content_hash,$(HANDOFF_SCRIPTS),,$(if $(filter $(RESULTS),$(1)),$(FINAL_HASH),\
	$(abspath $(1)) $(shell cat $(1)/6_final.gds.hash 2>/dev/null)) $(HANDOFF_CORNERS) $(HANDOFF_MODES))
HANDOFF_HASH_base := $(call handoff_hash,$(HANDOFF_BASE))
HANDOFF_HASH_respin := $(call handoff_hash,$(HANDOFF_RESPIN))

# Extraction and timing give the same views on any thread count.
HANDOFF_OPENROAD = openroad -no_init -no_splash -threads $(NUM_CORES) -exit

.PHONY: handoff handoff-check handoff-check-base handoff-check-respin
handoff: $(HANDOFF)/base/manifest.txt.hash $(HANDOFF)/respin/manifest.txt.hash

$(HANDOFF)/base/manifest.txt.hash: SOURCE = $(HANDOFF_BASE)
$(HANDOFF)/base/manifest.txt.hash: $(call handoff_source,$(HANDOFF_BASE)) \
	$(call stale,$(HANDOFF)/base/manifest.txt,$(HANDOFF_HASH_base))
$(HANDOFF)/respin/manifest.txt.hash: SOURCE = $(HANDOFF_RESPIN)
$(HANDOFF)/respin/manifest.txt.hash: $(call handoff_source,$(HANDOFF_RESPIN)) \
	$(call stale,$(HANDOFF)/respin/manifest.txt,$(HANDOFF_HASH_respin))

$(HANDOFF)/%/manifest.txt.hash:
	rm -rf $(@D)
	mkdir -p $(@D)/logs
	cp $(SOURCE)/6_final.gds $(@D)/ouray_mer.gds
	ODB=$(SOURCE)/6_final.odb OUT=$(@D) \
	$(HANDOFF_OPENROAD) flow/scripts/handoff_block.tcl > $(@D)/logs/block.log 2>&1
	for corner in $(HANDOFF_CORNERS); do \
		ODB=$(SOURCE)/6_final.odb OUT=$(@D) CORNER=$${corner%%:*} \
		RC_RULES=$(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$${corner##*:}.calibre \
		LIBERTY="$(PDK_LIBERTY)/sky130_fd_sc_hd__$${corner%%:*}.lib $(SRAM_LIBERTY)" \
		$(HANDOFF_OPENROAD) flow/scripts/handoff_corner.tcl > $(@D)/logs/$${corner%%:*}.log 2>&1 || exit 1; \
	done
	for mode in $(HANDOFF_MODES); do \
		ODB=$(SOURCE)/6_final.odb OUT=$(@D) MODE=$$mode SPEF=$(@D)/ouray_mer_ss_100C_1v60.spef \
		LIBERTY="$(PDK_LIBERTY)/sky130_fd_sc_hd__ss_100C_1v60.lib $(SRAM_LIBERTY)" \
		$(HANDOFF_OPENROAD) flow/scripts/handoff_mode.tcl > $(@D)/logs/$$mode.log 2>&1 || exit 1; \
	done
	flow/scripts/handoff_manifest.sh $(@D) $* $(abspath $(SOURCE))/6_final.odb > $(@D)/manifest.txt
	echo $(HANDOFF_HASH_$*) > $@

# Every view against the netlist, the RTL top and the other corners, the respin's against
# the patched copy of the RTL. The GDS is read with the klayout module, which PYTHON_EXE
# must have. Both revisions are checked even if the first fails.
PYTHON_EXE ?= python3
handoff_check = HANDOFF=$(HANDOFF)/$(1) NUM_CORES=$(NUM_CORES) RTL="$(2)" PDK_LIBERTY=$(PDK_LIBERTY) \
	SRAM_LIBERTY="$(SRAM_LIBERTY)" $(PYTHON_EXE) scripts/check_handoff.py

handoff-check:
	@failed=0; \
	for revision in base respin; do \
		echo "== handoff-check-$$revision"; \
		$(MAKE) --no-print-directory handoff-check-$$revision || { failed=$$((failed + 1)); echo "== $$revision failed"; }; \
	done; \
	test $$failed -eq 0

handoff-check-base: $(HANDOFF)/base/manifest.txt.hash
	$(call handoff_check,base,$(RTL))

handoff-check-respin: $(HANDOFF)/respin/manifest.txt.hash eco-rtl
	$(call handoff_check,respin,$(addprefix $(ECO_RTL)/,$(notdir $(RTL))))

# Layer comparison of the two revisions
# Everything below mcon must be the same in both GDS files, and every difference lie on
# mcon, met1 to met5 or their vias. The report names each layer with the kit's name.
BASE_GDS ?= $(RESULTS)/6_final.gds
RESPIN_GDS ?= $(RESPIN_RESULTS)/6_final.gds
LAYER_CASES = $(BUILD)/layer_cases

.PHONY: layer-compare layer-compare-cases
layer-compare:
	mkdir -p $(BUILD)/respin
	$(PYTHON_EXE) scripts/compare_layers.py $(BASE_GDS) $(RESPIN_GDS) > $(BUILD)/respin/layer_compare.txt; \
	status=$$?; cat $(BUILD)/respin/layer_compare.txt; exit $$status

# Each variant against the base, one report each
# The variants are named here, ahead of their rules, since a rule's prerequisites are
# expanded where the rule is read.
RESPIN_VARIANTS = one two both
.PHONY: layer-compare-variants
layer-compare-variants: $(RESULTS)/6_final.gds.hash $(addprefix respin-,$(RESPIN_VARIANTS))
	@mkdir -p $(BUILD)/respin
	@failed=0; for variant in $(RESPIN_VARIANTS); do \
		report=$(BUILD)/respin/layer_compare_$$variant.txt; \
		if $(PYTHON_EXE) scripts/compare_layers.py $(RESULTS)/6_final.gds \
			$(FLOW_WORK)/results/sky130hd/ouray_mer/respin_$$variant/6_final.gds > $$report; \
		then verdict=PASS; else verdict=FAIL; failed=$$((failed + 1)); fi; \
		echo "layer-compare $$variant: $$verdict ($$report)"; \
	done; test $$failed -eq 0

# The comparison against altered copies of BASE_GDS: a moved cell, a label added inside a
# cell, a missing layer, an unnamed layer and a file that is never written must fail,
# added met2 and via2 shapes must pass.
layer-compare-cases:
	$(PYTHON_EXE) scripts/layer_compare_cases.py $(BASE_GDS) $(LAYER_CASES) > $(LAYER_CASES).txt
	@cat $(LAYER_CASES).txt
	@unexpected=0; \
	for case in moved_cell:1 changed_cell:1 metal_only:0 missing_layer:1 unknown_layer:1 missing_file:1; do \
		$(PYTHON_EXE) scripts/compare_layers.py $(BASE_GDS) $(LAYER_CASES)/$${case%%:*}.gds \
			> $(LAYER_CASES)/$${case%%:*}.txt; status=$$?; \
		echo "$${case%%:*}: exit $$status, $$(tail -1 $(LAYER_CASES)/$${case%%:*}.txt)"; \
		test $$status -eq $${case##*:} || unexpected=$$((unexpected + 1)); \
	done; \
	echo "$$unexpected unexpected verdicts"; test $$unexpected -eq 0

# Sign-off
# The whole run from a clean checkout: every result to GDS, sign-off and the project's
# own checks (own-checks, from scripts/checks.mk), then the respin's variants on the new
# base (respin-signoff) and their layer comparison. Each verdict is printed at the end.
SIGNOFF = signoff run signoff/ouray_mer.toml -j $(NUM_CORES)

# The verdict word of a sign-off report, as the run's last line gives it
VERDICT = python3 scripts/verdict.py

.PHONY: signoff
# The project's own checks read the final database, and the clock tree and idle power
# sign-off's slow extraction of it.
FINAL_CHECKS = PLACED_ODB=$(RESULTS)/6_final.odb TREE_ODB=$(RESULTS)/6_final.odb \
	CHECK_SPEF=$(BUILD)/signoff/ouray_mer/parasitics/ss_100C_1v60.spef

# The respin's variants are built while the base's sign-off runs, with their output in
# build/signoff/respin_build.log.
signoff: $(RESULTS)/6_final.gds.hash
	@mkdir -p $(BUILD)/signoff
	@rm -f $(BUILD)/signoff/verdicts.txt
	@$(MAKE) --no-print-directory $(addprefix respin-,$(RESPIN_VARIANTS)) > $(BUILD)/signoff/respin_build.log 2>&1 & \
		builds=$$!; \
		$(SIGNOFF) --out $(BUILD)/signoff/ouray_mer; \
		echo "signoff: $$($(VERDICT) $(BUILD)/signoff/ouray_mer/report.json)" >> $(BUILD)/signoff/verdicts.txt; \
		if wait $$builds; then verdict=PASS; else verdict=FAIL; tail -20 $(BUILD)/signoff/respin_build.log; fi; \
		echo "respin build (one, two, both): $$verdict" >> $(BUILD)/signoff/verdicts.txt
	@if $(MAKE) --no-print-directory own-checks $(FINAL_CHECKS); then verdict=PASS; else verdict=FAIL; fi; \
		echo "own-checks: $$verdict" >> $(BUILD)/signoff/verdicts.txt
	@if $(MAKE) --no-print-directory check-floorplan-final; then verdict=PASS; else verdict=FAIL; fi; \
		echo "check-floorplan (final): $$verdict" >> $(BUILD)/signoff/verdicts.txt
	@if $(MAKE) --no-print-directory handoff-check; then verdict=PASS; else verdict=FAIL; fi; \
		echo "handoff-check: $$verdict" >> $(BUILD)/signoff/verdicts.txt
	-@$(MAKE) --no-print-directory respin-signoff
	@cat $(BUILD)/signoff/respin_verdicts.txt >> $(BUILD)/signoff/verdicts.txt 2>/dev/null \
		|| echo "respin: FAIL" >> $(BUILD)/signoff/verdicts.txt
	@if $(MAKE) --no-print-directory layer-compare-variants; then verdict=PASS; else verdict=FAIL; fi; \
		echo "layer-compare (one, two, both): $$verdict" >> $(BUILD)/signoff/verdicts.txt
	@echo "== Verdicts"
	@cat $(BUILD)/signoff/verdicts.txt
	@grep -q '^signoff: SIGNOFF PASS$$' $(BUILD)/signoff/verdicts.txt
	@! grep -q ': FAIL$$' $(BUILD)/signoff/verdicts.txt
	@test -z "$$(grep '^respin ' $(BUILD)/signoff/verdicts.txt | grep -v 'SIGNOFF PASS$$')"

# Layout checks
# CI runs the flow through global placement, held to its constraints and to the plan.
.PHONY: ci-flow check-flow check-floorplan check-floorplan-final clean-flow

ci-flow: $(RESULTS)/3_3_place_gp.odb.hash
	$(MAKE) --no-print-directory check-flow check-floorplan

check-flow: $(RESULTS)/1_2_yosys.v.hash
	for mode in func shift; do \
		ODB=$(RESULTS)/3_3_place_gp.odb SDC=constraints/$$mode.sdc LIBERTY="$(SLOW_LIBERTY)" \
		$(OPENROAD) flow/scripts/flow_checks.tcl || exit 1; \
	done

check-floorplan:
	STAGE=floorplan ODB=$(RESULTS)/2_floorplan.odb FLOW_CONFIG=flow/config.mk \
	$(OPENROAD) scripts/check_floorplan.tcl
	STAGE=place ODB=$(RESULTS)/3_3_place_gp.odb FLOW_CONFIG=flow/config.mk \
	$(OPENROAD) scripts/check_floorplan.tcl

check-floorplan-final: $(RESULTS)/6_final.odb.hash
	STAGE=final ODB=$(RESULTS)/6_final.odb FLOW_CONFIG=flow/config.mk \
	$(OPENROAD) scripts/check_floorplan.tcl

# Small picture of a database for runs/, e.g. make layout-picture ODB=... PNG=runs/routed.png
# The viewer's image is brought down to 640 pixels and 256 colours (ImageMagick), so that
# the committed picture stays small.
layout-picture:
	ODB=$(ODB) PNG=$(PNG) QT_QPA_PLATFORM=offscreen $(OPENROAD) scripts/layout_picture.tcl
	convert $(PNG) -resize 640x -colors 256 PNG8:$(PNG)

clean-flow:
	rm -rf $(FLOW_WORK) $(HANDOFF)

# Respin RTL
# The respin's RTL changes are patches in eco/, applied to a copy of rtl/ in the build
# folder, so that rtl/ stays the base revision that the layout stages rebuild.
ECO_PATCHES = eco/round_half_even.patch eco/overload_flag.patch
ECO_RTL = $(BUILD)/eco/rtl
RESPIN_SIGNOFF = signoff run signoff/ouray_mer_respin.toml -j $(NUM_CORES)

.PHONY: eco-rtl respin-bench respin-function
eco-rtl: $(ECO_RTL)/ouray_mer.v.hash

# Its rule is the respin's variant both, below.

# Whether the base can carry the respin: the nets that the respin's logic reads, searched
# in the netlist of a base floorplan after the dead-logic sweep, and the spare gates of
# each edit in build/eco/spare_count.txt. BASE_FLOORPLAN may name another build's database.
BASE_FLOORPLAN ?= $(RESULTS)/2_floorplan.odb

.PHONY: eco-feasibility
eco-feasibility:
	mkdir -p $(BUILD)/eco
	yosys -q -p "script eco/spare_count.ys; tee -q -o $(BUILD)/eco/spare_count.txt stat"
	ODB=$(BASE_FLOORPLAN) OUT=$(BUILD)/eco/base_floorplan.v $(OPENROAD) eco/write_netlist.tcl
	python3 eco/base_nets.py $(BUILD)/eco/base_floorplan.v $(PDK_LIBERTY)/sky130_fd_sc_hd__ss_100C_1v60.lib \
		> $(BUILD)/eco/base_nets.txt; status=$$?; cat $(BUILD)/eco/base_nets.txt; exit $$status

respin-bench: eco-rtl
	$(RESPIN_SIGNOFF) --only bench --out $(BUILD)/signoff/respin_bench

respin-function: eco-rtl
	$(RESPIN_SIGNOFF) --only design,bench,coverage,mutants --out $(BUILD)/signoff/respin_function

# Respin layout
# Each variant is made from the base's final database by the change scripts in eco/,
# in a results folder of its own, with a netlist synthesized from its own patched RTL
# for equivalence. Both changes together are change one applied to change two's
# database, whose antenna repair is then already done. Each variant's hash follows the
# base's final hash, so a new base rebuilds it.
RESPIN ?= both
RESPIN_PATCHES_one = eco/round_half_even.patch
RESPIN_PATCHES_two = eco/overload_flag.patch
RESPIN_PATCHES_both = $(ECO_PATCHES)
RESPIN_SCRIPT_one = eco/round_half_even.tcl
RESPIN_SCRIPT_two = eco/overload_flag.tcl
RESPIN_SCRIPT_both = eco/round_half_even.tcl
RESPIN_START_one = $(RESULTS)/6_final.odb
RESPIN_START_two = $(RESULTS)/6_final.odb
RESPIN_START_both = $(FLOW_WORK)/results/sky130hd/ouray_mer/respin_two/6_final.odb
RESPIN_RTL_one = $(BUILD)/eco/one/rtl
RESPIN_RTL_two = $(BUILD)/eco/two/rtl
RESPIN_RTL_both = $(ECO_RTL)
RESPIN_SCRIPTS = eco/respin.tcl eco/route_changed.tcl eco/repair_routes.tcl flow/scripts/spare_cells.tcl flow/scripts/clock_tree.tcl \
	flow/scripts/global_route_prepare.tcl flow/scripts/routed_settings.tcl flow/scripts/eco_check.tcl
BASE_FINAL_HASH := $(shell cat $(RESULTS)/6_final.odb.hash 2>/dev/null)

# $(1) variant
define respin_variant
RESPIN_RESULTS_$(1) = $(FLOW_WORK)/results/sky130hd/ouray_mer/respin_$(1)
RESPIN_LOGS_$(1) = $(FLOW_WORK)/logs/sky130hd/ouray_mer/respin_$(1)
RESPIN_REPORTS_$(1) = $(FLOW_WORK)/reports/sky130hd/ouray_mer/respin_$(1)
RESPIN_RTL_HASH_$(1) := $$(call content_hash,$(RTL) $$(RESPIN_PATCHES_$(1)),,)
RESPIN_SYNTH_HASH_$(1) := $$(call content_hash,flow/scripts/synth.tcl flow/scripts/sram_views.tcl,Ouray-MER.*|Design|SRAM views|Corners|Synthesis,$$(RESPIN_RTL_HASH_$(1)))
RESPIN_HASH_$(1) := $$(call content_hash,$$(RESPIN_SCRIPT_$(1)) $(RESPIN_SCRIPTS),,$(if $(filter both,$(1)),$$(RESPIN_HASH_two),$(BASE_FINAL_HASH)))
RESPIN_GDS_HASH_$(1) := $$(call content_hash,,Finishing,$$(RESPIN_HASH_$(1)))
ORFS_$(1) = $(ORFS) FLOW_VARIANT=respin_$(1)

$$(RESPIN_RTL_$(1))/ouray_mer.v.hash: $$(call stale,$$(RESPIN_RTL_$(1))/ouray_mer.v,$$(RESPIN_RTL_HASH_$(1)))
	rm -rf $$(RESPIN_RTL_$(1))
	mkdir -p $$(RESPIN_RTL_$(1))
	cp $(RTL) $$(RESPIN_RTL_$(1))
	for patch in $$(RESPIN_PATCHES_$(1)); do \
		patch --batch --forward --no-backup-if-mismatch --quiet -p1 -d $$(dir $$(RESPIN_RTL_$(1))) < $$$$patch || exit 1; \
	done
	echo $$(RESPIN_RTL_HASH_$(1)) > $$@

$$(RESPIN_RESULTS_$(1))/1_2_yosys.v.hash: $$(RESPIN_RTL_$(1))/ouray_mer.v.hash \
		$$(call stale,$$(RESPIN_RESULTS_$(1))/1_2_yosys.v,$$(RESPIN_SYNTH_HASH_$(1)))
	tclsh flow/scripts/sram_views.tcl $(FLOW_WORK)/views $(SRAM_MACROS)
	$$(ORFS_$(1)) clean_synth
	$$(ORFS_$(1)) VERILOG_FILES="$$(addprefix $$(abspath $$(RESPIN_RTL_$(1)))/,$(notdir $(RTL)))" do-yosys-canonicalize do-yosys
	echo $$(RESPIN_SYNTH_HASH_$(1)) > $$@

# The change scripts rewire spare cells and route the changed nets; the result is then
# held to the base's placement, fill and routing rules by the timing ECO's own check.
$$(RESPIN_RESULTS_$(1))/6_final.odb.hash: $$(RESPIN_START_$(1)).hash \
		$$(call stale,$$(RESPIN_RESULTS_$(1))/6_final.odb,$$(RESPIN_HASH_$(1)))
	mkdir -p $$(RESPIN_RESULTS_$(1)) $$(RESPIN_LOGS_$(1)) $$(RESPIN_REPORTS_$(1))
	rm -f $$(RESPIN_RESULTS_$(1))/6_final.* $$(RESPIN_REPORTS_$(1))/7_*
	ODB=$$(RESPIN_START_$(1)) OUT=$$(RESPIN_RESULTS_$(1))/6_final.odb DEF=$$(RESPIN_RESULTS_$(1))/6_final.def \
	DRC_REPORT=$$(RESPIN_REPORTS_$(1))/7_eco_drc.rpt $(ECO_ENV) LIBERTY="$(SLOW_LIBERTY)" \
	$(OPENROAD) $$(RESPIN_SCRIPT_$(1)) > $$(RESPIN_LOGS_$(1))/7_eco.log 2>&1 \
		|| { tail -20 $$(RESPIN_LOGS_$(1))/7_eco.log; exit 1; }
	ODB=$$(RESPIN_RESULTS_$(1))/6_final.odb REFERENCE_ODB=$(RESULTS)/6_final.odb \
	DRC_REPORT=$$(RESPIN_REPORTS_$(1))/7_eco_drc.rpt ANTENNA_REPORT=$$(RESPIN_REPORTS_$(1))/7_eco_antennas.log \
	$(OPENROAD) flow/scripts/eco_check.tcl > $$(RESPIN_LOGS_$(1))/7_eco_check.log 2>&1 \
		|| { tail -20 $$(RESPIN_LOGS_$(1))/7_eco_check.log; exit 1; }
	echo $$(RESPIN_HASH_$(1)) > $$@

$$(RESPIN_RESULTS_$(1))/6_final.gds.hash: $$(RESPIN_RESULTS_$(1))/6_final.odb.hash \
		$$(call stale,$$(RESPIN_RESULTS_$(1))/6_final.gds,$$(RESPIN_GDS_HASH_$(1)))
	$$(ORFS_$(1)) do-gds
	echo $$(RESPIN_GDS_HASH_$(1)) > $$@

.PHONY: respin-$(1)
respin-$(1): $$(RESPIN_RESULTS_$(1))/6_final.gds.hash $$(RESPIN_RESULTS_$(1))/1_2_yosys.v.hash
endef
$(foreach variant,$(RESPIN_VARIANTS),$(eval $(call respin_variant,$(variant))))

.PHONY: respin respin-signoff
respin: respin-$(RESPIN)

# Every variant side by side, a third of the cores each, with its output in
# build/signoff/respin_VARIANT.log and each verdict in build/signoff/respin_verdicts.txt
RESPIN_JOBS = $(shell n=$$(( $(NUM_CORES) / 3 )); echo $$(( n > 0 ? n : 1 )))

respin-signoff: $(addprefix respin-,$(RESPIN_VARIANTS))
	@mkdir -p $(BUILD)/signoff
	@rm -f $(BUILD)/signoff/respin_verdicts.txt
	@for variant in $(RESPIN_VARIANTS); do \
		signoff run signoff/ouray_mer_respin.toml -j $(RESPIN_JOBS) -D variant=$$variant \
			--out $(BUILD)/signoff/respin_$$variant > $(BUILD)/signoff/respin_$$variant.log 2>&1 & \
	done; wait
	@for variant in $(RESPIN_VARIANTS); do \
		tail -1 $(BUILD)/signoff/respin_$$variant.log; \
		echo "respin $$variant: $$($(VERDICT) $(BUILD)/signoff/respin_$$variant/report.json)" \
			>> $(BUILD)/signoff/respin_verdicts.txt; \
	done
	@cat $(BUILD)/signoff/respin_verdicts.txt
	@! grep -v -q 'SIGNOFF PASS$$' $(BUILD)/signoff/respin_verdicts.txt

# CI
# The README's test command. Each step runs even if an earlier one failed, and the
# last line counts them.
CI_STEPS = model-test cases-check signoff-function respin-bench ci-flow signoff-early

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

signoff-early: $(RESULTS)/3_3_place_gp.odb.hash
	$(SIGNOFF) --early $(RESULTS)/3_3_place_gp.odb --out $(BUILD)/signoff/early
include scripts/checks.mk
