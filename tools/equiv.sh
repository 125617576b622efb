#!/bin/sh
# Proves a netlist of the flow equal to the RTL:
#   tools/equiv.sh TOP NETLIST FILE_LIST HINTS_DIR WORK_DIR [PORT_TO_DROP..]
# The checker refuses paths through links and inputs in its own folder, so it runs in the
# real work folder with its inputs one folder below.
set -eu
top=$1 netlist=$2 files=$3 hints=$4
work=$(realpath -m "$5")
shift 5
rm -rf "$work"
mkdir -p "$work/in"

remove=""
for port in "$@"; do remove="$remove --remove-port $port"; done
libs=""
for lib in $SLOW_LIBS $MACRO_SLOW_LIBS; do libs="$libs --lib $lib"; done
gatesyn ref --top "$top" $libs $remove --findings "$work/in/findings.txt" -o "$work/in/ref.v" $(cat "$files") \
    > "$work/ref.log" 2>&1 || { tail -20 "$work/ref.log"; exit 1; }
cp "$(realpath "$netlist")" "$work/in/net.v"
cp -r "$(realpath "$hints")" "$work/in/hints"

lib_list=$(printf "'%s', " $SLOW_LIBS $MACRO_SLOW_LIBS | sed 's/, $//')
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [$lib_list]
mode: replace
golden_x: dont_care
coarse_cells: true
clock: ['clk']
reset: {rst_n: 0}
reset_cycles: 2
clock_gates: as_enables
constants: {scan_en: 0}
hints: ['in/hints']
threads: 4
budget_wall_s: 600
report_json: 'report.json'
log_file: 'equiv.log'
JOB

cd "$work"
eqcheck --config job.yaml > equiv.out 2>&1 && status=0 || status=$?
tail -5 equiv.out
exit $status
