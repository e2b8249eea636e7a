# OWN CHECKS ON BAD INPUTS
BAD_INPUTS_DIR ?= $(CHECKS_DIR)/bad_inputs
BAD_FINAL_DEF ?= $(LAYOUT_RESULTS)/6_final.def
BAD_FINAL_NETLIST ?= $(LAYOUT_RESULTS)/6_final.v
BAD_FINAL_SPEF ?= $(basename $(BAD_FINAL_NETLIST)).spef
BAD_FINAL_ODB ?= $(basename $(BAD_FINAL_NETLIST)).odb
BAD_XPROP_RTL = rtl/synchronizer.sv rtl/clock_gate.sv rtl/reset_sync.sv rtl/clock_mux.sv

# Rules of the floorplan check that the bad layout breaks, each with the line
# the check prints for it
define BAD_LAYOUT_RULES
die                ^FAIL die is
core               ^FAIL core is
aspect             ^FAIL core height/width is
utilization        ^FAIL utilization .* is outside
macro-count        ^FAIL 8 macros in the layout, 7 expected
macro-orientation  ^FAIL u_interval_table.u_way2.u_macro: orientation
macro-half         ^FAIL u_interval_table.u_way3.u_macro: reaches into the south half
macro-gap          ^FAIL gap between the ways of a column is
macro-overlap      ^FAIL u_interval_table.u_way2.u_macro overlaps u_interval_table.u_way3.u_macro
macro-core         ^FAIL u_spare_macro lies outside the core
macro-grid         ^FAIL u_spare_macro is off the site and row grid
short-row          ^FAIL 1 rows under 14 um hold cells but no tap
pin-edge           ^FAIL [0-9]+ pins misplaced: rec_data\[0\] on the west edge
pin-order          ^FAIL [0-9]+ pins out of order: .*cpl_payload\[4\] not after cpl_payload\[3\]
signal-layer       ^FAIL 1 signal wire segments on M8 or M9
supply-wires       ^FAIL supply wires on .*M5
supply-pins        ^FAIL supply pins on M8 M9, M9 expected
stray-flop         ^FAIL 1 flops are neither scan flops nor synchronizers
chain-break        ^FAIL chain [0-9]+ branches or breaks
chain-coverage     ^FAIL [0-9]+ of [0-9]+ scan flops are on a chain
scan-enable        ^FAIL 1 scan enable pins are not buffered from scan_enable
spare-output       ^FAIL [0-9]+ spare cell faults: .*spare_r[0-9]+c[0-9]+_INVx2_18/Y drives
power-grid         ^FAIL VDD: power grid is not connected \(PSM-0025\)
endef
export BAD_LAYOUT_RULES

BAD_CASES = layout slvt-chain slvt-final-netlist late-clock-pin scan-long-chain scan-capture-enable \
	xprop-no-reset mode-switch-bare-mux mode-switch-delays-bypassed macro-hold-late-clock

# Runs one case and writes its verdict line to verdict.txt.
# $(1) case, $(2) check, $(3) input, $(4) command that makes the input,
# $(5) command that runs the check, $(6) test that it failed on the broken rule
define bad_input
	@dir=$(BAD_INPUTS_DIR)/$(1); mkdir -p $$dir; rm -f $(3) $$dir/verdict.txt; \
	if ! ( $(4) ) > $$dir/generate.log 2>&1 || ! test -s $(3); then \
		verdict="$(2) could not run, its input was not made (see $$dir/generate.log)"; \
	elif ( $(5) ) > $$dir/check.log 2>&1; then \
		verdict="$(2) PASSED on a bad input"; \
	elif ! ( $(6) ); then \
		verdict="$(2) failed, but not on the rule that the input breaks (see $$dir)"; \
	else \
		verdict="$(2) failed as expected"; \
	fi; \
	echo "bad input $(1): $$verdict" | tee $$dir/verdict.txt
endef

.PHONY: own-checks-bad
own-checks-bad:
# FLOORPLAN
# One layout breaks every rule at once, and each rule must print its own
# failure. A check that stops before its verdict fails the whole case.
	@dir=$(BAD_INPUTS_DIR)/layout; mkdir -p $$dir; rm -f $$dir/bad_layout.def $$dir/verdict.txt; \
	if ! python3 scripts/bad_layout.py $(BAD_FINAL_DEF) $$dir/bad_layout.def > $$dir/generate.log 2>&1; then \
		echo "bad input layout: layout-check could not run, its input was not made (see $$dir/generate.log)"; \
	elif $(MAKE) --no-print-directory layout-check LAYOUT_CHECK_DEF=$$dir/bad_layout.def \
		LAYOUT_CHECK_STAGE=final CHECKS_DIR=$$dir > $$dir/check.log 2>&1; then \
		echo "bad input layout: layout-check PASSED on a bad input"; \
	elif ! grep -q '^check_floorplan: [0-9]* failures' $$dir/check.log; then \
		echo "bad input layout: layout-check stopped before its verdict (see $$dir/check.log)"; \
	else \
		printf '%s\n' "$$BAD_LAYOUT_RULES" | while read -r rule line; do \
			if grep -qE -- "$$line" $$dir/check.log; then \
				echo "bad input layout-$$rule: layout-check failed as expected"; \
			else \
				echo "bad input layout-$$rule: layout-check PASSED on a bad input"; \
			fi; \
		done; \
	fi | tee $$dir/verdict.txt

# SLVT SHARE
	$(call bad_input,slvt-chain,slvt,$$dir/netlist.v,\
		tclsh tests/scan/stitched_netlist.tcl slvt $$dir/netlist.v,\
		$(MAKE) --no-print-directory slvt SLVT_INPUT=$$dir/netlist.v CHECKS_DIR=$$dir,\
		grep -q '^check_slvt: FAIL' $$dir/check.log)
	$(call bad_input,slvt-final-netlist,slvt,$$dir/netlist.v,\
		python3 tests/slvt/swap_to_slvt.py $(BAD_FINAL_NETLIST) $$dir/netlist.v 30,\
		$(MAKE) --no-print-directory slvt SLVT_INPUT=$$dir/netlist.v CHECKS_DIR=$$dir,\
		grep -q '^check_slvt: FAIL' $$dir/check.log)

# CLOCK TREE
# The limits hold at the slow corner only, and a full DEF takes two minutes a
# corner, so the script runs for gen5 at the slow corner alone instead of
# through the clock-tree target, which runs both corners. From a DEF the
# insertion delay is estimated above its limit even on a good layout, so the
# case requires the skew over its limit with the delayed pin as the latest.
	$(call bad_input,late-clock-pin,clock-tree,$$dir/late_clock_pin.def,\
		FLOW_HOME=$(FLOW_HOME) DEF_FILE=$(BAD_FINAL_DEF) SDC_FILE=$(CLOCK_TREE_SDC_DIR)/gen5.sdc \
		OUT=$$dir/late_clock_pin.def openroad -no_splash -threads $(CHECKS_THREADS) \
		-exit tests/mode_switch/late_clock_pin.tcl,\
		FLOW_HOME=$(FLOW_HOME) MODE=gen5 CORNER=slow DEF_FILE=$$dir/late_clock_pin.def ODB_FILE= SPEF_FILE= \
		SDC_DIR=$(CLOCK_TREE_SDC_DIR) openroad -no_splash -threads $(CHECKS_THREADS) \
		-exit scripts/check_clock_tree.tcl,\
		pin=$$(sed -n 's/^late_clock_pin: [0-9]* buffers in front of //p' $$dir/generate.log) && \
		test -n "$$pin" && grep -qF "latest pin   $$pin" $$dir/check.log && \
		awk '/^  skew / && $$2 > $$3 {over = 1} END {exit !over}' $$dir/check.log)

# SCAN SHIFT
	$(call bad_input,scan-long-chain,scan-shift,$$dir/netlist.v,\
		tclsh tests/scan/stitched_netlist.tcl long $$dir/netlist.v,\
		$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$$dir/netlist.v CHECKS_DIR=$$dir,\
		grep -q 'chain 5: longer than 1000 flops' $$dir/scan/trace.log)
	$(call bad_input,scan-capture-enable,scan-shift,$$dir/netlist.v,\
		tclsh tests/scan/stitched_netlist.tcl capture $$dir/netlist.v,\
		$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$$dir/netlist.v CHECKS_DIR=$$dir,\
		grep -q 'scan-shift: FAIL' $$dir/scan/sim.log)

# X PROPAGATION
	$(call bad_input,xprop-no-reset,xprop,$$dir/top.sv,\
		tclsh tests/xprop/unreset_top.tcl noreset $$dir/top.sv,\
		$(MAKE) --no-print-directory xprop XPROP_NETLIST="$$dir/top.sv $(BAD_XPROP_RTL)" CHECKS_DIR=$$dir,\
		grep -q 'xprop: FAIL' $$dir/xprop/sim.log)

# MODE SWITCH
	$(call bad_input,mode-switch-bare-mux,mode-switch,$$dir/netlist.v,\
		tclsh tests/mode_switch/bad_mux_netlist.tcl $$dir/netlist.v,\
		$(MAKE) --no-print-directory mode-switch MUX_NETLIST=$$dir/netlist.v MUX_TOP=woodrush_psd CHECKS_DIR=$$dir,\
		grep -q 'mode-switch: FAIL' $$dir/mode_switch/sim.log)

# The enable synchronizers of the routed mux become inverters, in the netlist
# and in the router's parasitics, which serve for both corners. The check
# must fail on a short pulse, not on the annotation.
	$(call bad_input,mode-switch-delays-bypassed,mode-switch-delays,$$dir/netlist.v,\
		python3 tests/mode_switch/bypass_synchronizers.py $(BAD_FINAL_NETLIST) $$dir/netlist.v \
		$(BAD_FINAL_SPEF) $$dir/parasitics.spef,\
		$(MAKE) --no-print-directory mode-switch-delays MUX_NETLIST=$$dir/netlist.v MUX_TOP=woodrush_psd \
		MUX_SPEF_SS=$$dir/parasitics.spef MUX_SPEF_FF=$$dir/parasitics.spef CHECKS_DIR=$$dir,\
		grep -qE '(high|low) pulse of [0-9.]+ ps' $$dir/mode_switch_delays/sim_SS.log && \
		grep -q 'SS SDF annotation complete' $$dir/check.log)

# SRAM INPUT HOLD
# The final layout with 40 ps of hold uncertainty at the SRAM clock pins, on
# the flow's parasitics for both corners.
	$(call bad_input,macro-hold-late-clock,macro-hold,$$dir/late_sram_clock.sdc,\
		cp tests/macro_hold/late_sram_clock.sdc $$dir/late_sram_clock.sdc && \
		ln -sf $(abspath $(BAD_FINAL_SPEF)) $$dir/SS.spef && ln -sf $(abspath $(BAD_FINAL_SPEF)) $$dir/FF.spef,\
		$(MAKE) --no-print-directory macro-hold MACRO_HOLD_ODB=$(BAD_FINAL_ODB) MACRO_HOLD_SPEF_DIR=$$dir \
		MACRO_HOLD_EXTRA_SDC=$$dir/late_sram_clock.sdc CHECKS_DIR=$$dir,\
		grep -q 'check_macro_hold: gen5 FF FAIL' $$dir/check.log)

# VERDICT
	@failed=0; \
	for case in $(BAD_CASES); do \
		verdicts=$(BAD_INPUTS_DIR)/$$case/verdict.txt; \
		if ! test -s $$verdicts; then \
			echo "bad input $$case: no verdict"; failed=$$((failed + 1)); \
		else \
			failed=$$((failed + $$(grep -vc 'failed as expected$$' $$verdicts))); \
		fi; \
	done; \
	if [ $$failed -ne 0 ]; then echo "own-checks-bad: $$failed cases did not fail as expected"; exit 1; fi; \
	echo "own-checks-bad: every check failed on its bad input"
