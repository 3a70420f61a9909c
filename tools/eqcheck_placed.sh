#!/bin/sh
# eqcheck of the placed, scan-stitched netlist against the RTL, in functional mode
#
#   tools/eqcheck_placed.sh NETLIST STAGES FILE_LIST WORK_DIR [TRACKER_DEPTH]
#
# Scan exists only in the layout: the netlist's scan flops get SE and SI tied low, scan_out is taken off both
# designs, and test_mode and scan_en are held at 0. The shift path itself is the scan shift test's job.
#
# EQ_POWER_UP_TICK=1 counts the first clk tick after power-up as power-up. The stitch stage moves flops to
# the group gate of their slice, and the gates' latches power up at any value, so until that first tick a
# moved flop may be clocked where its RTL gate is closed. eqcheck compares the macro pins from the first
# frame, and without this it finds no relation (exit 2).
# EQ_EXPECT=different turns the run into a bad-input check: it passes only on exit 1.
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
for macro in fakeram_256x64 fakeram7_256x34 fakeram7_256x32; do
    libraries="$libraries $(realpath "$FLOW_HOME/platforms/asap7/lib/NLDM/$macro.lib")"
done

rm -rf "$work"
mkdir -p "$work/in"
cp -r "$stages" "$work/in/stages"

# Scan held off in a copy of the netlist: SE pins low, scan_out no longer a port
python3 - "$netlist" "$work/in/eru.v" <<'PY'
import re
import sys

text = open(sys.argv[1]).read()
text, tied = re.subn(r'\.SE\(\s*[^()]*?\s*\)', ".SE(1'b0)", text)
if tied == 0:
    sys.exit("eqcheck_placed: no SE pin found in the netlist")
text = re.sub(r'\.SI\(\s*[^()]*?\s*\)', ".SI(1'b0)", text)

# A scan flop that is not stitched yet has no SI or SE connection at all
def tie_open(match):
    body = match.group(0)
    for pin in ("SE", "SI"):
        if f".{pin}(" not in body:
            body = body[:-2].rstrip() + f",\n    .{pin}(1'b0));"
    return body

text = re.sub(r'\bSDFH\w+\s+\S+\s*\((?:[^;])*?\);', tie_open, text)
text, ports = re.subn(r'(module\s+eru\s*\([^;]*?),\s*scan_out\b', r'\1', text, count=1)
text, outputs = re.subn(r'\boutput\s+\[15:0\]\s+scan_out\s*;', 'wire [15:0] scan_out;', text, count=1)
if ports != 1 or outputs != 1:
    sys.exit("eqcheck_placed: scan_out port not found in the netlist header")
open(sys.argv[2], "w").write(text)
print(f"eqcheck_placed: {tied} SE pins tied low, scan_out taken off")
PY

parameter=""
if [ -n "$depth" ]; then parameter="-G TRACKER_DEPTH=$depth"; fi
lib_flags=""
for library in $libraries; do lib_flags="$lib_flags --lib $library"; done
gatesyn ref --top eru $lib_flags $parameter --remove-port scan_out -f "$file_list" \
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
constants: {test_mode: 0, scan_en: 0}
hints: ['in/stages']
threads: ${EQ_THREADS:-8}
budget_wall_s: ${EQ_BUDGET:-3600}
report_json: 'report.json'
JOB
if [ "${EQ_POWER_UP_TICK:-0}" = 1 ]; then
    printf '%s\n' 'settle_on: each_clock' 'settle_ticks: 1' >> "$work/job.yaml"
fi

# Only exit 0 is a pass; 2 is no answer
cd "$work"
status=0
eqcheck --config job.yaml > eqcheck.log 2>&1 || status=$?
grep -v 'search is at work' eqcheck.log | tail -n 20
echo "eqcheck exit $status"

# Bad input: only a difference found (exit 1) passes
if [ "${EQ_EXPECT:-equivalent}" = different ]; then
    if [ "$status" -eq 1 ]; then
        echo "eqcheck_placed: the damaged netlist was found different, as expected"
        exit 0
    fi
    echo "eqcheck_placed: the damaged netlist was not found different (exit $status)"
    exit 1
fi
exit $status
