#!/bin/sh
list=$1
top=$2
log=$3

# four states, from X, with the cells' timing off
poppy sim -f "$list" --top "$top" --seed 1 -nospecify > "$log" 2>&1
status=$?
if [ $status -ne 0 ]; then
  tail -40 "$log"
  echo "simulation of $top: exit $status"
  exit 1
fi
grep -E '^(PASS|FAIL|INFO) ' "$log"

# a zero exit alone is not enough: the bench must end on its own PASS line
verdict=$(grep -E '^[a-z ]+: (PASS|FAIL)$' "$log" | tail -1)
echo "${verdict:-no verdict line in $log}"
case "$verdict" in
  *": PASS") exit 0 ;;
  *) exit 1 ;;
esac
