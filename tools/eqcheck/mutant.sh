#!/usr/bin/env bash
# Equivalence of one unit with a mutant of it

set -euo pipefail

if [[ $# -ne 3 ]]; then
  echo "usage: tools/eqcheck/mutant.sh MUTANT tx_path|rx_release|rx_path WORK_DIR" >&2
  exit 5
fi
mutant=$1
unit=$2
work=$3
threads=${THREADS:-2}
macros=${MUTANT_MACROS:-models}
budget=${EQUIV_BUDGET_S:-1500}
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
platform=$FLOW_HOME/platforms/asap7

case $unit in
  tx_path)
    top=c2c_tx_path
    clocks="'core_clk', 'tx_clk'"
    resets="{core_rst_n: 0, tx_rst_n: 0}"
    extra=()
    ;;
  rx_release)
    top=c2c_rx_release
    clocks="'core_clk', 'rx_clk'"
    resets="{core_rst_n: 0, rx_rst_n: 0}"
    extra=()
    ;;
  rx_path)
    top=c2c_rx_path
    clocks="'core_clk', 'rx_clk'"
    resets="{core_rst_n: 0, rx_rst_n: 0}"
    extra=("$root/tests/mutants/c2c_rx_path.sv")
    ;;
  *)
    echo "mutant-equiv: unknown unit $unit" >&2
    exit 5
    ;;
esac

# Work in the real folder, with every input one folder below
mkdir -p "$work"
work=$(readlink -f "$work")
rm -rf "${work:?}"/*
mkdir -p "$work/in/synth"
echo "mutant-equiv: mutant $mutant in $top, register files as $macros, $work"

# Write the mutated copy and both file lists, register file models last
python3 "$root/tests/mutants/mutate.py" "$mutant" "$work/rtl"
rtl_files=$(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$root/design.json")
case $macros in
  models) models=("$root"/tb/macros/fakeregfile_*.sv); box_libs=() ;;
  boxes) models=(); box_libs=(--lib "$platform"/lib/NLDM/fakeregfile_128x64.lib --lib "$platform"/lib/NLDM/fakeregfile_64x64.lib) ;;
  *) echo "mutant-equiv: register files must be models or boxes, not $macros" >&2; exit 5 ;;
esac
printf '%s\n' $rtl_files | sed "s|^|$root/|" > "$work/golden.f"
printf '%s\n' $rtl_files | sed "s|^rtl/|$work/rtl/|" > "$work/mutant.f"
printf '%s\n' "${models[@]}" "${extra[@]}" | grep . | tee -a "$work/golden.f" >> "$work/mutant.f" || true

# Reference of the unmutated unit
gatesyn ref --top $top "${box_libs[@]}" --threads "$threads" -o "$work/in/ref.v" --findings "$work/in/ref.findings" \
  $(cat "$work/golden.f") > "$work/ref.log" 2>&1 \
  || { echo "mutant-equiv: FAIL, reference not written (see $work/ref.log)"; exit 5; }
echo "mutant-equiv: reference written, findings: $(awk '$1 !~ /^(wire|module|file)$/' "$work/in/ref.findings" | tr '\n' ';')"

# Netlist of the mutant, with its stages as hints
start=$SECONDS
SYNTH_THREADS=$threads gatesyn "$here/unit_synth.tcl" $top "$work/in/net.v" "$work/mutant.f" \
  "$work/in/synth/stages" $macros > "$work/synth.log" 2>&1 \
  || { echo "mutant-equiv: FAIL, synthesis stopped (see $work/synth.log)"; exit 5; }
echo "mutant-equiv: mutant synthesized in $((SECONDS - start)) s, $(grep -E '^(cells|registers) ' "$work/synth.log" | tr '\n' ' ')"

# Fill in the job
lib_list=""
for vt in LVT RVT SLVT; do
  for group in AO INVBUF OA SIMPLE SEQ; do
    lib_list+="'$(ls $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib* | sort | head -1)', "
  done
done
if [[ $macros == boxes ]]; then
  lib_list+="'$platform/lib/NLDM/fakeregfile_128x64.lib', '$platform/lib/NLDM/fakeregfile_64x64.lib', "
fi
cat > "$work/job.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${lib_list%, }]
mode: reset
reset: $resets
reset_cycles: 4
golden_x: dont_care
coarse_cells: true
clock: [$clocks]
control_rule: off
constants: {scan_en: 0}
hints: ['in/synth/stages']
threads: $threads
budget_wall_s: $budget
report_json: 'report.json'
log_file: 'eqcheck.log'
EOF

# Prove
echo "mutant-equiv: proving, budget $budget s"
start=$SECONDS
status=0
(cd "$work" && eqcheck --config job.yaml > run.out 2>&1) || status=$?
elapsed=$((SECONDS - start))
grep -h "Verdict\|diagnosis" "$work/run.out" | sed 's/^.*\] //' | cut -c1-400 || true
if [[ $status -eq 0 ]]; then
  echo "mutant-equiv: PASS, mutant $mutant equal to $top in $elapsed s"
else
  echo "mutant-equiv: FAIL, mutant $mutant in $top, exit $status after $elapsed s (see $work/run.out)"
fi
exit $status
