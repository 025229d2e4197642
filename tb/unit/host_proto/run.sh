#!/bin/bash
# Usage: tb/unit/host_proto/run.sh [--plant NAME]
set -u
root=$(cd "$(dirname "$0")/../../.." && pwd)
here=$root/tb/unit/host_proto
build=$root/build/tb_unit_host_proto
rtl=$root/rtl
mkdir -p "$build"

# PLANTED FAULTS
# Each one is a copy of the RTL with one line changed. The run must then fail.
if [ "${1:-}" = "--plant" ]; then
  plant=${2:-}
  case $plant in
    data_word_late)  file=eth_tx.sv;     edit="s/(pos - (POS_DATA - 11'd2)) >> 1/(pos - (POS_DATA - 11'd1)) >> 1/" ;;
    any_sequence)    file=host_proto.sv; edit="s/            if (is_next) begin/            if (!is_last) begin/" ;;
    nonce_ignored)   file=host_proto.sv; edit="s/end else if (session_open \&\& nonce_match \&\& session_match) begin/end else if (session_open \&\& session_match) begin/" ;;
    session_ignored) file=host_proto.sv; edit="s/end else if (session_open \&\& nonce_match \&\& session_match) begin/end else if (session_open) begin/" ;;
    no_quiet)        file=host_proto.sv; edit="s/          if (quiet) begin/          if (1'b0) begin/" ;;
    fcs_unchecked)   file=eth_rx.sv;     edit="s/assign fcs_bad = too_long || crc != CRC_RESIDUE;/assign fcs_bad = too_long;/" ;;
    buffer_noreg)    file=host_proto.sv; edit="s/.REGMODE_B(\"OUTREG\")/.REGMODE_B(\"NOREG\")/" ;;
    fifo_after)      file=async_fifo.sv; edit="s/else if (rd_pop)  rd_bin_after <= rd_bin_plus2\[ADDR_W-1:0\];/else if (rd_pop)  rd_bin_after <= rd_bin_plus1[ADDR_W-1:0];/" ;;
    header_ahead)    file=eth_tx.sv;     edit="s/ahead_select <= {ahead_select\[6:0\], ahead_select\[7\]};/ahead_select <= {ahead_select[5:0], ahead_select[7:6]};/" ;;
    reply_when_queued) file=host_proto.sv; edit="s/            state        <= SD_BEHIND;/            state        <= FINISH;/" ;;
    reset_ignored)   file=host_proto.sv; edit="s/      if (sdram_in_request \&\& sdram_reset) begin/      if (1'b0) begin/" ;;
    clear_no_marker) file=host_rx.sv;    edit="s/    else     clear <= (fifo_read \&\& !fifo_empty \&\& fifo_data\[8\]) || fifo_clearing;/    else     clear <= fifo_clearing;/" ;;
    clear_on_empty)  file=host_rx.sv;    edit="s/    else     clear <= (fifo_read \&\& !fifo_empty \&\& fifo_data\[8\]) || fifo_clearing;/    else     clear <= (fifo_read \&\& !fifo_empty \&\& fifo_data[8]) || fifo_clearing || fifo_empty;/" ;;
    take_marker)     file=host_rx.sv;    edit="s/      take       <= fifo_read \&\& !fifo_empty \&\& !fifo_data\[8\];/      take       <= fifo_read \&\& !fifo_empty;/" ;;
    stuck_early)     file=host_proto.sv; edit="s/sdram_stuck <= wait_count == TIMEOUT_W'(SDRAM_TIMEOUT_CYCLES - 1);/sdram_stuck <= wait_count == TIMEOUT_W'(SDRAM_TIMEOUT_CYCLES - 2);/" ;;
    op_flags)        file=host_proto.sv; edit="s/    is_reg_read  <= op == OP_REG_READ;/    is_reg_read  <= op == OP_REG_READ || op == OP_SDRAM_READ;/" ;;
    *) echo "unknown plant '$plant'"; echo "0 passed, 1 failed"; exit 1 ;;
  esac
  build=$build/plant_$plant
  rm -rf "$build"; mkdir -p "$build/rtl"; cp "$root"/rtl/*.sv "$build/rtl"/
  rtl=$build/rtl
  sed -i "$edit" "$rtl/$file"
  if cmp -s "$root/rtl/$file" "$rtl/$file"; then
    echo "plant $plant did not change $file"; echo "0 passed, 1 failed"; exit 1
  fi
  echo "planted $plant in $file"
fi

# BUILD
rm -rf "$build/obj"
if ! verilator --binary --timing -O2 --build-jobs 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    --top-module tb_host_proto -Mdir "$build/obj" \
    "$root/sim/primitives/IDDRX1F.v" "$root/sim/primitives/ODDRX1F.v" "$root/sim/primitives/DELAYF.v" "$root/sim/primitives/DP16KD.v" \
    "$rtl/eth_pkg.sv" "$rtl/sync_bit.sv" "$rtl/reset_sync.sv" "$rtl/async_fifo.sv" "$rtl/eth_rx.sv" \
    "$rtl/host_rx.sv" "$rtl/eth_tx.sv" "$rtl/host_proto.sv" \
    "$root/tb/models/rgmii_host.sv" "$here/tb_host_proto.sv" > "$build/build.log" 2>&1; then
  grep -E "%Error" "$build/build.log" | head -20
  echo "build failed, log in $build/build.log"
  echo "0 passed, 1 failed"
  exit 1
fi

# RUN
timeout 300 "$build/obj/Vtb_host_proto" > "$build/run.log" 2>&1
grep -E "ERROR|^FAIL|^frames sent" "$build/run.log" | head -20

# RESULTS
# Every scenario below must report PASS. One that is missing counts as failed.
scenarios="quiet_at_power_up arp_reply replay_open_repeat register_transfers status_codes sdram_transfers
  bad_frames_dropped replay_delayed_duplicate replay_retransmit_during_erase arp_while_running
  replay_open_while_running replay_cache_mismatch replay_stale_after_restart replay_old_open_reopens
  host_reset_mid_request replay_quiet_time replay_device_reset_old_session rx_reset_mid_frame rx_reset_while_held
  runt_then_read
  rx_reset_in_header datagram_end_cut_then_read sdram_timeout
  sdram_write_read_behind sdram_reset_on_write sdram_reset_cached_retransmit sdram_reset_resend
  sdram_reset_mid_burst sdram_reset_on_read sdram_reset_resend_early back_to_back_frames host_link_rules
  parser_clear_every_cycle"
passed=0
failed=0
for name in $scenarios; do
  if grep -qx "SCENARIO $name PASS" "$build/run.log"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    echo "$name: failed ($build/run.log)"
  fi
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
