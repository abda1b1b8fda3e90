#!/usr/bin/env bash
# Prints the verdict lines of sign-off run logs, with the lines that name a failed or
# open item, under a title for each log: run_excerpt.sh "TITLE" LOG [TITLE LOG ...]
set -euo pipefail

while [ $# -ge 2 ]; do
  title=$1
  log=$2
  shift 2
  [ -f "$log" ] || { echo "run_excerpt: $log is missing" >&2; exit 1; }
  grep -q '^SIGNOFF ' "$log" || { echo "run_excerpt: $log has no verdict" >&2; exit 1; }
  echo "$title"
  echo
  grep -E '^(PASS|FAIL|OPEN|ERROR|N/A) |^ +(fail|error) |^SIGNOFF ' "$log" | cut -c1-300
  echo
done
