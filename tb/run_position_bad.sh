#!/usr/bin/env bash
# Position checks on a broken copy of the RTL

set -u

usage() {
  echo "usage: tb/run_position_bad.sh DIR top|top8 strap SLICE POSITION" >&2
  echo "       tb/run_position_bad.sh DIR top|top8 ring" >&2
  exit 2
}
[[ $# -ge 3 ]] || usage
dir=$1
block=$2
fault=$3
threads=${POSITION_THREADS:-4}

case $block in
  top) top_file=c2c_top.sv; defines=() ;;
  top8) top_file=c2c_top8.sv; defines=(+define+C2C_TB_TOP8) ;;
  *) usage ;;
esac

rm -rf "$dir" && mkdir -p "$dir/rtl" "$dir/obj"
cp rtl/*.sv "$dir/rtl/"

case $fault in
  strap)
    # Retie the position strap of one slice
    [[ $# -eq 5 ]] || usage
    slice=$4
    position=$5
    changed=$top_file
    sed -i "/u_slice$slice (/,/);/s/\(\.slice_position *(\)2'd[0-3])/\12'd$position)/" "$dir/rtl/$top_file"
    expect="^SCHEDULE slice $slice .*miss at edge"
    ;;
  ring)
    # Give the ring a second register across the spine
    changed=c2c_spine.sv
    python3 - "$dir/rtl/c2c_spine.sv" <<'EOF'
import sys
path = sys.argv[1]
text = open(path).read()
old = """      cfg_east_out_first <= 1'b0;
    end else begin
      cfg_east_out_valid <= cfg_west_in_valid;
      cfg_east_out_first <= cfg_west_in_first;
    end
    cfg_east_out_data <= cfg_west_in_data;
  end
"""
new = """      cfg_east_out_first <= 1'b0;
      cross_valid <= 1'b0;
      cross_first <= 1'b0;
    end else begin
      cross_valid <= cfg_west_in_valid;
      cross_first <= cfg_west_in_first;
      cfg_east_out_valid <= cross_valid;
      cfg_east_out_first <= cross_first;
    end
    cross_data <= cfg_west_in_data;
    cfg_east_out_data <= cross_data;
  end
"""
declare = """  logic cross_valid;
  logic cross_first;
  logic [31:0] cross_data;

  // Pass the ring across the spine
"""
if text.count(old) == 1 and text.count("  // Pass the ring across the spine\n") == 1:
    text = text.replace(old, new).replace("  // Pass the ring across the spine\n", declare)
    open(path, "w").write(text)
EOF
    expect="answered after [0-9]+ cycles, expected"
    ;;
  *) usage ;;
esac

if cmp -s "rtl/$changed" "$dir/rtl/$changed"; then
  echo "position-bad: FAIL, $fault: the text to change was not found in $changed"
  exit 1
fi
echo "position-bad: $block with a $fault fault in $dir/rtl/$changed"
diff "rtl/$changed" "$dir/rtl/$changed" | sed 's/^/    /'

# Build the bench on the copy
sed "s|^rtl/|$dir/rtl/|" tb/c2c_tb.f > "$dir/files.f"
echo "position-bad: building the bench in $dir/obj"
if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps "${defines[@]}" \
    -j "$threads" --top-module c2c_tb -o tb --Mdir "$dir/obj" -f "$dir/files.f" > "$dir/build.log" 2>&1; then
  echo "position-bad: FAIL, the bench did not build, see $dir/build.log"
  exit 1
fi

# The positions run must fail, and on the check that the fault aims at
"$dir/obj/tb" +test=positions +period_ns=0.678 > "$dir/positions.log" 2>&1
grep -E "^SCHEDULE|answered after" "$dir/positions.log" | head -12 | sed 's/^/    /'
grep -E "^BENCH FAIL [0-9]+ check" "$dir/positions.log" | sed 's/^/    /'
if grep -q "^BENCH PASS" "$dir/positions.log" || ! grep -Eq "$expect" "$dir/positions.log"; then
  echo "position-bad: FAIL, the $fault fault went unseen"
  exit 1
fi
echo "position-bad: PASS, the $fault fault was seen"
