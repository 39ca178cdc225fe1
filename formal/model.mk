# Gather protocol models

FORMAL_BUILD := build/formal
FORMAL_BASE := gather_messages gather_pipeline
FORMAL_DEEP := $(addsuffix _depth3,$(FORMAL_BASE))
FORMAL_RUNS := $(FORMAL_BASE) $(FORMAL_DEEP)
FORMAL_TIME_LIMIT := 300
RUMUR_THREADS := 4

.PHONY: model model-faults

$(FORMAL_BUILD):
	mkdir -p $@

# Derive the depth 3 models
# At DEPTH 2 an older entry can only be blocked by a third one, so issue never
# overtakes. Each bank holds one word at DEPTH 3 to stay inside the time limit.
$(FORMAL_DEEP:%=$(FORMAL_BUILD)/%.m): $(FORMAL_BUILD)/%_depth3.m: formal/%.m | $(FORMAL_BUILD)
	sed -e 's/^  DEPTH: 2;/  DEPTH: 3;/' -e 's/^  ADDRESSES: 2;/  ADDRESSES: 1;/' $< > $@
	grep -q '^  DEPTH: 3;' $@
	grep -q '^  ADDRESSES: 1;' $@

# Generate each verifier
$(FORMAL_BASE:%=$(FORMAL_BUILD)/%.c): $(FORMAL_BUILD)/%.c: formal/%.m | $(FORMAL_BUILD)
	@command -v rumur > /dev/null || { echo "model: rumur not found, install it with apt-get install -y rumur"; exit 1; }
	rumur --quiet --threads $(RUMUR_THREADS) --output $@ $<

$(FORMAL_DEEP:%=$(FORMAL_BUILD)/%.c): $(FORMAL_BUILD)/%.c: $(FORMAL_BUILD)/%.m
	rumur --quiet --threads $(RUMUR_THREADS) --output $@ $<

# Compile each verifier
$(FORMAL_RUNS:%=$(FORMAL_BUILD)/%): $(FORMAL_BUILD)/%: $(FORMAL_BUILD)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

# Run each verifier within the time limit
model: $(FORMAL_RUNS:%=$(FORMAL_BUILD)/%)
	@for name in $(FORMAL_RUNS); do \
	  echo "model: checking $$name"; \
	  start=$$(date +%s); \
	  timeout $(FORMAL_TIME_LIMIT) $(FORMAL_BUILD)/$$name --colour off > $(FORMAL_BUILD)/$$name.log 2>&1; \
	  status=$$?; \
	  if [ $$status -eq 124 ]; then echo "model: $$name ran past $(FORMAL_TIME_LIMIT) s"; exit 1; fi; \
	  if [ $$status -ne 0 ]; then sed -n '/error trace/,$$p' $(FORMAL_BUILD)/$$name.log | head -80; echo "model: $$name FAILED"; exit 1; fi; \
	  grep -E 'cover .* hit|states,' $(FORMAL_BUILD)/$$name.log; \
	  echo "model: $$name passed in $$(( $$(date +%s) - start )) s"; \
	done

# Check that every broken variant fails on its own property
model-faults: | $(FORMAL_BUILD)
	sh formal/check_faults.sh $(FORMAL_BUILD)/faults $(FORMAL_TIME_LIMIT)
