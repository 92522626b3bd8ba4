#!/bin/bash
# Four-state reset check in Icarus Verilog. Usage: scripts/xcheck.sh [asap7|ihp] [RTL files ...]
set -euo pipefail
cd "$(dirname "$0")/.."

level=${1:-asap7}
[ $# -gt 0 ] && shift
case $level in
  asap7) period=0.8;   reg_period=10; other=rtl/clock_gate_ihp.sv ;;
  ihp)   period=5.333; reg_period=20; other=rtl/clock_gate_asap7.sv ;;
  *)     echo "usage: $0 [asap7|ihp] [RTL files ...]" >&2; exit 2 ;;
esac

design=designs/trig_$level.json
if [ $# -gt 0 ]; then
  files=("$@")
elif [ -f "$design" ]; then
  read -r -a files <<< "$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$design")"
else
  files=()
  for f in rtl/*.sv; do [ "$f" != "$other" ] && files+=("$f"); done
fi

work=$(mktemp -d "${TMPDIR:-/tmp}/xcheck.XXXXXX")
trap 'rm -rf "$work"' EXIT

# Icarus cannot run the RTL's concurrent assertions, so it skips them; the Verilator bench runs them.
if ! iverilog -g2012 -gsupported-assertions -s xcheck_tb -o "$work/sim" \
     tb/xcheck_tb.sv tests/xcheck_cells.v "${files[@]}" > "$work/build.log" 2>&1; then
  grep -v "sorry: constant selects\|cannot be synthesized\|to be synthesized" "$work/build.log" >&2
  echo "XCHECK FAIL: Icarus Verilog could not build the RTL" >&2
  exit 1
fi

vvp -n "$work/sim" +period_ns=$period +reg_period_ns=$reg_period | tee "$work/run.log"
grep -q "^XCHECK PASS" "$work/run.log"
