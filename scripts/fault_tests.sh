#!/usr/bin/env bash
# The tests of the functional faults, each run on the RTL before its mend and on the RTL after it,
# with the same bench (the checkout's tb/). The run records "Functional faults at the ports" (faults
# 1 to 7, mended at once after 8a6ac81) and "Functional faults: PRBS slots and the RETRAIN event"
# (faults 8 and 9, mended at once after 0ad478a) quote its summary.
#
#   scripts/fault_tests.sh [AFTER]     (a commit; default HEAD)
#
# The bench is built with Verilator as sign-off's bench check builds it (same flags, without its
# probe); each test is one run of the bench with +test=NAME. Every test must fail on its BEFORE
# commit with its fault's own mismatch in the log (a fixed string), and pass on AFTER: a test that
# passes before, fails before without that mismatch (the bench also checks rules that came later,
# such as the pins in reset), fails after, or whose run ends without BENCH PASS or BENCH FAIL (a
# crash or the watchdog's time-out) fails the script.
# Outside CI: it builds five benches (about 5 min each at 3 jobs).
set -uo pipefail
cd "$(dirname "$0")/.."

after=${1:-HEAD}
out=build/fault_tests
jobs=3          # make jobs of each Verilator build
timeout_s=600   # seconds for one test run; the longest here takes under 60 s

# fault|level|test|further plusargs (as the design descriptions give them)|commit before the mend|
# the fault's mismatch on that commit
tests=(
  "1|top|ring_gap||8a6ac81|RESP for address 0x000, the request was 0x001"
  "2|top|link_stop+reset|+verilator+rand+reset+1|8a6ac81|EVENT frames left on ring_out with clk_link stopped since reset"
  "2|chan|link_stop+reset|+verilator+rand+reset+1|8a6ac81|the first register written after reset"
  "3|chan|prbs_alias||8a6ac81|payloads reached fab_rx while the base die trained"
  "4|chan|nak_slot||8a6ac81|an IDLE left inside the replay"
  "5|chan|answer_slot||8a6ac81|a CTRL answer (op 5) left inside the replay"
  "6|chan|limits||8a6ac81|link downs within 8 cycles of the write, expected 1"
  "7|chan|restart_store||8a6ac81|CNT_UNCHARGED reads 6 after 6 restarts"
  "8|chan|void_slots||0ad478a|reads as a CRC-good flit under the peer's maps"
  "9|chan|retrain_edge||0ad478a|RETRAIN with detail"
)

rtl_files() {  # the level's RTL file list, from its design description
  python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$1"
}

build_bench() {  # build_bench REV LEVEL: builds $out/REV/LEVEL/bench
  local rev=$1 level=$2 json top dir files
  case $level in
    chan) json=designs/d2d_chan.json; top=d2d_chan_tb ;;
    top) json=design.json; top=d2d_top_tb ;;
  esac
  dir=$out/$rev/$level
  rm -rf "$dir"; mkdir -p "$dir"
  files=""
  for f in $(rtl_files $json); do files="$files $out/$rev/src/$f"; done
  verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
    -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --Mdir "$dir/obj" --cc --main --exe \
    --prefix Vbench --top-module $top -o bench --x-initial unique --x-assign unique \
    -Itb -I$out/$rev/src/rtl $out/cells.sv rtl/models/fakeregfile_64x64.v $files \
    tb/d2d_tb_pkg.sv tb/d2d_peer.sv tb/d2d_chan_env.sv tb/d2d_vector_check.sv tb/$top.sv \
    > "$dir/build.log" 2>&1 || { echo "verilator failed: $dir/build.log"; return 1; }
  make -s -C "$dir/obj" -f Vbench.mk -j $jobs OPT_FAST=-O1 OPT_GLOBAL=-O1 >> "$dir/build.log" 2>&1 \
    || { echo "C++ build failed: $dir/build.log"; return 1; }
}

# behavioural models of the two kit cells that the RTL instantiates (d2d_clock_gate.v,
# d2d_reset_sync.v), with the kit's functions: a latch-based clock gate and a flop with
# asynchronous active-low reset and set and an inverted output
mkdir -p $out
cat > $out/cells.sv <<'CELLS'
module ICGx1_ASAP7_75t_L(output wire GCLK, input wire CLK, input wire ENA, input wire SE);
  logic enable;
  always_latch if (!CLK) enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule
// the reset and set act on their level: a flop whose RESETN is low from time 0, with its clock
// stopped, is cleared at once (start rises once at time 0 to evaluate it)
module DFFASRHQNx1_ASAP7_75t_L(output wire QN, input wire CLK, input wire D, input wire RESETN, input wire SETN);
  logic state;
  bit start = 1'b0;
  initial start = 1'b1;
  always @(posedge CLK or negedge RESETN or negedge SETN or posedge start)
    if (!SETN) state <= 1'b1;
    else if (!RESETN) state <= 1'b0;
    else if (CLK) state <= D;
  assign QN = ~state;
endmodule
CELLS

status=0
# one bench per level on AFTER, and one per level that a test needs on each BEFORE commit
declare -A needed=()
for entry in "${tests[@]}"; do
  IFS='|' read -r fault level test extra before pattern <<< "$entry"
  needed["$before $level"]=1
done
prepare() {  # prepare NAME COMMIT: the RTL of COMMIT in $out/NAME/src
  local name=$1 commit=$2
  rm -rf $out/$name; mkdir -p $out/$name/src
  git archive "$commit" rtl | tar -x -C $out/$name/src || { echo "no RTL at $commit"; exit 1; }
  git rev-parse --short "$commit" > $out/$name/commit
}
prepare after "$after"
for level in chan top; do
  build_bench after $level || exit 1
done
for key in "${!needed[@]}"; do
  read -r before level <<< "$key"
  [ -e $out/before_$before/commit ] || prepare before_$before $before
  build_bench before_$before $level || exit 1
done

summary=$out/summary.txt
{
  echo "fault tests: after = $(cat $out/after/commit), bench of $(git rev-parse --short HEAD)$(git diff --quiet HEAD -- tb || echo ' with uncommitted tb changes')"
  printf '%-5s %-5s %-16s %-8s %-7s %-7s %s\n' fault level test before_at before after verdict
} > $summary
for entry in "${tests[@]}"; do
  IFS='|' read -r fault level test extra before pattern <<< "$entry"
  declare -A result=()
  for rev in before_$before after; do
    log=$out/$rev/$level/$test.log
    # the bench reads its vector files from tests/cases, relative to the checkout
    timeout $timeout_s $out/$rev/$level/obj/bench +test=$test ${extra:-} > "$log" 2>&1
    if grep -q "BENCH PASS" "$log"; then result[$rev]=pass
    elif grep -q "BENCH FAIL" "$log"; then result[$rev]=fail
    else result[$rev]=none
    fi
  done
  # a failure before the mend counts only with the fault's own mismatch
  if [ "${result[before_$before]}" = fail ] && ! grep "^MISMATCH" $out/before_$before/$level/$test.log | grep -qF -- "$pattern"; then
    result[before_$before]=other
  fi
  verdict=ok
  if [ "${result[before_$before]}" != fail ] || [ "${result[after]}" != pass ]; then verdict=MISS; status=1; fi
  printf '%-5s %-5s %-16s %-8s %-7s %-7s %s\n' $fault $level $test $before ${result[before_$before]} ${result[after]} $verdict >> $summary
  unset result
done
cat $summary
[ $status -eq 0 ] && echo "FAULT TESTS PASS" || echo "FAULT TESTS FAIL"
exit $status
