#!/bin/bash
# Scan shift through every chain of a level. Usage: scripts/scan_shift.sh LEVEL DATABASE|NETLIST LIBERTY...
# SCAN_CHAIN_LIST names the flow's chain list to compare with, SCAN_SHIFT_WORK the work folder.
set -euo pipefail
cd "$(dirname "$0")/.."

if [ $# -lt 3 ]; then
  echo "usage: $0 trig_asap7|trig_ihp DATABASE.odb|NETLIST.v LIBERTY..." >&2
  exit 2
fi
level=$1
source=$2
shift 2
case $level in
  trig_asap7) kit=asap7; period=10 ;;
  trig_ihp)   kit=ihp;   period=40 ;;
  *) echo "unknown level $level" >&2; exit 2 ;;
esac

fail() {
  echo "SCAN SHIFT FAIL: $*" >&2
  exit 1
}

work=${SCAN_SHIFT_WORK:-build/own_checks/$level/scan_shift}
rm -rf "$work"
mkdir -p "$work"
[ -f "$source" ] || fail "$source is missing"

# Netlist, without the cells that have no signal pins
case $source in
  *.v) cp "$source" "$work/netlist.v" ;;
  *.odb)
    cat > "$work/netlist.tcl" <<TCL
read_db $source
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [\$lib getMasters] {
    set signal 0
    foreach mterm [\$master getMTerms] {
      if {[\$mterm getSigType] ni {POWER GROUND}} { set signal 1 }
    }
    if {!\$signal} { lappend physical [\$master getName] }
  }
}
write_verilog -remove_cells \$physical $work/netlist.v
TCL
    openroad -exit -no_splash -threads 1 "$work/netlist.tcl" > "$work/netlist.log" 2>&1 ||
      fail "no netlist from $source (see $work/netlist.log)" ;;
  *) fail "$source is neither a database (.odb) nor a netlist (.v)" ;;
esac

# Chains, checked against the flow's chain list when there is one, and models
# of the cells from Liberty
list=()
[ -n "${SCAN_CHAIN_LIST:-}" ] && list=(--list "$SCAN_CHAIN_LIST")
python3 scripts/scan_trace.py --kit "$kit" --out "$work" "${list[@]}" "$work/netlist.v" "$@" ||
  fail "the chains could not be traced"
TMPDIR=/tmp yosys -q -s "$work/cells.ys" > "$work/yosys.log" 2>&1 || fail "no cell models (see $work/yosys.log)"

# Bench
verilator --binary --timing -j 3 -CFLAGS -O1 -Wno-fatal -Wno-lint -Wno-style \
  --top-module scan_shift_tb -Mdir "$work/obj" \
  tb/scan_shift_tb.sv "$work/netlist.v" "$work/cells.v" "$work/clock_gates.v" > "$work/build.log" 2>&1 ||
  fail "Verilator could not build the bench (see $work/build.log)"
read -r -a plusargs < "$work/plusargs"
"$work/obj/Vscan_shift_tb" "${plusargs[@]}" +period_ns=$period | tee "$work/run.log"
grep -q "^SCAN SHIFT PASS" "$work/run.log"
