# Pins of the square derivative and the edge order

.PHONY: square-pins check-pin-order check-pin-order-fault check-views-pins-swap-fault

# Release 1.3's pins lie on release 2.1's outline, and every later pin file keeps their order
RELEASE_PINS := signoff/release_1_3_pins.lef
RELEASE_DIE := 236.52 157.68
SQUARE_PINS ?= signoff/square_pins.lef
SQUARE_DIE ?= 192.24 192.24
PIN_TRACKS ?= $(PLATFORM_DIR)/openRoad/make_tracks.tcl

# The hand-off LEF by default. A pin file has no SIZE, so name its die in PIN_ORDER_DIE, for example
# make check-pin-order PIN_ORDER_LEF=signoff/square_pins.lef PIN_ORDER_DIE="192.24 192.24".
PIN_ORDER_LEF ?= $(VIEWS)/$(DESIGN).lef
PIN_ORDER_DIE ?=
PIN_ORDER_CHECKS = $(BUILD)/pin_order
PIN_ORDER = python3 scripts/pin_order.py $(1) $(RELEASE_PINS) --reference-die $(RELEASE_DIE) --tracks $(PIN_TRACKS) \
  $(if $(strip $(PIN_ORDER_DIE)),--die $(PIN_ORDER_DIE))

# Two north neighbours on M5, and a west pin with two M4 pins within 0.48 um below it
SWAP_PINS := axi_rdata[5] axi_rdata[7]
MOVE_PIN := cmd_data[64]

# Spread release 1.3's pins over the square outline, and compare their order with release 1.3's
square-pins:
	python3 scripts/square_pins.py $(RELEASE_PINS) $(SQUARE_DIE) $(PIN_TRACKS) $(SQUARE_PINS)
	python3 scripts/pin_order.py $(SQUARE_PINS) $(RELEASE_PINS) --die $(SQUARE_DIE) --reference-die $(RELEASE_DIE) \
	  --tracks $(PIN_TRACKS)

# Compare the pin order of each edge with release 1.3's
check-pin-order:
	$(call PIN_ORDER,$(PIN_ORDER_LEF))

# See the pin order check fail on two neighbours swapped and on a pin moved past its neighbours
check-pin-order-fault:
	@mkdir -p $(PIN_ORDER_CHECKS)
	python3 scripts/abstract_lef.py swap $(PIN_ORDER_LEF) $(PIN_ORDER_CHECKS)/swapped.lef \
	  --pin '$(word 1,$(SWAP_PINS))' --with '$(word 2,$(SWAP_PINS))'
	@if $(call PIN_ORDER,$(PIN_ORDER_CHECKS)/swapped.lef) > $(PIN_ORDER_CHECKS)/swapped.log 2>&1; then \
	  cat $(PIN_ORDER_CHECKS)/swapped.log; echo "the pin order check passed two swapped pins"; exit 1; \
	fi
	@grep '^FAIL north: axi_rdata\[7\] (M5) lies west of axi_rdata\[5\] (M5), east of it in the reference' \
	  $(PIN_ORDER_CHECKS)/swapped.log || { cat $(PIN_ORDER_CHECKS)/swapped.log; exit 1; }
	@echo "The pin order check fails on $(word 1,$(SWAP_PINS)) and $(word 2,$(SWAP_PINS)) swapped, as it must"
	python3 scripts/abstract_lef.py move $(PIN_ORDER_LEF) $(PIN_ORDER_CHECKS)/moved.lef --pin '$(MOVE_PIN)' --down 0.48
	@if $(call PIN_ORDER,$(PIN_ORDER_CHECKS)/moved.lef) > $(PIN_ORDER_CHECKS)/moved.log 2>&1; then \
	  cat $(PIN_ORDER_CHECKS)/moved.log; echo "the pin order check passed a pin moved past its neighbours"; exit 1; \
	fi
	@grep '^FAIL west: cmd_data\[64\] (M4) lies below cmd_data\[68\] (M4), above it in the reference' \
	  $(PIN_ORDER_CHECKS)/moved.log || { cat $(PIN_ORDER_CHECKS)/moved.log; exit 1; }
	@echo "The pin order check fails on $(MOVE_PIN) moved down past its neighbours, as it must"

# See the pin comparison fail on two neighbours swapped
check-views-pins-swap-fault:
	@mkdir -p $(PIN_ORDER_CHECKS)
	python3 scripts/abstract_lef.py swap $(PIN_ORDER_LEF) $(PIN_ORDER_CHECKS)/swapped.lef \
	  --pin '$(word 1,$(SWAP_PINS))' --with '$(word 2,$(SWAP_PINS))'
	@if python3 scripts/abstract_lef.py pins $(PIN_ORDER_CHECKS)/swapped.lef $(PIN_REFERENCE) $(PIN_COMPARE_FLAGS) \
	    > $(PIN_ORDER_CHECKS)/swapped_pins.log 2>&1; then \
	  cat $(PIN_ORDER_CHECKS)/swapped_pins.log; echo "the pin comparison passed two swapped pins"; exit 1; \
	fi
	@grep '^FAIL pin axi_rdata\[[57]\] differs' $(PIN_ORDER_CHECKS)/swapped_pins.log \
	  || { cat $(PIN_ORDER_CHECKS)/swapped_pins.log; exit 1; }
	@echo "The pin comparison fails on $(word 1,$(SWAP_PINS)) and $(word 2,$(SWAP_PINS)) swapped, as it must"
