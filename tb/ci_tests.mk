# Testbench targets for make ci and the mutation checks

# Full-length simulations, run outside CI. Blocks below this rule append to
# FULL_SIM_TARGETS, so its prerequisites are expanded a second time, after
# the whole file has been read.
.SECONDEXPANSION:
.PHONY: full-sim
full-sim: $$(FULL_SIM_TARGETS)
	@test -n "$(strip $(FULL_SIM_TARGETS))" || { echo "full-sim: no FULL_SIM_TARGETS"; exit 1; }

# branch unit
CI_TESTS += branch_tb
UNIT_TESTS += branch_tb
FULL_SIM_TARGETS += branch_tb_full
BRANCH_TB_RUN := $(dir $(lastword $(MAKEFILE_LIST)))branch/run.sh

.PHONY: branch_tb branch_tb_full branch_tb_planted
branch_tb:
	$(BRANCH_TB_RUN) ci

branch_tb_full:
	SEEDS="1 2 3 4" $(BRANCH_TB_RUN) full

branch_tb_planted:
	$(BRANCH_TB_RUN) planted

# top level
# The netlist smoke run takes longer than CI allows, so it runs with the
# full-length runs. top_capture repeats capture_fit of top_tb on the binary
# without line coverage.
include $(dir $(lastword $(MAKEFILE_LIST)))top/top.mk
CI_TESTS += top_tb icarus_x
TOP_TESTS += top_tb
FULL_SIM_TARGETS += top_full top_trips top_capture netlist_smoke
FULL_SIM_TARGETS += top_closed_loop_short top_closed_loop
FULL_SIM_TARGETS += top_capture_cases top_coverage

# observation receiver
include tb/obs/obs.mk
CI_TESTS += obs_smoke
UNIT_TESTS += obs_smoke

# observation receiver, capture and LMS engine unit testbenches
include tb/lms_tests.mk

# protection smoke tests and the bb register file under resets
.PHONY: protect_smoke bb_regs_tb
CI_TESTS += protect_smoke bb_regs_tb
protect_smoke:
	tb/protect/run.sh $(BUILD)/protect_smoke

bb_regs_tb:
	tb/bb_regs/run.sh $(BUILD)/bb_regs_tb
