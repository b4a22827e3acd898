#!/bin/sh
# Equivalence of RTL units with the same units at an earlier commit, one unit
# at a time: the earlier RTL is the reference, the current RTL synthesized
# alone is the netlist. Whole-design runs of eqcheck found no register
# relation between two RTL versions, and a unit proves in seconds.
#
#   tools/equiv_units.sh COMMIT WORK_FOLDER UNIT...
#
# The work folder must be a real path, not through a link. It exits 0 only
# if every unit is proved equivalent.
set -u
commit=$1
work=$2
shift 2
root=$(pwd)
libs=$(echo 'source flow/settings.tcl; puts [concat $slow_libs $macro_libs]' | tclsh)
files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
rm -rf "$work" && mkdir -p "$work/earlier"
git archive "$commit" rtl | tar -x -C "$work/earlier" || exit 1

failed=0
for unit in "$@"; do
  dir=$work/$unit
  mkdir -p "$dir/in"
  gatesyn ref --top "$unit" $(for lib in $libs; do echo --lib "$lib"; done) -o "$dir/in/ref.v" \
    $(for file in $files; do echo "$work/earlier/$file"; done) > "$dir/ref.log" 2>&1 || { echo "FAIL $unit: reference"; failed=$((failed + 1)); continue; }
  gatesyn --top "$unit" $(for lib in $libs; do echo --lib "$lib"; done) --threads 2 --same-polarity \
    --registers keep --stages "$dir/in/stages" -o "$dir/in/net.v" \
    $(for file in $files; do echo "$root/$file"; done) > "$dir/synth.log" 2>&1 || { echo "FAIL $unit: synthesis"; failed=$((failed + 1)); continue; }
  {
    echo "input_paths:"
    echo "  - ['in/ref.v', 'in/ref.v.boxes']"
    echo "  - ['in/net.v', 'in/ref.v.boxes']"
    echo "verilog_design1_top: '$unit'"
    echo "verilog_design2_top: '$unit'"
    echo "liberty_files: [$(for lib in $libs; do printf "'%s', " "$lib"; done | sed 's/, $//')]"
    echo "mode: replace"
    echo "golden_x: dont_care"
    echo "coarse_cells: true"
    echo "clock: [clk]"
    echo "hints: ['in/stages']"
    echo "threads: 2"
    echo "budget_wall_s: 1500"
  } > "$dir/job.yaml"
  if (cd "$dir" && eqcheck --config job.yaml > equiv.log 2>&1); then
    echo "PASS $unit: $(grep -o 'Verdict: [A-Z]*' "$dir/equiv.log")"
  else
    echo "FAIL $unit: $(grep -o 'Verdict: .*' "$dir/equiv.log" | cut -c1-160)"
    failed=$((failed + 1))
  fi
done
echo "equiv-units: $failed failed"
test "$failed" -eq 0
