#!/bin/sh
# ============================================================================
# run_models.sh  Generate, compile and run the protocol models
# ============================================================================

root=$(cd "$(dirname "$0")/.." && pwd)
out=$root/build/model
threads=6
limit=300
capacity=2000000000

for tool in rumur gcc timeout; do
  if ! command -v $tool >/dev/null 2>&1; then
    echo "model: $tool is not installed (the models need the Debian package rumur and gcc)"
    exit 1
  fi
done
mkdir -p "$out" || exit 1

passed=0
failed=0

# check NAME MODEL DEADLOCK EXPECT [CONSTANT=VALUE ...]
# EXPECT is "pass" or the text of the error that the variant must report.
check() {
  name=$1
  model=$2
  deadlock=$3
  expect=$4
  shift 4
  source=$out/$name.m
  log=$out/$name.log
  cp "$root/model/$model.m" "$source" || { verdict "could not copy $model.m"; return; }

  # variant constants
  for setting in "$@"; do
    constant=${setting%%=*}
    value=${setting#*=}
    sed -i "s/^\(  $constant  *: \)[^;]*;/\1$value;/" "$source"
    if ! grep -q "^  $constant  *: $value;" "$source"; then
      verdict "constant $constant not found in $model.m"
      return
    fi
  done

  if ! rumur --quiet --threads $threads --deadlock-detection $deadlock \
             --set-capacity $capacity --colour off --output "$out/$name.c" "$source"; then
    verdict "generation failed"
    return
  fi
  if ! gcc -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread; then
    verdict "compilation failed"
    return
  fi

  start=$(date +%s)
  timeout $limit "$out/$name" >"$log" 2>&1
  status=$?
  seconds=$(( $(date +%s) - start ))
  states=$(sed -n 's/^[[:space:]]*\([0-9][0-9]*\) states,.*/\1/p' "$log")

  # A timeout leaves no summary, so it can never pass.
  if [ $status -eq 124 ]; then
    verdict "did not finish within $limit s"
  elif [ "$expect" = pass ]; then
    if [ $status -eq 0 ] && grep -q "No error found" "$log"; then
      verdict ok
    else
      verdict "error: $(grep -m1 -A2 'error trace for the error' "$log" | tail -1 | sed 's/^[[:space:]]*//')"
    fi
  elif [ $status -ne 0 ] && grep -qF "$expect" "$log"; then
    verdict "ok, found: $expect"
  else
    verdict "expected error not found: $expect"
  fi
}

verdict() {
  case $1 in
    ok*) passed=$((passed + 1)) ; result=PASS ;;
    *)   failed=$((failed + 1)) ; result=FAIL ;;
  esac
  printf '%-4s  %-28s %10s states %5s s  %s\n' "$result" "$name" "${states:--}" "${seconds:--}" "$1"
  states=
  seconds=
}

# messages on the ring
check ring_messages           ring_messages      stuttering pass
check ring_stalled_vault      ring_messages      off        pass \
      STALLED_VAULT=2
check ring_one_channel        ring_messages      stuttering 'invariant "a flit can move while any is in flight" failed' \
      ONE_CHANNEL=true
check ring_shared_classes     ring_messages      off        'invariant "a flit can move while a response is in flight" failed' \
      SHARED_CLASSES=true STALLED_VAULT=2

# allocator and credit loop per cycle
check allocator_pipeline      allocator_pipeline stuttering pass
check allocator_four_inputs   allocator_pipeline stuttering pass \
      INPUTS=4 ARRIVAL_SETS=16 BUFFER_DEPTH=2 THRESHOLD=1 STARVE_LIMIT=4
check allocator_round_robin   allocator_pipeline stuttering 'eligible input passed over beyond the starvation bound' \
      STARVED_ROUND_ROBIN=true
check allocator_early         allocator_pipeline stuttering 'credit counter below zero' \
      EARLY_ELIGIBLE=true

echo "model: $passed passed, $failed failed"
[ $failed -eq 0 ]
