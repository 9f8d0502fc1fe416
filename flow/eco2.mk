# Release 1.2, ECO 2: leakage recovery by threshold-voltage swaps on release 1.1's final database.
# Included by the root Makefile after flow/eco1.mk.
#
# The design, bench and constraints are release 1.1's (build/eco1/src). The stage reads 1.1's
# final database and its extracted SPEF, and writes a database in which only cell masters
# differ. No placement, route or extraction of the database follows, so the wires stay 1.1's.

ECO2 := build/eco2
ECO2_FLOW := $(ECO2)/flow
ECO2_REPORTS := $(ECO2_FLOW)/reports
ECO2_LOGS := $(ECO2_FLOW)/logs
ECO2_STAMPS := $(ECO2_FLOW)/stamps
ECO2_CONFIG := signoff/eja_eco2.toml
ECO2_BASE := $(ECO1_FLOW)/6_final.odb
ECO2_SPEF := $(abspath $(ECO1_FLOW)/6_final.spef)
ECO2_LEAKAGE := $(ECO2_FLOW)/cell_leakage.tsv

# settings
# Guard band of every endpoint after the swaps, or its slack in 1.1 where that was lower
ECO2_SETUP_GUARD_PS = 10
ECO2_HOLD_GUARD_PS = 5
ECO2_BATCH = 500
# Setup slack through a cell below which the second pass does not try it. LVT to RVT slows a
# gate by about a third, and the LVT cells with 10 to 30 ps save under 1% of LVT leakage
# (run census-1), while each of their swaps costs a round of undo.
ECO2_PASS2_SLACK_PS = 30
export ECO2_SPEF ECO2_LEAKAGE ECO2_SETUP_GUARD_PS ECO2_HOLD_GUARD_PS ECO2_BATCH ECO2_PASS2_SLACK_PS

ECO2_SESSION := flow/eco2_session.tcl $(OPENROAD_COMMON)
eco2_census_files := $(ECO2_BASE) $(ECO1_FLOW)/6_final.spef $(ECO2_LEAKAGE) flow/eco2_census.tcl $(ECO2_SESSION)
eco2_census_settings := VT_ORDER ECO2_SETUP_GUARD_PS ECO2_HOLD_GUARD_PS
eco2_floors_files := $(ECO2_BASE) $(ECO1_FLOW)/6_final.spef flow/eco2_check.tcl $(ECO2_SESSION)
eco2_floors_settings := VT_ORDER ECO2_SETUP_GUARD_PS ECO2_HOLD_GUARD_PS
eco2_swaps_files := $(ECO2_BASE) $(ECO1_FLOW)/6_final.spef $(ECO2_LEAKAGE) $(ECO2_FLOW)/floors_func.tsv \
  $(ECO2_FLOW)/floors_shift.tsv flow/eco2_swaps.tcl flow/eco2_check.tcl flow/eco2_bad.tcl flow/eco2_finish.tcl \
  $(ECO2_SESSION)
eco2_swaps_settings := VT_ORDER ECO2_SETUP_GUARD_PS ECO2_HOLD_GUARD_PS ECO2_BATCH ECO2_PASS2_SLACK_PS FLOW_THREADS

.PHONY: eco2-census eco2-flow eco2-probe eco2-views eco2-leakage signoff-eco2 function-checks-eco2

# The stages below call make again on ECO2_FLOW, where they must not be defined twice.
ifndef ECO2_NESTED

$(ECO2_STAMPS)/%.hash: FORCE
	@mkdir -p $(@D) $(ECO2_LOGS) $(ECO2_REPORTS)
	@{ sha256sum $(eco2_$*_files); $(foreach name,$(eco2_$*_settings),echo '$(name)=$($(name))';) } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO2_STAMPS)/census.hash $(ECO2_STAMPS)/floors.hash $(ECO2_STAMPS)/swaps.hash: $(ECO2_BASE)
$(ECO2_STAMPS)/census.hash $(ECO2_STAMPS)/swaps.hash: $(ECO2_LEAKAGE)
$(ECO2_STAMPS)/swaps.hash: $(ECO2_FLOW)/floors_func.tsv $(ECO2_FLOW)/floors_shift.tsv

# every cell's leakage at SS, TT and FF from the kit's Liberty
$(ECO2_LEAKAGE): scripts/leakage_report.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/leakage_report.py --table $@

# Census, read-only on release 1.1: each cell that may be swapped with the leakage its swap
# saves and its worst setup and hold slack
eco2-census: $(ECO2_REPORTS)/eco2_census.txt

$(ECO2_REPORTS)/eco2_census.txt: $(ECO2_STAMPS)/census.hash
	ECO2_BASE=$(ECO2_BASE) ECO2_CENSUS_CELLS=$(ECO2_FLOW)/census_cells.tsv ECO2_CENSUS_REPORT=$@ FLOW_OUT=$(ECO2_FLOW) \
	  $(OPENROAD) $(call stage_script,flow/eco2_census.tcl) > $(ECO2_LOGS)/eco2_census.log 2>&1 \
	  || { tail -30 $(ECO2_LOGS)/eco2_census.log; rm -f $@; exit 1; }

# Endpoints of release 1.1 below the guard band in each mode, whose slack is their floor
$(ECO2_FLOW)/floors_%.tsv: $(ECO2_STAMPS)/floors.hash
	ECO2_CHECK_MODE=$* ECO2_CHECK_DB=$(ECO2_BASE) ECO2_CHECK_FLOORS_OUT=$@ \
	  ECO2_CHECK_REPORT=$(ECO2_REPORTS)/eco2_check_release_1_1_$*.txt FLOW_OUT=$(ECO2_FLOW) \
	  $(OPENROAD) $(call stage_script,flow/eco2_check.tcl) > $(ECO2_LOGS)/eco2_floors_$*.log 2>&1 \
	  || { tail -30 $(ECO2_LOGS)/eco2_floors_$*.log; rm -f $@; exit 1; }

# Swaps in functional mode (flow/eco2_swaps.tcl), then the guard band in both modes at SS, TT
# and FF (flow/eco2_check.tcl), beside the same check on a copy whose worst path is slowed
# (flow/eco2_bad.tcl), which must fail; then the DEF and netlist of the swapped database
# (flow/eco2_finish.tcl). The database becomes 6_final.odb only once every check has passed.
$(ECO2_FLOW)/6_final.odb: $(ECO2_STAMPS)/swaps.hash $(ECO2_REPORTS)/eco2_census.txt
	rm -f $@ $(ECO2_FLOW)/6_swapped.odb
	rm -rf $(ECO2_FLOW)/views $(ECO2_FLOW)/integration $(ECO2_FLOW)/checks
	ECO2_BASE=$(ECO2_BASE) ECO2_OUT_DB=$(ECO2_FLOW)/6_swapped.odb FLOW_OUT=$(ECO2_FLOW) \
	  $(OPENROAD) $(call stage_script,flow/eco2_swaps.tcl) > $(ECO2_LOGS)/eco2_swaps.log 2>&1 \
	  || { tail -30 $(ECO2_LOGS)/eco2_swaps.log; exit 1; }
	FLOW_OUT=$(ECO2_FLOW) $(OPENROAD) $(call stage_script,flow/eco2_bad.tcl) > $(ECO2_LOGS)/eco2_bad.log 2>&1 \
	  || { tail -30 $(ECO2_LOGS)/eco2_bad.log; exit 1; }
	checks=""; \
	for mode in func shift; do \
	  ECO2_CHECK_MODE=$$mode ECO2_CHECK_DB=$(ECO2_FLOW)/6_swapped.odb ECO2_CHECK_FLOORS_IN=$(ECO2_FLOW)/floors_$$mode.tsv \
	    ECO2_CHECK_REPORT=$(ECO2_REPORTS)/eco2_check_$$mode.txt FLOW_OUT=$(ECO2_FLOW) \
	    $(OPENROAD) $(call stage_script,flow/eco2_check.tcl) > $(ECO2_LOGS)/eco2_check_$$mode.log 2>&1 & checks="$$checks $$!"; \
	done; \
	ECO2_CHECK_MODE=func ECO2_CHECK_DB=$(ECO2_FLOW)/6_bad.odb ECO2_CHECK_FLOORS_IN=$(ECO2_FLOW)/floors_func.tsv \
	  ECO2_CHECK_REPORT=$(ECO2_REPORTS)/eco2_check_bad.txt FLOW_OUT=$(ECO2_FLOW) \
	  $(OPENROAD) $(call stage_script,flow/eco2_check.tcl) > $(ECO2_LOGS)/eco2_check_bad.log 2>&1 \
	  && { echo "the guard band check passed on a database whose worst path was slowed"; exit 1; }; \
	grep -q "FLW-0221" $(ECO2_LOGS)/eco2_check_bad.log || { tail -30 $(ECO2_LOGS)/eco2_check_bad.log; exit 1; }; \
	status=0; for check in $$checks; do wait $$check || status=1; done; \
	[ $$status = 0 ] || { tail -30 $(ECO2_LOGS)/eco2_check_func.log $(ECO2_LOGS)/eco2_check_shift.log; exit 1; }
	rm -f $(ECO2_FLOW)/6_bad.odb
	FLOW_OUT=$(ECO2_FLOW) $(OPENROAD) $(call stage_script,flow/eco2_finish.tcl) > $(ECO2_LOGS)/eco2_finish.log 2>&1 \
	  || { tail -30 $(ECO2_LOGS)/eco2_finish.log; exit 1; }
	@mkdir -p $(ECO2_FLOW)/reports
	cp $(ECO1_FLOW)/reports/scan_chains.txt $(ECO2_FLOW)/reports/scan_chains.txt
	mv $(ECO2_FLOW)/6_swapped.odb $@

$(ECO2_FLOW)/6_final.gds: $(ECO2_FLOW)/6_final.odb flow/gds.sh flow/platform.tcl
	FLOW_OUT=$(ECO2_FLOW) $(PINNED) bash flow/gds.sh > $(ECO2_LOGS)/eco2_gds.log 2>&1 \
	  || { tail -30 $(ECO2_LOGS)/eco2_gds.log; exit 1; }

# routed picture with every swapped cell marked
$(ECO2_REPORTS)/routed_eco2.png: $(ECO2_FLOW)/6_final.odb scripts/layout_picture.py
	$(OPENROAD_PYTHON) scripts/layout_picture.py $< $@ $(ECO2_REPORTS)/eco2_swapped_cells.txt \
	  > $(ECO2_LOGS)/picture_eco2.log 2>&1 || { tail -30 $(ECO2_LOGS)/picture_eco2.log; exit 1; }

# Leakage at SS, TT and FF by flavour, of release 1.1 and 1.2, after a run that must fail on a
# netlist with a cell that the kit lacks
eco2-leakage: $(ECO2_REPORTS)/leakage_corners.txt

$(ECO2_REPORTS)/leakage_corners.txt: $(ECO2_FLOW)/6_final.odb scripts/leakage_report.py
	$(PYTHON) scripts/leakage_report.py --expect-fail $(ECO2_REPORTS)/leakage_bad.txt \
	  bad=tests/cases/leakage_bad/eja_bad.v
	$(PYTHON) scripts/leakage_report.py $@ release_1.1=$(ECO1_FLOW)/6_final.v release_1.2=$(ECO2_FLOW)/6_final.v

eco2-flow: $(ECO2_FLOW)/6_final.gds $(ECO2_REPORTS)/routed_eco2.png $(ECO2_REPORTS)/leakage_corners.txt

# Probe of the swaps' unexplained misses (read-only, not part of make signoff): each path of
# reports/eco2_unexplained.txt beside the same path on release 1.1's database
eco2-probe: $(ECO2_FLOW)/6_final.odb flow/eco2_probe.tcl scripts/eco2_probe_diff.py
	ECO2_BASE=$(ECO2_BASE) ECO2_PROBE_IN=$(ECO2_REPORTS)/eco2_unexplained.txt \
	  ECO2_PROBE_OUT=$(ECO2_REPORTS)/eco2_probe_release_1_1.txt FLOW_OUT=$(ECO2_FLOW) \
	  $(OPENROAD) $(call stage_script,flow/eco2_probe.tcl) > $(ECO2_LOGS)/eco2_probe.log 2>&1 \
	  || { tail -30 $(ECO2_LOGS)/eco2_probe.log; exit 1; }
	$(PYTHON) scripts/eco2_probe_diff.py $(ECO2_REPORTS)/eco2_unexplained.txt \
	  $(ECO2_REPORTS)/eco2_probe_release_1_1.txt $(ECO2_REPORTS)/eco2_swapped_cells.txt $(ECO2_REPORTS)/eco2_probe.txt

# Views and integration figures by the flow's own rules on ECO2_FLOW, whose database and GDS
# this file makes; then the comparison of the LEF and SPEF with release 1.1's
ECO2_MAKE := $(MAKE) --no-print-directory ECO1_NESTED=1 ECO2_NESTED=1 FLOW_OUT=$(ECO2_FLOW) DESIGN_JSON=$(ECO1_DESIGN) \
  -o $(ECO2_FLOW)/6_final.odb -o $(ECO2_FLOW)/6_final.gds

eco2-views: eco2-flow
	$(ECO2_MAKE) views integration-figures
	$(PYTHON) scripts/compare_views.py --expect-fail $(ECO1_FLOW)/views $(ECO2_FLOW)/no_views $(ECO2_REPORTS)/views_none.txt
	$(PYTHON) scripts/compare_views.py $(ECO1_FLOW)/views $(ECO2_FLOW)/views $(ECO2_REPORTS)/views_against_1_1.txt

# Sign-off of the level, with its views, integration figures and own checks beside it. The
# sign-off command runs under a lock, so that it never runs beside another level's and the two
# never write runs/signoff.csv at once.
ECO2_SIGNOFF_OUT ?= build/signoff/eja_eco2

signoff-eco2: eco2-flow
	@mkdir -p $(ECO2_LOGS)
	status=0; \
	$(MAKE) -k eco2-views own-checks-eco2 > $(ECO2_LOGS)/views_checks.log 2>&1 & side=$$!; \
	flock build/signoff.lock signoff run $(ECO2_CONFIG) -D flow=$(ECO2_FLOW) --out $(ECO2_SIGNOFF_OUT) \
	  -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS) || status=1; \
	wait $$side || status=1; \
	cat $(ECO2_LOGS)/views_checks.log; \
	exit $$status

endif
