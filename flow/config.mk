# Ouray-MER in OpenROAD-flow-scripts, sky130hd

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
FLOW_SCRIPTS = $(PROJECT_ROOT)/flow/scripts
PDK_LIBRARY = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib

export DESIGN_NAME = ouray_mer
export PLATFORM = sky130hd
export WORK_HOME ?= $(PROJECT_ROOT)/build/flow

# Design
# The flow times the functional mode with scan_en and scan_mode free (constraints/flow.sdc).
# FLOW_SDC_FILE stays set in every stage, where the flow unsets SDC_FILE.
export VERILOG_FILES = $(sort $(wildcard $(PROJECT_ROOT)/rtl/*.v))
export FLOW_SDC_FILE = $(PROJECT_ROOT)/constraints/flow.sdc
export SDC_FILE = $(FLOW_SDC_FILE)

# SRAM views
# Liberty and LEF are run-time copies made by sram_views.tcl, see the Makefile.
SRAM_MACROS = sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8
export SRAM_VIEWS = $(WORK_HOME)/views
export ADDITIONAL_LEFS = $(foreach macro,$(SRAM_MACROS),$(SRAM_VIEWS)/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(SRAM_MACROS),$(SRAM_VIEWS)/$(macro).lib)
export ADDITIONAL_GDS = $(foreach macro,$(SRAM_MACROS),$(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/$(macro).gds)

# Corners
# The SRAMs have a typical view only, which serves both corners.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PDK_LIBRARY)/sky130_fd_sc_hd__ss_100C_1v60.lib $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(PDK_LIBRARY)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(ADDITIONAL_LIBS)

# Synthesis
export SYNTH_SCRIPT = $(FLOW_SCRIPTS)/synth.tcl
export SYNTH_HIERARCHICAL = 1
export SYNTH_ARGS = -noabc -booth
export SYNTH_FULL_ADDERS = 0
export SYNTH_MAP_LIBERTY = $(PDK_LIBRARY)/sky130_fd_sc_hd__ss_100C_1v60.lib
export ABC_CLOCK_PERIOD_IN_PS = 13333
export CLOCK_GATE_CELL = sky130_fd_sc_hd__sdlclkp_4

# Floorplan
# The flow's wire estimates follow sign-off's extraction at each corner (set_rc.tcl).
export LAYER_PARASITICS_FILE = $(FLOW_SCRIPTS)/set_rc.tcl
# Every setup repair of the flow, from this stage on, keeps 0.1 ns in hand for the
# difference between its estimates and sign-off's extraction.
export SETUP_SLACK_MARGIN = 0.1
# At 46% and 40% the channels' routing tracks ran out in global routing, and 32% still
# left 235 overflow, so the core is sized for 30% (runs/congestion.rst, R1 to R38).
# OUTLINE=46 sizes the core for the specification's 46% and places the macros by the
# map of floorplan_map.tcl for it (run O46).
export OUTLINE ?= 30
ifeq ($(OUTLINE),46)
export CELL_UTILIZATION = 46
else
export CELL_UTILIZATION = 30
endif
export PRE_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/floorplan_start.tcl
export FOOTPRINT_TCL = $(FLOW_SCRIPTS)/pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_replace.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/macros.tcl
# The SRAM pins are on met3 and met4, so cells may stand close to the macros. A halo of
# 10 um took a fifth of the free area.
export MACRO_PLACE_HALO = 2 2
export TAPCELL_TCL = $(FLOW_SCRIPTS)/tapcell.tcl
export PDN_TCL = $(FLOW_SCRIPTS)/pdn.tcl
export POST_PDN_TCL = $(FLOW_SCRIPTS)/supply_pins.tcl

# Routing layers
# Signals on met1 to met4, clocks on met3 and met4
export MIN_ROUTING_LAYER = met1
export MAX_ROUTING_LAYER = met4
export MIN_CLK_ROUTING_LAYER = met3

# Placement
# With 0.20 the channels were 90 to 100% full after placement (80 bins of 100 um), and
# the clock tree's gates and buffers could no longer be legalized there.
export PLACE_DENSITY_LB_ADDON = 0.05
export GPL_TIMING_DRIVEN = 1
# Repair of slew and capacitance keeps a fifth of each limit in hand for what the
# estimates still miss: detours round full channels, and the diodes of antenna repair.
export SLEW_MARGIN = 20
export CAP_MARGIN = 20
# Routability-driven placement read 70% of the routing tiles as overflowed, raised the
# target density to 0.96 and packed the channels to 90% and more, where the clock tree's
# cells could then not be legalized (run I1).
export GPL_ROUTABILITY_DRIVEN = 0
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/post_global_place.tcl
export PRE_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/detail_place.tcl
# Legalization moves some cells across the 150 um squares, so squares that then lack a
# spare type get the missing ones after detailed placement.
export POST_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/spares_top_up.tcl

# Clock tree
# Timing is repaired in POST_CTS_TCL, after the SDC has been read again on the built tree.
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/cts_prepare.tcl
export POST_CTS_TCL = $(FLOW_SCRIPTS)/cts_finish.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN = 0.05

# Global routing
# Repair and antennas are in POST_GLOBAL_ROUTE_TCL, which routes every net again after
# the repair, and antennas get a ratio margin.
export SKIP_INCREMENTAL_REPAIR = 1
export GLOBAL_ROUTE_ARGS = -congestion_iterations 50 -congestion_report_iter_step 10 -verbose
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/global_route_prepare.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/global_route_finish.tcl
export SKIP_ANTENNA_REPAIR = 1

# Detailed routing
# Every li1-to-met1 via lands inside its pin's li1 shape, so the respin, which may
# change only mcon and the metals, leaves li1 as it is where it joins or leaves a spare.
# Pin access on R44's tree found no pin without an access point that it had not
# found without this rule (6 either way).
export VIA_IN_PIN_MIN_LAYER = li1
export VIA_IN_PIN_MAX_LAYER = li1

# Finishing
export PWR_NETS_VOLTAGES = VPWR 1.60
export GND_NETS_VOLTAGES = VGND 0.0
