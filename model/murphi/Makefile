# Murphi checks of the credit, queue and reorder protocol

BUILD ?= ../../build/murphi
MODELS := credit_messages grant_pipeline

RUMUR ?= rumur
RUMURFLAGS := --threads 2 --deadlock-detection stuck --colour off
CC := cc
CFLAGS := -O2 -mcx16
LIMIT := 300

SOURCES := $(MODELS:%=$(BUILD)/%.c)
CHECKERS := $(MODELS:%=$(BUILD)/%)

.PHONY: all clean $(MODELS)
.DELETE_ON_ERROR:

all: $(MODELS)

$(BUILD):
	mkdir -p $@

$(SOURCES): $(BUILD)/%.c: %.m | $(BUILD)
	$(RUMUR) $(RUMURFLAGS) --output $@ $<

$(CHECKERS): $(BUILD)/%: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

# The checker exits with 0 only when every invariant, assertion, cover and
# liveness property holds. A time-out or a missing summary fails as well.
$(MODELS): %: $(BUILD)/%
	@echo "checking $@"
	@timeout $(LIMIT) $(BUILD)/$@ > $(BUILD)/$@.log 2>&1; status=$$?; \
	grep -e 'cover' -e 'states, ' -e 'No error found' -e 'error(s) found' $(BUILD)/$@.log; \
	if [ $$status -eq 124 ]; then \
	  echo "$@: stopped after $(LIMIT) s"; exit 1; \
	fi; \
	if [ $$status -ne 0 ] || ! grep -q 'No error found' $(BUILD)/$@.log; then \
	  echo "$@: failed, see $(BUILD)/$@.log"; exit 1; \
	fi

clean:
	rm -f $(SOURCES) $(CHECKERS) $(MODELS:%=$(BUILD)/%.log)
