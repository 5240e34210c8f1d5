#!/bin/sh
# Proves a netlist equal to the RTL with eqcheck.
# Usage: equiv.sh NETLIST FOLDER plain|scan STAGES
set -eu

netlist=$1
folder=$2
kind=$3
stages=$4
tools=$(dirname "$0")

# eqcheck refuses paths through links and inputs in its own folder, so it
# runs in the real folder with every input copied one level below.
mkdir -p "$folder"
work=$(realpath "$folder")
rm -rf "$work/in" "$work/report.json" "$work/eqcheck.log" "$work/pass"
mkdir -p "$work/in"
cp -r "$stages" "$work/in/stages"

# Reference
remove=""
if [ "$kind" = scan ]; then
  remove="--remove-port scan_out"
fi
parameters=""
for setting in $RTL_PARAMETERS; do
  parameters="$parameters -G $setting"
done
libs=""
for lib in $LIBS $MACRO_LIBS; do
  libs="$libs --lib $lib"
done
gatesyn ref --top "$TOP" $parameters $libs $remove --findings "$work/in/ref.found" \
  -o "$work/in/ref.v" $RTL_FILES > "$work/ref.log" 2>&1 || { tail -20 "$work/ref.log" >&2; exit 1; }

# Netlist, with the scan outputs taken off as the reference has them
if [ "$kind" = scan ]; then
  python3 "$tools/drop_port.py" scan_out "$netlist" "$work/in/net.v"
  constants="constants: {scan_en: 0}"
else
  cp "$netlist" "$work/in/net.v"
  constants=""
fi

# An x in the reference may take any value only where the RTL leaves one open
golden_x=free
if grep -Eq '^(x|undriven|full_case|parallel_case)\b' "$work/in/ref.found"; then
  golden_x=dont_care
  echo "equiv: the reference holds open values (in/ref.found), so golden_x is dont_care" >&2
fi

quoted_libs=$(for lib in $LIBS $MACRO_LIBS; do printf "'%s', " "$lib"; done | sed 's/, $//')
quoted_clocks=$(for clock in $CLOCKS; do printf "'%s', " "$clock"; done | sed 's/, $//')
sed -e "s|@TOP@|$TOP|g" -e "s|@LIBS@|$quoted_libs|" -e "s|@CLOCKS@|$quoted_clocks|" \
    -e "s|@GOLDEN_X@|$golden_x|" -e "s|@CONSTANTS@|$constants|" \
    -e "s|@BUDGET@|$EQUIV_BUDGET|" -e "s|@THREADS@|$THREADS|" \
    "$tools/equiv.yaml" > "$work/job.yaml"

# Only exit 0 is a proof; 2 is no answer and counts as a failure
status=0
(cd "$work" && eqcheck --config job.yaml > run.log 2>&1) || status=$?
tail -5 "$work/run.log"
if [ "$status" -ne 0 ]; then
  echo "equiv: eqcheck ended with $status on $netlist, see $work/run.log" >&2
  exit 1
fi
touch "$work/pass"
