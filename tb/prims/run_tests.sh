#!/usr/bin/env bash
# Primitive model tests in Icarus and Verilator
set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
build="$root/build/prims"
mkdir -p "$build"

models="$here/ehxplll.sv $here/clkdivf.sv $here/clock_gates.sv $here/gearing.sv $here/delay.sv"
# The start test drives the gearing start sequencer of the design
start_rtl="$root/rtl/clocks.sv $root/rtl/sync_bit.sv $root/rtl/reset_sync.sv"
passed=0
failed=0

forced_phases="+pll_phase_tb_phase.u_pll_a=0 +pll_phase_tb_phase.u_pll_b=1 +pll_phase_tb_phase.u_pll_c=2
 +clkdiv_phase_tb_phase.u_div_a0=0 +clkdiv_phase_tb_phase.u_div_a1=1
 +clkdiv_phase_tb_phase.u_div_b0=0 +clkdiv_phase_tb_phase.u_div_b1=1
 +clkdiv_phase_tb_phase.u_div_c0=0 +clkdiv_phase_tb_phase.u_div_c1=1"

record() {
  if [ "$1" = ok ]; then
    passed=$((passed + 1))
    echo "  ok    $2"
  else
    failed=$((failed + 1))
    echo "  FAIL  $2"
  fi
}

# Build one testbench in one simulator
build_one() {
  local sim=$1 bench=$2
  local out="$build/$sim/$bench"
  local extra=""
  [ "$bench" = tb_start ] && extra=$start_rtl
  rm -rf "$out"
  mkdir -p "$out"
  if [ "$sim" = icarus ]; then
    iverilog -g2012 -I"$here" -I"$here/test" -s "$bench" -o "$out/sim.vvp" \
      $models "$here/test/$bench.sv" $extra >"$out/build.log" 2>&1
  else
    verilator --binary --timing --timescale 1ns/1ps -Wno-lint -Wno-style -I"$here" -I"$here/test" \
      --top-module "$bench" -Mdir "$out/obj" -o "$bench" $models "$here/test/$bench.sv" $extra \
      >"$out/build.log" 2>&1
  fi
}

# Run one built testbench, log in the build folder
run_one() {
  local sim=$1 bench=$2 log=$3
  shift 3
  local out="$build/$sim/$bench"
  if [ "$sim" = icarus ]; then
    vvp -n "$out/sim.vvp" "$@" >"$log" 2>&1
  else
    "$out/obj/$bench" "$@" >"$log" 2>&1
  fi
}

# A run passes when its summary line shows checks and no failure
summary_ok() {
  grep -Eq '^[1-9][0-9]* passed, 0 failed$' "$1"
}

# Ports and parameters must match the synthesis library
echo "ports against the yosys ECP5 cells"
if python3 "$here/check_ports.py" >"$build/ports.log" 2>&1; then
  record ok "$(tail -n 1 "$build/ports.log") cells match"
else
  record fail "cell declarations differ: $(grep FAIL "$build/ports.log" | tr '\n' ' ')"
fi

for sim in icarus verilator; do
  for bench in tb_pll tb_phase tb_gearing tb_delay tb_start; do
    echo "$sim $bench"
    if ! build_one "$sim" "$bench"; then
      record fail "$sim $bench does not build, see $build/$sim/$bench/build.log"
      continue
    fi
    log="$build/$sim/$bench/run.log"
    if [ "$bench" = tb_phase ]; then
      run_one "$sim" "$bench" "$log" $forced_phases
    elif [ "$bench" = tb_start ]; then
      run_one "$sim" "$bench" "$log" +prim_seed=3
    else
      run_one "$sim" "$bench" "$log"
    fi
    if summary_ok "$log"; then
      record ok "$sim $bench: $(grep -E "^[0-9]+ passed, [0-9]+ failed$" "$log" | tail -n 1)"
    else
      record fail "$sim $bench: $(grep -E 'FAIL|passed' "$log" | tail -n 4 | tr '\n' ' ')"
    fi
  done

  # A wrong expected divide ratio must be caught
  echo "$sim tb_pll +wrong_ratio"
  log="$build/$sim/tb_pll/wrong_ratio.log"
  run_one "$sim" tb_pll "$log" +wrong_ratio
  if grep -Eq '^[0-9]+ passed, [1-9][0-9]* failed$' "$log" && grep -q 'FAIL  output 0 period' "$log"; then
    record ok "$sim tb_pll with a wrong CLKOP ratio fails as it should"
  else
    record fail "$sim tb_pll with a wrong CLKOP ratio was not caught"
  fi

  # Gearing released with its edge clock running must come out of step
  echo "$sim tb_start +legacy"
  log="$build/$sim/tb_start/legacy.log"
  run_one "$sim" tb_start "$log" +prim_seed=3 +legacy
  if grep -Eq '^[0-9]+ passed, [1-9][0-9]* failed$' "$log" && grep -q 'FAIL  18 output lanes' "$log"; then
    record ok "$sim tb_start with the old start fails as it should"
  else
    record fail "$sim tb_start with the old start was not caught"
  fi

  # Seeded start edges
  for seed in 7 8; do
    run_one "$sim" tb_phase "$build/$sim/tb_phase/seed$seed.log" +prim_seed=$seed +seed_mode
  done
done

# The same seed gives the same start edges in both simulators, another seed differs
echo "seeded start edges"
choices() { grep '^choices' "$1" 2>/dev/null; }
icarus7=$(choices "$build/icarus/tb_phase/seed7.log")
verilator7=$(choices "$build/verilator/tb_phase/seed7.log")
icarus8=$(choices "$build/icarus/tb_phase/seed8.log")
verilator8=$(choices "$build/verilator/tb_phase/seed8.log")
if [ -n "$icarus7" ] && [ "$icarus7" = "$verilator7" ] && [ -n "$icarus8" ] && [ "$icarus8" = "$verilator8" ]; then
  record ok "seeds 7 and 8 give the same start edges in both simulators ($icarus7; $icarus8)"
else
  record fail "seeded start edges differ between simulators ($icarus7 / $verilator7; $icarus8 / $verilator8)"
fi
if [ -n "$icarus7" ] && [ "$icarus7" != "$icarus8" ]; then
  record ok "seeds 7 and 8 give different start edges"
else
  record fail "seeds 7 and 8 give the same start edges"
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
