#!/bin/sh
# eqcheck of a gatesyn netlist against the RTL, guided by the synthesis stages
#
#   tools/eqcheck.sh NETLIST STAGES FILE_LIST WORK_DIR [TRACKER_DEPTH]
#
# eqcheck refuses paths through symbolic links and inputs in its working folder, so the work folder
# is resolved to its real path and the inputs are copied one folder below it.
set -eu

netlist=$1
stages=$2
file_list=$3
work=$(realpath -m "$4")
depth=${5:-}

libraries=""
for flavour in LVT SLVT; do
    for name in SIMPLE_${flavour}_SS_nldm_211120.lib.gz INVBUF_${flavour}_SS_nldm_220122.lib.gz \
                AO_${flavour}_SS_nldm_211120.lib.gz OA_${flavour}_SS_nldm_211120.lib.gz \
                SEQ_${flavour}_SS_nldm_220123.lib; do
        libraries="$libraries $(realpath "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_$name")"
    done
done

rm -rf "$work"
mkdir -p "$work/in"
cp "$netlist" "$work/in/eru.v"
cp -r "$stages" "$work/in/stages"

# Reference: the RTL as word-level cells, black boxes for the macros
parameter=""
if [ -n "$depth" ]; then parameter="-G TRACKER_DEPTH=$depth"; fi
for macro in fakeram_256x64 fakeram7_256x34 fakeram7_256x32; do
    libraries="$libraries $(realpath "$FLOW_HOME/platforms/asap7/lib/NLDM/$macro.lib")"
done
lib_flags=""
for library in $libraries; do lib_flags="$lib_flags --lib $library"; done
gatesyn ref --top eru $lib_flags $parameter -f "$file_list" \
    -o "$work/in/ref.v" --findings "$work/in/findings.txt" > "$work/ref.log" 2>&1

quoted=""
for library in $libraries; do quoted="$quoted${quoted:+, }'$library'"; done
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/eru.v', 'in/ref.v.boxes']
verilog_design1_top: 'eru'
verilog_design2_top: 'eru'
liberty_files: [$quoted]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk', 'pclk']
control_rule: off
hints: ['in/stages']
threads: ${EQ_THREADS:-8}
budget_wall_s: 3600
report_json: 'report.json'
JOB

# Only exit 0 is a pass; 2 is no answer
cd "$work"
status=0
eqcheck --config job.yaml > eqcheck.log 2>&1 || status=$?
tail -n 20 eqcheck.log
echo "eqcheck exit $status"
exit $status
