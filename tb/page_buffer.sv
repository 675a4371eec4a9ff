// Page-buffer model and plane checker
module page_buffer
  import ispp_model_pkg::*;
  import ispp_bench_pkg::*;
#(
  parameter int PLANE = 0
) (
  input  logic        clk,

  // plane ports
  output logic [63:0] sense_data,
  output logic        sense_valid,
  output logic [63:0] cache_data,
  output logic        cache_valid,
  input  logic        cache_ready,
  input  logic [63:0] mask_data,
  input  logic        mask_valid,
  input  logic        sense_req,
  input  logic [1:0]  sense_level,
  input  logic        pulse,

  // pump ports
  input  logic [1:0]  pump_req,
  input  logic [3:0]  pump_sel,
  input  logic [15:0] pump_dac,
  input  logic [1:0]  pump_ready
);

  // Page load state
  int cache_index = 0;

  // Verify state
  bit sensing = 0;
  int sense_wait = 0;
  int sense_index = 0;
  int sense_gaps = 0;
  int last_gap_wait = 0;
  int sense_level_held = 0;
  bit [63:0] sense_words[WORDS];
  longint pass_first_edge = 0;
  bit pass_open = 0;
  longint pass_last_edge = 0;
  longint sense_due_edge = -1;

  // Mask-out state
  int mask_index = 0;
  bit mask_previous = 0;
  bit [63:0] mask_words[WORDS];

  // Reset report flag
  bit reset_reported = 0;

  // Pulse state
  bit pulse_previous = 0;
  int pulse_length = 0;
  int pulse_pump = -1;
  int release_countdown = 0;
  int release_pump = -1;

  // Abort on clk reset
  function automatic void abort();
    page_offered[PLANE] = 0;
    cache_index = 0;
    sensing = 0;
    verifying[PLANE] = 0;
    sense_index = 0;
    pass_open = 0;
    sense_due_edge = -1;
    mask_index = 0;
    mask_previous = 0;
    pulse_previous = 0;
    pulse_length = 0;
    pulse_pump = -1;
    release_countdown = 0;
    release_pump = -1;
  endfunction

  function automatic string name(string what);
    return $sformatf("plane %0d %s", PLANE, what);
  endfunction

  // Find the held pump
  function automatic int held_pump();
    int found = -1;
    for (int pump = 0; pump < PUMPS; pump++) begin
      if (pump_req[pump] && pump_sel[2 * pump +: 2] == 2'(PLANE)) begin
        if (found >= 0) fail(name("holds both pumps at once"));
        found = pump;
      end
    end
    return found;
  endfunction

  initial begin
    sense_data = '0;
    sense_valid = 0;
    cache_data = '0;
    cache_valid = 0;
  end

  always @(posedge clk) begin
    // Check reset and test mode
    if (!monitors_on) begin
      abort();
      sense_valid <= 0;
      cache_valid <= 0;
    end else if (clk_in_reset) begin
      abort();
      sense_valid <= 0;
      cache_valid <= 0;
      if (!reset_reported && (cache_ready || mask_valid || sense_req || pulse || mask_data != 0 || sense_level != 0)) begin
        reset_reported = 1;
        fail(name($sformatf("page-buffer output not low during the clk reset: ready %b mask %b/%016h sense %b/%0d pulse %b",
                            cache_ready, mask_valid, mask_data, sense_req, sense_level, pulse)));
      end
    end else if (test_mode_on || test_mode_now) begin
      reset_reported = 0;
      if (sense_req || pulse) fail(name("sense request or pulse while test_mode is 1"));
    end else begin
      reset_reported = 0;

      // Mark the verify passes, from a loop's first sense request to its decision
      if (phase[PLANE] != PHASE_VERIFY) verifying[PLANE] = 0;
      else if (sense_req) verifying[PLANE] = 1;

      // Load the page
      if (cache_ready && (!page_offered[PLANE] || mbist_running))
        fail(name(mbist_running ? "cache_ready is 1 during MBIST" : "cache_ready is 1 with no page load"));
      if (cache_valid && cache_ready) begin
        if (cache_index == 0) begin
          begin_operation(PLANE);
          progress($sformatf("plane %0d page load started", PLANE));
        end
        if (phase[PLANE] != PHASE_LOADING) fail(name("cache word taken outside a page load"));
        cache_index++;
        if (cache_index == CACHE_WORDS) begin
          page_offered[PLANE] = 0;
          models[PLANE].page_loaded();
          if (models[PLANE].busy) begin
            phase[PLANE] = PHASE_PUMP;
          end else begin
            phase[PLANE] = PHASE_IDLE;
            operations_ended[PLANE]++;
            progress($sformatf("plane %0d operation ends after the page load", PLANE));
          end
        end
      end
      if (!page_offered[PLANE]) cache_index = 0;
      if (page_offered[PLANE] && cache_index < CACHE_WORDS && !(cache_valid && !cache_ready) && int'($urandom_range(99)) < cache_gap_percent) begin
        cache_valid <= 0;
      end else if (page_offered[PLANE] && cache_index < CACHE_WORDS) begin
        cache_valid <= 1;
        cache_data <= cells[PLANE].cache_word(cache_index);
      end else begin
        cache_valid <= 0;
        cache_data <= '0;
      end

      // Check the sense request latency
      if (sense_req && sense_due_edge >= 0) begin
        checks++;
        if (cycle - 1 != sense_due_edge)
          fail(name($sformatf("sense request registered %0d cycles off its due edge", cycle - 1 - sense_due_edge)));
      end else if (!sense_req && sense_due_edge >= 0 && cycle - 1 >= sense_due_edge) begin
        fail(name("no sense request on its due edge"));
      end
      if (sense_req || (sense_due_edge >= 0 && cycle - 1 >= sense_due_edge)) sense_due_edge = -1;

      // Answer a sense request
      if (sense_req) begin
        automatic int expected = models[PLANE].expected_level();
        if (phase[PLANE] != PHASE_VERIFY) fail(name("sense request outside a verify"));
        else if (sense_level != 2'(expected)) fail(name($sformatf("sense request for level %0d, expected level %0d", sense_level, expected)));
        if (sensing) fail(name("sense request during a sense stream"));
        if (cycle - 1 <= pass_last_edge) fail(name("sense request before the previous pass ended"));
        if (measure_figures && pass_open) begin
          automatic int span = int'(cycle - 1 - pass_first_edge);
          if (span > verify_cycles_max) verify_cycles_max = span;
        end
        pass_open = 0;
        sensing = 1;
        sense_wait = draw(sense_delay_min, sense_delay_max);
        sense_index = 0;
        sense_gaps = 0;
        last_gap_wait = draw(0, sense_last_gap_max);
        sense_level_held = int'(sense_level);
        for (int word = 0; word < WORDS; word++) sense_words[word] = cells[PLANE].sense_word(word, sense_level_held);
      end else if (sensing && int'(sense_level) != sense_level_held) begin
        fail(name("sense level changed during a sense stream"));
      end

      sense_valid <= 0;
      sense_data <= '0;
      if (sensing && !sense_req) begin
        if (sense_wait > 1) begin
          sense_wait--;
        end else if (sense_index == WORDS - 1 && last_gap_wait > 0) begin
          last_gap_wait--;
        end else if (sense_index > 0 && sense_gaps < sense_gap_limit && int'($urandom_range(99)) < sense_gap_percent) begin
          sense_gaps++;
        end else begin
          sense_valid <= 1;
          sense_data <= sense_words[sense_index];
          if (sense_index == 0) begin
            pass_first_edge = cycle + 1;
          end
          sense_index++;
          if (sense_index == WORDS) begin
            sensing = 0;
            pass_open = 1;
            pass_last_edge = cycle + 1;
            last_word_edge[PLANE] = cycle + 1;
            pass_start_edge[PLANE] = pass_first_edge;
            models[PLANE].verify(sense_level_held, sense_words);
            if (models[PLANE].wants_pump) begin
              phase[PLANE] = PHASE_PUMP;
              request_known[PLANE] = 1;
              request_edge[PLANE] = cycle + 1 + LOOP_CYCLES;
              pass_open = 0;
            end else if (!models[PLANE].busy) begin
              phase[PLANE] = PHASE_IDLE;
              operations_ended[PLANE]++;
              pass_open = 0;
              progress($sformatf("plane %0d operation ends, %s after %0d pulses", PLANE,
                                 models[PLANE].passed ? "pass" : "fail", models[PLANE].pulses));
            end else begin
              sense_due_edge = cycle + 1 + SENSE_AFTER_PASS;
            end
          end
        end
      end

      // Check the mask-out
      if (mask_valid) begin
        if (phase[PLANE] != PHASE_PUMP) fail(name("mask word outside a mask-out"));
        else if (mask_index >= WORDS) fail(name("more than 256 mask words before a pulse"));
        else begin
          automatic bit [63:0] expected = models[PLANE].mask_word(mask_index);
          if (mask_index > 0 && !mask_previous) fail(name($sformatf("gap in the mask-out before word %0d", mask_index)));
          if (mask_data !== expected)
            fail(name($sformatf("mask word %0d is %016h, expected %016h", mask_index, mask_data, expected)));
          mask_words[mask_index] = mask_data;
          mask_index++;
        end
      end else if (mask_previous && mask_index < WORDS) begin
        fail(name($sformatf("mask-out stopped after %0d words", mask_index)));
      end
      mask_previous = mask_valid;

      // Check and apply a pulse
      if (pulse && !pulse_previous) begin
        automatic int pump = held_pump();
        automatic int dac = models[PLANE].next_dac();
        if (phase[PLANE] != PHASE_PUMP) fail(name("pulse outside a loop"));
        if (mask_index != WORDS) fail(name($sformatf("pulse after %0d mask words", mask_index)));
        if (pump < 0) begin
          fail(name("pulse with no pump held"));
        end else begin
          if (!pump_ready[pump]) fail(name($sformatf("pulse on pump %0d before it is ready", pump)));
          if (ready_edge[pump] <= grant_edge[pump])
            fail(name($sformatf("pulse on pump %0d with a ready that rose before the grant", pump)));
          if (pump_dac[8 * pump +: 8] != 8'(dac) || pump_level[pump] != dac)
            fail(name($sformatf("pulse %0d at DAC code %0d (ramped to %0d), expected %0d",
                                models[PLANE].pulses, pump_dac[8 * pump +: 8], pump_level[pump], dac)));
          pulse_count_seen[pump]++;
        end
        cells[PLANE].apply_pulse(mask_words, dac);
        models[PLANE].pulse();
        phase[PLANE] = PHASE_VERIFY;
        request_known[PLANE] = 0;
        pulse_pump = pump;
        pulse_length = 0;
        mask_index = 0;
      end
      if (pulse) begin
        pulse_length++;
        if (pulse_pump >= 0 && !(pump_req[pulse_pump] && pump_ready[pulse_pump] && pump_sel[2 * pulse_pump +: 2] == 2'(PLANE)))
          fail(name("pump dropped during the pulse"));
      end
      if (!pulse && pulse_previous) begin
        automatic int expected = pulse_cycles(models[PLANE].config_value);
        if (pulse_length != expected) fail(name($sformatf("pulse of %0d cycles, expected %0d", pulse_length, expected)));
        release_pump = pulse_pump;
        release_countdown = 2;
        sense_due_edge = cycle - 1 + SENSE_AFTER_PULSE;
      end
      pulse_previous = pulse;

      // Check the pump release
      if (release_countdown > 0 && release_pump >= 0) begin
        if (!pump_req[release_pump] || pump_sel[2 * release_pump +: 2] != 2'(PLANE)) begin
          release_countdown = 0;
        end else if (--release_countdown == 0) begin
          fail(name($sformatf("pump %0d not released after the pulse", release_pump)));
        end
      end
    end
  end

endmodule
