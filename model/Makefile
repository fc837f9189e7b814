# Protocol models

BUILD ?= ../build/model
THREADS ?= 2
TIME_LIMIT ?= 300
MODELS := messages pipeline

.PHONY: all clean $(MODELS)

all: $(MODELS)

# Generate, compile and run each model; an error, a time-out or a missing tool fails
$(MODELS): %: %.m
	@mkdir -p $(BUILD)
	@command -v rumur >/dev/null || { echo "rumur not found (apt-get install rumur)"; exit 1; }
	@echo "model $@: generating"
	rumur --threads $(THREADS) --deadlock-detection off --output $(BUILD)/$@.c $<
	@echo "model $@: compiling"
	cc -O2 -mcx16 -o $(BUILD)/$@ $(BUILD)/$@.c -lpthread
	@echo "model $@: checking, at most $(TIME_LIMIT) s"
	@start=$$(date +%s); \
	timeout $(TIME_LIMIT) $(BUILD)/$@ > $(BUILD)/$@.log 2>&1; status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	grep "rules fired in" $(BUILD)/$@.log | grep -v "explored in"; \
	if [ $$status -eq 124 ]; then echo "model $@: FAIL, ran past $(TIME_LIMIT) s"; exit 1; fi; \
	if [ $$status -ne 0 ] || ! grep -q "No error found" $(BUILD)/$@.log; then \
	  grep -m1 -A2 "error trace for\|violated" $(BUILD)/$@.log; \
	  echo "model $@: FAIL after $$seconds s, trace in $(BUILD)/$@.log"; exit 1; fi; \
	echo "model $@: PASS in $$seconds s"

clean:
	rm -f $(foreach m,$(MODELS),$(BUILD)/$(m) $(BUILD)/$(m).c $(BUILD)/$(m).log)
