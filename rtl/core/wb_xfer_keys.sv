// Transfer keys of one engine and their search by initiator and tag
//
// The 64 keys sit in eight banks of 8, and a search compares one row of all
// eight banks a cycle, so it ends within 10 cycles. At most one valid key
// matches, because a new request clears the old key of its initiator and
// tag before writing its own.
module wb_xfer_keys
  import wb_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,

  input  logic              write_en,
  input  logic [SLOT_W-1:0] write_slot,
  input  logic              write_valid,
  input  logic [3:0]        write_owner,
  input  logic [7:0]        write_tag,

  input  logic              search,
  input  logic [3:0]        search_owner,
  input  logic [7:0]        search_tag,
  output logic              found_valid,
  output logic              found,
  output logic [SLOT_W-1:0] found_slot
);

  localparam int KEY_BANKS = 8;
  localparam int ROWS = SLOTS / KEY_BANKS;

  // search pipeline: compare a row, then look at the registered matches
  logic                 active, checking;
  logic [2:0]           row, row_checked;
  logic [12:0]          wanted;
  logic [KEY_BANKS-1:0] match, row_match;

  // at most one bank matches
  function automatic logic [2:0] bank_of(input logic [KEY_BANKS-1:0] bits);
    logic [2:0] bank;
    bank = '0;
    for (int b = 0; b < KEY_BANKS; b++)
      bank = bank | (bits[b] ? 3'(b) : 3'd0);
    return bank;
  endfunction

  for (genvar b = 0; b < KEY_BANKS; b++) begin : g_bank
    logic [12:0] entries [ROWS];

    always_ff @(posedge clk)
      if (write_en && write_slot[2:0] == 3'(b))
        entries[write_slot[5:3]] <= {write_valid, write_owner, write_tag};

    assign row_match[b] = entries[row] == wanted;
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      active      <= 1'b0;
      checking    <= 1'b0;
      row         <= '0;
      row_checked <= '0;
      wanted      <= '0;
      match       <= '0;
      found_valid <= 1'b0;
      found       <= 1'b0;
      found_slot  <= '0;
    end else begin
      found_valid <= 1'b0;
      checking    <= active;
      row_checked <= row;
      match       <= row_match;

      if (search) begin
        active <= 1'b1;
        row    <= '0;
        wanted <= {1'b1, search_owner, search_tag};
      end else if (active)
        row <= row + 3'd1;

      if (active && row == 3'(ROWS - 1))
        active <= 1'b0;

      if (checking && (|match || row_checked == 3'(ROWS - 1))) begin
        active      <= 1'b0;
        checking    <= 1'b0;
        found_valid <= 1'b1;
        found       <= |match;
        found_slot  <= {row_checked, bank_of(match)};
      end
    end

endmodule
