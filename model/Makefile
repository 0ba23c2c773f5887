BUILD ?= ../build/model
THREADS ?= 4
TIME_LIMIT ?= 300
RUMUR ?= rumur
CC ?= cc
CFLAGS ?= -O2 -mcx16
MODELS := link pipeline

.PHONY: all clean $(MODELS)
.PRECIOUS: $(BUILD)/%.c $(BUILD)/%

all: $(MODELS)

# a model fails on an error, a crash or the time limit
$(MODELS): %: $(BUILD)/%
	@echo "== $@"
	@timeout $(TIME_LIMIT) $(BUILD)/$@ > $(BUILD)/$@.log 2>&1; \
	status=$$?; \
	grep -E -A2 'error trace for|^Status:' $(BUILD)/$@.log | grep -E 'failed|error|deadlock|found'; \
	grep -E 'states, .* rules fired' $(BUILD)/$@.log | tail -1; \
	test $$status -eq 0 && grep -q 'No error found' $(BUILD)/$@.log

$(BUILD)/%.c: %.m
	mkdir -p $(BUILD)
	$(RUMUR) --quiet --threads $(THREADS) --deadlock-detection stuck --output $@ $<

$(BUILD)/%: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

clean:
	rm -rf $(BUILD)
