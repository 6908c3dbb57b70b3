#!/usr/bin/env bash
# Four-state reset run of the top

set -euo pipefail

if [[ $# -lt 2 ]]; then
  echo "usage: tools/poppy/reset_x.sh rtl|gates WORK_DIR [SLICE_NETLIST TOP_NETLIST]" >&2
  exit 2
fi
variant=$1
work=$2
top=${RESET_X_TOP:-c2c_top}
slice_netlist=${3:-build/synth/c2c_slice.v}
top_netlist=${4:-build/synth/$top.v}
rtl_dir=${RTL_DIR:-rtl}
threads=${THREADS:-2}
stdcell=$FLOW_HOME/platforms/asap7/verilog/stdcell
design=design.json
[[ $top == c2c_top ]] || design=designs/$top.json
[[ -f $design ]] || { echo "reset_x: FAIL, no design description $design for $top" >&2; exit 1; }

mkdir -p "$work"
rm -f "$work/sim.log"

# List the ports to check and count the slices by their word clocks
python3 tests/reset_x/ports.py "$rtl_dir/$top.sv" "$work/ports.svh" --top "$top"
slices=$(grep -oE '\bphy[0-9]+_rx_clk\b' "$rtl_dir/$top.sv" | sort -u | wc -l)
[[ $slices -gt 0 ]] || { echo "reset_x: FAIL, no slice word clocks in $rtl_dir/$top.sv" >&2; exit 1; }

# Gather the sources of the variant
options=()
case $variant in
  rtl)
    python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$design" \
      | sed "s|^rtl/|$rtl_dir/|" > "$work/files.f"
    ls tb/macros/*.sv >> "$work/files.f"
    ;;
  gates)
    # Copy the kit's models under the names of every threshold flavor
    for netlist in "$slice_netlist" "$top_netlist"; do
      [[ -f $netlist ]] || { echo "reset_x: FAIL, no netlist $netlist" >&2; exit 1; }
    done
    mkdir -p "$work/cells"
    for model in "$stdcell"/asap7sc7p5t_*.v "$stdcell/empty.v"; do
      name=$(basename "$model" .v)
      cp "$model" "$work/cells/$name.v"
      for flavor in L SL; do
        sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavor/g" "$model" > "$work/cells/${name}_$flavor.v"
      done
    done
    { ls "$work"/cells/*.v; echo "$slice_netlist"; echo "$top_netlist";
      ls tb/macros/fakeregfile_*.sv; } > "$work/files.f"
    options+=(-nospecify)
    ;;
  *)
    echo "reset_x: unknown variant $variant" >&2
    exit 2
    ;;
esac
printf '%s\n' "+incdir+$work" "+define+RESET_X_TOP=$top" "+define+RESET_X_SLICES=$slices" \
  tests/reset_x/reset_x_tb.sv >> "$work/files.f"

# Run from an unknown start
echo "reset_x: $top $variant run, $slices slices, $(wc -l < "$work/files.f") files, log in $work/sim.log"
status=0
poppy sim -f "$work/files.f" "${options[@]}" --timescale 1ns/1ps --top reset_x_tb --seed 1 \
  --threads "$threads" --build-threads "$threads" > "$work/sim.log" 2>&1 || status=$?
grep -v "excluded$" "$work/sim.log" | grep "^reset_x:\|ERROR\|Error" || true
if [[ $status -ne 0 ]] || ! grep -q "^reset_x: PASS" "$work/sim.log"; then
  echo "reset_x: FAIL ($top $variant, exit $status)"
  exit 1
fi
