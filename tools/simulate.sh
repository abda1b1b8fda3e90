#!/bin/sh
# simulate.sh LIST TOP LOG: runs a bench in four states with poppy, and passes only when
# poppy exits 0 and the bench's last line is its own PASS verdict.
list=$1
top=$2
log=$3

poppy sim -f "$list" --top "$top" --seed 1 -nospecify > "$log" 2>&1
status=$?
if [ $status -ne 0 ]; then
  tail -40 "$log"
  echo "simulation of $top: exit $status"
  exit 1
fi
grep -E '^(PASS|FAIL|INFO) ' "$log"
verdict=$(grep -E '^[a-z ]+: (PASS|FAIL)$' "$log" | tail -1)
echo "${verdict:-no verdict line in $log}"
case "$verdict" in
  *": PASS") exit 0 ;;
  *) exit 1 ;;
esac
