# PROTOCOL MODELS
MODEL_DIR := build/model
MODEL_NAMES := rwb_bin_messages rwb_read_pipeline
MODEL_THREADS := 2

# Planted faults, as model:BUG value, each of which must fail
MODEL_BUGS := rwb_bin_messages:1 rwb_bin_messages:2 rwb_bin_messages:3 rwb_bin_messages:4 \
	rwb_read_pipeline:1 rwb_read_pipeline:2

.PHONY: model model-bugs

model: $(foreach name,$(MODEL_NAMES),$(MODEL_DIR)/$(name).log)

$(MODEL_DIR)/%.c: models/%.m
	mkdir -p $(MODEL_DIR)
	rumur --threads $(MODEL_THREADS) --output $@ $<

$(MODEL_DIR)/%.run: $(MODEL_DIR)/%.c
	gcc -O2 -mcx16 -o $@ $< -lpthread

$(MODEL_DIR)/%.log: $(MODEL_DIR)/%.run
	/usr/bin/time -f '%e s' -o $(MODEL_DIR)/$*.time $< > $@ || (grep -A3 'error trace for' $@; exit 1)
	grep 'states,' $@ | tail -n 1
	cat $(MODEL_DIR)/$*.time

# The planted copy differs from the model only in its BUG constant.
model-bugs:
	mkdir -p $(MODEL_DIR)
	for entry in $(MODEL_BUGS); do \
	  name=$${entry%%:*}; bug=$${entry##*:}; copy=$(MODEL_DIR)/$${name}_bug$$bug; \
	  sed "s/^  BUG *: 0;/  BUG        : $$bug;/" models/$$name.m > $$copy.m; \
	  grep -q "^  BUG        : $$bug;" $$copy.m || exit 1; \
	  rumur --threads $(MODEL_THREADS) --output $$copy.c $$copy.m && \
	  gcc -O2 -mcx16 -o $$copy.run $$copy.c -lpthread || exit 1; \
	  if $$copy.run > $$copy.log; then echo "$$name BUG=$$bug was not caught"; exit 1; fi; \
	  echo "$$name BUG=$$bug: $$(grep -A2 'error trace for' $$copy.log | tail -n 1 | sed 's/^[[:space:]]*//')"; \
	done
