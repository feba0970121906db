// RGMII transmitter
//
// Runs in tx_clk and sends one whole frame from the frame FIFO at a time:
// preamble, SFD, the data padded to 60 bytes, the FCS and a 12-byte gap. At
// 1000 Mb/s a byte goes out every cycle on both edges. At 100 and 10 Mb/s each
// nibble is repeated on both edges for one TXC period of 5 or 50 cycles, and
// TXC itself comes out as a rising/falling pattern that the shell's output cell
// turns into the divided clock.
module wb_mac_tx (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [1:0]  speed,           // 0 10, 1 100, 2 1000 Mb/s

  input  logic        fifo_valid,
  output logic        fifo_ready,
  input  logic [34:0] fifo_data,       // {bytes, last, data}

  output logic [7:0]  rgmii_tx_data,
  output logic [1:0]  rgmii_tx_ctl,
  output logic [1:0]  rgmii_tx_clk_pattern
);

  localparam int MIN_DATA = 60;

  // byte timing: phase counts down through one TXC period, half selects the
  // nibble, and boundary marks the last cycle of a byte time
  typedef enum logic [2:0] {S_IDLE, S_PREAMBLE, S_DATA, S_PAD, S_FCS, S_GAP} tx_state_t;

  tx_state_t  source_state;
  logic [1:0] mode;
  logic       gigabit;
  logic [5:0] phase;
  logic       half;
  logic       boundary;
  logic       speed_differs;
  logic       mode_change;

  function automatic logic [5:0] period_last(input logic [1:0] speed_code);
    return speed_code == 2'd1 ? 6'd4 : speed_code == 2'd0 ? 6'd49 : 6'd0;
  endfunction

  assign gigabit     = mode == 2'd2;
  assign mode_change = source_state == S_IDLE && speed_differs;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      mode          <= 2'd2;
      phase         <= '0;
      half          <= 1'b0;
      boundary      <= 1'b1;
      speed_differs <= 1'b0;
    end else begin
      speed_differs <= speed != mode;
      if (mode_change) begin
        mode     <= speed;
        phase    <= period_last(speed);
        half     <= 1'b0;
        boundary <= speed == 2'd2;
      end else if (phase == '0) begin
        phase    <= period_last(mode);
        half     <= !gigabit && !half;
        boundary <= gigabit;
      end else begin
        phase    <= phase - 1'b1;
        boundary <= phase == 6'd1 && half;
      end
    end

  // byte source
  logic [7:0] source_byte;
  logic       source_enable;
  logic       source_crc;
  logic       source_crc_init;
  logic       source_fcs;
  logic [1:0] source_index;
  logic [3:0] count;
  logic [1:0] byte_index;
  logic [5:0] data_bytes;
  logic       word_last;
  logic [1:0] word_bytes;
  logic       last_of_word;

  assign word_last    = fifo_data[32];
  assign word_bytes   = fifo_data[34:33];
  assign last_of_word = byte_index == 2'd3 || (word_last && byte_index == word_bytes - 1'b1);
  assign fifo_ready   = boundary && source_state == S_DATA && last_of_word;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      source_state    <= S_IDLE;
      source_byte     <= '0;
      source_enable   <= 1'b0;
      source_crc      <= 1'b0;
      source_crc_init <= 1'b0;
      source_fcs      <= 1'b0;
      source_index    <= '0;
      count           <= '0;
      byte_index      <= '0;
      data_bytes      <= '0;
    end else if (boundary && !mode_change) begin
      source_crc      <= 1'b0;
      source_crc_init <= 1'b0;
      source_fcs      <= 1'b0;

      case (source_state)
        S_IDLE: begin
          source_enable <= 1'b0;
          if (fifo_valid) begin
            source_state  <= S_PREAMBLE;
            source_byte   <= 8'h55;
            source_enable <= 1'b1;
            count         <= 4'd1;
          end
        end

        S_PREAMBLE:
          if (count == 4'd7) begin
            source_state    <= S_DATA;
            source_byte     <= 8'hD5;
            source_crc_init <= 1'b1;
            byte_index      <= '0;
            data_bytes      <= '0;
          end else begin
            source_byte <= 8'h55;
            count       <= count + 1'b1;
          end

        S_DATA: begin
          source_byte <= fifo_data[8*byte_index +: 8];
          source_crc  <= 1'b1;
          if (data_bytes != '1)
            data_bytes <= data_bytes + 1'b1;
          byte_index <= byte_index + 1'b1;
          if (last_of_word) begin
            byte_index <= '0;
            if (word_last) begin
              count <= '0;
              if (data_bytes < 6'(MIN_DATA - 1))
                source_state <= S_PAD;
              else
                source_state <= S_FCS;
            end
          end
        end

        S_PAD: begin
          source_byte <= 8'h00;
          source_crc  <= 1'b1;
          data_bytes  <= data_bytes + 1'b1;
          if (data_bytes == 6'(MIN_DATA - 1))
            source_state <= S_FCS;
        end

        S_FCS: begin
          source_fcs   <= 1'b1;
          source_index <= count[1:0];
          count        <= count + 1'b1;
          if (count == 4'd3) begin
            source_state <= S_GAP;
            count        <= '0;
          end
        end

        S_GAP: begin
          source_enable <= 1'b0;
          count         <= count + 1'b1;
          if (count == 4'd11)
            source_state <= S_IDLE;
        end

        default:
          source_state <= S_IDLE;
      endcase
    end

  // output byte and FCS, one byte time behind the source
  logic [31:0] crc;
  logic [31:0] crc_next;
  logic [7:0]  out_byte;
  logic        out_enable;

  wb_crc32 #(.DATA_W(8)) crc_step (
    .crc  (crc),
    .data (source_byte),
    .next (crc_next)
  );

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      crc        <= '1;
      out_byte   <= '0;
      out_enable <= 1'b0;
    end else if (boundary) begin
      out_byte   <= source_fcs ? ~crc[8*source_index +: 8] : source_byte;
      out_enable <= source_enable;
      if (source_crc_init)
        crc <= '1;
      else if (source_crc)
        crc <= crc_next;
    end

  // pins: TXC is centred in each nibble at 10 and 100 Mb/s
  logic [3:0] nibble;
  logic [1:0] pattern;

  assign nibble = half ? out_byte[7:4] : out_byte[3:0];

  always_comb
    case (mode)
      2'd1:    pattern = phase == 6'd3 ? 2'b10 : phase == 6'd2 || phase == 6'd1 ? 2'b11 : 2'b00;
      2'd0:    pattern = {phase >= 6'd13 && phase <= 6'd37, phase >= 6'd12 && phase <= 6'd36};
      default: pattern = 2'b01;
    endcase

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      rgmii_tx_data        <= '0;
      rgmii_tx_ctl         <= '0;
      rgmii_tx_clk_pattern <= '0;
    end else begin
      rgmii_tx_data        <= gigabit ? out_byte : {nibble, nibble};
      rgmii_tx_ctl         <= {out_enable, out_enable};
      rgmii_tx_clk_pattern <= pattern;
    end

endmodule
