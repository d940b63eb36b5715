#!/bin/sh
# Usage: scripts/check_floorplan.sh [--test] txe_port|txe_top DATABASE
set -u
cd "$(dirname "$0")/.."

test_mode=0
if [ "${1:-}" = "--test" ]; then
  test_mode=1
  shift
fi
design=$1
database=$2

run() {
  CHECK_DESIGN=$design CHECK_ODB=$database openroad -no_init -no_splash -exit scripts/check_floorplan.tcl
}

if [ $test_mode -eq 0 ]; then
  run
  exit $?
fi

# Each spoil must fail its own check, and only by a FAIL line, not by a script error
spoils="pin_side:pins utilization:utilization layers:layers chain:chains"
if [ "$design" = txe_top ]; then
  spoils="$spoils orientation:macros keepout:keepout"
fi
status=0
log=$(mktemp)
for pair in $spoils; do
  spoil=${pair%%:*}
  check=${pair#*:}
  if CHECK_SPOIL=$spoil run > $log 2>&1; then
    echo "test $spoil: not caught, the check passed"
    status=1
  elif grep -q "^FAIL $check:" $log; then
    echo "test $spoil: caught, $(grep -m1 "^FAIL $check:" $log)"
  else
    echo "test $spoil: the check stopped without a $check failure"
    grep -m3 -i "error" $log
    status=1
  fi
done
rm -f "$log"
exit $status
