#!/usr/bin/env bash
# Stream and two-clock buffer unit benches in both simulators: ./run.sh OUT_DIR [verilator|four_state|all]
set -u -o pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
out=${1:?usage: run.sh OUT_DIR [verilator|four_state|all]}
which_sim=${2:-all}
mkdir -p "$out"
out=$(cd "$out" && pwd)
rm -rf "$out"/verilator_*

# The reset synchronizers are kit cells, whose models are read from the kit
cells=${FLOW_HOME:?FLOW_HOME must name the flow with the ASAP7 platform}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
if [ ! -f "$cells" ]; then
  echo "clocks unit tests: no cell models at $cells"
  exit 1
fi

common=("$root/rtl/cru_pkg.sv" "$root/rtl/cru_sync.sv" "$root/rtl/cru_reset_sync.sv"
        "$root/rtl/cru_ram_1r1w_128x64.sv" "$root/macros/fakeregfile_128x64.sv" "$root/rtl/cru_cdc_fifo.sv")
failures=0
summary=()

# Runs that must pass, and runs with a planted fault that must fail
passing=("test=traffic seed=1" "test=traffic seed=2" "test=resets seed=1" "test=resets seed=2"
         "test=crossing seed=1" "test=crossing seed=2" "test=both seed=1" "test=both seed=2" "test=rate seed=1")
for seed in $(seq 11 30); do
  # Short runs from a new drawn start state each
  passing+=("test=powerup seed=$seed")
done
inject_faults=("test=traffic fault=word" "test=traffic fault=lose" "test=traffic fault=count")
eject_faults=("test=traffic fault=word" "test=traffic fault=lose" "test=traffic fault=axi")

# Runs from an unknown start, in the four-state simulator only
unknown_passing=()
for seed in $(seq 41 50); do
  unknown_passing+=("test=xstart seed=$seed")
done
unknown_faults=("test=xstart seed=41 fault=noclear" "test=xstart seed=42 fault=gray")

judge() {
  local name=$1 log=$2 status=$3 expect=$4 bench=$5
  if [ "$expect" = pass ]; then
    if [ "$status" -eq 0 ] && grep -q "^PASS $bench " "$log" && ! grep -q "MISMATCH\|^FAIL" "$log"; then
      summary+=("PASS $name: $(grep -m1 '^RESULT' "$log") $(grep '^RESULT' "$log" | sed -n 2p)")
    else
      summary+=("FAIL $name: exit $status, $(grep -m1 -E 'MISMATCH|^FAIL|Error|error' "$log")")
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

plusargs() {
  local words=$1
  local result=()
  for word in $words; do
    result+=("+$word")
  done
  echo "${result[@]}"
}

run_verilator() {
  local bench=$1 words=$2 expect=$3
  local top="tb_$bench"
  local build="$out/verilator_$top"
  local name="verilator $bench ${words// /,}"
  local log="$out/verilator_${bench}_${words// /_}.log"
  local status=0
  local seed
  seed=$(echo "$words" | sed -n 's/.*seed=\([0-9]*\).*/\1/p')
  if [ ! -x "$build/sim" ]; then
    mkdir -p "$build"
    verilator --binary --timing -j 4 --timescale 1ns/1ps --x-initial unique -Wno-fatal \
      --top-module "$top" --Mdir "$build" -o sim \
      "${common[@]}" "$root/rtl/cru_$bench.sv" "$here/$top.sv" -v "$cells" > "$build.build.log" 2>&1 || status=$?
  fi
  if [ "$status" -eq 0 ]; then
    # Random start state: every register without a reset starts at a drawn value
    # shellcheck disable=SC2046
    timeout 300 "$build/sim" $(plusargs "$words") +verilator+rand+reset+2 +verilator+seed+"${seed:-7}" \
      > "$log" 2>&1 || status=$?
  else
    cp "$build.build.log" "$log"
  fi
  judge "$name" "$log" "$status" "$expect" "$bench"
}

run_four_state() {
  local bench=$1 words=$2 expect=$3
  local top="tb_$bench"
  local name="four_state $bench ${words// /,}"
  local log="$out/four_state_${bench}_${words// /_}.log"
  local status=0
  local seed
  seed=$(echo "$words" | sed -n 's/.*seed=\([0-9]*\).*/\1/p')
  # The buffer starts at drawn values, or unknown in the xstart runs
  local start=(--two-state=random:"${seed:-7}" --two-state-module cru_cdc_fifo)
  if [[ "$words" == *test=xstart* ]]; then
    start=()
  fi
  # shellcheck disable=SC2046
  timeout 600 ${SIMULATOR:?the four-state simulator command, from tools/tools.mk} --top "$top" --seed "${seed:-7}" "${start[@]}" \
    "${common[@]}" "$root/rtl/cru_$bench.sv" "$here/$top.sv" -v "$cells" $(plusargs "$words") > "$log" 2>&1 || status=$?
  judge "$name" "$log" "$status" "$expect" "$bench"
}

for sim in verilator four_state; do
  if [ "$which_sim" != all ] && [ "$which_sim" != "$sim" ]; then
    continue
  fi
  for bench in inject eject; do
    for words in "${passing[@]}"; do
      "run_$sim" "$bench" "$words" pass
    done
  done
  for words in "${inject_faults[@]}"; do
    "run_$sim" inject "$words" fail
  done
  for words in "${eject_faults[@]}"; do
    "run_$sim" eject "$words" fail
  done
  if [ "$sim" = four_state ]; then
    for bench in inject eject; do
      for words in "${unknown_passing[@]}"; do
        run_four_state "$bench" "$words" pass
      done
      for words in "${unknown_faults[@]}"; do
        run_four_state "$bench" "$words" fail
      done
    done
  fi
done

printf '%s\n' "${summary[@]}" | tee "$out/summary.txt"
if [ "$failures" -ne 0 ] || [ "${#summary[@]}" -eq 0 ]; then
  echo "clocks unit tests: $failures failed"
  exit 1
fi
echo "clocks unit tests: all passed"
