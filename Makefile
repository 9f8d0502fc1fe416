# EJA block: model, bench, flow and sign-off

SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF_CONFIG := signoff/eja.toml
SIGNOFF_CORES ?= 6

.PHONY: all test test-function test-flow model-test cases bench mutants coverage early-ci
.PHONY: function-checks function-checks-eco1 function-checks-eco3 four-state-rtl four-state-rtl-eco1 four-state-rtl-eco3 mutant-proof leakage-report-check
.PHONY: signoff own-checks own-checks-eco1 own-checks-eco2 own-checks-eco3 scan-shift four-state-netlist floorplan-final

all: test

# The test command of the README: model tests, the function checks of every release and the CI
# flow, all side by side. Each recipe sets its own cores, so make starts them all at once.
# The flow goes on the cores that make test was given, because FLOW_CPUS is where the
# physical-design runs go. Each level's function run gets a third of those cores.
TEST_CPUS = $(shell taskset -pc $$$$ | sed 's/.*: //')
TEST_FUNCTION_CORES = $(shell cores=$$(nproc); echo $$(( cores / 3 > 2 ? cores / 3 : 2 )))

test:
	$(MAKE) -j FLOW_CPUS=$(TEST_CPUS) FUNCTION_CORES=$(TEST_FUNCTION_CORES) model-test test-function test-flow

test-function: function-checks function-checks-eco1 function-checks-eco2 function-checks-eco3 four-state-rtl \
  four-state-rtl-eco1 four-state-rtl-eco3 mutant-proof mutant-proof-eco3 eco1-clipped-proof leakage-report-check latency-bound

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
# fail. Window: below_newest without the top's advance rule, the drain-end expression stuck at 0
# instead of 1, and the reachability of each mutant's state. Averager: the same check on bank 0,
# and the reachability of bank 3's read cycle.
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
include flow/eco1.mk
include flow/eco2.mk
include flow/eco3.mk

# Levels: release 1.0, its ECO 1 (release 1.1), ECO 2 on that (release 1.2) and ECO 3 on 1.2 (release 1.3). CHECK_LEVEL picks
# the level of the function and own checks.
CHECK_LEVEL ?= eja

eja_config = $(SIGNOFF_CONFIG)
eja_flow = $(FLOW_OUT)
eja_design = $(DESIGN_JSON)
eja_rtl_checks = build/checks
eja_id = 0x454A4101
eja_other_id = $(eja_eco1_id)

eja_eco1_config = $(ECO1_CONFIG)
eja_eco1_flow = $(ECO1_FLOW)
eja_eco1_design = $(ECO1_DESIGN)
eja_eco1_rtl_checks = $(eja_eco1_flow)/checks
eja_eco1_id = 0x454A4102
eja_eco1_other_id = $(eja_id)

eja_eco2_config = $(ECO2_CONFIG)
eja_eco2_flow = $(ECO2_FLOW)
eja_eco2_design = $(ECO1_DESIGN)
eja_eco2_rtl_checks = $(eja_eco2_flow)/checks
eja_eco2_id = $(eja_eco1_id)
eja_eco2_other_id = $(eja_id)

eja_eco3_config = $(ECO3_CONFIG)
eja_eco3_flow = $(ECO3_FLOW)
eja_eco3_design = $(ECO3_DESIGN)
eja_eco3_rtl_checks = $(eja_eco3_flow)/checks
eja_eco3_id = $(eja_eco1_id)
eja_eco3_other_id = $(eja_id)

LEVEL_CONFIG = $($(CHECK_LEVEL)_config)
LEVEL_FLOW = $($(CHECK_LEVEL)_flow)
LEVEL_DESIGN = $($(CHECK_LEVEL)_design)
LEVEL_ID = $($(CHECK_LEVEL)_id)
OTHER_ID = $($(CHECK_LEVEL)_other_id)
ifeq ($(LEVEL_ID),)
$(error CHECK_LEVEL is $(CHECK_LEVEL), which is none of eja, eja_eco1, eja_eco2 and eja_eco3)
endif

# Bench, mutants and coverage of a level in one run of the sign-off command, which gives its
# cores to whichever of them has work, for make test
FUNCTION_CORES ?= $(SIGNOFF_CORES)

function-checks: $(LEVEL_DESIGN)
	signoff run $(LEVEL_CONFIG) --only lock,design,bench,mutants,coverage \
	  --out build/signoff/$(CHECK_LEVEL)_function -j $(FUNCTION_CORES)

function-checks-eco1: $(ECO1_DESIGN)
	$(MAKE) CHECK_LEVEL=eja_eco1 function-checks

function-checks-eco3: $(ECO3_DESIGN)
	$(MAKE) CHECK_LEVEL=eja_eco3 function-checks

# Release 1.2 has release 1.1's design and bench, so the function run of eja_eco1 serves it, and
# only its lock and design are judged here. Without the lock beside the checkout, the design
# check is what the run judges.
function-checks-eco2: $(ECO1_DESIGN)
	signoff run $(ECO2_CONFIG) --only lock,design --out build/signoff/eja_eco2_lock -j 2

# The leakage report must fail on a netlist with a cell that the kit lacks.
leakage-report-check:
	$(PYTHON) scripts/leakage_report.py --expect-fail build/checks/leakage_bad.txt bad=tests/cases/leakage_bad/eja_bad.v

# Whole sign-off of the four releases: every flow stage from this checkout to GDS, the sign-off
# command in both modes, and beside it the hand-off views, the integration figures and the
# project's own checks. Release 1.0 is signed off, then the ECO 1 stage builds 1.1 on its final
# database. The ECO 1 route of the whole block peaks at 33 GB and runs alone (beside a sign-off
# on a 48 GB machine it was killed for lack of memory, run eco1-4). Then 1.1 is signed off while
# the ECO 2 stage, which routes nothing, builds 1.2 on 1.1's final database (census and floors
# side by side), and 1.2 is signed off after it. The sign-off commands of 1.1 and 1.2 take a lock in turn, since each needs about
# 15 GB and both write runs/signoff.csv. Last, the ECO 3 stage builds 1.3 on 1.2's final database,
# with a route of the whole block that runs alone, and 1.3 is signed off. It fails if any step fails.
# SIGNOFF_ARGS adds options such as --record; SIGNOFF_OUT is the command's folder for 1.0.
SIGNOFF_OUT ?= build/signoff/eja
SIGNOFF_ARGS ?=
.PHONY: signoff-eja
signoff:
	$(MAKE) signoff-eja
	$(MAKE) eco1-flow
	@mkdir -p $(ECO1_LOGS)
	status=0; \
	$(MAKE) signoff-eco1 > $(ECO1_LOGS)/signoff_eco1.log 2>&1 & first=$$!; \
	{ $(MAKE) -j3 eco2-flow && $(MAKE) signoff-eco2; } || status=1; \
	wait $$first || status=1; \
	cat $(ECO1_LOGS)/signoff_eco1.log; \
	$(MAKE) eco3-flow && $(MAKE) signoff-eco3 || status=1; \
	exit $$status

signoff-eja: $(FLOW_OUT)/6_final.gds $(FLOW_OUT)/6_final.odb
	@mkdir -p $(LOGS)
	status=0; \
	$(MAKE) -k views integration-figures own-checks > $(LOGS)/views_checks.log 2>&1 & side=$$!; \
	signoff run $(SIGNOFF_CONFIG) -D flow=$(FLOW_OUT) --out $(SIGNOFF_OUT) -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS) || status=1; \
	wait $$side || status=1; \
	cat $(LOGS)/views_checks.log; \
	exit $$status

# Own checks on a level's final design, each seen to fail first on a broken input and on the
# other level's identification
CHECKS_OUT = $(LEVEL_FLOW)/checks
RTL_CHECKS_OUT = $($(CHECK_LEVEL)_rtl_checks)
FINAL_NETLIST = $(LEVEL_FLOW)/6_final.v
SCAN_CHAIN_REPORT = $(LEVEL_FLOW)/reports/scan_chains.txt

own-checks: scan-shift four-state-rtl four-state-netlist floorplan-final

own-checks-eco1:
	$(MAKE) CHECK_LEVEL=eja_eco1 own-checks

own-checks-eco2:
	$(MAKE) CHECK_LEVEL=eja_eco2 own-checks

own-checks-eco3:
	$(MAKE) CHECK_LEVEL=eja_eco3 own-checks

four-state-rtl-eco1: $(ECO1_DESIGN)
	$(MAKE) CHECK_LEVEL=eja_eco1 four-state-rtl

four-state-rtl-eco3: $(ECO3_DESIGN)
	$(MAKE) CHECK_LEVEL=eja_eco3 four-state-rtl

scan-shift: $(LEVEL_FLOW)/6_final.odb
	$(PINNED) $(PYTHON) scripts/scan_shift_sim.py --expect-fail $(FINAL_NETLIST) $(SCAN_CHAIN_REPORT) \
	  $(CHECKS_OUT)/scan_shift_broken.txt $(CHECKS_OUT)/scan_shift_broken
	$(PINNED) $(PYTHON) scripts/scan_shift_sim.py $(FINAL_NETLIST) $(SCAN_CHAIN_REPORT) \
	  $(CHECKS_OUT)/scan_shift.txt $(CHECKS_OUT)/scan_shift

four-state-rtl: $(LEVEL_DESIGN)
	$(PYTHON) scripts/four_state_sim.py --expect-fail --id $(LEVEL_ID) --rtl $(LEVEL_DESIGN) \
	  $(RTL_CHECKS_OUT)/four_state_rtl_no_reset.txt $(RTL_CHECKS_OUT)/four_state_rtl_no_reset
	$(PYTHON) scripts/four_state_sim.py --expect-fail id --id $(OTHER_ID) --rtl $(LEVEL_DESIGN) \
	  $(RTL_CHECKS_OUT)/four_state_rtl_other_id.txt $(RTL_CHECKS_OUT)/four_state_rtl_other_id
	$(PYTHON) scripts/four_state_sim.py --id $(LEVEL_ID) --rtl $(LEVEL_DESIGN) \
	  $(RTL_CHECKS_OUT)/four_state_rtl.txt $(RTL_CHECKS_OUT)/four_state_rtl

four-state-netlist: $(LEVEL_FLOW)/6_final.odb
	$(PINNED) $(PYTHON) scripts/four_state_sim.py --expect-fail --id $(LEVEL_ID) --netlist $(FINAL_NETLIST) \
	  $(CHECKS_OUT)/four_state_netlist_no_reset.txt $(CHECKS_OUT)/four_state_netlist_no_reset
	$(PINNED) $(PYTHON) scripts/four_state_sim.py --expect-fail id --id $(OTHER_ID) --netlist $(FINAL_NETLIST) \
	  $(CHECKS_OUT)/four_state_netlist_other_id.txt $(CHECKS_OUT)/four_state_netlist_other_id
	$(PINNED) $(PYTHON) scripts/four_state_sim.py --id $(LEVEL_ID) --netlist $(FINAL_NETLIST) \
	  $(CHECKS_OUT)/four_state_netlist.txt $(CHECKS_OUT)/four_state_netlist

# Floorplan, scan, routing-layer and Vt targets on the routed design
floorplan-final: $(LEVEL_FLOW)/6_final.odb
	@mkdir -p $(CHECKS_OUT)
	set -o pipefail; $(OPENROAD_PYTHON) scripts/check_floorplan.py $(LEVEL_FLOW)/6_final.odb flow/config.mk | tee $(CHECKS_OUT)/floorplan.txt
