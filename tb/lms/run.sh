#!/usr/bin/env bash
# Engine front and engine testbenches
set -euo pipefail

scope=${1:-ci}
seeds=${SEEDS:-1}
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
build=${LMS_TB_BUILD:-$root/build/tb_lms}
mkdir -p "$build"

case $scope in
    ci | full | planted) ;;
    *) echo "usage: tb/lms/run.sh ci|full|planted" >&2; exit 2 ;;
esac

front_rtl=("$root"/rtl/lms_front*.sv "$root/rtl/lms_replay.sv")
engine_rtl=("$root"/rtl/lms_*.sv "$root"/rtl/bank_claim.sv "$root"/rtl/toggle_req.sv "$root"/rtl/toggle_ack.sv
    "$root"/rtl/sync_bit.sv "$root"/rtl/reset_sync.sv)
for file in "${front_rtl[@]}" "${engine_rtl[@]}"; do
    if [ ! -f "$file" ]; then
        echo "lms_tb: $file is missing"
        echo "0 passed, 1 failed"
        exit 1
    fi
done

# A run passes when every failing test is a listed miss and no listed miss
# passes. The harness exit status is not used, because listed misses fail it.
verdict() {
    local log=$1 name test state listed bad=0
    while read -r name state; do
        test=${name%:}
        listed=$(awk -F '\t' -v name="$test" '$1 == name { print $2 }' "$here/known_misses.txt")
        if [ "$state" = FAIL ] && [ -n "$listed" ]; then
            echo "listed miss $test ($listed)"
        elif [ "$state" = FAIL ]; then
            bad=1
        elif [ -n "$listed" ]; then
            echo "$test passes but is a listed miss, remove it from known_misses.txt"
            bad=1
        fi
    done < <(grep -E '^test [^ ]+: (ok|FAIL)' "$log" | cut -d ' ' -f 2,3)
    grep -Eq '^[0-9]+ passed, [0-9]+ failed$' "$log" && grep -Eq '^test ' "$log" && [ "$bad" -eq 0 ]
}

# Build the model library
echo "lms_tb: model library"
make --no-print-directory -j 4 -C "$root/model" BUILD="$build/model" "$build/model/libtxc.a" > "$build/model.log" 2>&1 ||
    { tail -n 20 "$build/model.log"; echo "0 passed, 1 failed"; exit 1; }
library=$build/model/libtxc.a

# Verilate one bench: folder, top module, harness, then the RTL and extra objects
build_bench() {
    local folder=$1 top=$2 harness=$3
    shift 3
    verilator --cc --exe --build -j 0 --top-module "$top" -Wno-fatal -Wno-lint -Wno-style \
        -Mdir "$folder" -o "${harness%.cpp}" \
        -CFLAGS "-O2 -std=c++17 -I$root/model/include -I$root/model" \
        -MAKEFLAGS "CXX=g++ OPT_FAST=-O2 OPT_SLOW=-O2 OPT_GLOBAL=-O2" \
        "$@" "$here/$harness" "$here/capture_source.cpp" > "$folder.log" 2>&1 ||
        { tail -n 30 "$folder.log"; return 1; }
}

# Relink a built bench with a planted copy of one model source
relink() {
    local folder=$1 harness=$2 planted=$3 out=$4
    local objects=("$folder/${harness%.cpp}.o" "$folder/capture_source.o" "$folder"/verilated*.o "$folder"/V*__ALL.a)
    g++ -o "$out" "${objects[@]}" "$planted" "$library" -pthread -latomic
}

if [ "$scope" != planted ]; then
    echo "lms_tb: verilating lms_front"
    build_bench "$build/front" lms_front front_tb.cpp "${front_rtl[@]}" "$library" ||
        { echo "0 passed, 1 failed"; exit 1; }
    echo "lms_tb: verilating lms_engine with bank_claim"
    build_bench "$build/engine" engine_bench engine_tb.cpp "${engine_rtl[@]}" "$here/engine_bench.sv" "$library" ||
        { echo "0 passed, 1 failed"; exit 1; }

    passed=0
    failed=0
    pids=()
    logs=()
    for seed in $seeds; do
        for bench in front engine; do
            log=$build/${bench}_${scope}_seed$seed.log
            echo "lms_tb: $bench, $scope scope, seed $seed, log in $log"
            "$build/$bench/${bench}_tb" --scope "$scope" --seed "$seed" > "$log" 2>&1 &
            pids+=($!)
            logs+=("$log")
        done
    done
    for index in "${!pids[@]}"; do
        wait "${pids[$index]}" || true
        log=${logs[$index]}
        name=$(basename "$log" .log)
        grep -E '^FAIL' "$log" | head -n 20 | sed "s/^/$name: /" || true
        line=$(tail -n 1 "$log")
        echo "$name: $(grep -E ' checks, ' "$log" | tail -n 1), $line"
        sed "s/^/$name: /" <(verdict "$log" || true)
        if verdict "$log" > /dev/null; then
            passed=$((passed + 1))
        else
            failed=$((failed + 1))
        fi
    done
    echo "$passed passed, $failed failed"
    [ "$failed" -eq 0 ]
    exit
fi

# Planted faults. Each copy must make its bench fail with the named check.
planted=$build/planted
rm -rf "$planted"
mkdir -p "$planted"
echo "lms_tb: verilating the clean benches for the model faults"
build_bench "$planted/front" lms_front front_tb.cpp "${front_rtl[@]}" "$library" || { echo "0 passed, 1 failed"; exit 1; }
build_bench "$planted/engine" engine_bench engine_tb.cpp "${engine_rtl[@]}" "$here/engine_bench.sv" "$library" ||
    { echo "0 passed, 1 failed"; exit 1; }

passed=0
failed=0
number=0
while IFS=$'\t' read -r kind file expression bench tests pattern; do
    [[ -z "$kind" || "$kind" == \#* ]] && continue
    number=$((number + 1))
    folder=$planted/fault$number
    mkdir -p "$folder"
    copy=$folder/$(basename "$file")
    sed "$expression" "$root/$file" > "$copy"
    if cmp -s "$root/$file" "$copy"; then
        echo "fault $number ($file, $expression): line not found, nothing planted"
        failed=$((failed + 1))
        continue
    fi
    harness=${bench}_tb.cpp
    if [ "$kind" = model ]; then
        g++ -O2 -std=c++17 -I"$root/model/include" -I"$root/model" -I"$(dirname "$root/$file")" -c "$copy" -o "$folder/planted.o" &&
            relink "$planted/$bench" "$harness" "$folder/planted.o" "$folder/bench" > "$folder/build.log" 2>&1 ||
            { echo "fault $number: build failed, see $folder/build.log"; failed=$((failed + 1)); continue; }
    else
        if [ "$bench" = front ]; then sources=("${front_rtl[@]}"); else sources=("${engine_rtl[@]}" "$here/engine_bench.sv"); fi
        original=$root/$file
        sources=("${sources[@]/#$original/$copy}")
        if [ "$bench" = front ]; then top=lms_front; else top=engine_bench; fi
        build_bench "$folder/obj" "$top" "$harness" "${sources[@]}" "$library" > "$folder/build.log" 2>&1 &&
            cp "$folder/obj/${bench}_tb" "$folder/bench" ||
            { echo "fault $number: build failed, see $folder/build.log"; failed=$((failed + 1)); continue; }
    fi
    status=0
    "$folder/bench" --scope ci --test "$tests" > "$folder/run.log" 2>&1 || status=$?
    if [ "$status" -ne 0 ] && grep -Eq "^FAIL .*: ($pattern)" "$folder/run.log"; then
        echo "fault $number caught: $file, $expression, $(grep -Ec '^test .*: FAIL' "$folder/run.log") failing tests"
        grep -E "^FAIL .*: ($pattern)" "$folder/run.log" | head -n 1 | sed 's/^/    /'
        passed=$((passed + 1))
    else
        echo "fault $number NOT caught: $file, $expression, see $folder/run.log"
        failed=$((failed + 1))
    fi
done < "$here/planted.tsv"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
