#!/usr/bin/env bash
# Combine unit benches: ./run.sh OUT_DIR [verilator|four_state|all]
# SIMULATOR names the four-state simulator's command, taking --top, -G, sources and plusargs.
set -u -o pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
out=${1:?usage: run.sh OUT_DIR [verilator|four_state|all]}
which_sim=${2:-all}
mkdir -p "$out"
out=$(cd "$out" && pwd)
rm -rf "$out"/verilator_*

rtl=("$root/rtl/cru_pkg.sv" "$root/rtl/cru_fp64_add.sv" "$root/rtl/cru_fp64_minmax.sv"
     "$root/rtl/cru_combine_node.sv" "$root/rtl/cru_combine_tree.sv")
failures=0
summary=()

# Reference vectors
python3 "$here/vectors.py" "$out" --seed 1 --count 400 | tee "$out/vectors.log" || exit 1

# Bad copies for the negative runs: the lowest result bit of line 10 flipped
corrupt() {
  python3 -c '
import sys
rows = open(sys.argv[1]).read().split()
rows[9] = rows[9][:-1] + format(int(rows[9][-1], 16) ^ 1, "x")
open(sys.argv[2], "w").write("\n".join(rows) + "\n")
' "$1" "$2"
}
corrupt "$out/node.hex" "$out/node_bad.hex" || exit 1
corrupt "$out/tree6.hex" "$out/tree6_bad.hex" || exit 1

lines() {
  wc -l < "$1" | tr -d ' '
}

# Expect a PASS line with the full count, or, for a bad file, a failed run
judge() {
  local name=$1 log=$2 status=$3 expect=$4 pattern=$5
  if [ "$expect" = pass ]; then
    if [ "$status" -eq 0 ] && grep -q "^PASS $pattern\$" "$log"; then
      summary+=("PASS $name: $(grep '^RESULT' "$log")")
    else
      summary+=("FAIL $name: exit $status, $(grep -m1 -E '^RESULT|MISMATCH|Error|error' "$log")")
      failures=$((failures + 1))
    fi
  else
    if [ "$status" -ne 0 ] && grep -q "MISMATCH" "$log" && ! grep -q "^PASS" "$log"; then
      summary+=("PASS $name: bad vector caught, $(grep -m1 MISMATCH "$log")")
    else
      summary+=("FAIL $name: bad vector not caught (exit $status)")
      failures=$((failures + 1))
    fi
  fi
}

run_verilator() {
  local name=$1 top=$2 leaves=$3 file=$4 expect=$5 pattern=$6
  local build="$out/verilator_${top}_${leaves}"
  local log="$out/verilator_$name.log"
  local status=0
  local parameter=()
  if [ "$top" = tb_combine_tree ]; then
    parameter=(-GLEAVES="$leaves")
  fi
  if [ ! -x "$build/sim" ]; then
    verilator --binary --timing -j 4 -Wall -Wno-UNUSEDPARAM -Wno-UNUSEDSIGNAL -Wno-DECLFILENAME \
      --top-module "$top" "${parameter[@]}" --Mdir "$build" -o sim \
      "${rtl[@]}" "$here/$top.sv" > "$build.build.log" 2>&1 || status=$?
  fi
  if [ "$status" -eq 0 ]; then
    timeout 300 "$build/sim" +vectors="$file" +count="$(lines "$file")" +verilator+seed+7 \
      > "$log" 2>&1 || status=$?
  else
    cp "$build.build.log" "$log"
  fi
  judge "verilator $name" "$log" "$status" "$expect" "$pattern"
}

run_four_state() {
  local name=$1 top=$2 leaves=$3 file=$4 expect=$5 pattern=$6
  local log="$out/four_state_$name.log"
  local status=0
  local parameter=()
  if [ "$top" = tb_combine_tree ]; then
    parameter=(-G "LEAVES=$leaves")
  fi
  if [ -z "${SIMULATOR:-}" ]; then
    echo "SIMULATOR is not set" > "$log"
    summary+=("FAIL four_state $name: SIMULATOR is not set, nothing was run")
    failures=$((failures + 1))
    return
  fi
  # shellcheck disable=SC2086
  timeout 600 $SIMULATOR --top "$top" "${parameter[@]}" \
    "${rtl[@]}" "$here/$top.sv" +vectors="$file" +count="$(lines "$file")" > "$log" 2>&1 || status=$?
  judge "four_state $name" "$log" "$status" "$expect" "$pattern"
}

for sim in verilator four_state; do
  if [ "$which_sim" != all ] && [ "$which_sim" != "$sim" ]; then
    continue
  fi
  "run_$sim" node tb_combine_node 6 "$out/node.hex" pass "node $(lines "$out/node.hex")"
  for leaves in 4 5 6; do
    "run_$sim" "tree$leaves" tb_combine_tree "$leaves" "$out/tree$leaves.hex" pass "tree$leaves [0-9]*"
  done
  "run_$sim" node_bad tb_combine_node 6 "$out/node_bad.hex" fail ""
  "run_$sim" tree6_bad tb_combine_tree 6 "$out/tree6_bad.hex" fail ""
done

printf '%s\n' "${summary[@]}" | tee "$out/summary.txt"
if [ "$failures" -ne 0 ] || [ "${#summary[@]}" -eq 0 ]; then
  echo "combine unit tests: $failures failed"
  exit 1
fi
echo "combine unit tests: all passed"
