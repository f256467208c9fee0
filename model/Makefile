BUILD ?= ../build/model
THREADS ?= 2
RUN_SECONDS ?= 300
RUMUR ?= rumur
MURPHI_CC ?= gcc

# The join model runs twice, with one and with two pending entries per bank. Both runs keep one
# reorder entry per lane, as two entries per lane ran past the time limit.
VARIANTS := join_entries1 join_entries2 axi_handshake pipeline

all: $(VARIANTS:%=$(BUILD)/%.log)

$(BUILD):
	mkdir -p $@

# MODEL SOURCES
$(BUILD)/join_entries1.m: ptr_join.m | $(BUILD)
	sed -e 's/^  ENTRIES: .*/  ENTRIES: 1;/' -e 's/^  REORDER: .*/  REORDER: 1;/' -e 's/^  LIST_MAX: .*/  LIST_MAX: 3;/' $< > $@

$(BUILD)/join_entries2.m: ptr_join.m | $(BUILD)
	sed -e 's/^  ENTRIES: .*/  ENTRIES: 2;/' -e 's/^  REORDER: .*/  REORDER: 1;/' -e 's/^  LIST_MAX: .*/  LIST_MAX: 4;/' $< > $@

$(BUILD)/axi_handshake.m: ptr_axi_handshake.m | $(BUILD)
	cp $< $@

$(BUILD)/pipeline.m: ptr_pipeline.m | $(BUILD)
	cp $< $@

# VERIFIERS
$(BUILD)/%.c: $(BUILD)/%.m
	$(RUMUR) --threads $(THREADS) --output $@ $<

$(BUILD)/%.bin: $(BUILD)/%.c
	$(MURPHI_CC) -O2 -mcx16 -o $@ $< -lpthread

# A run that is cut off by the time limit or reports an error fails.
$(BUILD)/%.log: $(BUILD)/%.bin
	timeout $(RUN_SECONDS) $< > $@.part 2>&1; status=$$?; \
	grep -E "No error found|error\(s\) found|states, " $@.part; \
	if [ $$status -ne 0 ] || ! grep -q "No error found" $@.part; then echo "FAIL $*"; exit 1; fi
	mv $@.part $@

# PYTHON MODEL AND CASE FILES
check:
	python3 -B ptr_model.py

cases: check
	python3 -B gen_cases.py

clean:
	rm -f $(BUILD)/*.m $(BUILD)/*.c $(BUILD)/*.bin $(BUILD)/*.log $(BUILD)/*.part

.PHONY: all check cases clean
.PRECIOUS: $(BUILD)/%.m $(BUILD)/%.c $(BUILD)/%.bin
