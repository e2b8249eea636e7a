TOOLS_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT := $(abspath $(TOOLS_DIR)/..)

FLOW_HOME ?= /opt/orfs/flow
ASAP7_LIB_DIR ?= $(FLOW_HOME)/platforms/asap7/lib/NLDM

# SYNTHESIS
RTL_FILES := $(PROJECT_ROOT)/rtl/woodrush_psd_pkg.sv \
  $(filter-out %/woodrush_psd_pkg.sv,$(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv)))
SYNTH_DIR ?= $(PROJECT_ROOT)/build/synth
SYNTH_NETLIST := $(SYNTH_DIR)/woodrush_psd.v
SYNTH_SDC := $(PROJECT_ROOT)/constraints/gen5.sdc

$(SYNTH_NETLIST): $(RTL_FILES) $(TOOLS_DIR)/synth.tcl $(wildcard $(PROJECT_ROOT)/constraints/*.sdc)
	mkdir -p $(SYNTH_DIR)
	ASAP7_LIB_DIR=$(ASAP7_LIB_DIR) gatesyn $(TOOLS_DIR)/synth.tcl $(SYNTH_DIR) $(SYNTH_SDC) $(RTL_FILES) \
	  > $(SYNTH_DIR)/synth.log 2>&1 || (tail -20 $(SYNTH_DIR)/synth.log; exit 1)
	grep -E 'FLOW-04[0-6]|PROOF-001' $(SYNTH_DIR)/synth.log

.PHONY: synth unit-cells
synth: $(SYNTH_NETLIST)

# Cells by unit, from a build that keeps the modules but optimises across them
UNIT_DIR ?= $(PROJECT_ROOT)/build/synth_units
unit-cells:
	mkdir -p $(UNIT_DIR)
	SYNTH_BY_UNIT=1 ASAP7_LIB_DIR=$(ASAP7_LIB_DIR) gatesyn $(TOOLS_DIR)/synth.tcl $(UNIT_DIR) $(SYNTH_SDC) \
	  $(RTL_FILES) > $(UNIT_DIR)/synth.log 2>&1 || (tail -20 $(UNIT_DIR)/synth.log; exit 1)
	python3 $(PROJECT_ROOT)/scripts/unit_cells.py $(UNIT_DIR)/cells.txt

# LAYOUT
# The router runs the stock flow on the synthesized netlist. Its SDC is a
# one-line file that sources the committed one, so that the mode files still
# find the shared constraints beside them.
OPENROAD_EXE := /usr/local/bin/laypnr
export OPENROAD_EXE
LAYOUT_THREADS := 8

# laypnr's tree builder spends skew on data paths unless -max_skew bounds it,
# and 50 ps leaves room under the 80 ps limit for routing and the other modes.
# Its leaves aim at a register clock slew of -max_slew wherever the rows have
# room. With the tag table's live flags an aim of 40 ps gave leaves of about
# 30 registers and 311 ps of insertion, against 331 ps at the libraries' 32.6
# ps. Release 2.0 puts most registers behind clock gates, whose copies act as
# leaves of 16 flops, and the tree grew a level: 333 ps at an aim of 40 ps and
# 322 ps at 45 ps.
CTS_TOOL_ARGS := -max_skew 50 -max_slew 45
FLOW_SDC := $(PROJECT_ROOT)/constraints/flow.sdc

.PHONY: layout-handoff
layout-handoff: $(SYNTH_NETLIST)
	mkdir -p $(LAYOUT_RESULTS)
	cp $(SYNTH_NETLIST) $(LAYOUT_RESULTS)/1_2_yosys.v
	echo 'source $(FLOW_SDC)' > $(LAYOUT_RESULTS)/1_2_yosys.sdc

# EQUIVALENCE
# The checker refuses paths through symbolic links, so it works in the real
# build folder.
EQUIVALENCE_NETLIST ?= $(LAYOUT_RESULTS)/3_place.v
EQUIVALENCE_DIR ?= $(realpath $(PROJECT_ROOT)/build)/equivalence

.PHONY: equivalence
equivalence:
	ASAP7_LIB_DIR=$(ASAP7_LIB_DIR) $(TOOLS_DIR)/equivalence.sh \
	  $(EQUIVALENCE_NETLIST) $(EQUIVALENCE_DIR) $(SYNTH_DIR)/stages $(RTL_FILES)
