BUILD ?= ../build/model
THREADS ?= 4
TIMEOUT ?= 300
RUMUR ?= rumur
CC ?= cc
CFLAGS ?= -O2 -mcx16

MODELS := tag_list insert_lookup

# Both models are cut to a depth bound so that each run stays inside TIMEOUT.
tag_list_OPTIONS := --bound 12
insert_lookup_OPTIONS := --bound 6 --pack-state off
# The wrap without live records needs more than 12 steps; a bound of 16 reaches it.
tag_list.LIVE_RECORDS_OPTIONS := --bound 16

tag_list_VARIANTS := GENERATION_CHECK+LIVE_RECORDS TAG_HIGH_CHECK EARLY_CHAIN FLAG_ALIASED_LIST_FETCH SINGLE_READ_PER_ELEMENT LIVE_RECORDS
insert_lookup_VARIANTS := PORT_RULE FLOPS_WITH_READ_DATA

.PHONY: all tools variants deep clean FORCE

all: $(MODELS:%=$(BUILD)/%.pass)

tools:
	@command -v $(RUMUR) >/dev/null 2>&1 || { echo "model: $(RUMUR) not found, install the rumur package"; exit 1; }
	@command -v $(CC) >/dev/null 2>&1 || { echo "model: $(CC) not found"; exit 1; }
	@command -v timeout >/dev/null 2>&1 || { echo "model: timeout not found"; exit 1; }

# VERIFIERS
$(BUILD)/%.c: %.m Makefile | tools
	@mkdir -p $(BUILD)
	$(RUMUR) --threads $(THREADS) $($*_OPTIONS) --output $@ $<

$(BUILD)/%.bin: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

# A run passes only when the verifier exits 0 and reports no error. A time-out
# or a crash fails.
$(BUILD)/%.pass: $(BUILD)/%.bin FORCE
	@rm -f $@
	@start=$$(date +%s); \
	timeout $(TIMEOUT) $< > $(BUILD)/$*.log 2>&1; status=$$?; \
	end=$$(date +%s); \
	if [ $$status -eq 124 ]; then echo "model $*: FAIL, time-out after $(TIMEOUT) s"; exit 1; fi; \
	if [ $$status -ne 0 ] || ! grep -q "No error found" $(BUILD)/$*.log; then \
	  echo "model $*: FAIL, see $(BUILD)/$*.log"; grep -a -A2 "error trace for" $(BUILD)/$*.log; exit 1; fi; \
	echo "model $*: PASS, $$(grep -a 'states,' $(BUILD)/$*.log | sed 's/^[[:space:]]*//; s/,.*//'), $$((end - start)) s"
	@touch $@

# DEEP RUN
# The tag model at a bound of 16, deep enough for a late completion after its
# entry's generation has wrapped; about 1,000 s on 4 threads. A time-out fails.
DEEP_TIMEOUT ?= 1800

deep: | tools
	@mkdir -p $(BUILD)/deep
	$(RUMUR) --threads $(THREADS) --bound 16 --output $(BUILD)/deep/tag_list.c tag_list.m
	$(CC) $(CFLAGS) -o $(BUILD)/deep/tag_list.bin $(BUILD)/deep/tag_list.c -lpthread
	@timeout $(DEEP_TIMEOUT) $(BUILD)/deep/tag_list.bin > $(BUILD)/deep/tag_list.log 2>&1; status=$$?; \
	if [ $$status -ne 0 ] || ! grep -q "No error found" $(BUILD)/deep/tag_list.log; then \
	  echo "model tag_list at bound 16: FAIL (status $$status), see $(BUILD)/deep/tag_list.log"; exit 1; fi; \
	echo "model tag_list at bound 16: PASS, $$(grep -a 'states,' $(BUILD)/deep/tag_list.log | tail -1 | sed 's/^[[:space:]]*//; s/,.*//')"

# BROKEN VARIANTS
# Each variant sets one switch, or the switches joined by +, to false and must
# give a counterexample.
variants: $(foreach m,$(MODELS),$(foreach v,$($(m)_VARIANTS),$(BUILD)/variant/$(m).$(v).fail))

$(BUILD)/variant/%.fail: FORCE | tools
	@mkdir -p $(BUILD)/variant
	@model=$$(echo $* | cut -d. -f1); switch=$$(echo $* | cut -d. -f2); \
	base=$(BUILD)/variant/$*; \
	cp $$model.m $$base.m; \
	for one in $$(echo $$switch | tr '+' ' '); do \
	  sed -i "s/^  $$one: true;/  $$one: false;/" $$base.m; \
	  grep -q "^  $$one: false;" $$base.m || { echo "variant $*: switch $$one not found"; exit 1; }; \
	done; \
	options="$(or $($*_OPTIONS),$($(firstword $(subst ., ,$*))_OPTIONS))"; \
	$(RUMUR) --threads $(THREADS) $$options --output $$base.c $$base.m >/dev/null && \
	$(CC) $(CFLAGS) -o $$base.bin $$base.c -lpthread || exit 1; \
	timeout $(TIMEOUT) $$base.bin > $$base.log 2>&1; status=$$?; \
	if [ $$status -eq 1 ] && grep -q "error(s) found" $$base.log; then \
	  echo "variant $*: counterexample, $$(grep -a -A2 'error trace for' $$base.log | tail -1 | sed 's/^[[:space:]]*//')"; \
	  touch $@; \
	else echo "variant $*: FAIL, no counterexample (status $$status)"; exit 1; fi

FORCE:

.SECONDARY:

clean:
	rm -rf $(BUILD)
