MURPHI_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
MODEL_BUILD ?= $(abspath $(MURPHI_DIR)/../../build/model)
RUMUR ?= rumur
CC ?= cc
THREADS ?= 4
TIME_LIMIT ?= 300

RUMUR_FLAGS := --threads $(THREADS) --colour off
CFLAGS_MODEL := -O2 -mcx16

# deadlock is checked by the liveness property in the pipeline model
DEADLOCK_bank_messages := stuck
DEADLOCK_bank_pipeline := off

# planted bugs: model, bug number and the error that each one must raise
PLANTED := \
  bank_messages:1:command_while_the_bank_is_not_ready \
  bank_pipeline:1:entry_written_differs_from_in-order_result \
  bank_pipeline:2:eviction_queue_overrun \
  bank_pipeline:3:eviction_made_or_missed \
  bank_pipeline:4:entry_written_differs_from_in-order_result \
  bank_pipeline:5:every_run_can_drain_after_its_final_flush \
  bank_pipeline:6:evicted_entry_differs_from_in-order_result

.PHONY: model model-check model-planted clean-model

model: model-check model-planted

model-check: $(MODEL_BUILD)/bank_messages.log $(MODEL_BUILD)/bank_pipeline.log

$(MODEL_BUILD)/%.log: $(MURPHI_DIR)/%.m
	mkdir -p $(MODEL_BUILD)
	$(RUMUR) $(RUMUR_FLAGS) --deadlock-detection $(DEADLOCK_$*) --output $(MODEL_BUILD)/$*.c $<
	$(CC) $(CFLAGS_MODEL) -o $(MODEL_BUILD)/$* $(MODEL_BUILD)/$*.c -lpthread
	timeout $(TIME_LIMIT) $(MODEL_BUILD)/$* > $@.tmp 2>&1 || { cat $@.tmp; exit 1; }
	grep -q "No error found" $@.tmp
	grep -E "^\s+[0-9]+ states, " $@.tmp
	mv $@.tmp $@

# each planted bug must be found, with its own message, or the check itself is broken
model-planted:
	mkdir -p $(MODEL_BUILD)/planted
	@set -e; for item in $(PLANTED); do \
	  name=$${item%%:*}; rest=$${item#*:}; bug=$${rest%%:*}; message=$$(echo $${rest#*:} | tr _ ' '); \
	  variant=$(MODEL_BUILD)/planted/$${name}_bug$$bug; \
	  sed "s/PLANTED_BUG: 0;/PLANTED_BUG: $$bug;/" $(MURPHI_DIR)/$$name.m > $$variant.m; \
	  grep -q "PLANTED_BUG: $$bug;" $$variant.m; \
	  if [ $$name = bank_messages ]; then deadlock=stuck; else deadlock=off; fi; \
	  $(RUMUR) --threads 1 --colour off --deadlock-detection $$deadlock --output $$variant.c $$variant.m; \
	  $(CC) $(CFLAGS_MODEL) -o $$variant $$variant.c -lpthread; \
	  status=0; timeout $(TIME_LIMIT) $$variant > $$variant.log 2>&1 || status=$$?; \
	  if [ $$status -ne 1 ] || ! grep -q "$$message" $$variant.log; then \
	    echo "planted bug $$bug in $$name was not found (exit $$status)"; exit 1; \
	  fi; \
	  echo "planted bug $$bug in $$name found: $$message"; \
	done

clean-model:
	rm -rf $(MODEL_BUILD)
