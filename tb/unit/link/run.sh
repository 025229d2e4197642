#!/bin/bash
# Usage: tb/unit/link/run.sh [--plant NAME]
set -u
root=$(cd "$(dirname "$0")/../../.." && pwd)
here=$root/tb/unit/link
build=$root/build/tb_unit_link
rtl=$root/rtl
primitives=$root/sim/primitives
mkdir -p "$build"

# PLANTED FAULTS
# Each one is a copy of the RTL with one line changed. The run must then fail.
plant=""
if [ "${1:-}" = "--plant" ]; then
  plant=${2:-}
  build=$build/plant_$plant
  rtl=$build/rtl
  rm -rf "$build"; mkdir -p "$rtl"; cp "$root"/rtl/*.sv "$rtl"/
  case $plant in
    crc_init)      file=link_tx.sv;     edit="s/crc = 16'hFFFF;/crc = 16'h0000;/" ;;
    marker_reset)  file=link_tx.sv;     edit="s/always_ff @(posedge clk_dp) strobe_mark <= first_cycle;/always_ff @(posedge clk_dp or posedge rst_fields) strobe_mark <= rst_fields ? 1'b0 : first_cycle;/" ;;
    stretch_early) file=frame_timer.sv; edit="s/if (align \&\& phase_q) begin/if (align \&\& !phase_q) begin/" ;;
    slow_loss)     file=ref_monitor.sv; edit="s/parameter int LOSS_CYCLES   = 40,/parameter int LOSS_CYCLES   = 120,/" ;;
    mode_swap)     file=clock_gen.sv;   edit="s/\.MODESEL (!glitchless),/.MODESEL (glitchless),/" ;;
    *) echo "unknown plant '$plant'"; echo "0 passed, 1 failed"; exit 1 ;;
  esac
  sed -i "$edit" "$rtl/$file"
  if cmp -s "$root/rtl/$file" "$rtl/$file"; then
    echo "plant $plant did not change $file"; echo "0 passed, 1 failed"; exit 1
  fi
  echo "planted $plant in $file"
fi

# BUILDS
vflags="--binary --timing --timescale 1ns/1ps -O2 -CFLAGS -O2 --build-jobs 4 -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY"
decoder=$root/tb/models/link_decoder.sv
link_files="$rtl/diorite_pkg.sv $rtl/frame_timer.sv $rtl/link_tx.sv $primitives/ODDRX1F.v $decoder $here/tb_link.sv"
clock_files="$rtl/diorite_pkg.sv $rtl/sync_bit.sv $rtl/reset_sync.sv $rtl/frame_timer.sv $rtl/link_tx.sv
  $rtl/clock_gen.sv $rtl/ref_monitor.sv $rtl/reset_ctrl.sv $rtl/safety_ctrl.sv $primitives/*.v $decoder $here/tb_clock.sv"
model_files="$rtl/clock_gen.sv $primitives/*.v $here/tb_models.sv"

build_bench() {
  local bench=$1; shift
  rm -rf "$build/$bench"
  verilator $vflags $* --top-module tb_$bench -Mdir "$build/$bench" -o sim > "$build/$bench.build.log" 2>&1
}

build_bench link $link_files &
build_bench clock $clock_files &
build_bench models $model_files &
iverilog -g2012 -o "$build/models.vvp" $model_files > "$build/models_icarus.build.log" 2>&1 &
wait

# RUNS
# The PLL lock time is cut to 8 us to shorten the run. The lock hold of the monitor is not.
run_bench() {
  local bench=$1; shift
  if [ -x "$build/$bench/sim" ]; then
    timeout 300 "$build/$bench/sim" "$@" > "$build/$bench.log" 2>&1
  else
    echo "build of tb_$bench failed, see $build/$bench.build.log" > "$build/$bench.log"
  fi
}

run_bench link +verilator+seed+7 +verilator+rand+reset+2 &
run_bench clock +pll_lock_ns=8000 &
run_bench models +pll_lock_ns=8000 &
if [ -f "$build/models.vvp" ]; then
  timeout 300 vvp -n "$build/models.vvp" +pll_lock_ns=8000 2>&1 | sed 's/primitive_models/primitive_models_icarus/' > "$build/models_icarus.log" 2>&1 &
else
  echo "Icarus build failed, see $build/models_icarus.build.log" > "$build/models_icarus.log"
fi
wait

# RESULTS
# Every scenario below must report PASS. One that is missing counts as failed.
declare -A scenarios=(
  [link]="frame_phase_no_false_control link_sample_and_control_frames link_align link_force_in_traffic link_force_control_resend"
  [clock]="clock_power_up_from_backup clock_periods_and_phases ref_stop_safe_within_1us ref_loss_toggle_path
           ref_return_after_lock_hold dcsc_no_runt_outside_loss interlock_forces_safe watchdog_trip_and_clear
           hv_enable_needs_run dp_reset_command_alone outage_no_false_control"
  [models]="primitive_models"
  [models_icarus]="primitive_models_icarus"
)
passed=0
failed=0
for bench in link clock models models_icarus; do
  grep -E "^FAIL|^%Error|build of|build failed" "$build/$bench.log" | head -n 10
  for name in ${scenarios[$bench]}; do
    if grep -qx "SCENARIO $name PASS" "$build/$bench.log"; then
      passed=$((passed + 1))
    else
      failed=$((failed + 1))
      echo "$name: failed ($build/$bench.log)"
    fi
  done
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
