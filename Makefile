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
# Every level from a clean checkout to GDS for release 1.0, ECO 1 on its
# routed database and ECO 2 on ECO 1's, with the hand-off views of each;
# then the sign-off run of release 1.2's configuration beside the project's
# own checks on its layout and on the bad inputs, and the own checks that
# need the sign-off parasitics. A failing check does not stop the later
# ones; the target fails at the end if any failed. One sign-off run at a
# time: at nine checks side by side one took 31.7 GiB of the machine's 47
# (R16), and the whole target peaked at 36.8 GiB (R17).
FINAL_RESULTS = $(LAYOUT_RESULTS)
# SIGNOFF_FLAGS goes to the sign-off run, such as --record, which renews its
# rows of runs/signoff.csv, then committed.
SIGNOFF_FLAGS ?=
# How many checks a sign-off run makes side by side (its -j)
SIGNOFF_JOBS ?= 9
signoff: place
	$(MAKE) layout-cts layout-route layout-final layout-gds layout-picture-final handoff
	$(MAKE) eco1-source eco1-synth
	$(MAKE) eco1-layout eco1-picture eco1-handoff
	$(MAKE) eco2-source eco2-synth
	$(MAKE) eco2-layout eco2-picture eco2-handoff
	$(MAKE) signoff-run SIGNOFF_RUN_CONFIG=$(ECO2_SIGNOFF_CONFIG) SIGNOFF_RUN_NAME=woodrush_psd_eco2 \
	  OWN_RESULTS=$(ECO2_RESULTS) CHECKS_DIR=build/eco2/checks

# Release 1.0's and release 1.1's configurations, each alone on a build that
# make signoff has made
.PHONY: signoff-1.0 signoff-1.1 signoff-run
signoff-1.0:
	$(MAKE) signoff-run SIGNOFF_RUN_CONFIG=$(SIGNOFF_CONFIG) SIGNOFF_RUN_NAME=woodrush_psd \
	  OWN_RESULTS=$(FINAL_RESULTS) CHECKS_DIR=build/checks

signoff-1.1:
	$(MAKE) signoff-run SIGNOFF_RUN_CONFIG=$(ECO1_SIGNOFF_CONFIG) SIGNOFF_RUN_NAME=woodrush_psd_eco1 \
	  OWN_RESULTS=$(ECO1_RESULTS) CHECKS_DIR=build/eco1/checks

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

# ECO 1
# The patches of ECO 1 applied to a copy of the RTL and the bench, with a
# design description that points at the copy
ECO1_SOURCE = build/eco1/src
ECO1_SIGNOFF_CONFIG := signoff/woodrush_psd_eco1.toml

.PHONY: eco1-source eco1-bench eco1-bench-unpatched
eco1-source:
	rm -rf $(ECO1_SOURCE)
	mkdir -p $(ECO1_SOURCE)
	cp -r rtl tb $(ECO1_SOURCE)/
	patch -d $(ECO1_SOURCE) -p1 --no-backup-if-mismatch < eco/eco1/rtl.patch
	patch -d $(ECO1_SOURCE) -p1 --no-backup-if-mismatch < eco/eco1/bench.patch
	sed -e 's#"rtl/#"$(ECO1_SOURCE)/rtl/#' -e 's#"tb/#"$(ECO1_SOURCE)/tb/#' design.json > $(ECO1_SOURCE)/design.json

eco1-bench: eco1-source
	signoff run $(ECO1_SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff/eco1_function

# The patched bench must fail on the unpatched RTL, in its sgl run.
ECO1_UNPATCHED = build/eco1/unpatched
eco1-bench-unpatched:
	rm -rf $(ECO1_UNPATCHED)
	mkdir -p $(ECO1_UNPATCHED)
	cp -r rtl tb $(ECO1_UNPATCHED)/
	patch -d $(ECO1_UNPATCHED) -p1 --no-backup-if-mismatch < eco/eco1/bench.patch
	if RUNS="+test=sgl" $(ECO1_UNPATCHED)/tb/run.sh > $(ECO1_UNPATCHED)/run.log 2>&1; then \
	  cat $(ECO1_UNPATCHED)/run.log; echo "eco1-bench-unpatched: the patched bench passed on the unpatched RTL"; exit 1; \
	fi
	grep -m 3 'BENCH FAIL' $(ECO1_UNPATCHED)/build/bench/verilator/test=sgl.log
	echo "eco1-bench-unpatched: the patched bench fails on the unpatched RTL, as it must"

# The listed misses of the patched bench: runs that fail on the RTL of both
# releases, kept out of the passing set and out of CI. The target prints
# their verdicts and failures, and itself fails if a listed miss passes.
ECO1_KNOWN_MISSES = +test=slot_race
.PHONY: eco1-known-misses
eco1-known-misses: eco1-source
	if RUNS="$(ECO1_KNOWN_MISSES)" $(ECO1_SOURCE)/tb/run.sh; then \
	  echo "eco1-known-misses: a listed miss passed; take it off the list"; exit 1; \
	fi
	grep -h 'BENCH FAIL' $(ECO1_SOURCE)/build/bench/verilator/test=slot_race.log
	echo "eco1-known-misses: slot_race fails, as listed"

# ECO 2
# The patches of ECO 2 applied on top of ECO 1's patched copy. The slot race
# cases close the limits run, since the sign-off set allows twelve runs.
ECO2_SOURCE = build/eco2/src
ECO2_SIGNOFF_CONFIG := signoff/woodrush_psd_eco2.toml

.PHONY: eco2-source eco2-bench eco2-bench-unpatched
eco2-source: eco1-source
	rm -rf $(ECO2_SOURCE)
	mkdir -p $(ECO2_SOURCE)
	cp -r $(ECO1_SOURCE)/rtl $(ECO1_SOURCE)/tb $(ECO2_SOURCE)/
	patch -d $(ECO2_SOURCE) -p1 --no-backup-if-mismatch < eco/eco2/rtl.patch
	patch -d $(ECO2_SOURCE) -p1 --no-backup-if-mismatch < eco/eco2/bench.patch
	sed -e 's#"rtl/#"$(ECO2_SOURCE)/rtl/#' -e 's#"tb/#"$(ECO2_SOURCE)/tb/#' design.json > $(ECO2_SOURCE)/design.json

eco2-bench: eco2-source
	signoff run $(ECO2_SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff/eco2_function

# The bench of release 1.2 must fail on release 1.1's RTL, in its slot_race
# run.
ECO2_UNPATCHED = build/eco2/unpatched
eco2-bench-unpatched: eco1-source
	rm -rf $(ECO2_UNPATCHED)
	mkdir -p $(ECO2_UNPATCHED)
	cp -r $(ECO1_SOURCE)/rtl $(ECO1_SOURCE)/tb $(ECO2_UNPATCHED)/
	patch -d $(ECO2_UNPATCHED) -p1 --no-backup-if-mismatch < eco/eco2/bench.patch
	if RUNS="+test=slot_race" $(ECO2_UNPATCHED)/tb/run.sh > $(ECO2_UNPATCHED)/run.log 2>&1; then \
	  cat $(ECO2_UNPATCHED)/run.log; echo "eco2-bench-unpatched: the bench of 1.2 passed on the RTL of 1.1"; exit 1; \
	fi
	grep -m 5 'BENCH FAIL' $(ECO2_UNPATCHED)/build/bench/verilator/test=slot_race.log
	echo "eco2-bench-unpatched: the bench of 1.2 fails on the RTL of 1.1, as it must"

# CONTINUOUS INTEGRATION
ci: bench-signoff eco1-bench eco1-bench-unpatched eco2-bench eco2-bench-unpatched place layout-check \
  equivalence-placed early
	@echo "9 passed, 0 failed"
