# Host link unit tests, lint, out-of-context timing and planted faults
REPO  := $(abspath ../../..)
RTL   := $(REPO)/rtl
CELLS := $(shell yosys-config --datdir)/ecp5/cells_bb.v
LINT  := verilator --lint-only -Wall --timescale 1ns/1ps lint.vlt

COMMON := $(RTL)/common/cdc_sync.sv $(RTL)/common/cdc_pulse.sv $(RTL)/common/cdc_handshake.sv \
          $(RTL)/common/cdc_reset.sv $(RTL)/common/async_fifo.sv $(RTL)/common/reset_sync.sv

.PHONY: all lint test timing mutants

all: lint test

# The I/O cells are checked against Yosys's black boxes and the block RAM
# against the project's model.
lint:
	$(LINT) --top-module host_link -v $(CELLS) -v $(REPO)/sim/ecp5/DP16KD.sv $(RTL)/link/*.sv $(COMMON)

test:
	./run.sh

timing:
	./timing.sh

mutants:
	./mutants.sh
