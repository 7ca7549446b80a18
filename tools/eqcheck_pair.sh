#!/usr/bin/env bash
# Netlist against netlist, register by register

set -euo pipefail

if [ $# -lt 3 ]; then
    echo "usage: tools/eqcheck_pair.sh GOLDEN CANDIDATE WORK_DIR" >&2
    exit 2
fi

golden=$1
candidate=$2
work=$3
eqcheck=${EQCHECK:-eqcheck}
threads=${EQCHECK_THREADS:-8}
budget=${EQCHECK_PAIR_BUDGET_S:-600}

# Work in the real folder, with every input one folder below it
rm -rf "$work"
mkdir -p "$work/in/lib"
work=$(realpath "$work")
root=$(pwd)

# Copy the slow corner views, unpacked
nldm=$FLOW_HOME/platforms/asap7/lib/NLDM
libraries=()
for file in "$nldm"/asap7sc7p5t_SEQ_{LVT,RVT,SLVT}_SS_nldm_220123.lib \
            "$nldm"/asap7sc7p5t_{INVBUF,AO,OA,SIMPLE}_{LVT,RVT,SLVT}_SS_nldm_2*.lib.gz \
            "$nldm"/{fakeram_256x128,fakeram7_256x32,fakeregfile_32x46,fakeram7_64x256}.lib; do
    name=$(basename "$file" .gz)
    case $file in
        *.gz) zcat "$file" > "$work/in/lib/$name" ;;
        *) cp "$file" "$work/in/lib/$name" ;;
    esac
    libraries+=("in/lib/$name")
done

# Take the scan outputs off both, as for the proof against the RTL
python3 "$root/tools/drop_ports.py" "$golden" fxs_top scan_out > "$work/in/golden.v"
python3 "$root/tools/drop_ports.py" "$candidate" fxs_top scan_out > "$work/in/candidate.v"

# Pair the registers by name, and let copies of a clock gate stand for it
quoted=$(printf "'%s', " "${libraries[@]}")
cat > "$work/job.yaml" <<JOB
input_paths: ['in/golden.v', 'in/candidate.v']
verilog_design1_top: 'fxs_top'
verilog_design2_top: 'fxs_top'
liberty_files: [${quoted%, }]
ignored_cells: ['TAPCELL_ASAP7_75t_*', 'FILLER*', 'DECAP*']
registers: paired
cloned_gates: allow
clock: ['clk_hi', 'clk_lo', 'scan_clk']
constants: {scan_en: 0}
control_rule: off
budget_wall_s: $budget
threads: $threads
report_json: 'report.json'
log_file: 'eqcheck.log'
JOB

echo "eqcheck: proving $candidate against $golden, register by register"
cd "$work"
status=0
"$eqcheck" --config job.yaml > eqcheck.out 2>&1 || status=$?
grep "Verdict" eqcheck.out || tail -n 20 eqcheck.out
if [ "$status" -ne 0 ]; then
    echo "eqcheck: FAIL (exit $status), see $work/eqcheck.out"
    exit 1
fi
echo "eqcheck: PASS"
