#!/bin/sh
# Two-pass rate of the bench at another leaf count
#
# Usage: tb/two_pass_leaves.sh LEAVES BUILD_DIR
#
# DESIGN_ROOT names another folder that holds rtl/, macros/ and design.json
# (by default this checkout), CELL_MODELS the kit's sequential cell models
# and THREADS the build's jobs.
#
# The sign-off bench runs the design at its own LEAVES and overrides no
# parameter, so the other sizes are run on a copy of the RTL whose cru top
# has LEAVES as its default. The bench fails a two-pass class above 66
# cycles a packet, and this script fails unless the run passes at the
# requested size.
set -eu

leaves=${1:?usage: tb/two_pass_leaves.sh LEAVES BUILD_DIR}
build=${2:?usage: tb/two_pass_leaves.sh LEAVES BUILD_DIR}
cells=${CELL_MODELS:-$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v}
threads=${THREADS:-4}
root=$(cd "$(dirname "$0")/.." && pwd)
design=$(cd "${DESIGN_ROOT:-$root}" && pwd)
work=$build/leaves$leaves

case $leaves in
  4|5|6) ;;
  *) echo "two_pass_leaves: LEAVES must be 4, 5 or 6, not $leaves" >&2; exit 1 ;;
esac

# Copy of the design with the top's default changed
rm -rf "$work"
mkdir -p "$work"
cp -r "$design/rtl" "$design/macros" "$design/design.json" "$work/"
pattern='^\([[:space:]]*parameter[^;]*\<LEAVES\>[[:space:]]*=[[:space:]]*\)[0-9][0-9]*'
found=$(grep -c "$pattern" "$work/rtl/cru.sv" || true)
if [ "$found" != 1 ]; then
  echo "two_pass_leaves: expected one LEAVES parameter in rtl/cru.sv, found $found" >&2
  exit 1
fi
sed -i "s/$pattern/\1$leaves/" "$work/rtl/cru.sv"

# Bench, built without C++ optimization, which takes a quarter of the time
# and still runs the one test in seconds
cd "$work"
python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))' > rtl.f
verilator --binary --timing -Wno-fatal --top-module cru_tb -j "$threads" -f rtl.f macros/*.sv -v "$cells" \
  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
  "$root/model/cru_model.sv" "$root/tb/cru_tb_pkg.sv" "$root/tb/cru_tb.sv" --Mdir obj > build.log 2>&1 \
  || { tail -20 build.log >&2; exit 1; }
obj/Vcru_tb +test=two_pass +period_ns=0.941 > two_pass.log 2>&1 || true

grep '^two_pass: ' two_pass.log
if ! grep -q "^two_pass: LEAVES $leaves," two_pass.log; then
  echo "two_pass_leaves: the design did not report LEAVES $leaves" >&2
  exit 1
fi
if ! grep '^BENCH' two_pass.log | tail -1 | grep -qx 'BENCH PASS'; then
  grep 'BENCH' two_pass.log | head -5 >&2
  exit 1
fi
