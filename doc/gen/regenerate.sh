#!/bin/sh
# Writes the generated fragments and pictures of the integration and congestion documents from the
# routed databases in build/. Run from the repository's root:
#   sh doc/gen/regenerate.sh [SCRATCH]
# SCRATCH (default build/h_docs) takes the heat maps and the intermediate files. Each step stops
# the script when it fails. Threads: the global routes run with USAGE_THREADS (default 2).
# The databases, sign-off folders and run labels below are the defaults; each can be set from the
# environment (CHAN_DB, CHAN_LABEL, ...) to document other runs. Every label names the run, the
# command that made it and its commit.
set -eu

scratch=${1:-build/h_docs}
threads=${USAGE_THREADS:-2}
# the partition, revision A: run R8 (record runs/r8_chan_route.rst)
chan_db=${CHAN_DB:-build/d2d_chan/6_3_final.odb}
chan_def=${CHAN_DEF:-build/d2d_chan/6_3_final.def}
chan_map=${CHAN_MAP:-build/d2d_chan/reports/5_2_congestion.csv}       # the global router's own map
chan_png=${CHAN_PNG:-build/d2d_chan/reports/5_2_congestion.png}       # its picture, congestion_image.py
chan_signoff=${CHAN_SIGNOFF:-build/signoff/d2d_chan}                  # signoff run signoff/d2d_chan.toml --record
chan_run=${CHAN_RUN:-R8}                                              # the run's name in table titles
chan_label=${CHAN_LABEL:-run R8, make route-chan on commit 9c3d200}
# the partition, revision B: the ECO on that run (record runs/eco_r8.rst)
eco_db=${ECO_DB:-build/d2d_chan_eco/6_final.odb}
eco_def=${ECO_DEF:-build/d2d_chan_eco/6_final.def}
eco_signoff=${ECO_SIGNOFF:-build/signoff/d2d_chan_b}                  # signoff run signoff/d2d_chan_b.toml --record
eco_run=${ECO_RUN:-revision B on R8}                                  # its name in table titles
eco_label=${ECO_LABEL:-revision B, the ECO on run R8 by make eco-chan-b on commit 9c3d200}
# the block: run T15 (record runs/t15_top_route.rst)
top_db=${TOP_DB:-build/d2d_top/final.odb}
top_label=${TOP_LABEL:-run T15, make final-top on commit 9c3d200 and make eco-top on commit 77942cb}
# the picture of the partition's own map in the congestion document
chan_image=${CHAN_IMAGE:-doc/images/d2d_chan_r8_congestion.png}
macro_lef=$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef
mkdir -p "$scratch" doc/images

# pins of both levels; revision B's partition must give the partition's rows (its table is written
# with the partition's source line, so that cmp compares the rows)
PIN_DB=$chan_db PIN_OUT=doc/gen/pins_d2d_chan.inc \
  PIN_SOURCE="$chan_db ($chan_label)" \
  openroad -no_init -no_splash -threads 1 -exit doc/gen/pin_table.tcl
PIN_DB=$eco_db PIN_OUT=$scratch/pins_d2d_chan_b.inc \
  PIN_SOURCE="$chan_db ($chan_label)" \
  openroad -no_init -no_splash -threads 1 -exit doc/gen/pin_table.tcl
cmp doc/gen/pins_d2d_chan.inc "$scratch/pins_d2d_chan_b.inc"
PIN_DB=$top_db PIN_OUT=doc/gen/pins_d2d_top.inc \
  PIN_SOURCE="$top_db ($top_label)" \
  openroad -no_init -no_splash -threads 1 -exit doc/gen/pin_table.tcl

# global-route usage: the route each database holds, and a new global route of each placement
export QT_QPA_PLATFORM=offscreen
USAGE_DB=$chan_db USAGE_DIR=$scratch/stored_chan USAGE_REFERENCE=$chan_map USAGE_THREADS=$threads \
  openroad -no_init -no_splash -gui -exit doc/gen/channel_usage.tcl
USAGE_DB=$eco_db USAGE_DIR=$scratch/stored_eco USAGE_THREADS=$threads \
  openroad -no_init -no_splash -gui -exit doc/gen/channel_usage.tcl
USAGE_DB=$chan_db USAGE_DIR=$scratch/fresh_chan USAGE_ROUTE=fresh USAGE_THREADS=$threads \
  openroad -no_init -no_splash -gui -exit doc/gen/channel_usage.tcl > "$scratch/fresh_chan.log" 2>&1
USAGE_DB=$eco_db USAGE_DIR=$scratch/fresh_eco USAGE_ROUTE=fresh USAGE_THREADS=$threads \
  openroad -no_init -no_splash -gui -exit doc/gen/channel_usage.tcl > "$scratch/fresh_eco.log" 2>&1

# detailed-route wire in the channels, the summary and the pictures
python3 doc/gen/channel_wires.py "$chan_def" "$scratch/wires_chan.json"
python3 doc/gen/channel_wires.py "$eco_def" "$scratch/wires_eco.json" "$chan_def"
CHAN_RUN=$chan_run python3 doc/gen/channel_summary.py doc/gen/channel_figures.inc \
  "$chan_db and .def ($chan_label) and $eco_db and .def ($eco_label), through doc/gen/channel_usage.tcl and doc/gen/channel_wires.py" \
  "$scratch/stored_chan" "$scratch/stored_eco" "$scratch/fresh_chan" "$scratch/fresh_eco" "$scratch/wires_chan.json" "$scratch/wires_eco.json"
python3 doc/gen/macro_slack.py doc/gen/macro_slack.inc \
  "signoff run signoff/d2d_chan.toml --record on $chan_db ($chan_label) and signoff run signoff/d2d_chan_b.toml --record on $eco_db ($eco_label)" \
  "run $chan_run=$chan_signoff" "$eco_run=$eco_signoff"
# scan chains of both partition layouts, traced by the project's check script
for run in chan:$chan_db eco:$eco_db; do
  DATABASE=${run#*:} OUT_DIR=$scratch/scan_${run%%:*} openroad -no_init -no_splash -threads 1 -exit scripts/scan_chains.tcl \
    > "$scratch/scan_${run%%:*}.log" 2>&1
  grep -q '^SCAN TRACE PASS' "$scratch/scan_${run%%:*}.log"
done
CHAN_RUN=$chan_run python3 doc/gen/scan_table.py doc/gen/scan_d2d_chan_b.inc \
  "scripts/scan_chains.tcl on $chan_db ($chan_label) and $eco_db ($eco_label)" \
  "$scratch/scan_chan/chains.txt" "$scratch/scan_eco/chains.txt"
cp "$chan_png" "$chan_image"
python3 flow/d2d_chan/congestion_image.py "$scratch/fresh_eco/usage_All.csv" "$eco_def" "$macro_lef" \
  doc/images/d2d_chan_b_congestion.png
python3 doc/gen/usage_delta_image.py "$scratch/fresh_chan/usage_All.csv" "$scratch/fresh_eco/usage_All.csv" \
  "$scratch/fresh_eco/regions.txt" "$scratch/wires_eco.json" doc/images/d2d_chan_b_congestion_change.png
echo "REGENERATE PASS"
