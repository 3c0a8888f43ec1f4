#!/bin/sh
set -u

cd "$(dirname "$0")/.."
root=$(pwd)

design=
out=
while [ $# -gt 0 ]; do
  case $1 in
    --design) design=$2; shift 2 ;;
    --out) out=$2; shift 2 ;;
    *) echo "usage: tools/stream_window.sh --design DESIGN.json --out DIR" >&2; exit 2 ;;
  esac
done
[ -n "$design" ] && [ -n "$out" ] || { echo "usage: tools/stream_window.sh --design DESIGN.json --out DIR" >&2; exit 2; }
[ -f "$design" ] || { echo "stream window FAILED: no $design"; exit 1; }
mkdir -p "$out" || { echo "stream window FAILED: cannot make $out"; exit 1; }
out=$(cd "$out" && pwd)
log=$out/simulation.log
rm -f "$log"

# files: the kit's cell and memory models, the level's sources and bench, and the monitor
kit=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref
python3 - "$design" "$root" "$kit" > "$out/files.f" <<'PYTHON' || { echo "stream window FAILED: no file list"; exit 1; }
import json, re, sys
design, root, kit = sys.argv[1:4]
description = json.load(open(design))
sources = [f"{root}/{path}" for path in description["files"]]
masters = sorted({name for path in sources for name in re.findall(r"RM_IHPSG13_\w+", open(path).read())})
print(f"{kit}/sg13g2_stdcell/verilog/sg13g2_udp.v")
print(f"{kit}/sg13g2_stdcell/verilog/sg13g2_stdcell.v")
print(f"{kit}/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v")
print(f"{kit}/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v")
for master in masters:
    print(f"{kit}/sg13g2_sram/verilog/{master}.v")
print("\n".join(sources))
print("\n".join(f"{root}/{path}" for path in description["bench"]["files"]))
print(f"{root}/tests/cases/stream_window_monitor.sv")
defines = description["bench"].get("defines") or {}
for name, value in defines.items():
    print(f"+define+{name}={value}".replace('"', '\\"'))
PYTHON

# the workload run, from the project's root as the sign-off runs it
threads=${TOOL_THREADS:-3}
period=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' "$design")
poppy sim -f "$out/files.f" -DFUNCTIONAL --timescale 1ns/1ps --top tb_azimuthal_integrator --seed 1 \
  --threads "$threads" --build-threads "$threads" +test=workload +seed=1 +period_ns="$period" > "$log" 2>&1
status=$?

grep -E '^(run |FIGURE |BENCH |stream window)' "$log"
if [ $status -ne 0 ] || ! grep -q '^BENCH PASS' "$log"; then
  echo "stream window FAILED: the workload run did not pass (see $log)"
  exit 1
fi
window=$(sed -n 's/^stream window: frame 1 from \([0-9.]*\) ns to \([0-9.]*\) ns.*/\1 \2/p' "$log")
set -- $window
if [ $# -ne 2 ] || [ "$1" = "-1.000" ] || [ "$2" = "-1.000" ]; then
  echo "stream window FAILED: no window of frame 1 in $log"
  exit 1
fi
echo "from_ns = $1" > "$out/window.txt"
echo "to_ns = $2" >> "$out/window.txt"
cat "$out/window.txt"
