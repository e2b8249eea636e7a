FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)

-include $(PROJECT_DIR)/tools/tools.mk

FLOW_HOME ?= /opt/orfs/flow
LAYOUT_WORK ?= $(PROJECT_DIR)/build/pnr
LAYOUT_NETLIST ?= $(PROJECT_DIR)/build/synth/woodrush_psd.v
LAYOUT_SDC ?= $(or $(FLOW_SDC),$(PROJECT_DIR)/constraints/flow.sdc)
LAYOUT_THREADS ?= 8
LAYOUT_RESULTS = $(LAYOUT_WORK)/results/asap7/woodrush_psd/base
LAYOUT_LOGS = $(LAYOUT_WORK)/logs/asap7/woodrush_psd/base

# The platform's own list is repeated here because a command-line value
# replaces it. DFFHQx4 has no scan twin, so the netlist must not use it.
LAYOUT_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* *_ASAP7_75t_R

# Synthesis runs outside this flow, so its two outputs are marked old. The
# flow's SDC sources the committed one, which then finds its neighbours.
LAYOUT_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(FLOW_DIR)/config.mk WORK_HOME=$(LAYOUT_WORK) \
  SDC_FILE=$(LAYOUT_SDC) VERILOG_FILES=$(LAYOUT_NETLIST) \
  NUM_CORES=$(LAYOUT_THREADS) DONT_USE_CELLS='$(LAYOUT_DONT_USE)' \
  $(if $(OPENROAD_EXE),OPENROAD_EXE=$(OPENROAD_EXE)) CTS_TOOL_ARGS='$(CTS_TOOL_ARGS)' \
  -o $(LAYOUT_RESULTS)/1_2_yosys.v -o $(LAYOUT_RESULTS)/1_2_yosys.sdc

# Once the tree is built, the port delays refer to register clock pins behind
# the mux select, and the stock metrics' report_checks -from runs without end.
LATE_LAYOUT_MAKE = $(LAYOUT_MAKE) SKIP_REPORT_METRICS=1

FLOORPLAN_STAGES = 2_1_floorplan 2_2_floorplan_macro 2_3_floorplan_tapcell 2_4_floorplan_pdn
PLACE_STAGES = 3_1_place_gp_skip_io 3_3_place_gp 3_4_place_resized 3_5_place_dp

.PHONY: layout-netlist layout-floorplan layout-place layout-cts layout-global-route \
  layout-detail-route layout-route layout-final layout-gds layout-timing layout-defs layout-picture layout-picture-final layout-check layout-elapsed

layout-netlist:
	mkdir -p $(LAYOUT_RESULTS)
	cp $(LAYOUT_NETLIST) $(LAYOUT_RESULTS)/1_2_yosys.v
	echo 'source $(LAYOUT_SDC)' > $(LAYOUT_RESULTS)/1_2_yosys.sdc
	$(LAYOUT_MAKE) do-1_synth

layout-floorplan:
	$(LAYOUT_MAKE) do-floorplan
	$(MAKE) -f $(FLOW_DIR)/flow.mk layout-defs LAYOUT_STAGES="$(FLOORPLAN_STAGES)"

layout-place:
	$(LAYOUT_MAKE) do-place
	$(MAKE) -f $(FLOW_DIR)/flow.mk layout-defs LAYOUT_STAGES="$(PLACE_STAGES)"
	STAGE_ODB=$(LAYOUT_RESULTS)/3_5_place_dp.odb STAGE_DEF=$(LAYOUT_RESULTS)/3_5_place_dp.def \
	  STAGE_NETLIST=$(LAYOUT_RESULTS)/3_place.v \
	  $(or $(OPENROAD_EXE),openroad) -no_init -exit $(FLOW_DIR)/write_def.tcl

# The clock tree stage writes its netlist too, for the equivalence check after
# the tree and its repairs.
layout-cts:
	$(LATE_LAYOUT_MAKE) do-cts
	STAGE_ODB=$(LAYOUT_RESULTS)/4_cts.odb STAGE_DEF=$(LAYOUT_RESULTS)/4_cts.def \
	  STAGE_NETLIST=$(LAYOUT_RESULTS)/4_cts.v \
	  $(or $(OPENROAD_EXE),openroad) -no_init -exit $(FLOW_DIR)/write_def.tcl

layout-global-route:
	$(LATE_LAYOUT_MAKE) do-5_1_grt
	$(MAKE) -f $(FLOW_DIR)/flow.mk layout-defs LAYOUT_STAGES=5_1_grt

layout-detail-route:
	$(LATE_LAYOUT_MAKE) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	$(MAKE) -f $(FLOW_DIR)/flow.mk layout-defs LAYOUT_STAGES="5_2_route 5_route"

layout-route: layout-global-route
	$(MAKE) -f $(FLOW_DIR)/flow.mk layout-detail-route

layout-final:
	$(LATE_LAYOUT_MAKE) do-finish
	STAGE_ODB=$(LAYOUT_RESULTS)/6_final.odb STAGE_DEF=$(LAYOUT_RESULTS)/6_final.def \
	  STAGE_NETLIST=$(LAYOUT_RESULTS)/6_final.v \
	  $(or $(OPENROAD_EXE),openroad) -no_init -exit $(FLOW_DIR)/write_def.tcl

# The merged GDS, and the final DEF and GDS under the names that the sign-off
# configuration reads.
layout-gds:
	$(LATE_LAYOUT_MAKE) do-gds
	cp $(LAYOUT_RESULTS)/6_final.def $(LAYOUT_WORK)/final.def
	cp $(LAYOUT_RESULTS)/6_final.gds $(LAYOUT_WORK)/final.gds

# Slack of a stage at each corner, one corner a session, from the extracted
# parasitics where the stage has them
LAYOUT_TIMING_STAGE ?= 4_cts
layout-timing:
	for corner in slow fast; do \
	  CORNER_NAME=$$corner PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	    STAGE_ODB=$(LAYOUT_RESULTS)/$(LAYOUT_TIMING_STAGE).odb \
	    STAGE_SDC=$(LAYOUT_SDC) STAGE_SPEF=$(LAYOUT_RESULTS)/$(LAYOUT_TIMING_STAGE).spef \
	    $(or $(OPENROAD_EXE),openroad) -threads $(LAYOUT_THREADS) -no_init -exit $(FLOW_DIR)/report_corner.tcl \
	    > $(LAYOUT_LOGS)/$(LAYOUT_TIMING_STAGE).$$corner.timing.log 2>&1 || exit 1; \
	  grep -E '^(timing|  setup|  hold)' $(LAYOUT_LOGS)/$(LAYOUT_TIMING_STAGE).$$corner.timing.log; \
	done

LAYOUT_STAGES ?= $(FLOORPLAN_STAGES) $(PLACE_STAGES)
layout-defs:
	for stage in $(LAYOUT_STAGES); do \
	  STAGE_ODB=$(LAYOUT_RESULTS)/$$stage.odb STAGE_DEF=$(LAYOUT_RESULTS)/$$stage.def \
	    $(or $(OPENROAD_EXE),openroad) -no_init -exit $(FLOW_DIR)/write_def.tcl || exit 1; \
	done

layout-picture:
	python3 $(PROJECT_DIR)/scripts/layout_picture.py $(LAYOUT_RESULTS)/3_5_place_dp.def \
	  $(LAYOUT_WORK)/woodrush_psd_placed.png 400

layout-picture-final:
	python3 $(PROJECT_DIR)/scripts/layout_picture.py $(LAYOUT_RESULTS)/6_final.def \
	  $(LAYOUT_WORK)/woodrush_psd_routed.png 400
	python3 $(PROJECT_DIR)/scripts/gating_picture.py $(LAYOUT_RESULTS)/6_final.def \
	  $(LAYOUT_WORK)/woodrush_psd_gates_spares.png 400

LAYOUT_CHECK_DEF ?= $(LAYOUT_RESULTS)/3_5_place_dp.def
LAYOUT_CHECK_STAGE ?= placed
layout-check:
	FLOW_HOME=$(FLOW_HOME) LAYOUT_DEF=$(LAYOUT_CHECK_DEF) LAYOUT_STAGE=$(LAYOUT_CHECK_STAGE) \
	  LAYOUT_CONFIG=$(FLOW_DIR)/config.mk openroad -no_init -exit $(PROJECT_DIR)/scripts/check_floorplan.tcl

layout-elapsed:
	$(LAYOUT_MAKE) elapsed

# HAND-OFF VIEWS
# Views of the routed block for the chip, one router session for each Liberty
# model, so that each holds a single corner. Those in views/ are committed.
HANDOFF_DIR ?= $(PROJECT_DIR)/build/handoff
HANDOFF_THREADS ?= 4
HANDOFF_MODES = gen5 gen4 shift
HANDOFF_CORNERS = SS TT FF
HANDOFF_VIEWS = $(HANDOFF_DIR)/views
HANDOFF_WORK = $(HANDOFF_DIR)/work
HANDOFF_SESSION = HANDOFF_ODB=$(LAYOUT_RESULTS)/6_final.odb PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
  FLOW_DIR=$(FLOW_DIR) $(or $(OPENROAD_EXE),openroad) -threads $(HANDOFF_THREADS) -no_init -exit

.PHONY: handoff
handoff:
	rm -rf $(HANDOFF_VIEWS) $(HANDOFF_WORK) $(HANDOFF_DIR)/sdc $(HANDOFF_DIR)/spef
	mkdir -p $(HANDOFF_VIEWS) $(HANDOFF_WORK) $(HANDOFF_DIR)/sdc $(HANDOFF_DIR)/spef
	cp $(LAYOUT_RESULTS)/6_final.gds $(HANDOFF_DIR)/woodrush_psd.gds
	cp $(LAYOUT_RESULTS)/6_final.v $(HANDOFF_DIR)/woodrush_psd.v
	python3 $(PROJECT_DIR)/scripts/pin_order.py $(LAYOUT_RESULTS)/6_final.def $(HANDOFF_VIEWS)/woodrush_psd_pins.csv
	for mode in $(HANDOFF_MODES); do \
	  tclsh $(FLOW_DIR)/handoff/constraints.tcl $(PROJECT_DIR)/constraints/$$mode.sdc \
	    $(HANDOFF_DIR)/sdc/$$mode.sdc || exit 1; \
	  tclsh $(FLOW_DIR)/handoff/constraints.tcl $(PROJECT_DIR)/constraints/$$mode.sdc \
	    $(HANDOFF_WORK)/$$mode.model.sdc -no_driving_cell || exit 1; \
	done
	HANDOFF_LEF=$(HANDOFF_VIEWS)/woodrush_psd.lef $(HANDOFF_SESSION) $(FLOW_DIR)/handoff/abstract.tcl \
	  > $(HANDOFF_WORK)/abstract.log 2>&1 || (tail -20 $(HANDOFF_WORK)/abstract.log; exit 1)
	tail -1 $(HANDOFF_WORK)/abstract.log
	HANDOFF_SPEF=$(HANDOFF_DIR)/spef/woodrush_psd_SS.spef $(HANDOFF_SESSION) $(FLOW_DIR)/handoff/parasitics.tcl \
	  > $(HANDOFF_WORK)/parasitics.log 2>&1 || (tail -20 $(HANDOFF_WORK)/parasitics.log; exit 1)
	cp $(HANDOFF_DIR)/spef/woodrush_psd_SS.spef $(HANDOFF_DIR)/spef/woodrush_psd_TT.spef
	cp $(HANDOFF_DIR)/spef/woodrush_psd_SS.spef $(HANDOFF_DIR)/spef/woodrush_psd_FF.spef
	for corner in $(HANDOFF_CORNERS); do \
	  for mode in $(HANDOFF_MODES); do \
	    HANDOFF_CORNER=$$corner HANDOFF_MODE=$$mode HANDOFF_SDC=$(HANDOFF_WORK)/$$mode.model.sdc \
	      HANDOFF_SPEF=$(HANDOFF_DIR)/spef/woodrush_psd_$$corner.spef \
	      HANDOFF_LIB=$(HANDOFF_VIEWS)/woodrush_psd_$${mode}_$$corner.lib \
	      $(HANDOFF_SESSION) $(FLOW_DIR)/handoff/timing_model.tcl > $(HANDOFF_WORK)/$${mode}_$$corner.log 2>&1 \
	      || (tail -20 $(HANDOFF_WORK)/$${mode}_$$corner.log; exit 1) || exit 1; \
	  done; \
	done
	ls -l $(HANDOFF_DIR) $(HANDOFF_VIEWS)
