// Program and MBIST start control
module ispp_start_ctrl (
  input  logic       clk,
  input  logic       rst_n,

  // starts from the bridge and the TAP
  input  logic [3:0] start_program,
  input  logic       start_mbist,
  input  logic       tap_request,
  output logic       tap_acknowledge,

  // plane and MBIST state
  input  logic [3:0] op_busy,
  input  logic       mbist_running,

  output logic [3:0] op_start,
  output logic       mbist_start,
  output logic       refused,
  output logic [3:0] plane_busy,

  // status as the register file shows it
  output logic [3:0] plane_busy_status,
  output logic       mbist_starting
);

  logic       tap_request_sync;
  logic       tap_start;
  logic [3:0] busy_seen;
  logic [3:0] plane_occupied;
  logic [3:0] program_grant;
  logic       program_refused;
  logic       mbist_request;
  logic       mbist_grant;
  logic       mbist_active;

  // Synchronize the TAP request
  // The TAP holds its request until it sees this acknowledge, so a TAP reset
  // in mid-handshake can only drop a start, never create one. The clk reset
  // holds the synchronizer and the acknowledge at 1, so a request that the
  // TAP still holds when the domain leaves reset is acknowledged and dropped,
  // never taken as a new start, and the acknowledge falls only once the
  // request has fallen.
  ispp_sync #(
    .RESET_VALUE (1'b1)
  ) u_tap_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (tap_request),
    .q     (tap_request_sync)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tap_acknowledge <= 1'b1;
    end else begin
      tap_acknowledge <= tap_request_sync;
    end
  end

  assign tap_start = tap_request_sync & ~tap_acknowledge;

  // Decide program starts
  assign plane_occupied  = plane_busy | op_busy;
  assign mbist_active    = mbist_start | mbist_running;
  assign program_grant   = start_program & ~plane_occupied & {4{~mbist_active}};
  assign program_refused = |(start_program & ~program_grant);

  // Decide the MBIST start
  // Any program start in the same cycle wins, and a refused one means a busy
  // plane or a running MBIST, which refuse MBIST as well.
  assign mbist_request = start_mbist | tap_start;
  assign mbist_grant   = mbist_request & ~mbist_active & ~|plane_occupied & ~|start_program;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      op_start    <= '0;
      mbist_start <= 1'b0;
    end else begin
      op_start    <= program_grant;
      mbist_start <= mbist_grant;
    end
  end

  // Show a decision in the cycle it is made
  // A read that directly follows the COMMAND write is sampled on the edge
  // that registers the start, so the register file takes the refusal and the
  // new busy bits from the decision itself.
  assign refused           = program_refused | (mbist_request & ~mbist_grant);
  assign plane_busy_status = plane_busy | program_grant;
  assign mbist_starting    = mbist_grant | mbist_start;

  // Mark a plane busy from its start until op_busy has risen and fallen
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      plane_busy <= '0;
      busy_seen  <= '0;
    end else begin
      for (int plane = 0; plane < 4; plane++) begin
        if (program_grant[plane]) begin
          plane_busy[plane] <= 1'b1;
          busy_seen[plane]  <= 1'b0;
        end else if (busy_seen[plane] && !op_busy[plane]) begin
          plane_busy[plane] <= 1'b0;
          busy_seen[plane]  <= 1'b0;
        end else if (plane_busy[plane] && op_busy[plane]) begin
          busy_seen[plane] <= 1'b1;
        end
      end
    end
  end

endmodule
