#!/bin/sh
# usage: eqcheck.sh FOLDER TOP NETLIST STAGES CLOCKS -- SOURCES
# Liberty files come from SYNTH_LIBERTY, threads from SYNTH_THREADS. EQCHECK_REMOVE_PORTS
# names outputs that the netlist lacks, EQCHECK_CONSTANTS holds inputs ('scan_en: 0').
set -e
folder=$1 top=$2 netlist=$3 stages=$4 clocks=$5
shift 5
[ "$1" = "--" ] && shift

# the checker refuses linked paths and inputs in its own folder
mkdir -p "$folder"
folder=$(realpath "$folder")
rm -rf "$folder/in" "$folder/pass"
mkdir -p "$folder/in"
cp "$netlist" "$folder/in/net.v"
cp -r "$stages" "$folder/in/stages"

library_options=""
library_list=""
for library in $SYNTH_LIBERTY; do
  library_options="$library_options --lib $library"
  library_list="$library_list, '$library'"
done
remove_options=""
for port in $EQCHECK_REMOVE_PORTS; do
  remove_options="$remove_options --remove-port $port"
done
gatesyn ref --top "$top" $library_options $remove_options -o "$folder/in/ref.v" --findings "$folder/in/findings.txt" "$@"

clock_list=""
for clock in $clocks; do
  clock_list="$clock_list, '$clock'"
done

cat > "$folder/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${library_list#, }]
mode: replace
golden_x: free
coarse_cells: true
clock: [${clock_list#, }]
hints: ['in/stages']
report_json: 'report.json'
log_file: 'eqcheck.log'
budget_wall_s: ${EQCHECK_WALL_S:-3600}
threads: ${SYNTH_THREADS:-1}
JOB

# held inputs, as a map on a line of their own
if [ -n "$EQCHECK_CONSTANTS" ]; then
  echo "constants: {$EQCHECK_CONSTANTS}" >> "$folder/job.yaml"
fi

cd "$folder"
eqcheck --config job.yaml
touch pass
