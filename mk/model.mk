# Protocol models, checked with rumur outside CI

MODEL_DIR := $(BUILD)/model
MODELS := emt_messages emt_pipeline
MODEL_THREADS ?= 4
HELP_TARGETS += model

model: $(MODELS:%=$(MODEL_DIR)/%.pass)

$(MODEL_DIR)/%.c: model/murphi/%.m
	mkdir -p $(MODEL_DIR)
	rumur --threads $(MODEL_THREADS) --deadlock-detection stuck --output $@ $<

$(MODEL_DIR)/%.checker: $(MODEL_DIR)/%.c
	cc -O2 -mcx16 -pthread -o $@ $<

# A model that runs past five minutes fails, and so does a log without the
# checker's own pass line.
$(MODEL_DIR)/%.pass: $(MODEL_DIR)/%.checker
	rm -f $@
	timeout 300 $< > $(MODEL_DIR)/$*.log 2>&1 || { tail -n 60 $(MODEL_DIR)/$*.log; exit 1; }
	grep -q 'No error found' $(MODEL_DIR)/$*.log
	grep 'states, ' $(MODEL_DIR)/$*.log
	touch $@

.PRECIOUS: $(MODEL_DIR)/%.c $(MODEL_DIR)/%.checker
.PHONY: model
