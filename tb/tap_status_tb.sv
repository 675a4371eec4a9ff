// TAP status crossing bench
`timescale 1ps/1ps
module tap_status_tb;

  localparam longint CLK_PERIOD     = 7500;
  localparam longint CLK_FIRST_RISE = 3750;
  localparam longint SKEW_MAX       = 6000;
  localparam int     AGE_LIMIT      = 6;
  localparam int     AGE_FLOOR      = 3;
  localparam int     STATE_BITS     = 27;
  localparam int     FAILURES_SHOWN = 30;

  localparam logic [3:0] MBIST_RESULT = 4'b1001;
  localparam logic [3:0] STATUS       = 4'b1010;

  // Bits of a clk-domain state, STATUS order with the fail flags above
  localparam int PLANE_BUSY   = 0;
  localparam int PLANE_PASS   = 4;
  localparam int MBIST_BUSY   = 8;
  localparam int MBIST_DONE   = 9;
  localparam int CLK_IN_RESET = 10;
  localparam int MBIST_FAIL   = 11;

  // Directed changes
  localparam int PLANE_FAILS         = 0;
  localparam int MBIST_START_DONE    = 1;
  localparam int MBIST_START_BUSY    = 2;
  localparam int MBIST_END_DONE      = 3;
  localparam int MBIST_END_BUSY      = 4;
  localparam int CLK_RESET_FLAG      = 5;
  localparam int CLK_RESET_CLEAR     = 6;
  localparam int SCENARIOS           = 7;

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET, RUN_TEST_IDLE,
    SELECT_DR_SCAN, CAPTURE_DR, SHIFT_DR, EXIT1_DR, PAUSE_DR, EXIT2_DR, UPDATE_DR,
    SELECT_IR_SCAN, CAPTURE_IR, SHIFT_IR, EXIT1_IR, PAUSE_IR, EXIT2_IR, UPDATE_IR
  } tap_state_t;

  logic clk = 1'b0;
  logic tck = 1'b0;
  logic trst_n = 1'b0;
  logic tms = 1'b1;
  logic tdi = 1'b0;
  logic tdo;
  logic tdo_en;
  logic mbist_request;
  logic [STATE_BITS-1:0] status_lines;

  ispp_tap dut (
`ifndef TAP_WITHOUT_CLK
    .clk               (clk),
`endif
    .tck               (tck),
    .trst_n            (trst_n),
    .tms               (tms),
    .tdi               (tdi),
    .tdo               (tdo),
    .tdo_en            (tdo_en),
    .plane_busy        (status_lines[PLANE_BUSY+:4]),
    .plane_pass        (status_lines[PLANE_PASS+:4]),
    .mbist_busy        (status_lines[MBIST_BUSY]),
    .mbist_done        (status_lines[MBIST_DONE]),
    .clk_in_reset      (status_lines[CLK_IN_RESET]),
    .mbist_fail        (status_lines[MBIST_FAIL+:16]),
    .mbist_request     (mbist_request),
    .mbist_acknowledge (1'b0)
  );

  // Run settings
  int     seed;
  int     run_seed;
  int     random_captures;
  longint tck_period;
  longint tck_first_rise;

  // Random numbers from the run's seed
  function automatic int random_range(int low, int high);
    int unsigned value;
    value = $random(seed);
    return low + int'(value % (high - low + 1));
  endfunction

  function automatic logic [STATE_BITS-1:0] random_state();
    return STATE_BITS'($random(seed));
  endfunction

  // Rising tck edges
  function automatic longint tck_rise(int index);
    return tck_first_rise + longint'(index) * tck_period;
  endfunction

  function automatic int next_tck_rise();
    if ($time < tck_first_rise) return 0;
    return int'(($time - tck_first_rise) / tck_period) + 1;
  endfunction

  // Run clk
  initial begin
    #(CLK_FIRST_RISE);
    forever begin
      clk = 1'b1;
      #(CLK_PERIOD / 2);
      clk = 1'b0;
      #(CLK_PERIOD / 2);
    end
  end

  // Stop a run that hangs
  localparam longint WATCHDOG = 64'd20_000_000_000;

  initial begin
    #(WATCHDOG);
    $display("tap_status: FAIL, watchdog at %0t ps", $time);
    $finish;
  end

  // clk-domain state and its reference list
  logic [STATE_BITS-1:0] clk_state;
  logic [STATE_BITS-1:0] clk_next;
  longint                delay;
  bit                    planned;
  longint                history_time[$];
  logic [STATE_BITS-1:0] history_value[$];
  bit                    setup_valid = 0;
  logic [STATE_BITS-1:0] setup_value;
  bit                    plan_valid = 0;
  longint                plan_time;
  logic [STATE_BITS-1:0] plan_value;
  longint                plan_delay [STATE_BITS];
  int                    change_rate = 0;
  bit                    plan_missed = 0;

  // Change the state on a clk edge, each bit reaching the TAP after its own delay
  always @(posedge clk) begin
    clk_next = clk_state;
    planned = 0;
    if (plan_valid && plan_time < $time) begin
      plan_missed = 1;
      plan_valid = 0;
    end
    if (plan_valid && plan_time == $time) begin
      clk_next = plan_value;
      planned = 1;
      plan_valid = 0;
    end else if (setup_valid) begin
      clk_next = setup_value;
      setup_valid = 0;
    end else if (change_rate > 0 && change_rate > random_range(0, 999)) begin
      case (random_range(0, 3))
        0:       clk_next = clk_state ^ (STATE_BITS'(1) << random_range(0, STATE_BITS - 1));
        1:       clk_next = clk_state ^ (random_state() & random_state());
        2:       clk_next = random_state();
        default: clk_next = clk_state ^ (STATE_BITS'(3) << MBIST_BUSY) ^ (random_state() & (STATE_BITS'(16'hFFFF) << MBIST_FAIL));
      endcase
    end
    if (clk_next !== clk_state) begin
      for (int bit_index = 0; bit_index < STATE_BITS; bit_index++) begin
        if (clk_next[bit_index] !== clk_state[bit_index]) begin
          delay = planned ? plan_delay[bit_index] : random_range(0, int'(SKEW_MAX));
          status_lines[bit_index] <= #(delay) clk_next[bit_index];
        end
      end
      clk_state = clk_next;
      history_time.push_back($time);
      history_value.push_back(clk_state);
    end
  end

  // Register values that a state gives
  function automatic logic [17:0] register_value(logic [3:0] instruction, logic [STATE_BITS-1:0] state);
    if (instruction == STATUS) return {7'd0, state[10:0]};
    return {state[MBIST_BUSY], state[MBIST_DONE], state[MBIST_DONE] ? state[MBIST_FAIL+:16] : 16'd0};
  endfunction

  // Capture statistics
  int     captures = 0;
  int     failures = 0;
  int     directed_captures = 0;
  int     random_failures = 0;
  int     failures_shown = 0;
  longint age_min = -1;
  longint age_max = -1;
  longint newest = -1;

  function automatic string cycles(longint time_ps);
    return $sformatf("%0.2f", real'(time_ps) / real'(tck_period));
  endfunction

  function automatic string hex(logic [3:0] instruction, logic [17:0] value);
    if (instruction == STATUS) return $sformatf("%04h", value[15:0]);
    return $sformatf("%05h", value);
  endfunction

  // Match a capture with the latest clk state that gives it and that the clk domain had at a clk edge from six to
  // three tck cycles before the capture. A state's first clk edge is the one that set it; its age is the time from
  // its last clk edge before the capture to the capture.
  task automatic check_capture(longint capture_time, logic [3:0] instruction, logic [17:0] captured, string label, output bit passed);
    bit     found = 0;
    bit     in_window = 0;
    longint last_edge;
    longint bound;
    longint age;
    longint first_age;
    longint latest_age;
    longint latest_first_age;
    string  name;
    string  recent;
    int     shown;

    name = instruction == STATUS ? "STATUS" : "MBIST_RESULT";
    for (int index = history_time.size() - 1; index >= 0 && !in_window; index--) begin
      if (history_time[index] < capture_time && register_value(instruction, history_value[index]) === captured) begin
        bound = capture_time + 1;
        if (index + 1 < history_time.size() && history_time[index + 1] < bound) bound = history_time[index + 1];
        last_edge = CLK_FIRST_RISE + (bound - 1 - CLK_FIRST_RISE) / CLK_PERIOD * CLK_PERIOD;
        age = capture_time - last_edge;
        first_age = capture_time - history_time[index];
        if (!found) begin
          latest_age = age;
          latest_first_age = first_age;
        end
        found = 1;
        in_window = age <= AGE_LIMIT * tck_period && first_age >= AGE_FLOOR * tck_period;
      end
    end
    captures++;

    // Record the age or the failure
    if (in_window) begin
      if (age_min < 0 || age < age_min) age_min = age;
      if (age > age_max) age_max = age;
      if (newest < 0 || first_age < newest) newest = first_age;
      passed = 1;
      return;
    end
    passed = 0;
    failures++;
    failures_shown++;
    if (failures_shown > FAILURES_SHOWN) return;
    recent = "";
    shown = 0;
    for (int index = history_time.size() - 1; index >= 0 && shown < 3; index--) begin
      if (history_time[index] < capture_time) begin
        recent = $sformatf(" %s from %0.3f ns%s", hex(instruction, register_value(instruction, history_value[index])), history_time[index] / 1000.0, recent);
        shown++;
      end
    end
    if (found && latest_first_age < AGE_FLOOR * tck_period) begin
      $display("tap_status: FAIL %s capture at %0.3f ns (%s) read %s, a value first current %s tck cycles earlier; latest clk states:%s",
               name, capture_time / 1000.0, label, hex(instruction, captured), cycles(latest_first_age), recent);
    end else if (found) begin
      $display("tap_status: FAIL %s capture at %0.3f ns (%s) read %s, a value last current %s tck cycles earlier; latest clk states:%s",
               name, capture_time / 1000.0, label, hex(instruction, captured), cycles(latest_age), recent);
    end else begin
      $display("tap_status: FAIL %s capture at %0.3f ns (%s) read %s, which no clk state gives; latest clk states:%s",
               name, capture_time / 1000.0, label, hex(instruction, captured), recent);
    end
  endtask

  // IEEE 1149.1 state diagram
  function automatic tap_state_t tap_next(tap_state_t state, logic mode);
    case (state)
      TEST_LOGIC_RESET: return tap_state_t'(mode ? TEST_LOGIC_RESET : RUN_TEST_IDLE);
      RUN_TEST_IDLE:    return tap_state_t'(mode ? SELECT_DR_SCAN : RUN_TEST_IDLE);
      SELECT_DR_SCAN:   return tap_state_t'(mode ? SELECT_IR_SCAN : CAPTURE_DR);
      CAPTURE_DR:       return tap_state_t'(mode ? EXIT1_DR : SHIFT_DR);
      SHIFT_DR:         return tap_state_t'(mode ? EXIT1_DR : SHIFT_DR);
      EXIT1_DR:         return tap_state_t'(mode ? UPDATE_DR : PAUSE_DR);
      PAUSE_DR:         return tap_state_t'(mode ? EXIT2_DR : PAUSE_DR);
      EXIT2_DR:         return tap_state_t'(mode ? UPDATE_DR : SHIFT_DR);
      UPDATE_DR:        return tap_state_t'(mode ? SELECT_DR_SCAN : RUN_TEST_IDLE);
      SELECT_IR_SCAN:   return tap_state_t'(mode ? TEST_LOGIC_RESET : CAPTURE_IR);
      CAPTURE_IR:       return tap_state_t'(mode ? EXIT1_IR : SHIFT_IR);
      SHIFT_IR:         return tap_state_t'(mode ? EXIT1_IR : SHIFT_IR);
      EXIT1_IR:         return tap_state_t'(mode ? UPDATE_IR : PAUSE_IR);
      PAUSE_IR:         return tap_state_t'(mode ? EXIT2_IR : PAUSE_IR);
      EXIT2_IR:         return tap_state_t'(mode ? UPDATE_IR : SHIFT_IR);
      default:          return tap_state_t'(mode ? SELECT_DR_SCAN : RUN_TEST_IDLE);
    endcase
  endfunction

  tap_state_t tap_state = TEST_LOGIC_RESET;
  logic [3:0] instruction = 4'b0001;
  longint     capture_time;
  int         protocol_errors = 0;

  // Wait for tck low, so that tms and tdi are set before the next rising edge
  task automatic align();
    #1;
    if (tck) @(negedge tck);
  endtask

  // Drive one rising tck edge and sample tdo
  task automatic step(logic mode, logic data, output logic sampled);
    tms = mode;
    tdi = data;
    @(posedge tck);
    sampled = tdo;
    if (tap_state == CAPTURE_DR) capture_time = $time;
    if ((tap_state == SHIFT_DR || tap_state == SHIFT_IR) && tdo_en !== 1'b1) begin
      protocol_errors++;
      $display("tap_status: FAIL tdo_en is %b in %s at %0.3f ns", tdo_en, tap_state.name(), $time / 1000.0);
    end
    tap_state = tap_next(tap_state, mode);
    @(negedge tck);
  endtask

  task automatic move(logic mode);
    logic sampled;
    step(mode, 1'b0, sampled);
  endtask

  // Load an instruction from Run-Test/Idle or Test-Logic-Reset
  task automatic load_instruction(logic [3:0] code);
    logic [3:0] captured;
    logic       sampled;
    align();
    if (tap_state == TEST_LOGIC_RESET) move(1'b0);
    move(1'b1);
    move(1'b1);
    move(1'b0);
    move(1'b0);
    for (int bit_index = 0; bit_index < 4; bit_index++) begin
      step(bit_index == 3, code[bit_index], sampled);
      captured[bit_index] = sampled;
    end
    move(1'b1);
    move(1'b0);
    instruction = code;
    if (captured !== 4'b0001) begin
      protocol_errors++;
      $display("tap_status: FAIL Capture-IR gave %b, not 0001, at %0.3f ns", captured, $time / 1000.0);
    end
  endtask

  // Go to Test-Logic-Reset with tms and stay there some edges
  task automatic reset_by_tms(int extra);
    align();
    for (int count = 0; count < 5 + extra; count++) move(1'b1);
    if (tap_state != TEST_LOGIC_RESET) $display("tap_status: FAIL bench left in %s after five tms ones", tap_state.name());
    instruction = 4'b0001;
  endtask

  // Pass Capture-DR on rising edge number capture_index, shift the register out and return to Run-Test/Idle
  task automatic capture_at(int capture_index, output logic [17:0] value);
    int   length;
    logic sampled;

    align();
    if (capture_index < next_tck_rise() + 2) $display("tap_status: FAIL bench asked for a capture too soon");
    while (next_tck_rise() < capture_index - 2) move(1'b0);
    move(1'b1);
    move(1'b0);
    move(1'b0);
    if (capture_time != tck_rise(capture_index)) begin
      protocol_errors++;
      $display("tap_status: FAIL bench captured at %0.3f ns, planned %0.3f ns", capture_time / 1000.0, tck_rise(capture_index) / 1000.0);
    end
    length = instruction == STATUS ? 16 : 18;
    value = '0;
    for (int bit_index = 0; bit_index < length; bit_index++) begin
      step(bit_index == length - 1, random_range(0, 1), sampled);
      value[bit_index] = sampled;
    end
    move(1'b1);
    move(1'b0);
  endtask

  // Before and after states of one directed change, with the bits that arrive first
  logic [STATE_BITS-1:0] before_state;
  logic [STATE_BITS-1:0] after_state;
  logic [STATE_BITS-1:0] first_bits;
  string                 change_label;
  string                 change_name;
  string                 failed_edges;

  task automatic make_change(int scenario);
    int plane;
    logic [15:0] flags;
    logic [15:0] new_flag;
    logic [STATE_BITS-1:0] plane_bits;

    plane = random_range(0, 3);
    flags = 16'(random_range(1, 65535));
    new_flag = 16'(1) << random_range(0, 15);
    plane_bits = {STATE_BITS{1'b0}};
    plane_bits[PLANE_BUSY+:8] = 8'hFF;
    before_state = random_state();
    before_state[CLK_IN_RESET] = 1'b0;
    after_state = before_state;
    case (scenario)

      // A plane operation that fails ends after one that passed
      PLANE_FAILS: begin
        before_state[PLANE_BUSY + plane] = 1'b1;
        before_state[PLANE_PASS + plane] = 1'b1;
        after_state = before_state;
        after_state[PLANE_BUSY + plane] = 1'b0;
        after_state[PLANE_PASS + plane] = 1'b0;
        first_bits = STATE_BITS'(1) << (PLANE_BUSY + plane);
        change_name = "plane busy first, pass second";
        change_label = $sformatf("plane %0d busy first, pass second", plane);
      end

      // MBIST starts after a run with fail flags
      MBIST_START_DONE, MBIST_START_BUSY: begin
        before_state[MBIST_BUSY] = 1'b0;
        before_state[MBIST_DONE] = 1'b1;
        before_state[MBIST_FAIL+:16] = flags;
        after_state = before_state;
        after_state[MBIST_BUSY] = 1'b1;
        after_state[MBIST_DONE] = 1'b0;
        after_state[MBIST_FAIL+:16] = 16'd0;
        if (scenario == MBIST_START_DONE) begin
          first_bits = before_state ^ after_state ^ (STATE_BITS'(1) << MBIST_BUSY);
          change_label = "MBIST start, done and flags first, busy second";
          change_name = change_label;
        end else begin
          first_bits = STATE_BITS'(1) << MBIST_BUSY;
          change_label = "MBIST start, busy first, done and flags second";
          change_name = change_label;
        end
      end

      // MBIST ends with one more fail flag
      MBIST_END_DONE, MBIST_END_BUSY: begin
        before_state[MBIST_BUSY] = 1'b1;
        before_state[MBIST_DONE] = 1'b0;
        before_state[MBIST_FAIL+:16] = flags & ~new_flag;
        after_state = before_state;
        after_state[MBIST_BUSY] = 1'b0;
        after_state[MBIST_DONE] = 1'b1;
        after_state[MBIST_FAIL+:16] = flags | new_flag;
        if (scenario == MBIST_END_DONE) begin
          first_bits = before_state ^ after_state ^ (STATE_BITS'(1) << MBIST_BUSY);
          change_label = "MBIST end, done and flag first, busy second";
          change_name = change_label;
        end else begin
          first_bits = STATE_BITS'(1) << MBIST_BUSY;
          change_label = "MBIST end, busy first, done and flag second";
          change_name = change_label;
        end
      end

      // clk reset clears done, the fail flags and the planes as clk_in_reset rises
      default: begin
        before_state[MBIST_BUSY] = 1'b0;
        before_state[MBIST_DONE] = 1'b1;
        before_state[MBIST_FAIL+:16] = flags;
        after_state = before_state & ~plane_bits;
        after_state[MBIST_DONE] = 1'b0;
        after_state[MBIST_FAIL+:16] = 16'd0;
        after_state[CLK_IN_RESET] = 1'b1;
        if (scenario == CLK_RESET_FLAG) begin
          first_bits = STATE_BITS'(1) << CLK_IN_RESET;
          change_label = "clk reset, clk_in_reset first, done and flags second";
          change_name = change_label;
        end else begin
          first_bits = before_state ^ after_state ^ (STATE_BITS'(1) << CLK_IN_RESET);
          change_label = "clk reset, done and flags first, clk_in_reset second";
          change_name = change_label;
        end
      end
    endcase
  endtask

  // Set a state on the next clk edge with random skews
  task automatic set_state(logic [STATE_BITS-1:0] state);
    setup_value = state;
    setup_valid = 1;
    wait (!setup_valid);
  endtask

  // Make one directed change with its skew placed on a tck edge, and capture some edges later
  task automatic directed(int scenario, int edges_before, bit near_edge);
    int     change_index;
    longint edge_time;
    longint first_arrival;
    longint second_arrival;
    longint clk_edge;
    logic [17:0] value;
    bit          passed;

    change_rate = 0;
    make_change(scenario);
    set_state(before_state);

    // Find a tck edge with a clk edge that fits the two arrivals
    change_index = next_tck_rise() + 10;
    for (int tries = 0; tries <= 100; tries++) begin
      edge_time = tck_rise(change_index);
      if (near_edge) begin
        first_arrival = edge_time - 1000;
        second_arrival = edge_time + 2000;
      end else begin
        first_arrival = edge_time + tck_period / 2 - 1500;
        second_arrival = edge_time + tck_period / 2 + 1500;
      end
      clk_edge = second_arrival - SKEW_MAX - CLK_FIRST_RISE;
      clk_edge = CLK_FIRST_RISE + (clk_edge + CLK_PERIOD - 1) / CLK_PERIOD * CLK_PERIOD;
      if (clk_edge <= first_arrival) break;
      change_index++;
    end
    if (clk_edge > first_arrival) begin
      protocol_errors++;
      $display("tap_status: FAIL no clk edge fits %s within 100 tck edges", change_label);
      return;
    end

    // Plan the change
    for (int bit_index = 0; bit_index < STATE_BITS; bit_index++) begin
      plan_delay[bit_index] = first_bits[bit_index] ? first_arrival - clk_edge : second_arrival - clk_edge;
    end
    plan_value = after_state;
    plan_time = clk_edge;
    plan_valid = 1;

    capture_at(change_index + edges_before, value);
    check_capture(capture_time, instruction, value[17:0],
                  $sformatf("%s, %0s tck edge %0d before Capture-DR", change_label, near_edge ? "1 ns and 2 ns around the" : "mid-cycle after the", edges_before), passed);
    if (!passed && near_edge) failed_edges = {failed_edges, $sformatf(" %0d", edges_before)};
    if (!passed && !near_edge) failed_edges = {failed_edges, $sformatf(" %0d mid-cycle", edges_before)};
  endtask

  // Test
  initial begin
    logic [17:0] value;
    int          gap;
    bit          passed;
    string       instruction_name;

    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    run_seed = seed;
    if (!$value$plusargs("captures=%d", random_captures)) random_captures = 800;
    // Draw the tck period away from multiples of 3.75 ns, at which clk edges take only one or two phases
    // against tck and may never fit the placement of a directed change
    if (!$value$plusargs("tck_ps=%d", tck_period)) begin
      do tck_period = 2 * random_range(25000, 40000);
      while (tck_period % 3750 < 250 || tck_period % 3750 > 3500);
    end
    tck_first_rise = 20000 + random_range(0, int'(tck_period) - 1);
    $display("tap_status: seed %0d, tck %0.3f ns, first rising edge at %0.3f ns, clk %0.1f ns",
             run_seed, tck_period / 1000.0, tck_first_rise / 1000.0, CLK_PERIOD / 1000.0);

    // Power-up state
    clk_state = random_state();
    clk_state[CLK_IN_RESET] = 1'b1;
    status_lines = clk_state;
    history_time.push_back(0);
    history_value.push_back(clk_state);

    // Run tck and pulse trst_n with tms at 1
    fork
      forever begin
        #(tck_rise(next_tck_rise()) - $time);
        tck = 1'b1;
        #(tck_period / 2);
        tck = 1'b0;
      end
    join_none
    #(tck_rise(2) + tck_period / 4);
    trst_n = 1'b1;
    #(tck_period * 3);

    // Directed changes around tck edges
    for (int list_index = 0; list_index < 2; list_index++) begin
      load_instruction(list_index == 0 ? STATUS : MBIST_RESULT);
      instruction_name = list_index == 0 ? "STATUS" : "MBIST_RESULT";
      for (int scenario = 0; scenario < SCENARIOS; scenario++) begin
        failed_edges = "";
        for (int edges_before = 0; edges_before <= AGE_LIMIT; edges_before++) begin
          directed(scenario, edges_before, 1);
          directed(scenario, edges_before, 0);
        end
        if (failed_edges != "") begin
          $display("tap_status: %s failed after %s, with the skew at tck edges before Capture-DR:%s",
                   instruction_name, change_name, failed_edges);
        end
      end
    end
    $display("tap_status: %0d directed captures, %0d failed", captures, failures);
    directed_captures = captures;
    failures_shown = 0;

    // Random states with random skews
    for (int count = 0; count < random_captures; count++) begin
      if (count % 25 == 0) change_rate = random_range(0, 3) == 0 ? 0 : random_range(1, 4) * random_range(1, 250);
      if (random_range(0, 39) == 0) reset_by_tms(random_range(0, 6));
      if (instruction != STATUS && instruction != MBIST_RESULT || random_range(0, 7) == 0) begin
        load_instruction(random_range(0, 1) ? STATUS : MBIST_RESULT);
      end
      align();
      gap = random_range(2, 10);
      capture_at(next_tck_rise() + gap, value);
      check_capture(capture_time, instruction, value, $sformatf("random states, %0d per mille of clk edges change", change_rate), passed);
      if (!passed) random_failures++;
    end

    $display("tap_status: %0d random captures, %0d failed", captures - directed_captures, random_failures);

    // Verdict
    if (plan_missed) begin
      failures++;
      $display("tap_status: FAIL a planned change missed its clk edge");
    end
    failures += protocol_errors;
    $display("tap_status: %s seed %0d, tck %0.3f ns, %0d captures, %0d failed, age %s to %s tck cycles (%0.3f to %0.3f ns), limit %0d, newest state first current %s tck cycles before, floor %0d",
             failures == 0 ? "PASS" : "FAIL", run_seed, tck_period / 1000.0, captures, failures,
             cycles(age_min), cycles(age_max), age_min / 1000.0, age_max / 1000.0, AGE_LIMIT, cycles(newest), AGE_FLOOR);
    $finish;
  end

endmodule
