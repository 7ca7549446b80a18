#!/usr/bin/env bash
# Small netlist against its RTL

set -euo pipefail

if [ $# -lt 4 ]; then
    echo "usage: tools/eqcheck_case.sh TOP NETLIST WORK_DIR RTL..." >&2
    exit 2
fi

top=$1
netlist=$2
work=$3
shift 3
gatesyn=${GATESYN:-gatesyn}
eqcheck=${EQCHECK:-eqcheck}

# Work in the real folder, with every input one folder below it
rm -rf "$work"
mkdir -p "$work/in/lib"
work=$(realpath "$work")
nldm=$FLOW_HOME/platforms/asap7/lib/NLDM
cp "$nldm/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib" "$work/in/lib/"
zcat "$nldm/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz" > "$work/in/lib/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib"
cp "$netlist" "$work/in/net.v"

# Write the reference and a job like that of tools/eqcheck.sh
"$gatesyn" ref --top "$top" --lib "$work/in/lib/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib" \
    -o "$work/in/ref.v" "$@" > "$work/ref.log" 2>&1 || { cat "$work/ref.log"; exit 5; }
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: ['in/lib/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib', 'in/lib/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib']
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk']
control_rule: off
budget_wall_s: 600
threads: 2
report_json: 'report.json'
log_file: 'eqcheck.log'
JOB

# Prove, and give eqcheck's own exit code
cd "$work"
status=0
"$eqcheck" --config job.yaml > eqcheck.out 2>&1 || status=$?
grep -E "registers without partner|Verdict" eqcheck.out | sed 's/^\[[^]]*\] \[info\] \[eqcheck\] /  /'
exit "$status"
