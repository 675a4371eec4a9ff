// IEEE 1149.1 test access port
module ispp_tap (
  input  logic        clk,
  input  logic        tck,
  input  logic        trst_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,
  output logic        tdo_en,

  // clk status, passed to tck here
  input  logic [3:0]  plane_busy,
  input  logic [3:0]  plane_pass,
  input  logic        mbist_busy,
  input  logic        mbist_done,
  input  logic        clk_in_reset,
  input  logic [15:0] mbist_fail,

  // MBIST start handshake with clk
  output logic        mbist_request,
  input  logic        mbist_acknowledge
);

  localparam logic [3:0] EXIT2_DR         = 4'h0;
  localparam logic [3:0] EXIT1_DR         = 4'h1;
  localparam logic [3:0] SHIFT_DR         = 4'h2;
  localparam logic [3:0] PAUSE_DR         = 4'h3;
  localparam logic [3:0] SELECT_IR_SCAN   = 4'h4;
  localparam logic [3:0] UPDATE_DR        = 4'h5;
  localparam logic [3:0] CAPTURE_DR       = 4'h6;
  localparam logic [3:0] SELECT_DR_SCAN   = 4'h7;
  localparam logic [3:0] EXIT2_IR         = 4'h8;
  localparam logic [3:0] EXIT1_IR         = 4'h9;
  localparam logic [3:0] SHIFT_IR         = 4'hA;
  localparam logic [3:0] PAUSE_IR         = 4'hB;
  localparam logic [3:0] RUN_TEST_IDLE    = 4'hC;
  localparam logic [3:0] UPDATE_IR        = 4'hD;
  localparam logic [3:0] CAPTURE_IR       = 4'hE;
  localparam logic [3:0] TEST_LOGIC_RESET = 4'hF;

  localparam logic [3:0]  IDCODE       = 4'b0001;
  localparam logic [3:0]  MBIST_START  = 4'b1000;
  localparam logic [3:0]  MBIST_RESULT = 4'b1001;
  localparam logic [3:0]  STATUS       = 4'b1010;
  localparam logic [31:0] IDCODE_VALUE = 32'h1A551001;

  logic [3:0]  state;
  logic [3:0]  state_next;
  logic [3:0]  instruction;
  logic [3:0]  ir_shift;
  logic [31:0] dr_shift;
  logic [31:0] dr_next;
  logic [5:0]  dr_length;
  logic [26:0] status_clk;
  logic [26:0] status_snapshot;
  logic [26:0] status_word;
  logic        status_request;
  logic        status_request_sync;
  logic        status_acknowledge;
  logic        status_acknowledge_sync;
  logic        status_answered;
  logic        status_primed;
  logic        acknowledge_sync;

  // Step the controller
  always_comb begin
    case (state)
      TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = tms ? SELECT_DR_SCAN   : RUN_TEST_IDLE;
      SELECT_DR_SCAN:   state_next = tms ? SELECT_IR_SCAN   : CAPTURE_DR;
      CAPTURE_DR:       state_next = tms ? EXIT1_DR         : SHIFT_DR;
      SHIFT_DR:         state_next = tms ? EXIT1_DR         : SHIFT_DR;
      EXIT1_DR:         state_next = tms ? UPDATE_DR        : PAUSE_DR;
      PAUSE_DR:         state_next = tms ? EXIT2_DR         : PAUSE_DR;
      EXIT2_DR:         state_next = tms ? UPDATE_DR        : SHIFT_DR;
      UPDATE_DR:        state_next = tms ? SELECT_DR_SCAN   : RUN_TEST_IDLE;
      SELECT_IR_SCAN:   state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = tms ? EXIT1_IR         : SHIFT_IR;
      SHIFT_IR:         state_next = tms ? EXIT1_IR         : SHIFT_IR;
      EXIT1_IR:         state_next = tms ? UPDATE_IR        : PAUSE_IR;
      PAUSE_IR:         state_next = tms ? EXIT2_IR         : PAUSE_IR;
      EXIT2_IR:         state_next = tms ? UPDATE_IR        : SHIFT_IR;
      UPDATE_IR:        state_next = tms ? SELECT_DR_SCAN   : RUN_TEST_IDLE;
      default:          state_next = TEST_LOGIC_RESET;
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= state_next;
    end
  end

  // Pass the clk status to tck as one word
  // The tck side toggles a request; clk answers on one edge by taking a
  // snapshot of every status bit and the fail flags, and by setting its
  // acknowledge to the request. The tck side copies the snapshot once the
  // synchronized acknowledge equals its request, which is at least one tck
  // cycle after the snapshot was taken, and toggles the request again. The
  // snapshot changes only on an edge that changes the acknowledge, so each
  // copy is one state that the clk domain had.
  // Neither side's reset touches the handshake: clk keeps answering while its
  // domain is in reset, and the request changes on tck edges only, so each of
  // its values lasts one tck cycle, longer than clk takes to answer. Test-
  // Logic-Reset sets the request to 0, and the first answer after it only
  // starts a new snapshot, so no copy takes a snapshot from before power-up.
  assign status_clk = {mbist_fail, clk_in_reset, mbist_done, mbist_busy, plane_pass, plane_busy};

  ispp_sync u_status_request_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (status_request),
    .q     (status_request_sync)
  );

  always_ff @(posedge clk) begin
    status_acknowledge <= status_request_sync;
    if (status_request_sync != status_acknowledge) begin
      status_snapshot <= status_clk;
    end
  end

  ispp_sync u_status_acknowledge_sync (
    .clk   (tck),
    .rst_n (1'b1),
    .d     (status_acknowledge),
    .q     (status_acknowledge_sync)
  );

  assign status_answered = status_acknowledge_sync == status_request;

  always_ff @(posedge tck) begin
    if (state == TEST_LOGIC_RESET) begin
      status_request <= 1'b0;
      status_primed  <= 1'b0;
    end else if (status_answered) begin
      status_request <= ~status_request;
      status_primed  <= 1'b1;
    end
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      status_word <= '0;
    end else if (state != TEST_LOGIC_RESET && status_answered && status_primed) begin
      status_word <= status_snapshot;
    end
  end

  ispp_sync u_acknowledge_sync (
    .clk   (tck),
    .rst_n (trst_n),
    .d     (mbist_acknowledge),
    .q     (acknowledge_sync)
  );

  // Shift and capture the instruction
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      ir_shift <= IDCODE;
    end else if (state == CAPTURE_IR) begin
      ir_shift <= 4'b0001;
    end else if (state == SHIFT_IR) begin
      ir_shift <= {tdi, ir_shift[3:1]};
    end
  end

  // Select the data register
  always_comb begin
    case (instruction)
      IDCODE:       dr_length = 6'd32;
      MBIST_RESULT: dr_length = 6'd18;
      STATUS:       dr_length = 6'd16;
      default:      dr_length = 6'd1;
    endcase
  end

  always_comb begin
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      if (6'(bit_index) == dr_length - 6'd1) begin
        dr_next[bit_index] = tdi;
      end else if (6'(bit_index) < dr_length - 6'd1) begin
        dr_next[bit_index] = dr_shift[bit_index + 1];
      end else begin
        dr_next[bit_index] = 1'b0;
      end
    end
  end

  // Capture and shift the data register
  // The fail flags read 0 unless the same snapshot shows MBIST done.
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      dr_shift <= '0;
    end else if (state == CAPTURE_DR) begin
      case (instruction)
        IDCODE:       dr_shift <= IDCODE_VALUE;
        MBIST_RESULT: dr_shift <= {14'd0, status_word[8], status_word[9], status_word[9] ? status_word[26:11] : 16'd0};
        STATUS:       dr_shift <= {21'd0, status_word[10:0]};
        default:      dr_shift <= '0;
      endcase
    end else if (state == SHIFT_DR) begin
      dr_shift <= dr_next;
    end
  end

  // Update the instruction on the falling edge
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      instruction <= IDCODE;
    end else if (state == TEST_LOGIC_RESET) begin
      instruction <= IDCODE;
    end else if (state == UPDATE_IR) begin
      instruction <= ir_shift;
    end
  end

  // Drive tdo on the falling edge
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo    <= 1'b0;
      tdo_en <= 1'b0;
    end else begin
      tdo    <= (state == SHIFT_IR && ir_shift[0]) || (state == SHIFT_DR && dr_shift[0]);
      tdo_en <= state == SHIFT_IR || state == SHIFT_DR;
    end
  end

  // Hold the MBIST request until clk acknowledges it
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      mbist_request <= 1'b0;
    end else if (acknowledge_sync) begin
      mbist_request <= 1'b0;
    end else if (state == UPDATE_DR && instruction == MBIST_START && dr_shift[0]) begin
      mbist_request <= 1'b1;
    end
  end

endmodule
