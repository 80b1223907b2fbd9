# Functional ECO on the routed layout

.PHONY: eco eco-source eco-synth eco-final check-eco-views check-eco-views-fault

ECO_DIR := $(BUILD)/eco
ECO_SOURCE := $(ECO_DIR)/source
ECO_LAYOUT := $(ECO_DIR)/layout

# Refuse to build the base layout's stages in the ECO's layout folder
ifeq ($(abspath $(LAYOUT)),$(abspath $(ECO_LAYOUT)))
$(error LAYOUT is the ECO's layout folder; name it in CLOCK_LAYOUT, VIEW_LAYOUT or the netlist variables instead)
endif
ECO_NETLIST := $(ECO_DIR)/synth/inter_pred.v
ECO_RTL_FILES := $(addprefix $(ECO_SOURCE)/,$(RTL_FILES))

# Patches to rtl/, tb/ and tests/, applied in this order, for example ECO_PATCHES="eco/rtl.patch eco/bench.patch"
ECO_PATCHES ?=
# Instance prefix of the registers that the patches may change, for example u_tap_controller.
ECO_SCOPE ?=

# Stop before any work when no patch is named
ECO_GOALS := eco eco-source eco-synth eco-final eco-pictures eco-equiv $(ECO_DIR)/%
ifneq ($(filter $(ECO_GOALS),$(MAKECMDGOALS)),)
ifeq ($(strip $(ECO_PATCHES)),)
$(error No ECO patch is named: give the patches in eco/ as ECO_PATCHES, for example make eco ECO_PATCHES=eco/change.patch)
endif
endif

# Cell of an inverter that the patch adds below a clock
export ECO_CLOCK_INVERTER := INVx4_ASAP7_75t_L

# Copy the RTL, the bench and the gate-level benches, and patch the copies
# The sign-off configuration of the ECO reads the copies through their own design file.
eco-source: $(ECO_SOURCE)/design.json

ECO_SOURCE_INPUTS := $(wildcard rtl/*.sv tb/*.sv tb/models/*.sv tests/*/*.sv tests/*/*.f) design.json $(ECO_PATCHES)
$(ECO_DIR)/source.sum: $(ECO_SOURCE_INPUTS) FORCE
	@mkdir -p $(@D)
	@new=$@.$$$$; sha256sum $(ECO_SOURCE_INPUTS) > $$new; if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi

$(ECO_SOURCE)/design.json $(ECO_RTL_FILES) &: $(ECO_DIR)/source.sum
	@echo "Patching copies of rtl/, tb/ and tests/ in $(ECO_SOURCE)"
	@rm -rf $(ECO_SOURCE)
	@mkdir -p $(ECO_SOURCE)
	@cp -r rtl tb tests $(ECO_SOURCE)/
	@for patch in $(ECO_PATCHES); do echo "  $$patch"; patch --no-backup-if-mismatch -s -p1 -d $(ECO_SOURCE) < $$patch; done
	@python3 -c 'import json, sys; design = json.load(open("design.json")); \
	  folder = sys.argv[1]; \
	  design["files"] = [folder + "/" + name for name in design["files"]]; \
	  design["bench"]["files"] = [folder + "/" + name for name in design["bench"]["files"]]; \
	  json.dump(design, open(folder + "/design.json", "w"), indent=2)' $(ECO_SOURCE)

# Synthesize the patched RTL with the same rule, built like the base layout's netlist
# Without the base synthesis's choices, a small change of the TAP drew the whole datapath anew, and the
# sign-off's equivalence check could not prove the layout, which keeps the base's structure, against
# the new netlist.
eco-synth: $(ECO_NETLIST)
$(eval $(call synthesis,$(ECO_DIR)/synth,$(ECO_RTL_FILES),$(SYNTH_DIR)/choices.txt))

# Find the changed registers and copy their fan-in cones
# Registers outside ECO_SCOPE must keep their function, or the patch is refused.
# Nets of the routed layout are reused where a net of the new netlist has the same function, so the
# patch is matched against the routed netlist, whose repairs changed the function of some names.
# Synthesis names a register after its clock edge and enable, so a register whose edge the patch
# changes is renamed; the layout keeps the old name, and the ECO's sign-off reads a copy of the new
# netlist that carries the layout's names.
$(ECO_DIR)/patch.txt $(ECO_DIR)/synth/inter_pred_named.v &: $(LAYOUT)/final.v $(ECO_NETLIST) scripts/eco_cones.py
	python3 scripts/eco_cones.py $(LAYOUT)/final.v $(ECO_NETLIST) $(ECO_DIR)/patch.txt \
	  --renamed $(ECO_DIR)/synth/inter_pred_named.v $(if $(ECO_SCOPE),--scope $(ECO_SCOPE)) \
	  --liberty '$(ASAP7_LIB)/asap7sc7p5t_*_SS_nldm_*.lib*' | tee $(ECO_DIR)/cones.log

# Patch the routed layout of the base release
ECO_SETTINGS := ECO_CLOCK_INVERTER BACKEND_THREADS SIGNAL_LAYERS CLOCK_LAYERS LAYER_ADJUSTMENTS FILL_CELLS
$(ECO_LAYOUT)/eco.sum: $(LAYOUT)/final.sum $(ECO_DIR)/patch.txt $(BACKEND_SCRIPTS) flow/eco.tcl FORCE
	@mkdir -p $(@D)
	@new=$@.$$$$; { sha256sum $(LAYOUT)/final.sum $(ECO_DIR)/patch.txt $(BACKEND_SCRIPTS) flow/eco.tcl; \
	  $(foreach name,$(ECO_SETTINGS),echo '$(name)=$($(name))';) } > $$new; \
	  if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi

eco: $(ECO_LAYOUT)/final.gds

$(ECO_LAYOUT)/eco.odb $(ECO_LAYOUT)/congestion.rpt &: $(ECO_LAYOUT)/eco.sum | $(LAYOUT)/final.odb
	@echo "ECO on $(LAYOUT)/final.odb, log in $(ECO_LAYOUT)/eco.log"
	LAYOUT=$(ECO_LAYOUT) ECO_START=$(LAYOUT)/final.odb ECO_PATCH=$(ECO_DIR)/patch.txt $(PNR_CMD) flow/eco.tcl \
	  > $(ECO_LAYOUT)/eco.log 2>&1 || { tail -30 $(ECO_LAYOUT)/eco.log; exit 1; }
	@grep -E '^ECO|DRT-0199|DPL-0006|total displacement' $(ECO_LAYOUT)/eco.log | grep -v '^ECO: removed'
	@cp $(LAYOUT)/floorplan.def $(LAYOUT)/cts_chains.tsv $(ECO_LAYOUT)/

# Write the final database, DEF, netlist and parasitics of the ECO, and stream its GDS
eco-final: $(ECO_LAYOUT)/final.def
$(ECO_LAYOUT)/final.odb $(ECO_LAYOUT)/final.def $(ECO_LAYOUT)/final.v $(ECO_LAYOUT)/final.spef &: \
    $(ECO_LAYOUT)/eco.odb flow/final.tcl
	@echo "Final views of the ECO, log in $(ECO_LAYOUT)/final.log"
	LAYOUT=$(ECO_LAYOUT) FINAL_INPUT=eco $(PNR_CMD) flow/final.tcl > $(ECO_LAYOUT)/final.log 2>&1 \
	  || { tail -30 $(ECO_LAYOUT)/final.log; exit 1; }

$(ECO_LAYOUT)/final.gds: $(ECO_LAYOUT)/final.def
	@echo "GDS merge of the ECO, log in $(ECO_LAYOUT)/gds.log"
	$(GDS_MERGE) $< $@ 2>&1 | tee $(ECO_LAYOUT)/gds.log

# Compare the ECO's views with the base layout's: the LEF pins, and the scan definition
# Copy the base layout's views to BASE_VIEWS before the ECO, since the ECO's views replace them.
BASE_VIEWS ?= $(BUILD)/views_base
define lef_pins
awk '/^  PIN /,/^  END /' $(1)
endef

check-eco-views:
	@$(call lef_pins,$(VIEWS)/$(DESIGN).lef) > $(VIEWS)/pins.lef
	@$(call lef_pins,$(BASE_VIEWS)/$(DESIGN).lef) > $(BASE_VIEWS)/pins.lef
	@test "$$(grep -c '^  PIN ' $(VIEWS)/pins.lef)" -gt 0 || { echo "no pins in $(VIEWS)/$(DESIGN).lef"; exit 1; }
	cmp $(VIEWS)/pins.lef $(BASE_VIEWS)/pins.lef
	@echo "The ECO's $$(grep -c '^  PIN ' $(VIEWS)/pins.lef) LEF pins equal the base layout's"
	cmp $(VIEWS)/$(DESIGN).scandef $(BASE_VIEWS)/$(DESIGN).scandef
	@echo "The ECO's scan definition equals the base layout's"

# See the comparison fail on a LEF with one pin moved by a track
check-eco-views-fault:
	@mkdir -p $(VIEWS)/check
	python3 scripts/abstract_lef.py move $(VIEWS)/$(DESIGN).lef $(VIEWS)/check/eco_moved_pin.lef --pin 'wb_in[7]' --down 0.144
	@$(call lef_pins,$(VIEWS)/check/eco_moved_pin.lef) > $(VIEWS)/check/eco_moved_pins.lef
	@$(call lef_pins,$(BASE_VIEWS)/$(DESIGN).lef) > $(BASE_VIEWS)/pins.lef
	@if cmp $(VIEWS)/check/eco_moved_pins.lef $(BASE_VIEWS)/pins.lef; then \
	  echo "the comparison passed a moved pin"; exit 1; fi
	@echo "The comparison fails on wb_in[7] moved by one track, as it must"

# Draw the ECO layout, whole and around the added cells
.PHONY: eco-pictures
eco-pictures: $(ECO_LAYOUT)/final.def
	LAYOUT=$(ECO_LAYOUT) PICTURE=layout PICTURE_INPUT=final QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -threads 4 -exit flow/picture_routed.tcl > $(ECO_LAYOUT)/picture_final.log 2>&1
	$$PYTHON_EXE scripts/eco_picture.py $(ECO_LAYOUT)/final.gds $(ECO_LAYOUT)/final.def $(ECO_LAYOUT)/eco.png --width 900 \
	  --lef $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) | tee $(ECO_LAYOUT)/picture_eco.log
	@ls -la $(ECO_LAYOUT)/final.png $(ECO_LAYOUT)/eco.png

# Prove the ECO's routed netlist equal to the patched RTL
# In two steps that chain: the patched RTL's synthesized netlist against the patched RTL, with the
# stages of that synthesis as hints, and the routed netlist against the synthesized one. The routed
# netlist is the base layout's outside the patch, so no synthesis's stages fit it all, and a proof
# straight from the RTL ended undecided. A copy of the routed netlist with the first register pin
# that the patch reconnects tied to 0 must be found different (status 1), so the second step is seen
# to fail on a bad input. The cone copy never connects a register pin to a constant, so the copy
# always differs.
ECO_EQUIV_FAULT := $(ECO_DIR)/equiv/fault.v
.PHONY: eco-equiv
eco-equiv: RTL_FILES = $(ECO_RTL_FILES)
eco-equiv: EQ_DIR = $(ECO_DIR)/equiv
eco-equiv: EQ_STAGES = $(ECO_DIR)/synth/stages
eco-equiv: $(ECO_LAYOUT)/final.v $(ECO_DIR)/synth/inter_pred.v $(ECO_DIR)/patch.txt $(ECO_SOURCE)/design.json
	$(call equivalence,synth,$(ECO_DIR)/synth/inter_pred.v)
	$(call netlist_equivalence,routed,$(ECO_DIR)/synth/inter_pred.v,$(ECO_LAYOUT)/final.v)
	@mkdir -p $(dir $(ECO_EQUIV_FAULT))
	@read -r edit instance pin source < <(grep -m 1 '^reconnect ' $(ECO_DIR)/patch.txt) \
	    || { echo "The fault was not made: the patch reconnects no register pin"; exit 1; }; \
	  echo "Fault: $$instance/$$pin tied to 0 in $(ECO_EQUIV_FAULT)"; \
	  INSTANCE="$$instance" PIN="$$pin" awk '$(ECO_TIE_PIN)' $(ECO_LAYOUT)/final.v > $(ECO_EQUIV_FAULT)
	@if cmp -s $(ECO_LAYOUT)/final.v $(ECO_EQUIV_FAULT); then echo "The fault was not made: no such pin"; exit 1; fi
	$(call netlist_equivalence,routed_fault,$(ECO_DIR)/synth/inter_pred.v,$(ECO_EQUIV_FAULT),1)
	@echo "The ECO's routed netlist is proved equal to the patched RTL, and the fault is found"

# Tie pin PIN of instance INSTANCE to 0 in a netlist
ECO_TIE_PIN = BEGIN { name = " " ENVIRON["INSTANCE"] " "; pin = "\\." ENVIRON["PIN"] "\\([^)]*\\)" } \
  !found && index($$0, name) { found = 1; inside = 1 } \
  inside && !tied && sub(pin, "." ENVIRON["PIN"] "(1'"'"'b0)") { tied = 1 } \
  inside && /\);/ { inside = 0 } \
  { print }
