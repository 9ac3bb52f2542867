# antwren-tso build and check targets
BUILD_DIR ?= $(abspath build)
export BUILD_DIR
CACHED := python3 scripts/cached.py
SEED ?= 1
SEEDS ?= 1 2 3 4
VARIANTS := A B
RTL_INPUTS := rtl flow constraints
# BUILD_ID, generated from the commit, so a new commit redoes every stage that compiles the RTL
BUILD_ID_FILE := $(BUILD_DIR)/build_id/antwren_build_pkg.sv
GEN_BUILD_ID := python3 scripts/gen_build_id.py $(BUILD_ID_FILE) > /dev/null

.PHONY: ooc tb-full-stamps tb-power-up rates-stamps release-simulation release-implementation routed-checks bitstream-digests ci lint constraints crossing-cases refmodel unit-tests tb-short tb-random-init synth pack mutants model units pnr release \
        tb-full coverage netlist-smoke four-state rates seeds crossings io-check bitstreams shell shell-cases pnr-cases

# Every CI stage runs side by side, the longest first. The reference model
# goes ahead of them, because the testbench runs build its library in the
# same folder. With -k a failing stage does not keep the others from running.
ci:
	$(MAKE) refmodel
	$(MAKE) -k -j12 --output-sync=target mutants tb-short tb-random-init unit-tests synth-A synth-B pack-A pack-B \
	  lint constraints crossing-cases shell-cases pnr-cases

# lint
lint:
	scripts/lint.sh A
	scripts/lint.sh B
	python3 scripts/check_docs.py

# pins, banks, I/O standards, clock frequencies and the I/O timing budgets
constraints:
	python3 scripts/check_constraints.py
	python3 scripts/check_io_budgets.py

# the crossing check on its own small designs
crossing-cases:
	tests/cases/crossings/run.sh

# reference model
refmodel:
	$(MAKE) -C refmodel test BUILD_DIR=$(BUILD_DIR)/refmodel

# unit testbenches of every block
unit-tests:
	scripts/run_unit_tests.sh

# top-level testbench, short set
tb-short:
	scripts/run_tb.sh --variant A --set short & a=$$!; \
	scripts/run_tb.sh --variant B --set short; b=$$?; \
	wait $$a; a=$$?; test $$a -eq 0 -a $$b -eq 0

# short set of variant B again with random initial values and a new seed
# each run, so that a dependence on zero power-up values fails
tb-random-init:
	scripts/run_tb.sh --variant B --set short --random-init

# synthesis and pack
# Pattern targets are not declared phony, because make skips implicit rules
# for phony targets. scripts/cached.py decides whether a stage runs.
synth: $(addprefix synth-,$(VARIANTS))
synth-%:
	$(GEN_BUILD_ID)
	$(CACHED) --stage synth-$* --inputs $(RTL_INPUTS) $(BUILD_ID_FILE) -- flow/synth.sh $*

pack: $(addprefix pack-,$(VARIANTS))
pack-%: synth-%
	$(CACHED) --stage pack-$* --inputs $(BUILD_DIR)/synth-$*/antwren_$*.json constraints flow -- \
	  flow/pack.sh $* $(BUILD_DIR)/synth-$*

# planted faults
# The copies that the faults are planted in have no git history, so they take
# BUILD_ID from the environment.
mutants:
	ANTWREN_BUILD_ID=$$(python3 scripts/gen_build_id.py --print) && export ANTWREN_BUILD_ID && \
	python3 scripts/mutants.py run

# protocol models, outside CI
model:
	command -v rumur >/dev/null || (apt-get update && apt-get install -y rumur)
	scripts/run_models.sh

# LUTs and EBRs per unit, from a synthesis that keeps the hierarchy
units: $(addprefix units-,$(VARIANTS))
units-%:
	$(GEN_BUILD_ID)
	$(CACHED) --stage units-$* --inputs $(RTL_INPUTS) $(BUILD_ID_FILE) scripts/unit_table.py -- flow/unit_stat.sh $*

# place and route on the committed seed
pnr: $(addprefix pnr-,$(VARIANTS)) units
pnr-%: synth-%
	$(CACHED) --stage pnr-$*-seed$(SEED) --inputs $(BUILD_DIR)/synth-$*/antwren_$*.json constraints flow scripts/timing_summary.py scripts/hold_check.py -- \
	  flow/pnr.sh $* $(SEED) $(BUILD_DIR)/synth-$*

# release: every full-size check from a clean checkout
# The simulations and the implementation run side by side. Everything that
# reads the synthesized netlists is in the second lane, after seeds, so that
# no two makes build one stage at once.
# Two plain makes, not one with -j2, whose shared job slots held the seeds'
# own -j8 back behind a single place and route.
release:
	$(MAKE) lint refmodel
	$(MAKE) -k release-simulation & simulation=$$!; \
	$(MAKE) -k release-implementation; implementation=$$?; \
	wait $$simulation; simulation=$$?; \
	test $$simulation -eq 0 -a $$implementation -eq 0

release-simulation:
	$(MAKE) -k tb-full tb-full-stamps tb-power-up coverage rates rates-stamps

# The checks of the routed designs read whatever the seeds left, so a seed
# that misses a clock does not keep them from running, and they fail on a
# missing design.
release-implementation:
	$(MAKE) seeds; seeds=$$?; \
	$(MAKE) -k units routed-checks io-check bitstream-digests netlist-smoke four-state ooc; rest=$$?; \
	test $$seeds -eq 0 -a $$rest -eq 0

routed-checks:
	SEEDS="$(SEEDS)" scripts/release_check.sh crossings; crossings=$$?; \
	SEEDS="$(SEEDS)" scripts/release_check.sh shell; shell=$$?; \
	test $$crossings -eq 0 -a $$shell -eq 0

bitstream-digests:
	sha256sum $(foreach v,$(VARIANTS),$(BUILD_DIR)/pnr-$(v)-seed$(SEED)/antwren_$(v).bit)

# the link and the hardware clock alone, out of context, on four seeds
ooc:
	BUILD_DIR=$(BUILD_DIR) tb/unit/link/timing.sh 1 2 3 4; link=$$?; \
	BUILD_DIR=$(BUILD_DIR)/unit/clock tb/unit/clock/timing.sh 1 2 3 4; clock=$$?; \
	test $$link -eq 0 -a $$clock -eq 0

tb-full:
	scripts/run_tb.sh --variant A --set full & a=$$!; \
	scripts/run_tb.sh --variant B --set full; b=$$?; \
	wait $$a; a=$$?; test $$a -eq 0 -a $$b -eq 0

# the power-up tests with random initial values on a fixed list of seeds
tb-power-up:
	scripts/run_tb.sh --variant both --set power_up

# the full set again with receive stamps on and one send in four stamped
tb-full-stamps:
	scripts/run_tb.sh --variant A --set full --stamps on & a=$$!; \
	scripts/run_tb.sh --variant B --set full --stamps on; b=$$?; \
	wait $$a; a=$$?; test $$a -eq 0 -a $$b -eq 0

seeds: synth
	$(MAKE) -k -j8 $(foreach v,$(VARIANTS),$(foreach s,$(SEEDS),pnr-seed-$(v)-$(s))); \
	python3 scripts/seed_summary.py $(BUILD_DIR) $(SEEDS)

pnr-seed-%:
	$(MAKE) pnr-$(word 1,$(subst -, ,$*)) SEED=$(word 2,$(subst -, ,$*))

crossings: pnr
	SEEDS=$(SEED) scripts/release_check.sh $@

# I/O, edge clock and PLL settings alike in both images and in release 1.0's,
# and the pins' IOLOGIC registers
shell: pnr
	SEEDS=$(SEED) scripts/release_check.sh $@

shell-cases:
	tests/cases/shell/run.sh

# the place-and-route wrapper's legaliser watchdog
pnr-cases:
	tests/cases/pnr/run.sh

coverage rates rates-stamps io-check:
	scripts/release_check.sh $@

netlist-smoke: synth-A synth-B
	scripts/release_check.sh $@

four-state: synth-A synth-B
	scripts/release_check.sh $@

bitstreams: seeds
	$(MAKE) bitstream-digests
