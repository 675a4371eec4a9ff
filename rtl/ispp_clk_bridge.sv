// hclk to clk bridge
module ispp_clk_bridge (
  input  logic             clk,
  input  logic             hclk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             clk_open,
  input  logic             hclk_open,
  input  logic             hclk_clear_next,

  // commands and parameters from the register file
  input  logic             command_flag,
  input  logic [3:0]       command_program,
  input  logic             command_mbist,
  input  logic [7:0]       dac_start,
  input  logic [7:0]       dac_step,
  input  logic [7:0]       loop_limit,
  input  logic [2:0]       level_mask,
  input  logic [7:0]       pulse_width,
  input  logic [2:0][14:0] fail_limit,

  // bad-column map access from the register file
  input  logic             bcm_write_flag,
  input  logic [1:0]       bcm_write_plane,
  input  logic [6:0]       bcm_write_index,
  input  logic [14:0]      bcm_write_data,
  input  logic [6:0]       bcm_index,

  // clk strobes and captured parameters
  output logic [3:0]       start_program,
  output logic             start_mbist,
  output logic [7:0]       op_dac_start,
  output logic [7:0]       op_dac_step,
  output logic [7:0]       op_loop_limit,
  output logic [2:0]       op_level_mask,
  output logic [7:0]       op_pulse_width,
  output logic [2:0][14:0] op_fail_limit,
  output logic [3:0]       cfg_bcm_write,
  output logic [6:0]       cfg_bcm_index,
  output logic [14:0]      cfg_bcm_wdata,

  // clk events toward the interrupt register
  input  logic [5:0]       event_pulse,
  output logic [5:0]       event_held
);

  logic       hclk_phase;
  logic       phase_seen;
  logic       phase_locked;
  logic       first_half;
  logic       hclk_edge_next;
  logic       command_take;
  logic       bcm_take;
  logic [5:0] event_hold;
  logic       parameter_clk;
  logic       clear_started;
  logic       index_frozen;

  // Toggle on every hclk edge
  // The clk reset clears it, not hresetn, so the clk side keeps its phase
  // through an hclk-only reset.
  always_ff @(posedge hclk or negedge rst_n) begin
    if (!rst_n) begin
      hclk_phase <= 1'b0;
    end else begin
      hclk_phase <= ~hclk_phase;
    end
  end

  // Recover the hclk phase on clk
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_seen   <= 1'b0;
      phase_locked <= 1'b0;
    end else begin
      phase_seen   <= hclk_phase;
      phase_locked <= phase_locked | first_half;
    end
  end

  assign first_half     = hclk_phase ^ phase_seen;
  assign hclk_edge_next = phase_locked & ~first_half;

  // Take a command at the middle clk edge of its hclk cycle
  assign command_take = command_flag & hclk_open & first_half;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_program  <= '0;
      start_mbist    <= 1'b0;
    end else begin
      start_program  <= command_take ? command_program : 4'b0000;
      start_mbist    <= command_take & command_mbist;
    end
  end

  // Capture the program parameters with the command
  ispp_clock_gate u_parameter_gate (
    .clk         (clk),
    .enable      (command_take),
    .test_enable (scan_en),
    .gated_clk   (parameter_clk)
  );

  always_ff @(posedge parameter_clk or negedge rst_n) begin
    if (!rst_n) begin
      op_dac_start   <= '0;
      op_dac_step    <= '0;
      op_loop_limit  <= '0;
      op_level_mask  <= '0;
      op_pulse_width <= '0;
      op_fail_limit  <= '0;
    end else begin
      op_dac_start   <= dac_start;
      op_dac_step    <= dac_step;
      op_loop_limit  <= loop_limit;
      op_level_mask  <= level_mask;
      op_pulse_width <= pulse_width;
      op_fail_limit  <= fail_limit;
    end
  end

  // Issue a bad-column write at the clk edge that ends its hclk cycle
  // The write borrows cfg_bcm_index for one cycle only. The index of a read
  // that follows at once is already in place one edge earlier, so its data
  // still arrives within the two wait states.
  assign bcm_take = bcm_write_flag & hclk_open & hclk_edge_next;

  // Freeze the entry number while the hclk clear starts
  // The entry number changes on hclk edges and when hresetn's clear begins,
  // on the third hclk edge that samples hresetn low. The clear reaches the
  // register through its asynchronous clear, which no setup or hold check
  // covers, so the copy skips the clk edge of that hclk edge and the middle
  // clk edges before and after it. During the clear and after its release
  // the number is held at 0 and copied, so a read in the first hclk cycle
  // after the release selects entry 0 of plane 0.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_started <= 1'b0;
    end else begin
      clear_started <= hclk_clear_next;
    end
  end

  assign index_frozen = hclk_clear_next | clear_started;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_bcm_write <= '0;
      cfg_bcm_index <= '0;
      cfg_bcm_wdata <= '0;
    end else begin
      for (int plane = 0; plane < 4; plane++) begin
        cfg_bcm_write[plane] <= bcm_take & (bcm_write_plane == 2'(plane));
      end

      if (bcm_take) begin
        cfg_bcm_index <= bcm_write_index;
        cfg_bcm_wdata <= bcm_write_data;
      end else if (!index_frozen) begin
        cfg_bcm_index <= bcm_index;
      end
    end
  end

  // Hold each event until an hclk edge has sampled it
  // An event in the cycle before an hclk edge goes straight through, and an
  // event in the other cycle waits in the hold register for the next edge.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_hold <= '0;
    end else if (hclk_edge_next) begin
      event_hold <= '0;
    end else begin
      event_hold <= event_hold | event_pulse;
    end
  end

  assign event_held = clk_open ? (event_hold | event_pulse) : 6'b000000;

endmodule
