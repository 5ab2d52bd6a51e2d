MODEL_DIR := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))
BUILD ?= $(abspath $(MODEL_DIR)/../build/model)
RUMUR ?= rumur
CC ?= cc
CFLAGS := -O2 -mcx16
THREADS ?= 2
LIMIT ?= 300

.PHONY: model faults clean

model: $(BUILD)/messages.ok $(BUILD)/messages_cells.ok $(BUILD)/merge.ok $(BUILD)/merge_stuff.ok
	@echo "models: all checks pass"

faults: $(BUILD)/messages_tx_rule.bad $(BUILD)/messages_stale_icp.bad \
        $(BUILD)/merge_contiguous.bad $(BUILD)/merge_oldest_slot.bad \
        $(BUILD)/merge_free_skip.bad $(BUILD)/merge_table.bad
	@echo "models: every rule variant fails as expected"

# model variants as copies of the two models with one constant changed
$(BUILD)/messages.m: $(MODEL_DIR)/ima_messages.m
	mkdir -p $(BUILD)
	cp $< $@
$(BUILD)/messages_cells.m: $(MODEL_DIR)/ima_messages.m
	mkdir -p $(BUILD)
	sed -e 's/^  CELL_EVENT_COST : 2;/  CELL_EVENT_COST : 1;/' -e 's/^  LINK_EVENT_COST : 1;/  LINK_EVENT_COST : 2;/' $< > $@
$(BUILD)/messages_tx_rule.m: $(MODEL_DIR)/ima_messages.m
	mkdir -p $(BUILD)
	sed 's/TX_ACTIVE_NEEDS_OPERATIONAL : false/TX_ACTIVE_NEEDS_OPERATIONAL : true/' $< > $@
$(BUILD)/messages_stale_icp.m: $(MODEL_DIR)/ima_messages.m
	mkdir -p $(BUILD)
	sed 's/FAR_INFO_FROM_EVERY_ICP : false/FAR_INFO_FROM_EVERY_ICP : true/' $< > $@
$(BUILD)/merge.m: $(MODEL_DIR)/ima_merge.m
	mkdir -p $(BUILD)
	cp $< $@
$(BUILD)/merge_stuff.m: $(MODEL_DIR)/ima_merge.m
	mkdir -p $(BUILD)
	sed -e 's/^  ABORTS : 1;/  ABORTS : 0;/' -e 's/^  STUFFS : 0;/  STUFFS : 1;/' $< > $@
$(BUILD)/merge_contiguous.m: $(MODEL_DIR)/ima_merge.m
	mkdir -p $(BUILD)
	sed 's/DEPTH_SINCE_SYNC : true/DEPTH_SINCE_SYNC : false/' $< > $@
$(BUILD)/merge_oldest_slot.m: $(MODEL_DIR)/ima_merge.m
	mkdir -p $(BUILD)
	sed 's/OVERWRITTEN_AT : SLOTS - 1/OVERWRITTEN_AT : SLOTS/' $< > $@
$(BUILD)/merge_free_skip.m: $(MODEL_DIR)/ima_merge.m
	mkdir -p $(BUILD)
	sed 's/SKIP_NEEDS_LEAD : true/SKIP_NEEDS_LEAD : false/' $< > $@
$(BUILD)/merge_table.m: $(MODEL_DIR)/ima_merge.m
	mkdir -p $(BUILD)
	sed 's/^  TABLE : 2;/  TABLE : 1;/' $< > $@

$(BUILD)/%.c: $(BUILD)/%.m
	$(RUMUR) --threads $(THREADS) --output $@ $<

$(BUILD)/%.run: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

# a model passes only when the verifier exits 0 within the time limit
$(BUILD)/%.ok: $(BUILD)/%.run
	@rm -f $@
	@start=$$(date +%s); \
	timeout $(LIMIT) $< > $(BUILD)/$*.log 2>&1; status=$$?; \
	echo "$* exit $$status after $$(( $$(date +%s) - start )) s"; \
	grep -A2 "error trace for" $(BUILD)/$*.log | sed -n 3p; \
	grep -h "states, .* rules fired" $(BUILD)/$*.log; \
	test $$status -eq 0
	@touch $@

# a rule variant must be refused by the verifier, so a timeout does not count
$(BUILD)/%.bad: $(BUILD)/%.run
	@rm -f $@
	@start=$$(date +%s); \
	timeout $(LIMIT) $< > $(BUILD)/$*.log 2>&1; status=$$?; \
	echo "$* exit $$status after $$(( $$(date +%s) - start )) s"; \
	grep -A2 "error trace for\|violated" $(BUILD)/$*.log | head -3; \
	test $$status -eq 1
	@touch $@

clean:
	rm -rf $(BUILD)
