#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "${BASH_SOURCE[0]}")/../.." && pwd)
rtl=$root/rtl
work=$root/build/crossing

while [ $# -gt 0 ]; do
  case $1 in
    --rtl)
      rtl=$2
      shift 2
      ;;
    -*)
      echo "usage: run.sh [--rtl DIR] [WORK_DIR]" >&2
      exit 2
      ;;
    *)
      work=$1
      shift
      ;;
  esac
done

for tool in iverilog vvp timeout; do
  if ! command -v "$tool" > /dev/null; then
    echo "run.sh: $tool not found" >&2
    exit 1
  fi
done

sources=()
for module in sync_2ff reset_sync reg_port reg_bridge; do
  if [ ! -f "$rtl/$module.sv" ]; then
    echo "run.sh: $rtl/$module.sv not found" >&2
    exit 1
  fi
  sources+=("$rtl/$module.sv")
done

if [ -z "$work" ] || [ "$work" = / ]; then
  echo "run.sh: bad work folder '$work'" >&2
  exit 2
fi
rm -rf "$work"
mkdir -p "$work"

iverilog -g2012 -o "$work/reg_reset_tb.vvp" -s reg_reset_tb \
  "${sources[@]}" "$root/tests/crossing/reg_reset_tb.sv" 2>&1 | tee "$work/compile.log"

# vvp returns 0 from $finish whatever the bench printed, so the verdict is the last line
status=0
timeout 120 vvp -n "$work/reg_reset_tb.vvp" > "$work/sim.log" 2>&1 || status=$?
cat "$work/sim.log"
if [ "$status" -ne 0 ]; then
  echo "run.sh: vvp exited with status $status" >&2
  exit 1
fi
if [ "$(tail -n 1 "$work/sim.log")" != "CROSSING PASS" ]; then
  exit 1
fi
