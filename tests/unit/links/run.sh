#!/usr/bin/env bash
# Link port and down path unit benches in both simulators: ./run.sh OUT_DIR [verilator|four_state|all]
set -u -o pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
out=${1:?usage: run.sh OUT_DIR [verilator|four_state|all]}
which_sim=${2:-all}
mkdir -p "$out"
out=$(cd "$out" && pwd)
rm -rf "$out"/verilator_*

ports=("$root/rtl/cru_pkg.sv" "$root/macros/fakeregfile_128x64.sv" "$root/rtl/cru_ram_1r1w_128x64.sv"
       "$root/rtl/cru_down_fifo.sv" "$root/rtl/cru_link_rx.sv" "$root/rtl/cru_link_tx.sv")
failures=0
summary=()

# The RTL itself must be clean under every lint warning but the unused ones
lint_log="$out/lint.log"
if verilator --lint-only -Wall -Wno-UNUSEDPARAM -Wno-UNUSEDSIGNAL -Wno-BLKSEQ --top-module cru_down \
     "${ports[@]}" "$root/rtl/cru_down.sv" > "$lint_log" 2>&1 \
   && verilator --lint-only -Wall -Wno-UNUSEDPARAM -Wno-UNUSEDSIGNAL -Wno-BLKSEQ --top-module cru_link_rx \
     "${ports[@]}" >> "$lint_log" 2>&1 \
   && verilator --lint-only -Wall -Wno-UNUSEDPARAM -Wno-UNUSEDSIGNAL --top-module cru_link_tx \
     "$root/rtl/cru_pkg.sv" "$root/rtl/cru_link_tx.sv" >> "$lint_log" 2>&1; then
  summary+=("PASS lint")
else
  summary+=("FAIL lint: $(grep -m1 -E '%(Warning|Error)' "$lint_log")")
  failures=$((failures + 1))
fi

# Expect a PASS line, or, for a fault run, a failed run that names the fault
judge() {
  local name=$1 log=$2 status=$3 expect=$4 pattern=$5
  if [ "$expect" = pass ]; then
    if [ "$status" -eq 0 ] && grep -q "^PASS $pattern" "$log"; then
      summary+=("PASS $name: $(grep -m1 '^RESULT' "$log")")
    else
      summary+=("FAIL $name: exit $status, $(grep -m1 -E 'MISMATCH|Error|error' "$log")")
      failures=$((failures + 1))
    fi
  else
    if [ "$status" -ne 0 ] && grep -q "MISMATCH" "$log" && ! grep -q "^PASS" "$log"; then
      summary+=("PASS $name: fault caught, $(grep -m1 MISMATCH "$log")")
    else
      summary+=("FAIL $name: fault not caught (exit $status)")
      failures=$((failures + 1))
    fi
  fi
}

files_for() {
  case $1 in
    tb_ram) echo "$root/macros/fakeregfile_128x64.sv $root/rtl/cru_ram_1r1w_128x64.sv" ;;
    tb_down_fifo) echo "$root/rtl/cru_pkg.sv $root/rtl/cru_down_fifo.sv" ;;
    tb_link_pair) echo "${ports[*]}" ;;
    tb_down_path) echo "${ports[*]} $root/rtl/cru_down.sv" ;;
  esac
}

# run_verilator NAME TOP "PARAMETERS" "PLUSARGS" EXPECT PATTERN
run_verilator() {
  local name=$1 top=$2 parameters=$3 plusargs=$4 expect=$5 pattern=$6
  local build="$out/verilator_${top}_${parameters//[^A-Za-z0-9]/_}"
  local log="$out/verilator_$name.log"
  local status=0
  local options=()
  for parameter in $parameters; do
    options+=(-G"$parameter")
  done
  if [ ! -x "$build/sim" ]; then
    # shellcheck disable=SC2046
    verilator --binary --timing -j 4 --top-module "$top" "${options[@]}" --Mdir "$build" -o sim \
      $(files_for "$top") "$here/$top.sv" > "$build.build.log" 2>&1 || status=$?
  fi
  if [ "$status" -eq 0 ]; then
    # shellcheck disable=SC2086
    timeout 600 "$build/sim" +verilator+seed+7 $plusargs > "$log" 2>&1 || status=$?
  else
    cp "$build.build.log" "$log"
  fi
  judge "verilator $name" "$log" "$status" "$expect" "$pattern"
}

run_four_state() {
  local name=$1 top=$2 parameters=$3 plusargs=$4 expect=$5 pattern=$6
  local log="$out/four_state_$name.log"
  local status=0
  local options=()
  for parameter in $parameters; do
    options+=(-G "$parameter")
  done
  # shellcheck disable=SC2046,SC2086
  timeout 900 ${SIMULATOR:?the four-state simulator command, from tools/tools.mk} --top "$top" "${options[@]}" --seed 7 \
    $(files_for "$top") "$here/$top.sv" $plusargs > "$log" 2>&1 || status=$?
  judge "four_state $name" "$log" "$status" "$expect" "$pattern"
}

for sim in verilator four_state; do
  if [ "$which_sim" != all ] && [ "$which_sim" != "$sim" ]; then
    continue
  fi
  "run_$sim" ram tb_ram "" "" pass "ram"
  "run_$sim" ram_fault tb_ram "" "+fault=1" fail ""
  "run_$sim" down_fifo tb_down_fifo "" "" pass "down_fifo"
  "run_$sim" down_fifo_depth4 tb_down_fifo "DEPTH=4" "" pass "down_fifo"
  "run_$sim" down_fifo_fault tb_down_fifo "" "+fault=1" fail ""
  "run_$sim" link_pair tb_link_pair "STAGES=4" "" pass "link_pair"
  "run_$sim" link_pair_one_stage tb_link_pair "STAGES=1" "" pass "link_pair"
  "run_$sim" link_pair_bad_word tb_link_pair "STAGES=4" "+fault=1" fail ""
  "run_$sim" link_pair_lost_credit tb_link_pair "STAGES=4" "+fault=2" fail ""
  # Full rate needs 33 + loop + 3 down credits, so 53 covers a loop of up to 17 cycles
  "run_$sim" down_path_loop16 tb_down_path "LOOP=16" "" pass "down_path"
  "run_$sim" down_path_loop14 tb_down_path "LOOP=14" "" pass "down_path"
  "run_$sim" down_path_bad_word tb_down_path "LOOP=14" "+fault=1" fail ""
done

printf '%s\n' "${summary[@]}" | tee "$out/summary.txt"
if [ "$failures" -ne 0 ] || [ "${#summary[@]}" -eq 0 ]; then
  echo "link unit tests: $failures failed"
  exit 1
fi
echo "link unit tests: all passed"
