# Power by register group

.PHONY: power-groups

POWER_DIR ?= $(BUILD)/power
POWER_NETLIST ?= $(LAYOUT)/final.v
POWER_SIGNOFF ?= $(BUILD)/signoff
POWER_RUNS := $(basename $(notdir $(SIGNOFF_CONFIGS)))
POWER_SOURCES = $(wildcard tb/models/*.sv) $(RTL_FILES) tb/axi_memory.sv tb/inter_pred_tb.sv $(POWER_DIR)/power_monitor.sv

power-groups: SIM_THREADS = 3

# Split the sign-off power of each grade by group, and list the registers on the ungated core clock
$(POWER_DIR)/groups.tsv $(POWER_DIR)/ungated_registers.tsv: $(POWER_NETLIST)
	@mkdir -p $(POWER_DIR)
	python3 scripts/power_groups.py $(POWER_NETLIST) \
	  --power 1100 $(POWER_SIGNOFF)/$(word 1,$(POWER_RUNS))/power/instances.tsv \
	  --power 1200 $(POWER_SIGNOFF)/$(word 2,$(POWER_RUNS))/power/instances.tsv \
	  --groups $(POWER_DIR)/groups.tsv --registers $(POWER_DIR)/ungated_registers.tsv

$(POWER_DIR)/power_monitor.sv: $(POWER_DIR)/ungated_registers.tsv scripts/power_monitor.py
	python3 scripts/power_monitor.py $< -o $@

# Run the workload at each grade's period with the monitor beside the bench
# The monitor reaches inside the design, so it stays out of the sign-off bench.
$(POWER_DIR)/workload_%.log: $(POWER_DIR)/power_monitor.sv
	@echo "Workload run at $* MHz with the load monitor, log in $@"
	@start=$$(date +%s); \
	  $(call GATE_SIM_CMD,inter_pred_tb --top power_monitor,$(CELL_MODELS),$(POWER_SOURCES) \
	    +test=workload +period_ns=$(if $(filter 1200,$*),0.833,0.909)) > $@.part 2>&1 \
	  || { tail -20 $@.part; exit 1; }; \
	  echo "Workload run took $$(( $$(date +%s) - start )) s"
	@grep -q '^BENCH PASS$$' $@.part || { tail -20 $@.part; echo "the workload run did not pass"; exit 1; }
	@mv $@.part $@

power-groups: $(POWER_DIR)/groups.tsv $(POWER_DIR)/workload_1100.log $(POWER_DIR)/workload_1200.log
	python3 scripts/power_report.py $(POWER_DIR)/groups.tsv \
	  --loads 1100 $(POWER_DIR)/workload_1100.log --loads 1200 $(POWER_DIR)/workload_1200.log \
	  --report 1100 $(POWER_SIGNOFF)/$(word 1,$(POWER_RUNS))/report.json --report 1200 $(POWER_SIGNOFF)/$(word 2,$(POWER_RUNS))/report.json \
	  --rtl rtl | tee $(POWER_DIR)/report.txt
