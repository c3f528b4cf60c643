BUILD ?= ../build/proto
THREADS ?= 4
LIMIT ?= 300
MODELS := flow pipe
SOURCE := $(CURDIR)

.PHONY: all counterexamples clean $(addprefix run-,$(MODELS))

all: $(addprefix run-,$(MODELS))

$(BUILD):
	mkdir -p $@

$(BUILD)/%.c: %.m | $(BUILD)
	rumur --threads $(THREADS) --pack-state off --set-capacity 268435456 --output $@ $(SOURCE)/$<

$(BUILD)/%: $(BUILD)/%.c
	gcc -O2 -mcx16 -o $@ $< -lpthread

# a run passes only when it finishes within the limit and reports no error
$(addprefix run-,$(MODELS)): run-%: $(BUILD)/%
	timeout $(LIMIT) $< > $(BUILD)/$*.log 2>&1 || { tail -n 40 $(BUILD)/$*.log; exit 1; }
	grep -q "No error found" $(BUILD)/$*.log
	grep "rules fired in" $(BUILD)/$*.log | tail -n 1

# the rules as written and the plan's bypass correction must each fail
$(BUILD)/flow_as_written.m: flow.m | $(BUILD)
	sed 's/^  IN_ORDER_RETURN : true;/  IN_ORDER_RETURN : false;/' $< > $@
	grep -q "IN_ORDER_RETURN : false;" $@

$(BUILD)/pipe_released_length.m: pipe.m | $(BUILD)
	sed 's/^  CARRY_RELEASED_LENGTH : false;/  CARRY_RELEASED_LENGTH : true;/' $< > $@
	grep -q "CARRY_RELEASED_LENGTH : true;" $@

$(BUILD)/%.c: $(BUILD)/%.m
	rumur --threads 1 --pack-state off --output $@ $<

counterexamples: $(BUILD)/flow_as_written $(BUILD)/pipe_released_length
	! timeout $(LIMIT) $(BUILD)/flow_as_written > $(BUILD)/flow_as_written.log 2>&1
	grep -q "late fills reach the host's next byte" $(BUILD)/flow_as_written.log
	! timeout $(LIMIT) $(BUILD)/pipe_released_length > $(BUILD)/pipe_released_length.log 2>&1
	grep -q "E3 works on offsets from a stale base" $(BUILD)/pipe_released_length.log

clean:
	rm -f $(addprefix $(BUILD)/,$(MODELS) $(addsuffix .c,$(MODELS)) $(addsuffix .log,$(MODELS)))
	rm -f $(BUILD)/flow_as_written* $(BUILD)/pipe_released_length*
