#!/bin/sh
# usage: eqcheck_netlists.sh FOLDER TOP GOLDEN CANDIDATE CLOCKS
# Proves a netlist after an ECO equal to the netlist that it started from, register by
# register, with the macros compared at their pins. Liberty files come from
# SYNTH_LIBERTY, threads from SYNTH_THREADS and the time budget from EQCHECK_WALL_S.
set -e
folder=$1 top=$2 golden=$3 candidate=$4 clocks=$5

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

# Both netlists carry the same stitched chains, so scan_en stays free and shift is
# compared too. With no mode named, registers are paired one to one.
cat > "$folder/job.yaml" <<JOB
input_paths: ['in/golden.v', 'in/candidate.v']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${library_list#, }]
registers: paired
clock: [${clock_list#, }]
report_json: 'report.json'
log_file: 'eqcheck.log'
budget_wall_s: ${EQCHECK_WALL_S:-1800}
threads: ${SYNTH_THREADS:-1}
JOB

cd "$folder"
eqcheck --config job.yaml
touch pass
