#!/bin/sh
# usage: eqcheck_patch.sh FOLDER TOP GOLDEN CANDIDATE CLOCKS [differs]
# Proves a netlist with a functional patch equal to the resynthesised netlist of the new
# RTL, register by register, with the macros compared at their pins. With "differs" the
# candidate is a known bad one and only a proved difference passes. Liberty files come
# from SYNTH_LIBERTY, threads from SYNTH_THREADS, held inputs from EQCHECK_CONSTANTS and
# the time budget from EQCHECK_WALL_S.
set -e
folder=$1 top=$2 golden=$3 candidate=$4 clocks=$5 expect=${6:-equal}

# the checker refuses linked paths and inputs in its own folder
mkdir -p "$folder"
folder=$(realpath "$folder")
rm -rf "$folder/in" "$folder/pass"
mkdir -p "$folder/in"
cp "$golden" "$folder/in/golden.v"
cp "$candidate" "$folder/in/candidate.v"

library_list=""
for library in $SYNTH_LIBERTY; do
  library_list="$library_list, '$(realpath "$library")'"
done
clock_list=""
for clock in $clocks; do
  clock_list="$clock_list, '$clock'"
done

# Only the patched netlist has stitched chains, so scan_en is held at 0. Its chains also
# read the synchronizers, which the clock rule takes for a reader that the golden lacks.
cat > "$folder/job.yaml" <<JOB
input_paths: ['in/golden.v', 'in/candidate.v']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${library_list#, }]
registers: paired
clock: [${clock_list#, }]
control_rule: off
report_json: 'report.json'
log_file: 'eqcheck.log'
budget_wall_s: ${EQCHECK_WALL_S:-1800}
threads: ${SYNTH_THREADS:-1}
JOB
if [ -n "$EQCHECK_CONSTANTS" ]; then
  echo "constants: {$EQCHECK_CONSTANTS}" >> "$folder/job.yaml"
fi

cd "$folder"
if [ "$expect" = differs ]; then
  # exit 1 is a proved difference; a pass or no answer fails
  status=0
  eqcheck --config job.yaml || status=$?
  if [ "$status" -ne 1 ]; then
    echo "the checker gave exit $status where a difference was expected"
    exit 1
  fi
else
  eqcheck --config job.yaml
fi
touch pass
