# Hand-off views and their checks

.PHONY: views check-views check-views-timing check-views-lef check-views-scan \
  check-views-timing-fault check-views-load-fault check-views-lef-fault check-views-scan-fault

VIEWS ?= build/views
# The hand-off views are written from the ECO's layout. Release 1.2's come from its own layout folder.
VIEW_LAYOUT ?= build/eco/layout
VIEW_TARGETS := views check-views check-views-timing check-views-lef check-views-scan check-views-timing-fault \
  check-views-load-fault check-views-lef-fault check-views-scan-fault
$(VIEW_TARGETS): export LAYOUT = $(VIEW_LAYOUT)
VIEW_THREADS ?= 3
VIEW_SESSIONS ?= 3
VIEW_MODES := $(REPAIR_MODES)
VIEW_CORNERS := slow fast
export VIEWS VIEW_THREADS

# The router's sessions get the views' own thread count
VIEW_PNR_CMD = $(subst -threads 4,-threads $(VIEW_THREADS),$(PNR_CMD))
VIEW_CHECKS := $(VIEWS)/check

# Run one router session a line of standard input, a few at once
# Each line is NAME SCRIPT and settings; the log goes to NAME.log, and any failure fails the whole.
define view_sessions
	xargs -P $(VIEW_SESSIONS) -L 1 bash -c 'name=$$0; script=$$1; shift; \
	  env "$$@" $(VIEW_PNR_CMD) $$script > $$name.log 2>&1 || { tail -20 $$name.log; exit 255; }'
endef

# Write every hand-off view
# The routed layout is read where it lies and never rebuilt from here.
VIEW_SOURCES = $(addprefix $(LAYOUT)/,final.odb final.def final.gds cts_chains.tsv)

views:
	@for file in $(VIEW_SOURCES); do test -s $$file || { echo "$$file is missing: run make final first"; exit 1; }; done
	@mkdir -p $(VIEWS)/work
	@start=$$(date +%s); \
	  echo "GDS and its empty cells"; \
	  ln -sfn $$(realpath $(LAYOUT)/final.gds) $(VIEWS)/$(DESIGN).gds; \
	  $$PYTHON_EXE scripts/gds_empty_cells.py $(VIEWS)/$(DESIGN).gds $(VIEWS)/$(DESIGN)_empty_cells.txt --top $(DESIGN); \
	  echo "Netlists, parasitics and abstract, log in $(VIEWS)/work/"; \
	  $(VIEW_PNR_CMD) flow/views_netlist.tcl > $(VIEWS)/work/netlist.log 2>&1 || { tail -20 $(VIEWS)/work/netlist.log; exit 1; }; \
	  $(VIEW_PNR_CMD) flow/views_spef.tcl > $(VIEWS)/work/spef.log 2>&1 || { tail -20 $(VIEWS)/work/spef.log; exit 1; }; \
	  $(VIEW_PNR_CMD) flow/views_lef.tcl > $(VIEWS)/work/lef.log 2>&1 || { tail -20 $(VIEWS)/work/lef.log; exit 1; }; \
	  python3 scripts/abstract_lef.py write $(VIEWS)/work/abstract.lef $(LAYOUT)/final.def signoff/bumps.toml \
	    $(VIEWS)/$(DESIGN).lef; \
	  echo "Scan definition"; \
	  python3 scripts/scandef.py write $(VIEWS)/$(DESIGN).v $(LAYOUT)/cts_chains.tsv $(VIEWS)/$(DESIGN).scandef; \
	  echo "Timing views and port budgets, one mode and corner a session"; \
	  rm -rf $(VIEWS)/constraints; cp -r $(CONSTRAINTS) $(VIEWS)/constraints; \
	  sed -i '/^set_driving_cell/d' $(VIEWS)/constraints/*.sdc; \
	  for mode in $(VIEW_MODES); do for corner in $(VIEW_CORNERS); do \
	    echo "$(VIEWS)/work/$${mode}_$$corner flow/views.tcl MODE=$$mode CORNER=$$corner"; \
	    echo "$(VIEWS)/work/arrival_$${mode}_$$corner flow/views_arrival.tcl MODE=$$mode CORNER=$$corner"; \
	  done; done | $(view_sessions); \
	  for mode in $(VIEW_MODES); do python3 scripts/timing_views.py sdc $(VIEWS) $$mode --design $(DESIGN); done; \
	  echo "Views written in $$(( $$(date +%s) - start )) s"
	@cd $(VIEWS) && ls -laL $(DESIGN)* | awk '{print $$5, $$9}'

# Check every view
check-views: check-views-timing check-views-lef check-views-scan

# Time the ports from the timing views and flat, for every mode and corner
# The small top holds the view with the chip's constraints of the mode, and the flat timing reads the
# netlist and parasitics views with the block's own constraints.
check-views-timing:
	@mkdir -p $(VIEW_CHECKS)
	python3 scripts/timing_views.py top $(VIEWS)/$(DESIGN).v $(VIEW_CHECKS)/top.v --design $(DESIGN)
	@for mode in $(VIEW_MODES); do for corner in $(VIEW_CORNERS); do \
	  echo "$(VIEW_CHECKS)/flat_$${mode}_$$corner flow/views_flat.tcl MODE=$$mode CORNER=$$corner \
	    PORT_REPORT=$(VIEW_CHECKS)/flat_$${mode}_$$corner.tsv"; \
	  echo "$(VIEW_CHECKS)/top_$${mode}_$$corner flow/views_top.tcl MODE=$$mode CORNER=$$corner \
	    VIEW_LIBERTY=$(VIEWS)/$(DESIGN)_$${mode}_$$corner.lib VIEW_TOP=$(VIEW_CHECKS)/top.v \
	    PORT_REPORT=$(VIEW_CHECKS)/top_$${mode}_$$corner.tsv"; \
	done; done | $(view_sessions)
	@status=0; for mode in $(VIEW_MODES); do for corner in $(VIEW_CORNERS); do \
	  python3 scripts/timing_views.py compare $(VIEW_CHECKS)/flat_$${mode}_$$corner.tsv \
	    $(VIEW_CHECKS)/top_$${mode}_$$corner.tsv --label "$$mode $$corner" || status=1; \
	done; done; exit $$status

# See the timing check fail on a view with one arc taken off
check-views-timing-fault:
	@mkdir -p $(VIEW_CHECKS)
	python3 scripts/timing_views.py top $(VIEWS)/$(DESIGN).v $(VIEW_CHECKS)/top.v --design $(DESIGN)
	python3 scripts/timing_views.py cut $(VIEWS)/$(DESIGN)_func_slow.lib $(VIEW_CHECKS)/cut_func_slow.lib \
	  --pin 'cmd_data[5]' --type setup_rising
	echo "$(VIEW_CHECKS)/flat_fault flow/views_flat.tcl MODE=func CORNER=slow \
	  PORT_REPORT=$(VIEW_CHECKS)/flat_fault.tsv" | $(view_sessions)
	echo "$(VIEW_CHECKS)/top_fault flow/views_top.tcl MODE=func CORNER=slow \
	  VIEW_LIBERTY=$(VIEW_CHECKS)/cut_func_slow.lib VIEW_TOP=$(VIEW_CHECKS)/top.v \
	  PORT_REPORT=$(VIEW_CHECKS)/top_fault.tsv" | $(view_sessions)
	@if python3 scripts/timing_views.py compare $(VIEW_CHECKS)/flat_fault.tsv $(VIEW_CHECKS)/top_fault.tsv \
	    --label "func slow without one arc" --show 100000 > $(VIEW_CHECKS)/fault.log; then \
	  cat $(VIEW_CHECKS)/fault.log; echo "the timing check passed a view without an arc"; exit 1; \
	fi
	@grep -q '^  cmd_data\[5\] setup slack' $(VIEW_CHECKS)/fault.log || { cat $(VIEW_CHECKS)/fault.log; exit 1; }
	@grep '^  cmd_data\[5\] setup slack' $(VIEW_CHECKS)/fault.log
	@echo "The timing check fails on the view without the setup arc of cmd_data[5], as it must"

# See the timing check fail on a view with three times the capacitance on one input pin
# The check may take the chip's driver delay into a pin out of its setup slack, so a wrong load must still
# fail. The pin has one of the largest input capacitances of the view, so that the driver feels the change.
LOAD_FAULT_PIN := cmd_valid
check-views-load-fault:
	@mkdir -p $(VIEW_CHECKS)
	python3 scripts/timing_views.py top $(VIEWS)/$(DESIGN).v $(VIEW_CHECKS)/top.v --design $(DESIGN)
	python3 scripts/timing_views.py load $(VIEWS)/$(DESIGN)_func_fast.lib $(VIEW_CHECKS)/load_func_fast.lib \
	  --pin $(LOAD_FAULT_PIN) --factor 3
	printf '%s\n' "$(VIEW_CHECKS)/flat_load flow/views_flat.tcl MODE=func CORNER=fast \
	  PORT_REPORT=$(VIEW_CHECKS)/flat_load.tsv" "$(VIEW_CHECKS)/top_load flow/views_top.tcl MODE=func CORNER=fast \
	  VIEW_LIBERTY=$(VIEW_CHECKS)/load_func_fast.lib VIEW_TOP=$(VIEW_CHECKS)/top.v \
	  PORT_REPORT=$(VIEW_CHECKS)/top_load.tsv" | $(view_sessions)
	@if python3 scripts/timing_views.py compare $(VIEW_CHECKS)/flat_load.tsv $(VIEW_CHECKS)/top_load.tsv \
	    --label "func fast with $(LOAD_FAULT_PIN) loaded" --show 100000 > $(VIEW_CHECKS)/load.log; then \
	  cat $(VIEW_CHECKS)/load.log; echo "the timing check passed a view with a wrong pin capacitance"; exit 1; \
	fi
	@grep -q '^  $(LOAD_FAULT_PIN) hold slack' $(VIEW_CHECKS)/load.log || { cat $(VIEW_CHECKS)/load.log; exit 1; }
	@grep '^  $(LOAD_FAULT_PIN) ' $(VIEW_CHECKS)/load.log
	@echo "The timing check fails on the view with $(LOAD_FAULT_PIN)'s capacitance tripled, as it must"

# Hold the LEF to the routed DEF and the bump landings
check-views-lef:
	python3 scripts/abstract_lef.py check $(VIEWS)/$(DESIGN).lef $(LAYOUT)/final.def signoff/bumps.toml

# See the LEF check fail on a pin moved by one track
check-views-lef-fault:
	@mkdir -p $(VIEW_CHECKS)
	python3 scripts/abstract_lef.py move $(VIEWS)/$(DESIGN).lef $(VIEW_CHECKS)/moved_pin.lef --pin 'wb_in[7]' --down 0.144
	@if python3 scripts/abstract_lef.py check $(VIEW_CHECKS)/moved_pin.lef $(LAYOUT)/final.def signoff/bumps.toml \
	    > $(VIEW_CHECKS)/moved_pin.log 2>&1; then \
	  cat $(VIEW_CHECKS)/moved_pin.log; echo "the LEF check passed a moved pin"; exit 1; \
	fi
	@grep -q '^FAIL pin wb_in\[7\]' $(VIEW_CHECKS)/moved_pin.log || { cat $(VIEW_CHECKS)/moved_pin.log; exit 1; }
	@echo "The LEF check fails on wb_in[7] moved by one track, as it must"

# Shift the routed netlist and watch every link of the scan definition
SCANDEF_CHECK = $(VIEW_CHECKS)/scan
define scandef_simulation
	@mkdir -p $(2)
	python3 scripts/scandef.py monitor $(1) $(2)/order.sv $(2)/chains.hex
	python3 scripts/cell_models.py $(VIEWS)/$(DESIGN).v $(2)/cells.v --kit $(KIT_MODELS) --models $(MACRO_MODELS)
	@echo "Shift simulation of $(VIEWS)/$(DESIGN).v against $(1), log in $(2)/shift.log"
	@start=$$(date +%s); status=0; \
	  $(call GATE_SIM_CMD,scan_order_tb,$(KIT_MODELS) $(2)/cells.v,$(MACRO_MODELS) $(VIEWS)/$(DESIGN).v \
	  tests/shift/shift_tb.sv $(2)/order.sv +chains=$(2)/chains.hex) > $(2)/shift.log 2>&1 || status=$$?; \
	  echo $$status > $(2)/status; \
	  grep -E '^(SHIFT|ORDER FAIL|SCANDEF|[0-9]+ passed)' $(2)/shift.log || tail -20 $(2)/shift.log; \
	  echo "Shift simulation took $$(( $$(date +%s) - start )) s"
endef

check-views-scan: SIM_THREADS = $(VIEW_THREADS)
check-views-scan:
	$(call scandef_simulation,$(VIEWS)/$(DESIGN).scandef,$(SCANDEF_CHECK))
	@test "$$(cat $(SCANDEF_CHECK)/status)" = 0 && grep -q '^SHIFT PASS' $(SCANDEF_CHECK)/shift.log \
	  && grep -q '^SCANDEF PASS' $(SCANDEF_CHECK)/shift.log

# See the scan definition check fail with two flops of chain 3 swapped
check-views-scan-fault: SIM_THREADS = $(VIEW_THREADS)
check-views-scan-fault:
	@mkdir -p $(SCANDEF_CHECK)_fault
	python3 scripts/scandef.py swap $(VIEWS)/$(DESIGN).scandef $(SCANDEF_CHECK)_fault/swapped.scandef --chain 3 --position 200
	$(call scandef_simulation,$(SCANDEF_CHECK)_fault/swapped.scandef,$(SCANDEF_CHECK)_fault)
	@grep -q '^ORDER FAIL chain 3:' $(SCANDEF_CHECK)_fault/shift.log
	@test "$$(grep -c '^ORDER FAIL' $(SCANDEF_CHECK)_fault/shift.log)" = 1
	@echo "The scan definition check fails on chain 3 with two flops swapped, as it must"
