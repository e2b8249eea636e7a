# PROJECT CHECKS BEYOND SIGN-OFF
# The checks' scripts find the kit under FLOW_HOME, so it goes to them from
# here and not from the caller's environment.
export FLOW_HOME
CHECKS_DIR ?= build/checks
CHECKS_THREADS ?= 4
MUX_NETLIST ?= build/synth/woodrush_psd.v
MUX_TOP ?= woodrush_psd
XPROP_NETLIST ?=
SCAN_NETLIST ?=
CTS_DEF ?=
CTS_ODB ?=
SPEF ?=
MUX_SPEF_SS ?= build/signoff/woodrush_psd/parasitics/SS.spef
MUX_SPEF_FF ?= build/signoff/woodrush_psd/parasitics/FF.spef
MODE_SWITCH_PHASE_STEP_PS ?= 5
MODE_SWITCH_ASYNC_FLOPS ?= u_clock_mux\.u_sync_g[45]\.stage1
SLVT_INPUT ?= build/synth/woodrush_psd.v
CLOCK_TREE_MODES ?= gen5 gen4 shift
CLOCK_TREE_SDC_DIR ?= constraints

CHECK_RTL_FILES = $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
MACRO_MODELS = $(addprefix $(FLOW_HOME)/platforms/asap7/verilog/,fakeram_256x128.v fakeram_256x64.v fakeram7_256x32.v)

# Poppy runs every simulation in four states, with the kit's zero-delay cell
# models and no specify blocks.
POPPY_SIM = poppy sim --threads $(CHECKS_THREADS) --build-threads $(CHECKS_THREADS) \
	--timescale 1ps/1ps -nospecify

# With SDF, Poppy reports timing check violations and sets no notifiers.
POPPY_SIM_DELAYS = poppy sim --threads $(CHECKS_THREADS) --build-threads $(CHECKS_THREADS)

# Runs a command into a log, shows the log's end and keeps the exit status.
# $(1) log, $(2) command
define logged
	$(2) > $(1) 2>&1; status=$$?; tail -n 4 $(1); exit $$status
endef

.PHONY: mode-switch mode-switch-rtl mode-switch-delays xprop scan-shift clock-tree slvt macro-hold

# MODE SWITCH
mode-switch-rtl:
	@mkdir -p $(CHECKS_DIR)/mode_switch_rtl
	tclsh tests/mode_switch/kit_cells.tcl $(CHECKS_DIR)/mode_switch_rtl/cells.v \
		$(CHECKS_DIR)/mode_switch_rtl/cells.f rtl/clock_mux.sv rtl/clock_gate.sv
	@$(call logged,$(CHECKS_DIR)/mode_switch_rtl/sim.log,$(POPPY_SIM) \
		-f $(CHECKS_DIR)/mode_switch_rtl/cells.f rtl/synchronizer.sv rtl/clock_gate.sv \
		rtl/clock_mux.sv tests/mode_switch/clock_mux_tb.sv --top clock_mux_tb +select_known)

mode-switch:
	@test -f "$(MUX_NETLIST)" || { echo "mode-switch: no netlist $(MUX_NETLIST)"; exit 1; }
	@mkdir -p $(CHECKS_DIR)/mode_switch
	rm -f $(CHECKS_DIR)/mode_switch/clock_mux.v
	@$(call logged,$(CHECKS_DIR)/mode_switch/extract.log,NETLIST=$(MUX_NETLIST) \
		TOP=$(MUX_TOP) OUT=$(CHECKS_DIR)/mode_switch/clock_mux.v \
		sta -no_splash -threads $(CHECKS_THREADS) -exit tests/mode_switch/extract_mux.tcl)
	tclsh tests/mode_switch/kit_cells.tcl $(CHECKS_DIR)/mode_switch/cells.v \
		$(CHECKS_DIR)/mode_switch/cells.f $(CHECKS_DIR)/mode_switch/clock_mux.v
	@$(call logged,$(CHECKS_DIR)/mode_switch/sim.log,$(POPPY_SIM) \
		-f $(CHECKS_DIR)/mode_switch/cells.f $(CHECKS_DIR)/mode_switch/clock_mux.v \
		tests/mode_switch/clock_mux_tb.sv --top clock_mux_tb)

# MODE SWITCH WITH DELAYS
# The mux of the routed netlist runs with the delays of the sign-off
# parasitics, SS on its SDF maximum and FF on its minimum. Both corners write
# their SDF at once, each on half of the threads.
DELAYS_DIR = $(CHECKS_DIR)/mode_switch_delays

# One SDF scope for each scenario of the testbench, which runs eight select
# offsets at each phase
DELAYS_SCENARIOS = $(shell echo $$((2000 / $(MODE_SWITCH_PHASE_STEP_PS) * 8)))
DELAYS_STA_THREADS = $(shell echo $$(( $(CHECKS_THREADS) > 1 ? $(CHECKS_THREADS) / 2 : 1 )))

# Every scope of the simulation must take every cell, arc, wire and check of
# its SDF. $(1) simulation log
define sdf_annotated
	awk '/^mode-switch-delays: [0-9]+ scenarios checked/ { scenarios = $$2 } \
	/^\[sdf\]/ { \
		scopes++; line = $$0; \
		if (!match(line, /cells [0-9]+\/[0-9]+ matched/)) { bad++; next } \
		split(substr(line, RSTART + 6, RLENGTH - 14), cells, "/"); \
		if (cells[1] != cells[2] || cells[2] == 0) bad++; \
		while (match(line, /[0-9]+ \([0-9]+ applied/)) { \
			split(substr(line, RSTART, RLENGTH), pair, /[ (]+/); \
			if (pair[1] != pair[2]) bad++; \
			line = substr(line, RSTART + RLENGTH) \
		} \
		n = split("(0 not found, 0 CELLTYPE mismatch)|0 unresolved)|negative delays clamped 0;|skipped constructs 0;|parse errors 0;| 0 infeasible", clean, "|"); \
		for (i = 1; i <= n; i++) if (index($$0, clean[i]) == 0) bad++ \
	} \
	END { \
		if (scopes == 0 || scopes != scenarios || bad) { \
			printf "FAIL SDF annotation: %d of %d scopes, %d faults\n", scopes, scenarios, bad; exit 1 \
		} \
		printf "SDF annotation complete in %d scopes\n", scopes \
	}' $(1)
endef

# The select and the other branch's enable reach the first synchronizer
# stage at any time, so timing check violations are expected there and fail
# anywhere else once the testbench has settled. $(1) timing check report,
# $(2) cell map, $(3) simulation log
define async_violations_only
	settle=$$(sed -n 's/^mode-switch-delays: .* checked from \([0-9]*\) ps.*/\1/p' $(3)); \
	test -n "$$settle" || { echo "FAIL no start of checks in $(3)"; exit 1; }; \
	awk -F '\t' -v settle_fs=$$((settle * 1000)) 'FNR == NR { name[$$1] = $$2; next } \
	FNR > 1 && $$1 >= settle_fs { \
		cell = $$2; sub(/\.u_cell$$/, "", cell); sub(/.*\./, "", cell); \
		if (name[cell] ~ /^$(MODE_SWITCH_ASYNC_FLOPS)/) async++; \
		else { other++; if (other <= 5) print "  " name[cell] " " $$4 " at " $$1 " fs" } \
	} \
	END { \
		if (other) { printf "FAIL %d timing check violations outside the first synchronizer stages\n", other; exit 1 } \
		printf "%d timing check violations, all at the first synchronizer stages\n", async \
	}' FS=' ' $(2) FS='\t' $(1)
endef

mode-switch-delays:
	@for input in "$(MUX_NETLIST)" "$(MUX_SPEF_SS)" "$(MUX_SPEF_FF)"; do \
		test -f "$$input" || { echo "mode-switch-delays: no input '$$input'"; exit 1; }; \
	done
	@mkdir -p $(DELAYS_DIR)
	rm -f $(DELAYS_DIR)/clock_mux.v $(DELAYS_DIR)/cells.map $(DELAYS_DIR)/*.sdf $(DELAYS_DIR)/*.sdf.gz \
		$(DELAYS_DIR)/*.log $(DELAYS_DIR)/*.txt $(DELAYS_DIR)/*.f
	@$(call logged,$(DELAYS_DIR)/extract.log,NETLIST=$(MUX_NETLIST) TOP=$(MUX_TOP) \
		OUT=$(DELAYS_DIR)/clock_mux.v MAP=$(DELAYS_DIR)/cells.map \
		sta -no_splash -threads $(CHECKS_THREADS) -exit tests/mode_switch/extract_mux.tcl)
	tclsh tests/mode_switch/kit_cells.tcl $(DELAYS_DIR)/cells.v $(DELAYS_DIR)/cells.f $(DELAYS_DIR)/clock_mux.v
	@status=0; \
	NETLIST=$(MUX_NETLIST) TOP=$(MUX_TOP) SPEF=$(MUX_SPEF_SS) CORNER=SS CELLS=$(DELAYS_DIR)/cells.map \
		OUT=$(DELAYS_DIR)/design_SS.sdf.gz sta -no_splash -threads $(DELAYS_STA_THREADS) \
		-exit tests/mode_switch/write_sdf.tcl > $(DELAYS_DIR)/sdf_SS.log 2>&1 & slow=$$!; \
	NETLIST=$(MUX_NETLIST) TOP=$(MUX_TOP) SPEF=$(MUX_SPEF_FF) CORNER=FF CELLS=$(DELAYS_DIR)/cells.map \
		OUT=$(DELAYS_DIR)/design_FF.sdf.gz sta -no_splash -threads $(DELAYS_STA_THREADS) \
		-exit tests/mode_switch/write_sdf.tcl > $(DELAYS_DIR)/sdf_FF.log 2>&1 & fast=$$!; \
	wait $$slow || status=1; wait $$fast || status=1; \
	grep -h '^write_sdf' $(DELAYS_DIR)/sdf_SS.log $(DELAYS_DIR)/sdf_FF.log; exit $$status
	@failed=0; \
	for corner in SS:max FF:min; do \
		name=$${corner%:*}; dir=$(DELAYS_DIR); \
		tclsh tests/mode_switch/mux_sdf.tcl $$dir/design_$$name.sdf.gz $$dir/cells.map $$dir/mux_$$name.sdf \
			|| { failed=1; continue; }; \
		for index in $$(seq 0 $$(($(DELAYS_SCENARIOS) - 1))); do \
			echo "-sdf $${corner#*:}:clock_mux_delays_tb.g_scenario[$$index].u_scenario.u_mux=$$dir/mux_$$name.sdf"; \
		done > $$dir/sdf_$$name.f; \
		$(POPPY_SIM_DELAYS) -f $$dir/cells.f $$dir/clock_mux.v tests/mode_switch/clock_mux_delays_tb.sv \
			--top clock_mux_delays_tb -G PHASE_STEP_PS=$(MODE_SWITCH_PHASE_STEP_PS) -f $$dir/sdf_$$name.f \
			-tchk_report $$dir/timing_checks_$$name.txt > $$dir/sim_$$name.log 2>&1 || failed=1; \
		grep -v '^\[sdf\]' $$dir/sim_$$name.log | grep -m 5 -E 'Error|ERROR|error'; \
		grep '^mode-switch-delays:' $$dir/sim_$$name.log | sed "s/^mode-switch-delays:/mode-switch-delays: $$name/"; \
		grep -q '^mode-switch-delays: PASS' $$dir/sim_$$name.log || failed=1; \
		verdict=$$($(call sdf_annotated,$$dir/sim_$$name.log)) || failed=1; \
		echo "$$verdict" | sed "s/^/mode-switch-delays: $$name /"; \
		verdict=$$($(call async_violations_only,$$dir/timing_checks_$$name.txt,$$dir/cells.map,$$dir/sim_$$name.log)) \
			|| failed=1; \
		echo "$$verdict" | sed "s/^/mode-switch-delays: $$name /"; \
	done; \
	if [ $$failed -ne 0 ]; then echo "mode-switch-delays: FAIL"; exit 1; fi; \
	echo "mode-switch-delays: PASS"

# X PROPAGATION
xprop: XPROP_SOURCES = $(if $(XPROP_NETLIST),$(XPROP_NETLIST),$(CHECK_RTL_FILES))
xprop:
	@mkdir -p $(CHECKS_DIR)/xprop
	tclsh tests/mode_switch/kit_cells.tcl $(CHECKS_DIR)/xprop/cells.v \
		$(CHECKS_DIR)/xprop/cells.f $(XPROP_SOURCES)
	@$(call logged,$(CHECKS_DIR)/xprop/sim.log,$(POPPY_SIM) \
		-f $(CHECKS_DIR)/xprop/cells.f $(MACRO_MODELS) $(XPROP_SOURCES) \
		tests/xprop/xprop_tb.sv --top xprop_tb)

# SCAN SHIFT
scan-shift:
	@test -f "$(SCAN_NETLIST)" || { echo "scan-shift: no netlist '$(SCAN_NETLIST)'"; exit 1; }
	@mkdir -p $(CHECKS_DIR)/scan
	rm -f $(CHECKS_DIR)/scan/chains.txt
	@$(call logged,$(CHECKS_DIR)/scan/trace.log,NETLIST=$(SCAN_NETLIST) TOP=woodrush_psd \
		OUT=$(CHECKS_DIR)/scan/chains.txt \
		sta -no_splash -threads $(CHECKS_THREADS) -exit tests/scan/trace_chains.tcl)
	tclsh tests/mode_switch/kit_cells.tcl $(CHECKS_DIR)/scan/cells.v \
		$(CHECKS_DIR)/scan/cells.f $(SCAN_NETLIST)
	@$(call logged,$(CHECKS_DIR)/scan/sim.log,$(POPPY_SIM) \
		-f $(CHECKS_DIR)/scan/cells.f $(MACRO_MODELS) $(SCAN_NETLIST) \
		tests/scan/scan_shift_tb.sv --top scan_shift_tb +chains=$(CHECKS_DIR)/scan/chains.txt)

# CLOCK TREE
# laypnr reads its own databases, which OpenROAD cannot, so an ODB is
# checked in laypnr and a DEF in OpenROAD.
clock-tree:
	@test -f "$(CTS_DEF)$(CTS_ODB)" || { echo "clock-tree: give CTS_DEF or CTS_ODB"; exit 1; }
	@mkdir -p $(CHECKS_DIR)/clock_tree
	@failed=0; \
	for mode in $(CLOCK_TREE_MODES); do \
		for corner in slow fast; do \
			MODE=$$mode CORNER=$$corner DEF_FILE=$(CTS_DEF) ODB_FILE=$(CTS_ODB) SPEF_FILE=$(SPEF) \
			SDC_DIR=$(CLOCK_TREE_SDC_DIR) \
			$(if $(CTS_ODB),laypnr,openroad -no_splash) -threads $(CHECKS_THREADS) \
				-exit scripts/check_clock_tree.tcl \
				> $(CHECKS_DIR)/clock_tree/$$mode.$$corner.log 2>&1 || failed=1; \
			grep -E '^(core_clk tree|  |check_clock_tree|Error)' $(CHECKS_DIR)/clock_tree/$$mode.$$corner.log; \
		done; \
	done; \
	exit $$failed

# SRAM INPUT HOLD
# Every timed SRAM input keeps 10 ps of hold in each mode at SS and FF, with
# the sign-off run's parasitics. laypnr reads the routed database.
MACRO_HOLD_ODB ?= $(LAYOUT_RESULTS)/6_final.odb
MACRO_HOLD_SPEF_DIR ?= build/signoff/woodrush_psd/parasitics
MACRO_HOLD_EXTRA_SDC ?=
macro-hold:
	@test -f "$(MACRO_HOLD_ODB)" || { echo "macro-hold: no layout '$(MACRO_HOLD_ODB)'"; exit 1; }
	@mkdir -p $(CHECKS_DIR)/macro_hold
	@failed=0; \
	for mode in gen5 gen4 shift; do \
		for corner in SS FF; do \
			MODE=$$mode CORNER=$$corner SDC_DIR=constraints ODB_FILE=$(MACRO_HOLD_ODB) \
			SPEF_FILE=$(MACRO_HOLD_SPEF_DIR)/$$corner.spef EXTRA_SDC=$(MACRO_HOLD_EXTRA_SDC) \
			laypnr -threads $(CHECKS_THREADS) -exit scripts/check_macro_hold.tcl \
				> $(CHECKS_DIR)/macro_hold/$$mode.$$corner.log 2>&1 || failed=1; \
			grep -E '^(SRAM input hold|  next|check_macro_hold)' $(CHECKS_DIR)/macro_hold/$$mode.$$corner.log \
				|| { echo "check_macro_hold: $$mode $$corner gave no verdict"; failed=1; }; \
		done; \
	done; \
	exit $$failed

# SLVT SHARE
slvt:
	tclsh scripts/check_slvt.tcl $(SLVT_INPUT)
