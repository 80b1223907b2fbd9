# Tool command lines

# Interpolator columns, 2 or 4
COLUMNS ?= 4

SYNTH_CMD = gatesyn
PNR_CMD = laypnr -no_init -no_splash -exit -threads 4
SIM_THREADS ?= 4
SIM_CMD = poppy sim --threads $(SIM_THREADS)
EQ_CMD = eqcheck

# Gate-level simulation without delays: $(call GATE_SIM_CMD,TOP,CELL LIBRARIES,SOURCES AND PLUSARGS)
GATE_SIM_CMD = $(SIM_CMD) -nospecify --timescale 1ns/1ps --top $(1) $(addprefix -v ,$(2)) $(3)

# RTL in the order that design.json gives
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

ASAP7_LIB = $(FLOW_HOME)/platforms/asap7/lib/NLDM
SLOW_LIBS = $(foreach vt,LVT RVT SLVT,$(foreach group,AO INVBUF OA SEQ SIMPLE, \
  $(wildcard $(ASAP7_LIB)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*)))
MACRO_LIBS = $(foreach macro,fakeram_256x64 fakeram7_64x256 fakeram7_128x64,$(ASAP7_LIB)/$(macro).lib)

# Synthesis
# A netlist is made again when the content of its sources, script, constraints or column count
# changes, whatever the dates. $(call synthesis,FOLDER,RTL FILES) writes FOLDER/inter_pred.v, so
# that a patched copy of the RTL goes through the same rule. Each run also writes FOLDER/choices.txt,
# how its operators were built and which polarity its registers took; a third argument names such a
# file, and the netlist is then built like that earlier one.
SYNTH_DIR ?= build/synth
SYNTH_SDC = $(filter-out constraints/shift.sdc constraints/capture.sdc constraints/bist.sdc, \
  $(wildcard constraints/*.sdc))

define synthesis
$(1)/synth.sum: tools/synth.tcl $(2) $(SYNTH_SDC) design.json $(3) FORCE
	@mkdir -p $$(@D)
	@new=$$@.$$$$$$$$; { sha256sum tools/synth.tcl $(2) $(SYNTH_SDC) design.json $(3); echo COLUMNS=$(COLUMNS) GRADE=$(GRADE); } > $$$$new; \
	  if cmp -s $$$$new $$@; then rm $$$$new; else mv $$$$new $$@; fi

$(1)/inter_pred.v $(1)/choices.txt &: $(1)/synth.sum
	@echo "Synthesis of $(firstword $(dir $(filter %tap_controller.sv,$(2))))*.sv at COLUMNS=$(COLUMNS), log in $(1)/synth.log"
	@rm -rf $(1)/stages
	@$(SYNTH_CMD) tools/synth.tcl $(COLUMNS) $(1) $(or $(3),none) $(2) > $(1)/synth.log 2>&1 \
	  || { tail -30 $(1)/synth.log; exit 1; }
	@grep -E 'FLOW-040|FLOW-063|PROOF-001' $(1)/synth.log
	@cat $(1)/results.txt
endef
$(eval $(call synthesis,$(SYNTH_DIR),$(RTL_FILES)))

FORCE:

# Equivalence of a netlist with the RTL
# The checker refuses paths through a link and inputs in its own folder, so it
# runs in the real build folder with its inputs one folder below. Scan is held
# off, and the scan outputs, which the RTL ties low, are compared in neither.
PLACED_NETLIST ?= build/layout/place.v
EQ_DIR ?= $(SYNTH_DIR)/equiv
# The stages of the synthesis that built the netlist guide the proof
EQ_STAGES ?= $(SYNTH_DIR)/stages

define equivalence
	@echo "Equivalence of $(2) with the RTL, log in $(EQ_DIR)/$(1)/run.log"
	@rm -rf $(EQ_DIR)/$(1)
	@mkdir -p $(EQ_DIR)/$(1)/in
	@echo "Reference from the RTL"
	@$(SYNTH_CMD) ref --top inter_pred -G COLUMNS=$(COLUMNS) \
	  $(addprefix --lib ,$(SLOW_LIBS) $(MACRO_LIBS)) --remove-port scan_out \
	  --findings $(EQ_DIR)/$(1)/in/ref.found -o $(EQ_DIR)/$(1)/in/ref.v $(RTL_FILES) \
	  > $(EQ_DIR)/$(1)/ref.log 2>&1 || { tail -20 $(EQ_DIR)/$(1)/ref.log; exit 1; }
	@python3 tools/eqcheck/drop_ports.py $(2) $(EQ_DIR)/$(1)/in/net.v scan_out
	@cp -r $(EQ_STAGES) $(EQ_DIR)/$(1)/in/stages
	@{ cat tools/eqcheck/job.yaml; echo "liberty_files: [$(foreach lib,$(SLOW_LIBS) $(MACRO_LIBS),'$(lib)',)]" | sed 's/,]/]/'; } \
	  > $(EQ_DIR)/$(1)/job.yaml
	@echo "Proof of the netlist"
	@folder=$$(realpath $(EQ_DIR)/$(1)); cd $$folder; \
	  status=0; $(EQ_CMD) --config job.yaml > run.log 2>&1 || status=$$?; tail -5 $$folder/run.log; exit $$status
endef

# Equivalence of a netlist with another netlist
# $(call netlist_equivalence,NAME,GOLDEN NETLIST,CANDIDATE NETLIST[,STATUS]) proves the candidate
# equal to a netlist that a run of the macro above proves equal to the RTL, so that the two proofs
# chain. STATUS is the exit status that the proof must end with: 0 (equal) by default, 1 (found
# different) for a netlist that is wrong on purpose; 2 (no answer) never passes.
# Both are gate netlists, so the job reads no word cells and takes no hints; the RTL's reference
# is written only for its list of boxes, which are the macros, compared at their pins.
define netlist_equivalence
	@echo "Equivalence of $(3) with $(2), log in $(EQ_DIR)/$(1)/run.log"
	@rm -rf $(EQ_DIR)/$(1)
	@mkdir -p $(EQ_DIR)/$(1)/in
	@$(SYNTH_CMD) ref --top inter_pred -G COLUMNS=$(COLUMNS) \
	  $(addprefix --lib ,$(SLOW_LIBS) $(MACRO_LIBS)) --remove-port scan_out \
	  --findings $(EQ_DIR)/$(1)/in/ref.found -o $(EQ_DIR)/$(1)/in/ref.v $(RTL_FILES) \
	  > $(EQ_DIR)/$(1)/ref.log 2>&1 || { tail -20 $(EQ_DIR)/$(1)/ref.log; exit 1; }
	@python3 tools/eqcheck/drop_ports.py $(2) $(EQ_DIR)/$(1)/in/gold.v scan_out
	@python3 tools/eqcheck/drop_ports.py $(3) $(EQ_DIR)/$(1)/in/net.v scan_out
	@{ sed -e "s#\['in/ref.v', #['in/gold.v', #" -e '/^hints:/d' -e 's/^coarse_cells: true$$/coarse_cells: false/' \
	  tools/eqcheck/job.yaml; \
	  echo "liberty_files: [$(foreach lib,$(SLOW_LIBS) $(MACRO_LIBS),'$(lib)',)]" | sed 's/,]/]/'; } \
	  > $(EQ_DIR)/$(1)/job.yaml
	@grep -q "'in/gold.v'" $(EQ_DIR)/$(1)/job.yaml && grep -q '^coarse_cells: false' $(EQ_DIR)/$(1)/job.yaml \
	  || { echo "The job file of $(1) does not name the golden netlist"; exit 1; }
	@echo "Proof of the netlist, which must end with status $(or $(4),0)"
	@folder=$$(realpath $(EQ_DIR)/$(1)); cd $$folder; \
	  status=0; $(EQ_CMD) --config job.yaml > run.log 2>&1 || status=$$?; tail -5 $$folder/run.log; \
	  if [ $$status -ne $(or $(4),0) ]; then echo "The proof of $(1) ended with status $$status"; exit 1; fi; \
	  echo "The proof of $(1) ended with status $$status, as it must"
endef

.PHONY: equiv-synth equiv-placed
equiv-synth: $(SYNTH_DIR)/inter_pred.v
	$(call equivalence,synth,$(SYNTH_DIR)/inter_pred.v)

equiv-placed: $(PLACED_NETLIST) $(SYNTH_DIR)/inter_pred.v
	$(call equivalence,placed,$(PLACED_NETLIST))
