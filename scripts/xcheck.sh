#!/bin/sh
# usage: xcheck.sh <netlist> or xcheck.sh rtl, with ULC_CELLS naming the run-time cell models and
# ULC_WORK the folder for the compiled bench and the log. ULC_DESIGN names another design
# description than design.json for the rtl run.
set -u

design=${1:-${ULC_NETLIST:-}}
cells=${ULC_CELLS:-}
work=${ULC_WORK:-}
here=$(cd "$(dirname "$0")" && pwd)
root=$(dirname "$here")

fail() {
  echo "xcheck FAIL: $*"
  exit 1
}

[ -n "$design" ] || fail "no netlist given"
[ -n "$work" ] || fail "ULC_WORK is not set"
for model in asap7.v fakeram_256x64.v fakeram_256x128.v; do
  [ -f "$cells/$model" ] || fail "no cell model $cells/$model"
done
command -v iverilog > /dev/null && command -v vvp > /dev/null || fail "Icarus Verilog is not installed"
mkdir -p "$work"

# design sources
if [ "$design" = rtl ]; then
  name=rtl
  description=${ULC_DESIGN:-design.json}
  sources=$(cd "$root" && python3 -c "import json; print(' '.join('$root/' + f for f in json.load(open('$description'))['files']))") \
    || fail "cannot read the file list of $description"
else
  [ -f "$design" ] || fail "no netlist '$design'"
  name=$(basename "$design" .v)
  sources=$design
fi

echo "xcheck of $design"

# compile
# shellcheck disable=SC2086
timeout 600 iverilog -g2012 -o "$work/$name.xcheck.vvp" -s xcheck_tb \
  "$cells/asap7.v" "$cells/fakeram_256x64.v" "$cells/fakeram_256x128.v" \
  $sources "$here/xcheck_tb.v" > "$work/$name.xcheck_compile.log" 2>&1 \
  || { grep -v 'sorry:' "$work/$name.xcheck_compile.log" | head -20; fail "iverilog failed on $design"; }

# reset and run
log="$work/$name.xcheck.log"
timeout "${ULC_XCHECK_TIMEOUT:-600}" vvp -n "$work/$name.xcheck.vvp" > "$log" 2>&1
status=$?
grep -v '^warning: ce_in=' "$log" | grep -v '\$finish called'
[ $status -eq 0 ] || fail "vvp ended with status $status (124 is the time-out), log $log"

# an RTL assertion that fires on unknown values is a failure too
assertions=$(grep -c '^ERROR: ' "$log")
[ "$assertions" -eq 0 ] || fail "$assertions assertion messages in $log"
case $(grep '^xcheck ' "$log" | tail -1 | cut -d' ' -f2) in
  PASS) exit 0 ;;
  FAIL) exit 1 ;;
  *) fail "no result line in $log" ;;
esac
