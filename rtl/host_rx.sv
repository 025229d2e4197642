// Receive parser for ARP and for UDP requests to the protocol port, one FIFO byte a cycle.
module host_rx
  import eth_pkg::*;
#(
  parameter logic [47:0] MAC_ADDRESS = 48'h02_44_50_55_54_00,
  parameter logic [31:0] IP_ADDRESS  = 32'hC0A8_0A20,
  parameter logic [15:0] UDP_PORT    = 16'd17488
) (
  input  logic        clk,
  input  logic        rst,

  // RECEIVE FIFO READ SIDE
  output logic        fifo_read,
  input  logic [8:0]  fifo_data,
  input  logic        fifo_empty,
  input  logic        fifo_clearing,

  // CONTROLLER STATE, SAMPLED AT THE FIRST BYTE OF A FRAME
  input  logic        capture_enable,   // no request running, fields and payload may change
  input  logic        arp_enable,       // no ARP reply pending

  // PAYLOAD WORDS
  output logic        buffer_write,
  output logic [7:0]  buffer_index,
  output logic [15:0] buffer_data,

  // REQUEST
  output logic        request_valid,
  input  logic        request_done,
  output logic [47:0] peer_mac,
  output logic [31:0] peer_ip,
  output logic [15:0] peer_port,
  output logic [7:0]  op,
  output logic [15:0] count,
  output logic [31:0] nonce,
  output logic [31:0] session,
  output logic [31:0] seq_number,
  output logic [31:0] address,
  output logic [15:0] data_bytes,

  // ARP REQUEST
  output logic        arp_valid,
  output logic [47:0] arp_mac,
  output logic [31:0] arp_ip
);

  // FIFO READ
  // The parser stops reading at every end marker until the frame is decided, so the
  // request fields stay put while the controller looks at them.
  // take is word_valid && !word[8], a register of its own because every byte enable reads it.
  logic       hold, word_valid, take;
  logic [8:0] word;

  assign fifo_read = !hold;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      word_valid <= 1'b0;
      take       <= 1'b0;
      word       <= '0;
    end else begin
      word_valid <= fifo_read && !fifo_empty;
      take       <= fifo_read && !fifo_empty && !fifo_data[8];
      word       <= fifo_data;
    end
  end

  // POSITION AND BYTE WINDOW
  // at is pos in one-hot form for the first 64 bytes and zero beyond them. Every
  // header field is taken on one bit of it, so no field enable waits for a decode
  // of the 11-bit count.
  logic [10:0] pos;
  logic [63:0] at;
  logic [7:0]  data;
  logic [23:0] window;
  logic [31:0] shift;
  logic        finish, clear;

  // A frame ends at its end marker (finish) or at a clear of the FIFO in mid-frame, which
  // drops the rest of that frame. clear is a register, set in the cycle that pops the end
  // marker and in every cycle that the FIFO clears, so it is high in the cycle of finish
  // and a cycle after the FIFO clear, when no word is popped. It is also high during a FIFO
  // clear while a frame is being decided. Every flag it clears is clear then already: the
  // end marker cleared them, and no byte is taken under hold.
  always_ff @(posedge clk or posedge rst) begin
    if (rst) clear <= 1'b0;
    else     clear <= (fifo_read && !fifo_empty && fifo_data[8]) || fifo_clearing;
  end

  assign data   = word[7:0];
  assign shift  = {window, data};
  assign finish = word_valid && word[8];

  // FRAME FLAGS
  logic        capture, arp_capture;
  logic        dst_ours, dst_broadcast, type_ip, type_arp;
  logic        arp_fixed_low, arp_fixed_high, arp_target;
  logic        ip_version, ip_unfragmented, ip_udp, ip_dst;
  logic        port_ok, udp_zero, udp_long;
  logic [15:0] total_length, udp_length, udp_left;
  logic [15:0] ip_end;   // total_length + 18, the frame length without FCS
  logic        udp_active, udp_final, past_header;
  logic [8:0]  data_words;   // saturates at 256
  logic [16:0] ip_add, udp_add;
  logic [25:0] ip_sum, udp_sum;

  // byte ranges, each flag set by the byte before its range
  logic        mac_zone, ip_zone, sha_zone, pseudo_zone, udp_zone, data_zone, long_enough;

  function automatic logic [7:0] mac_byte(input logic [2:0] index);
    return MAC_ADDRESS[8 * (5 - index) +: 8];
  endfunction

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      pos         <= '0;
      at          <= 64'd1;
      window      <= '0;
      capture     <= 1'b0;
      arp_capture <= 1'b0;
      past_header <= 1'b0;
      udp_active  <= 1'b0;
      udp_final   <= 1'b0;
      udp_left    <= '0;
      data_words  <= '0;
      ip_add      <= '0;
      udp_add     <= '0;
      mac_zone    <= 1'b0;
      ip_zone     <= 1'b0;
      sha_zone    <= 1'b0;
      pseudo_zone <= 1'b0;
      udp_zone    <= 1'b0;
      data_zone   <= 1'b0;
      long_enough <= 1'b0;
    end else begin
      ip_add  <= '0;
      udp_add <= '0;

      // Every flag of a frame is cleared at its end marker or FIFO clear, not at the next
      // frame's first byte, where the byte ranges of a cut frame would still steer the sums.
      if (clear) begin
        pos         <= '0;
        at          <= 64'd1;
        window      <= '0;
        past_header <= 1'b0;
        udp_active  <= 1'b0;
        udp_final   <= 1'b0;
        udp_left    <= '0;
        data_words  <= '0;
        mac_zone    <= 1'b0;
        ip_zone     <= 1'b0;
        sha_zone    <= 1'b0;
        pseudo_zone <= 1'b0;
        udp_zone    <= 1'b0;
        data_zone   <= 1'b0;
        long_enough <= 1'b0;
      end else if (take) begin
        window <= shift[23:0];
        if (pos != '1) pos <= pos + 11'd1;
        at <= at << 1;

        // own controller state for the whole frame
        if (at[0]) begin
          capture     <= capture_enable;
          arp_capture <= arp_enable;
        end

        if (at[5])             mac_zone    <= 1'b1;
        if (at[11])            mac_zone    <= 1'b0;
        if (at[14])            ip_zone     <= 1'b1;
        if (at[33])            ip_zone     <= 1'b0;
        if (at[21])            sha_zone    <= 1'b1;
        if (at[27])            sha_zone    <= 1'b0;
        if (at[26])            pseudo_zone <= 1'b1;
        if (at[41])            pseudo_zone <= 1'b0;
        if (at[39])            udp_zone    <= 1'b1;
        if (at[62])            data_zone   <= 1'b1;
        if (at[MIN_FRAME - 1]) long_enough <= 1'b1;

        // header checksum over bytes 14 to 33
        if (pos[0] && ip_zone) ip_add <= {1'b0, shift[15:0]};

        // UDP checksum: source and destination address, the datagram, and its length a second time
        if (at[39])
          udp_add <= {shift[15:0], 1'b0};
        else if (pos[0] && pseudo_zone)
          udp_add <= {1'b0, shift[15:0]};
        else if (past_header && udp_active && pos[0])
          udp_add <= {1'b0, shift[15:0]};
        else if (past_header && udp_final)
          udp_add <= {1'b0, data, 8'h00};

        if (at[39]) udp_left <= shift[15:0] - 16'd6;
        if (at[41]) past_header <= 1'b1;
        if (at[39]) udp_active <= 1'b1;
        if (udp_zone) begin
          udp_left   <= udp_left - 16'd1;
          udp_active <= udp_active && udp_left != 16'd1;
          udp_final  <= udp_active && udp_left == 16'd2;
        end

        // payload words from byte 62
        if (data_zone && pos[0] && udp_active && !data_words[8]) data_words <= data_words + 9'd1;
      end
    end
  end

  assign buffer_write = take && capture && data_zone && pos[0] && udp_active && !data_words[8];
  assign buffer_index = data_words[7:0];
  assign buffer_data  = shift[15:0];

  // FIELDS
  always_ff @(posedge clk) begin
    if (take) begin
      if (at[0]) begin
        dst_ours      <= data == mac_byte(3'd0);
        dst_broadcast <= data == 8'hFF;
      end
      if (at[5:1] != 5'd0) begin
        dst_ours      <= dst_ours && data == mac_byte(pos[2:0]);
        dst_broadcast <= dst_broadcast && data == 8'hFF;
      end
      if (at[13]) begin
        type_ip  <= shift[15:0] == 16'h0800;
        type_arp <= shift[15:0] == 16'h0806;
      end
      if (at[14]) ip_version <= data == 8'h45;
      if (at[17]) begin
        total_length  <= shift[15:0];
        ip_end        <= shift[15:0] + 16'd18;
        arp_fixed_low <= shift == 32'h0001_0800;
      end
      if (at[21]) begin
        ip_unfragmented <= shift[13:0] == 14'd0;
        arp_fixed_high  <= shift == 32'h0604_0001;
      end
      if (at[23]) ip_udp  <= data == 8'd17;
      if (at[33]) ip_dst  <= shift == IP_ADDRESS;
      if (at[37]) port_ok <= shift[15:0] == UDP_PORT;
      if (at[39]) begin
        udp_length <= shift[15:0];
        udp_long   <= shift[15:0] >= 16'(8 + HEADER_BYTES);
      end
      if (at[41]) begin
        udp_zero   <= shift[15:0] == 16'd0;
        arp_target <= shift == IP_ADDRESS;
      end

      if (capture) begin
        if (mac_zone) peer_mac <= {peer_mac[39:0], data};
        if (at[29]) peer_ip    <= shift;
        if (at[35]) peer_port  <= shift[15:0];
        if (at[42]) op         <= data;
        if (at[45]) count      <= shift[15:0];
        if (at[49]) nonce      <= shift;
        if (at[53]) session    <= shift;
        if (at[57]) seq_number <= shift;
        if (at[61]) address    <= shift;
      end

      if (arp_capture) begin
        if (sha_zone) arp_mac <= {arp_mac[39:0], data};
        if (at[31]) arp_ip <= shift;
      end
    end
  end

  // CHECKSUM ACCUMULATORS
  always_ff @(posedge clk) begin
    if (take && at[0]) begin
      ip_sum  <= '0;
      udp_sum <= 26'd17;   // protocol number of the pseudo header
    end else begin
      ip_sum  <= ip_sum + 26'(ip_add);
      udp_sum <= udp_sum + 26'(udp_add);
    end
  end

  // END OF FRAME
  // Step 1 waits for the last accumulator add, steps 2 and 3 fold the sums, step 4 decides.
  logic [2:0]  step;
  logic        fcs_good, frame_long, ip_complete;
  logic [16:0] ip_fold, udp_fold;
  logic        ip_sum_ok, udp_sum_ok, udp_length_ok;
  logic        arp_ok, udp_ok;

  assign arp_ok = fcs_good && frame_long && arp_capture && type_arp && (dst_ours || dst_broadcast) &&
                  arp_fixed_low && arp_fixed_high && arp_target;
  assign udp_ok = fcs_good && frame_long && capture && type_ip && dst_ours && ip_version &&
                  ip_unfragmented && ip_udp && ip_dst && ip_sum_ok && ip_complete && port_ok &&
                  udp_length_ok && udp_long && (udp_zero || udp_sum_ok);

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      hold          <= 1'b0;
      step          <= '0;
      request_valid <= 1'b0;
      arp_valid     <= 1'b0;
    end else begin
      arp_valid <= 1'b0;
      if (fifo_read && !fifo_empty && fifo_data[8]) hold <= 1'b1;

      case (step)
        3'd0: if (finish) step <= 3'd1;
        3'd1, 3'd2, 3'd3: step <= step + 3'd1;
        3'd4: begin
          arp_valid <= arp_ok;
          if (udp_ok) begin
            request_valid <= 1'b1;
            step          <= 3'd5;
          end else begin
            hold <= 1'b0;
            step <= 3'd0;
          end
        end
        default: if (request_done) begin
          request_valid <= 1'b0;
          hold          <= 1'b0;
          step          <= 3'd0;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (finish && step == 0) begin
      fcs_good    <= word[0];
      frame_long  <= long_enough;
      ip_complete <= {5'd0, pos} >= ip_end;
    end
    if (step == 1) begin
      ip_fold       <= {1'b0, ip_sum[15:0]} + {7'd0, ip_sum[25:16]};
      udp_fold      <= {1'b0, udp_sum[15:0]} + {7'd0, udp_sum[25:16]};
      udp_length_ok <= udp_length + 16'd20 == total_length;
      if (capture) data_bytes <= udp_length - 16'(8 + HEADER_BYTES);
    end
    if (step == 2) begin
      ip_fold  <= {1'b0, ip_fold[15:0]} + {16'd0, ip_fold[16]};
      udp_fold <= {1'b0, udp_fold[15:0]} + {16'd0, udp_fold[16]};
    end
    if (step == 3) begin
      ip_sum_ok  <= ip_fold[15:0] == 16'hFFFF;
      udp_sum_ok <= udp_fold[15:0] == 16'hFFFF;
    end
  end

endmodule
