#!/bin/bash
# Arguments: kind (liberty, lef, sdc, gds), file, log. Each script takes
# the rest of its settings from the environment.
kind=$1
file=$2
log=$3

# READ
case $kind in
  liberty) command=(openroad -no_init -no_splash -exit -threads 1 flow/handoff/check_liberty.tcl) ;;
  lef) command=(openroad -no_init -no_splash -exit -threads 1 flow/handoff/check_lef.tcl) ;;
  # OpenROAD links a netlist only over a technology, and sta needs none
  sdc) command=(sta -no_init -no_splash -exit flow/handoff/check_sdc.tcl) ;;
  gds) command=(klayout -zz -r flow/handoff/check_gds.py -rd gds_file="$file" -rd top="$HANDOFF_TOP"
    -rd block="$HANDOFF_BLOCK" -rd block_count="$HANDOFF_BLOCK_COUNT" -rd allow_empty="$HANDOFF_ALLOW_EMPTY") ;;
  *) echo "check: unknown kind $kind"; exit 2 ;;
esac
if [ ! -s "$file" ]; then
  echo "FAIL $kind $file: missing or empty" | tee "$log"
  exit 1
fi
HANDOFF_FILE=$file timeout 600 "${command[@]}" > "$log" 2>&1
status=$?

# JUDGE
# The script must end on its own summary, and from the line that announces
# the file on, the log may hold no warning and no error. The kit's libraries,
# which the constraint check reads first, warn of their own faults.
failed=0
if [ $status -ne 0 ]; then
  echo "FAIL $kind $file: exit status $status"
  failed=1
fi
if ! grep -q "^checked .*: 0 failures$" "$log"; then
  echo "FAIL $kind $file: no clean summary"
  failed=1
fi
if sed -n '/^reading /,$p' "$log" | grep -iE '^\[?(warning|error)'; then
  echo "FAIL $kind $file: warnings or errors in the read"
  failed=1
fi
if ! grep -q '^reading ' "$log"; then
  echo "FAIL $kind $file: the read never started"
  failed=1
fi
grep '^FAIL' "$log"
if [ $failed -ne 0 ]; then
  echo "check $kind $file: FAILED, log in $log"
  exit 1
fi
echo "check $kind $file: passed ($(grep -c '^PASS' "$log") items)"
