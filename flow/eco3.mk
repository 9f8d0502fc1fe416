# Release 1.3, ECO 3: the patched design on release 1.2's final database.
# Included by the root Makefile after flow/eco2.mk.
#
# The design of release 1.1 stays as flow/eco1.mk builds it. The patches of eco/eco1_* and then
# those of eco/eco3_* change a copy of the repository under build/eco3/src, whose design.json
# names the patched files.

ECO3 := build/eco3
ECO3_SRC := $(ECO3)/src
ECO3_DESIGN := $(ECO3_SRC)/design.json
ECO3_PATCHES := $(ECO1_PATCHES) $(sort $(wildcard eco/eco3_*.patch))
ECO3_CONFIG := signoff/eja_eco3.toml

.PHONY: eco3-src eco3-bench latency-bound mutant-proof-eco3

eco3-src: $(ECO3_DESIGN)

$(ECO3_DESIGN): $(ECO3_PATCHES) design.json $(wildcard rtl/* tb/* constraints/*)
	rm -rf $(ECO3_SRC).new
	mkdir -p $(ECO3_SRC).new
	cp -r rtl tb constraints design.json $(ECO3_SRC).new/
	for patch in $(ECO3_PATCHES); do patch -s -p1 -d $(ECO3_SRC).new < $$patch || exit 1; done
	rm -rf $(ECO3_SRC)
	mv $(ECO3_SRC).new $(ECO3_SRC)

# Bench of the patched design through the sign-off command
eco3-bench: $(ECO3_DESIGN)
	signoff run $(ECO3_CONFIG) --only lock,design,bench --out build/signoff/eco3_bench -j $(SIGNOFF_CORES)

# Worst CDR loop latency of the mended window over every carry sequence, after two runs that
# must fail: release 1.1's window, and a copy of the mended one whose beat rule is cut back to
# ROOM_LIMIT alone while the search keeps the mended rule
LATENCY_OUT := build/checks/latency_bound

latency-bound: $(ECO1_DESIGN) $(ECO3_DESIGN)
	$(PYTHON) scripts/latency_bound.py --expect-fail --policy room $(ECO1_SRC)/rtl $(LATENCY_OUT)/release_1_1
	rm -rf $(LATENCY_OUT)/cut && mkdir -p $(LATENCY_OUT)/cut && cp $(ECO3_SRC)/rtl/*.sv $(LATENCY_OUT)/cut/
	sed -i 's/(room_next | (step_next \& room_step_next))/room_next/' $(LATENCY_OUT)/cut/eja_window.sv
	! cmp -s $(LATENCY_OUT)/cut/eja_window.sv $(ECO3_SRC)/rtl/eja_window.sv
	$(PYTHON) scripts/latency_bound.py --expect-fail $(LATENCY_OUT)/cut $(LATENCY_OUT)/cut_run
	$(PYTHON) scripts/latency_bound.py $(ECO3_SRC)/rtl $(LATENCY_OUT)/release_1_3

# The drain-end mutant of the window proved on release 1.3's window, after its two runs that
# must fail (the sign-off command's own proof of it can end at its CPU limit)
mutant-proof-eco3: $(ECO3_DESIGN)
	$(PYTHON) scripts/window_mutant_proof.py --expect-fail --drain-end $(ECO3_SRC)/rtl build/formal/window_eco3
	$(PYTHON) scripts/window_mutant_proof.py --reach --drain-end $(ECO3_SRC)/rtl build/formal/window_eco3
	$(PYTHON) scripts/window_mutant_proof.py --drain-end $(ECO3_SRC)/rtl build/formal/window_eco3

# ECO stage
# The patched design is synthesized by the flow's own script into ECO3_FLOW. The Booth digit
# cone, the offset's select and the ready term go into release 1.2's final database, are
# repaired and checked before their route (flow/eco3_insert.py, flow/eco3_repair.tcl,
# flow/eco3_check.tcl), and routed in ECO3_INSERT (flow/eco1_route.py, as for release 1.1). The
# routed result is ECO3_FLOW's 5_route.odb, from which flow/flow.mk's own hold and slew repair,
# fill, extraction, GDS and views run with FLOW_OUT set to ECO3_FLOW.
ECO3_FLOW := $(ECO3)/flow
ECO3_INSERT := $(ECO3_FLOW)/insert
ECO3_STAMPS := $(ECO3_FLOW)/stamps
ECO3_LOGS := $(ECO3_INSERT)/logs
ECO3_REPORTS := $(ECO3_INSERT)/reports
ECO3_BASE := $(ECO2_FLOW)/6_final.odb
ECO3_CHAINS_IN := $(ECO2_FLOW)/reports/scan_chains.txt
ECO3_MAKE := $(MAKE) --no-print-directory ECO1_NESTED=1 ECO2_NESTED=1 ECO3_NESTED=1 FLOW_OUT=$(ECO3_FLOW) \
  DESIGN_JSON=$(ECO3_DESIGN) ECO_BUFFER_PREFIX=eco3_repair

# settings
# A net of release 1.2 under this setup slack gets one buffer for all its new loads.
ECO3_TAP_SLACK_PS = 150
ECO3_TAP_BUFFER = BUFx2_ASAP7_75t_L
ECO3_INVERTER = INVx2_ASAP7_75t_L
ECO3_SELECT = AO22x2_ASAP7_75t_SL
ECO3_READY_GATE = AO21x2_ASAP7_75t_SL
ECO3_READY_AO21 = AO21x2_ASAP7_75t_SL
ECO3_READY_AO22 = AO22x2_ASAP7_75t_SL
ECO3_READY_AO211 = AO211x2_ASAP7_75t_SL
ECO3_READY_AND2 = AND2x2_ASAP7_75t_SL
ECO3_READY_AO221 = AO221x2_ASAP7_75t_SL
# Spread of the core_clk chains that the moves after the table registers' removal aim at,
# under SCAN_BALANCE_PCT
ECO3_SCAN_SPREAD_PCT = 4.5
# Longest scan hop that a flip-flop moved between chains may make
ECO3_SCAN_HOP_UM = 30
ECO3_HOLD_MARGIN_PS = 15
ECO3_HOLD_BUFFER = BUFx2_ASAP7_75t_L
export ECO3_TAP_SLACK_PS ECO3_TAP_BUFFER ECO3_INVERTER ECO3_SELECT ECO3_READY_GATE ECO3_READY_AO21 ECO3_READY_AO22 ECO3_READY_AO211 ECO3_READY_AND2 ECO3_READY_AO221 ECO3_SCAN_SPREAD_PCT ECO3_SCAN_HOP_UM ECO3_HOLD_MARGIN_PS ECO3_HOLD_BUFFER

.PHONY: eco3-flow eco3-views signoff-eco3

ifndef ECO3_NESTED

$(ECO3_FLOW)/synth.v: $(ECO3_DESIGN) FORCE
	$(ECO3_MAKE) $@

$(ECO3_FLOW)/rectify/synth.v: FORCE
	$(MAKE) --no-print-directory ECO1_NESTED=1 ECO2_NESTED=1 ECO3_NESTED=1 FLOW_OUT=$(ECO3_FLOW)/rectify \
	  DESIGN_TOP=eja_eco3_rectify DESIGN_FILES=flow/eco3_rectify.sv DESIGN_INC= $@

# A copy of the rectify module whose beat rule is cut back to ROOM_LIMIT (the ready term then
# adds nothing), on which the stage's simulation check must fail
$(ECO3_FLOW)/rectify_bad/eco3_rectify_bad.sv: flow/eco3_rectify.sv
	@mkdir -p $(@D)
	sed 's/>= 6.(STEP_ROOM_LIMIT)/>= 6'"'"'d16/' $< > $@
	! cmp -s $< $@

$(ECO3_FLOW)/rectify_bad/synth.v: $(ECO3_FLOW)/rectify_bad/eco3_rectify_bad.sv FORCE
	$(MAKE) --no-print-directory ECO1_NESTED=1 ECO2_NESTED=1 ECO3_NESTED=1 FLOW_OUT=$(ECO3_FLOW)/rectify_bad \
	  DESIGN_TOP=eja_eco3_rectify DESIGN_FILES=$(ECO3_FLOW)/rectify_bad/eco3_rectify_bad.sv DESIGN_INC= $@

eco3_insert_files := $(ECO3_BASE) $(ECO3_CHAINS_IN) $(ECO3_FLOW)/synth.v $(ECO3_FLOW)/rectify/synth.v \
  $(ECO3_FLOW)/rectify_bad/synth.v flow/eco3_signature.py \
  flow/eco3_insert.py flow/eco1_netlist.py flow/eco3_repair.tcl flow/eco3_check.tcl $(OPENROAD_COMMON)
eco3_insert_settings := ECO3_TAP_SLACK_PS ECO3_TAP_BUFFER ECO3_INVERTER ECO3_SELECT ECO3_READY_GATE ECO3_READY_AO21 ECO3_READY_AO22 ECO3_READY_AO211 ECO3_READY_AND2 ECO3_READY_AO221 ECO3_SCAN_SPREAD_PCT ECO3_HOLD_MARGIN_PS \
  ECO3_SCAN_HOP_UM ECO3_HOLD_BUFFER HOLD_SWAP_SETUP_PS SLEW_MARGIN_PCT SETUP_MARGIN_PS SCAN_BALANCE_PCT CLOCK_WIRE_LAYER \
  MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLOCK_LAYER ROUTING_ADJUSTMENTS VT_ORDER
eco3_route_files := $(ECO3_INSERT)/5_eco_placed.odb $(ECO3_BASE) flow/eco1_route.py flow/eco_timing.tcl \
  scripts/wire_changes.py $(OPENROAD_COMMON)
eco3_route_settings := ROUTE_THREADS DETAILED_ROUTE_ITERATIONS MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLOCK_LAYER

$(ECO3_STAMPS)/%.hash: FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(eco3_$*_files); $(foreach name,$(eco3_$*_settings),echo '$(name)=$($(name))';) } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO3_STAMPS)/insert.hash: $(ECO3_BASE) $(ECO3_FLOW)/synth.v $(ECO3_FLOW)/rectify/synth.v $(ECO3_FLOW)/rectify_bad/synth.v
$(ECO3_STAMPS)/route.hash: $(ECO3_INSERT)/5_eco_placed.odb

# The insertion on the cut-back rectify module, which must stop on its simulation check; then
# the insertion, repair of the new logic, and the paths through it at SS and FF
$(ECO3_INSERT)/5_eco_placed.odb: $(ECO3_STAMPS)/insert.hash
	@mkdir -p $(ECO3_LOGS) $(ECO3_REPORTS) $(ECO3_FLOW)/insert_bad
	rm -f $@
	FLOW_OUT=$(ECO3_FLOW)/insert_bad ECO3_BASE=$(ECO3_BASE) ECO3_SYNTH=$(ECO3_FLOW)/synth.v \
	  ECO3_RECTIFY=$(ECO3_FLOW)/rectify_bad/synth.v ECO3_CHAINS_IN=$(ECO3_CHAINS_IN) \
	  ECO3_CHAINS_OUT=$(ECO3_FLOW)/insert_bad/scan_chains.txt \
	  $(OPENROAD_PYTHON) flow/eco3_insert.py > $(ECO3_LOGS)/5_eco3_insert_bad.log 2>&1 \
	  && { echo "the insertion passed on a rectify module without the new beat rule"; exit 1; }; \
	  grep -q "1 registers' next states differ from the patched netlist's in simulation: s_axis_tready_reg" $(ECO3_LOGS)/5_eco3_insert_bad.log \
	  || { tail -30 $(ECO3_LOGS)/5_eco3_insert_bad.log; exit 1; }
	FLOW_OUT=$(ECO3_INSERT) ECO3_BASE=$(ECO3_BASE) ECO3_SYNTH=$(ECO3_FLOW)/synth.v \
	  ECO3_RECTIFY=$(ECO3_FLOW)/rectify/synth.v ECO3_CHAINS_IN=$(ECO3_CHAINS_IN) \
	  ECO3_CHAINS_OUT=$(ECO3_REPORTS)/scan_chains.txt \
	  $(OPENROAD_PYTHON) flow/eco3_insert.py > $(ECO3_LOGS)/5_eco3_insert.log 2>&1 \
	  || { tail -30 $(ECO3_LOGS)/5_eco3_insert.log; exit 1; }
	FLOW_OUT=$(ECO3_INSERT) $(OPENROAD) $(call stage_script,flow/eco3_repair.tcl) > $(ECO3_LOGS)/5_eco3_repair.log 2>&1 \
	  || { tail -30 $(ECO3_LOGS)/5_eco3_repair.log; rm -f $@; exit 1; }
	for corner in SS FF; do \
	  FLOW_OUT=$(ECO3_INSERT) ECO3_CHECK_CORNER=$$corner ECO3_CHECK_DB=$@ \
	    ECO3_CHECK_REPORT=$(ECO3_REPORTS)/eco3_check_$$corner.txt \
	    $(OPENROAD) $(call stage_script,flow/eco3_check.tcl) > $(ECO3_LOGS)/5_eco3_check_$$corner.log 2>&1 \
	    || { tail -30 $(ECO3_LOGS)/5_eco3_check_$$corner.log; rm -f $@; exit 1; }; \
	done

# Detailed route of the whole block again on the guides kept (flow/eco1_route.py says why),
# then extraction and timing, and the list of release 1.2's nets whose wires changed.
$(ECO3_FLOW)/5_route.odb: $(ECO3_STAMPS)/route.hash
	rm -f $@ $(ECO3_INSERT)/5_eco.odb
	FLOW_OUT=$(ECO3_INSERT) ECO1_ROUTE_ALL=1 $(ROUTE_PYTHON) flow/eco1_route.py > $(ECO3_LOGS)/5_eco3_route.log 2>&1 \
	  || { tail -30 $(ECO3_LOGS)/5_eco3_route.log; exit 1; }
	@test -s $(ECO3_INSERT)/5_eco.odb || { echo "5_eco3_route ended without its database"; exit 1; }
	FLOW_OUT=$(ECO3_INSERT) $(OPENROAD) $(call stage_script,flow/eco_timing.tcl) > $(ECO3_LOGS)/5_eco3_timing.log 2>&1 \
	  || { tail -30 $(ECO3_LOGS)/5_eco3_timing.log; exit 1; }
	$(OPENROAD_PYTHON) scripts/wire_changes.py $(ECO3_BASE) $(ECO3_INSERT)/5_eco.odb \
	  > $(ECO3_REPORTS)/5_eco3_wire_changes.txt 2> $(ECO3_LOGS)/5_eco3_wire_changes.log \
	  || { tail -30 $(ECO3_LOGS)/5_eco3_wire_changes.log; exit 1; }
	@mkdir -p $(ECO3_FLOW)/reports
	cp $(ECO3_REPORTS)/scan_chains.txt $(ECO3_FLOW)/reports/scan_chains.txt
	cp $(ECO3_INSERT)/5_eco.odb $@

# hold and slew repair, fill, extraction, GDS and picture as for release 1.0
eco3-flow: $(ECO3_FLOW)/5_route.odb
	$(ECO3_MAKE) ECO_ROUTED=1 $(ECO3_FLOW)/6_final.gds $(ECO3_FLOW)/6_final.odb
	$(MAKE) --no-print-directory $(ECO3_FLOW)/reports/routed_eco3.png

eco3-views: eco3-flow
	$(ECO3_MAKE) ECO_ROUTED=1 views integration-figures

# routed picture with every cell that the ECO added
$(ECO3_FLOW)/reports/routed_eco3.png: $(ECO3_FLOW)/6_final.odb scripts/layout_picture.py
	grep -hv '^#' $(ECO3_REPORTS)/5_eco_buffers.txt $(ECO3_FLOW)/reports/5_eco_buffers.txt > $(ECO3_FLOW)/reports/eco3_cells.txt
	$(OPENROAD_PYTHON) scripts/layout_picture.py $< $@ $(ECO3_FLOW)/reports/eco3_cells.txt \
	  > $(ECO3_LOGS)/picture_eco3.log 2>&1 || { tail -30 $(ECO3_LOGS)/picture_eco3.log; exit 1; }

# Sign-off of the level, with its views, integration figures and own checks beside it, under
# the lock that the other levels' sign-offs take
ECO3_SIGNOFF_OUT ?= build/signoff/eja_eco3

signoff-eco3: eco3-flow
	@mkdir -p $(ECO3_LOGS)
	$(PYTHON) scripts/eco3_frozen_except.py --check $(ECO3_REPORTS)/eco3_removed.txt $(ECO3_CONFIG)
	status=0; \
	$(MAKE) -k eco3-views own-checks-eco3 > $(ECO3_LOGS)/views_checks.log 2>&1 & side=$$!; \
	flock build/signoff.lock signoff run $(ECO3_CONFIG) -D flow=$(ECO3_FLOW) --out $(ECO3_SIGNOFF_OUT) \
	  -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS) || status=1; \
	wait $$side || status=1; \
	cat $(ECO3_LOGS)/views_checks.log; \
	exit $$status

endif
