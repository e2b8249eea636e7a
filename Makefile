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
# The block from a clean checkout to GDS with its hand-off views, then its
# sign-off run beside the project's own checks on its layout and on the bad
# inputs, and the own checks that need the sign-off parasitics. A failing
# check does not stop the later ones; the target fails at the end if any
# failed. One sign-off run at a time.
FINAL_RESULTS = $(LAYOUT_RESULTS)
# SIGNOFF_FLAGS goes to the sign-off run, such as --record, which renews its
# rows of runs/signoff.csv, then committed.
SIGNOFF_FLAGS ?=
# How many checks a sign-off run makes side by side (its -j). At 9, release
# 1.2's run left about 7 GiB of the machine's 47 free, under the 8 GiB that
# a run must leave.
SIGNOFF_JOBS ?= 7
signoff: place
	$(MAKE) layout-cts layout-route layout-final layout-gds layout-picture-final handoff
	$(MAKE) signoff-run SIGNOFF_RUN_CONFIG=$(SIGNOFF_CONFIG) SIGNOFF_RUN_NAME=woodrush_psd \
	  OWN_RESULTS=$(FINAL_RESULTS) CHECKS_DIR=build/checks

.PHONY: signoff-run
signoff-run:
	status=0; \
	mkdir -p build/signoff; \
	signoff run $(SIGNOFF_RUN_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out build/signoff/$(SIGNOFF_RUN_NAME) \
	  > build/signoff/$(SIGNOFF_RUN_NAME).log 2>&1 & run=$$!; \
	$(MAKE) layout-own-checks OWN_RESULTS=$(OWN_RESULTS) CHECKS_DIR=$(CHECKS_DIR) || status=1; \
	$(MAKE) own-checks-bad BAD_FINAL_DEF=$(OWN_RESULTS)/6_final.def BAD_FINAL_NETLIST=$(OWN_RESULTS)/6_final.v || status=1; \
	wait $$run || status=1; \
	cat build/signoff/$(SIGNOFF_RUN_NAME).log; \
	$(MAKE) layout-post-checks OWN_RESULTS=$(OWN_RESULTS) CHECKS_DIR=$(CHECKS_DIR) \
	  OWN_SIGNOFF=build/signoff/$(SIGNOFF_RUN_NAME) || status=1; \
	if [ $$status -ne 0 ]; then echo "make $(SIGNOFF_RUN_NAME): at least one check failed (see above)"; fi; \
	exit $$status

# EARLIER RELEASES
# Each release rebuilds from its own commit, in a clone of this repository
# under build/releases, by the layout steps of that commit's Makefile. The
# MD5 sums of its final DEF, netlist and parasitics must equal the ones in
# runs/releases.md5. For example: make release-build RELEASE=2.1
RELEASE ?= 2.1
RELEASE_DIR = build/releases/$(RELEASE)
RELEASE_COMMIT_1.0 = 89f39cc4ecfc5b00d5da70a734dc923617baecd0
RELEASE_COMMIT_1.1 = 8215a273ae23e0050162d743fd42daf32f46caf0
RELEASE_COMMIT_1.2 = 8aae26cf3cbe9fb16d101cdfd64a00775f9e60fb
RELEASE_COMMIT_2.0 = 407dd8380b036431ebe962f55034a333f83c2d89
RELEASE_COMMIT_2.1 = 8b5f2e0c8899f1d576864701b6e7f5c71433d7fc
RELEASE_STEPS_1.0 = place "layout-cts layout-route layout-final layout-gds"
RELEASE_STEPS_1.1 = $(RELEASE_STEPS_1.0) "eco1-source eco1-synth" eco1-layout
RELEASE_STEPS_1.2 = $(RELEASE_STEPS_1.1) "eco2-source eco2-synth" eco2-layout
RELEASE_RESULTS_1.0 = build/pnr/results/asap7/woodrush_psd/base
RELEASE_RESULTS_1.1 = build/eco1/pnr/results/asap7/woodrush_psd/eco1
RELEASE_RESULTS_1.2 = build/eco2/pnr/results/asap7/woodrush_psd/eco2
RELEASE_STEPS_2.0 = place "layout-cts layout-route layout-final layout-gds"
RELEASE_RESULTS_2.0 = build/pnr/results/asap7/woodrush_psd/base
RELEASE_STEPS_2.1 = $(RELEASE_STEPS_2.0)
RELEASE_RESULTS_2.1 = $(RELEASE_RESULTS_2.0)

.PHONY: release-build
release-build:
	test -n "$(RELEASE_COMMIT_$(RELEASE))" || { echo "release-build: no release $(RELEASE)"; exit 1; }
	rm -rf $(RELEASE_DIR)
	mkdir -p $(dir $(RELEASE_DIR))
	git clone -q --no-checkout --no-hardlinks $(CURDIR) $(RELEASE_DIR)
	git -C $(RELEASE_DIR) checkout -q $(RELEASE_COMMIT_$(RELEASE))
	for step in $(RELEASE_STEPS_$(RELEASE)); do \
	  $(MAKE) -C $(RELEASE_DIR) $$step >> $(RELEASE_DIR)/build.log 2>&1 \
	    || { tail -20 $(RELEASE_DIR)/build.log; echo "release-build: $(RELEASE) failed at $$step"; exit 1; }; \
	done
	cd $(RELEASE_DIR)/$(RELEASE_RESULTS_$(RELEASE)) && md5sum 6_final.def 6_final.v 6_final.spef \
	  | sed 's#  #  $(RELEASE)/#' > $(CURDIR)/$(RELEASE_DIR).md5
	cat $(RELEASE_DIR).md5
	grep -F ' $(RELEASE)/' runs/releases.md5 | diff - $(RELEASE_DIR).md5 \
	  && echo "release-build: release $(RELEASE) rebuilt with the recorded MD5 sums"

# The frozen start of releases 2.0 to 2.2: release 1.2's routed DEF, rebuilt
# from its commit, cut down to die area, rows, tracks, macros and pins
.PHONY: release-outline
release-outline:
	$(MAKE) release-build RELEASE=1.2
	python3 scripts/def_excerpt.py $(RELEASE_DIR)/$(RELEASE_RESULTS_1.2)/6_final.def \
	  signoff/woodrush_psd_1.2_outline.def \
	  "Generated by scripts/def_excerpt.py from the routed DEF of release 1.2 (8aae26c): die area, rows, tracks, macros and pins"
	git diff --exit-code signoff/woodrush_psd_1.2_outline.def

# OWN CHECKS ON A LAYOUT
# Before sign-off on the final DEF, database and netlist in OWN_RESULTS, and
# after it with the sign-off run's parasitics in OWN_SIGNOFF
.PHONY: layout-own-checks layout-post-checks
layout-own-checks:
	status=0; \
	$(MAKE) layout-check LAYOUT_CHECK_DEF=$(OWN_RESULTS)/6_final.def LAYOUT_CHECK_STAGE=final || status=1; \
	$(MAKE) slvt SLVT_INPUT=$(OWN_RESULTS)/6_final.def || status=1; \
	$(MAKE) clock-tree CTS_ODB=$(OWN_RESULTS)/6_final.odb SPEF=$(OWN_RESULTS)/6_final.spef || status=1; \
	$(MAKE) scan-shift SCAN_NETLIST=$(OWN_RESULTS)/6_final.v || status=1; \
	$(MAKE) xprop XPROP_NETLIST=$(OWN_RESULTS)/6_final.v || status=1; \
	$(MAKE) mode-switch MUX_NETLIST=$(OWN_RESULTS)/6_final.v || status=1; \
	exit $$status

layout-post-checks:
	status=0; \
	$(MAKE) mode-switch-delays MUX_NETLIST=$(OWN_RESULTS)/6_final.v \
	  MUX_SPEF_SS=$(OWN_SIGNOFF)/parasitics/SS.spef MUX_SPEF_FF=$(OWN_SIGNOFF)/parasitics/FF.spef || status=1; \
	$(MAKE) macro-hold MACRO_HOLD_ODB=$(OWN_RESULTS)/6_final.odb MACRO_HOLD_SPEF_DIR=$(OWN_SIGNOFF)/parasitics || status=1; \
	exit $$status

# CONTINUOUS INTEGRATION
ci: bench-signoff place layout-check equivalence-placed early
	@echo "5 passed, 0 failed"
