# Memory BIST simulation

.PHONY: bist-sim bist-sim-fault

# BIST_NETLIST can name a later netlist with the same ports, such as the routed one.
BIST_NETLIST ?= $(NETLIST)
BIST_DIR ?= $(BUILD)/bist/$(basename $(notdir $(BIST_NETLIST)))

# The platform's dff.v defines the plain flops a second time, for Verilator, so it is left out.
KIT_MODELS ?= $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*.v $(PLATFORM_DIR)/verilog/stdcell/empty.v)
MACRO_MODELS ?= $(wildcard tb/models/*.sv)

# Run the testbench: $(call bist_simulation,MACRO MODELS,FOLDER)
define bist_simulation
	@mkdir -p $(2)
	python3 scripts/cell_models.py $(BIST_NETLIST) $(2)/cells.v --kit $(KIT_MODELS) --models $(MACRO_MODELS)
	@echo "BIST simulation of $(BIST_NETLIST), log in $(2)/bist.log"
	@start=$$(date +%s); status=0; \
	  $(call GATE_SIM_CMD,bist_tb,$(KIT_MODELS) $(2)/cells.v,$(1) $(BIST_NETLIST) $(TESTS)/bist/bist_tb.sv) \
	  > $(2)/bist.log 2>&1 || status=$$?; \
	  echo $$status > $(2)/status; \
	  grep -E '^ +[0-9.]+ ns|^  macro|^BIST ' $(2)/bist.log || tail -20 $(2)/bist.log; \
	  echo "BIST simulation took $$(( $$(date +%s) - start )) s"
endef

bist-sim: $(BIST_NETLIST)
	$(call bist_simulation,$(MACRO_MODELS),$(BIST_DIR))
	@test "$$(cat $(BIST_DIR)/status)" = 0 && grep -q '^BIST PASS$$' $(BIST_DIR)/bist.log

# See the BIST simulation fail on a stuck bit
# A copy of the 256x64 model reads bit 17 of word 90 (0x5a) as 1 in macro 6 alone. The copy picks
# its instance by its own path, because all eight reference macros share the model. The run passes
# only if macro 6 alone fails, at that address.
BIST_FAULT_DIR ?= $(BIST_DIR)_fault
BIST_FAULT_MODEL := fakeram_256x64
BIST_FAULT_INSTANCE := u_reference_store.u_bank_b2.u_macro
BIST_FAULT_MACRO := 6
BIST_FAULT_WORD := 90
BIST_FAULT_BIT := 17
BIST_FAULT_COPY = $(BIST_FAULT_DIR)/$(BIST_FAULT_MODEL).sv

bist-sim-fault: $(BIST_NETLIST)
	@mkdir -p $(BIST_FAULT_DIR)
	sed -e 's/^\(  logic .* mem \[.*\];\)$$/\1\n  bit stuck;\n  initial stuck = $$sformatf("%m") == "bist_tb.dut.$(BIST_FAULT_INSTANCE)";/' \
	  -e 's/^\( *\)rd_out <= mem\[addr_in\];$$/&\n\1if (stuck \&\& addr_in == $(BIST_FAULT_WORD)) rd_out[$(BIST_FAULT_BIT)] <= 1;/' \
	  tb/models/$(BIST_FAULT_MODEL).sv > $(BIST_FAULT_COPY)
	@test "$$(grep -c stuck $(BIST_FAULT_COPY))" = 3 || { echo "the model copy has no stuck bit"; exit 1; }
	$(call bist_simulation,$(filter-out tb/models/$(BIST_FAULT_MODEL).sv,$(MACRO_MODELS)) $(BIST_FAULT_COPY),$(BIST_FAULT_DIR))
	@test "$$(cat $(BIST_FAULT_DIR)/status)" != 0 || { echo "the BIST simulation passed a stuck bit"; exit 1; }
	@expected="BIST FAIL macro $(BIST_FAULT_MACRO) (address $$(printf %02x $(BIST_FAULT_WORD))) failing in BIST_STATUS"; \
	  grep -qxF "$$expected" $(BIST_FAULT_DIR)/bist.log || { echo "expected the line: $$expected"; exit 1; }
	@test "$$(grep -c ' ERROR ' $(BIST_FAULT_DIR)/bist.log)" = 1 || { echo "other checks failed too"; exit 1; }
	@echo "The BIST simulation fails on the stuck bit of macro $(BIST_FAULT_MACRO), as it must"
