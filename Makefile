include flow/flow.mk
include tools/own_checks.mk
include tests/own_checks_bad.mk

SIGNOFF_CONFIG := signoff/woodrush_psd.toml
PLACED_DEF = $(LAYOUT_RESULTS)/3_5_place_dp.def

.PHONY: all bench bench-signoff synth place layout-all early equivalence-placed model ci signoff

all: ci

# TESTBENCH
bench:
	tb/run.sh

bench-signoff:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/function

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

# FULL PASS
# Every level from a clean checkout to GDS, the project's own checks on the
# final layout and netlist, and the whole sign-off run. A failing own check
# does not stop the later ones; the target fails at the end if any failed.
FINAL_RESULTS = $(LAYOUT_RESULTS)
# SIGNOFF_FLAGS=--record renews runs/signoff.csv, which is then committed.
SIGNOFF_FLAGS ?=
# How many checks the sign-off run makes side by side (its -j).
SIGNOFF_JOBS ?= 4
signoff: place
	$(MAKE) layout-cts layout-route layout-final layout-gds layout-picture-final handoff
	status=0; \
	$(MAKE) layout-check LAYOUT_CHECK_DEF=$(FINAL_RESULTS)/6_final.def LAYOUT_CHECK_STAGE=final || status=1; \
	$(MAKE) slvt SLVT_INPUT=$(FINAL_RESULTS)/6_final.def || status=1; \
	$(MAKE) clock-tree CTS_ODB=$(FINAL_RESULTS)/6_final.odb SPEF=$(FINAL_RESULTS)/6_final.spef || status=1; \
	$(MAKE) scan-shift SCAN_NETLIST=$(FINAL_RESULTS)/6_final.v || status=1; \
	$(MAKE) xprop XPROP_NETLIST=$(FINAL_RESULTS)/6_final.v || status=1; \
	$(MAKE) mode-switch MUX_NETLIST=$(FINAL_RESULTS)/6_final.v || status=1; \
	$(MAKE) own-checks-bad BAD_FINAL_DEF=$(FINAL_RESULTS)/6_final.def BAD_FINAL_NETLIST=$(FINAL_RESULTS)/6_final.v || status=1; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out build/signoff/woodrush_psd || status=1; \
	$(MAKE) mode-switch-delays MUX_NETLIST=$(FINAL_RESULTS)/6_final.v || status=1; \
	$(MAKE) macro-hold MACRO_HOLD_ODB=$(FINAL_RESULTS)/6_final.odb || status=1; \
	if [ $$status -ne 0 ]; then echo "make signoff: at least one check failed (see above)"; fi; \
	exit $$status

# CONTINUOUS INTEGRATION
ci: bench-signoff place layout-check equivalence-placed early
	@echo "5 passed, 0 failed"
