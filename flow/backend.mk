# Clock tree, routing and final views

.PHONY: cts route final timing-cts timing-final check-floorplan-cts check-floorplan-routed clock-report clock-report-fault signoff

BACKEND_THREADS ?= 8
export BACKEND_THREADS
export ROUTE_THREADS := $(BACKEND_THREADS)
export REPAIR_MODES := func shift capture bist
TIMING_CORNERS := slow fast

# Clock tree
# The skew bound leaves room for the macros' lead and the routing. The slew aim is well inside the
# clock pins' limit.
export CTS_MAX_SKEW := 30
export CTS_MAX_SLEW := 60
export CLOCK_BALANCE_WINDOW := 10

# Macro clock lead at FF, where the macros' input hold is checked
# The check sets an input register's early-derated clock against the macro's late-derated one, and the
# macro's typical-only view takes a 10% derate, so about 10 ps of a lead are lost to the derates. The
# macro needs 50 ps of hold and 8 ps of uncertainty, against the register's 38 ps from clock to output
# and about 6 ps of wire, which leaves 14 ps for the lead to cover after the derates. With the 5 ps of
# hold aimed at and about 6 ps between the input registers' mean and the earliest of them, the lead is
# 10 + 14 + 5 + 6 = 35 ps at FF. The lead runs from the gate's clock pin through the gate to the macro's
# pin. Paths into the macros keep over 400 ps of setup slack, and the read paths gain the lead.
export MACRO_CLOCK_LEAD_FAST := 35
# A table of each macro's correction of that aim, in ps, written by make lead-corrections from a routed
# pass, or none
export MACRO_LEAD_CORRECTIONS ?=
# The macro's gate drives the 25 fF clock pin within the tree's slew aim at SS.
export MACRO_GATE_CELLS := ICGx8DC_ASAP7_75t_L ICGx8DC_ASAP7_75t_SL
# A gate whose lead at FF falls further short than the tolerance takes a feed buffer, which may reach a
# tree net this far away (um), twice the reach of the other tree cells.
export MACRO_LEAD_TOLERANCE := 3
export MACRO_FEED_REACH := 240

# Port register lead at SS, and how near the skew bound a port register may come
export PORT_REGISTER_LEAD := 15
export PORT_SKEW_GUARD := 10

# The inverter that clocks the TAP's 17 update flops at the falling edge of tck
export UPDATE_CLOCK_INVERTER := INVx4_ASAP7_75t_L

# Scan order after the tree
# A link may run to a leaf whose clock arrives up to the allowance later, in ps at FF. Each ps beyond
# it costs as much as the weight in um of link.
export SCAN_ORDER_ALLOWANCE := 2
export SCAN_ORDER_WEIGHT := 5

# Repair margins
# The route stage repairs hold only at the ends under its margin, and pads no end that meets it. Extracted
# wires read an end's hold at FF up to 2.7 ps worse than the global routes that this repair sees (1.4 ps
# at the worst end of a1ee5b9, 2.7 ps at a scan input's first flop with the chains ordered by leaf), so
# an end repaired to 5 + 2.7 = 7.7 ps there meets the 5 ps aimed at after extraction. The margin is
# that figure taken up to the whole picosecond.
export SETUP_MARGIN := 10
export HOLD_MARGIN := 5
export ROUTE_HOLD_MARGIN := 8
# The repair on the routed wires pads the ends that extraction reads under this margin.
export REPAIR_HOLD_MARGIN := 6

# Routing
export CLOCK_LAYERS := M4-M7
# The lower layers keep the platform's reserve of a quarter of their tracks for pin access. M5 to M7
# reach no cell pins, so they keep less, which lets the write-back bus and the fill data share the
# north band. With the gated request registers a reserve of 0.15 left one gcell edge over accumulation
# bank 0 at 15 of 14 horizontal tracks, where M1 to M4 are blocked; 0.10 gives that edge one more track.
export LAYER_ADJUSTMENTS := M2-M4 0.25 M5-M7 0.10
# Each threshold's own fillers go beside its cells.
export FILL_CELLS := $(foreach vt,R L SL,$(foreach cell,DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5, \
  $(cell)_ASAP7_75t_$(vt)))

# Sum each stage's inputs
BACKEND_SCRIPTS := flow/backend_setup.tcl
CTS_INPUTS := $(LAYOUT)/stitch.sum $(CONSTRAINTS)/*.sdc $(BACKEND_SCRIPTS) flow/cts.tcl flow/port_registers.tcl flow/scan_common.tcl \
  flow/scan_order.tcl $(MACRO_LEAD_CORRECTIONS)
CTS_SETTINGS := BACKEND_THREADS REPAIR_MODES CTS_MAX_SKEW CTS_MAX_SLEW CLOCK_BALANCE_WINDOW \
  MACRO_CLOCK_LEAD_FAST MACRO_GATE_CELLS MACRO_LEAD_TOLERANCE MACRO_FEED_REACH PORT_REGISTER_LEAD PORT_SKEW_GUARD UPDATE_CLOCK_INVERTER SETUP_MARGIN HOLD_MARGIN MACRO_HALO SCAN_CLOCK \
  SCAN_END_LOADS SCAN_ORDER_ALLOWANCE SCAN_ORDER_WEIGHT
ROUTE_INPUTS := $(LAYOUT)/cts.sum $(BACKEND_SCRIPTS) flow/route.tcl
ROUTE_SETTINGS := BACKEND_THREADS REPAIR_MODES SETUP_MARGIN ROUTE_HOLD_MARGIN SIGNAL_LAYERS CLOCK_LAYERS \
  LAYER_ADJUSTMENTS FILL_CELLS
REPAIR_INPUTS := $(LAYOUT)/route.sum $(BACKEND_SCRIPTS) flow/repair.tcl
REPAIR_SETTINGS := BACKEND_THREADS REPAIR_MODES REPAIR_HOLD_MARGIN SIGNAL_LAYERS CLOCK_LAYERS LAYER_ADJUSTMENTS \
  FILL_CELLS
FINAL_INPUTS := $(LAYOUT)/repair.sum $(BACKEND_SCRIPTS) flow/final.tcl scripts/gds_merge.py
$(eval $(call content_sum,cts,$(CTS_INPUTS),$(CTS_SETTINGS)))
$(eval $(call content_sum,route,$(ROUTE_INPUTS),$(ROUTE_SETTINGS)))
$(eval $(call content_sum,repair,$(REPAIR_INPUTS),$(REPAIR_SETTINGS)))
$(eval $(call content_sum,final,$(FINAL_INPUTS),))

# Build the clock trees and repair setup and hold
cts: $(LAYOUT)/cts.odb

$(LAYOUT)/cts.odb $(LAYOUT)/cts.def $(LAYOUT)/cts_chains.tsv &: $(LAYOUT)/cts.sum | $(LAYOUT)/stitch.odb
	@echo "Clock tree, log in $(LAYOUT)/cts.log"
	CTS_INPUT=$(LAYOUT)/stitch.odb $(PNR_CMD) flow/cts.tcl > $(LAYOUT)/cts.log 2>&1 \
	  || { tail -30 $(LAYOUT)/cts.log; exit 1; }
	@grep -E '^(Took|Clock tree done|Mean arrival|Delayed|  u_.*ahead|Port registers|Placement order|Leaf order|worst slack|tns|Repair done)' \
	  $(LAYOUT)/cts.log

# Route, repair on the global routes, and fill
route: $(LAYOUT)/route.odb

$(LAYOUT)/route.odb $(LAYOUT)/route.def $(LAYOUT)/congestion.rpt &: $(LAYOUT)/route.sum | $(LAYOUT)/cts.odb
	@echo "Routing, log in $(LAYOUT)/route.log"
	$(PNR_CMD) flow/route.tcl > $(LAYOUT)/route.log 2>&1 || { tail -30 $(LAYOUT)/route.log; exit 1; }
	@grep -E '^(Global route done|Timing on|worst slack|tns|Repair done|Detailed route done|Fill done)|GRT-0018|DRT-0199' \
	  $(LAYOUT)/route.log

# Repair the hold ends that the routed wires leave under the margin
.PHONY: repair
repair: $(LAYOUT)/repair.odb

$(LAYOUT)/repair.odb $(LAYOUT)/repair.def &: $(LAYOUT)/repair.sum | $(LAYOUT)/route.odb
	@echo "Hold repair on the routed wires, log in $(LAYOUT)/repair.log"
	$(PNR_CMD) flow/repair.tcl > $(LAYOUT)/repair.log 2>&1 || { tail -30 $(LAYOUT)/repair.log; exit 1; }
	@grep -E '^(Timing on|worst slack|Repair)|DRT-0199' $(LAYOUT)/repair.log

# Write the final database, DEF, netlist, constraints and parasitics, and stream the GDS
final: $(LAYOUT)/final.gds

$(LAYOUT)/final.odb $(LAYOUT)/final.def $(LAYOUT)/final.v $(LAYOUT)/final.spef &: $(LAYOUT)/final.sum \
    | $(LAYOUT)/repair.odb
	@echo "Final views, log in $(LAYOUT)/final.log"
	FINAL_INPUT=repair $(PNR_CMD) flow/final.tcl > $(LAYOUT)/final.log 2>&1 || { tail -30 $(LAYOUT)/final.log; exit 1; }

GDS_MERGE = python3 scripts/gds_merge.py --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
  --lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
    $(foreach macro,fakeram_256x64 fakeram7_64x256 fakeram7_128x64,$(PLATFORM_DIR)/lef/$(macro).lef) \
  --cells $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) \
  --empty 'fakeram.*'

$(LAYOUT)/final.gds: $(LAYOUT)/final.def
	@echo "GDS merge, log in $(LAYOUT)/gds.log"
	$(GDS_MERGE) $< $@ 2>&1 | tee $(LAYOUT)/gds.log

# Time each stage by mode and corner, one corner a session
define stage_timing
timing-$(1): $(LAYOUT)/$(1).odb
	@mkdir -p $(LAYOUT)/timing
	@for mode in $(REPAIR_MODES); do for corner in $(TIMING_CORNERS); do \
	  STAGE=$(1) MODE=$$$$mode CORNER=$$$$corner $(PNR_CMD) flow/timing.tcl \
	    > $(LAYOUT)/timing/$(1)_$$$${mode}_$$$$corner.log 2>&1 & \
	done; done; wait
	@grep -h '^Summary' $(foreach mode,$(REPAIR_MODES),$(foreach corner,$(TIMING_CORNERS),$(LAYOUT)/timing/$(1)_$(mode)_$(corner).log))
endef
$(eval $(call stage_timing,cts))
$(eval $(call stage_timing,final))

# Hold the layout after the clock tree to the outline's utilization, and the routed one to the rest
check-floorplan-cts: $(LAYOUT)/cts.def
	python3 scripts/check_floorplan.py $< --stage cts

check-floorplan-routed: $(LAYOUT)/final.def
	python3 scripts/check_floorplan.py $< --stage routed

# Hold a given layout to the targets of a stage, with the flow's settings
.PHONY: check-floorplan-layout
check-floorplan-layout:
	python3 scripts/check_floorplan.py $(CHECKED_DEF) --stage $(CHECKED_STAGE)

# Measure skew and insertion delay at the port registers
# A port register's clock must arrive within the tree's skew bound of its clock's mean arrival, which
# the port budgets are taken from.
export PORT_SKEW_LIMIT := $(CTS_MAX_SKEW)
CORNER ?= slow
CLOCK_LAYOUT ?= $(LAYOUT)
clock-report: $(CLOCK_LAYOUT)/final.spef
	STAGE=final CORNER=$(CORNER) LAYOUT=$(CLOCK_LAYOUT) $(PNR_CMD) flow/clock_report.tcl 2>&1 \
	  | tee $(CLOCK_LAYOUT)/clock_$(CORNER).log | grep -E '^(clk|pclk|tck|  u_|CLOCK|Macro|Gated)'
	@grep -q '^CLOCK PASS' $(CLOCK_LAYOUT)/clock_$(CORNER).log

# Count the hold buffers of the routed layout by the class of end that each protects
.PHONY: hold-account
hold-account: $(LAYOUT)/repair.odb
	@mkdir -p $(LAYOUT)/hold
	HOLD_ACCOUNT_STAGE=repair HOLD_ACCOUNT_OUTPUT=$(LAYOUT)/hold/repair $(PNR_CMD) flow/hold_account.tcl \
	  > $(LAYOUT)/hold/repair.log 2>&1 || { tail -20 $(LAYOUT)/hold/repair.log; exit 1; }
	python3 scripts/hold_account.py $(LAYOUT)/hold/repair.tsv --paths $(LAYOUT)/hold/repair.json

# Estimate the power of each mode at TT from stated activities, at each grade
# The activity is per period of the mode's fastest clock. BIST raises its own registers and the macros'
# input registers and leaves the rest nearly still. Each clock gate's output takes its mode's access
# rate: the simulated rates of the table in func and bist, every gate open in shift, where scan_en
# opens them, and in capture the registers' own rate, since the scan patterns set the enables.
# POWER_LAYOUT and POWER_MODES_DIR let another layout be analysed, with the logs kept elsewhere.
.PHONY: power-modes power-modes-grade
POWER_LAYOUT ?= $(LAYOUT)
POWER_MODES_DIR ?= $(POWER_LAYOUT)/power
POWER_GRADES := 1100 1200
export GATE_RATES := flow/gate_rates.tsv
POWER_PNR_CMD = $(subst -threads 4,-threads $(BACKEND_THREADS),$(PNR_CMD))

# Run one mode: $(call power_mode,LOG NAME,SETTINGS)
define power_mode
	LAYOUT=$(POWER_LAYOUT) $(2) $(POWER_PNR_CMD) flow/mode_power.tcl > $(POWER_MODES_DIR)/$(GRADE)/$(1).log 2>&1 \
	  || { tail -20 $(POWER_MODES_DIR)/$(GRADE)/$(1).log; exit 1; }
endef

power-modes: $(POWER_LAYOUT)/final.odb $(POWER_LAYOUT)/final.spef
	@for grade in $(POWER_GRADES); do $(MAKE) --no-print-directory power-modes-grade GRADE=$$grade; done
	@grep -H -E '^Total' $(POWER_MODES_DIR)/*/*.log

power-modes-grade:
	@mkdir -p $(POWER_MODES_DIR)/$(GRADE)
	@echo "Power by mode at $(GRADE) MHz, logs in $(POWER_MODES_DIR)/$(GRADE)"
	@start=$$(date +%s); \
	$(call power_mode,func,MODE=func INPUT_ACTIVITY=0.1 REGISTER_ACTIVITY=0.1 GATE_RATE_COLUMN=func); \
	$(call power_mode,shift,MODE=shift INPUT_ACTIVITY=0.5 REGISTER_ACTIVITY=0.5 GATE_RATE=1); \
	$(call power_mode,capture,MODE=capture INPUT_ACTIVITY=0.5 REGISTER_ACTIVITY=0.5 GATE_RATE=0.5); \
	$(call power_mode,capture_low,MODE=capture INPUT_ACTIVITY=0.2 REGISTER_ACTIVITY=0.2 GATE_RATE=0.2); \
	$(call power_mode,bist,MODE=bist INPUT_ACTIVITY=0 REGISTER_ACTIVITY=0.02 BIST_ACTIVITY=0.5 GATE_RATE_COLUMN=bist); \
	echo "Five runs at $(GRADE) MHz took $$(( $$(date +%s) - start )) s"
	@grep -h -E '^Mode .*(clock gates|ungated)' $(POWER_MODES_DIR)/$(GRADE)/*.log

# Check the global route for overflow over the whole die
.PHONY: check-congestion check-congestion-fault
check-congestion: $(LAYOUT)/congestion.rpt $(LAYOUT)/final.def
	python3 scripts/check_congestion.py $(LAYOUT)/congestion.rpt $(LAYOUT)/final.def

# See the congestion check fail on a route without M6 and M7
check-congestion-fault: $(LAYOUT)/cts.odb $(LAYOUT)/final.def
	$(PNR_CMD) flow/congestion_fault.tcl > $(LAYOUT)/congestion_fault.log 2>&1
	@if python3 scripts/check_congestion.py $(LAYOUT)/congestion_fault.rpt $(LAYOUT)/final.def \
	    > $(LAYOUT)/congestion_fault.out 2>&1; then \
	  echo "the congestion check passed a route without M6 and M7"; exit 1; \
	fi
	@grep -q '^CONGESTION FAIL' $(LAYOUT)/congestion_fault.out || { tail -5 $(LAYOUT)/congestion_fault.out; exit 1; }
	@grep '^CONGESTION FAIL' $(LAYOUT)/congestion_fault.out
	@echo "The congestion check fails on a route without M6 and M7, as it must"
	@: > $(LAYOUT)/congestion_empty.rpt
	@if python3 scripts/check_congestion.py $(LAYOUT)/congestion_empty.rpt $(LAYOUT)/final.def \
	    > $(LAYOUT)/congestion_empty.out 2>&1; then \
	  echo "the congestion check passed an empty report"; exit 1; \
	fi
	@grep '^FAIL the check could not run' $(LAYOUT)/congestion_empty.out
	@echo "The congestion check fails on an empty report, as it must"

# Rebuild the layout and run the whole sign-off and the project's own checks on it
# The checks of the layout run once, those of the timing views at each grade, and the sign-off command
# once for each grade's configuration.
signoff: $(LAYOUT)/final.gds $(LAYOUT)/congestion.rpt
	@echo "Sign-off of $(LAYOUT) at both grades, log in $(BUILD)/signoff.log"
	bash scripts/signoff.sh 2>&1 | tee $(BUILD)/signoff.log

# Draw the routed layout and the congestion map
.PHONY: pictures-routed
pictures-routed: $(LAYOUT)/final.def
	PICTURE=layout PICTURE_INPUT=final QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -threads 4 -exit \
	  flow/picture_routed.tcl > $(LAYOUT)/picture_final.log 2>&1
	PICTURE=congestion PICTURE_INPUT=cts QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -threads 4 -exit \
	  flow/picture_routed.tcl > $(LAYOUT)/picture_congestion.log 2>&1
	@ls -la $(LAYOUT)/final.png $(LAYOUT)/congestion.png

# See the skew check fail where the bound is tighter than the tree's spread
clock-report-fault: $(CLOCK_LAYOUT)/final.spef
	@if STAGE=final CORNER=slow PORT_SKEW_LIMIT=5 LAYOUT=$(CLOCK_LAYOUT) $(PNR_CMD) flow/clock_report.tcl \
	    > $(CLOCK_LAYOUT)/clock_fault.log 2>&1; then \
	  echo "the skew check passed a 5 ps bound"; exit 1; \
	fi
	@grep -q '^CLOCK FAIL' $(CLOCK_LAYOUT)/clock_fault.log || { tail -5 $(CLOCK_LAYOUT)/clock_fault.log; exit 1; }
	@echo "The skew check fails at a 5 ps bound, as it must"

# See the bump check fail on a copy with one point moved by 2 um, and the spacing check on a copy with
# the first VDD bump's nine points moved by half a pitch in x and y, 35.4 um from its neighbours
.PHONY: check-bumps-fault
check-bumps-fault: $(LAYOUT)/floorplan.def
	@mkdir -p $(BUILD)/signoff_checks
	python3 scripts/bumps.py $< $(BUILD)/signoff_checks/bumps.toml
	sed '0,/\["M9", \([0-9.]*\),/s//["M9", 2.000,/' $(BUMP_MAP) > $(BUILD)/signoff_checks/bumps_moved.toml
	@if cmp -s $(BUILD)/signoff_checks/bumps.toml $(BUILD)/signoff_checks/bumps_moved.toml; then \
	  echo "the bump check passed a moved point"; exit 1; \
	fi
	@echo "The bump check fails on a moved point, as it must"
	awk -F', ' '/^sources.VDD/ { moved = 9; print; next } \
	  moved > 0 { moved--; printf "  [\"M9\", %.3f, %.3f],\n", $$2 + 25, $$3 + 25; next } { print }' \
	  $(BUMP_MAP) > $(BUILD)/signoff_checks/bumps_dense.toml
	@if cmp -s $(BUMP_MAP) $(BUILD)/signoff_checks/bumps_dense.toml; then echo "no VDD bump to move"; exit 1; fi
	@if python3 scripts/bumps.py --check $(BUILD)/signoff_checks/bumps_dense.toml \
	    > $(BUILD)/signoff_checks/bumps_dense.log 2>&1; then \
	  echo "the spacing check passed bumps 35.4 um apart"; exit 1; \
	fi
	@grep -m 2 'stands 35.4 um from' $(BUILD)/signoff_checks/bumps_dense.log \
	  || { cat $(BUILD)/signoff_checks/bumps_dense.log; exit 1; }
	@echo "The spacing check fails on bumps 35.4 um apart, as it must"

# Write each macro's lead correction from the routed pass's extracted leads at FF
.PHONY: lead-corrections
LEAD_TABLE ?= $(LAYOUT)/lead_corrections.tsv
lead-corrections: $(CLOCK_LAYOUT)/clock_fast.log
	python3 scripts/lead_corrections.py $< $(LEAD_TABLE) --aim $(MACRO_CLOCK_LEAD_FAST) \
	  $(if $(MACRO_LEAD_CORRECTIONS),--previous $(MACRO_LEAD_CORRECTIONS))
