// Trace buffer
//
// Eight lanes of 2,048 x 36-bit RAM share one write pointer, so a cycle with
// four allocates, two releases, an admission and the state word stores every
// event in one row. Rows are written only in cycles with an event. When the
// armed trigger fires, capture goes on for the post-trigger row count and
// stops; the rows are then read out oldest first, lane 0 to 7 within a row.
module wb_trace
  import wb_pkg::*;
#(
  parameter int ROWS = 2048
) (
  input  logic                      clk,
  input  logic                      rst_n,

  // allocator boundary, as seen by the allocator
  input  logic [ALLOCS-1:0]         alloc_req,
  input  logic [ALLOCS-1:0]         alloc_ok,
  input  logic [ALLOCS*PAGE_W-1:0]  alloc_page,
  input  logic [RELEASES-1:0]       release_valid,
  input  logic [RELEASES*PAGE_W-1:0] release_page,
  input  logic [RELEASES*TAG_W-1:0] release_tag,

  // admissions
  input  logic [PORTS-1:0]          admit_req,
  input  logic [PORTS*4-1:0]        admit_initiator,
  input  logic [PORTS-1:0]          admit_class,
  input  logic [PORTS*6-1:0]        admit_pages,
  input  logic [PORTS-1:0]          admit_ok,

  // pool state
  input  logic [PAGE_W:0]           free_count,
  input  logic [PAGE_W:0]           floor_reserve,
  input  logic                      ecc_event,
  input  logic [PORTS-1:0]          port_up,
  input  logic [PORTS-1:0]          port_over_share,     // held above share, registered

  // control from the register block
  input  logic                      arm,
  input  logic [3:0]                trigger_source,
  input  logic [31:0]               trigger_value,
  input  logic [15:0]               post_rows,
  input  logic                      read_pop,
  output logic [31:0]               read_data,
  output logic                      armed,
  output logic                      triggered,
  output logic                      done,
  output logic [13:0]               rows_held
);

  localparam int TRACE_LANES = 8;
  localparam int ROW_W = $clog2(ROWS);

  // requests answered one cycle later
  logic [ALLOCS-1:0] alloc_pending;
  logic [PORTS-1:0]  admit_pending;
  logic [PORTS*4-1:0] admit_initiator_q;
  logic [PORTS-1:0]  admit_class_q;
  logic [PORTS*6-1:0] admit_pages_q;
  logic [15:0]       cycle;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      alloc_pending     <= '0;
      admit_pending     <= '0;
      admit_initiator_q <= '0;
      admit_class_q     <= '0;
      admit_pages_q     <= '0;
      cycle             <= '0;
    end else begin
      alloc_pending     <= alloc_req;
      admit_pending     <= admit_req;
      admit_initiator_q <= admit_initiator;
      admit_class_q     <= admit_class;
      admit_pages_q     <= admit_pages;
      cycle             <= cycle + 1'b1;
    end

  // trigger
  logic [PORTS-1:0] port_up_q;
  logic             trigger_hit;

  always_comb
    case (trigger_source)
      4'd1:    trigger_hit = |(alloc_pending & ~alloc_ok) && free_count >= (PAGE_W+1)'(16);
      4'd2:    trigger_hit = 32'(free_count) < trigger_value;
      4'd3:    trigger_hit = 32'(floor_reserve) > trigger_value;
      4'd4:    trigger_hit = free_count < floor_reserve;
      4'd5:    trigger_hit = ecc_event;
      4'd6:    trigger_hit = |(admit_pending & ~admit_ok);
      4'd7:    trigger_hit = |(port_up_q & ~port_up);
      4'd8:    trigger_hit = port_over_share[trigger_value[1:0]];
      default: trigger_hit = 1'b0;
    endcase

  // one row of events
  logic [TRACE_LANES*32-1:0] row;
  logic                row_valid;
  logic                marker;

  always_comb begin
    row = '0;
    for (int port = 0; port < ALLOCS; port++)
      if (alloc_pending[port])
        row[port*32 +: 32] = {1'b1, alloc_ok[port], alloc_page[port*PAGE_W +: PAGE_W], 16'd0};
    for (int index = 0; index < RELEASES; index++)
      if (release_valid[index])
        row[(4+index)*32 +: 32] = {1'b1, 1'b0, release_page[index*PAGE_W +: PAGE_W], 3'd0,
                                   release_tag[index*TAG_W +: TAG_W]};
    for (int port = PORTS - 1; port >= 0; port--)
      if (admit_pending[port])
        row[6*32 +: 32] = {1'b1, admit_ok[port], 2'(port), admit_initiator_q[port*4 +: 4],
                           admit_class_q[port], 1'b0, admit_pages_q[port*6 +: 6], 1'b0,
                           floor_reserve};
    row_valid = |alloc_pending || |release_valid || |admit_pending;
    row[7*32 +: 32] = {marker, free_count, cycle};
  end

  // capture control, started by a rising edge of arm
  logic             read_active;
  logic             read_primed;
  logic [ROW_W:0]   rows_left;
  logic [ROW_W-1:0] read_row;
  logic [2:0]       read_lane;
  logic [TRACE_LANES*36-1:0] read_word;
  logic             arm_q;

  typedef enum logic [1:0] {IDLE, ARMED, POST, DONE} state_t;
  state_t           state;
  logic [ROW_W-1:0] write_pointer;
  logic [ROW_W:0]   filled;
  logic [15:0]      post_count;
  logic             write_row;

  assign marker    = state == ARMED && trigger_hit;
  assign write_row = (state == ARMED || state == POST) && (row_valid || marker);

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      state         <= IDLE;
      write_pointer <= '0;
      filled        <= '0;
      post_count    <= '0;
      port_up_q     <= '0;
      arm_q         <= 1'b0;
    end else begin
      port_up_q <= port_up;
      arm_q     <= arm;
      if (write_row) begin
        write_pointer <= write_pointer + 1'b1;
        if (filled != (ROW_W+1)'(ROWS))
          filled <= filled + 1'b1;
      end
      case (state)
        IDLE:
          if (arm && !arm_q) begin
            state         <= ARMED;
            write_pointer <= '0;
            filled        <= '0;
            post_count    <= '0;
          end
        DONE:
          if (!arm)
            state <= IDLE;
        ARMED:
          if (!arm)
            state <= IDLE;
          else if (trigger_hit) begin
            if (post_rows == 16'd0)
              state <= DONE;
            else
              state <= POST;
          end
        POST:
          if (!arm)
            state <= IDLE;
          else if (write_row) begin
            post_count <= post_count + 1'b1;
            if (post_count + 1'b1 == post_rows || post_count + 1'b1 == 16'(ROWS - 1))
              state <= DONE;
          end
      endcase
    end

  assign armed     = state == ARMED || state == POST;
  assign triggered = state == POST || state == DONE;
  assign done      = state == DONE && read_primed;

  // readout, oldest row first

  assign rows_held = read_primed ? 14'(rows_left) : 14'd0;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      read_active <= 1'b0;
      read_primed <= 1'b0;
      rows_left   <= '0;
      read_row    <= '0;
      read_lane   <= '0;
    end else if (state != DONE) begin
      read_active <= 1'b0;
      read_primed <= 1'b0;
      rows_left   <= '0;
    end else if (!read_active) begin
      read_active <= 1'b1;
      rows_left   <= filled;
      read_row    <= write_pointer - ROW_W'(filled);
      read_lane   <= '0;
    end else if (!read_primed) begin
      read_primed <= 1'b1;
    end else if (read_pop && rows_left != '0) begin
      read_lane <= read_lane + 1'b1;
      if (read_lane == 3'd7) begin
        read_row  <= read_row + 1'b1;
        rows_left <= rows_left - 1'b1;
      end
    end

  // lane RAMs, each 32 bits of event and four bits of byte parity
  for (genvar lane = 0; lane < TRACE_LANES; lane++) begin : g_lane
    logic [31:0] event_word;
    logic [35:0] stored;

    assign event_word = row[lane*32 +: 32];

    wb_sram_sdp #(.WIDTH(36), .DEPTH(ROWS)) ram (
      .clk     (clk),
      .wr_en   (write_row),
      .wr_addr (write_pointer),
      .wr_data ({^event_word[31:24], ^event_word[23:16], ^event_word[15:8], ^event_word[7:0],
                 event_word}),
      .rd_en   (state == DONE),
      .rd_addr (read_primed && read_pop && read_lane == 3'd7 ? read_row + 1'b1 : read_row),
      .rd_data (stored)
    );

    assign read_word[lane*36 +: 36] = stored;
  end

  assign read_data = read_primed && rows_left != '0 ? read_word[read_lane*36 +: 32] : 32'd0;

endmodule
