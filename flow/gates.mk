# Gate activity simulation

.PHONY: gate-activity gate-activity-fault

GATES_DIR ?= $(BUILD)/gate_activity
GATES_BENCH = $(wildcard tb/models/*.sv) tb/axi_memory.sv tb/inter_pred_tb.sv tests/gate_activity/gate_activity.sv

gate-activity gate-activity-fault: SIM_THREADS = 2

# Runs and their windows in clk cycles from the first known enables
# The workload runs about 14,080 cycles and reaches every macro. The BIST run accesses every macro, and
# the fault run sets and clears fail flags.
GATES_WORKLOAD := +test=workload +gate_cycles=14000 +gate_every_macro
GATES_BIST := +test=bist +gate_cycles=12000 +gate_every_macro
GATES_FAULTS = $(shell python3 -c 'import json; print(next(a for a in json.load(open("design.json"))["bench"]["plusargs"] if a.startswith("+test=bist_faults ")))') \
  +gate_cycles=24000 +gate_every_macro

# Run the bench with the monitor bound in: $(call gate_run,NAME,RTL FILES,PLUSARGS)
# The RTL's clock gates instantiate the kit's ICG cells, so the kit's cell models are read as a library.
define gate_run
	@mkdir -p $(GATES_DIR)
	@echo "Gate activity of $(1), log in $(GATES_DIR)/$(1).log"
	@start=$$(date +%s.%N); status=0; \
	  $(call GATE_SIM_CMD,inter_pred_tb,$(CELL_MODELS),$(2) $(GATES_BENCH) $(3)) > $(GATES_DIR)/$(1).log 2>&1 \
	  || status=$$?; \
	  echo $$status > $(GATES_DIR)/$(1).status; \
	  if grep -q '^gate ' $(GATES_DIR)/$(1).log; then \
	    sed -n '/^gate /,$$p' $(GATES_DIR)/$(1).log | grep -E '^(gate |u_|GATE ACTIVITY)'; \
	  else \
	    grep '^GATE ACTIVITY' $(GATES_DIR)/$(1).log || tail -20 $(GATES_DIR)/$(1).log; \
	  fi; \
	  printf 'Run of %s took %.1f s\n' $(1) $$(echo "$$(date +%s.%N) - $$start" | bc)
endef

# Require a run to pass
define gate_pass
	@test "$$(cat $(GATES_DIR)/$(1).status)" = 0 && grep -qx 'GATE ACTIVITY PASS' $(GATES_DIR)/$(1).log \
	  || { echo "the gate activity of $(1) did not pass"; exit 1; }
endef

gate-activity:
	$(call gate_run,workload,$(RTL_FILES),$(GATES_WORKLOAD))
	$(call gate_pass,workload)
	$(call gate_run,bist,$(RTL_FILES),$(GATES_BIST))
	$(call gate_pass,bist)
	$(call gate_run,bist_faults,$(RTL_FILES),$(GATES_FAULTS))
	$(call gate_pass,bist_faults)
	@echo "Every gate gives exactly the edges that its accesses and loads need"

# See the check fail on copies with one gate held open or enabled late
# A copy of one RTL file gives one gate another enable in one instance, found by its own path, because
# the wrappers of one size share their file. The BIST run must then fail on that gate, and on no other
# gate than those listed.
# $(call gate_fault,NAME,RTL FILE,GATE INSTANCE,ENABLE,INSTANCE PATH,FAULTY ENABLE[,OTHER FAILING GATES])
define gate_fault
	@mkdir -p $(GATES_DIR)/$(1)
	sed -e 's/^\( *\)logic *\(\[.*\] *\)\?$(4);$$/&\n\1bit faulty;\n\1initial faulty = $$sformatf("%m") == "inter_pred_tb.dut.$(5)";/' \
	  -e '/^ *[a-z_]* $(3) (/,/);/s/\.enable\( *\)($(4))/.enable\1(faulty ? $(6) : $(4))/' \
	  $(2) > $(GATES_DIR)/$(1)/$(notdir $(2))
	@test "$$(grep -c faulty $(GATES_DIR)/$(1)/$(notdir $(2)))" = 3 || { echo "no gate to change in $(2)"; exit 1; }
	$(call gate_run,$(1),$(patsubst $(2),$(GATES_DIR)/$(1)/$(notdir $(2)),$(RTL_FILES)),$(GATES_BIST))
	@test "$$(cat $(GATES_DIR)/$(1).status)" != 0 || { echo "the gate activity passed $(5).$(3) enabled by $(6)"; exit 1; }
	@grep -qx 'GATE ACTIVITY FAIL $(words $(5).$(3) $(7)) of 28 gates: $(strip $(5).$(3) $(7))' $(GATES_DIR)/$(1).log \
	  || { echo "expected $(strip $(5).$(3) $(7)) to fail"; exit 1; }
	@echo "The gate activity fails on $(5).$(3) enabled by $(6), as it must"
endef

# A request gate enabled by the registered ce gives as many edges as a correct one, one access late, so
# only the cycle by cycle comparison finds it. The macro then reads unknown words in the March run,
# whose compare leaves the fail gate's enable unknown, and the testbench stops the run at the result.
gate-activity-fault:
	$(call gate_fault,macro_open,rtl/sram_128x64.sv,u_macro_gate,ce_q,u_template_match.u_template_ram,1)
	$(call gate_fault,request_open,rtl/sram_256x64.sv,u_request_gate,ce_d,u_reference_store.u_bank_b2,1)
	$(call gate_fault,region_open,rtl/window_fetch.sv,u_region_gate,region_push,u_window_fetch,1)
	$(call gate_fault,request_late,rtl/sram_64x256.sv,u_request_gate,ce_d,u_accumulator.u_bank1,ce_q,u_memory_bist.u_fail_gate)
