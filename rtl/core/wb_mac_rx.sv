// RGMII receive framer
//
// Runs in rx_clk. It assembles bytes from DDR nibbles (1000 Mb/s) or from the
// rising-edge nibble of successive cycles (10 and 100 Mb/s), strips preamble
// and SFD, and writes the frame into the frame FIFO through a four-byte delay
// line so that the FCS is never stored. Two cycles after the frame ends it
// commits a good frame or discards a bad one and reports which it was.
module wb_mac_rx (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [1:0]  speed,           // 0 10, 1 100, 2 1000 Mb/s

  input  logic [7:0]  rgmii_rx_data,
  input  logic [1:0]  rgmii_rx_ctl,

  output logic        fifo_wr_en,
  output logic [34:0] fifo_wr_data,    // {bytes, last, data}
  output logic        fifo_commit,
  output logic        fifo_discard,
  input  logic        fifo_full,

  output logic        frame_good,
  output logic        frame_error,
  output logic        frame_overrun
);

  localparam logic [31:0] CRC_RESIDUE = 32'hDEBB_20E3;
  localparam int          MIN_BYTES   = 64;
  localparam int          MAX_BYTES   = 1518;

  // pin capture
  logic [7:0] pin_data;
  logic [1:0] pin_ctl;
  logic       data_valid;
  logic       receive_error;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      pin_data <= '0;
      pin_ctl  <= '0;
    end else begin
      pin_data <= rgmii_rx_data;
      pin_ctl  <= rgmii_rx_ctl;
    end

  assign data_valid    = pin_ctl[0];
  assign receive_error = pin_ctl[0] ^ pin_ctl[1];

  // preamble, SFD and byte assembly
  typedef enum logic [1:0] {WAIT_IDLE, IDLE, PREAMBLE, BODY} rx_state_t;

  rx_state_t  state;
  logic [1:0] mode;
  logic       gigabit;
  logic       nibble_high;
  logic [3:0] low_nibble;
  logic       low_error;
  logic       sfd_seen;
  logic       preamble_ok;
  logic       byte_valid;
  logic [7:0] byte_data;
  logic       byte_error;
  logic       frame_start;
  logic       frame_end;

  assign gigabit     = mode == 2'd2;
  assign sfd_seen    = gigabit ? pin_data == 8'hD5 : pin_data[3:0] == 4'hD;
  assign preamble_ok = gigabit ? pin_data == 8'h55 : pin_data[3:0] == 4'h5;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      state       <= WAIT_IDLE;
      mode        <= 2'd2;
      nibble_high <= 1'b0;
      low_nibble  <= '0;
      low_error   <= 1'b0;
      byte_valid  <= 1'b0;
      byte_data   <= '0;
      byte_error  <= 1'b0;
      frame_start <= 1'b0;
      frame_end   <= 1'b0;
    end else begin
      byte_valid  <= 1'b0;
      byte_error  <= 1'b0;
      frame_start <= 1'b0;
      frame_end   <= 1'b0;

      case (state)
        // after reset or a dropped frame we only start on a fresh RX_DV
        WAIT_IDLE:
          if (!data_valid)
            state <= IDLE;

        IDLE, PREAMBLE:
          if (!data_valid) begin
            state <= IDLE;
            mode  <= speed;
          end else if (receive_error)
            state <= WAIT_IDLE;
          else if (sfd_seen) begin
            state       <= BODY;
            nibble_high <= 1'b0;
            frame_start <= 1'b1;
          end else if (preamble_ok)
            state <= PREAMBLE;
          else
            state <= WAIT_IDLE;

        BODY:
          if (!data_valid) begin
            state     <= IDLE;
            mode      <= speed;
            frame_end <= 1'b1;
          end else if (gigabit) begin
            byte_valid <= 1'b1;
            byte_data  <= pin_data;
            byte_error <= receive_error;
          end else begin
            nibble_high <= !nibble_high;
            low_nibble  <= pin_data[3:0];
            low_error   <= receive_error;
            byte_valid  <= nibble_high;
            byte_data   <= {pin_data[3:0], low_nibble};
            byte_error  <= receive_error || low_error;
          end

        default:
          state <= WAIT_IDLE;
      endcase
    end

  // CRC, length and delay line
  logic [31:0] crc;
  logic [31:0] crc_next;
  logic [10:0] byte_count;
  logic        bad_bytes;
  logic        too_long;
  logic        overrun;
  logic [3:0][7:0] delay;
  logic [2:0]  delay_fill;
  logic        emit;
  logic        storing;

  wb_crc32 #(.DATA_W(8)) crc_step (
    .crc  (crc),
    .data (byte_data),
    .next (crc_next)
  );

  assign emit    = byte_valid && delay_fill[2];
  assign storing = !overrun && !too_long;

  // word packing: a complete word waits in pending until the next byte shows
  // that it is not the last one
  logic [2:0][7:0] word;
  logic [1:0]  word_fill;
  logic [31:0] pending;
  logic        pending_valid;
  logic        final_write;
  logic        body_write;

  assign body_write  = emit && word_fill == 2'd0 && pending_valid;
  assign final_write = frame_end && (word_fill != 2'd0 || pending_valid);

  // the FIFO write is registered, and its overrun is seen in the cycle the
  // FIFO takes it
  logic        word_write;
  logic [34:0] word_data;
  logic        overrun_now;

  assign overrun_now = fifo_wr_en && fifo_full;

  always_comb begin
    word_write = storing && (body_write || final_write);
    word_data  = {2'd0, 1'b0, pending};
    if (frame_end) begin
      if (word_fill == 2'd0)
        word_data = {2'd0, 1'b1, pending};
      else
        word_data = {word_fill, 1'b1, 8'h00,
                     word_fill == 2'd3 ? word[2] : 8'h00,
                     word_fill >= 2'd2 ? word[1] : 8'h00,
                     word[0]};
    end
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      fifo_wr_en   <= 1'b0;
      fifo_wr_data <= '0;
    end else begin
      fifo_wr_en   <= word_write;
      fifo_wr_data <= word_data;
    end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      crc           <= '1;
      byte_count    <= '0;
      bad_bytes     <= 1'b0;
      too_long      <= 1'b0;
      overrun       <= 1'b0;
      delay         <= '0;
      delay_fill    <= '0;
      word          <= '0;
      word_fill     <= '0;
      pending       <= '0;
      pending_valid <= 1'b0;
    end else begin
      if (overrun_now)
        overrun <= 1'b1;

      if (frame_start || frame_end) begin
        crc           <= '1;
        byte_count    <= '0;
        bad_bytes     <= 1'b0;
        too_long      <= 1'b0;
        overrun       <= 1'b0;
        delay_fill    <= '0;
        word_fill     <= '0;
        pending_valid <= 1'b0;
        // keep what the end-of-frame check still needs
        if (frame_end) begin
          crc        <= crc;
          byte_count <= byte_count;
          bad_bytes  <= bad_bytes;
          overrun    <= overrun || overrun_now;
        end
      end else if (byte_valid) begin
        crc        <= crc_next;
        byte_count <= byte_count + 11'(byte_count != '1);
        bad_bytes  <= bad_bytes || byte_error;
        too_long   <= too_long || byte_count == 11'(MAX_BYTES);
        delay      <= {delay[2:0], byte_data};
        if (!delay_fill[2])
          delay_fill <= delay_fill + 1'b1;

        if (emit) begin
          if (word_fill == 2'd3) begin
            pending       <= {delay[3], word[2], word[1], word[0]};
            pending_valid <= 1'b1;
          end else begin
            word[word_fill] <= delay[3];
            if (word_fill == 2'd0)
              pending_valid <= 1'b0;
          end
          word_fill <= word_fill + 1'b1;
        end
      end
    end

  // end-of-frame verdict, one cycle after frame_end so the CRC compare is registered
  logic crc_ok;
  logic length_ok;
  logic verdict;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      crc_ok        <= 1'b0;
      length_ok     <= 1'b0;
      verdict       <= 1'b0;
      fifo_commit   <= 1'b0;
      fifo_discard  <= 1'b0;
      frame_good    <= 1'b0;
      frame_error   <= 1'b0;
      frame_overrun <= 1'b0;
    end else begin
      crc_ok    <= crc == CRC_RESIDUE;
      length_ok <= byte_count >= 11'(MIN_BYTES) && byte_count <= 11'(MAX_BYTES);
      verdict   <= frame_end;

      fifo_commit   <= 1'b0;
      fifo_discard  <= 1'b0;
      frame_good    <= 1'b0;
      frame_error   <= 1'b0;
      frame_overrun <= 1'b0;
      // the last word of the frame goes into the FIFO in this cycle
      if (verdict) begin
        if (crc_ok && length_ok && !bad_bytes && !overrun && !overrun_now) begin
          fifo_commit <= 1'b1;
          frame_good  <= 1'b1;
        end else begin
          fifo_discard  <= 1'b1;
          frame_overrun <= overrun || overrun_now;
          frame_error   <= !(overrun || overrun_now);
        end
      end
    end

endmodule
