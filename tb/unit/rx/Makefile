# Receive path and MDIO unit testbenches
REPO  := $(abspath ../../..)
BUILD ?= $(REPO)/build/unit/rx
RTL   ?= $(REPO)/rtl
SEED  ?= 1
HERE  := $(abspath .)

PACKAGE := $(RTL)/common/antwren_pkg.sv
COMMON  := $(PACKAGE) $(filter-out $(PACKAGE),$(sort $(wildcard $(RTL)/common/*.sv)))
PRIMS   := $(REPO)/sim/ecp5/ecp5_sim_pkg.sv $(filter-out %_pkg.sv,$(sort $(wildcard $(REPO)/sim/ecp5/*.sv)))
MAC     := $(RTL)/eth/mac_rx.sv $(RTL)/eth/rx_parse.sv
PORT    := $(RTL)/eth/rgmii_rx.sv $(MAC) $(filter-out $(MAC),$(sort $(wildcard $(RTL)/eth/rx_*.sv))) \
           $(RTL)/eth/eth_rx_port.sv
MODEL   := $(addprefix $(REPO)/refmodel/,arithmetic.cpp checkers.cpp segment.cpp receive.cpp link.cpp \
             flat_api.cpp) $(HERE)/rx_model.cpp

# testbenches drive from initial blocks on purpose
SIM := verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-INITIALDLY -Wno-ZERODLY \
       -I$(HERE) -y $(RTL)/common -y $(RTL)/core -y $(RTL)/eth -CFLAGS -I$(REPO)/refmodel -CFLAGS -std=c++17

TESTS := mac_parse port speed steer forward link_drops mdio

.PHONY: all test $(addprefix test-,$(TESTS)) faults clean
.SECONDARY:
all: test

$(BUILD)/mac_parse/tb: mac_parse_tb.sv rx_dpi.svh $(MODEL) $(MAC)
	@mkdir -p $(@D)
	$(SIM) --top-module mac_parse_tb -Mdir $(@D) -o tb mac_parse_tb.sv $(MAC) $(MODEL) \
	  > $(@D).log 2>&1 || (tail -30 $(@D).log; false)

$(BUILD)/port/tb: port_tb.sv rx_dpi.svh $(MODEL) $(COMMON) $(PORT)
	@mkdir -p $(@D)
	$(SIM) --top-module port_tb -Mdir $(@D) -o tb $(PRIMS) $(COMMON) $(PORT) port_tb.sv $(MODEL) \
	  > $(@D).log 2>&1 || (tail -30 $(@D).log; false)

$(BUILD)/speed/tb: speed_tb.sv $(COMMON) $(PORT)
	@mkdir -p $(@D)
	$(SIM) --top-module speed_tb -Mdir $(@D) -o tb $(PRIMS) $(COMMON) $(PORT) speed_tb.sv \
	  > $(@D).log 2>&1 || (tail -30 $(@D).log; false)

$(BUILD)/steer/tb: steer_tb.sv $(MODEL) $(COMMON) $(RTL)/core/rx_steer.sv
	@mkdir -p $(@D)
	$(SIM) --top-module steer_tb -Mdir $(@D) -o tb $(COMMON) $(RTL)/core/rx_steer.sv steer_tb.sv $(MODEL) \
	  > $(@D).log 2>&1 || (tail -30 $(@D).log; false)

$(BUILD)/forward/tb: forward_tb.sv $(MODEL) $(COMMON) $(RTL)/core/rx_forward.sv
	@mkdir -p $(@D)
	$(SIM) --top-module forward_tb -Mdir $(@D) -o tb $(COMMON) $(RTL)/core/rx_forward.sv forward_tb.sv $(MODEL) \
	  > $(@D).log 2>&1 || (tail -30 $(@D).log; false)

$(BUILD)/link_drops/tb: link_drops_tb.sv $(PACKAGE) $(RTL)/core/rx_link_drops.sv
	@mkdir -p $(@D)
	$(SIM) --top-module link_drops_tb -Mdir $(@D) -o tb $(PACKAGE) $(RTL)/core/rx_link_drops.sv link_drops_tb.sv \
	  > $(@D).log 2>&1 || (tail -30 $(@D).log; false)

$(BUILD)/mdio/tb: mdio_tb.sv $(COMMON) $(RTL)/core/mdio_master.sv
	@mkdir -p $(@D)
	$(SIM) --top-module mdio_tb -Mdir $(@D) -o tb $(COMMON) $(RTL)/core/mdio_master.sv mdio_tb.sv \
	  > $(@D).log 2>&1 || (tail -30 $(@D).log; false)

# A run passes only when it exits cleanly and its last count shows no failure.
define run
	@echo "$(1): $(2)"
	@timeout 300 $(BUILD)/$(1)/tb $(2) > $(BUILD)/$(1)/run.log 2>&1; status=$$?; \
	  grep -E "ERROR|FAIL|passed, " $(BUILD)/$(1)/run.log | head -20; \
	  test $$status -eq 0 && grep -E "^[0-9]+ passed, [0-9]+ failed" $(BUILD)/$(1)/run.log | tail -1 \
	  | grep -qE "^[1-9][0-9]* passed, 0 failed" \
	  || (echo "$(1) failed (exit $$status), log $(BUILD)/$(1)/run.log"; false)
endef

test: $(addprefix test-,$(TESTS))

test-mac_parse: $(BUILD)/mac_parse/tb
	$(call run,mac_parse,+seed=$(SEED))

test-port: $(BUILD)/port/tb
	$(call run,port,+seed=$(SEED))

test-speed: $(BUILD)/speed/tb
	$(call run,speed,+seed=$(SEED))

test-steer: $(BUILD)/steer/tb
	$(call run,steer,+seed=$(SEED) +vectors=$(REPO)/tests/cases/toeplitz.txt)

test-forward: $(BUILD)/forward/tb
	$(call run,forward,+seed=$(SEED))

test-link_drops: $(BUILD)/link_drops/tb
	$(call run,link_drops,+seed=$(SEED))

test-mdio: $(BUILD)/mdio/tb
	$(call run,mdio,+seed=$(SEED))

# each planted fault must make its testbench fail (outside CI, a few minutes)
faults:
	python3 plant_faults.py --build $(BUILD)/faults

clean:
	rm -rf $(BUILD)
