#!/usr/bin/env bash
# CI: the model's self-check, the function checks of both levels, the partition's flow through
# scan stitching with its checks, and early sign-off at both levels. Steps that need nothing of
# each other run side by side, each with its own log and its own --out, and each with a fixed
# number of threads, so that the lanes never hold more than ci_threads between them:
#
#   from the start      signoff_top (top_cores)  +  flow_chan (flow_threads)
#   after flow_chan     signoff_top (top_cores)  +  signoff_chan (chan_cores)  +  early_chan, then early_top (early_cores)
#
# Every step runs, whatever another step did; CI fails if any step failed, and prints its log's
# last lines.
set -uo pipefail
cd "$(dirname "$0")/.."

export TMPDIR=/tmp
ci_dir=build/ci
mkdir -p "$ci_dir"
rm -f "$ci_dir"/*.result

# at most 14 threads at a time, on a machine of 15 cores that other runs share
ci_threads=14
# the partition's OpenROAD stages take 8 threads from flow/d2d_chan/common.tcl whatever make is
# given; the Makefile's flow_threads (NUM_CORES of ORFS's synthesis) is pinned to the same count
flow_threads=8
# the top's function checks run longest (mutants 846 s of the step's 850 s at 6 cores, serial CI
# of commit c9d6210), so they start at once, with the cores that the flow leaves
top_cores=6
# the partition's function checks (173 s at 6 cores, serial CI) take over the flow's cores
chan_cores=6
# early sign-off, partition then top, with the 2 cores that are left: the early runs take the cores
# of their CPU affinity (no -j in the Makefile's early-chan and early-top), and the top's abstract
# and synthesis take TOP_THREADS
early_cores=2
chan_odb=build/d2d_chan/4_2_scan.odb

if ((flow_threads + top_cores > ci_threads || top_cores + chan_cores + early_cores > ci_threads)); then
    echo "ci: the lanes hold more than $ci_threads threads at a time" \
        "(flow $flow_threads + top $top_cores, then top $top_cores + chan $chan_cores + early $early_cores)"
    exit 1
fi

ci_start=$SECONDS
steps=()

# step NAME COMMAND...: runs COMMAND with its output in build/ci/NAME.log, says how it ended, and
# leaves "pass" or "FAIL" in build/ci/NAME.result for the summary
step() {
    local name=$1
    shift
    local log=$ci_dir/$name.log
    local start=$SECONDS
    if "$@" >"$log" 2>&1; then
        echo "pass $((SECONDS - start))" >"$ci_dir/$name.result"
        echo "ci: $name passed in $((SECONDS - start)) s (started at $((start - ci_start)) s)"
    else
        echo "FAIL $((SECONDS - start))" >"$ci_dir/$name.result"
        echo "ci: $name FAILED in $((SECONDS - start)) s (started at $((start - ci_start)) s)"
    fi
}

# early sign-off reads the partition's scan-stitched placement; without it, make would start the
# flow again on 2 cores, so the step fails here and points at the flow's log
early() {
    if [ ! -f "$chan_odb" ]; then
        echo "ci: $chan_odb was not built; see $ci_dir/flow_chan.log"
        return 1
    fi
    taskset -c "$early_cpus" make TOP_THREADS="$early_cores" "$1"
}

trap 'echo "ci: interrupted"; kill $(jobs -p) 2>/dev/null; exit 1' INT TERM

for tool in signoff yosys verilator openroad python3 taskset; do
    steps+=("tool_$tool")
    step "tool_$tool" command -v "$tool"
done
# the last early_cores CPUs of those CI may use
early_cpus=$(python3 -c 'import os, sys; print(",".join(map(str, sorted(os.sched_getaffinity(0))[-int(sys.argv[1]):])))' "$early_cores")

steps+=(model_check)
step model_check python3 model/d2d_ref.py --check

steps+=(signoff_top flow_chan signoff_chan early_chan early_top)
step signoff_top signoff run signoff/d2d_top.toml --only lock,design,bench,coverage,mutants \
    -j "$top_cores" --out "$ci_dir/signoff_top" &
step flow_chan make flow_threads="$flow_threads" ci-flow
step signoff_chan signoff run signoff/d2d_chan.toml --only lock,design,bench,coverage,mutants \
    -j "$chan_cores" --out "$ci_dir/signoff_chan" &
{
    step early_chan early early-chan
    step early_top early early-top
} &
wait

passed=0
failures=()
for name in "${steps[@]}"; do
    if [ "$(cut -d' ' -f1 "$ci_dir/$name.result" 2>/dev/null)" = pass ]; then
        passed=$((passed + 1))
    else
        failures+=("$name")
        echo "ci: $name failed; last lines of $ci_dir/$name.log:"
        tail -n 25 "$ci_dir/$name.log" 2>/dev/null || echo "(no log)"
    fi
done

echo "ci: failed steps: ${failures[*]:-none}"
echo "$passed passed, ${#failures[@]} failed, in $((SECONDS - ci_start)) s"
[ "${#failures[@]}" -eq 0 ]
