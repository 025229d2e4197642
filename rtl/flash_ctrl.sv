// SPI flash controller on the configuration pins, with the golden image and its boot jump locked.
module flash_ctrl #(
  parameter logic [7:0]  GOLDEN_FIRST   = 8'd32,          // first 64 KiB sector of the golden image
  parameter logic [7:0]  GOLDEN_LAST    = 8'd63,
  parameter logic [7:0]  JUMP_SECTOR    = 8'd255,         // holds the dual-boot jump to the golden image
  parameter logic [31:0] UNLOCK_KEY     = 32'h474F_4C44,
  parameter int          TIMEOUT_CYCLES = 500_000_000     // 4 s of clk_host
) (
  input  logic        clk_host,
  input  logic        rst_host,

  // REGISTER BUS
  input  logic        bus_valid,
  input  logic        bus_write,
  input  logic [6:0]  bus_addr,     // bit 6 selects the buffer, bits 5:0 the word
  input  logic [31:0] bus_wdata,
  output logic        bus_ready,
  output logic [31:0] bus_rdata,

  // FLASH PINS, clock through USRMCLK
  output logic        flash_cs_n,
  output logic        flash_mosi,
  input  logic        flash_miso
);

  localparam logic [2:0] CMD_READ    = 3'd1;
  localparam logic [2:0] CMD_PROGRAM = 3'd2;
  localparam logic [2:0] CMD_ERASE   = 3'd3;
  localparam logic [2:0] CMD_STATUS  = 3'd4;
  localparam logic [2:0] CMD_ID      = 3'd5;

  localparam logic [7:0] OP_READ    = 8'h03;
  localparam logic [7:0] OP_PROGRAM = 8'h02;
  localparam logic [7:0] OP_ERASE   = 8'hD8;
  localparam logic [7:0] OP_STATUS  = 8'h05;
  localparam logic [7:0] OP_WREN    = 8'h06;
  localparam logic [7:0] OP_ID      = 8'h9F;

  localparam int TIMER_W = $clog2(TIMEOUT_CYCLES + 1);

  // REGISTERS
  logic [23:0] address;
  logic [2:0]  command;
  logic [31:0] unlock;
  logic        refused, timed_out;
  logic [7:0]  flash_status;
  logic        unlocked;

  assign unlocked = unlock == UNLOCK_KEY;

  // BUS
  // The register file sits away from the configuration pins that pull this unit
  // toward them, so the bus inputs are registered here. bus_taken stays set while
  // the delayed valid is still high after the answer, so no access is taken twice.
  logic        valid_q, write_q;
  logic [6:0]  addr_q;
  logic [31:0] wdata_q;

  // Kept, so synthesis does not merge them with the same registers of other units.
  (* keep *)
  always_ff @(posedge clk_host) begin
    valid_q <= bus_valid && !rst_host;
    write_q <= bus_write;
    addr_q  <= bus_addr;
    wdata_q <= bus_wdata;
  end

  logic       bus_taken;
  logic       accept;
  logic       command_start;
  logic [2:0] reply_delay;
  logic       engine_done;
  logic       engine_busy;
  logic [31:0] buffer_word;

  assign accept        = valid_q && !bus_taken && !rst_host;
  assign command_start = accept && write_q && !addr_q[6] && addr_q[5:0] == 6'd1;

  always_ff @(posedge clk_host) begin
    if (rst_host) begin
      bus_taken   <= 1'b0;
      bus_ready   <= 1'b0;
      reply_delay <= '0;
      address     <= '0;
      unlock      <= '0;
    end else begin
      if (!valid_q)    bus_taken <= 1'b0;
      else if (accept)   bus_taken <= 1'b1;

      if (accept && !write_q && !addr_q[6]) begin
        case (addr_q[5:0])
          6'd0:    bus_rdata <= {8'd0, address};
          6'd1:    bus_rdata <= {29'd0, command};
          6'd2:    bus_rdata <= {16'd0, flash_status, 5'd0, unlocked, timed_out, refused};
          6'd3:    bus_rdata <= {31'd0, unlocked};
          default: bus_rdata <= '0;
        endcase
      end else if (reply_delay[1] && addr_q[6]) begin
        bus_rdata <= buffer_word;
      end

      if (accept && write_q && !addr_q[6]) begin
        case (addr_q[5:0])
          6'd0:    address <= wdata_q[23:0];
          6'd3:    unlock  <= wdata_q;
          default: ;
        endcase
      end

      // Every access but a command answers three cycles after it is taken. A
      // command answers when the flash operation has finished.
      reply_delay <= {reply_delay[1:0], accept && !command_start};
      bus_ready   <= reply_delay[2] || engine_done;
    end
  end

  // DATA BUFFER
  // Four byte lanes, so that the bus writes a word and the flash side a byte.
  // Address, enables and data are registered ahead of the LUT RAM, so every
  // write lands one cycle after it is decided.
  logic [5:0]  buffer_addr;
  logic [3:0]  lane_we;
  logic [31:0] lane_wdata;

  logic [8:0]  data_index;      // next data byte of the transfer
  logic        byte_write;
  logic [7:0]  byte_value;

  always_ff @(posedge clk_host) begin
    buffer_addr <= engine_busy ? data_index[7:2] : addr_q[5:0];
    if (engine_busy) begin
      lane_we    <= byte_write ? 4'b0001 << data_index[1:0] : 4'b0000;
      lane_wdata <= {4{byte_value}};
    end else begin
      lane_we    <= {4{accept && write_q && addr_q[6]}};
      lane_wdata <= wdata_q;
    end
  end

  for (genvar k = 0; k < 4; k++) begin : g_lane
    logic [7:0] lane [64];

    always_ff @(posedge clk_host) begin
      if (lane_we[k]) lane[buffer_addr] <= lane_wdata[8*k +: 8];
      buffer_word[8*k +: 8] <= lane[buffer_addr];
    end
  end

  // TRANSFER ENGINE
  // One transfer is chip select low, the header bytes, the data bytes and chip
  // select high again. A bit takes four clk_host cycles (31.25 MHz). MISO is
  // sampled at the edge that lowers the clock, the latest point of the bit.
  typedef enum logic [1:0] {X_IDLE, X_SHIFT, X_HOLD, X_GAP} xfer_state_t;

  xfer_state_t xfer_state;
  logic        xfer_start, xfer_done;
  logic [2:0]  xfer_header_len;
  logic [8:0]  xfer_data_len;
  logic        xfer_data_in, xfer_to_status;
  logic [31:0] xfer_header;

  logic [23:0] header_shift;
  logic        in_header;
  logic [1:0]  header_left;
  logic [8:0]  data_left;
  logic [6:0]  shift_out, shift_in;   // bits still to send, bits received
  logic [2:0]  bit_count;
  logic [1:0]  tick;
  logic [2:0]  gap_count;
  logic        sck;
  logic [1:0]  lane_select;
  logic        byte_end;
  logic        header_more, data_more;   // header_left and data_left not zero
  logic [7:0]  next_data;

  always_ff @(posedge clk_host) lane_select <= data_index[1:0];

  // byte_end, header_more and data_more are registers, so the byte decision at the end
  // of a byte starts from flip-flops instead of from the counters.
  always_ff @(posedge clk_host) begin
    byte_end <= !rst_host && xfer_state == X_SHIFT && tick == 2'd2 && bit_count == 3'd7;
  end

  assign byte_value = {shift_in[6:0], flash_miso};
  assign byte_write = byte_end && !in_header && xfer_data_in && !xfer_to_status;
  assign next_data  = xfer_data_in ? 8'h00 : buffer_word[8*lane_select +: 8];

  always_ff @(posedge clk_host) begin
    xfer_done <= 1'b0;

    if (rst_host) begin
      xfer_state <= X_IDLE;
      flash_cs_n <= 1'b1;
      flash_mosi <= 1'b0;
      sck        <= 1'b0;
      data_index <= '0;
    end else begin
      case (xfer_state)
        X_IDLE: if (xfer_start) begin
          flash_cs_n   <= 1'b0;
          header_shift <= xfer_header[23:0];
          in_header    <= 1'b1;
          header_left  <= 2'(xfer_header_len - 3'd1);
          header_more  <= 2'(xfer_header_len - 3'd1) != 2'd0;
          data_left    <= xfer_data_len;
          data_more    <= xfer_data_len != 9'd0;
          data_index   <= '0;
          shift_out    <= xfer_header[30:24];
          flash_mosi   <= xfer_header[31];
          bit_count    <= '0;
          tick         <= '0;
          xfer_state   <= X_SHIFT;
        end

        X_SHIFT: begin
          tick <= tick + 2'd1;
          if (tick == 2'd1) sck <= 1'b1;

          if (tick == 2'd3) begin
            sck       <= 1'b0;
            shift_in  <= byte_value[6:0];
            bit_count <= bit_count + 3'd1;
            shift_out <= {shift_out[5:0], 1'b0};
            flash_mosi <= shift_out[6];
          end

          if (byte_end) begin
            if (!in_header && xfer_data_in) begin
              data_index <= data_index + 9'd1;
              if (xfer_to_status) flash_status <= byte_value;
            end

            if (in_header && header_more) begin
              header_left  <= header_left - 2'd1;
              header_more  <= header_left != 2'd1;
              header_shift <= {header_shift[15:0], 8'd0};
              shift_out    <= header_shift[22:16];
              flash_mosi   <= header_shift[23];
            end else if (data_more) begin
              in_header  <= 1'b0;
              data_left  <= data_left - 9'd1;
              data_more  <= data_left != 9'd1;
              shift_out  <= next_data[6:0];
              flash_mosi <= next_data[7];
              if (!xfer_data_in) data_index <= data_index + 9'd1;
            end else begin
              xfer_state <= X_HOLD;
            end
          end
        end

        X_HOLD: begin
          flash_cs_n <= 1'b1;
          flash_mosi <= 1'b0;
          gap_count  <= '0;
          xfer_state <= X_GAP;
        end

        X_GAP: begin
          gap_count <= gap_count + 3'd1;
          if (gap_count == 3'd7) begin
            xfer_done  <= 1'b1;
            xfer_state <= X_IDLE;
          end
        end
      endcase
    end
  end

  USRMCLK u_usrmclk (.USRMCLKI(sck), .USRMCLKTS(1'b0));

  // COMMAND SEQUENCE
  // Read, program and erase first wait for the write-in-progress bit to clear,
  // so a command issued after a clk_host reset that cut an erase short waits for
  // that erase instead of being ignored by the flash.
  typedef enum logic [2:0] {E_IDLE, E_WAIT_READY, E_WRITE_ENABLE, E_MAIN, E_WAIT_DONE, E_FINISH} engine_state_t;

  engine_state_t engine_state;
  logic          xfer_running;
  logic          is_protected;
  logic [TIMER_W-1:0] timer;

  assign engine_busy  = engine_state != E_IDLE;
  assign is_protected = (address[23:16] >= GOLDEN_FIRST && address[23:16] <= GOLDEN_LAST) ||
                        address[23:16] == JUMP_SECTOR;

  always_comb begin
    xfer_header_len = 3'd1;
    xfer_data_len   = 9'd0;
    xfer_data_in    = 1'b0;
    xfer_to_status  = 1'b0;
    xfer_header     = {OP_STATUS, 24'd0};
    case (engine_state)
      E_WRITE_ENABLE: xfer_header = {OP_WREN, 24'd0};
      E_MAIN: case (command)
        CMD_READ: begin
          xfer_header_len = 3'd4;
          xfer_data_len   = 9'd256;
          xfer_data_in    = 1'b1;
          xfer_header     = {OP_READ, address[23:8], 8'd0};
        end
        CMD_PROGRAM: begin
          xfer_header_len = 3'd4;
          xfer_data_len   = 9'd256;
          xfer_header     = {OP_PROGRAM, address[23:8], 8'd0};
        end
        CMD_ERASE: begin
          xfer_header_len = 3'd4;
          xfer_header     = {OP_ERASE, address[23:16], 16'd0};
        end
        CMD_ID: begin
          xfer_data_len = 9'd3;
          xfer_data_in  = 1'b1;
          xfer_header   = {OP_ID, 24'd0};
        end
        default: begin
          xfer_data_len  = 9'd1;
          xfer_data_in   = 1'b1;
          xfer_to_status = 1'b1;
        end
      endcase
      default: begin
        xfer_data_len  = 9'd1;
        xfer_data_in   = 1'b1;
        xfer_to_status = 1'b1;
      end
    endcase
  end

  always_ff @(posedge clk_host) begin
    engine_done <= 1'b0;
    xfer_start  <= 1'b0;

    if (rst_host) begin
      engine_state <= E_IDLE;
      xfer_running <= 1'b0;
      command      <= '0;
      refused      <= 1'b0;
      timed_out    <= 1'b0;
    end else begin
      if (xfer_done) xfer_running <= 1'b0;

      case (engine_state)
        E_IDLE: if (command_start) begin
          command   <= wdata_q[2:0];
          refused   <= 1'b0;
          timed_out <= 1'b0;
          timer     <= '0;
          if (wdata_q[2:0] == 3'd0 || wdata_q[2:0] > CMD_ID) begin
            refused      <= 1'b1;
            engine_state <= E_FINISH;
          end else if ((wdata_q[2:0] == CMD_PROGRAM || wdata_q[2:0] == CMD_ERASE) &&
                       is_protected && !unlocked) begin
            refused      <= 1'b1;
            engine_state <= E_FINISH;
          end else if (wdata_q[2:0] == CMD_STATUS) begin
            engine_state <= E_MAIN;
          end else begin
            engine_state <= E_WAIT_READY;
          end
        end

        E_FINISH: begin
          engine_done  <= 1'b1;
          engine_state <= E_IDLE;
        end

        default: begin
          if (engine_state == E_WAIT_READY || engine_state == E_WAIT_DONE) timer <= timer + 1'b1;

          if (!xfer_running && !xfer_start) begin
            xfer_start   <= 1'b1;
            xfer_running <= 1'b1;
          end else if (xfer_done) begin
            case (engine_state)
              E_WAIT_READY:
                if (!flash_status[0] && (command == CMD_READ || command == CMD_ID)) engine_state <= E_MAIN;
                else if (!flash_status[0])        engine_state <= E_WRITE_ENABLE;
                else if (timer >= TIMER_W'(TIMEOUT_CYCLES)) begin
                  timed_out    <= 1'b1;
                  engine_state <= E_FINISH;
                end
              E_WRITE_ENABLE:                     engine_state <= E_MAIN;
              E_MAIN:
                if (command == CMD_PROGRAM || command == CMD_ERASE) engine_state <= E_WAIT_DONE;
                else                                                engine_state <= E_FINISH;
              default:
                if (!flash_status[0])             engine_state <= E_FINISH;
                else if (timer >= TIMER_W'(TIMEOUT_CYCLES)) begin
                  timed_out    <= 1'b1;
                  engine_state <= E_FINISH;
                end
            endcase
          end
        end
      endcase
    end
  end

endmodule
