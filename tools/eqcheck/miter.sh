#!/usr/bin/env bash
# Sequential check of a unit against a mutant of it, on a miter of the two

set -euo pipefail

if [[ $# -ne 5 ]]; then
  echo "usage: tools/eqcheck/miter.sh MUTANT tx_path|rx_release|rx_path bmc|prove STEPS|SECONDS WORK_DIR" >&2
  exit 5
fi
mutant=$1
unit=$2
mode=$3
limit=$4
work=$5
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)

case $unit in
  tx_path) top=c2c_tx_path; extra=() ;;
  rx_release) top=c2c_rx_release; extra=() ;;
  rx_path) top=c2c_rx_path; extra=("$root/tests/mutants/c2c_rx_path.sv") ;;
  *) echo "miter: unknown unit $unit" >&2; exit 5 ;;
esac
case $mode in
  bmc|prove) ;;
  *) echo "miter: unknown mode $mode" >&2; exit 5 ;;
esac

mkdir -p "$work"
work=$(readlink -f "$work")
rm -rf "${work:?}"/*
echo "miter: mutant $mutant in $top, $mode $limit, $work"

# Write the mutated copy
python3 "$root/tests/mutants/mutate.py" "$mutant" "$work/rtl"
rtl_files=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$root/design.json")
models="$root/tb/macros/fakeregfile_64x64.sv $root/tb/macros/fakeregfile_128x64.sv ${extra[*]}"

# Flatten each design into one module of its own name
for side in golden mutant; do
  if [[ $side == golden ]]; then
    files=$(printf "$root/%s " $rtl_files)
  else
    files=$(printf "%s " $rtl_files | sed "s|rtl/|$work/rtl/|g")
  fi
  yosys -q -l "$work/$side.log" -p "read_slang --top $top --ignore-timing --ignore-assertions $files $models;
    hierarchy -top $top; proc; flatten; opt_clean; rename $top ${unit}_$side; hierarchy -top ${unit}_$side;
    write_rtlil $work/$side.il; delete t:*; write_json $work/$side.ports.json" \
    || { echo "miter: FAIL, $side design not read (see $work/$side.log)"; exit 5; }
done
python3 "$here/write_miter.py" "$work/golden.ports.json" ${unit}_golden ${unit}_mutant $unit "$work/miter.sv"

# Prepare the model: clocks as logic, register files as registers, every register
# at 0 on the first step in both designs
cat > "$work/prep.sby" <<EOF
[options]
mode prep
multiclock on

[script]
read_rtlil golden.il
read_rtlil mutant.il
read_verilog -sv -formal miter.sv
prep -top ${unit}_miter
memory_map
opt_clean
setundef -init -zero

[files]
$work/golden.il
$work/mutant.il
$work/miter.sv
EOF
(cd "$work" && sby -f prep.sby > prep.out 2>&1) \
  || { echo "miter: FAIL, model not prepared (see $work/prep.out)"; exit 5; }
model=$work/prep/model
yosys -q -l "$work/aiger.log" -p "read_rtlil $model/design_prep.il; setundef -init -zero; flatten;
  setundef -undriven -anyseq; opt -fast; memory_map -formal; formalff -clk2ff; simplemap; dffunmap; aigmap; opt_clean;
  write_aiger -I -B -zinit -no-startoffset -map $work/miter.aim -ywmap $work/miter.ywa $work/miter.aig" \
  > /dev/null 2>&1 || { echo "miter: FAIL, no AIGER written (see $work/aiger.log)"; exit 5; }

# Merge the registers that stay equal, then search or prove
if [[ $mode == bmc ]]; then
  search="bmc3 -F $limit -T ${MITER_BMC_S:-1800} -v"
else
  search="pdr -T $limit"
fi
start=$SECONDS
yosys-abc -c "read_aiger $work/miter.aig; fold; strash; scleanup; print_stats; &get; &scorr; &put; print_stats;
  $search; write_cex -a $work/difference.aiw" > "$work/abc.out" 2>&1 \
  || { echo "miter: FAIL, the search stopped (see $work/abc.out)"; exit 2; }
elapsed=$((SECONDS - start))
grep -A1 "^design\|miter" "$work/abc.out" | grep "lat =" | sed 's/^.*i\/o/miter: i\/o/' || true

# Judge the answer
if grep -q "was asserted in frame" "$work/abc.out"; then
  frame=$(grep -o "was asserted in frame [0-9]*" "$work/abc.out" | grep -o "[0-9]*$")
  echo "miter: FAIL, mutant $mutant differs from $top at step $frame, found in $elapsed s"
  output=$(grep -o "Output [0-9]* of miter" "$work/abc.out" | head -1 | grep -o "[0-9]*")
  python3 "$here/difference_trace.py" "$work/difference.aiw" "$work/miter.aig" "$output" "$work/difference_full.aiw" \
    && yosys-witness aiw2yw "$work/difference_full.aiw" "$work/miter.ywa" "$work/difference.yw" > /dev/null \
    && yosys -q -p "read_rtlil $model/design_prep.il; sim -r $work/difference.yw -vcd $work/difference.vcd -hdlname" \
      > "$work/trace.log" 2>&1 \
    && echo "miter: waves of the difference in $work/difference.vcd"
  exit 1
fi
# A search that runs out of time also names its depth, so only one without a timeout passes
if [[ $mode == bmc ]] && grep -q "No output asserted in $limit frames" "$work/abc.out" \
    && ! grep -q "(timeout" "$work/abc.out"; then
  echo "miter: PASS (bounded), no difference within $limit steps ($(( (limit - 4) / 2 )) core cycles after reset), in $elapsed s; not a proof of equivalence"
  exit 0
fi
if [[ $mode == prove ]] && grep -q "Property proved" "$work/abc.out"; then
  echo "miter: PASS, mutant $mutant proved equal to $top in $elapsed s"
  exit 0
fi
depth=$(grep -E "^ *[0-9]+ [+-] :" "$work/abc.out" | tail -1 | awk '{print $1}' || true)
echo "miter: FAIL, undecided after $elapsed s${depth:+, no difference up to step $depth}: $(grep -E "frames|Property|Reached|timeout|Timeout" "$work/abc.out" | tail -1)"
exit 2
