# Observation receiver smoke test

OBS_TB := tb/obs

.PHONY: obs_smoke

obs_smoke:
	$(OBS_TB)/run.sh $(abspath $(BUILD))/obs_smoke
