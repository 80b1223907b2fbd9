# Hand-off views and their checks

.PHONY: views views-layout views-timing views-pins-reference check-views check-views-timing check-views-lef \
  check-views-pins check-views-scan check-views-timing-fault check-views-load-fault check-views-lef-fault \
  check-views-pins-fault check-views-scan-fault

VIEWS ?= $(BUILD)/views
VIEW_LAYOUT ?= $(BUILD)/layout
VIEW_TARGETS := views views-layout views-timing check-views check-views-timing check-views-lef check-views-pins \
  check-views-scan check-views-timing-fault check-views-load-fault check-views-lef-fault check-views-pins-fault \
  check-views-scan-fault
$(VIEW_TARGETS): export LAYOUT = $(VIEW_LAYOUT)
VIEW_THREADS ?= 4
VIEW_SESSIONS ?= 2
VIEW_MODES := $(REPAIR_MODES)
VIEW_CORNERS := slow fast
export VIEWS VIEW_THREADS

# Speed grades
# GDS, LEF, netlists, parasitics and the scan definition belong to the layout and are written once. The
# constraints, the timing views and the chip's SDC are written for each grade in a folder of its own. A
# target of one grade takes it from GRADE, such as make check-views-timing GRADE=1100.
VIEW_GRADES := 1100 1200
export GRADE_VIEWS = $(VIEWS)/grade_$(GRADE)
VIEW_CHECKS := $(VIEWS)/check
GRADE_CHECKS = $(GRADE_VIEWS)/check

# The router's sessions get the views' own thread count
VIEW_PNR_CMD = $(subst -threads 4,-threads $(VIEW_THREADS),$(PNR_CMD))

# Run one router session a line of standard input, a few at once
# Each line is NAME SCRIPT and settings; the log goes to NAME.log, and any failure fails the whole.
define view_sessions
	xargs -P $(VIEW_SESSIONS) -L 1 bash -c 'name=$$0; script=$$1; shift; \
	  env "$$@" $(VIEW_PNR_CMD) $$script > $$name.log 2>&1 || { tail -20 $$name.log; exit 255; }'
endef

# Stop a target of one grade on a grade without constraints
define known_grade
	@case " $(VIEW_GRADES) " in *" $(GRADE) "*) ;; *) echo "GRADE is '$(GRADE)', not one of $(VIEW_GRADES)"; exit 1;; esac
endef

# Write every hand-off view, the layout's and each grade's
views: views-layout
	@for grade in $(VIEW_GRADES); do $(MAKE) --no-print-directory views-timing GRADE=$$grade; done
	@cd $(VIEWS) && ls -laL $(DESIGN)* $(foreach grade,$(VIEW_GRADES),grade_$(grade)/$(DESIGN)*) | awk '{print $$5, $$9}'

# Write the views of the layout
# The routed layout is read where it lies and never rebuilt from here.
VIEW_SOURCES = $(addprefix $(LAYOUT)/,final.odb final.def final.gds cts_chains.tsv)

views-layout:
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
	  python3 scripts/abstract_lef.py write $(VIEWS)/work/abstract.lef $(LAYOUT)/final.def $(BUMP_MAP) \
	    $(VIEWS)/$(DESIGN).lef; \
	  echo "Scan definition"; \
	  python3 scripts/scandef.py write $(VIEWS)/$(DESIGN).v $(LAYOUT)/cts_chains.tsv $(VIEWS)/$(DESIGN).scandef; \
	  echo "Layout views written in $$(( $$(date +%s) - start )) s"

# Write the timing views and the chip's constraints of one grade
# The copy of the constraints takes the grade's own file in place of the one that reads GRADE, so that it
# needs nothing from the environment. The driving cells go, because the chip drives the ports itself.
views-timing:
	$(known_grade)
	@for file in $(addprefix $(VIEWS)/$(DESIGN),.v _slow.spef _fast.spef); do \
	  test -s $$file || { echo "$$file is missing: run make views-layout first"; exit 1; }; done
	@mkdir -p $(GRADE_VIEWS)/work
	@start=$$(date +%s); \
	  echo "Timing views and port budgets of the $(GRADE) MHz grade, one mode and corner a session"; \
	  rm -rf $(GRADE_VIEWS)/constraints; cp -r $(CONSTRAINTS) $(GRADE_VIEWS)/constraints; \
	  rm $(GRADE_VIEWS)/constraints/grade*.sdc; \
	  cp $(CONSTRAINTS)/grade_$(GRADE).sdc $(GRADE_VIEWS)/constraints/grade.sdc; \
	  sed -i '/^set_driving_cell/d' $(GRADE_VIEWS)/constraints/*.sdc; \
	  for mode in $(VIEW_MODES); do for corner in $(VIEW_CORNERS); do \
	    echo "$(GRADE_VIEWS)/work/$${mode}_$$corner flow/views.tcl MODE=$$mode CORNER=$$corner"; \
	    echo "$(GRADE_VIEWS)/work/arrival_$${mode}_$$corner flow/views_arrival.tcl MODE=$$mode CORNER=$$corner"; \
	  done; done | $(view_sessions); \
	  for mode in $(VIEW_MODES); do \
	    python3 scripts/timing_views.py sdc $(GRADE_VIEWS) $$mode --design $(DESIGN) --grade $(GRADE); \
	  done; \
	  echo "Timing views of the $(GRADE) MHz grade written in $$(( $$(date +%s) - start )) s"

# Check every view, the timing views at each grade
check-views: check-views-lef check-views-pins check-views-scan
	@for grade in $(VIEW_GRADES); do $(MAKE) --no-print-directory check-views-timing GRADE=$$grade; done

# Time the ports from the timing views and flat, for every mode and corner of one grade
# The small top holds the view with the chip's constraints of the mode, and the flat timing reads the
# netlist and parasitics views with the block's own constraints.
check-views-timing:
	$(known_grade)
	@mkdir -p $(GRADE_CHECKS)
	python3 scripts/timing_views.py top $(VIEWS)/$(DESIGN).v $(GRADE_CHECKS)/top.v --design $(DESIGN)
	@for mode in $(VIEW_MODES); do for corner in $(VIEW_CORNERS); do \
	  echo "$(GRADE_CHECKS)/flat_$${mode}_$$corner flow/views_flat.tcl MODE=$$mode CORNER=$$corner \
	    PORT_REPORT=$(GRADE_CHECKS)/flat_$${mode}_$$corner.tsv"; \
	  echo "$(GRADE_CHECKS)/top_$${mode}_$$corner flow/views_top.tcl MODE=$$mode CORNER=$$corner \
	    VIEW_LIBERTY=$(GRADE_VIEWS)/$(DESIGN)_$${mode}_$$corner.lib VIEW_TOP=$(GRADE_CHECKS)/top.v \
	    PORT_REPORT=$(GRADE_CHECKS)/top_$${mode}_$$corner.tsv"; \
	done; done | $(view_sessions)
	@status=0; for mode in $(VIEW_MODES); do for corner in $(VIEW_CORNERS); do \
	  python3 scripts/timing_views.py compare $(GRADE_CHECKS)/flat_$${mode}_$$corner.tsv \
	    $(GRADE_CHECKS)/top_$${mode}_$$corner.tsv --label "$$mode $$corner at $(GRADE) MHz" || status=1; \
	done; done; exit $$status

# See the timing check fail on a view with one arc taken off
check-views-timing-fault:
	$(known_grade)
	@mkdir -p $(GRADE_CHECKS)
	python3 scripts/timing_views.py top $(VIEWS)/$(DESIGN).v $(GRADE_CHECKS)/top.v --design $(DESIGN)
	python3 scripts/timing_views.py cut $(GRADE_VIEWS)/$(DESIGN)_func_slow.lib $(GRADE_CHECKS)/cut_func_slow.lib \
	  --pin 'cmd_data[5]' --type setup_rising
	printf '%s\n' "$(GRADE_CHECKS)/flat_fault flow/views_flat.tcl MODE=func CORNER=slow \
	  PORT_REPORT=$(GRADE_CHECKS)/flat_fault.tsv" "$(GRADE_CHECKS)/top_fault flow/views_top.tcl MODE=func CORNER=slow \
	  VIEW_LIBERTY=$(GRADE_CHECKS)/cut_func_slow.lib VIEW_TOP=$(GRADE_CHECKS)/top.v \
	  PORT_REPORT=$(GRADE_CHECKS)/top_fault.tsv" | $(view_sessions)
	@if python3 scripts/timing_views.py compare $(GRADE_CHECKS)/flat_fault.tsv $(GRADE_CHECKS)/top_fault.tsv \
	    --label "func slow at $(GRADE) MHz without one arc" --show 100000 > $(GRADE_CHECKS)/fault.log; then \
	  cat $(GRADE_CHECKS)/fault.log; echo "the timing check passed a view without an arc"; exit 1; \
	fi
	@grep -q '^  cmd_data\[5\] setup slack' $(GRADE_CHECKS)/fault.log || { cat $(GRADE_CHECKS)/fault.log; exit 1; }
	@grep '^  cmd_data\[5\] setup slack' $(GRADE_CHECKS)/fault.log
	@echo "The timing check fails on the $(GRADE) MHz view without the setup arc of cmd_data[5], as it must"

# See the timing check fail on a view with three times the capacitance on one input pin
# The check may take the chip's driver delay into a pin out of its setup slack, so a wrong load must still
# fail. The pin has one of the largest input capacitances of the view, so that the driver feels the change.
LOAD_FAULT_PIN := cmd_valid
check-views-load-fault:
	$(known_grade)
	@mkdir -p $(GRADE_CHECKS)
	python3 scripts/timing_views.py top $(VIEWS)/$(DESIGN).v $(GRADE_CHECKS)/top.v --design $(DESIGN)
	python3 scripts/timing_views.py load $(GRADE_VIEWS)/$(DESIGN)_func_fast.lib $(GRADE_CHECKS)/load_func_fast.lib \
	  --pin $(LOAD_FAULT_PIN) --factor 3
	printf '%s\n' "$(GRADE_CHECKS)/flat_load flow/views_flat.tcl MODE=func CORNER=fast \
	  PORT_REPORT=$(GRADE_CHECKS)/flat_load.tsv" "$(GRADE_CHECKS)/top_load flow/views_top.tcl MODE=func CORNER=fast \
	  VIEW_LIBERTY=$(GRADE_CHECKS)/load_func_fast.lib VIEW_TOP=$(GRADE_CHECKS)/top.v \
	  PORT_REPORT=$(GRADE_CHECKS)/top_load.tsv" | $(view_sessions)
	@if python3 scripts/timing_views.py compare $(GRADE_CHECKS)/flat_load.tsv $(GRADE_CHECKS)/top_load.tsv \
	    --label "func fast at $(GRADE) MHz with $(LOAD_FAULT_PIN) loaded" --show 100000 > $(GRADE_CHECKS)/load.log; then \
	  cat $(GRADE_CHECKS)/load.log; echo "the timing check passed a view with a wrong pin capacitance"; exit 1; \
	fi
	@grep -q '^  $(LOAD_FAULT_PIN) hold slack' $(GRADE_CHECKS)/load.log || { cat $(GRADE_CHECKS)/load.log; exit 1; }
	@grep '^  $(LOAD_FAULT_PIN) ' $(GRADE_CHECKS)/load.log
	@echo "The timing check fails on the $(GRADE) MHz view with $(LOAD_FAULT_PIN)'s capacitance tripled, as it must"

# Hold the LEF to the routed DEF and the bump landings
check-views-lef:
	python3 scripts/abstract_lef.py check $(VIEWS)/$(DESIGN).lef $(LAYOUT)/final.def $(BUMP_MAP)

# See the LEF check fail on a pin moved by one track
check-views-lef-fault:
	@mkdir -p $(VIEW_CHECKS)
	python3 scripts/abstract_lef.py move $(VIEWS)/$(DESIGN).lef $(VIEW_CHECKS)/moved_pin.lef --pin 'wb_in[7]' --down 0.144
	@if python3 scripts/abstract_lef.py check $(VIEW_CHECKS)/moved_pin.lef $(LAYOUT)/final.def $(BUMP_MAP) \
	    > $(VIEW_CHECKS)/moved_pin.log 2>&1; then \
	  cat $(VIEW_CHECKS)/moved_pin.log; echo "the LEF check passed a moved pin"; exit 1; \
	fi
	@grep -q '^FAIL pin wb_in\[7\]' $(VIEW_CHECKS)/moved_pin.log || { cat $(VIEW_CHECKS)/moved_pin.log; exit 1; }
	@echo "The LEF check fails on wb_in[7] moved by one track, as it must"

# Hold the LEF pins to release 1.3's, which the chip's six placements were made for
# A clean checkout has no build of release 1.3, so its pin sections are kept in the repository, and the
# floorplan places every signal pin from them.

# The comparison takes the signal pins alone (PIN_COMPARE_FLAGS), since check-views-lef holds the supply
# pins to the bump map.
PIN_COMPARE_FLAGS ?= --signal-only

check-views-pins:
	python3 scripts/abstract_lef.py pins $(VIEWS)/$(DESIGN).lef $(PIN_REFERENCE) $(PIN_COMPARE_FLAGS)

# See the pin comparison fail on a pin moved by one track
check-views-pins-fault:
	@mkdir -p $(VIEW_CHECKS)
	python3 scripts/abstract_lef.py move $(VIEWS)/$(DESIGN).lef $(VIEW_CHECKS)/moved_pin.lef --pin 'wb_in[7]' --down 0.144
	@if python3 scripts/abstract_lef.py pins $(VIEW_CHECKS)/moved_pin.lef $(PIN_REFERENCE) $(PIN_COMPARE_FLAGS) \
	    > $(VIEW_CHECKS)/moved_pin_release.log 2>&1; then \
	  cat $(VIEW_CHECKS)/moved_pin_release.log; echo "the pin comparison passed a moved pin"; exit 1; \
	fi
	@grep '^FAIL pin wb_in\[7\]' $(VIEW_CHECKS)/moved_pin_release.log || { cat $(VIEW_CHECKS)/moved_pin_release.log; exit 1; }
	@echo "The pin comparison fails on wb_in[7] moved by one track, as it must"

# Write the pin reference from release 1.3's LEF
# Run it in a build of release 1.3 (commit fae26f1) after its make signoff, with PIN_SOURCE naming the
# LEF that its make views wrote from the ECO layout (build/views/inter_pred.lef there).
views-pins-reference:
	@test -s "$(PIN_SOURCE)" || { echo "PIN_SOURCE must name release 1.3's LEF"; exit 1; }
	{ echo "# LEF pins of release 1.3"; \
	  echo "# Generated by make views-pins-reference PIN_SOURCE=build/views/inter_pred.lef in a build of release 1.3"; \
	  echo "# (commit fae26f1), whose make views wrote that LEF from the ECO layout. The rule copies its PIN sections."; \
	  awk '/^  PIN /,/^  END /' $(PIN_SOURCE); } > $(PIN_REFERENCE)
	@echo "Wrote $(PIN_REFERENCE): $$(grep -c '^  PIN ' $(PIN_REFERENCE)) pins"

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
