#!/usr/bin/env bash
# Prints the sha256 of each level's A0 and B0 netlist and DEF, and of the C0 top's netlist
# and DEF, in a build folder, by path under that folder, so that two folders compare with
# diff. A missing file fails.
set -euo pipefail

build=${1:-build}

files=(
  mro_part/results/asap7/mro_part/base/6_final.v
  mro_part/final.def
  kratie_mro/results/asap7/kratie_mro/base/6_final.v
  kratie_mro/final.def
  eco/mro_part/results/asap7/mro_part/base/6_final.v
  eco/mro_part/final.def
  eco/kratie_mro/results/asap7/kratie_mro/base/6_final.v
  eco/kratie_mro/final.def
  c0/kratie_mro/results/asap7/kratie_mro/base/6_final.v
  c0/kratie_mro/final.def
)

status=0
for file in "${files[@]}"; do
  if [ -f "$build/$file" ]; then
    digest=$(sha256sum < "$build/$file")
    printf '%s  %s\n' "${digest%% *}" "$file"
  else
    printf '%-64s  %s\n' missing "$file"
    status=1
  fi
done
exit $status
