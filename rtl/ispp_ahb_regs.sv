// AHB-Lite register file
module ispp_ahb_regs #(
  parameter int BAD_COLUMNS = 64
) (
  input  logic                  hclk,
  input  logic                  rst_n,
  input  logic                  hresetn,

  // AHB-Lite slave
  input  logic                  hsel,
  input  logic [11:0]           haddr,
  input  logic                  htrans_active,
  input  logic                  hwrite,
  input  logic [2:0]            hsize,
  input  logic [14:0]           hwdata,
  input  logic                  hready,
  output logic [31:0]           hrdata,
  output logic                  hreadyout,
  output logic                  hresp,
  output logic                  irq,

  // clk domain state
  input  logic                  clk_open,
  input  logic                  clk_in_reset,
  input  logic [5:0]            event_held,

  // clk-held status
  input  logic [3:0]            plane_busy,
  input  logic [3:0]            plane_pass,
  input  logic                  mbist_busy,
  input  logic                  mbist_done,
  input  logic [15:0]           mbist_fail,
  input  logic [3:0][7:0]       plane_pulse_count,
  input  logic [3:0][7:0]       plane_dac,
  input  logic [3:0][2:0]       plane_active_mask,
  input  logic [3:0][2:0][14:0] level_fail_count,
  input  logic [3:0][14:0]      bcm_rdata,

  // commands and parameters toward clk
  output logic                  command_flag,
  output logic [3:0]            command_program,
  output logic                  command_mbist,
  output logic [7:0]            dac_start,
  output logic [7:0]            dac_step,
  output logic [7:0]            loop_limit,
  output logic [2:0]            level_mask,
  output logic [7:0]            pulse_width,
  output logic [2:0][14:0]      fail_limit,

  // bad-column map access toward clk
  output logic [6:0]            bcm_entry,
  output logic                  bcm_write_flag,
  output logic [1:0]            bcm_write_plane,
  output logic [6:0]            bcm_write_index,
  output logic [14:0]           bcm_write_data
);

  typedef enum logic [3:0] {
    WRITE_NONE,
    WRITE_IRQ_STATUS,
    WRITE_IRQ_ENABLE,
    WRITE_COMMAND,
    WRITE_DAC_START,
    WRITE_DAC_STEP,
    WRITE_LOOP_LIMIT,
    WRITE_LEVEL_MASK,
    WRITE_PULSE_WIDTH,
    WRITE_FAIL_LIMIT1,
    WRITE_FAIL_LIMIT2,
    WRITE_FAIL_LIMIT3,
    WRITE_BCM_INDEX,
    WRITE_BCM_DATA
  } write_target_t;

  localparam logic [31:0] ID_VALUE   = 32'h49535050;
  localparam logic [6:0]  LAST_ENTRY = 7'(BAD_COLUMNS - 1);

  write_target_t    write_pending;
  write_target_t    write_target;
  logic [5:0]       irq_status;
  logic [5:0]       irq_enable;
  logic [1:0]       bcm_plane;
  logic             error_tail;
  logic             read_pending;
  logic             bcm_wait;
  logic [9:0]       read_address;
  logic             read_clk_held;

  logic [5:0]       irq_status_next;
  logic [5:0]       irq_enable_next;
  logic [7:0]       dac_start_next;
  logic [7:0]       dac_step_next;
  logic [7:0]       loop_limit_next;
  logic [2:0]       level_mask_next;
  logic [7:0]       pulse_width_next;
  logic [2:0][14:0] fail_limit_next;
  logic [6:0]       bcm_entry_next;
  logic [1:0]       bcm_plane_next;

  logic [9:0]       word;
  logic             transfer;
  logic             known;
  logic             writable;
  logic             clk_held;
  logic             bcm_read;
  logic             clk_unavailable;
  logic             access_error;
  logic             read_refused;
  logic [31:0]      hclk_word;
  logic [31:0]      clk_word;
  logic [31:0]      read_word;
  logic [14:0]      bcm_word;
  logic [2:0][14:0] plane_fail_count;

  // Work out the register values after this edge
  always_comb begin
    irq_status_next  = irq_status;
    irq_enable_next  = irq_enable;
    dac_start_next   = dac_start;
    dac_step_next    = dac_step;
    loop_limit_next  = loop_limit;
    level_mask_next  = level_mask;
    pulse_width_next = pulse_width;
    fail_limit_next  = fail_limit;
    bcm_entry_next   = bcm_entry;
    bcm_plane_next   = bcm_plane;

    case (write_pending)
      WRITE_IRQ_STATUS:  irq_status_next     = irq_status & ~hwdata[5:0];
      WRITE_IRQ_ENABLE:  irq_enable_next     = hwdata[5:0];
      WRITE_DAC_START:   dac_start_next      = hwdata[7:0];
      WRITE_DAC_STEP:    dac_step_next       = hwdata[7:0];
      WRITE_LOOP_LIMIT:  loop_limit_next     = hwdata[7:0];
      WRITE_LEVEL_MASK:  level_mask_next     = hwdata[2:0];
      WRITE_PULSE_WIDTH: pulse_width_next    = hwdata[7:0];
      WRITE_FAIL_LIMIT1: fail_limit_next[0]  = hwdata[14:0];
      WRITE_FAIL_LIMIT2: fail_limit_next[1]  = hwdata[14:0];
      WRITE_FAIL_LIMIT3: fail_limit_next[2]  = hwdata[14:0];
      WRITE_BCM_INDEX: begin
        bcm_entry_next = hwdata[6:0];
        bcm_plane_next = hwdata[9:8];
      end
      WRITE_BCM_DATA: begin
        bcm_entry_next = (bcm_entry == LAST_ENTRY) ? 7'd0 : bcm_entry + 7'd1;
      end
      default: begin
      end
    endcase

    irq_status_next = irq_status_next | event_held;
  end

  // Decode the address phase
  assign word            = haddr[11:2];
  assign transfer        = hsel & htrans_active & hready & hresetn;
  assign clk_unavailable = ~clk_open | clk_in_reset;

  always_comb begin
    known        = 1'b1;
    writable     = 1'b0;
    clk_held     = 1'b0;
    bcm_read     = 1'b0;
    write_target = WRITE_NONE;

    casez (word)
      10'h000, 10'h005: ;
      10'h001: clk_held = 1'b1;
      10'h002: begin
        writable     = 1'b1;
        write_target = WRITE_IRQ_STATUS;
      end
      10'h003: begin
        writable     = 1'b1;
        write_target = WRITE_IRQ_ENABLE;
      end
      10'h004: begin
        writable     = 1'b1;
        clk_held     = 1'b1;
        write_target = WRITE_COMMAND;
      end
      10'h008: begin
        writable     = 1'b1;
        write_target = WRITE_DAC_START;
      end
      10'h009: begin
        writable     = 1'b1;
        write_target = WRITE_DAC_STEP;
      end
      10'h00A: begin
        writable     = 1'b1;
        write_target = WRITE_LOOP_LIMIT;
      end
      10'h00B: begin
        writable     = 1'b1;
        write_target = WRITE_LEVEL_MASK;
      end
      10'h00C: begin
        writable     = 1'b1;
        write_target = WRITE_PULSE_WIDTH;
      end
      10'h010: begin
        writable     = 1'b1;
        write_target = WRITE_FAIL_LIMIT1;
      end
      10'h011: begin
        writable     = 1'b1;
        write_target = WRITE_FAIL_LIMIT2;
      end
      10'h012: begin
        writable     = 1'b1;
        write_target = WRITE_FAIL_LIMIT3;
      end
      10'h020: begin
        writable     = 1'b1;
        write_target = WRITE_BCM_INDEX;
      end
      10'h021: begin
        writable     = 1'b1;
        clk_held     = 1'b1;
        bcm_read     = ~hwrite;
        write_target = WRITE_BCM_DATA;
      end
      10'b00_0100_????: clk_held = 1'b1;
      10'h060: clk_held = 1'b1;
      default: known = 1'b0;
    endcase
  end

  assign access_error = ~known
                      | hsize != 3'b010
                      | haddr[1:0] != 2'b00
                      | (hwrite & ~writable)
                      | (clk_held & clk_unavailable);

  // Hold the address of a read through its wait states
  always_ff @(posedge hclk or negedge rst_n) begin
    if (!rst_n) begin
      read_address  <= '0;
      read_clk_held <= 1'b0;
    end else if (transfer && !hwrite) begin
      read_address  <= word;
      read_clk_held <= clk_held;
    end
  end

  // Select the read data from the held address
  // Plane status arrives from along the whole strip, so the mux works from
  // read_address and has a full hclk cycle.
  assign plane_fail_count = level_fail_count[read_address[3:2]];

  always_comb begin
    hclk_word = '0;
    clk_word  = '0;

    casez (read_address)
      10'h000: hclk_word = ID_VALUE;
      10'h001: clk_word  = {21'd0, mbist_done && mbist_fail == 16'd0, mbist_done, mbist_busy, plane_pass, plane_busy};
      10'h002: hclk_word = {26'd0, irq_status};
      10'h003: hclk_word = {26'd0, irq_enable};
      10'h005: hclk_word = {31'd0, clk_in_reset};
      10'h008: hclk_word = {24'd0, dac_start};
      10'h009: hclk_word = {24'd0, dac_step};
      10'h00A: hclk_word = {24'd0, loop_limit};
      10'h00B: hclk_word = {29'd0, level_mask};
      10'h00C: hclk_word = {24'd0, pulse_width};
      10'h010: hclk_word = {17'd0, fail_limit[0]};
      10'h011: hclk_word = {17'd0, fail_limit[1]};
      10'h012: hclk_word = {17'd0, fail_limit[2]};
      10'h020: hclk_word = {22'd0, bcm_plane, 1'b0, bcm_entry};
      10'h021: clk_word  = {17'd0, bcm_word};
      10'b00_0100_??00: begin
        clk_word = {11'd0,
                    plane_pass[read_address[3:2]],
                    plane_busy[read_address[3:2]],
                    plane_active_mask[read_address[3:2]],
                    plane_dac[read_address[3:2]],
                    plane_pulse_count[read_address[3:2]]};
      end
      10'b00_0100_??01,
      10'b00_0100_??1?: clk_word = {17'd0, plane_fail_count[read_address[1:0] - 2'd1]};
      10'h060: clk_word = {14'd0, mbist_busy, mbist_done, mbist_fail};
      default: ;
    endcase
  end

  // Close the clk-held read data while the clk domain enters reset
  assign read_word = hclk_word | (clk_open ? clk_word : 32'd0);
  assign bcm_word  = clk_open ? bcm_rdata[bcm_plane] : 15'd0;

  // Register the read data
  // The master samples hrdata only at the end of a read, so the register
  // follows the selected word in every cycle and needs no enable.
  always_ff @(posedge hclk or negedge rst_n) begin
    if (!rst_n) begin
      hrdata <= '0;
    end else begin
      hrdata <= read_word;
    end
  end

  // Respond
  // Every read waits one cycle for its data and a read of BCM_DATA one more
  // for the plane's registered map output. A clk-held read is checked again
  // at its last wait state, because the clk domain may have entered reset
  // since the address phase. An ERROR takes two cycles, the first with
  // hreadyout low.
  assign read_refused = read_clk_held & clk_unavailable;

  always_ff @(posedge hclk or negedge rst_n) begin
    if (!rst_n) begin
      hreadyout     <= 1'b1;
      hresp         <= 1'b0;
      error_tail    <= 1'b0;
      read_pending  <= 1'b0;
      bcm_wait      <= 1'b0;
      write_pending <= WRITE_NONE;
    end else begin
      if (transfer && !access_error && hwrite) begin
        write_pending <= write_target;
      end else begin
        write_pending <= WRITE_NONE;
      end

      if (!hresetn) begin
        hreadyout    <= 1'b1;
        hresp        <= 1'b0;
        error_tail   <= 1'b0;
        read_pending <= 1'b0;
        bcm_wait     <= 1'b0;
      end else if (bcm_wait) begin
        bcm_wait <= 1'b0;
      end else if (read_pending) begin
        read_pending <= 1'b0;
        if (read_refused) begin
          hresp      <= 1'b1;
          error_tail <= 1'b1;
        end else begin
          hreadyout <= 1'b1;
        end
      end else if (error_tail) begin
        hreadyout  <= 1'b1;
        error_tail <= 1'b0;
      end else if (transfer && access_error) begin
        hreadyout  <= 1'b0;
        hresp      <= 1'b1;
        error_tail <= 1'b1;
      end else if (transfer && !hwrite) begin
        hreadyout    <= 1'b0;
        hresp        <= 1'b0;
        read_pending <= 1'b1;
        bcm_wait     <= bcm_read;
      end else begin
        hreadyout <= 1'b1;
        hresp     <= 1'b0;
      end
    end
  end

  // Update the registers
  always_ff @(posedge hclk or negedge rst_n) begin
    if (!rst_n) begin
      irq_status  <= '0;
      irq_enable  <= '0;
      dac_start   <= 8'h40;
      dac_step    <= 8'h04;
      loop_limit  <= 8'h10;
      level_mask  <= 3'h7;
      pulse_width <= 8'h10;
      fail_limit  <= '0;
      bcm_entry   <= '0;
      bcm_plane   <= '0;
      irq         <= 1'b0;
    end else begin
      irq_status  <= irq_status_next;
      irq_enable  <= irq_enable_next;
      dac_start   <= dac_start_next;
      dac_step    <= dac_step_next;
      loop_limit  <= loop_limit_next;
      level_mask  <= level_mask_next;
      pulse_width <= pulse_width_next;
      fail_limit  <= fail_limit_next;
      bcm_entry   <= bcm_entry_next;
      bcm_plane   <= bcm_plane_next;
      irq         <= |(irq_status_next & irq_enable_next);
    end
  end

  // Hand commands and map writes to the bridge for one hclk cycle
  always_ff @(posedge hclk or negedge rst_n) begin
    if (!rst_n) begin
      command_flag    <= 1'b0;
      command_program <= '0;
      command_mbist   <= 1'b0;
      bcm_write_flag  <= 1'b0;
      bcm_write_plane <= '0;
      bcm_write_index <= '0;
      bcm_write_data  <= '0;
    end else begin
      command_flag   <= write_pending == WRITE_COMMAND;
      bcm_write_flag <= write_pending == WRITE_BCM_DATA;

      if (write_pending == WRITE_COMMAND) begin
        command_program <= hwdata[3:0];
        command_mbist   <= hwdata[8];
      end

      if (write_pending == WRITE_BCM_DATA) begin
        bcm_write_plane <= bcm_plane;
        bcm_write_index <= bcm_entry;
        bcm_write_data  <= hwdata[14:0];
      end
    end
  end

endmodule
