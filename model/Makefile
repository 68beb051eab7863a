# Murphi models of the link credit protocol and the two-clock buffer pointers

MODELS := credit pointers
BUILD ?= ../build/model
THREADS ?= 4
TIME_LIMIT ?= 300

RUMUR ?= rumur
CC ?= gcc
CFLAGS ?= -O2 -mcx16

.SUFFIXES:
.SECONDARY:
.PHONY: all clean $(MODELS)
all: $(MODELS)

$(MODELS): %: $(BUILD)/%.log

$(BUILD)/%.c: %.m | $(BUILD)
	$(RUMUR) --threads $(THREADS) --output $@ $<

$(BUILD)/%: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

# A model passes only when the verifier exits cleanly within the time limit
# and reports no error.
$(BUILD)/%.log: $(BUILD)/%
	timeout $(TIME_LIMIT) $< > $@ 2>&1 || { tail -n 40 $@; exit 1; }
	grep -q "No error found" $@
	grep -A 2 "State Space Explored" $@

$(BUILD):
	mkdir -p $@

clean:
	rm -rf $(BUILD)
