# Observation receiver, capture and LMS engine unit testbenches

UNIT_TB := $(dir $(lastword $(MAKEFILE_LIST)))

CI_TESTS += obs_rx_tb capture_tb lms_tb
UNIT_TESTS += obs_rx_tb capture_tb lms_tb
FULL_SIM_TARGETS += obs_rx_tb_full capture_tb_full lms_tb_full

.PHONY: obs_rx_tb obs_rx_tb_full obs_rx_tb_planted capture_tb capture_tb_full capture_tb_planted \
	lms_tb lms_tb_full lms_tb_planted unit_planted

obs_rx_tb:
	OBS_TB_BUILD=$(abspath $(BUILD))/tb_obs_unit $(UNIT_TB)obs/unit.sh ci

obs_rx_tb_full:
	OBS_TB_BUILD=$(abspath $(BUILD))/tb_obs_unit $(UNIT_TB)obs/unit.sh full

obs_rx_tb_planted:
	OBS_TB_BUILD=$(abspath $(BUILD))/tb_obs_unit $(UNIT_TB)obs/unit.sh planted

capture_tb:
	CAPTURE_TB_BUILD=$(abspath $(BUILD))/tb_capture $(UNIT_TB)capture/run.sh ci

capture_tb_full:
	SEEDS="1 2 3 4" CAPTURE_TB_BUILD=$(abspath $(BUILD))/tb_capture $(UNIT_TB)capture/run.sh full

capture_tb_planted:
	CAPTURE_TB_BUILD=$(abspath $(BUILD))/tb_capture $(UNIT_TB)capture/run.sh planted

lms_tb:
	LMS_TB_BUILD=$(abspath $(BUILD))/tb_lms $(UNIT_TB)lms/run.sh ci

lms_tb_full:
	SEEDS="1 2 3 4" LMS_TB_BUILD=$(abspath $(BUILD))/tb_lms $(UNIT_TB)lms/run.sh full

lms_tb_planted:
	LMS_TB_BUILD=$(abspath $(BUILD))/tb_lms $(UNIT_TB)lms/run.sh planted

# The planted faults take several minutes, so they run outside CI
unit_planted: obs_rx_tb_planted capture_tb_planted lms_tb_planted
