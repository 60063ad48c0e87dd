# Protocol models

BUILD := ../build/model
RUMUR := rumur
RUMUR_FLAGS := --threads 4 --deadlock-detection stuck
CC := cc
CFLAGS := -O2 -mcx16
LIMIT := 300

MODELS := crt_messages crt_pipeline

# Planted faults and the specification as written, each expected to fail
BAD := crt_messages:PLANT_EARLY_RELEASE:true \
       crt_messages:CLEAR_READY_ON_PERMIT:false \
       crt_messages:LOST_WAITS_FOR_RELEASE:false \
       crt_messages:KEEP_FOR_WAITING_WRITES:true \
       crt_pipeline:PLANT_EARLY_RELEASE:true \
       crt_pipeline:CLEAR_READY_ON_PERMIT:false \
       crt_pipeline:DECISION_SEES_PERMIT:false

.PHONY: all bad clean
.SECONDARY:

all: $(MODELS:%=$(BUILD)/%.pass)

$(BUILD)/%.c: %.m | $(BUILD)
	$(RUMUR) $(RUMUR_FLAGS) --output $@ $<

$(BUILD)/%.bin: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

$(BUILD)/%.pass: $(BUILD)/%.bin
	@rm -f $@
	./check.sh pass $< $(LIMIT) $(BUILD)/$*.log
	@touch $@

bad: | $(BUILD)
	@for item in $(BAD); do \
	  model=$${item%%:*}; rest=$${item#*:}; key=$${rest%%:*}; value=$${rest#*:}; \
	  name=$(BUILD)/$$model.$$key; \
	  echo "planting $$key: $$value in $$model"; \
	  sed "s/^  $$key: [a-z]*;/  $$key: $$value;/" $$model.m > $$name.m || exit 1; \
	  cmp -s $$model.m $$name.m && { echo "FAIL: $$key not found in $$model.m"; exit 1; }; \
	  $(RUMUR) $(RUMUR_FLAGS) --output $$name.c $$name.m || exit 1; \
	  $(CC) $(CFLAGS) -o $$name.bin $$name.c -lpthread || exit 1; \
	  ./check.sh fail $$name.bin $(LIMIT) $$name.log || exit 1; \
	done

$(BUILD):
	mkdir -p $@

clean:
	rm -rf $(BUILD)
