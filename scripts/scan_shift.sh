#!/bin/sh
# usage: scan_shift.sh <netlist>, with ULC_CELLS naming the run-time cell models and ULC_WORK
# the folder for the compiled bench and the log
set -u

netlist=${1:-${ULC_NETLIST:-}}
cells=${ULC_CELLS:-}
work=${ULC_WORK:-}
here=$(cd "$(dirname "$0")" && pwd)

fail() {
  echo "scan shift FAIL: $*"
  exit 1
}

[ -n "$netlist" ] && [ -f "$netlist" ] || fail "no netlist '$netlist'"
[ -n "$work" ] || fail "ULC_WORK is not set"
for model in asap7.v fakeram_256x64.v fakeram_256x128.v; do
  [ -f "$cells/$model" ] || fail "no cell model $cells/$model"
done
command -v iverilog > /dev/null && command -v vvp > /dev/null || fail "Icarus Verilog is not installed"
mkdir -p "$work"
name=$(basename "$netlist" .v)

# scan flops in the netlist
flops=$(awk '$1 ~ /^SDFH/ { count++ } END { print count + 0 }' "$netlist")
[ "$flops" -gt 0 ] || fail "no SDFH flops in $netlist"

echo "scan shift of $netlist"

# compile
timeout 600 iverilog -g2012 -o "$work/$name.scan.vvp" -s scan_shift_tb \
  "$cells/asap7.v" "$cells/fakeram_256x64.v" "$cells/fakeram_256x128.v" \
  "$netlist" "$here/scan_shift_tb.v" > "$work/$name.scan_compile.log" 2>&1 \
  || { grep -v 'sorry: ifnone' "$work/$name.scan_compile.log" | head -20; fail "iverilog failed on $netlist"; }

# shift
log="$work/$name.scan.log"
timeout "${ULC_SCAN_TIMEOUT:-900}" vvp -n "$work/$name.scan.vvp" +flops="$flops" > "$log" 2>&1
status=$?
grep -v '^warning: ce_in=' "$log" | grep -v '\$finish called'
[ $status -eq 0 ] || fail "vvp ended with status $status (124 is the time-out), log $log"
case $(grep '^scan shift ' "$log" | tail -1 | cut -d' ' -f3) in
  PASS) exit 0 ;;
  FAIL) exit 1 ;;
  *) fail "no result line in $log" ;;
esac
