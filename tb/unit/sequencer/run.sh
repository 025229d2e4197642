#!/bin/bash
# Usage: tb/unit/sequencer/run.sh [--plant NAME]
set -u
root=$(cd "$(dirname "$0")/../../.." && pwd)
here=$root/tb/unit/sequencer
build=$root/build/tb_unit_sequencer
rtl=$root/rtl
mkdir -p "$build"

# PLANTED FAULTS
# Each one is a copy of event_sequencer.sv with one line changed. The run must then fail.
if [ "${1:-}" = "--plant" ]; then
  plant=${2:-}
  build=$build/plant_$plant
  rm -rf "$build"; mkdir -p "$build/rtl"; cp "$root"/rtl/*.sv "$build/rtl"/
  rtl=$build/rtl
  case $plant in
    force_ignored)   edit="s/slot_state\[s\] == SLOT_CONTROL \&\& !force_seen \&\& \&sent_now;/slot_state[s] == SLOT_CONTROL \&\& \&sent_now;/" ;;
    no_history)      edit="s/assign force_seen = safe_forced || |force_history;/assign force_seen = safe_forced;/" ;;
    settle_force)    edit="s/if (safe_forced)            slot_state\[s\] <= SLOT_CONTROL;/if (1'b0) slot_state[s] <= SLOT_CONTROL;/" ;;
    ready_force_kept)     edit="s/else if (force_seen)                      slot_state\[s\] <= SLOT_CONTROL;/else if (1'b0) slot_state[s] <= SLOT_CONTROL;/" ;;
    fire_force_ignored)   edit="s/^                        !force_seen;\$/                        1'b1;/" ;;
    silent_stuck)    edit="s/owner_match\[s\] \&\& !window_open;/owner_match[s] \&\& !window_open \&\& !slot_silent[s];/" ;;
    silent_skipped)  edit="s/slot_silent\[s\] <= eng_reject_reasons != 0;/slot_silent[s] <= 1'b0;/" ;;
    fetch_kept)      edit="0,/      fetch_state <= FETCH_IDLE;/s//      fetch_state <= fetch_state;/" ;;
    stale_words)     edit="s/if (rst) words_due <= '0;/if (1'b0) words_due <= '0;/" ;;
    free_at_fire)    edit="s/if (decide_valid \&\& decide_slot == 1'(s)) slot_state\[s\] <= SLOT_PLAYING;/if (decide_valid \&\& decide_slot == 1'(s)) slot_state[s] <= SLOT_FREE;/" ;;
    select_no_stall) edit="s/!fetch_busy \&\& !read_valid \&\& !alloc_valid \&\&/!fetch_busy \&\& !alloc_valid \&\&/" ;;
    resume_zero)     edit="s/next_fire  <= resume_event;/next_fire  <= 32'd0;/" ;;
    abort_lost)      edit="s/abort_pending <= abort_pending || window_open;/abort_pending <= 1'b0;/" ;;
    close_early)     edit="s/localparam int CLOSE_CYCLE   = START_OFFSET + WINDOW_CYCLES + PAIR_LATENCY;/localparam int CLOSE_CYCLE   = START_OFFSET + WINDOW_CYCLES;/" ;;
    settle_no_allowance) edit="s/settle_count <= {1'b0, mux_settle} + 17'd2;/settle_count <= {1'b0, mux_settle};/" ;;
    align_late)      edit="s/localparam int ALIGN_CYCLE   = START_OFFSET - 2;/localparam int ALIGN_CYCLE   = START_OFFSET - 1;/" ;;
    reject_at_prepare)    edit="s/cnt_reject <= decide_valid \&\& slot_silent\[decide_slot\];/cnt_reject <= engine_state == ENGINE_WAIT \&\& eng_done \&\& eng_reject_reasons != 0;/" ;;
    request_kept)         edit="/if (rst) begin/{n;s/pf_req_valid   <= 1'b0;/pf_req_valid   <= pf_req_valid;/}" ;;
    underrun_early)       edit="s/cnt_underrun <= run_state == RUN_ACTIVE \&\& trigger_edge/cnt_underrun <= trigger_edge/" ;;
    trim_any_entry)       edit="s/assign alloc_trim_set    = alloc_index == '0 ? trim_set_request    : pass_trim_set;/assign alloc_trim_set    = trim_set_request;/" ;;
    trim_status_lost)     edit="/^    if (!rst) begin\$/{N;s/^    if (!rst) begin\n      if (run_state == RUN_IDLE \&\& run) begin/    if (rst) trim_status_set <= 1'b0; else begin\n      if (run_state == RUN_IDLE \&\& run) begin/}" ;;
    trim_start_request)   edit="s/pass_trim_set    <= trim_status_set;/pass_trim_set    <= trim_set_request;/" ;;
    trim_start_pass_set)  edit="s/pass_trim_set    <= trim_status_set;/pass_trim_set    <= pass_trim_set;/" ;;
    trim_status_at_prep)  edit="s/trim_status_set    <= slot_trim_set\[decide_slot\];/trim_status_set    <= pass_trim_set;/" ;;
    trim_follow_run_dp)   edit="s/end else if (run_state == RUN_IDLE \&\& trim_follow) begin/end else if (run_state == RUN_IDLE \&\& !run) begin/" ;;
    trim_set_zero)        edit="s/{8'd0, fetch_trim_set, fetch_index}/{8'd0, 1'b0, fetch_index}/" ;;
    owner_compare_prep)   edit="s/owner_match\[s\] <= slot_owner\[s\] == next_fire;/owner_match[s] <= slot_owner[s] == next_prep;/" ;;
    settle_flag_early)    edit="s/settle_zero  <= settle_count == 17'd1;/settle_zero  <= settle_count == 17'd2;/" ;;
    trim_start_early)     edit="s/if (!eng_busy \&\& fetch_state == FETCH_LOAD) begin/if (!eng_busy) begin/" ;;
    template_base_live)   edit="s/pf_req_addr    <= fetch_template_base + /pf_req_addr    <= template_base + /" ;;
    trim_base_live)       edit="s/{fetch_trim_base + /{trim_base + /" ;;
    limit_fixed)          edit="s/eng_residual_limit  <= residual_limit;/eng_residual_limit  <= 16'd4096;/" ;;
    *) echo "unknown plant '$plant'"; echo "0 passed, 1 failed"; exit 1 ;;
  esac
  sed -i "$edit" "$rtl/event_sequencer.sv"
  if cmp -s "$root/rtl/event_sequencer.sv" "$rtl/event_sequencer.sv"; then
    echo "plant $plant did not change event_sequencer.sv"; echo "0 passed, 1 failed"; exit 1
  fi
  echo "planted $plant in event_sequencer.sv"
fi

# BUILDS
vflags="--binary --timing --timescale 1ns/1ps -O2 -CFLAGS -O2 --build-jobs 8 --assert -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY"
files="$rtl/diorite_pkg.sv $rtl/event_sequencer.sv $rtl/frame_timer.sv $rtl/link_tx.sv $root/sim/primitives/ODDRX1F.v
  $root/tb/models/link_decoder.sv $here/tb_sequencer.sv"

rm -rf "$build/sequencer" "$build/xcheck.vvp"
verilator $vflags $files --top-module tb_sequencer -Mdir "$build/sequencer" -o sim > "$build/sequencer.build.log" 2>&1 &
iverilog -g2012 -o "$build/xcheck.vvp" "$rtl/diorite_pkg.sv" "$rtl/event_sequencer.sv" "$here/tb_xcheck.sv" \
  > "$build/xcheck.build.log" 2>&1 &
wait

# RUNS
if [ -x "$build/sequencer/sim" ]; then
  timeout 600 "$build/sequencer/sim" > "$build/sequencer.log" 2>&1 &
else
  echo "build of tb_sequencer failed, see $build/sequencer.build.log" > "$build/sequencer.log"
fi
if [ -f "$build/xcheck.vvp" ]; then
  timeout 300 vvp -n "$build/xcheck.vvp" > "$build/xcheck.log" 2>&1 &
else
  echo "Icarus build failed, see $build/xcheck.build.log" > "$build/xcheck.log"
fi
wait

# RESULTS
# Every scenario below must report PASS. One that is missing counts as failed.
declare -A scenarios=(
  [sequencer]="seq_full_rate_alternating seq_overrun_gap_and_window seq_underrun_then_fire seq_trigger_at_readiness
               force_during_control_resends force_after_ready_resends reject_costs_one_event seq_reset_in_window reset_mid_stream_clean_restart
               seq_reset_in_issue_stages seq_stop_and_restart seq_reset_then_restart ownership_reject_then_reset
               ownership_reset_during_cancel ownership_reset_trigger_counts trim_burst_address_full_rate
               trim_set_taken_at_entry_0 trim_kept_across_reset trim_reset_after_entry_0_prepared
               trim_entry_0_after_reset trim_restart_mid_pass trim_follow_only_stopped_snapshot
               trim_follows_request_stopped trim_disabled_no_burst seq_bases_taken_at_allocation"
  [xcheck]="seq_xcheck_icarus"
)
passed=0
failed=0
for bench in sequencer xcheck; do
  grep -E "^FAIL|^%Error|build of|build failed|SCENARIO setup FAIL" "$build/$bench.log" | head -n 10
  for name in ${scenarios[$bench]}; do
    if grep -qx "SCENARIO $name PASS" "$build/$bench.log"; then
      passed=$((passed + 1))
    else
      failed=$((failed + 1))
      echo "$name: failed ($build/$bench.log)"
    fi
  done
done
if grep -q "SCENARIO setup FAIL" "$build/sequencer.log"; then failed=$((failed + 1)); fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
