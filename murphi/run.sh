#!/usr/bin/env bash
set -u

here=$(cd "$(dirname "$0")" && pwd)
out=${MURPHI_BUILD:-$here/../build/murphi}
limit=${MURPHI_TIMEOUT:-300}
mkdir -p "$out"

for tool in rumur cc timeout; do
  if ! command -v $tool >/dev/null; then
    echo "FAIL: $tool not found (apt-get install rumur gcc coreutils)"
    exit 1
  fi
done

failures=0
summary=$out/summary.txt
: > "$summary"

# MODELS AND BROKEN VARIANTS
# model  variant  expected error, or - where the variant must pass
variants='
ownership          0  -
ownership          1  delay set written while its event plays
ownership          2  event fired out of sequence order
ownership          3  event fired with the previous multiplexer settings
ownership          4  prefetch beat with no preparation running
ownership          5  event fired out of sequence order
ownership          6  liveness property "a window starts again" violated
ownership          7  acknowledge without a request
ownership          8  event fired after a force without its control frames
prefetch_pipeline  0  -
prefetch_pipeline  1  slot allocated while owned
prefetch_pipeline  2  event fired with the previous multiplexer settings
prefetch_pipeline  3  invariant "owners are the next two events" failed
prefetch_pipeline  4  fire written to a slot that is not the ready next event
replay             0  -
replay             1  stale request executed
replay             2  request executed twice
replay             3  -
replay             4  -
replay             5  request executed twice
replay             6  stale request executed
replay             7  stale request executed
trim_sets          0  -
trim_sets          1  event of a pass played from another trim set
trim_sets          2  invariant "no trim set read while the host writes it" failed
trim_sets          3  invariant "no trim set read while the host writes it" failed
trim_sets          4  invariant "no trim set read while the host writes it" failed
trim_sets          5  event of a pass played from another trim set
trim_sets          6  invariant "no trim set read while the host writes it" failed
trim_sets          7  -
trim_sets          8  event of a pass played from another trim set
sdram_write        0  -
sdram_write        1  invariant "an acknowledged upload is in the SDRAM" failed
sdram_write        2  write word without its request
sdram_write        3  invariant "an acknowledged upload is in the SDRAM" failed
sdram_write        4  write word without its request
sdram_write        5  liveness property "the host finishes its uploads" violated
sdram_write        6  -
sdram_write        7  deadlock
'

run_one() {
  local model=$1 variant=$2 expect=$3
  local name=${model}_v$variant
  local source=$out/$name.m
  local log=$out/$name.log

  sed "s/^\(  BROKEN *: \)0;/\1$variant;/" "$here/$model.m" > "$source"
  if ! grep -q "^  BROKEN *: $variant;" "$source"; then
    echo "FAIL $name: BROKEN constant not found in $model.m"
    return 1
  fi

  if ! rumur --threads 1 --deadlock-detection stuck --output "$out/$name.c" "$source" > "$out/$name.rumur.log" 2>&1; then
    echo "FAIL $name: rumur did not translate the model, see $out/$name.rumur.log"
    return 1
  fi
  if ! cc -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread > "$out/$name.cc.log" 2>&1; then
    echo "FAIL $name: the verifier did not compile, see $out/$name.cc.log"
    return 1
  fi

  local start=$(date +%s%N) code
  timeout "$limit" "$out/$name" > "$log" 2>&1
  code=$?
  local tenths=$(( ($(date +%s%N) - start) / 100000000 ))
  local seconds=$((tenths / 10)).$((tenths % 10))

  local states=$(sed -n 's/^[[:space:]]*\([0-9]*\) states, \([0-9]*\) rules fired.*/\1/p' "$log" | tail -1)
  if [ $code -eq 124 ]; then
    echo "FAIL $name: no verdict within $limit s"
    return 1
  fi
  if [ -z "$states" ]; then
    echo "FAIL $name: no state count in $log (exit $code)"
    return 1
  fi

  local label=rule
  [ "$variant" != 0 ] && label=broken$variant
  if [ "$expect" = - ]; then
    if [ $code -ne 0 ] || ! grep -q "No error found" "$log"; then
      echo "FAIL $name: expected to hold but fails, see $log"
      return 1
    fi
    printf '%-20s %-8s %-10s %-8s %s\n' "$model" "$label" "$states" "$seconds" "no error" | tee -a "$summary"
  else
    if [ $code -eq 0 ] || ! grep -q "1 error(s) found" "$log"; then
      echo "FAIL $name: the broken rule was not caught"
      return 1
    fi
    if ! grep -qF -- "$expect" "$log"; then
      echo "FAIL $name: caught, but not with \"$expect\", see $log"
      return 1
    fi
    local steps=$(grep -c '^Rule ' "$log")
    printf '%-20s %-8s %-10s %-8s %s (trace %s rules)\n' "$model" "broken$variant" "$states" "$seconds" "$expect" "$steps" | tee -a "$summary"
  fi
  return 0
}

printf '%-20s %-8s %-10s %-8s %s\n' model variant states seconds result | tee -a "$summary"
while read -r model variant expect; do
  [ -z "$model" ] && continue
  if ! run_one "$model" "$variant" "$expect"; then
    failures=$((failures + 1))
  fi
done <<< "$variants"

if [ $failures -ne 0 ]; then
  echo "$failures model runs failed"
  exit 1
fi
echo "all model runs as expected"
