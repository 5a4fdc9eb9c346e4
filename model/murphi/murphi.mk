# Murphi models, checked with rumur by `make model` (not part of CI)

MURPHI_DIR := model/murphi
MURPHI_BUILD ?= build/murphi
MURPHI_MODELS := cmd_lock bank_pipe
MURPHI_THREADS ?= 4
MURPHI_CFLAGS := -std=gnu11 -O2 -mcx16
MURPHI_TIME_LIMIT ?= 300

MURPHI_VERIFIERS := $(addprefix $(MURPHI_BUILD)/,$(MURPHI_MODELS))
MURPHI_LOGS := $(addsuffix .log,$(MURPHI_VERIFIERS))

.PHONY: model
model: $(MURPHI_LOGS)

$(MURPHI_VERIFIERS): $(MURPHI_BUILD)/%: $(MURPHI_DIR)/%.m
	mkdir -p $(@D)
	command -v rumur > /dev/null || { apt-get update -q && apt-get install -y -q rumur; }
	rumur --threads $(MURPHI_THREADS) --output $@.c $<
	$(CC) $(MURPHI_CFLAGS) -o $@ $@.c -lpthread

# A model that needs more than five minutes is too large and fails here.
$(MURPHI_LOGS): %.log: %
	timeout $(MURPHI_TIME_LIMIT) $< > $@.part 2>&1 || { tail -n 40 $@.part; exit 1; }
	grep -q "No error found" $@.part
	mv $@.part $@
	@grep "states," $@
