#!/bin/sh
# Fails on constraints that name nothing and on endpoints, inputs or outputs that the SDC leaves untimed
logs=${1:?log folder}
files=""
for log in "$logs"/1_*.log "$logs"/2_*.log "$logs"/3_*.log; do
  [ -e "$log" ] && files="$files $log"
done
[ -n "$files" ] || { echo "FAIL no flow logs in $logs"; exit 1; }
pattern='STA-[0-9]+\] .*(not found|no valid objects)|ORD-[0-9]+\] .*not found|unconstrained endpoint|missing set_(input|output)_delay|unclocked register|no clock|combinational loop'
grep -E -H "$pattern" $files
case $? in
  0) echo "FAIL constraints that match nothing or leave paths untimed (above)"; exit 1 ;;
  1) echo "PASS flow logs: every constraint matched, check_setup clean in $(echo $files | wc -w | tr -d ' ') logs" ;;
  *) echo "FAIL flow logs unreadable"; exit 1 ;;
esac
