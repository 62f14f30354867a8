# Transmit compensation image

SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
.DEFAULT_GOAL := help

TOP := txcomp_top
BUILD := build
RTL = $(sort $(wildcard rtl/*.sv))
PRIMS = $(sort $(wildcard tb/prims/*.v tb/prims/*.sv))
LPF := constraints/txcomp_pins.lpf constraints/txcomp_clocks.lpf
CLOCKS := flow/clocks.tsv
NETLIST := $(BUILD)/synth/txcomp.json
SEED ?= 1
SEEDS := 1 2 3 4

# synthesis options
# synth_ecp5 already maps with ABC9, so -abc9 gives the same netlist.
# -nowidelut saved 18 percent of the LUTs on a complex multiply and adder
# datapath but lost about 3 percent of Fmax, so wide LUTs stay on while
# timing rather than area is the limit.
SYNTH_FLAGS :=

# place-and-route options
LPF_FLAGS := $(foreach file,$(LPF),--lpf $(file))
# flow/pnr.sh reads PNR_REGIONS itself (flow/regions.py turns the branch regions on)
PNR_REGIONS ?=

# testbench and model hooks
ifneq ($(wildcard tb/ci_tests.mk),)
include tb/ci_tests.mk
endif
ifneq ($(wildcard model/murphi/murphi.mk),)
include model/murphi/murphi.mk
endif

.PHONY: help lint synth pack pnr pnr-seeds pnr-checks feed-checks ooc png ci full model clean \
	check-lint check-unit check-top check-synth check-pack check-pins mutate

help:
	@echo "targets: lint synth pack pnr SEED=n pnr-seeds pnr-checks feed-checks ooc UNIT=m FREQ=f png ci full model clean"

lint:
	flow/stage.sh $(BUILD)/lint/lint.stamp "" $(RTL) $(PRIMS) flow/lint.sh flow/lint_waivers.vlt scripts/check_start.py \
		-- flow/lint.sh $(BUILD)/lint

synth:
	flow/stage.sh $(BUILD)/synth/txcomp.stamp "$(SYNTH_FLAGS)" $(RTL) flow/synth.sh \
		-- flow/synth.sh $(TOP) $(NETLIST) $(SYNTH_FLAGS)
	python3 scripts/synth_report.py --json $(NETLIST) --log $(BUILD)/synth/synth.log --top $(TOP) \
		| tee $(BUILD)/synth/utilization.txt
	python3 scripts/check_feed.py --json $(NETLIST) --top $(TOP) | tee $(BUILD)/synth/feed.txt

pack: synth
	flow/stage.sh $(BUILD)/pack/pack.stamp "$(LPF_FLAGS)" $(NETLIST) $(LPF) flow/pack.sh \
		-- flow/pack.sh $(NETLIST) $(BUILD)/pack $(LPF_FLAGS)
	python3 scripts/pnr_report.py --constraints-only --log $(BUILD)/pack/pack.log --clocks $(CLOCKS)

# NOSYNTH is set by pnr-seeds, which synthesizes once before the parallel runs
pnr: $(if $(NOSYNTH),,synth)
	status=0; \
	flow/stage.sh $(BUILD)/pnr/seed$(SEED)/pnr.stamp "$(SEED) $(LPF_FLAGS) regions=$(PNR_REGIONS)" \
		$(NETLIST) $(LPF) flow/pnr.sh flow/regions.py scripts/timing_post_route.py \
		-- flow/pnr.sh $(NETLIST) $(BUILD)/pnr/seed$(SEED) $(SEED) $(LPF_FLAGS) || status=$$?; \
	python3 scripts/pnr_report.py --report $(BUILD)/pnr/seed$(SEED)/report.json \
		--log $(BUILD)/pnr/seed$(SEED)/pnr.log --clocks $(CLOCKS) \
		--timing $(BUILD)/pnr/seed$(SEED)/post_route.json --routed $(BUILD)/pnr/seed$(SEED)/routed.json \
		| tee $(BUILD)/pnr/seed$(SEED)/summary.txt || status=1; \
	exit $$status

# a planted register merge into a branch feed copy against the feed check
feed-checks:
	BUILD=$(BUILD) python3 tests/run_feed_check.py

# planted crossing delays and enable placements against the report check
pnr-checks:
	BUILD=$(BUILD) python3 tests/run_pnr_checks.py

pnr-seed-%:
	$(MAKE) --no-print-directory pnr SEED=$* NOSYNTH=1 > $(BUILD)/pnr/seed$*.out 2>&1

# The release needs the committed seed (SEED) and one of the others to pass.
pnr-seeds: synth
	mkdir -p $(BUILD)/pnr
	$(MAKE) -k -j4 $(addprefix pnr-seed-,$(SEEDS)) || true
	passed=0; failed=0; committed=fail; \
	for seed in $(SEEDS); do \
		line=$$(tail -n 1 $(BUILD)/pnr/seed$$seed/summary.txt 2>/dev/null || echo "no summary"); \
		echo "seed $$seed: $$line"; \
		if [[ "$$line" =~ ^[0-9]+\ passed,\ 0\ failed$$ ]]; then \
			passed=$$((passed + 1)); [ $$seed = $(SEED) ] && committed=pass; \
		else failed=$$((failed + 1)); fi; \
	done; \
	echo "committed seed $(SEED): $$committed"; \
	echo "$$passed passed, $$failed failed"; \
	[ $$committed = pass ] && [ $$passed -ge 2 ]

ooc:
	@test -n "$(UNIT)" && test -n "$(FREQ)" || { echo "usage: make ooc UNIT=<module> FREQ=<MHz>"; exit 1; }
	status=0; \
	flow/stage.sh $(BUILD)/ooc/$(UNIT)/ooc.stamp "$(UNIT) $(FREQ) $(SEED) $(SYNTH_FLAGS)" $(RTL) flow/synth.sh flow/ooc.sh flow/ooc_io_stub.v \
		-- flow/ooc.sh $(UNIT) $(FREQ) $(BUILD)/ooc/$(UNIT) $(SEED) $(SYNTH_FLAGS) || status=$$?; \
	python3 scripts/pnr_report.py --report $(BUILD)/ooc/$(UNIT)/report.json \
		--log $(BUILD)/ooc/$(UNIT)/pnr.log --freq $(FREQ) || status=1; \
	exit $$status

png:
	flow/stage.sh $(BUILD)/png/seed$(SEED).stamp "" $(BUILD)/pnr/seed$(SEED)/routed.json scripts/placement_png.py \
		-- python3 scripts/placement_png.py $(BUILD)/pnr/seed$(SEED)/routed.json $(BUILD)/png/placement_seed$(SEED).png

# checks named by the mutation table
check-lint: lint

check-synth: synth

check-pack: pack

check-unit:
	@test -n "$(UNIT_TESTS)" || { echo "check-unit: tb/ci_tests.mk sets no UNIT_TESTS"; exit 1; }
	$(MAKE) --no-print-directory $(UNIT_TESTS)

# A planted fault needs only one failing case, so the top-level run stops at
# the first one.
check-top:
	@test -n "$(TOP_TESTS)" || { echo "check-top: tb/ci_tests.mk sets no TOP_TESTS"; exit 1; }
	FAIL_FAST=1 $(MAKE) --no-print-directory $(TOP_TESTS)

check-pins:
	@test -f scripts/check_pins.py || { echo "check-pins: scripts/check_pins.py is absent"; exit 1; }
	python3 scripts/check_pins.py

mutate:
	python3 scripts/mutate.py run

ci:
	flow/ci.sh "$(CI_TESTS)"

full:
	flow/full.sh "$(SEED)"

model: $(MODEL_TARGETS)
	@test -n "$(MODEL_TARGETS)" || { echo "model: model/murphi/murphi.mk is absent or sets no MODEL_TARGETS"; exit 1; }

clean:
	rm -rf $(BUILD)/lint $(BUILD)/synth $(BUILD)/pack $(BUILD)/pnr $(BUILD)/ooc $(BUILD)/png $(BUILD)/mutants
