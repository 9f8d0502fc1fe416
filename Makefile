# EJA block: model, bench, flow and sign-off

SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF_CONFIG := signoff/eja.toml
SIGNOFF_CORES ?= 6

.PHONY: all test test-function test-flow model-test cases bench mutants coverage early-ci
.PHONY: signoff own-checks scan-shift four-state-rtl four-state-netlist floorplan-final mutant-proof

all: test

# The test command of the README: model tests, then the function checks and the CI flow side by side
test: model-test
	$(MAKE) -j2 test-function test-flow

test-function: bench mutants coverage four-state-rtl mutant-proof

test-flow: ci-flow early-ci

# Reference model
model-test:
	$(PYTHON) -m pytest model -q

cases:
	$(PYTHON) model/make_cases.py

# Testbench, mutants and coverage through the sign-off command
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff/bench -j $(SIGNOFF_CORES)

mutants: bench
	signoff run $(SIGNOFF_CONFIG) --only mutants --out build/signoff/mutants -j $(SIGNOFF_CORES)

coverage: mutants
	signoff run $(SIGNOFF_CONFIG) --only coverage --out build/signoff/coverage -j $(SIGNOFF_CORES)

# Proofs that the surviving mutants change no reachable state, each after two runs that must
# fail. Window: without the top's advance rule, and the reachability of the mutants' states.
# Averager: the same check on bank 0, and the reachability of bank 3's read cycle.
mutant-proof:
	$(PYTHON) scripts/window_mutant_proof.py --expect-fail rtl build/formal/window
	$(PYTHON) scripts/window_mutant_proof.py --reach rtl build/formal/window
	$(PYTHON) scripts/window_mutant_proof.py rtl build/formal/window
	$(PYTHON) scripts/averager_mutant_proof.py --expect-fail rtl build/formal/averager
	$(PYTHON) scripts/averager_mutant_proof.py --reach rtl build/formal/averager
	$(PYTHON) scripts/averager_mutant_proof.py rtl build/formal/averager

# Constraints and taps of the CI placement, judged by the sign-off command
early-ci: ci-flow
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_OUT)/ci/2_2_scan.odb --out build/signoff/early -j $(SIGNOFF_CORES)

include flow/flow.mk

# Whole sign-off: every flow stage from this checkout to GDS, the sign-off command in both
# modes, and beside it the hand-off views, the integration figures and the project's own checks.
# It fails if any fails.
# SIGNOFF_ARGS adds options such as --record; SIGNOFF_OUT is the command's folder.
SIGNOFF_OUT ?= build/signoff/eja
SIGNOFF_ARGS ?=
signoff: $(FLOW_OUT)/6_final.gds $(FLOW_OUT)/6_final.odb
	@mkdir -p $(LOGS)
	status=0; \
	$(MAKE) -k views integration-figures own-checks > $(LOGS)/views_checks.log 2>&1 & side=$$!; \
	signoff run $(SIGNOFF_CONFIG) -D flow=$(FLOW_OUT) --out $(SIGNOFF_OUT) -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS) || status=1; \
	wait $$side || status=1; \
	cat $(LOGS)/views_checks.log; \
	exit $$status

# Own checks on the final design, each seen to fail on a broken input first
CHECKS_OUT = $(FLOW_OUT)/checks
FINAL_NETLIST = $(FLOW_OUT)/6_final.v
SCAN_CHAIN_REPORT = $(FLOW_OUT)/reports/scan_chains.txt

own-checks: scan-shift four-state-rtl four-state-netlist floorplan-final

scan-shift: $(FLOW_OUT)/6_final.odb
	$(PINNED) $(PYTHON) scripts/scan_shift_sim.py --expect-fail $(FINAL_NETLIST) $(SCAN_CHAIN_REPORT) \
	  $(CHECKS_OUT)/scan_shift_broken.txt $(CHECKS_OUT)/scan_shift_broken
	$(PINNED) $(PYTHON) scripts/scan_shift_sim.py $(FINAL_NETLIST) $(SCAN_CHAIN_REPORT) \
	  $(CHECKS_OUT)/scan_shift.txt $(CHECKS_OUT)/scan_shift

four-state-rtl:
	$(PYTHON) scripts/four_state_sim.py --expect-fail --rtl $(DESIGN_JSON) \
	  build/checks/four_state_rtl_no_reset.txt build/checks/four_state_rtl_no_reset
	$(PYTHON) scripts/four_state_sim.py --rtl $(DESIGN_JSON) build/checks/four_state_rtl.txt build/checks/four_state_rtl

four-state-netlist: $(FLOW_OUT)/6_final.odb
	$(PINNED) $(PYTHON) scripts/four_state_sim.py --expect-fail --netlist $(FINAL_NETLIST) \
	  $(CHECKS_OUT)/four_state_netlist_no_reset.txt $(CHECKS_OUT)/four_state_netlist_no_reset
	$(PINNED) $(PYTHON) scripts/four_state_sim.py --netlist $(FINAL_NETLIST) \
	  $(CHECKS_OUT)/four_state_netlist.txt $(CHECKS_OUT)/four_state_netlist

# Floorplan, scan, routing-layer and Vt targets on the routed design
floorplan-final: $(FLOW_OUT)/6_final.odb
	@mkdir -p $(CHECKS_OUT)
	set -o pipefail; $(OPENROAD_PYTHON) scripts/check_floorplan.py $(FLOW_OUT)/6_final.odb flow/config.mk | tee $(CHECKS_OUT)/floorplan.txt
