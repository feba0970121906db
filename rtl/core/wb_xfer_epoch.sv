// Data-timeout epochs, shared by the transfer engines
module wb_xfer_epoch (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [31:0] data_timeout,
  output logic [7:0]  epoch,
  output logic        timeout_on
);

  assign timeout_on = data_timeout != 32'd0;

  // a new data_timeout restarts the epoch counter, so a shorter value acts
  // within one new epoch instead of after the old one runs out
  logic [31:0] timeout_half, timeout_half_q, timeout_count;
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      timeout_half   <= '0;
      timeout_half_q <= '0;
      timeout_count  <= '0;
      epoch          <= '0;
    end else begin
      timeout_half   <= (data_timeout >> 1) + 32'(data_timeout[0]);
      timeout_half_q <= timeout_half;
      if (timeout_half != timeout_half_q)
        timeout_count <= timeout_half == 32'd0 ? 32'd0 : timeout_half - 32'd1;
      else if (timeout_count == 32'd0) begin
        timeout_count <= timeout_half == 32'd0 ? 32'd0 : timeout_half - 32'd1;
        if (timeout_half != 32'd0)
          epoch <= epoch + 8'd1;
      end else
        timeout_count <= timeout_count - 32'd1;
    end

endmodule
