# Hardware clock and receive stamp unit testbenches
REPO  := $(abspath ../../..)
BUILD ?= $(REPO)/build/unit/clock
RTL   ?= $(REPO)/rtl

PACKAGE := $(RTL)/common/antwren_pkg.sv
COMMON  := $(PACKAGE) $(filter-out $(PACKAGE),$(sort $(wildcard $(RTL)/common/*.sv)))

# testbenches drive from initial blocks on purpose
SIM := verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-INITIALDLY -Wno-ZERODLY

TESTS := clock stamp

.PHONY: all test
.SECONDARY:
all: test

$(BUILD)/clock/tb: clock_tb.sv $(COMMON) $(RTL)/top/hardware_clock.sv
	@mkdir -p $(@D)
	$(SIM) --top-module clock_tb -Mdir $(@D) -o tb $(COMMON) $(RTL)/top/hardware_clock.sv clock_tb.sv \
	  > $(@D).log 2>&1 || (tail -30 $(@D).log; false)

$(BUILD)/stamp/tb: stamp_tb.sv $(COMMON) $(RTL)/eth/rx_stamp.sv
	@mkdir -p $(@D)
	$(SIM) --top-module stamp_tb -Mdir $(@D) -o tb $(COMMON) $(RTL)/eth/rx_stamp.sv stamp_tb.sv \
	  > $(@D).log 2>&1 || (tail -30 $(@D).log; false)

# A run passes only when it exits cleanly, prints PASS and reports no error.
define run
	@timeout 600 $(BUILD)/$(1)/tb > $(BUILD)/$(1)/run.log 2>&1; status=$$?; \
	  grep -E "ERROR|FAIL|PASS|checked" $(BUILD)/$(1)/run.log | head -20; \
	  test $$status -eq 0 && grep -q "^PASS" $(BUILD)/$(1)/run.log \
	  && ! grep -q -E "^(ERROR|FAIL)|%Error" $(BUILD)/$(1)/run.log \
	  || (echo "$(1) failed (exit $$status), log $(BUILD)/$(1)/run.log"; false)
endef

test-clock: $(BUILD)/clock/tb
	$(call run,clock)

test: $(addprefix test-,$(TESTS))

test-stamp: $(BUILD)/stamp/tb
	$(call run,stamp)
