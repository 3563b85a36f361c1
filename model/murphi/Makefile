# -----------------------------------------------------------------------------
# Makefile    Build and run the Murphi ordering models
# -----------------------------------------------------------------------------

RUMUR   ?= rumur
CC      ?= cc
BUILD   ?= ../../build/murphi
THREADS := 2
LIMIT   := 300

RUMUR_FLAGS := --threads $(THREADS) --deadlock-detection off --pack-state off
CFLAGS      := -std=gnu11 -O2 -mcx16
MODELS      := messages sequencer pair_path

.PHONY: all clean $(MODELS)

all: $(MODELS)

$(BUILD):
	mkdir -p $@

$(BUILD)/%.c: %.m | $(BUILD)
	$(RUMUR) $(RUMUR_FLAGS) --output $@ $<

$(BUILD)/%: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

# The checker exits non-zero on a failed invariant, assertion, liveness or
# cover property. timeout turns a run past the limit into a failure too.
$(MODELS): %: $(BUILD)/%
	timeout $(LIMIT) $(BUILD)/$@ > $(BUILD)/$@.log 2>&1 || \
	  { tail -n 40 $(BUILD)/$@.log; echo "$@: FAILED (see $(BUILD)/$@.log)"; exit 1; }
	grep -q "No error found" $(BUILD)/$@.log
	grep -E "states, .* rules fired" $(BUILD)/$@.log | sed 's/^[[:space:]]*/$@: /'

clean:
	rm -f $(addprefix $(BUILD)/,$(MODELS) $(addsuffix .c,$(MODELS)) $(addsuffix .log,$(MODELS)))
