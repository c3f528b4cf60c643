BUILD ?= ../../build/unit
ROOT := $(abspath ../..)
SOURCES := $(ROOT)/tests/unit/ctx_pipe_tb.sv $(ROOT)/rtl/port/ctx_pipe.v $(ROOT)/rtl/port/ctx_store.v \
           $(ROOT)/rtl/port/ctx_timer.v $(ROOT)/rtl/mem/rf_64x64.v $(ROOT)/models/fakeregfile_64x64.v
SEEDS := 1 2 3 4

.PHONY: all
all: $(BUILD)/ctx_pipe_tb
	cd $(ROOT) && for seed in $(SEEDS); do \
	  $(BUILD)/ctx_pipe_tb +seed=$$seed > $(BUILD)/ctx_pipe_$$seed.log 2>&1; \
	  grep -v '^- ' $(BUILD)/ctx_pipe_$$seed.log | tail -1 | grep -q '^BENCH PASS' || { tail -5 $(BUILD)/ctx_pipe_$$seed.log; echo "ctx_pipe unit test failed, seed $$seed"; exit 1; }; \
	done
	@echo "ctx_pipe unit test: $(words $(SEEDS)) passed, 0 failed"

$(BUILD)/ctx_pipe_tb: $(SOURCES)
	mkdir -p $(BUILD)
	verilator --binary --timing -Wno-fatal -j 4 --Mdir $(BUILD)/obj --top-module ctx_pipe_tb -o ctx_pipe_tb $(SOURCES) > $(BUILD)/build.log 2>&1 || { tail -20 $(BUILD)/build.log; exit 1; }
	cp $(BUILD)/obj/ctx_pipe_tb $@
