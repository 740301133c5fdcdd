#!/usr/bin/env bash
# make signoff: every level from a clean checkout to GDS, revision B's ECO, the top's ECO, sign-off
# of the four configurations with --record, both check sets and the hand-off. Steps that read
# nothing of each other run side by side; a step waits for those whose files it reads:
#
#   route-chan
#   signoff-chan   |  eco, then signoff-chan-b  |  top-final       (the partition's three users)
#   top-b                                                          (revision B's views and GDS)
#   top-eco                                                        (reads both partitions' sign-off)
#   signoff-top    |  signoff-top-b                                (their levels check reads the partitions')
#   checks         |  checks-b
#   handoff
#
# Every step runs even when one before it failed, and the script fails if any did. Each step's
# output goes to build/signoff_steps/STEP.log. Thread counts are pinned: the flows use their own
# (8 for the partition, 4 for the top and the ECO), and each sign-off run here gets SIGNOFF_JOBS.
set -u
make_cmd=${MAKE:-make}
log_dir=build/signoff_steps
mkdir -p "$log_dir"
rm -f "$log_dir"/*.log "$log_dir"/failed
start=$(date +%s)

step() {
  local name=$1
  local begin=$(date +%s)
  if $make_cmd --no-print-directory "signoff-step-$name" > "$log_dir/$name.log" 2>&1; then
    echo "make signoff: $name passed in $(( $(date +%s) - begin )) s"
  else
    echo "make signoff: $name FAILED in $(( $(date +%s) - begin )) s (see $log_dir/$name.log)"
    echo "$name" >> "$log_dir/failed"
  fi
}

step route-chan
step signoff-chan &
{ step eco; step signoff-chan-b; } &
step top-final &
wait
step top-b
step top-eco
step signoff-top &
step signoff-top-b &
wait
step checks &
step checks-b &
wait
step handoff

echo "make signoff: $(( $(date +%s) - start )) s in all"
if [ -s "$log_dir/failed" ]; then
  echo "make signoff: failed: $(tr '\n' ' ' < "$log_dir/failed")"
  exit 1
fi
echo "make signoff: every step passed"
