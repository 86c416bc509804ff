#!/bin/sh
# Fails on constraints that name nothing and on endpoints, inputs or outputs that the SDC leaves untimed.
logs=${1:?log folder}
set -- "$logs"/1_*.log "$logs"/2_*.log "$logs"/3_*.log
[ -e "$1" ] || { echo "FAIL no flow logs in $logs"; exit 1; }
if grep -E -H 'STA-[0-9]+\] .*(not found|no valid objects)|ORD-[0-9]+\] .*not found|unconstrained endpoint|missing set_(input|output)_delay|unclocked register|no clock|combinational loop' "$@"; then
  echo "FAIL constraints that match nothing or leave paths untimed (above)"
  exit 1
fi
echo "PASS flow logs: every constraint matched, check_setup clean"
