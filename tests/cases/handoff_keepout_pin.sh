#!/bin/bash
# Damaged hand-off views that the check must reject: tests/cases/handoff_keepout_pin.sh VIEWS FAULT_DIR KEEPOUT_UM
set -uo pipefail
views=$1
fault=$2
keepout=$3

for file in "$views/ivtc.lef" "$views/ivtc_typ.lib" scripts/check_handoff.py; do
  [ -s "$file" ] || { echo "FAULT CASE FAIL missing $file"; exit 1; }
done
rm -rf "$fault"
mkdir -p "$fault"

# The copy links every view but the typical Liberty, which is left out, and the abstract, which is edited
for view in "$views"/*; do
  name=$(basename "$view")
  [ "$name" = ivtc_typ.lib ] || [ "$name" = ivtc.lef ] || ln -s "$(realpath "$view")" "$fault/$name"
done

# rec_tdata[0] moves down the east edge into the keep-out, 100 um above the south edge
python3 - "$views/ivtc.lef" "$fault/ivtc.lef" << 'PYTHON' || { echo "FAULT CASE FAIL abstract not edited"; exit 1; }
import re
import sys

text = open(sys.argv[1]).read()
width = float(re.search(r"SIZE\s+(\S+)\s+BY", text).group(1))
pin = re.search(r"PIN rec_tdata\[0\].*?END rec_tdata\[0\]", text, re.S)
moved = re.sub(r"RECT\s+[^;]+;", f"RECT {width - 0.8:.3f} 100.000 {width:.3f} 100.200 ;", pin.group(0), count=1)
open(sys.argv[2], "w").write(text.replace(pin.group(0), moved))
PYTHON

python3 scripts/check_handoff.py "$fault" "$keepout" > "$fault/check.txt" 2>&1
status=$?
cat "$fault/check.txt"
[ $status -eq 1 ] || { echo "FAULT CASE FAIL the check returned $status on damaged views"; exit 1; }
grep -q '^FAIL lef_keepout .*rec_tdata\[0\]' "$fault/check.txt" \
  || { echo "FAULT CASE FAIL the pin in the keep-out was not found"; exit 1; }
grep -q '^FAIL views .*ivtc_typ.lib' "$fault/check.txt" \
  || { echo "FAULT CASE FAIL the missing Liberty view was not found"; exit 1; }
echo "FAULT CASE PASS"
