#!/bin/sh
set -u

cd "$(dirname "$0")/.."
root=$(pwd)

rtl=rtl
design=design.json
out=build/four_state
while [ $# -gt 0 ]; do
  case $1 in
    --rtl) rtl=$2; shift 2 ;;
    --design) design=$2; shift 2 ;;
    --out) out=$2; shift 2 ;;
    *) echo "usage: tools/four_state_check.sh [--rtl DIR] [--design FILE] [--out DIR]" >&2; exit 2 ;;
  esac
done
[ -d "$rtl" ] || { echo "four-state check FAILED: no RTL folder $rtl"; exit 1; }
rtl=$(cd "$rtl" && pwd)
mkdir -p "$out"
out=$(cd "$out" && pwd)
log=$out/simulation.log
rm -f "$log"

# files
kit=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref
{
  # the clock-gate cell's latch is a primitive of sg13g2_udp.v, without which sg13g2_stdcell.v does not compile
  echo "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
  echo "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
  # each memory's model after the core model of its kind
  python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["macros"]))' "$design" | while read -r macro; do
    case $macro in
      RM_IHPSG13_2P_*) echo "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" ;;
      RM_IHPSG13_1P_*) echo "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" ;;
    esac
    echo "$kit/sg13g2_sram/verilog/$macro.v"
  done
  python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$design" \
    | sed -e "s#^rtl/#$rtl/#" -e "s#^[^/]#$root/&#"
  echo "$root/tb/tb_four_state.sv"
} > "$out/files.f" || { echo "four-state check FAILED: no file list"; exit 1; }

# simulation from X
threads=${TOOL_THREADS:-3}
(cd "$out" && poppy sim -f files.f -DFUNCTIONAL --timescale 1ns/1ps --top tb_four_state --seed 1 \
  --threads "$threads" --build-threads "$threads") > "$log" 2>&1
status=$?

grep -E '^(checking|reg_rst_n|core_rst_n|cycle [0-9]+:|s_pix_tready|four-state)| was unknown$' "$log"
if [ $status -ne 0 ]; then
  echo "four-state check FAILED: the simulator exited with $status (see $log)"
  exit 1
fi
if ! grep -q '^four-state check PASSED' "$log" || grep -q 'four-state check FAILED' "$log"; then
  echo "four-state check FAILED: no passing result in $log"
  exit 1
fi
echo "four-state check passed on $rtl"
