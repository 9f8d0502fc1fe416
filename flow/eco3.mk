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

.PHONY: eco3-src eco3-bench latency-bound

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

# ECO stage
# The patched design is synthesized by the flow's own script into ECO3_FLOW.
ECO3_FLOW := $(ECO3)/flow
ECO3_MAKE := $(MAKE) --no-print-directory ECO1_NESTED=1 ECO2_NESTED=1 ECO3_NESTED=1 FLOW_OUT=$(ECO3_FLOW) \
  DESIGN_JSON=$(ECO3_DESIGN) ECO_BUFFER_PREFIX=eco3_repair

ifndef ECO3_NESTED

$(ECO3_FLOW)/synth.v: $(ECO3_DESIGN) FORCE
	$(ECO3_MAKE) $@

endif
