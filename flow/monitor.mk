# Window-access monitor against the locked testbench

.PHONY: monitor-compare monitor-compare-fault

MONITOR_DIR ?= $(BUILD)/monitor
# Release whose testbench and 256x64 model were locked
MONITOR_LOCKED ?= 17139a2
MONITOR_RECORD ?= tests/monitor/comparison.txt
MONITOR_NETLIST ?= $(NETLIST)

monitor-compare: SIM_THREADS = 2

# Run both testbenches on the RTL, the netlist, fault copies and a copy with gated macro clocks
# The RTL's clock gates instantiate the kit's ICG cell, so the kit's cell models are read as a library.
monitor-compare: $(MONITOR_NETLIST)
	@mkdir -p $(MONITOR_DIR)
	python3 scripts/cell_models.py $(MONITOR_NETLIST) $(MONITOR_DIR)/cells.v --kit $(KIT_MODELS) --models $(MACRO_MODELS)
	python3 scripts/monitor_compare.py --locked $(MONITOR_LOCKED) --out $(MONITOR_DIR) --record $(MONITOR_RECORD) \
	  --rtl-command "$(call GATE_SIM_CMD,inter_pred_tb,$(CELL_MODELS),)" \
	  --netlist-command "$(call GATE_SIM_CMD,inter_pred_tb,$(KIT_MODELS) $(MONITOR_DIR)/cells.v,)" \
	  --netlist $(MONITOR_NETLIST) --rtl $(RTL_FILES)

# See the comparison fail when the locked monitor runs as the changed one
monitor-compare-fault: SIM_THREADS = 2
monitor-compare-fault: $(MONITOR_NETLIST)
	@mkdir -p $(MONITOR_DIR)_fault
	git show $(MONITOR_LOCKED):tb/inter_pred_tb.sv > $(MONITOR_DIR)_fault/inter_pred_tb.sv
	python3 scripts/cell_models.py $(MONITOR_NETLIST) $(MONITOR_DIR)_fault/cells.v --kit $(KIT_MODELS) --models $(MACRO_MODELS)
	@if python3 scripts/monitor_compare.py --locked $(MONITOR_LOCKED) --out $(MONITOR_DIR)_fault \
	    --record $(MONITOR_DIR)_fault/comparison.txt --changed-bench $(MONITOR_DIR)_fault/inter_pred_tb.sv \
	    --rtl-command "$(call GATE_SIM_CMD,inter_pred_tb,$(CELL_MODELS),)" \
	    --netlist-command "$(call GATE_SIM_CMD,inter_pred_tb,$(KIT_MODELS) $(MONITOR_DIR)_fault/cells.v,)" \
	    --netlist $(MONITOR_NETLIST) --rtl $(RTL_FILES) > $(MONITOR_DIR)_fault/compare.log 2>&1; then \
	  echo "the comparison passed the locked monitor on gated macro clocks"; exit 1; \
	fi
	@grep '^FAIL gated' $(MONITOR_DIR)_fault/compare.log || { tail -20 $(MONITOR_DIR)_fault/compare.log; exit 1; }
	@echo "The comparison fails on the locked monitor behind gated macro clocks, as it must"
