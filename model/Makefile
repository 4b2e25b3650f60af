# =============================================================================
# Makefile : model checks of the wakeup protocol
# =============================================================================

BUILD    := $(CURDIR)/../build/model
RUMUR    := rumur
CC       := cc
CFLAGS   := -O2 -mcx16
THREADS  := 4
SECONDS  := 300

MODELS   := messages $(if $(wildcard bank_pipeline.m),bank_pipeline)
VARIANTS := 1 2 3 4 5 6 7 8

# A state with no enabled rule is a deadlock. Each model ends its runs in a
# final rule that stays enabled.
RUMUR_FLAGS := --deadlock-detection stuck --threads $(THREADS)

.PHONY: model variants clean

# ---------------------------------------------------------------- full models
model:
	@mkdir -p $(BUILD)
	@for name in $(MODELS); do \
	  $(RUMUR) $(RUMUR_FLAGS) $$name.m -o $(BUILD)/$$name.c || exit 1; \
	  $(CC) $(CFLAGS) -o $(BUILD)/$$name $(BUILD)/$$name.c -lpthread || exit 1; \
	  timeout $(SECONDS) $(BUILD)/$$name > $(BUILD)/$$name.log 2>&1; status=$$?; \
	  grep -E "states, .* rules fired|No error found|error\(s\) found" $(BUILD)/$$name.log; \
	  if [ $$status -eq 124 ]; then echo "$$name: ran past $(SECONDS) s"; exit 1; fi; \
	  if [ $$status -ne 0 ]; then echo "$$name: FAILED, trace in $(BUILD)/$$name.log"; exit 1; fi; \
	  echo "$$name: passed"; \
	done

# ---------------------------------------------------------------- bad variants
# Each variant removes one rule of the design and must give a counterexample.
variants:
	@mkdir -p $(BUILD)
	@for v in $(VARIANTS); do \
	  name=messages_v$$v; \
	  sed "s/^  VARIANT  : 0;/  VARIANT  : $$v;/" messages.m > $(BUILD)/$$name.m; \
	  grep -q "^  VARIANT  : $$v;" $(BUILD)/$$name.m || { echo "$$name: not set"; exit 1; }; \
	  $(RUMUR) $(RUMUR_FLAGS) $(BUILD)/$$name.m -o $(BUILD)/$$name.c || exit 1; \
	  $(CC) $(CFLAGS) -o $(BUILD)/$$name $(BUILD)/$$name.c -lpthread || exit 1; \
	  timeout $(SECONDS) $(BUILD)/$$name > $(BUILD)/$$name.log 2>&1; status=$$?; \
	  found=$$(grep -A2 "error trace for the error" $(BUILD)/$$name.log | sed -n 3p | sed 's/^[[:space:]]*//'); \
	  if [ $$status -eq 0 ] || [ -z "$$found" ]; then echo "$$name: no counterexample"; exit 1; fi; \
	  echo "$$name: $$found"; \
	done

clean:
	rm -rf $(BUILD)
