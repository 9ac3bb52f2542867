# Unit tests of the clock-crossing library and the Ethernet transmit path
REPO   := $(abspath ../../..)
BUILD  ?= $(REPO)/build/top/unit
RTL    ?= $(REPO)/rtl
CELLS  := /usr/local/share/yosys/ecp5/cells_bb.v

CDC    := $(RTL)/common/cdc_sync.sv $(RTL)/common/cdc_reset.sv
FIFO   := $(CDC) $(RTL)/common/async_fifo.sv
XING   := $(CDC) $(RTL)/common/cdc_handshake.sv $(RTL)/common/cdc_pulse.sv
PKG    := $(RTL)/common/antwren_pkg.sv
ETH    := $(CDC) $(RTL)/common/cdc_handshake.sv $(RTL)/common/async_fifo.sv $(RTL)/eth/tx_fifo.sv $(RTL)/eth/mac_tx.sv \
          $(RTL)/eth/rgmii_tx.sv $(RTL)/eth/eth_tx_port.sv
TOP    := $(RTL)/common/cdc_sync.sv $(RTL)/common/reset_sync.sv $(RTL)/top/lock_filter.sv \
          $(RTL)/top/clock_reset.sv

SIM    := verilator --binary --timing -Wno-ZERODLY -Wno-fatal
LINT   := verilator --lint-only -Wall lint.vlt -v $(CELLS)

.PHONY: all lint test test-async_fifo test-cdc test-eth_tx mutants

all: lint test

lint:
	$(LINT) $(FIFO) --top-module async_fifo
	$(LINT) $(XING) --top-module cdc_handshake
	$(LINT) $(XING) --top-module cdc_pulse
	$(LINT) $(RTL)/common/reset_sync.sv --top-module reset_sync
	$(LINT) $(PKG) $(ETH) --top-module eth_tx_port
	$(LINT) $(RTL)/eth/rgmii_rx.sv --top-module rgmii_rx
	$(LINT) $(TOP) --top-module clock_reset

$(BUILD)/async_fifo/tb: tb_async_fifo.sv $(FIFO)
	@mkdir -p $(@D)
	$(SIM) --top-module tb_async_fifo $^ -Mdir $(@D) -o tb >$(@D).log 2>&1 || (cat $(@D).log; false)

$(BUILD)/async_fifo_stage/tb: tb_async_fifo.sv $(FIFO)
	@mkdir -p $(@D)
	$(SIM) --top-module tb_async_fifo -GOUTPUT_STAGE=1 $^ -Mdir $(@D) -o tb >$(@D).log 2>&1 || (cat $(@D).log; false)

$(BUILD)/cdc/tb: tb_cdc.sv $(XING)
	@mkdir -p $(@D)
	$(SIM) --top-module tb_cdc $^ -Mdir $(@D) -o tb >$(@D).log 2>&1 || (cat $(@D).log; false)

$(BUILD)/cdc_registered_hold/tb: tb_cdc.sv $(XING)
	@mkdir -p $(@D)
	$(SIM) --top-module tb_cdc -GREGISTERED_HOLD=1 $^ -Mdir $(@D) -o tb >$(@D).log 2>&1 || (cat $(@D).log; false)

$(BUILD)/eth_tx/tb: $(PKG) tb_eth_tx.sv ecp5_oddrx1f.sv $(ETH)
	@mkdir -p $(@D)
	$(SIM) --top-module tb_eth_tx $^ -Mdir $(@D) -o tb >$(@D).log 2>&1 || (cat $(@D).log; false)

# each run must exit cleanly and print its PASS line
define run
	@echo "$(notdir $(patsubst %/,%,$(dir $(1)))) $(2)"
	@$(1) $(2) > $(1).out 2>&1; status=$$?; grep -h "^PASS\|^FAIL" $(1).out; \
	  test $$status -eq 0 && grep -q "^PASS" $(1).out || (tail -30 $(1).out; false)
endef

test: test-async_fifo test-cdc test-eth_tx

test-async_fifo: $(BUILD)/async_fifo/tb $(BUILD)/async_fifo_stage/tb
	$(call run,$<,)
	$(call run,$<,+wr_period=10300 +rd_period=6400 +seed=2)
	$(call run,$<,+wr_period=3300 +rd_period=13000 +seed=3)
	$(call run,$(word 2,$^),)
	$(call run,$(word 2,$^),+wr_period=10300 +rd_period=6400 +seed=2)
	$(call run,$(word 2,$^),+wr_period=3300 +rd_period=13000 +seed=3)

test-cdc: $(BUILD)/cdc/tb $(BUILD)/cdc_registered_hold/tb
	$(call run,$<,)
	$(call run,$<,+src_period=10671 +dst_period=3100 +seed=2)
	$(call run,$(word 2,$^),)
	$(call run,$(word 2,$^),+src_period=10671 +dst_period=3100 +seed=2)

test-eth_tx: $(BUILD)/eth_tx/tb
	$(call run,$<,)
	$(call run,$<,+core_period=6100 +seed=2)
	$(call run,$<,+core_period=15313 +eth_period=8003 +stall=0 +seed=3)

# every planted fault must make its test fail
mutants:
	python3 run_mutants.py --build $(BUILD)/mutants

# Place and route of the top level with stand-ins for the link and the core,
# so the transmit path, its pins and its clocks meet timing on their own.
# Not part of "all": it takes several minutes.
TIMING := $(BUILD)/timing
TIMING_RTL := $(RTL)/common/cdc_sync.sv $(RTL)/common/cdc_reset.sv $(RTL)/common/cdc_handshake.sv \
              $(RTL)/common/reset_sync.sv $(RTL)/eth/tx_fifo.sv $(RTL)/eth/mac_tx.sv \
              $(RTL)/eth/rgmii_tx.sv $(RTL)/eth/rgmii_rx.sv $(RTL)/eth/eth_tx_port.sv \
              $(RTL)/top/lock_filter.sv $(RTL)/top/clock_reset.sv $(RTL)/top/antwren_top.sv

.PHONY: timing
timing:
	@mkdir -p $(TIMING)
	TMPDIR=/tmp yosys -q -l $(TIMING)/synth.log -p "read_slang -v $(CELLS) --top antwren_top \
	  timing_stand_ins.sv $(TIMING_RTL); synth_ecp5 -top antwren_top -json $(TIMING)/top.json"
	nextpnr-ecp5 --85k --package CABGA381 --speed 8 --seed 1 --json $(TIMING)/top.json \
	  --lpf $(REPO)/constraints/antwren.lpf > $(TIMING)/pnr.log 2>&1 || (tail -20 $(TIMING)/pnr.log; false)
	@grep "Max frequency" $(TIMING)/pnr.log | tail -3
