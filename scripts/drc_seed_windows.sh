#!/bin/bash
# drc_seed_windows.sh CONFIG OUT SEED...: for each seed, start a drc draw
# with an --out of its own, keep the window layouts that it cuts, and stop
# it before the deck runs; the windows show which seeds to draw in full
config=$1
out=$2
shift 2
for seed in "$@"; do
    folder="$out/seed$seed"
    rm -rf "$folder"
    signoff run "$config" --only drc --seed "$seed" -j 1 --out "$folder" > "$out/seed$seed.log" 2>&1 &
    run=$!
    count=0
    for _ in $(seq 1 120); do
        sleep 2
        count=$(ls "$folder"/drc/window*.gds 2>/dev/null | wc -l)
        if grep -q "ran on [0-9]* of the die's" "$out/seed$seed.log" 2>/dev/null; then break; fi
        if [ "$count" -ge "${WINDOWS:-36}" ]; then sleep 4; break; fi
    done
    pkill -P $run 2>/dev/null
    kill $run 2>/dev/null
    wait $run 2>/dev/null
    pkill -f -- "--out $folder" 2>/dev/null
    pkill -f "$folder/drc/" 2>/dev/null
    echo "seed $seed: $(ls "$folder"/drc/window*.gds 2>/dev/null | wc -l) windows cut"
done
