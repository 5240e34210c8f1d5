#!/usr/bin/env bash
# Check the protocol models with rumur
set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
work=${MODEL_WORK:-$root/build/model}
models=${MODEL_DIR:-$here}
threads=4
limit=${MODEL_LIMIT:-300}

for tool in rumur cc timeout; do
  if ! command -v "$tool" >/dev/null; then
    echo "FAIL: $tool not found"
    exit 1
  fi
done
mkdir -p "$work"

failures=0

# run NAME MODEL DEADLOCK EXPECT [CONSTANT=VALUE ...]
# EXPECT is "pass" or the error text of the counterexample that must be found.
run() {
  local name=$1 model=$2 deadlock=$3 expect=$4
  shift 4
  local source="$work/$name.m" log="$work/$name.log"
  local setting constant value verdict status

  cp "$models/$model" "$source"
  for setting in "$@"; do
    constant=${setting%%=*}
    value=${setting#*=}
    if ! grep -q "^  $constant: .*;$" "$source"; then
      echo "FAIL $name: no constant $constant in $model"
      failures=$((failures + 1))
      return
    fi
    sed -i "s/^  $constant: .*;$/  $constant: $value;/" "$source"
  done

  if ! rumur --quiet --colour off --threads "$threads" --deadlock-detection "$deadlock" \
      --set-capacity 268435456 --output "$work/$name.c" "$source" >"$work/$name.rumur" 2>&1 \
    || ! cc -O2 -mcx16 -o "$work/$name" "$work/$name.c" -lpthread >"$work/$name.cc" 2>&1; then
    echo "FAIL $name: verifier did not build, see $work/$name.rumur and $work/$name.cc"
    failures=$((failures + 1))
    return
  fi

  timeout "$limit" "$work/$name" >"$log" 2>&1
  status=$?
  grep -v "states explored in" "$log" >"$log.short"

  local states time
  states=$(sed -n 's/^\t*\([0-9]*\) states, [0-9]* rules fired in \([0-9]*\)s\.$/\1/p' "$log")
  time=$(sed -n 's/^\t*[0-9]* states, [0-9]* rules fired in \([0-9]*\)s\.$/\1/p' "$log")

  if [ "$status" -eq 124 ]; then
    verdict="FAIL (over ${limit}s)"
  elif [ -z "$states" ]; then
    verdict="FAIL (no result, exit $status)"
  elif [ "$expect" = pass ]; then
    if [ "$status" -eq 0 ] && grep -q "No error found" "$log"; then
      verdict="pass"
    else
      verdict="FAIL (unexpected error: $(grep -A2 -m1 'error trace for the error\|violated\|not hit' "$log.short" | tr -s '\t\n' '  '))"
    fi
  else
    if [ "$status" -eq 1 ] && grep -q "1 error(s) found" "$log" \
        && grep -A3 "error trace for the error\|violated" "$log" | grep -q "$expect" \
        && grep -q "End of the error trace" "$log"; then
      verdict="counterexample found ($expect)"
      sed -n '/error trace for the error\|violated/,/End of the error trace/p' "$log" >"$work/$name.trace"
    else
      verdict="FAIL (expected counterexample \"$expect\" not found)"
    fi
  fi

  case $verdict in
    FAIL*) failures=$((failures + 1)) ;;
  esac
  printf '%-20s %9s states %4ss  %s\n' "$name" "${states:--}" "${time:--}" "$verdict"
}

# Link restart
run link_window        link.m  off pass
run link_spec_reset    link.m  off "word of an old incarnation accepted" REPLY_WINDOW=0
run link_spec_retry    link.m  off "credits of two incarnations mixed" REPLY_WINDOW=0 RESET_ANY_TIME=false

# Alignment and down admission
run align_classes      align.m stuck pass SCENARIO=1
run align_classes_r1   align.m stuck deadlock SCENARIO=1 RULE_KEPT=false
run align_ring         align.m stuck pass SCENARIO=2
run align_ring_r2      align.m stuck deadlock SCENARIO=2 RULE_KEPT=false
run align_square       align.m stuck pass SCENARIO=3
run align_square_word  align.m stuck deadlock SCENARIO=3 RULE_KEPT=false
run align_order        align.m stuck pass SCENARIO=4
run align_order_r4     align.m stuck deadlock SCENARIO=4 RULE_KEPT=false

if [ "$failures" -gt 0 ]; then
  echo "FAIL: $failures of the protocol checks"
  exit 1
fi
echo "PASS: protocol models"
