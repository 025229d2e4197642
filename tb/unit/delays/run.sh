#!/bin/bash
# Usage: tb/unit/delays/run.sh [--plant NAME], or PLANTS=none for the bench alone
set -u
root=$(cd "$(dirname "$0")/../../.." && pwd)
here=$root/tb/unit/delays
build=$root/build/tb_unit_delays
mkdir -p "$build"

scenarios="reset_values unused_words dq_steps refusals trial_txc trial_rx trial_time_zero
  reset_dp_short reset_sdram_short reset_rx_short reset_dp_long reset_rx_long reset_host_long
  busy_in_reset mac_counters"

# PLANTED FAULTS
# Each is a copy of the RTL with one line changed, and the bench must fail on it with
# the message given. Without --plant every fault is run after the bench itself.
declare -A edits=(
  [count_kept]="s/^      if (reloading || load_left\[d\] != '0)\$/      if (load_left[d] != '0)/"
  [dq_port_ignored]="s/allowed\[DQ\]      <= !busy\[DQ\] \&\& stopped \&\& port_idle;/allowed[DQ]      <= !busy[DQ] \&\& stopped;/"
  [no_restore]="s/^  assign trial_load  = .*/  assign trial_load  = '0;/"
  [jump_back]="s/^    trial_back <= reloading .*/    trial_back <= '0;/"
  [short_reset_missed]="s/\.d(reset_held\[2\])/.d(rst_rx)/"
)
declare -A markers=(
  [count_kept]="taps"
  [dq_port_ignored]="refusal expected"
  [no_restore]="after the trial"
  [jump_back]="not stepped back"
  [short_reset_missed]="after the reset"
)

# $1 name, $2 RTL folder
build_and_run() {
  local name=$1 rtl=$2
  local dir=$build/$name
  rm -rf "$dir/obj"; mkdir -p "$dir"
  if ! verilator --binary --timing -O2 --build-jobs 2 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
      --top-module tb_delays -Mdir "$dir/obj" \
      "$root/sim/primitives/DELAYF.v" "$rtl/sync_bit.sv" "$rtl/reset_sync.sv" "$rtl/delay_ctrl.sv" \
      "$here/tb_delays.sv" > "$dir/build.log" 2>&1; then
    echo "build failed, log in $dir/build.log" > "$dir/run.log"
    return
  fi
  timeout 300 "$dir/obj/Vtb_delays" > "$dir/run.log" 2>&1
}

plant_copy() {
  local plant=$1
  local rtl=$build/plant_$plant/rtl
  rm -rf "$build/plant_$plant"; mkdir -p "$rtl"; cp "$root"/rtl/*.sv "$rtl"/
  sed -i "${edits[$plant]}" "$rtl/delay_ctrl.sv"
  if cmp -s "$root/rtl/delay_ctrl.sv" "$rtl/delay_ctrl.sv"; then
    echo "plant $plant did not change delay_ctrl.sv" > "$build/plant_$plant.note"
  fi
}

# counts the scenarios that report PASS in a log
count_passes() {
  local log=$1 count=0
  for name in $scenarios; do
    grep -qx "SCENARIO $name PASS" "$log" && count=$((count + 1))
  done
  echo $count
}

if [ "${1:-}" = "--plant" ]; then
  plants=${2:-}
  [ -n "${edits[$plants]:-}" ] || { echo "unknown plant '$plants'"; echo "0 passed, 1 failed"; exit 1; }
  run_bench=0
else
  plants="${!edits[*]}"
  run_bench=1
fi
# PLANTS=none runs the bench alone, as it runs in a copy of the repository with a planted fault.
[ "${PLANTS:-}" = none ] && plants=""

# BUILDS AND RUNS
rm -f "$build"/plant_*.note
[ $run_bench -eq 1 ] && build_and_run bench "$root/rtl" &
for plant in $plants; do
  plant_copy "$plant"
  build_and_run "plant_$plant" "$build/plant_$plant/rtl" &
done
wait

# RESULTS
passed=0
failed=0
if [ $run_bench -eq 1 ]; then
  log=$build/bench/run.log
  grep -E "^ERROR|build failed" "$log" | head -20
  for name in $scenarios; do
    if grep -qx "SCENARIO $name PASS" "$log"; then
      passed=$((passed + 1))
    else
      failed=$((failed + 1))
      echo "$name: failed ($log)"
    fi
  done
fi

# A planted fault is caught when its run misses a scenario and shows its marker.
for plant in $plants; do
  log=$build/plant_$plant/run.log
  if [ ! -f "$build/plant_$plant.note" ] && [ "$(count_passes "$log")" -lt $(echo $scenarios | wc -w) ] \
      && grep -qF -- "${markers[$plant]}" "$log"; then
    passed=$((passed + 1))
    echo "plant $plant: caught"
  else
    failed=$((failed + 1))
    echo "plant $plant: not caught ($log)"
  fi
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
