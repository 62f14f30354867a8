#!/usr/bin/env bash
# Closed-loop study over several seeds
set -euo pipefail
study=${STUDY:-build/model/study/closed_loop}
out=${1:-build/study/seeds}
seeds=${SEEDS:-1 2 3 4 5 6 7 8}
shift $(( $# > 0 ? 1 : 0 ))
mkdir -p "$out"

# run every seed, keeping each report
for seed in $seeds; do
    echo "seed $seed: running"
    status=0
    "$study" --seed "$seed" --curves "$out/curves_seed$seed.txt" "$@" > "$out/seed$seed.txt" 2>&1 || status=$?
    if [ $status -gt 1 ]; then
        echo "seed $seed: study failed with status $status (see $out/seed$seed.txt)"
        exit 1
    fi
    grep -E "^engine (meets|misses)" "$out/seed$seed.txt" | sed "s/^/seed $seed: /"
done

# worst branch of every seed against the bar
echo
echo "seed  engine dB (branch)  engine deg (branch)  static dB  static deg  result"
missed=0
for seed in $seeds; do
    awk -v seed="$seed" '
        /^branch   engine dB/ { table = 1; next }
        table && NF == 8 {
            if ($2 > db) { db = $2; db_branch = $1 }
            if ($3 > deg) { deg = $3; deg_branch = $1 }
            if ($6 > sdb) sdb = $6
            if ($7 > sdeg) sdeg = $7
            next
        }
        table && NF != 8 { table = 0 }
        END {
            result = (db <= 0.15 && deg <= 1.5) ? "meets" : "misses"
            printf "%4d  %9.3f (%d)  %11.2f (%d)  %9.3f  %10.2f  %s\n", seed, db, db_branch, deg, deg_branch, sdb, sdeg, result
        }' "$out/seed$seed.txt"
    grep -q "^engine meets" "$out/seed$seed.txt" || missed=$((missed + 1))
done
echo "$missed of $(wc -w <<< "$seeds") seeds miss the bar"
[ $missed -eq 0 ]
