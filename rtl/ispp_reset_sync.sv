// Reset synchronizers
module ispp_reset_sync (
  input  logic clk,
  input  logic hclk,
  input  logic rst_n,
  input  logic hresetn,
  input  logic test_mode,
  output logic clk_rst_n,
  output logic clk_open,
  output logic clk_in_reset,
  output logic hclk_rst_n,
  output logic hclk_open,
  output logic hclk_clear_next
);

  logic clk_sampled;
  logic clk_held;
  logic hclk_sampled;
  logic hclk_held;

  // Sample rst_n on clk
  // These flops have no asynchronous clear, so the domain enters reset on the
  // third clk edge and clk must run while rst_n is low.
  ispp_sync u_clk_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (rst_n),
    .q     (clk_sampled)
  );

  always_ff @(posedge clk) begin
    clk_held     <= clk_sampled;
    clk_in_reset <= ~clk_sampled;
  end

  // Close the clk to hclk crossings one edge before the clear
  // clk_in_reset follows the domain's reset exactly and reaches hclk as a
  // timed path, because hclk is derived from clk. A synchronizer there would
  // hold RESET_STATUS and the ERROR response for two hclk cycles after the
  // domain has left reset.
  assign clk_open  = clk_sampled;
  assign clk_rst_n = test_mode ? rst_n : clk_held;

  // Sample hresetn on hclk
  ispp_sync u_hclk_sync (
    .clk   (hclk),
    .rst_n (1'b1),
    .d     (hresetn),
    .q     (hclk_sampled)
  );

  always_ff @(posedge hclk) begin
    hclk_held <= hclk_sampled;
  end

  // Release the hclk registers at once, clear them on the third edge
  // The fabric releases hresetn on an hclk edge and its recovery is timed, so
  // the transfer in the first cycle after the release is accepted.
  assign hclk_open  = hclk_sampled;
  assign hclk_rst_n = test_mode ? hresetn : (hresetn | hclk_held);

  // Mark the hclk cycle whose closing edge starts the clear
  assign hclk_clear_next = hclk_held & ~hclk_sampled;

endmodule
