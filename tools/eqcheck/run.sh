#!/usr/bin/env bash
# Equivalence of one level with the RTL

set -euo pipefail

if [[ $# -ne 3 ]]; then
  echo "usage: tools/eqcheck/run.sh slice|top|top8 NETLIST WORK_DIR" >&2
  exit 5
fi
level=$1
netlist=$2
work=$3
threads=${THREADS:-2}
budget=${EQUIV_BUDGET_S:-3600}
here=$(dirname "$0")
platform=$FLOW_HOME/platforms/asap7
design=design.json

case $level in
  slice)
    top=c2c_slice
    sdc=constraints/c2c_slice_func.sdc
    blackboxes=""
    clocks="'core_clk', 'phy_rx_clk', 'phy_tx_clk'"
    ;;
  top|top8)
    top=c2c_$level
    sdc=constraints/${top}_func.sdc
    blackboxes=c2c_slice
    slices=6
    if [[ $level == top8 ]]; then
      design=designs/c2c_top8.json
      slices=8
    fi
    clocks="'core_clk'"
    for ((slice = 0; slice < slices; slice++)); do
      clocks+=", 'phy${slice}_rx_clk', 'phy${slice}_tx_clk'"
    done
    ;;
  *)
    echo "equiv: unknown level $level" >&2
    exit 5
    ;;
esac

if [[ ! -f $netlist ]]; then
  echo "equiv: FAIL, no netlist $netlist" >&2
  exit 5
fi

# Work in the real folder, with every input one folder below
mkdir -p "$work"
work=$(readlink -f "$work")
rm -rf "${work:?}"/*
mkdir -p "$work/in/synth"
echo "equiv: $level, $netlist in $work"

# List the RTL and the slow-corner libraries, register files last
rtl_files=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$design")
libs=()
for vt in LVT RVT SLVT; do
  for group in AO INVBUF OA SIMPLE SEQ; do
    libs+=("$(ls $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib* | sort | head -1)")
  done
done
libs+=($platform/lib/NLDM/fakeregfile_128x64.lib $platform/lib/NLDM/fakeregfile_64x64.lib)

# Rerun synthesis with its inner stages as hints
# The same inputs give the same netlist, so a difference from the committed
# flow's netlist means the stages describe another build.
printf '%s\n' $rtl_files > "$work/in/synth/rtl.f"
echo "equiv: synthesis with stages"
start=$SECONDS
SYNTH_THREADS=$threads gatesyn -e \
  "rename synthesize synthesize_plain" \
  "proc synthesize args {synthesize_plain {*}\$args -stages $work/in/synth/stages}" \
  "set argv {$top $work/in/synth/$top.v $sdc $work/in/synth/rtl.f {$blackboxes}}" \
  "source $here/../synth.tcl" > "$work/synth.log" 2>&1 \
  || { echo "equiv: FAIL, synthesis stopped (see $work/synth.log)" >&2; exit 5; }
if cmp -s "$work/in/synth/$top.v" "build/synth/$top.v"; then
  echo "equiv: stages rebuilt in $((SECONDS - start)) s, netlist equal to build/synth/$top.v"
else
  echo "equiv: note, rebuilt netlist differs from build/synth/$top.v; the stages guide only"
fi

# Write the reference without the scan outputs
lib_options=()
for lib in "${libs[@]}"; do
  lib_options+=(--lib "$lib")
done
box_options=()
[[ -n $blackboxes ]] && box_options=(--blackbox $blackboxes)
gatesyn ref --top $top "${lib_options[@]}" "${box_options[@]}" --remove-port scan_out \
  --threads "$threads" -o "$work/in/ref.v" --findings "$work/in/ref.findings" $rtl_files \
  > "$work/ref.log" 2>&1 \
  || { echo "equiv: FAIL, reference not written (see $work/ref.log)" >&2; exit 5; }
echo "equiv: reference written, findings: $(awk '$1 !~ /^(wire|memory|module|file)$/' "$work/in/ref.findings" | tr '\n' ';')"

# Take the scan outputs off a copy of the netlist
python3 "$here/remove_ports.py" "$netlist" "$work/in/net.v" --top $top --port scan_out

# Fill in the job
lib_list=$(printf "'%s', " "${libs[@]}")
sed -e "s|@TOP@|$top|g" -e "s|@LIBS@|${lib_list%, }|" -e "s|@CLOCKS@|$clocks|" \
    -e "s|@THREADS@|$threads|" -e "s|@BUDGET@|$budget|" "$here/job.yaml.in" > "$work/job.yaml"

# Prove
echo "equiv: proving, budget $budget s"
start=$SECONDS
status=0
(cd "$work" && eqcheck --config job.yaml > run.out 2>&1) || status=$?
elapsed=$((SECONDS - start))
grep -h "Verdict" "$work/run.out" | sed 's/^.*Verdict/equiv: verdict/' | cut -c1-400 || true
if [[ $status -eq 0 ]]; then
  echo "equiv: PASS $level $netlist in $elapsed s"
else
  echo "equiv: FAIL $level $netlist, exit $status after $elapsed s (see $work/run.out)"
fi
exit $status
