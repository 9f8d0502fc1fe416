# Release 1.1, ECO 1: the patched design and its ECO stage on release 1.0's final database.
# Included by the root Makefile after flow/flow.mk.
#
# The design of release 1.0 stays in rtl/, tb/, design.json and constraints/. The patches in
# eco/ change a copy of them under build/eco1/src, whose design.json names the patched files.

ECO1 := build/eco1
ECO1_SRC := $(ECO1)/src
ECO1_DESIGN := $(ECO1_SRC)/design.json
ECO1_PATCHES := $(sort $(wildcard eco/eco1_*.patch))
ECO1_CONFIG := signoff/eja_eco1.toml

.PHONY: eco1-src eco1-bench eco1-mutants eco1-coverage eco1-clipped-proof

eco1-src: $(ECO1_DESIGN)

$(ECO1_DESIGN): $(ECO1_PATCHES) design.json $(wildcard rtl/* tb/* constraints/*)
	rm -rf $(ECO1_SRC).new
	mkdir -p $(ECO1_SRC).new
	cp -r rtl tb constraints design.json $(ECO1_SRC).new/
	for patch in $(ECO1_PATCHES); do patch -s -p1 -d $(ECO1_SRC).new < $$patch || exit 1; done
	rm -rf $(ECO1_SRC)
	mv $(ECO1_SRC).new $(ECO1_SRC)

# Bench, mutants and coverage of the patched design through the sign-off command
eco1-bench: $(ECO1_DESIGN)
	signoff run $(ECO1_CONFIG) --only lock,design,bench --out build/signoff/eco1_bench -j $(SIGNOFF_CORES)

eco1-mutants: eco1-bench
	signoff run $(ECO1_CONFIG) --only mutants --out build/signoff/eco1_mutants -j $(SIGNOFF_CORES)

eco1-coverage: eco1-mutants
	signoff run $(ECO1_CONFIG) --only coverage --out build/signoff/eco1_coverage -j $(SIGNOFF_CORES)

# Proof that TE_CLIPPED and AVG_COUNT hold in every cycle in which the averager's done is 1,
# after a run that must fail on a clipped count one cycle late and a run that reaches done with
# a clipped count above 0
eco1-clipped-proof: $(ECO1_DESIGN)
	$(PYTHON) scripts/clipped_final_proof.py --expect-fail $(ECO1_SRC)/rtl build/formal/clipped
	$(PYTHON) scripts/clipped_final_proof.py --reach $(ECO1_SRC)/rtl build/formal/clipped
	$(PYTHON) scripts/clipped_final_proof.py $(ECO1_SRC)/rtl build/formal/clipped

# ECO stage
# The patched design is synthesized by the flow's own script into ECO1_FLOW. The count and the
# response logic go into release 1.0's final database, are repaired and checked before their
# route (flow/eco1_insert.py, flow/eco1_repair.tcl, flow/eco1_check.tcl), and routed in
# ECO1_INSERT (flow/eco1_route.py). The routed result is ECO1_FLOW's 5_route.odb, from which flow/flow.mk's own
# hold and slew repair, fill, extraction, GDS and views run with FLOW_OUT set to ECO1_FLOW.
ECO1_FLOW := $(ECO1)/flow
ECO1_INSERT := $(ECO1_FLOW)/insert
ECO1_STAMPS := $(ECO1_FLOW)/stamps
ECO1_LOGS := $(ECO1_INSERT)/logs
ECO1_REPORTS := $(ECO1_INSERT)/reports
ECO1_MAKE := $(MAKE) --no-print-directory ECO1_NESTED=1 FLOW_OUT=$(ECO1_FLOW) DESIGN_JSON=$(ECO1_DESIGN) \
  ECO_BUFFER_PREFIX=eco1_repair

# settings
ECO1_TAP_SLACK_PS = 150
ECO1_TAP_BUFFER = BUFx2_ASAP7_75t_L
ECO1_SCAN_RADIUS_UM = 30
ECO1_CLOCK_SLEW_PS = 60
ECO1_CLOCK_TOLERANCE_PS = 10
ECO1_HOLD_MARGIN_PS = 15
ECO1_HOLD_BUFFER = BUFx2_ASAP7_75t_L
ECO1_SCAN_ENABLE_BUFFER = BUFx4f_ASAP7_75t_L
# Setup slack that the swaps after the last route leave. The stage's extraction read the same
# worst setup as the sign-off in run eco1-2 (+4.5 ps), so a few ps serve.
ECO1_SWAP_SETUP_PS = 3
export ECO1_TAP_SLACK_PS ECO1_TAP_BUFFER ECO1_SCAN_RADIUS_UM ECO1_CLOCK_SLEW_PS ECO1_CLOCK_TOLERANCE_PS ECO1_HOLD_MARGIN_PS ECO1_HOLD_BUFFER ECO1_SCAN_ENABLE_BUFFER ECO1_SWAP_SETUP_PS
export CLOCK_WIRE_LAYER SLEW_MARGIN_PCT SETUP_MARGIN_PS CTS_BUFFER_SIZES ECO_BUFFER_PREFIX

.PHONY: eco1-flow eco1-views signoff-eco1

# The stages below call make again on ECO1_FLOW, where they must not be defined twice.
ifndef ECO1_NESTED

$(ECO1_FLOW)/synth.v: $(ECO1_DESIGN) FORCE
	$(ECO1_MAKE) $@

$(ECO1_FLOW)/rectify/synth.v: FORCE
	$(MAKE) --no-print-directory ECO1_NESTED=1 FLOW_OUT=$(ECO1_FLOW)/rectify DESIGN_TOP=eja_eco1_rectify \
	  DESIGN_FILES=flow/eco1_rectify.sv DESIGN_INC= $@

eco1_insert_files := $(FLOW_OUT)/6_final.odb $(FLOW_OUT)/reports/scan_chains.txt $(ECO1_FLOW)/synth.v \
  $(ECO1_FLOW)/rectify/synth.v flow/eco1_insert.py flow/eco1_netlist.py flow/eco1_repair.tcl flow/eco1_check.tcl \
  $(OPENROAD_COMMON)
eco1_insert_settings := ECO1_TAP_SLACK_PS ECO1_TAP_BUFFER ECO1_SCAN_RADIUS_UM ECO1_CLOCK_SLEW_PS \
  ECO1_CLOCK_TOLERANCE_PS ECO1_HOLD_MARGIN_PS ECO1_HOLD_BUFFER ECO1_SCAN_ENABLE_BUFFER HOLD_SWAP_SETUP_PS CTS_BUFFER_SIZES CLOCK_WIRE_LAYER SLEW_MARGIN_PCT SETUP_MARGIN_PS SCAN_BALANCE_PCT \
  MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLOCK_LAYER ROUTING_ADJUSTMENTS VT_ORDER
eco1_route_files := $(ECO1_INSERT)/5_eco_placed.odb $(FLOW_OUT)/6_final.odb flow/eco1_route.py flow/eco_timing.tcl \
  flow/wire_shapes.py scripts/wire_changes.py $(OPENROAD_COMMON)
eco1_route_settings := ROUTE_THREADS DETAILED_ROUTE_ITERATIONS MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLOCK_LAYER

$(ECO1_STAMPS)/%.hash: FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(eco1_$*_files); $(foreach name,$(eco1_$*_settings),echo '$(name)=$($(name))';) } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO1_STAMPS)/insert.hash: $(FLOW_OUT)/6_final.odb $(ECO1_FLOW)/synth.v $(ECO1_FLOW)/rectify/synth.v
$(ECO1_STAMPS)/route.hash: $(ECO1_INSERT)/5_eco_placed.odb

# Insertion, repair of the new logic, then the clock at TT against release 1.0 and the paths
# through the new logic at SS and FF. A clock check that fails stops the stage.
$(ECO1_INSERT)/5_eco_placed.odb: $(ECO1_STAMPS)/insert.hash
	@mkdir -p $(ECO1_LOGS) $(ECO1_REPORTS)
	rm -f $@
	FLOW_OUT=$(ECO1_INSERT) ECO1_BASE=$(FLOW_OUT)/6_final.odb ECO1_SYNTH=$(ECO1_FLOW)/synth.v \
	  ECO1_RECTIFY=$(ECO1_FLOW)/rectify/synth.v ECO1_CHAINS_IN=$(FLOW_OUT)/reports/scan_chains.txt \
	  ECO1_CHAINS_OUT=$(ECO1_REPORTS)/scan_chains.txt \
	  $(OPENROAD_PYTHON) flow/eco1_insert.py > $(ECO1_LOGS)/5_eco1_insert.log 2>&1 \
	  || { tail -30 $(ECO1_LOGS)/5_eco1_insert.log; exit 1; }
	FLOW_OUT=$(ECO1_INSERT) $(OPENROAD) $(call stage_script,flow/eco1_repair.tcl) > $(ECO1_LOGS)/5_eco1_repair.log 2>&1 \
	  || { tail -30 $(ECO1_LOGS)/5_eco1_repair.log; rm -f $@; exit 1; }
	FLOW_OUT=$(ECO1_INSERT) ECO1_CHECK_CORNER=TT ECO1_CHECK_DB=$(FLOW_OUT)/6_final.odb \
	  ECO1_CHECK_REPORT=$(ECO1_REPORTS)/eco1_clock_release_1_0.txt \
	  $(OPENROAD) $(call stage_script,flow/eco1_check.tcl) > $(ECO1_LOGS)/5_eco1_check_base.log 2>&1 \
	  || { tail -30 $(ECO1_LOGS)/5_eco1_check_base.log; rm -f $@; exit 1; }
	for corner in TT SS FF; do \
	  FLOW_OUT=$(ECO1_INSERT) ECO1_CHECK_CORNER=$$corner ECO1_CHECK_DB=$@ ECO1_NEW_CELLS=$(ECO1_REPORTS)/5_eco_buffers.txt \
	    ECO1_CHECK_BASE_REPORT=$(ECO1_REPORTS)/eco1_clock_release_1_0.txt ECO1_CHECK_REPORT=$(ECO1_REPORTS)/eco1_check_$$corner.txt \
	    $(OPENROAD) $(call stage_script,flow/eco1_check.tcl) > $(ECO1_LOGS)/5_eco1_check_$$corner.log 2>&1 \
	    || { tail -30 $(ECO1_LOGS)/5_eco1_check_$$corner.log; rm -f $@; exit 1; }; \
	done

# Detailed route of the whole block again on the guides kept, the cells and the clock tree's
# cells unchanged (flow/eco1_route.py, which says why the changed nets are not routed alone),
# then extraction and timing, and the list of release 1.0's nets whose wires changed.
$(ECO1_FLOW)/5_route.odb: $(ECO1_STAMPS)/route.hash
	rm -f $@ $(ECO1_INSERT)/5_eco.odb
	FLOW_OUT=$(ECO1_INSERT) ECO1_ROUTE_ALL=1 $(ROUTE_PYTHON) flow/eco1_route.py > $(ECO1_LOGS)/5_eco1_route.log 2>&1 \
	  || { tail -30 $(ECO1_LOGS)/5_eco1_route.log; exit 1; }
	@test -s $(ECO1_INSERT)/5_eco.odb || { echo "5_eco1_route ended without its database"; exit 1; }
	FLOW_OUT=$(ECO1_INSERT) $(OPENROAD) $(call stage_script,flow/eco_timing.tcl) > $(ECO1_LOGS)/5_eco1_timing.log 2>&1 \
	  || { tail -30 $(ECO1_LOGS)/5_eco1_timing.log; exit 1; }
	$(OPENROAD_PYTHON) scripts/wire_changes.py $(FLOW_OUT)/6_final.odb $(ECO1_INSERT)/5_eco.odb \
	  > $(ECO1_REPORTS)/5_eco1_wire_changes.txt 2> $(ECO1_LOGS)/5_eco1_wire_changes.log \
	  || { tail -30 $(ECO1_LOGS)/5_eco1_wire_changes.log; exit 1; }
	@mkdir -p $(ECO1_FLOW)/reports
	cp $(ECO1_REPORTS)/scan_chains.txt $(ECO1_FLOW)/reports/scan_chains.txt
	cp $(ECO1_INSERT)/5_eco.odb $@

# hold and slew repair, fill, extraction, GDS and picture as for release 1.0
eco1-flow: $(ECO1_FLOW)/5_route.odb
	$(ECO1_MAKE) ECO_ROUTED=1 $(ECO1_FLOW)/6_final.gds $(ECO1_FLOW)/6_final.odb
	$(MAKE) --no-print-directory $(ECO1_FLOW)/reports/routed_eco1.png

eco1-views: eco1-flow
	$(ECO1_MAKE) ECO_ROUTED=1 views integration-figures

# routed picture with every cell that the ECO added
$(ECO1_FLOW)/reports/routed_eco1.png: $(ECO1_FLOW)/6_final.odb scripts/layout_picture.py
	grep -hv '^#' $(ECO1_REPORTS)/5_eco_buffers.txt $(ECO1_FLOW)/reports/5_eco_buffers.txt > $(ECO1_FLOW)/reports/eco1_cells.txt
	$(OPENROAD_PYTHON) scripts/layout_picture.py $< $@ $(ECO1_FLOW)/reports/eco1_cells.txt \
	  > $(ECO1_LOGS)/picture_eco1.log 2>&1 || { tail -30 $(ECO1_LOGS)/picture_eco1.log; exit 1; }

# Sign-off of the ECO's level, with its views, integration figures and own checks beside it. The
# sign-off command takes the lock that release 1.2's takes too (flow/eco2.mk).
ECO1_SIGNOFF_OUT ?= build/signoff/eja_eco1

signoff-eco1: eco1-flow
	@mkdir -p $(ECO1_LOGS)
	status=0; \
	$(MAKE) -k eco1-views own-checks-eco1 > $(ECO1_LOGS)/views_checks.log 2>&1 & side=$$!; \
	flock build/signoff.lock signoff run $(ECO1_CONFIG) -D flow=$(ECO1_FLOW) --out $(ECO1_SIGNOFF_OUT) \
	  -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS) || status=1; \
	wait $$side || status=1; \
	cat $(ECO1_LOGS)/views_checks.log; \
	exit $$status

endif
