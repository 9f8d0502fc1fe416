# Flow from RTL through placement, included by the root Makefile.
#
# Every stage writes one file under build/flow/ and runs again only when the content of
# its inputs changes. A stamp per stage holds the hash of its input files and settings,
# and is rewritten only when that hash differs.

include flow/config.mk

FLOW_OUT ?= build/flow
DESIGN_JSON ?= design.json
FLOW_CPUS ?= 9-14

design_field = $(shell python3 -c 'import json; value = json.load(open("$(DESIGN_JSON)"))["$(1)"]; print(" ".join(value) if isinstance(value, list) else value)' 2>/dev/null)
DESIGN_TOP := $(call design_field,top)
DESIGN_FILES := $(call design_field,files)
DESIGN_INC := $(call design_field,inc)

export FLOW_OUT DESIGN_TOP DESIGN_FILES DESIGN_INC
export FLOW_THREADS CLOCK_PERIOD_PS VT_ORDER DONT_USE_CELLS
export CORE_WIDTH CORE_HEIGHT CORE_MARGIN MACRO_MASTER MACRO_ORIENTATIONS MACRO_CHANNEL MACRO_HALO
export TAP_DISTANCE PIN_LAYER_HORIZONTAL PIN_LAYER_VERTICAL SUPPLY_PIN_LAYER
export PLACE_DENSITY GPL_TIMING_DRIVEN SCAN_CHAINS SCAN_BALANCE_PCT MIN_ROUTING_LAYER MAX_ROUTING_LAYER
export CLOCK_GATE_SINKS MIN_CLOCK_LAYER CLOCK_WIRE_LAYER CTS_BUFFER_SIZES CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER
export MACRO_CLOCK_LEAD_PS MACRO_TAP_BUFFER_SIZE MACRO_TAP_BUFFER_PS MACRO_TAP_RADIUS MACRO_TAP_DIRECT MACRO_TAP_TRIALS MACRO_CLOCK_TOLERANCE_PS MACRO_HALO PORT_CLOCK_LEAD_PS PORT_CLOCK_TOLERANCE_PS PORT_TAP_BUFFER_SIZE PORT_TAP_BUFFER_PS PORT_TAP_RADIUS SETUP_MARGIN_PS HOLD_MARGIN_PS INPUT_HOLD_MARGIN_PS HOLD_SETUP_MARGIN_PS HOLD_BUFFER_PCT HOLD_SWAP_SETUP_PS SLEW_MARGIN_PCT FLOP_SWAP_HOLD_PS ECO_HOLD_MARGIN_PS ECO_HOLD_BUFFER ECO_SLEW_BUFFER ECO_CELL_CLEARANCE_UM ECO_CHECK_MARGIN_UM ECO_CHECK_ROUNDS MAX_FANOUT
export ROUTING_ADJUSTMENTS DETAILED_ROUTE_ITERATIONS ROUTE_THREADS

PINNED := taskset -c $(FLOW_CPUS)
OPENROAD := $(PINNED) openroad -exit -no_splash -threads $(FLOW_THREADS)
ROUTE_CPUS ?= 0-13
ROUTE_OPENROAD := taskset -c $(ROUTE_CPUS) openroad -exit -no_splash -threads $(ROUTE_THREADS)
ROUTE_PYTHON := taskset -c $(ROUTE_CPUS) openroad -python -exit
# OpenROAD reads a stage's main script line by line as it runs, so each stage runs a copy of
# it, and the script may be edited meanwhile.
stage_script = $(shell mkdir -p $(FLOW_OUT)/scripts && cp $(1) $(FLOW_OUT)/scripts/ && echo $(FLOW_OUT)/scripts/$(notdir $(1)))
OPENROAD_PYTHON := $(PINNED) openroad -python -exit
LOGS := $(FLOW_OUT)/logs
STAMPS := $(FLOW_OUT)/stamps
CONSTRAINTS := constraints/eja_func.sdc flow/eja_flow.sdc
OPENROAD_COMMON := flow/common.tcl flow/platform.tcl $(CONSTRAINTS)

# stage inputs: files, then the settings that the stage reads
synth_files := $(DESIGN_JSON) $(DESIGN_FILES) flow/synth.tcl flow/platform.tcl flow/abc.script
synth_settings := DESIGN_TOP CLOCK_PERIOD_PS VT_ORDER DONT_USE_CELLS MACRO_MASTER
floorplan_files := $(FLOW_OUT)/synth.v flow/floorplan.tcl flow/pins.tcl flow/pdn.tcl $(OPENROAD_COMMON)
floorplan_settings := CORE_WIDTH CORE_HEIGHT CORE_MARGIN MACRO_MASTER MACRO_ORIENTATIONS MACRO_CHANNEL \
  MACRO_HALO TAP_DISTANCE PIN_LAYER_HORIZONTAL PIN_LAYER_VERTICAL SUPPLY_PIN_LAYER VT_ORDER
global_files := $(FLOW_OUT)/1_floorplan.odb flow/place_global.tcl $(OPENROAD_COMMON)
global_settings := PLACE_DENSITY GPL_TIMING_DRIVEN MIN_ROUTING_LAYER MAX_ROUTING_LAYER VT_ORDER
scan_files := $(FLOW_OUT)/2_1_global.odb flow/scan_stitch.py
scan_settings := SCAN_CHAINS SCAN_BALANCE_PCT
place_files := $(FLOW_OUT)/2_2_scan.odb flow/place_detail.tcl $(OPENROAD_COMMON)
place_settings := MIN_ROUTING_LAYER MAX_ROUTING_LAYER VT_ORDER MAX_FANOUT
checks_files := $(FLOW_OUT)/2_2_scan.odb flow/check_placed.tcl $(OPENROAD_COMMON)
checks_settings := VT_ORDER
repair_settings := SETUP_MARGIN_PS HOLD_MARGIN_PS HOLD_BUFFER_PCT MIN_CLOCK_LAYER CLOCK_WIRE_LAYER \
  MIN_ROUTING_LAYER MAX_ROUTING_LAYER VT_ORDER DONT_USE_CELLS
cts_files := $(FLOW_OUT)/2_place.odb flow/cts.tcl $(OPENROAD_COMMON)
cts_settings := $(repair_settings) CLOCK_GATE_SINKS CTS_BUFFER_SIZES CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER MACRO_MASTER \
  MACRO_CLOCK_LEAD_PS MACRO_TAP_BUFFER_SIZE MACRO_TAP_BUFFER_PS MACRO_TAP_RADIUS MACRO_TAP_DIRECT MACRO_TAP_TRIALS MACRO_CLOCK_TOLERANCE_PS MACRO_HALO MAX_FANOUT \
  PORT_CLOCK_LEAD_PS PORT_CLOCK_TOLERANCE_PS PORT_TAP_BUFFER_SIZE PORT_TAP_BUFFER_PS PORT_TAP_RADIUS
grt_files := $(FLOW_OUT)/3_cts.odb flow/route_global.tcl $(OPENROAD_COMMON)
grt_settings := $(repair_settings) ROUTING_ADJUSTMENTS SLEW_MARGIN_PCT INPUT_HOLD_MARGIN_PS HOLD_SETUP_MARGIN_PS MAX_FANOUT
route_files := $(FLOW_OUT)/4_grt.odb flow/route_detail.tcl $(OPENROAD_COMMON)
route_settings := ROUTE_THREADS MIN_CLOCK_LAYER MIN_ROUTING_LAYER MAX_ROUTING_LAYER DETAILED_ROUTE_ITERATIONS VT_ORDER
eco_files := $(FLOW_OUT)/5_route.odb flow/eco.tcl flow/eco_apply.tcl flow/eco_route.py flow/wire_shapes.py \
  flow/eco_rounds.py flow/eco_check.tcl flow/eco_timing.tcl \
  $(OPENROAD_COMMON)
eco_settings := VT_ORDER DONT_USE_CELLS HOLD_SWAP_SETUP_PS FLOP_SWAP_HOLD_PS ECO_HOLD_MARGIN_PS ECO_HOLD_BUFFER \
  ECO_SLEW_BUFFER ECO_CELL_CLEARANCE_UM ECO_CHECK_MARGIN_UM ECO_CHECK_ROUNDS MAX_FANOUT ROUTE_THREADS MIN_CLOCK_LAYER MIN_ROUTING_LAYER MAX_ROUTING_LAYER ROUTING_ADJUSTMENTS \
  DETAILED_ROUTE_ITERATIONS
final_files := $(FLOW_OUT)/5_eco.odb flow/finish.tcl $(OPENROAD_COMMON)
final_settings := VT_ORDER
gds_files := $(FLOW_OUT)/6_final.odb flow/platform.tcl flow/gds.sh
gds_settings := VT_ORDER MACRO_MASTER

.PHONY: synth floorplan place cts grt route eco final gds views integration-figures ci-flow floorplan-check early flow-clean FORCE
.DELETE_ON_ERROR:

synth: $(FLOW_OUT)/synth.v
floorplan: $(FLOW_OUT)/1_floorplan.odb
place: $(FLOW_OUT)/2_place.odb $(FLOW_OUT)/reports/placed.png
cts: $(FLOW_OUT)/3_cts.odb
grt: $(FLOW_OUT)/4_grt.odb
route: $(FLOW_OUT)/5_route.odb
eco: $(FLOW_OUT)/5_eco.odb
final: $(FLOW_OUT)/6_final.odb $(FLOW_OUT)/reports/routed.png
gds: $(FLOW_OUT)/6_final.gds

# Hand-off views under views/: GDS with fill, abstract LEF, netlists with and without the
# physical-only cells, and for each sign-off corner a SPEF and a timing model, each corner in a
# session of its own; then the SDC of each mode.
VIEWS := $(FLOW_OUT)/views
VIEW_CORNERS := SS TT FF
view_files := $(FLOW_OUT)/6_final.odb flow/common.tcl flow/platform.tcl
views: $(VIEWS)/eja.gds $(VIEWS)/eja.lef $(VIEWS)/eja.v $(VIEWS)/eja_physical.v \
  $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/eja_$(corner).lib $(VIEWS)/eja_$(corner).spef) \
  $(VIEWS)/eja_func.sdc $(VIEWS)/eja_shift.sdc

$(VIEWS)/eja.gds: $(FLOW_OUT)/6_final.gds
	@mkdir -p $(VIEWS)
	cp $< $@

$(VIEWS)/eja.lef $(VIEWS)/eja.v $(VIEWS)/eja_physical.v &: $(view_files) flow/views_abstract.tcl
	@mkdir -p $(VIEWS) $(LOGS)
	$(OPENROAD) $(call stage_script,flow/views_abstract.tcl) > $(LOGS)/views_abstract.log 2>&1 \
	  || { tail -30 $(LOGS)/views_abstract.log; exit 1; }

$(VIEWS)/eja_%.lib $(VIEWS)/eja_%.spef: $(view_files) flow/views_timing.tcl constraints/eja_func.sdc
	@mkdir -p $(VIEWS) $(LOGS)
	VIEW_CORNER=$* $(OPENROAD) $(call stage_script,flow/views_timing.tcl) > $(LOGS)/views_$*.log 2>&1 \
	  || { tail -30 $(LOGS)/views_$*.log; exit 1; }

$(VIEWS)/eja_%.sdc: constraints/eja_%.sdc
	@mkdir -p $(VIEWS)
	cp $< $@

# Figures of the integration notes from the views: at each corner the flat design with its SPEF,
# then the corner's timing model in a parent of one instance, each in a session of its own
# (flow/integration_figures.tcl; scripts/integration_figures.py makes the tables).
FIGURES := $(FLOW_OUT)/integration
integration-figures: $(foreach corner,$(VIEW_CORNERS),$(FIGURES)/flat_$(corner).txt $(FIGURES)/model_$(corner).txt)

$(FIGURES)/flat_%.txt: $(view_files) $(VIEWS)/eja_%.spef flow/integration_figures.tcl constraints/eja_func.sdc
	@mkdir -p $(FIGURES) $(LOGS)
	FIGURE_VIEW=flat VIEW_CORNER=$* $(OPENROAD) $(call stage_script,flow/integration_figures.tcl) \
	  > $(LOGS)/integration_flat_$*.log 2>&1 || { tail -30 $(LOGS)/integration_flat_$*.log; exit 1; }

$(FIGURES)/model_%.txt: $(FIGURES)/flat_%.txt $(VIEWS)/eja_%.lib $(VIEWS)/eja.lef flow/integration_figures.tcl
	FIGURE_VIEW=model VIEW_CORNER=$* $(OPENROAD) $(call stage_script,flow/integration_figures.tcl) \
	  > $(LOGS)/integration_model_$*.log 2>&1 || { tail -30 $(LOGS)/integration_model_$*.log; exit 1; }

# The CI part of the flow, in its own folder: synthesis through global placement (without
# the timing-driven passes) and scan stitching, then the checks of constraints, macros,
# supplies, floorplan and scan targets.
ci-flow:
	$(MAKE) FLOW_OUT=$(FLOW_OUT)/ci GPL_TIMING_DRIVEN=0 $(FLOW_OUT)/ci/reports/2_2_scan_checks.txt floorplan-check

$(STAMPS)/%.hash: FORCE
	@mkdir -p $(@D) $(LOGS)
	@{ sha256sum $($*_files); $(foreach name,$($*_settings),echo '$(name)=$($(name))';) } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(STAMPS)/floorplan.hash: $(FLOW_OUT)/synth.v
$(STAMPS)/global.hash: $(FLOW_OUT)/1_floorplan.odb
$(STAMPS)/scan.hash: $(FLOW_OUT)/2_1_global.odb
$(STAMPS)/place.hash $(STAMPS)/checks.hash: $(FLOW_OUT)/2_2_scan.odb
$(STAMPS)/cts.hash: $(FLOW_OUT)/2_place.odb
$(STAMPS)/grt.hash: $(FLOW_OUT)/3_cts.odb
# An ECO's build folder gets its routed database from the ECO stage (flow/eco1.mk).
ifndef ECO_ROUTED
$(STAMPS)/route.hash: $(FLOW_OUT)/4_grt.odb
endif
$(STAMPS)/eco.hash: $(FLOW_OUT)/5_route.odb
$(STAMPS)/final.hash: $(FLOW_OUT)/5_eco.odb
$(STAMPS)/gds.hash: $(FLOW_OUT)/6_final.odb

$(FLOW_OUT)/synth.v: $(STAMPS)/synth.hash
	TMPDIR=/tmp $(PINNED) yosys -c flow/synth.tcl > $(LOGS)/synth.log 2>&1 || { tail -30 $(LOGS)/synth.log; exit 1; }

$(FLOW_OUT)/1_floorplan.odb: $(STAMPS)/floorplan.hash
	$(OPENROAD) $(call stage_script,flow/floorplan.tcl) > $(LOGS)/1_floorplan.log 2>&1 || { tail -30 $(LOGS)/1_floorplan.log; exit 1; }

$(FLOW_OUT)/2_1_global.odb: $(STAMPS)/global.hash
	$(OPENROAD) $(call stage_script,flow/place_global.tcl) > $(LOGS)/2_1_global.log 2>&1 || { tail -30 $(LOGS)/2_1_global.log; exit 1; }

$(FLOW_OUT)/2_2_scan.odb: $(STAMPS)/scan.hash
	$(OPENROAD_PYTHON) flow/scan_stitch.py $(FLOW_OUT)/2_1_global.odb $@ $(FLOW_OUT)/reports/scan_chains.txt \
	  > $(LOGS)/2_2_scan.log 2>&1 || { tail -30 $(LOGS)/2_2_scan.log; exit 1; }

$(FLOW_OUT)/2_place.odb: $(STAMPS)/place.hash
	$(OPENROAD) $(call stage_script,flow/place_detail.tcl) > $(LOGS)/2_place.log 2>&1 || { tail -30 $(LOGS)/2_place.log; exit 1; }

$(FLOW_OUT)/3_cts.odb: $(STAMPS)/cts.hash
	$(OPENROAD) $(call stage_script,flow/cts.tcl) > $(LOGS)/3_cts.log 2>&1 || { tail -30 $(LOGS)/3_cts.log; exit 1; }

$(FLOW_OUT)/4_grt.odb: $(STAMPS)/grt.hash
	$(OPENROAD) $(call stage_script,flow/route_global.tcl) > $(LOGS)/4_grt.log 2>&1 || { tail -30 $(LOGS)/4_grt.log; exit 1; }

ifndef ECO_ROUTED
$(FLOW_OUT)/5_route.odb: $(STAMPS)/route.hash
	$(ROUTE_OPENROAD) $(call stage_script,flow/route_detail.tcl) > $(LOGS)/5_route.log 2>&1 || { tail -30 $(LOGS)/5_route.log; exit 1; }
endif

# The route of the ECO's buffers: in rounds with every other wire held (flow/eco_rounds.py) on
# release 1.0, and as a route of the whole block on the guides kept (flow/eco1_route.py, which
# says why) on a database that an ECO stage has routed so (flow/eco1.mk).
ifndef ECO_ROUTED
define eco_route_step
ECO_ROUTE_PYTHON="$(ROUTE_PYTHON)" ECO_ROUTE_OPENROAD="$(ROUTE_OPENROAD)" ECO_OPENROAD="$(OPENROAD)" \
	  ECO_CHECK_SCRIPT=$(call stage_script,flow/eco_check.tcl) ECO_TIMING_SCRIPT=$(call stage_script,flow/eco_timing.tcl) \
	  python3 flow/eco_rounds.py > $(LOGS)/5_eco_route.log 2>&1 || { tail -30 $(LOGS)/5_eco_route.log; rm -f $@; exit 1; }
endef
else
# The whole-block route can leave setup a few ps short, which flavour swaps mend without a
# route (flow/eco1_swaps.tcl); timing is then extracted again.
eco_files += flow/eco1_route.py flow/eco1_swaps.tcl
eco_settings += ECO1_SWAP_SETUP_PS
define eco_route_step
ECO1_ROUTE_ALL=1 $(ROUTE_PYTHON) flow/eco1_route.py > $(LOGS)/5_eco_route.log 2>&1 || { tail -30 $(LOGS)/5_eco_route.log; rm -f $@; exit 1; }
	$(OPENROAD) $(call stage_script,flow/eco_timing.tcl) > $(LOGS)/5_eco_timing.log 2>&1 || { tail -30 $(LOGS)/5_eco_timing.log; rm -f $@; exit 1; }
	$(OPENROAD) $(call stage_script,flow/eco1_swaps.tcl) > $(LOGS)/5_eco1_swaps.log 2>&1 || { tail -30 $(LOGS)/5_eco1_swaps.log; rm -f $@; exit 1; }
	$(OPENROAD) $(call stage_script,flow/eco_timing.tcl) > $(LOGS)/5_eco_timing_swapped.log 2>&1 || { tail -30 $(LOGS)/5_eco_timing_swapped.log; rm -f $@; exit 1; }
endef
endif

$(FLOW_OUT)/5_eco.odb: $(STAMPS)/eco.hash
	$(OPENROAD) $(call stage_script,flow/eco.tcl) > $(LOGS)/5_eco.log 2>&1 || { tail -30 $(LOGS)/5_eco.log; exit 1; }
	$(OPENROAD) $(call stage_script,flow/eco_apply.tcl) > $(LOGS)/5_eco_apply.log 2>&1 || { tail -30 $(LOGS)/5_eco_apply.log; exit 1; }
	rm -f $@ $(FLOW_OUT)/reports/5_eco.txt
	$(eco_route_step)
	@test -s $@ -a -s $(FLOW_OUT)/reports/5_eco.txt || { tail -30 $(LOGS)/5_eco_route.log; echo "5_eco_route ended without its database and report"; rm -f $@; exit 1; }

$(FLOW_OUT)/6_final.odb: $(STAMPS)/final.hash
	$(OPENROAD) $(call stage_script,flow/finish.tcl) > $(LOGS)/6_final.log 2>&1 || { tail -30 $(LOGS)/6_final.log; exit 1; }

$(FLOW_OUT)/6_final.gds: $(STAMPS)/gds.hash
	$(PINNED) bash flow/gds.sh > $(LOGS)/6_gds.log 2>&1 || { tail -30 $(LOGS)/6_gds.log; exit 1; }

$(FLOW_OUT)/reports/routed.png: $(FLOW_OUT)/6_final.odb scripts/layout_picture.py
	$(OPENROAD_PYTHON) scripts/layout_picture.py $(FLOW_OUT)/6_final.odb $@ \
	  > $(LOGS)/picture_routed.log 2>&1 || { tail -30 $(LOGS)/picture_routed.log; exit 1; }

$(FLOW_OUT)/reports/2_2_scan_checks.txt: $(STAMPS)/checks.hash
	CHECK_DB=$(FLOW_OUT)/2_2_scan.odb $(OPENROAD) $(call stage_script,flow/check_placed.tcl) > $(LOGS)/2_2_scan_checks.log 2>&1 \
	  || { tail -30 $(LOGS)/2_2_scan_checks.log; exit 1; }

$(FLOW_OUT)/reports/placed.png: $(FLOW_OUT)/2_place.odb scripts/layout_picture.py
	$(OPENROAD_PYTHON) scripts/layout_picture.py $(FLOW_OUT)/2_place.odb $@ \
	  > $(LOGS)/picture.log 2>&1 || { tail -30 $(LOGS)/picture.log; exit 1; }

# Floorplan and scan targets on the placed design, after the same check is seen to fail on
# a floorplan built to break every rule.
floorplan-check: $(FLOW_OUT)/2_2_scan.odb
	$(OPENROAD_PYTHON) scripts/check_floorplan.py --expect-fail tests/cases/floorplan_bad/expected.txt \
	  tests/cases/floorplan_bad/eja_bad.def flow/config.mk
	$(OPENROAD_PYTHON) scripts/check_floorplan.py $(FLOW_OUT)/2_2_scan.odb flow/config.mk

# Early sign-off of constraints and taps on the database that CI places.
early:
	$(MAKE) FLOW_OUT=$(FLOW_OUT)/ci GPL_TIMING_DRIVEN=0 $(FLOW_OUT)/ci/2_2_scan.odb
	signoff run signoff/eja.toml --early $(FLOW_OUT)/ci/2_2_scan.odb

flow-clean:
	rm -rf $(FLOW_OUT)
