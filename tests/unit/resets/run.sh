#!/usr/bin/env bash
# One-domain reset unit bench, swept over each edge of a window in mid-traffic: ./run.sh OUT_DIR [RTL_DIR]
# Without RTL_DIR it also runs the RTL with async_assertion.patch applied, which must fail.
set -u -o pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
out=${1:?usage: run.sh OUT_DIR [RTL_DIR]}
mkdir -p "$out"
out=$(cd "$out" && pwd)
rtl=${2:-$root/rtl}

# The reset synchronizers are kit cells, whose models are read from the kit
cells=${FLOW_HOME:?FLOW_HOME must name the flow with the ASAP7 platform}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
if [ ! -f "$cells" ]; then
  echo "FAIL resets unit bench: no cell models at $cells"
  exit 1
fi

# Builds one RTL directory and sweeps every point, leaving the counts in
# failed, passed and events
sweep() {
  local rtl=$1 out=$2
  mkdir -p "$out"
  files=("$rtl/cru_pkg.sv" "$rtl/cru_sync.sv" "$rtl/cru_reset_sync.sv" "$rtl/cru_ram_1r1w_128x64.sv"
         "$root/macros/fakeregfile_128x64.sv" "$rtl/cru_cdc_fifo.sv" "$rtl/cru_inject.sv" "$rtl/cru_eject.sv"
         "$rtl/cru_reg_port.sv" "$here/resets_unit.sv" "$here/tb_resets.sv")
  rm -rf "$out/verilator"
  if ! verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal --top-module tb_resets \
      --Mdir "$out/verilator" -o sim "${files[@]}" -v "$cells" > "$out/build.log" 2>&1; then
    tail -20 "$out/build.log"
    echo "FAIL resets unit bench: the build of $rtl failed"
    exit 1
  fi

  # Windows of 80 stream and tree edges, at least two whole 33-word packets in
  # each buffer, and 24 register edges, at least three accesses
  points=()
  for edge in $(seq 100 179); do
    points+=("noc $edge" "tree $edge")
  done
  for edge in $(seq 12 35); do
    points+=("reg $edge")
  done

  failed=0
  passed=0
  declare -gA events=([close]=0 [publish]=0 [start]=0)
  : > "$out/results.txt"
  for point in "${points[@]}"; do
    read -r domain edge <<< "$point"
    log="$out/${domain}_${edge}.log"
    status=0
    timeout 120 "$out/verilator/sim" +domain="$domain" +edge="$edge" +first=$((edge - 4)) > "$log" 2>&1 || status=$?
    if [ "$status" -eq 0 ] && grep -q "^PASS resets $domain edge $edge\$" "$log" && ! grep -q "MISMATCH\|DIFFER\|^FAIL" "$log"; then
      passed=$((passed + 1))
    else
      failed=$((failed + 1))
      echo "FAIL $domain edge $edge: exit $status, $(grep -c MISMATCH "$log") kept and $(grep -c DIFFER "$log") cleared registers differ, first $(grep -m1 -E 'MISMATCH|DIFFER|^FAIL|Error' "$log")" >> "$out/results.txt"
    fi
    for event in close publish start; do
      if grep -q "^RESULT.* events .*\b$event\b.* samples" "$log"; then
        events[$event]=$((events[$event] + 1))
      fi
    done
  done
}

# The bad input must be caught before the design is judged
if [ "$#" -lt 2 ]; then
  rm -rf "$out/fault_rtl"
  cp -r "$root/rtl" "$out/fault_rtl"
  if ! patch -s -d "$out/fault_rtl" -p2 < "$here/async_assertion.patch"; then
    echo "FAIL resets unit bench: async_assertion.patch does not apply"
    exit 1
  fi
  sweep "$out/fault_rtl" "$out/fault"
  if [ "$failed" -eq 0 ] || ! grep -q "kept" "$out/fault/results.txt"; then
    echo "FAIL resets unit bench: the asynchronous assertion was not caught"
    exit 1
  fi
  echo "resets unit bench: asynchronous assertion caught at $failed of ${#points[@]} points, $(grep -m1 MISMATCH "$out"/fault/*.log | head -1 | sed 's/^[^:]*://')"
fi

sweep "$rtl" "$out/design"
cat "$out/design/results.txt"
echo "resets unit bench: ${#points[@]} points, at the edge a packet close at ${events[close]}, a publish at ${events[publish]}, an access start at ${events[start]}"
if [ "$failed" -ne 0 ] || [ "$passed" -ne "${#points[@]}" ]; then
  echo "FAIL resets unit bench: $failed of ${#points[@]} points differ"
  exit 1
fi
echo "PASS resets unit bench: every register outside the synchronizers agrees at all ${#points[@]} points"
