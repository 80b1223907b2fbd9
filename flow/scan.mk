# Scan stitching and shift simulation

.PHONY: stitch check-stitch shift-sim shift-sim-cut

SCAN_DIR ?= $(BUILD)/scan
export LOCKUP_LATCH := DLLx1_ASAP7_75t_R

# Clock that times the scan ports
export SCAN_CLOCK := clk

# Most cells that a chain's last flop may drive beside scan_out
export SCAN_END_LOADS := 2

# Sum the stitching inputs
STITCH_INPUTS := $(LAYOUT)/place.sum $(CONSTRAINTS)/*.sdc flow/setup.tcl flow/scan_common.tcl flow/scan_stitch.tcl
STITCH_SETTINGS := SCAN_ENABLE SCAN_EXEMPT TAP_INSTANCE LOCKUP_LATCH SCAN_CLOCK SCAN_END_LOADS
$(eval $(call content_sum,stitch,$(STITCH_INPUTS),$(STITCH_SETTINGS)))

# Stitch the chains in placement order
stitch: $(LAYOUT)/stitch.def

$(LAYOUT)/stitch.odb $(LAYOUT)/stitch.def $(LAYOUT)/stitch.v $(LAYOUT)/stitch_chains.tsv &: \
    $(LAYOUT)/stitch.sum | $(LAYOUT)/place.odb
	@mkdir -p $(SCAN_DIR)
	@echo "Scan stitching, log in $(SCAN_DIR)/stitch.log"
	time $(PNR_CMD) flow/scan_stitch.tcl 2>&1 | tee $(SCAN_DIR)/stitch.log

# Check the stitched chains
check-stitch: $(LAYOUT)/stitch.def
	python3 scripts/check_floorplan.py $(LAYOUT)/stitch.def

# Shift simulation
# The netlist runs from X on the kit's cell models, read where they lie, and the macros' own models.
# SHIFT_NETLIST can name a later netlist of the same chains, such as the routed one.
SHIFT_NETLIST ?= $(LAYOUT)/stitch.v
SHIFT_RECORD ?= $(LAYOUT)/stitch_chains.tsv
SHIFT_DIR ?= $(SCAN_DIR)/$(basename $(notdir $(SHIFT_NETLIST)))
# Folder of the gate-level benches, which the ECO's patched copy replaces
TESTS ?= tests
# The platform's dff.v defines the plain flops a second time, for Verilator, so it is left out.
KIT_MODELS = $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*.v $(PLATFORM_DIR)/verilog/stdcell/empty.v)
MACRO_MODELS = $(wildcard tb/models/*.sv)

define shift_simulation
	@mkdir -p $(2)
	python3 scripts/chains.py expect $(1) $(SHIFT_RECORD) $(2)/chains.hex
	python3 scripts/cell_models.py $(1) $(2)/cells.v --kit $(KIT_MODELS) --models $(MACRO_MODELS)
	@echo "Shift simulation of $(1), log in $(2)/shift.log"
	@start=$$(date +%s); status=0; \
	  $(call GATE_SIM_CMD,shift_tb,$(KIT_MODELS) $(2)/cells.v,$(MACRO_MODELS) $(1) $(TESTS)/shift/shift_tb.sv \
	  +chains=$(2)/chains.hex) > $(2)/shift.log 2>&1 || status=$$?; \
	  echo $$status > $(2)/status; \
	  grep -E '^(Shifting|PASS|FAIL|ERROR|     |[0-9]+ passed|SHIFT)' $(2)/shift.log || tail -20 $(2)/shift.log; \
	  echo "Shift simulation took $$(( $$(date +%s) - start )) s"
endef

shift-sim: $(SHIFT_NETLIST) $(SHIFT_RECORD)
	$(call shift_simulation,$(SHIFT_NETLIST),$(SHIFT_DIR))
	@test "$$(cat $(SHIFT_DIR)/status)" = 0 && grep -q '^SHIFT PASS' $(SHIFT_DIR)/shift.log

# See the shift simulation fail on a cut chain
# Flop 300 of chain 5 takes its SI from its D net again, as before stitching. Only that chain may fail.
shift-sim-cut: $(SHIFT_NETLIST) $(SHIFT_RECORD)
	@mkdir -p $(SHIFT_DIR)_cut
	python3 scripts/chains.py cut $(SHIFT_NETLIST) $(SHIFT_RECORD) $(SHIFT_DIR)_cut/cut.v --chain 5 --position 300
	$(call shift_simulation,$(SHIFT_DIR)_cut/cut.v,$(SHIFT_DIR)_cut)
	@test "$$(cat $(SHIFT_DIR)_cut/status)" != 0
	@grep -q '^FAIL chain 5:' $(SHIFT_DIR)_cut/shift.log
	@grep -q '^15 passed, 1 failed' $(SHIFT_DIR)_cut/shift.log
	@echo "The shift simulation failed on the cut chain, as it must"
