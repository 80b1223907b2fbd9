# Stream cycle account

.PHONY: stream-account stream-account-fault

STREAM_DIR ?= $(BUILD)/stream
STREAM_LOG = $(STREAM_DIR)/workload.log
STREAM_SOURCES = $(wildcard tb/models/*.sv) $(RTL_FILES) tb/axi_memory.sv tb/inter_pred_tb.sv tb/stream_account.sv

stream-account stream-account-fault: SIM_THREADS = 2

# Compare the account's stream figure with the bench's: $(call stream_compare,LOG)
define stream_compare
bench=$$(awk '$$1 == "FIGURE" && $$2 == "stream_cycles" { print $$3 }' $(1)); \
  account=$$(awk '$$1 == "FIGURE" && $$2 == "stream_account_cycles" { print $$3 }' $(1)); \
  if ! grep -q '^BENCH PASS$$' $(1); then echo "the workload run did not pass"; exit 1; fi; \
  if grep -q '^STREAM ACCOUNT FAIL' $(1); then grep '^STREAM ACCOUNT FAIL' $(1); exit 1; fi; \
  if [ -z "$$bench" ] || [ "$$bench" != "$$account" ]; then \
    echo "the account gives stream cycles '$$account', the bench '$$bench'"; exit 1; \
  fi; \
  echo "The account's $$account cycles a CU match the bench's stream figure"
endef

# Run the workload with the account bound into the bench
# The RTL's clock gates instantiate the kit's ICG cell, so the kit's cell models are read as a library.
# The account is kept out of the sign-off bench, which also runs on netlists where its paths do not exist.
stream-account:
	@mkdir -p $(STREAM_DIR)
	@echo "Workload run with the stream account, log in $(STREAM_LOG)"
	$(call GATE_SIM_CMD,inter_pred_tb,$(CELL_MODELS),$(STREAM_SOURCES) +test=workload) > $(STREAM_LOG) 2>&1 \
  || { tail -20 $(STREAM_LOG); exit 1; }
	@sed -n '/^Cycles from the start/,$$p' $(STREAM_LOG)
	@grep '^FIGURE stream_cycles ' $(STREAM_LOG)
	@$(call stream_compare,$(STREAM_LOG))

# See the comparison fail on a log whose account is one cycle off
stream-account-fault: stream-account
	awk '$$1 == "FIGURE" && $$2 == "stream_account_cycles" { $$3 += 1 } { print }' $(STREAM_LOG) \
  > $(STREAM_DIR)/fault.log
	@if cmp -s $(STREAM_LOG) $(STREAM_DIR)/fault.log; then echo "no account figure to change"; exit 1; fi
	@if ( $(call stream_compare,$(STREAM_DIR)/fault.log) ) > $(STREAM_DIR)/fault.out 2>&1; then \
  echo "the comparison passed an account one cycle off"; exit 1; \
	fi
	@grep -q "the account gives stream cycles" $(STREAM_DIR)/fault.out || { cat $(STREAM_DIR)/fault.out; exit 1; }
	@echo "The comparison fails on an account one cycle off, as it must"
