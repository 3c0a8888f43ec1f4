#!/bin/sh
set -u

cd "$(dirname "$0")/.."
root=$(pwd)

run=bursts
out=build/lane_repeats
lanes=3
run_needed=4
burst_needed=16
while [ $# -gt 0 ]; do
  case $1 in
    --run) run=$2; shift 2 ;;
    --out) out=$2; shift 2 ;;
    *) echo "usage: tools/lane_repeats.sh [--run NAME] [--out DIR]" >&2; exit 2 ;;
  esac
done
mkdir -p "$out" || { echo "lane repeat check FAILED: cannot make $out"; exit 1; }
out=$(cd "$out" && pwd)
log=$out/simulation.log
rm -f "$log"
for kind in parameters pixels table profile; do
  [ -f "tests/cases/${run}_$kind.hex" ] || { echo "lane repeat check FAILED: no tests/cases/${run}_$kind.hex"; exit 1; }
done

# files
# The testbench reads its case from tests/cases below the folder that it runs in.
ln -sfn "$root/tests" "$out/tests"
kit=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref
{
  echo "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
  echo "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
  echo "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
  echo "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_1024x32_c2_bm_bist.v"
  echo "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  echo "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_1024x64_c2_bm_bist.v"
  python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))' \
    | sed "s#^#$root/#"
  echo "$root/tb/tb_azimuthal_integrator.sv"
  echo "$root/tb/lane_repeat_monitor.sv"
} > "$out/files.f" || { echo "lane repeat check FAILED: no file list"; exit 1; }

# bench run with the monitor bound into every lane
threads=${TOOL_THREADS:-3}
(cd "$out" && poppy sim -f files.f -DFUNCTIONAL --timescale 1ns/1ps --top tb_azimuthal_integrator --seed 1 \
  --threads "$threads" --build-threads "$threads" +test="$run" +seed=1) > "$log" 2>&1
status=$?

grep -E '^(run |FIGURE |BENCH |ERROR)' "$log"
failed=0
if [ $status -ne 0 ]; then
  echo "lane repeat check FAILED: the simulator exited with $status (see $log)"
  failed=1
fi
if ! grep -q '^BENCH PASS' "$log" || grep -q '^BENCH FAIL' "$log"; then
  echo "lane repeat check FAILED: the bench did not pass run $run"
  failed=1
fi
if ! grep -q '^FIGURE stall_cycles 0$' "$log"; then
  echo "lane repeat check FAILED: run $run reported no zero stall figure"
  failed=1
fi

# table of each lane
# The run limit is four back-to-back contributions, the shortest run in which the sum register and
# both delayed copies hold the bin at once. The dispatcher sends each pixel to the lane with the most
# free credits, so a lane fed on every cycle soon loses its turn, and the far lane (lane 2) gets no
# longer run in the bursts run.
awk -v lanes="$lanes" -v run_needed="$run_needed" -v burst_needed="$burst_needed" '
  BEGIN {
    printf "%4s %13s %10s %10s %10s %10s %8s %8s\n", "lane", "contributions", "distance 1", "distance 2",
      "distance 3", "distance 4", "run", "burst"
  }
  /^lane repeats / {
    if (!match($3, /g_lane\[[0-9]+\]/)) next
    lane = substr($3, RSTART + 7, RLENGTH - 8)
    found++
    printf "%4s %13s %10s %10s %10s %10s %8s %8s\n", lane, $5, $7, $8, $9, $10, $12, $14
    for (distance = 1; distance <= 4; distance++)
      if ($(6 + distance) < 1) {
        printf "lane repeat check FAILED: lane %s has no repeat at distance %d\n", lane, distance
        bad = 1
      }
    if ($12 < run_needed) {
      printf "lane repeat check FAILED: lane %s has no run of %d back-to-back contributions, its longest is %d\n",
        lane, run_needed, $12
      bad = 1
    }
    if ($14 < burst_needed) {
      printf "lane repeat check FAILED: lane %s has no same-bin burst of %d, its longest is %d\n", lane, burst_needed, $14
      bad = 1
    }
  }
  END {
    if (found != lanes) {
      printf "lane repeat check FAILED: %d lane monitors reported, %d expected\n", found, lanes
      bad = 1
    }
    exit bad
  }' "$log" || failed=1

if [ $failed -ne 0 ]; then
  exit 1
fi
echo "lane repeat check passed on run $run"
