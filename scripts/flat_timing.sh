#!/usr/bin/env bash
# Flat timing at every mode and corner

# usage: scripts/flat_timing.sh INPUT_FOLDER
# The folder holds run_reader_final.v, nancy_cmu_final.v and the slow and fast
# SPEF of each level (run_reader_slow.spef and so on). Reports go to
# FLAT_TIMING_OUT, by default build/checks/flat_timing, and the partition's
# port budgets to its port_budgets folder.

set -u -o pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
inputs=${1:-}
out=${FLAT_TIMING_OUT:-$root/build/checks/flat_timing}
limit=${FLAT_TIMING_TIMEOUT:-3600}

if [ -z "$inputs" ]; then
    echo "FAIL: name the folder of the final netlists and SPEFs"
    exit 1
fi
if ! command -v sta > /dev/null; then
    echo "FAIL: sta is not on the PATH"
    exit 1
fi
mkdir -p "$out"

# Time one mode at one corner
run() {
    local mode=$1 corner=$2 extraction
    extraction=$([ "$corner" = SS ] && echo slow || echo fast)
    echo "flat_timing.sh: $mode $corner started at $(date +%T)"
    rm -rf "${out:?}/${mode}_$corner"
    FLAT_TIMING_MODE=$mode FLAT_TIMING_CORNER=$corner FLAT_TIMING_OUT=$out \
    RUN_READER_NETLIST=${RUN_READER_NETLIST:-$inputs/run_reader_final.v} \
    NANCY_CMU_NETLIST=${NANCY_CMU_NETLIST:-$inputs/nancy_cmu_final.v} \
    RUN_READER_SPEF=$inputs/run_reader_$extraction.spef \
    NANCY_CMU_SPEF=$inputs/nancy_cmu_$extraction.spef \
        timeout "$limit" /usr/bin/time -f "%e s, %M kB" \
        sta -no_init -exit "$root/scripts/flat_timing.tcl" > "$out/${mode}_$corner.log" 2>&1
    local status=$?
    echo "$status" > "$out/${mode}_$corner.status"
    if [ "$status" = 124 ]; then
        echo "flat_timing.sh: $mode $corner timed out after $limit s"
    fi
    echo "flat_timing.sh: $mode $corner ended with status $status after $(tail -n 1 "$out/${mode}_$corner.log")"
    grep -E '^(PASS|FAIL)' "$out/${mode}_$corner.log" | sed "s/^/    $mode $corner: /"
}

# Run two sessions at a time
rm -f "$out"/*.status
for mode in func shift; do
    run "$mode" SS &
    run "$mode" FF &
    wait
done

# Check every session
failed=0
for mode in func shift; do
    for corner in SS FF; do
        if [ "$(cat "$out/${mode}_$corner.status" 2> /dev/null)" != 0 ]; then
            echo "FAIL: $mode $corner, see $out/${mode}_$corner.log"
            failed=1
        fi
    done
done

# Join the corners of each bus segment
for mode in func shift; do
    rm -f "$out/buses_$mode.rpt"
    if [ ! -s "$out/${mode}_SS/segments.tsv" ] || [ ! -s "$out/${mode}_FF/segments.tsv" ]; then
        echo "FAIL: no bus table for $mode, because a corner wrote no segments"
        failed=1
        continue
    fi
    if ! awk -F '\t' -v mode="$mode" '
        NF != 8 { print "FAIL: unreadable line in " FILENAME ": " $0 > "/dev/stderr"; bad = 1; next }
        {
            key = $3 SUBSEP $4
            if (!(key in seen)) { seen[key] = 1; order[++rows] = key; bus[rows] = $3; name[rows] = $4 }
            setup[key, $2] = $5; hold[key, $2] = $6
        }
        END {
            print "Bus segments, " mode " mode (slack in ps)"
            for (i = 1; i <= rows; i++) {
                if (bus[i] != last) {
                    printf "\nBus %s\n\n%-48s %10s %10s %10s %10s\n", bus[i], "segment", "SS setup", "SS hold", "FF setup", "FF hold"
                    last = bus[i]
                }
                k = order[i]
                printf "%-48s %10s %10s %10s %10s\n", name[i], \
                    ((k, "SS") in setup ? setup[k, "SS"] : "missing"), ((k, "SS") in hold ? hold[k, "SS"] : "missing"), \
                    ((k, "FF") in setup ? setup[k, "FF"] : "missing"), ((k, "FF") in hold ? hold[k, "FF"] : "missing")
            }
            exit bad
        }' "$out/${mode}_SS/segments.tsv" "$out/${mode}_FF/segments.tsv" > "$out/buses_$mode.rpt"; then
        failed=1
    fi
    echo "flat_timing.sh: bus table of $mode in $out/buses_$mode.rpt"
done

# Write the partition port budgets
if ! tclsh "$root/scripts/port_budgets.tcl" "$out" func shift; then
    failed=1
fi

if [ "$failed" != 0 ]; then
    echo "flat_timing.sh: FAIL"
    exit 1
fi
echo "flat_timing.sh: PASS at func and shift, SS and FF"
