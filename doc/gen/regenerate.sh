#!/bin/sh
# Writes the generated fragments and pictures of the integration and congestion documents from the
# routed databases in build/. Run from the repository's root:
#   sh doc/gen/regenerate.sh [SCRATCH]
# SCRATCH (default build/h_docs) takes the heat maps and the intermediate files. Each step stops
# the script when it fails. Threads: the global routes run with USAGE_THREADS (default 2).
set -eu

scratch=${1:-build/h_docs}
threads=${USAGE_THREADS:-2}
chan_db=build/d2d_chan/6_3_final.odb      # run R7: make route-chan on commit a04b0ed
chan_def=build/d2d_chan/6_3_final.def
chan_map=build/d2d_chan/reports/5_2_congestion.csv
eco_db=build/d2d_chan_eco/6_final.odb     # revision B: make eco-chan-b on commit 6bf0120
eco_def=build/d2d_chan_eco/6_final.def
top_db=build/t8_top/final.odb             # run T8: make final-top on commit ad8443f
macro_lef=$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef
mkdir -p "$scratch" doc/images

# pins of both levels; revision B's partition must give the partition's rows
PIN_DB=$chan_db PIN_OUT=doc/gen/pins_d2d_chan.inc \
  PIN_SOURCE="$chan_db (run R7, make route-chan on commit a04b0ed)" \
  openroad -no_init -no_splash -threads 1 -exit doc/gen/pin_table.tcl
PIN_DB=$eco_db PIN_OUT=$scratch/pins_d2d_chan_b.inc \
  PIN_SOURCE="$chan_db (run R7, make route-chan on commit a04b0ed)" \
  openroad -no_init -no_splash -threads 1 -exit doc/gen/pin_table.tcl
cmp doc/gen/pins_d2d_chan.inc "$scratch/pins_d2d_chan_b.inc"
PIN_DB=$top_db PIN_OUT=doc/gen/pins_d2d_top.inc \
  PIN_SOURCE="$top_db (run T8, make final-top on commit ad8443f)" \
  openroad -no_init -no_splash -threads 1 -exit doc/gen/pin_table.tcl

# global-route usage: the route each database holds, and a new global route of each placement
export QT_QPA_PLATFORM=offscreen
USAGE_DB=$chan_db USAGE_DIR=$scratch/stored_r7 USAGE_REFERENCE=$chan_map USAGE_THREADS=$threads \
  openroad -no_init -no_splash -gui -exit doc/gen/channel_usage.tcl
USAGE_DB=$eco_db USAGE_DIR=$scratch/stored_b USAGE_THREADS=$threads \
  openroad -no_init -no_splash -gui -exit doc/gen/channel_usage.tcl
USAGE_DB=$chan_db USAGE_DIR=$scratch/fresh_r7 USAGE_ROUTE=fresh USAGE_THREADS=$threads \
  openroad -no_init -no_splash -gui -exit doc/gen/channel_usage.tcl > "$scratch/fresh_r7.log" 2>&1
USAGE_DB=$eco_db USAGE_DIR=$scratch/fresh_b USAGE_ROUTE=fresh USAGE_THREADS=$threads \
  openroad -no_init -no_splash -gui -exit doc/gen/channel_usage.tcl > "$scratch/fresh_b.log" 2>&1

# detailed-route wire in the channels, the summary and the pictures
python3 doc/gen/channel_wires.py $chan_def "$scratch/wires_r7.json"
python3 doc/gen/channel_wires.py $eco_def "$scratch/wires_b.json" $chan_def
python3 doc/gen/channel_summary.py doc/gen/channel_figures.inc \
  "$chan_db and .def (run R7, make route-chan on commit a04b0ed) and $eco_db and .def (revision B, make eco-chan-b on commit 6bf0120), through doc/gen/channel_usage.tcl and doc/gen/channel_wires.py" \
  "$scratch/stored_r7" "$scratch/stored_b" "$scratch/fresh_r7" "$scratch/fresh_b" "$scratch/wires_r7.json" "$scratch/wires_b.json"
python3 doc/gen/macro_slack.py doc/gen/macro_slack.inc \
  "signoff run signoff/d2d_chan.toml --record on run R7 (commit a04b0ed) and signoff run signoff/d2d_chan_b.toml --record on revision B (commit 6bf0120)" \
  "run R7=build/signoff/d2d_chan" "revision B=build/signoff/d2d_chan_b"
# scan chains of both partition layouts, traced by the project's check script
for run in r7:$chan_db b:$eco_db; do
  DATABASE=${run#*:} OUT_DIR=$scratch/scan_${run%%:*} openroad -no_init -no_splash -threads 1 -exit scripts/scan_chains.tcl \
    > "$scratch/scan_${run%%:*}.log" 2>&1
  grep -q '^SCAN TRACE PASS' "$scratch/scan_${run%%:*}.log"
done
python3 doc/gen/scan_table.py doc/gen/scan_d2d_chan_b.inc \
  "scripts/scan_chains.tcl on $chan_db (run R7, commit a04b0ed) and $eco_db (revision B, commit 6bf0120)" \
  "$scratch/scan_r7/chains.txt" "$scratch/scan_b/chains.txt"
cp build/d2d_chan/reports/5_2_congestion.png doc/images/d2d_chan_r7_congestion.png
python3 flow/d2d_chan/congestion_image.py "$scratch/fresh_b/usage_All.csv" $eco_def $macro_lef \
  doc/images/d2d_chan_b_congestion.png
python3 doc/gen/usage_delta_image.py "$scratch/fresh_r7/usage_All.csv" "$scratch/fresh_b/usage_All.csv" \
  "$scratch/fresh_b/regions.txt" "$scratch/wires_b.json" doc/images/d2d_chan_b_congestion_change.png
echo "REGENERATE PASS"
