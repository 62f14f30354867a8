#!/usr/bin/env bash
# Capture testbench
set -euo pipefail

scope=${1:-ci}
seeds=${SEEDS:-1}
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
build=${CAPTURE_TB_BUILD:-$root/build/tb_capture}
mkdir -p "$build"

case $scope in
    ci | full | planted) ;;
    *) echo "usage: tb/capture/run.sh ci|full|planted" >&2; exit 2 ;;
esac

rtl=("$root"/rtl/capture.sv "$root"/rtl/capture_bb.sv "$root"/rtl/capture_obs.sv "$root"/rtl/capture_lms.sv
    "$root"/rtl/capture_memory.sv "$root"/rtl/capture_regs.sv "$root"/rtl/toggle_req.sv "$root"/rtl/toggle_ack.sv
    "$root"/rtl/sync_bit.sv "$root"/rtl/reset_sync.sv)
for file in "${rtl[@]}"; do
    if [ ! -f "$file" ]; then
        echo "capture_tb: $file is missing"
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
echo "capture_tb: model library"
make --no-print-directory -j 4 -C "$root/model" BUILD="$build/model" "$build/model/libtxc.a" > "$build/model.log" 2>&1 ||
    { tail -n 20 "$build/model.log"; echo "0 passed, 1 failed"; exit 1; }
library=$build/model/libtxc.a

build_bench() {
    local folder=$1
    shift
    verilator --cc --exe --build -j 0 --top-module capture -Wno-fatal -Wno-lint -Wno-style \
        -Mdir "$folder" -o capture_tb \
        -CFLAGS "-O2 -std=c++17 -I$root/model/include -I$root/model" \
        -MAKEFLAGS "CXX=g++ OPT_FAST=-O2 OPT_SLOW=-O2 OPT_GLOBAL=-O2" \
        "$@" "$here/capture_tb.cpp" > "$folder.log" 2>&1 ||
        { tail -n 30 "$folder.log"; return 1; }
}

if [ "$scope" != planted ]; then
    echo "capture_tb: verilating ${#rtl[@]} RTL files"
    build_bench "$build/obj" "${rtl[@]}" "$library" || { echo "0 passed, 1 failed"; exit 1; }
    passed=0
    failed=0
    pids=()
    for seed in $seeds; do
        echo "capture_tb: $scope scope, seed $seed, log in $build/${scope}_seed$seed.log"
        "$build/obj/capture_tb" --scope "$scope" --seed "$seed" > "$build/${scope}_seed$seed.log" 2>&1 &
        pids+=($!)
    done
    index=0
    for seed in $seeds; do
        wait "${pids[$index]}" || true
        index=$((index + 1))
        log=$build/${scope}_seed$seed.log
        grep -E '^test ' "$log" | sed "s/^/seed $seed: /"
        grep -E '^FAIL' "$log" | head -n 20 | sed "s/^/seed $seed: /" || true
        line=$(tail -n 1 "$log")
        echo "seed $seed: $line"
        sed "s/^/seed $seed: /" <(verdict "$log" || true)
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

# Planted faults. Each copy must make the bench fail with the named check.
planted=$build/planted
rm -rf "$planted"
mkdir -p "$planted"
echo "capture_tb: verilating the clean bench for the model faults"
build_bench "$planted/clean" "${rtl[@]}" "$library" || { echo "0 passed, 1 failed"; exit 1; }

passed=0
failed=0
number=0
while IFS=$'\t' read -r kind file expression tests pattern; do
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
    if [ "$kind" = model ]; then
        clean=$planted/clean
        g++ -O2 -std=c++17 -I"$root/model/include" -I"$root/model" -I"$(dirname "$root/$file")" -c "$copy" \
            -o "$folder/planted.o" > "$folder/build.log" 2>&1 &&
            g++ -o "$folder/bench" "$clean/capture_tb.o" "$clean"/verilated*.o "$clean"/V*__ALL.a "$folder/planted.o" \
                "$library" -pthread -latomic >> "$folder/build.log" 2>&1 ||
            { echo "fault $number: build failed, see $folder/build.log"; failed=$((failed + 1)); continue; }
    else
        original=$root/$file
        build_bench "$folder/obj" "${rtl[@]/#$original/$copy}" "$library" > "$folder/build.log" 2>&1 &&
            cp "$folder/obj/capture_tb" "$folder/bench" ||
            { echo "fault $number: build failed, see $folder/build.log"; failed=$((failed + 1)); continue; }
    fi
    status=0
    "$folder/bench" --scope ci --test "$tests" > "$folder/run.log" 2>&1 || status=$?
    if [ "$status" -ne 0 ] && grep -Eq "^FAIL [a-z_]*: .*($pattern)" "$folder/run.log"; then
        echo "fault $number caught: $file, $expression"
        grep -E "^FAIL [a-z_]*: .*($pattern)" "$folder/run.log" | head -n 1 | cut -c1-200 | sed 's/^/    /'
        passed=$((passed + 1))
    else
        echo "fault $number NOT caught: $file, $expression, see $folder/run.log"
        failed=$((failed + 1))
    fi
done < "$here/planted.tsv"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
