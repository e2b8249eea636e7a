include flow/flow.mk
include tools/own_checks.mk

SIGNOFF_CONFIG := signoff/woodrush_psd.toml
PLACED_DEF = $(LAYOUT_RESULTS)/3_5_place_dp.def

.PHONY: all bench bench-signoff synth place layout-all early equivalence-placed model ci signoff

all: ci

# TESTBENCH
bench:
	tb/run.sh

bench-signoff:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants --out build/signoff/function

# LAYOUT THROUGH GLOBAL PLACEMENT
place: synth
	$(MAKE) layout-netlist layout-floorplan layout-place layout-picture

early:
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF) --out build/signoff/early

equivalence-placed:
	$(MAKE) equivalence EQUIVALENCE_NETLIST=$(LAYOUT_RESULTS)/3_place.v

# PROTOCOL MODELS
model:
	$(MAKE) -C model

# CONTINUOUS INTEGRATION
ci: bench-signoff place layout-check equivalence-placed early
	@echo "5 passed, 0 failed"
