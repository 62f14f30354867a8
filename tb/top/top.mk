# Top-level testbench builds and runs

TOP_TB := tb/top
TOP_TB_BUILD := $(BUILD)/tb_top
TOP_TB_RTL := $(sort $(wildcard rtl/*.sv))
TOP_TB_PRIMS := $(sort $(wildcard tb/prims/*.sv))
TOP_TB_HARNESS := $(addprefix $(TOP_TB)/,bench.cpp stimulus.cpp host.cpp receiver.cpp reference.cpp)
TOP_TB_TESTS := $(addprefix $(TOP_TB)/,fixture.cpp guard.cpp bias.cpp obs_board.cpp tests.cpp trips.cpp capture.cpp \
	start.cpp entry.cpp main.cpp)
TOP_TB_HEADERS := $(wildcard $(TOP_TB)/*.hpp)
TOP_TB_MODEL := $(BUILD)/model/libtxc.a
TOP_TB_CELLS := $(shell yosys-config --datdir 2>/dev/null)/ecp5

# Verilator with timing, the primitive models and the bit-exact model
TOP_TB_VERILATOR = verilator --cc --exe --build -j 0 --timing --vpi --timescale 1ns/1ps \
	-Wno-lint -Wno-style -Wno-TIMESCALEMOD --prefix Vtop -Itb/prims -O3 \
	-CFLAGS "-std=c++17 -O2 -I$(CURDIR)/model/include -I$(CURDIR)/model -I$(CURDIR)/$(TOP_TB)" \
	-LDFLAGS "$(abspath $(TOP_TB_MODEL))"

.PHONY: top_tb top_full top_trips top_capture icarus_x netlist_smoke top_capture_cases top_closed_loop top_closed_loop_short \
	top_coverage

$(TOP_TB_MODEL): $(wildcard model/src/*.cpp model/pa/*.cpp model/lms/*.cpp model/include/txc/*.hpp) model/study/study.cpp
	$(MAKE) --no-print-directory -C model BUILD=$(abspath $(BUILD))/model

# RTL with line coverage for CI, and without it for the long run
$(TOP_TB_BUILD)/cov/Vtop: $(TOP_TB_RTL) $(TOP_TB_PRIMS) $(TOP_TB_HARNESS) $(TOP_TB_TESTS) $(TOP_TB_HEADERS) \
		$(TOP_TB)/top.vlt $(TOP_TB_MODEL)
	@mkdir -p $(dir $@)
	$(TOP_TB_VERILATOR) --coverage-line --top-module txcomp_top -Mdir $(dir $@) -o Vtop $(TOP_TB)/top.vlt \
		$(TOP_TB_RTL) $(TOP_TB_PRIMS) $(abspath $(TOP_TB_HARNESS) $(TOP_TB_TESTS)) > $(TOP_TB_BUILD)/cov.log 2>&1 \
		|| { tail -n 40 $(TOP_TB_BUILD)/cov.log; exit 1; }

$(TOP_TB_BUILD)/fast/Vtop: $(TOP_TB_RTL) $(TOP_TB_PRIMS) $(TOP_TB_HARNESS) $(TOP_TB_TESTS) $(TOP_TB_HEADERS) \
		$(TOP_TB)/top.vlt $(TOP_TB_MODEL)
	@mkdir -p $(dir $@)
	$(TOP_TB_VERILATOR) --top-module txcomp_top -Mdir $(dir $@) -o Vtop $(TOP_TB)/top.vlt \
		$(TOP_TB_RTL) $(TOP_TB_PRIMS) $(abspath $(TOP_TB_HARNESS) $(TOP_TB_TESTS)) > $(TOP_TB_BUILD)/fast.log 2>&1 \
		|| { tail -n 40 $(TOP_TB_BUILD)/fast.log; exit 1; }

# Harness self-test on a loopback in place of the design
$(TOP_TB_BUILD)/selftest/selftest: $(TOP_TB)/loopback.sv $(TOP_TB)/selftest.cpp $(TOP_TB)/bias.cpp $(TOP_TB_HARNESS) \
		$(TOP_TB_HEADERS) $(TOP_TB_MODEL)
	@mkdir -p $(dir $@)
	$(TOP_TB_VERILATOR) --top-module txcomp_loopback -Mdir $(dir $@) -o selftest $(TOP_TB)/loopback.sv \
		$(abspath $(TOP_TB_HARNESS) $(TOP_TB)/bias.cpp $(TOP_TB)/selftest.cpp) > $(TOP_TB_BUILD)/selftest.log 2>&1 \
		|| { tail -n 40 $(TOP_TB_BUILD)/selftest.log; exit 1; }

top_tb: $(TOP_TB_BUILD)/cov/Vtop $(TOP_TB_BUILD)/selftest/selftest
	$(TOP_TB_BUILD)/selftest/selftest | tee $(TOP_TB_BUILD)/selftest.out
	$(TOP_TB)/run.sh $(TOP_TB_BUILD)/cov/Vtop $(TOP_TB_BUILD)/ci

top_full: $(TOP_TB_BUILD)/fast/Vtop
	$(TOP_TB)/run.sh $(TOP_TB_BUILD)/fast/Vtop $(TOP_TB_BUILD)/full full_length

# The clk_bb reset at twelve moments before an enable rise, for the release
top_trips: $(TOP_TB_BUILD)/fast/Vtop
	$(TOP_TB)/run.sh $(TOP_TB_BUILD)/fast/Vtop $(TOP_TB_BUILD)/trips trip_bb_reset_sweep

# Observation link training, one capture and its fit, about 2 ms simulated
top_capture: $(TOP_TB_BUILD)/fast/Vtop
	$(TOP_TB)/run.sh $(TOP_TB_BUILD)/fast/Vtop $(TOP_TB_BUILD)/capture capture_fit

# Directed capture and fit cases in a binary of their own, so that top_tb
# does not list them. capture.vlt makes the engine phase readable for the
# clear of finding C3.
TOP_TB_CASES := $(addprefix $(TOP_TB)/,fixture.cpp guard.cpp bias.cpp obs_board.cpp capture.cpp capture_cases.cpp \
	entry.cpp capture_main.cpp)

# Build the cases or the closed loop, with line coverage in the cov variant:
# $(1) build folder, $(2) binary sources, $(3) extra vlt file, $(4) extra flags
define TOP_TB_BINARY
	@mkdir -p $(dir $@)
	$(TOP_TB_VERILATOR) $(4) --top-module txcomp_top -Mdir $(dir $@) -o Vtop $(TOP_TB)/top.vlt $(3) \
		$(TOP_TB_RTL) $(TOP_TB_PRIMS) $(abspath $(TOP_TB_HARNESS) $(2)) > $(TOP_TB_BUILD)/$(1).log 2>&1 \
		|| { tail -n 40 $(TOP_TB_BUILD)/$(1).log; exit 1; }
endef

$(TOP_TB_BUILD)/cases/Vtop: $(TOP_TB_RTL) $(TOP_TB_PRIMS) $(TOP_TB_HARNESS) $(TOP_TB_CASES) $(TOP_TB_HEADERS) \
		$(TOP_TB)/top.vlt $(TOP_TB)/capture.vlt $(TOP_TB_MODEL)
	$(call TOP_TB_BINARY,cases,$(TOP_TB_CASES),$(TOP_TB)/capture.vlt,)

$(TOP_TB_BUILD)/cases_cov/Vtop: $(TOP_TB_RTL) $(TOP_TB_PRIMS) $(TOP_TB_HARNESS) $(TOP_TB_CASES) $(TOP_TB_HEADERS) \
		$(TOP_TB)/top.vlt $(TOP_TB)/capture.vlt $(TOP_TB_MODEL)
	$(call TOP_TB_BINARY,cases_cov,$(TOP_TB_CASES),$(TOP_TB)/capture.vlt,--coverage-line)

# Every directed case side by side, 2.3 to 5.6 ms simulated each. The drift
# case runs in a folder of its own, because its latency without the wander
# is taken against the wander at the converter clock alignment, about 4 ns
# off the other runs, and run.sh compares the latency of every run in its
# folder. Its log is printed when the others have ended.
top_capture_cases: $(TOP_TB_BUILD)/cases/Vtop
	@$(TOP_TB)/run.sh $(TOP_TB_BUILD)/cases/Vtop $(TOP_TB_BUILD)/capture_drift cap_phase_drift \
		> $(TOP_TB_BUILD)/capture_drift.out 2>&1 & drift=$$!; \
	$(TOP_TB)/run.sh $(TOP_TB_BUILD)/cases/Vtop $(TOP_TB_BUILD)/capture_cases \
		$$($(TOP_TB_BUILD)/cases/Vtop +test=list | awk 'NR > 1 { print $$1 }' | grep -v -x cap_phase_drift); \
	cases=$$?; wait $$drift; drifted=$$?; cat $(TOP_TB_BUILD)/capture_drift.out; \
	test $$cases -eq 0 && test $$drifted -eq 0

# Closed loop through the pins, in a binary of its own so that the test list
# of top_tb does not name it. closed_loop.vlt makes the engine's capture read
# port readable, for the word-by-word check of every capture.
TOP_TB_LOOP := $(addprefix $(TOP_TB)/,fixture.cpp guard.cpp bias.cpp obs_board.cpp closed_loop.cpp entry.cpp \
	closed_loop_main.cpp)

$(TOP_TB_BUILD)/loop/Vtop: $(TOP_TB_RTL) $(TOP_TB_PRIMS) $(TOP_TB_HARNESS) $(TOP_TB_LOOP) $(TOP_TB_HEADERS) \
		$(TOP_TB)/top.vlt $(TOP_TB)/closed_loop.vlt $(TOP_TB_MODEL)
	$(call TOP_TB_BINARY,loop,$(TOP_TB_LOOP),$(TOP_TB)/closed_loop.vlt,)

$(TOP_TB_BUILD)/loop_cov/Vtop: $(TOP_TB_RTL) $(TOP_TB_PRIMS) $(TOP_TB_HARNESS) $(TOP_TB_LOOP) $(TOP_TB_HEADERS) \
		$(TOP_TB)/top.vlt $(TOP_TB)/closed_loop.vlt $(TOP_TB_MODEL)
	$(call TOP_TB_BINARY,loop_cov,$(TOP_TB_LOOP),$(TOP_TB)/closed_loop.vlt,--coverage-line)

# Three fits, a few ms simulated in several minutes
top_closed_loop_short: $(TOP_TB_BUILD)/loop/Vtop
	$(TOP_TB)/run.sh $(TOP_TB_BUILD)/loop/Vtop $(TOP_TB_BUILD)/closed_loop_short closed_loop_short

# 400 wakes on every branch, about 120 ms simulated in one to two hours
top_closed_loop: $(TOP_TB_BUILD)/loop/Vtop
	$(TOP_TB)/run.sh $(TOP_TB_BUILD)/loop/Vtop $(TOP_TB_BUILD)/closed_loop closed_loop

# Release line coverage over the CI cases, the capture and fit cases and the
# short closed loop, each run with line coverage and merged into one figure
TOP_TB_COVERAGE := $(TOP_TB_BUILD)/coverage

top_coverage: $(TOP_TB_BUILD)/cov/Vtop $(TOP_TB_BUILD)/cases_cov/Vtop $(TOP_TB_BUILD)/loop_cov/Vtop
	rm -rf $(TOP_TB_COVERAGE)
	$(TOP_TB)/run.sh $(TOP_TB_BUILD)/cov/Vtop $(TOP_TB_COVERAGE)/main
	$(TOP_TB)/run.sh $(TOP_TB_BUILD)/cases_cov/Vtop $(TOP_TB_COVERAGE)/drift cap_phase_drift
	$(TOP_TB)/run.sh $(TOP_TB_BUILD)/cases_cov/Vtop $(TOP_TB_COVERAGE)/cases \
		$$($(TOP_TB_BUILD)/cases_cov/Vtop +test=list | awk 'NR > 1 { print $$1 }' | grep -v -x cap_phase_drift)
	$(TOP_TB)/run.sh $(TOP_TB_BUILD)/loop_cov/Vtop $(TOP_TB_COVERAGE)/loop closed_loop_short
	verilator_coverage --write-info $(TOP_TB_COVERAGE)/all.info $(TOP_TB_COVERAGE)/*/*.dat \
		> $(TOP_TB_COVERAGE)/merge.log 2>&1 || { cat $(TOP_TB_COVERAGE)/merge.log; exit 1; }
	python3 $(TOP_TB)/coverage.py $(TOP_TB_COVERAGE)/all.info | tee $(TOP_TB_COVERAGE)/coverage.txt

# Four-state bring-up in Icarus
$(TOP_TB_BUILD)/icarus/icarus_x.vvp: $(TOP_TB)/icarus_x.sv $(TOP_TB_RTL) $(TOP_TB_PRIMS)
	@mkdir -p $(dir $@)
	iverilog -g2012 -Itb/prims -s icarus_x -o $@ $(TOP_TB)/icarus_x.sv $(TOP_TB_RTL) $(TOP_TB_PRIMS) \
		> $(TOP_TB_BUILD)/icarus/build.log 2>&1 || { cat $(TOP_TB_BUILD)/icarus/build.log; exit 1; }

icarus_x: $(TOP_TB_BUILD)/icarus/icarus_x.vvp
	start=$$(date +%s); vvp -n $< +pll_lock_ns=2000 | tee $(TOP_TB_BUILD)/icarus/icarus_x.log; \
		echo "icarus_x: $$(( $$(date +%s) - start )) s of wall time"
	grep -Eq '^[1-9][0-9]* passed, 0 failed$$' $(TOP_TB_BUILD)/icarus/icarus_x.log

# Smoke run of the synthesized netlist. The installed cell library declares
# DP16KD without a body, so its cells are renamed to the model in
# tb/top/netlist/cells.v, which also models MULT18X18D. The model is split
# into small functions and compiled at -O1, which builds in about 5 min
# where -O2 on whole functions took over 40 min.
$(TOP_TB_BUILD)/gate/netlist.v: $(NETLIST)
	@mkdir -p $(dir $@)
	yosys -q -p "read_json $(NETLIST); chtype -map DP16KD DP16KD_TB; write_verilog -noattr $@"

$(TOP_TB_BUILD)/gate/Vtop: $(TOP_TB_BUILD)/gate/netlist.v $(TOP_TB)/netlist/cells.v $(TOP_TB_PRIMS) \
		$(TOP_TB_HARNESS) $(TOP_TB_TESTS) $(TOP_TB_HEADERS) $(TOP_TB_MODEL)
	$(TOP_TB_VERILATOR) -Wno-fatal -Wno-UNOPTFLAT -Wno-MULTIDRIVEN --output-split-cfuncs 2000 -CFLAGS -O1 \
		-MAKEFLAGS OPT_FAST=-O1 -I$(TOP_TB_CELLS) --top-module txcomp_top \
		-Mdir $(TOP_TB_BUILD)/gate/obj -o ../Vtop $(TOP_TB_BUILD)/gate/netlist.v $(TOP_TB)/netlist/cells.v \
		$(TOP_TB_CELLS)/cells_sim.v $(TOP_TB_PRIMS) $(abspath $(TOP_TB_HARNESS) $(TOP_TB_TESTS)) \
		> $(TOP_TB_BUILD)/gate/build.log 2>&1 || { tail -n 40 $(TOP_TB_BUILD)/gate/build.log; exit 1; }

netlist_smoke: synth
	$(MAKE) --no-print-directory $(TOP_TB_BUILD)/gate/Vtop
	$(TOP_TB)/run.sh $(TOP_TB_BUILD)/gate/Vtop $(TOP_TB_BUILD)/gate/run netlist_smoke
