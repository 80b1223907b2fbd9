# Inter prediction unit

SHELL := bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:
.PHONY: all ci synth floorplan place early check-floorplan check-floorplan-fault check-floorplan-cts-fault reset-sim tap-sim pictures bumps clean FORCE

all: place

# Layout
# Release 2.1's layout (1.5:1) is built by default, in build/. DERIVATIVE=square builds release 3.0's
# (1:1) in build/square/, from the same netlist sources, with its own outline, floorplan, pins, bumps and
# sign-off configurations, so that both can build side by side.
DERIVATIVE ?=
ifeq ($(DERIVATIVE),)
BUILD := build
else ifeq ($(DERIVATIVE),square)
BUILD := build/square
else
$(error DERIVATIVE is '$(DERIVATIVE)', not square or empty)
endif
export DERIVATIVE BUILD
SYNTH_DIR ?= $(BUILD)/synth
PLACED_NETLIST ?= $(BUILD)/layout/place.v

# Tool command lines and the synthesis rule
FLOW_INCLUDE ?= tools/flow.mk
include $(FLOW_INCLUDE)

# Design
export DESIGN := inter_pred
export NETLIST ?= $(SYNTH_DIR)/inter_pred.v
export CONSTRAINTS ?= constraints
# Speed grade in MHz whose core period the constraints take. The layout is built and closed at the
# faster grade, 1200 (0.833 ns); sign-off and the hand-off views take each grade in turn.
export GRADE ?= 1200
export LAYOUT ?= $(BUILD)/layout
export PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7

# Floorplan
# The outline is fixed at RTL freeze. It gives the target utilization with the standard-cell area
# measured after the clock tree and its repair (run 05 in runs/runs.rst), taps and macros. The
# floorplan check holds every layout to the frozen die.
export UTILIZATION := 52
export ASPECT_RATIO := 1.5
export CELL_AREA := 8738
export FROZEN_DIE := 236.52 157.68
export NORTH_BAND := 20
# The eight reference macros stand in one row under the band, or in two tiers with a gap between them
export REFERENCE_TIERS := 1
export TIER_GAP := 0
export EDGE_CLEARANCE := 14
export CHANNEL_WIDTH := 12
export ACCUMULATION_CHANNEL := 20
export MACRO_HALO := 2
export TAP_DISTANCE := 25
export SIGNAL_LAYERS := M2-M7
export WRITEBACK := u_writeback_pipe
# Every signal pin is placed where release 1.3 has it
export PIN_REFERENCE := signoff/release_1_3_pins.lef
# Bump feed points and sign-off configurations, the slower grade first
export BUMP_MAP := signoff/bumps.toml
export SIGNOFF_CONFIGS := signoff/inter_pred.toml signoff/inter_pred_1200.toml

# Scan
# The chains are stitched in placement order once the flow has a stitching step. Until then the check
# accepts a layout whose SI pins still share their D nets.
export SCAN_ENABLE := scan_en
export SCAN_EXEMPT := u_reset_core u_reset_apb
export TAP_INSTANCE := u_tap_controller
SCAN_STITCHED := no

# Placement
export PLACE_THREADS := 8
export PLACE_DENSITY := 0.62
export BAND_DENSITY := 40
# Write-back links to the micron over the reference row; the rest run below it and over the north band
export LINKS_OVER_ROW := 7
# The data gates in the channels take their inputs through feed buffers in the band, from every driver
# away from the channel, or only from those in the band
export CHANNEL_FEEDS := all
# Each link runs at a height spread over the fences' span, or at the height of its bit's pins
export LINK_HEIGHTS := spread
# The first-stage flops stand at their pins' height, or where global placement left them in the fence
export INPUT_FLOPS_AT_PINS := no
# Each link is repeated in the channels of pairs a2-a3 and b0-b1, or at the thirds of its length
export LINK_REPEATERS := channels
export TIMING_MODES := func capture bist

# Settings of the square derivative
ifeq ($(DERIVATIVE),square)
include flow/square.mk
endif

# Sum each stage's inputs
# A stage runs again when the content of its scripts, inputs or settings changes, whatever the dates.
FLOORPLAN_SETTINGS := DESIGN GRADE UTILIZATION ASPECT_RATIO CELL_AREA NORTH_BAND REFERENCE_TIERS TIER_GAP EDGE_CLEARANCE \
  CHANNEL_WIDTH ACCUMULATION_CHANNEL MACRO_HALO TAP_DISTANCE SIGNAL_LAYERS WRITEBACK SCAN_ENABLE SCAN_EXEMPT TAP_INSTANCE
PLACE_SETTINGS := PLACE_THREADS PLACE_DENSITY BAND_DENSITY LINKS_OVER_ROW CHANNEL_FEEDS LINK_HEIGHTS INPUT_FLOPS_AT_PINS LINK_REPEATERS TIMING_MODES
FLOORPLAN_INPUTS := $(NETLIST) $(PIN_REFERENCE) $(CONSTRAINTS)/*.sdc flow/setup.tcl flow/floorplan.tcl flow/pdn.tcl \
  flow/scan_swap.tcl
PLACE_INPUTS := $(LAYOUT)/floorplan.sum $(CONSTRAINTS)/*.sdc flow/setup.tcl flow/place.tcl flow/report.tcl

define content_sum
$(LAYOUT)/$(1).sum: $(2) FORCE
	@mkdir -p $$(@D)
	@new=$$@.$$$$$$$$; { sha256sum $(2); $$(foreach name,$(3),echo '$$(name)=$$($$(name))';) } > $$$$new; \
	  if cmp -s $$$$new $$@; then rm $$$$new; else mv $$$$new $$@; fi
endef
$(eval $(call content_sum,floorplan,$(FLOORPLAN_INPUTS),$(FLOORPLAN_SETTINGS)))
$(eval $(call content_sum,place,$(PLACE_INPUTS),$(PLACE_SETTINGS)))
$(eval $(call content_sum,pictures,$(LAYOUT)/place.sum flow/picture.tcl,))

# Synthesize the netlist
synth: $(NETLIST)

# Plan the floor, grid and scan flops
floorplan: $(LAYOUT)/floorplan.def

$(LAYOUT)/floorplan.odb $(LAYOUT)/floorplan.def &: $(LAYOUT)/floorplan.sum
	@echo "Floorplan of $(NETLIST)"
	time $(PNR_CMD) flow/floorplan.tcl 2>&1 | tee $(LAYOUT)/floorplan.log

# Place and time each mode
place: $(LAYOUT)/place.def

$(LAYOUT)/place.odb $(LAYOUT)/place.def $(LAYOUT)/place.v &: $(LAYOUT)/place.sum | $(LAYOUT)/floorplan.odb
	@echo "Placement"
	time $(PNR_CMD) flow/place.tcl 2>&1 | tee $(LAYOUT)/place.log
	@for mode in $(TIMING_MODES); do \
	  echo "Timing of $$mode at placement"; \
	  MODE=$$mode $(PNR_CMD) flow/report.tcl 2>&1 | tee $(LAYOUT)/report_$$mode.log; \
	done
	@grep -h '^Summary' $(foreach mode,$(TIMING_MODES),$(LAYOUT)/report_$(mode).log)

# Judge constraints and taps early
early: $(LAYOUT)/place.def
	signoff run $(firstword $(SIGNOFF_CONFIGS)) -j 4 --early $(LAYOUT)/place.def

# Check the floorplan and scan targets
check-floorplan: $(LAYOUT)/place.def
	python3 scripts/check_floorplan.py $(LAYOUT)/place.def $(if $(filter yes,$(SCAN_STITCHED)),,--unstitched)

# See the floorplan check fail on a layout with one reference macro turned round
check-floorplan-fault: $(LAYOUT)/place.def
	@mkdir -p $(BUILD)/ci
	sed -E 's/(u_bank_a0\.u_macro fakeram_256x64 \+ [A-Z]+ \( [0-9]+ [0-9]+ \)) FN/\1 N/' $< > $(BUILD)/ci/turned_macro.def
	@if python3 scripts/check_floorplan.py $(BUILD)/ci/turned_macro.def --unstitched > $(BUILD)/ci/turned_macro.log 2>&1; then \
	  echo "the floorplan check passed a turned macro"; exit 1; \
	fi
	@grep -q 'banks a0 and a1 do not face' $(BUILD)/ci/turned_macro.log || { cat $(BUILD)/ci/turned_macro.log; exit 1; }
	@echo "The floorplan check fails on the turned macro, as it must"
	sed -E 's/(u_reference_store\.u_bank_a0\.wd_q\\\[0\\\]\$$_DFF_P_ [^(]*\( )[0-9]+ [0-9]+/\110000 10000/' $< \
	  > $(BUILD)/ci/moved_register.def
	@if cmp -s $< $(BUILD)/ci/moved_register.def; then echo "no bank register to move"; exit 1; fi
	@if python3 scripts/check_floorplan.py $(BUILD)/ci/moved_register.def --unstitched > $(BUILD)/ci/moved_register.log 2>&1; then \
	  echo "the floorplan check passed a bank register away from its channel"; exit 1; \
	fi
	@grep -q 'is not in the channel of bank a0' $(BUILD)/ci/moved_register.log || { cat $(BUILD)/ci/moved_register.log; exit 1; }
	@echo "The floorplan check fails on a bank register away from its channel, as it must"

# See the check after the tree fail on another outline and on a utilization over the target's band
check-floorplan-cts-fault: $(LAYOUT)/cts.def
	@mkdir -p $(BUILD)/ci
	sed -E 's/^DIEAREA \( 0 0 \) \( ([0-9]+) ([0-9]+) \) ;/DIEAREA ( 0 0 ) ( \1 158760 ) ;/' $< > $(BUILD)/ci/other_outline.def
	@if cmp -s $< $(BUILD)/ci/other_outline.def; then echo "no outline to change"; exit 1; fi
	@if python3 scripts/check_floorplan.py $(BUILD)/ci/other_outline.def --stage cts > $(BUILD)/ci/other_outline.log 2>&1; then \
	  echo "the floorplan check passed another outline"; exit 1; \
	fi
	@grep -q "not the frozen $$(printf '%.3f x %.3f' $(FROZEN_DIE)) um" $(BUILD)/ci/other_outline.log \
	  || { cat $(BUILD)/ci/other_outline.log; exit 1; }
	@echo "The floorplan check fails on another outline, as it must"
	sed -E 's/ (BUFx2|BUFx4|HB[1-4]xp67)_ASAP7_75t_(R|L|SL) / BUFx16f_ASAP7_75t_\2 /' $< > $(BUILD)/ci/over_target.def
	@if python3 scripts/check_floorplan.py $(BUILD)/ci/over_target.def --stage cts > $(BUILD)/ci/over_target.log 2>&1; then \
	  echo "the floorplan check passed a utilization over the band"; exit 1; \
	fi
	@grep -E 'utilization 5[2-9]\.[0-9]% lies outside 0\.0% to 52\.5%' $(BUILD)/ci/over_target.log \
	  || { cat $(BUILD)/ci/over_target.log; exit 1; }
	@echo "The floorplan check fails on a utilization over 52.5% after the tree, as it must"

# Check that no control output is unknown after reset, in four states with tck stopped, and that the
# TAP's 17 update flops keep their cleared values when trst_n is released at a falling edge of tck
# The netlist's LVT and SLVT cells are simulated by the RVT models of the same function. Two faulty
# copies must fail: one whose TDO register has lost its clear, and one whose RUN flop has D tied to 1.
# Synthesis appends the flop kind to a register's name, so each flop is found by the start of its name.
RESET_NETLIST ?= $(NETLIST)
CELL_MODELS = $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*.v)
RESET_DIR ?= $(BUILD)/reset
RESET_SIM = $(call GATE_SIM_CMD,reset_tb,$(CELL_MODELS),$(wildcard tb/models/*.sv) $(TESTS)/reset/reset_tb.sv)
TAP_FLOP = /^ *[A-Za-z0-9_]+ +\\u_tap_controller\.$(1)/,/\);/

reset-sim: $(RESET_NETLIST)
	@mkdir -p $(RESET_DIR)
	sed -E 's/_ASAP7_75t_(SL|L)\b/_ASAP7_75t_R/g' $(RESET_NETLIST) > $(RESET_DIR)/netlist.v
	@echo "Reset simulation of $(RESET_NETLIST), log in $(RESET_DIR)/netlist.log"
	$(RESET_SIM) $(RESET_DIR)/netlist.v 2>&1 | tee $(RESET_DIR)/netlist.log | grep -E 'RESET CHECK|trst_n released'
	@test "$$(grep -c '^RESET CHECK PASS' $(RESET_DIR)/netlist.log)" = 2 || { echo "the reset simulation did not finish"; exit 1; }

	@echo "Reset simulation with the TDO register's clear cut, log in $(RESET_DIR)/fault.log"
	@sed -E '$(call TAP_FLOP,tdo_q)s/\.(SETN|RESETN)\([^)]*\)/.\1(1'"'"'b1)/' $(RESET_DIR)/netlist.v \
	  > $(RESET_DIR)/fault.v
	@if cmp -s $(RESET_DIR)/netlist.v $(RESET_DIR)/fault.v; then echo "no TDO register to cut"; exit 1; fi
	@if $(RESET_SIM) $(RESET_DIR)/fault.v > $(RESET_DIR)/fault.log 2>&1; then \
	  echo "the reset check passed a TDO register without trst_n"; exit 1; \
	fi
	@grep -q 'tap_tdo is unknown' $(RESET_DIR)/fault.log || { tail -5 $(RESET_DIR)/fault.log; exit 1; }
	@echo "The reset check fails on a TDO register without trst_n, as it must"

	@echo "Reset simulation with the RUN flop's D tied to 1, log in $(RESET_DIR)/run_fault.log"
	@sed -E '$(call TAP_FLOP,run_q)s/\.D\([^)]*\)/.D(1'"'"'b1)/' $(RESET_DIR)/netlist.v > $(RESET_DIR)/run_fault.v
	@if cmp -s $(RESET_DIR)/netlist.v $(RESET_DIR)/run_fault.v; then echo "no RUN flop to change"; exit 1; fi
	@if $(RESET_SIM) $(RESET_DIR)/run_fault.v > $(RESET_DIR)/run_fault.log 2>&1; then \
	  echo "the reset check passed a RUN flop that loads 1 after trst_n"; exit 1; \
	fi
	@grep -m 1 'run_q holds . with D 1' $(RESET_DIR)/run_fault.log || { tail -5 $(RESET_DIR)/run_fault.log; exit 1; }
	@echo "The reset check fails on a RUN flop that loads 1 after trst_n, as it must"

# Run the TAP's own testbench on the RTL, and see it fail with the update back at the rising edge
TAP_DIR ?= $(BUILD)/tap
TAP_SOURCES = rtl/inter_pred_pkg.sv rtl/sync_cell.sv
TAP_SIM = $(SIM_CMD) --timescale 1ns/1ps --top tap_tb $(TAP_SOURCES) $(1) $(TESTS)/tap/tap_tb.sv

tap-sim:
	@mkdir -p $(TAP_DIR)/rising
	@echo "TAP testbench on rtl/tap_controller.sv, log in $(TAP_DIR)/rtl.log"
	$(call TAP_SIM,rtl/tap_controller.sv) > $(TAP_DIR)/rtl.log 2>&1 || { tail -20 $(TAP_DIR)/rtl.log; exit 1; }
	@grep -E '^ +[0-9.]+ ns|^TAP' $(TAP_DIR)/rtl.log
	@grep -qx 'TAP PASS' $(TAP_DIR)/rtl.log

	@echo "TAP testbench on a copy with the update at the rising edge, log in $(TAP_DIR)/rising.log"
	sed -E '/^ *\/\/ Update /,/always_ff/s/@\(negedge tck /@(posedge tck /' rtl/tap_controller.sv \
	  > $(TAP_DIR)/rising/tap_controller.sv
	@if cmp -s rtl/tap_controller.sv $(TAP_DIR)/rising/tap_controller.sv \
	    || grep -q 'negedge tck' $(TAP_DIR)/rising/tap_controller.sv; then \
	  echo "the copy still updates at the falling edge"; exit 1; fi
	@if $(call TAP_SIM,$(TAP_DIR)/rising/tap_controller.sv) > $(TAP_DIR)/rising.log 2>&1 \
	    || grep -qx 'TAP PASS' $(TAP_DIR)/rising.log; then \
	  echo "the TAP testbench passed an update at the rising edge"; exit 1; fi
	@grep -q '^TAP FAIL' $(TAP_DIR)/rising.log || { tail -20 $(TAP_DIR)/rising.log; exit 1; }
	@grep -m 3 '^TAP FAIL' $(TAP_DIR)/rising.log
	@echo "The TAP testbench fails on an update at the rising edge, as it must"

# Hold every BIST select copy constant in func and bist, and see the check fail on constraints that
# leave out the copies that drive the macro input multiplexers
# Each SRAM wrapper has bist_q's select bit and the copies for the request and each 16 bits of write
# data: 12 + 12 + 72.
SELECTS_NETLIST ?= $(NETLIST)
SELECTS_DIR ?= $(BUILD)/selects
SELECT_COPIES := 96
SELECTS_CHECK = MODE=$(1) CONSTRAINTS=$(2) NETLIST=$(SELECTS_NETLIST) SELECT_COPIES=$(SELECT_COPIES) \
  $(PNR_CMD) flow/mode_selects.tcl

.PHONY: check-mode-selects
check-mode-selects: $(SELECTS_NETLIST)
	@mkdir -p $(SELECTS_DIR)/fault
	@for mode in func bist; do \
	  echo "BIST selects in $$mode on $(SELECTS_NETLIST), log in $(SELECTS_DIR)/$$mode.log"; \
	  $(call SELECTS_CHECK,$$mode,$(CONSTRAINTS)) > $(SELECTS_DIR)/$$mode.log 2>&1; \
	  grep -E '^(func|bist): |^  timed|^MODE SELECTS' $(SELECTS_DIR)/$$mode.log; \
	  grep -qx "MODE SELECTS PASS: $$mode" $(SELECTS_DIR)/$$mode.log || exit 1; \
	done

	@echo "BIST selects in func with only bist_q's select held, log in $(SELECTS_DIR)/fault.log"
	cp $(CONSTRAINTS)/*.sdc $(SELECTS_DIR)/fault/
	sed -i '/_select_q/d' $(SELECTS_DIR)/fault/func.sdc
	@if cmp -s $(CONSTRAINTS)/func.sdc $(SELECTS_DIR)/fault/func.sdc; then echo "no select copy to leave out"; exit 1; fi
	@if $(call SELECTS_CHECK,func,$(SELECTS_DIR)/fault) > $(SELECTS_DIR)/fault.log 2>&1; then \
	  echo "the select check passed constraints that leave the copies free"; exit 1; fi
	@grep -E '^func: [0-9]+ of' $(SELECTS_DIR)/fault.log
	@grep -qx 'MODE SELECTS FAIL: func' $(SELECTS_DIR)/fault.log || { tail -5 $(SELECTS_DIR)/fault.log; exit 1; }
	@echo "The select check fails on constraints that leave the copies free, as it must"

# Draw the placed layout
pictures: $(LAYOUT)/place.png

$(LAYOUT)/place.png: $(LAYOUT)/pictures.sum | $(LAYOUT)/place.def
	QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -threads 4 -exit flow/picture.tcl 2>&1 \
	  | tee $(LAYOUT)/picture.log

# Write the bump feed points
bumps: $(LAYOUT)/floorplan.def
	python3 scripts/bumps.py $(LAYOUT)/floorplan.def $(BUMP_MAP)

# Run the checks of every landing
ci:
	bash scripts/ci.sh

clean:
	rm -rf $(LAYOUT) $(SYNTH_DIR)

# Scan stitching, clock tree, routing and sign-off stages
-include flow/scan.mk
-include flow/bist.mk
-include flow/backend.mk
-include flow/stream.mk
-include flow/gates.mk
-include flow/views.mk
-include flow/eco.mk
-include flow/monitor.mk
-include flow/power.mk
-include flow/pins.mk
