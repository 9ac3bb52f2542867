# Transmit gather with the header builder and port reader: unit test, lint,
# out-of-context timing and planted faults

REPO  := $(abspath ../../..)
BUILD ?= $(REPO)/build/unit/gather
SEED  ?= 1
SHARED := ../builder

PACKAGE := $(REPO)/rtl/common/antwren_pkg.sv
UNITS   := $(REPO)/rtl/core/header_builder.sv $(REPO)/rtl/core/port_reader.sv \
           $(REPO)/rtl/core/gather.sv $(REPO)/rtl/core/stamp_return.sv
TB      := $(SHARED)/cell_store_model.sv gather_tb.sv $(SHARED)/segment_model.cpp
MODEL   := $(addprefix $(REPO)/refmodel/,arithmetic.cpp checkers.cpp segment.cpp \
             receive.cpp link.cpp flat_api.cpp)
# testbenches drive from initial blocks on purpose
SIM     := --binary --timing -j 0 -Wno-fatal -Wno-lint -Wno-style -Wno-INITIALDLY -I$(SHARED) \
           $(SHARED)/package.vlt -CFLAGS -I$(REPO)/refmodel

.PHONY: all test lint synth mutants clean
.SECONDARY:
all: lint test

test: $(BUILD)/a/Vgather_tb $(BUILD)/b/Vgather_tb
	timeout 900 $(BUILD)/a/Vgather_tb +verilator+seed+$(SEED) > $(BUILD)/a/run.log 2>&1; \
	  status=$$?; cat $(BUILD)/a/run.log; test $$status -eq 0 && grep -q '^PASS' $(BUILD)/a/run.log
	timeout 900 $(BUILD)/b/Vgather_tb +verilator+seed+$(SEED) > $(BUILD)/b/run.log 2>&1; \
	  status=$$?; cat $(BUILD)/b/run.log; test $$status -eq 0 && grep -q '^PASS' $(BUILD)/b/run.log

$(BUILD)/a/Vgather_tb: $(PACKAGE) $(UNITS) $(TB) $(MODEL) $(SHARED)/send_library.svh
	mkdir -p $(dir $@)
	verilator $(SIM) -GVARIANT_B=0 --top-module gather_tb -Mdir $(BUILD)/a -o Vgather_tb $(PACKAGE) $(UNITS) $(TB) $(MODEL)

$(BUILD)/b/Vgather_tb: $(PACKAGE) $(UNITS) $(TB) $(MODEL) $(SHARED)/send_library.svh
	mkdir -p $(dir $@)
	verilator $(SIM) -GVARIANT_B=1 --top-module gather_tb -Mdir $(BUILD)/b -o Vgather_tb $(PACKAGE) $(UNITS) $(TB) $(MODEL)

lint:
	verilator --lint-only -Wall $(SHARED)/package.vlt --top-module gather $(PACKAGE) $(REPO)/rtl/core/gather.sv
	verilator --lint-only -Wall $(SHARED)/package.vlt --top-module port_reader $(PACKAGE) $(REPO)/rtl/core/port_reader.sv
	verilator --lint-only -Wall $(SHARED)/package.vlt --top-module stamp_return $(PACKAGE) $(REPO)/rtl/core/stamp_return.sv

# timing alone at 125 MHz, a third above core_clk
synth: $(BUILD)/gather.pnr.log $(BUILD)/port_reader.pnr.log

$(BUILD)/%.json: $(PACKAGE) $(REPO)/rtl/core/%.sv
	mkdir -p $(BUILD)
	TMPDIR=/tmp yosys -q -l $(BUILD)/$*.yosys.log -p "read_slang $^ --top $*" \
	  -p "synth_ecp5 -nowidelut -top $* -json $@" -p "tee -o $(BUILD)/$*.stat stat"

$(BUILD)/%.pnr.log: $(BUILD)/%.json
	nextpnr-ecp5 --85k --package CABGA381 --out-of-context --freq 125 --seed 1 \
	  --json $< --report $(BUILD)/$*.report.json > $@.tmp 2>&1 || (tail -40 $@.tmp; false)
	mv $@.tmp $@
	grep -E 'Max frequency|TRELLIS_COMB:|TRELLIS_FF:|TRELLIS_RAMW:|DP16KD:' $@

# Each fault is planted in a copy of the units and must make variant B fail.
mutants:
	./plant_faults.py $(BUILD)/mutants

clean:
	rm -rf $(BUILD)
