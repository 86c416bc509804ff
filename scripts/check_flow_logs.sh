#!/bin/sh
# Fails on constraints that name nothing, untimed endpoints, illegal macros and open supply pins in the flow's logs
logs=${1:?log folder}
files=""
for log in "$logs"/1_*.log "$logs"/2_*.log "$logs"/3_*.log; do
  [ -e "$log" ] && files="$files $log"
done
[ -n "$files" ] || { echo "FAIL no flow logs in $logs"; exit 1; }

# Constraints and timing checks
constraints='STA-[0-9]+\] .*(not found|no valid objects)|ORD-[0-9]+\] .*not found|unconstrained endpoint|missing set_(input|output)_delay|unclocked register|no clock|combinational loop'

# Macros and supplies
layout='\[ERROR |FLW-0904|Illegal macro|overlap with other macros|outside of the core|Unconnected (node|shape|instance)|not connected to any (net|power)|supply pins unconnected'

grep -E -H "$constraints|$layout" $files
case $? in
  0) echo "FAIL flow logs: constraints that match nothing, untimed paths, illegal macros or open supplies (above)"; exit 1 ;;
  1) ;;
  *) echo "FAIL flow logs unreadable"; exit 1 ;;
esac

# The floorplan step must have run its own timing and supply checks
grep -q "check_setup" "$logs"/2_1_floorplan.log 2>/dev/null || { echo "FAIL no check_setup in 2_1_floorplan.log"; exit 1; }
grep -q "PSM-" "$logs"/2_4_floorplan_pdn.log 2>/dev/null || { echo "FAIL no grid check in 2_4_floorplan_pdn.log"; exit 1; }
echo "PASS flow logs: every constraint matched, check_setup and the grid check clean in $(echo $files | wc -w | tr -d ' ') logs"
