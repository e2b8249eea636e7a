# PROJECT CHECKS BEYOND SIGN-OFF
CHECKS_DIR ?= build/checks
CHECKS_THREADS ?= 4
MUX_NETLIST ?= build/synth/woodrush_psd.v
MUX_TOP ?= woodrush_psd
XPROP_NETLIST ?=
SCAN_NETLIST ?=
CTS_DEF ?=
CTS_ODB ?=
SPEF ?=
SLVT_INPUT ?= build/synth/woodrush_psd.v
CLOCK_TREE_MODES ?= gen5 gen4 shift
CLOCK_TREE_SDC_DIR ?= constraints

CHECK_RTL_FILES = $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
MACRO_MODELS = $(addprefix $(FLOW_HOME)/platforms/asap7/verilog/,fakeram_256x128.v fakeram_256x64.v fakeram7_256x32.v)

# Poppy runs every simulation in four states, with the kit's zero-delay cell
# models and no specify blocks.
POPPY_SIM = poppy sim --threads $(CHECKS_THREADS) --build-threads $(CHECKS_THREADS) \
	--timescale 1ps/1ps -nospecify

# Runs a command into a log, shows the log's end and keeps the exit status.
# $(1) log, $(2) command
define logged
	$(2) > $(1) 2>&1; status=$$?; tail -n 4 $(1); exit $$status
endef

.PHONY: mode-switch mode-switch-rtl xprop scan-shift clock-tree slvt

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

# SLVT SHARE
slvt:
	tclsh scripts/check_slvt.tcl $(SLVT_INPUT)
