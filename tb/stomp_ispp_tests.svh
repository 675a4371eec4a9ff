// Stomp-ISPP bench runs

  // Level weights, erased first
  int even_levels[4] = '{1, 1, 1, 1};

  // Workload run
  task automatic test_workload();
    program_config_t config_value = make_config('h40, 'h08, 16, 'h7, 'h10, 6, 6, 6);

    // Fill pages and maps
    cells[0].fill(4, 7, even_levels);
    for (int level = 1; level <= 3; level++) cells[0].add_dead(level, 3);
    for (int plane = 1; plane < PLANES; plane++) cells[plane].copy_from(cells[0]);
    for (int plane = 0; plane < PLANES; plane++) begin
      draw_map(plane, 8 + 4 * plane);
      write_map(plane);
    end
    ahb.write(REG_IRQ_ENABLE, 'hF);

    // Program all four
    measure_figures = 1;
    program_planes(4'hF, config_value, 60000, "workload");
    measure_figures = 0;

    // Check the interrupt
    check(irq === 1'b1, "irq not raised after the four operations");
    expect_irq_status('hF, "after the workload");
    clear_irq('hF);
    wait_cycles(2);
    check(irq === 1'b0, "irq still raised after IRQ_STATUS was cleared");
    for (int plane = 0; plane < PLANES; plane++) check(models[plane].passed, $sformatf("workload plane %0d did not pass", plane));

    // Print the figures. verify_cycles runs from the edge that captures a pass's sense word 0 to the edge that registers
    // the plane's next sense request, or its pump_req when a pump is granted at once, because the fail count is not
    // visible at the ports; it bounds the pass from above. loop_cycles runs from the edge that captures sense word 255
    // of a loop's last pass to the edge that registers pump_req for that plane, over loops that met a free pump.
    progress($sformatf("workload: %0d loops met a free pump", loop_samples));
    check(loop_samples > 0, "no loop of the workload met a free pump");
    check(verify_cycles_max > 0, "no verify pass was measured");
    check(verify_cycles_max <= VERIFY_CYCLES_MAX, $sformatf("a verify pass took %0d cycles", verify_cycles_max));
    if (verify_cycles_max > 0) $display("FIGURE verify_cycles %0d", verify_cycles_max);
    if (loop_samples > 0) $display("FIGURE loop_cycles %0d", loop_cycles_max);

    // Print the peak-load window
    progress($sformatf("workload: all four planes verify from %0.1f to %0.1f ns", peak_window_start_ns, peak_window_end_ns));
    check(peak_window_end_ns - peak_window_start_ns >= 100 * period_ns, "no window of 100 cycles in which all four planes verify");
    $display("FIGURE peak_start_ns %0.1f", peak_window_start_ns);
    $display("FIGURE peak_end_ns %0.1f", peak_window_end_ns);
  endtask

  // Wait for MBIST
  task automatic wait_mbist(int timeout, logic [15:0] expected_fail, string what);
    longint start = cycle;
    logic [31:0] status = '0;
    while (!status[16] && cycle - start < timeout) begin
      wait_cycles(64);
      ahb.read(REG_MBIST_STATUS, status);
    end
    check(status[16] === 1'b1, {what, ": MBIST not done in time"});
    mbist_running = 0;
    mbist_done_expected = 1;
    mbist_fail_expected = expected_fail;
    check_value(status, {14'b0, 1'b0, 1'b1, expected_fail}, {what, ": MBIST_STATUS"});
  endtask

  task automatic check_mbist_over_tap(string what);
    logic [63:0] value;
    tap.read_dr(IR_MBIST_RESULT, 18, value);
    check_value(value[31:0], {14'b0, 1'b0, mbist_done_expected, mbist_fail_expected}, {what, ": MBIST_RESULT over the TAP"});
  endtask

  // MBIST run
  task automatic test_mbist();
    longint start_edge;
    logic [31:0] value;
    int mbist_cycles;

    progress("mbist: start over AHB-Lite with every page offered, among another slave's transfers");
    ahb.other_percent = 30;
    ahb.write(REG_IRQ_ENABLE, 32'(1) << IRQ_MBIST_ENDED);
    for (int plane = 0; plane < PLANES; plane++) page_offered[plane] = 1;
    ahb.write(REG_COMMAND, 'h100);
    start_edge = ahb.last_end_edge;
    mbist_running = 1;
    mbist_done_expected = 0;

    // Check status mid-run
    wait_cycles(100);
    ahb.read(REG_MBIST_STATUS, value);
    check(value[17:16] == 2'b10, $sformatf("MBIST_STATUS 0x%08h during the run", value));
    check_status("during MBIST");
    progress("mbist: program command during the run");
    ahb.write(REG_COMMAND, 'h1);
    wait_cycles(12);
    expect_irq_status(32'(1) << IRQ_REFUSED, "after a program command during MBIST");
    check_status("after the refused program command");

    // Measure the run from the edge that ends the COMMAND write's data phase to the edge that raises irq
    while (!irq && cycle - start_edge < 4000) @(posedge clk);
    wait_cycles(1);
    check(irq === 1'b1, "no MBIST interrupt within 4000 cycles");
    mbist_cycles = int'(irq_rise_edge - start_edge);
    progress($sformatf("mbist: done %0d cycles after the COMMAND write", mbist_cycles));
    check(mbist_cycles >= MARCH_OPERATIONS, $sformatf("MBIST ended after %0d cycles, fewer than March C- needs", mbist_cycles));
    check(mbist_cycles <= MBIST_CYCLES_MAX, $sformatf("MBIST took %0d cycles", mbist_cycles));
    $display("FIGURE mbist_cycles %0d", mbist_cycles);
    mbist_running = 0;
    mbist_done_expected = 1;
    mbist_fail_expected = '0;
    for (int plane = 0; plane < PLANES; plane++) page_offered[plane] = 0;
    ahb.read_check(REG_MBIST_STATUS, 32'h1_0000, "MBIST_STATUS after a clean run");
    check_status("after a clean MBIST run");
    expect_irq_status(32'h30, "after MBIST");
    clear_irq(32'h30);
    check_mbist_over_tap("clean run");
    tap.read_dr(IR_STATUS, 16, value);
    check_value(value[15:0], tap_status_word(expected_status(), 0), "STATUS over the TAP after MBIST");

    // Fault a two-port macro
    progress("mbist: stuck bit in plane 2 u_inhibit_hi, started over the TAP");
    sram_fault_plane = "u_plane2";
    sram_fault_macro = "u_inhibit_hi";
    tap.start_mbist();
    mbist_running = 1;
    wait_mbist(4000, 16'(1) << 11, "fault in plane 2 u_inhibit_hi");
    check_mbist_over_tap("fault in plane 2 u_inhibit_hi");
    check_status("after a failing MBIST run");

    // Fault a single-port macro
    progress("mbist: stuck bit in plane 0 u_target_e, started over AHB-Lite");
    sram_fault_plane = "u_plane0";
    sram_fault_macro = "u_target_e";
    sram_fault_address = 'hC3;
    sram_fault_bit = 40;
    ahb.write(REG_COMMAND, 'h100);
    mbist_running = 1;
    wait_mbist(4000, 16'(1) << 1, "fault in plane 0 u_target_e");

    // Fault all 16 macros, then clear the flags with rst_n alone
    progress("mbist: stuck bit in every macro, then rst_n");
    sram_fault_plane = "u_plane";
    sram_fault_macro = "";
    ahb.write(REG_COMMAND, 'h100);
    mbist_running = 1;
    wait_mbist(4000, 16'hFFFF, "fault in every macro");
    check_mbist_over_tap("fault in every macro");
    sram_fault_plane = "";
    pulse_rst_n(6);
    ahb.read_check(REG_MBIST_STATUS, 0, "MBIST_STATUS after rst_n");
    check_status("after rst_n");
    check_mbist_over_tap("after rst_n");

    // Run clean again
    progress("mbist: clean run clears the flags");
    sram_fault_plane = "";
    ahb.write(REG_COMMAND, 'h100);
    mbist_running = 1;
    wait_mbist(4000, '0, "clean run after faults");
    check_mbist_over_tap("clean run after faults");
    clear_irq(32'h3F);

    // Program after MBIST
    cells[0].fill(5, 8, even_levels);
    for (int plane = 1; plane < PLANES; plane++) cells[plane].fill(5, 8, even_levels);
    program_planes(4'hF, make_config('h48, 'h0C, 12, 'h7, 'h08, 0, 0, 0), 40000, "mbist: program after MBIST");
    progress($sformatf("mbist: the other slave took %0d transfers and %0d wait states", ahb.other_transfers, ahb.other_wait_cycles));
    check(ahb.other_wait_cycles > 0, "the other slave inserted no wait states");
  endtask

  // AHB-Lite run
  task automatic test_ahb();
    logic [11:0] readable[$];
    logic [11:0] unused_addresses[13] = '{12'h018, 12'h01C, 12'h034, 12'h03C, 12'h04C, 12'h07C, 12'h088, 12'h0FC,
                                          12'h140, 12'h17C, 12'h184, 12'h200, 12'hFFC};
    logic [11:0] read_only[$];
    logic [31:0] value;
    transfer_t items[$];
    program_config_t short_config = make_config('h40, 'h04, 16, 'h0, 'h10, 0, 0, 0);
    int started[PLANES];
    bit same_cycle_seen = 0;
    longint latency = 0;

    // Check every register's reset value
    progress("ahb: reset values");
    readable = '{REG_ID, REG_STATUS, REG_IRQ_STATUS, REG_IRQ_ENABLE, REG_COMMAND, REG_DAC_START, REG_DAC_STEP,
                 REG_LOOP_LIMIT, REG_LEVEL_MASK, REG_PULSE_WIDTH, 12'h040, 12'h044, 12'h048, REG_BCM_INDEX, REG_BCM_DATA,
                 REG_MBIST_STATUS};
    for (int plane = 0; plane < PLANES; plane++) begin
      readable.push_back(plane_status_address(plane));
      for (int level = 1; level <= 3; level++) readable.push_back(fail_count_address(plane, level));
    end
    foreach (readable[index]) begin
      ahb.read_check(readable[index], register_info(readable[index]).reset_value, $sformatf("reset value of 0x%03h", readable[index]));
    end
    ahb.read_check(REG_RESET_STATUS, 0, "RESET_STATUS out of reset");

    // Check cleared entries
    for (int plane = 0; plane < PLANES; plane++) begin
      for (int entry = 0; entry < BAD_COLUMNS; entry++) begin
        ahb.write(REG_BCM_INDEX, (plane << 8) | entry);
        ahb.read_check(REG_BCM_DATA, 0, $sformatf("plane %0d entry %0d after reset", plane, entry));
      end
    end
    ahb.write(REG_BCM_INDEX, 0);

    // Check writable bits
    progress("ahb: writable bits");
    foreach (readable[index]) begin
      register_info_t info = register_info(readable[index]);
      if (!info.read_only && readable[index] != REG_COMMAND && readable[index] != REG_IRQ_STATUS && readable[index] != REG_BCM_DATA) begin
        ahb.write(readable[index], '1);
        ahb.read_check(readable[index], info.write_mask, $sformatf("all ones written to 0x%03h", readable[index]));
        ahb.write(readable[index], '0);
        ahb.read_check(readable[index], '0, $sformatf("zero written to 0x%03h", readable[index]));
        ahb.write(readable[index], info.reset_value);
      end
    end
    ahb.read_check(REG_COMMAND, 0, "COMMAND read");

    // Check ERROR cases
    progress("ahb: ERROR responses");
    foreach (unused_addresses[index]) begin
      ahb.read_error(unused_addresses[index]);
      ahb.write_error(unused_addresses[index], '1);
    end
    for (int size = 0; size < 8; size++) begin
      if (size != 2) begin
        ahb.write_error(REG_DAC_START, 'h11, 3'(size));
        ahb.read_error(REG_DAC_START, 3'(size));
      end
    end
    for (int offset = 1; offset < 4; offset++) begin
      ahb.write_error(REG_DAC_STEP + 12'(offset), 'h22);
      ahb.read_error(REG_DAC_STEP + 12'(offset));
    end
    ahb.read_check(REG_DAC_START, 'h40, "DAC_START after refused writes");
    ahb.read_check(REG_DAC_STEP, 'h04, "DAC_STEP after refused writes");
    read_only = '{REG_ID, REG_STATUS, REG_RESET_STATUS, REG_MBIST_STATUS, plane_status_address(3), fail_count_address(2, 3)};
    foreach (read_only[index]) ahb.write_error(read_only[index], '1);
    ahb.read_check(REG_ID, BLOCK_ID, "ID after a refused write");
    ahb.read_check(REG_RESET_STATUS, 0, "RESET_STATUS after a refused write");
    ahb.write_unselected(REG_DAC_START, 'h99);
    ahb.read_check(REG_DAC_START, 'h40, "DAC_START after a write with hsel low");

    // Back-to-back entries
    progress("ahb: bad-column window");
    ahb.write(REG_BCM_INDEX, (1 << 8) | 5);
    items = {};
    for (int entry = 0; entry < 4; entry++) begin
      bcm_entry_t item = '{valid: 1, word: 8'(17 * entry + 3), lane: 6'(9 * entry + 1)};
      items.push_back('{write: 1, address: REG_BCM_DATA, size: 3'b010, wdata: 32'(item), rdata: '0, error: 0, waits: 0, end_edge: 0});
      bad_column_map[1][5 + entry] = item;
    end
    ahb.run(items);
    ahb.read_check(REG_BCM_INDEX, (1 << 8) | 9, "BCM_INDEX after four back-to-back entries");
    for (int entry = 5; entry < 9; entry++) begin
      ahb.write(REG_BCM_INDEX, (1 << 8) | entry);
      ahb.read_check(REG_BCM_DATA, 32'(bad_column_map[1][entry]), $sformatf("plane 1 entry %0d", entry));
      ahb.read_check(REG_BCM_DATA, 32'(bad_column_map[1][entry]), $sformatf("plane 1 entry %0d read again", entry));
      ahb.read_check(REG_BCM_INDEX, (1 << 8) | entry, "BCM_INDEX after reads");
    end

    // Mixed index and entries
    items = {};
    items.push_back('{write: 1, address: REG_BCM_INDEX, size: 3'b010, wdata: (2 << 8) | 10, rdata: '0, error: 0, waits: 0, end_edge: 0});
    items.push_back('{write: 1, address: REG_BCM_DATA, size: 3'b010, wdata: 32'h4A_C5, rdata: '0, error: 0, waits: 0, end_edge: 0});
    items.push_back('{write: 1, address: REG_BCM_DATA, size: 3'b010, wdata: 32'h7F_FF, rdata: '0, error: 0, waits: 0, end_edge: 0});
    items.push_back('{write: 0, address: REG_BCM_INDEX, size: 3'b010, wdata: '0, rdata: '0, error: 0, waits: 0, end_edge: 0});
    items.push_back('{write: 0, address: REG_BCM_DATA, size: 3'b010, wdata: '0, rdata: '0, error: 0, waits: 0, end_edge: 0});
    ahb.run(items);
    bad_column_map[2][10] = 15'h4A_C5;
    bad_column_map[2][11] = 15'h7F_FF;
    check_value(items[3].rdata, (2 << 8) | 12, "BCM_INDEX read right after two entry writes");
    check_value(items[4].rdata, 0, "plane 2 entry 12 read right after the writes");
    check(items[4].waits == BCM_READ_WAIT_STATES, $sformatf("BCM_DATA read in a sequence took %0d wait states", items[4].waits));
    ahb.write(REG_BCM_INDEX, (2 << 8) | 11);
    ahb.read_check(REG_BCM_DATA, 32'h7F_FF, "plane 2 entry 11");

    // Wrap and range
    ahb.write(REG_BCM_INDEX, (3 << 8) | (BAD_COLUMNS - 1));
    ahb.write(REG_BCM_DATA, 32'h40_41);
    bad_column_map[3][BAD_COLUMNS - 1] = 15'h40_41;
    ahb.read_check(REG_BCM_INDEX, 3 << 8, "BCM_INDEX after the last entry");
    ahb.write(REG_BCM_INDEX, (3 << 8) | (BAD_COLUMNS - 1));
    ahb.read_check(REG_BCM_DATA, 32'h40_41, "plane 3 last entry");
    if (BAD_COLUMNS < 128) begin
      ahb.write(REG_BCM_INDEX, (3 << 8) | BAD_COLUMNS);
      ahb.write(REG_BCM_DATA, 32'h40_42);
      ahb.write(REG_BCM_INDEX, (3 << 8) | BAD_COLUMNS);
      ahb.read_check(REG_BCM_DATA, 0, "entry number BAD_COLUMNS");
      ahb.write(REG_BCM_INDEX, (3 << 8) | 127);
      ahb.read_check(REG_BCM_DATA, 0, "entry number 127");
    end

    // Fill every map, then program every plane
    progress("ahb: bad-column writes to every entry of four busy planes");
    for (int plane = 0; plane < PLANES; plane++) begin
      cells[plane].fill(1, 1, even_levels);
      place_map(plane, plane, 1 + plane % 3);
      write_map(plane);
    end
    start_program(4'hF, make_config('h40, 'h00, 4, 'h7, 'hFF, 0, 0, 0));
    wait_cycles(40);
    ahb.read(REG_STATUS, value);
    check(value[3:0] == 4'hF, $sformatf("STATUS 0x%08h before the busy writes, expected every plane busy", value));

    // Write every entry back to back, reading the entry field after each write
    for (int plane = 0; plane < PLANES; plane++) begin
      items = {};
      items.push_back('{write: 1, address: REG_BCM_INDEX, size: 3'b010, wdata: 32'(plane) << 8, rdata: '0, error: 0, waits: 0, end_edge: 0});
      for (int entry = 0; entry < BAD_COLUMNS; entry++) begin
        bcm_entry_t item = '{valid: 1, word: ~bad_column_map[plane][entry].word, lane: ~bad_column_map[plane][entry].lane};
        items.push_back('{write: 1, address: REG_BCM_DATA, size: 3'b010, wdata: 32'(item), rdata: '0, error: 0, waits: 0, end_edge: 0});
        items.push_back('{write: 0, address: REG_BCM_INDEX, size: 3'b010, wdata: '0, rdata: '0, error: 0, waits: 0, end_edge: 0});
      end
      ahb.run(items);
      foreach (items[index]) check(!items[index].error, $sformatf("bad-column access %0d to busy plane %0d answered ERROR", index, plane));
      for (int entry = 0; entry < BAD_COLUMNS; entry++) begin
        check_value(items[2 + 2 * entry].rdata, (plane << 8) | ((entry + 1) % BAD_COLUMNS),
                    $sformatf("BCM_INDEX after a dropped write to plane %0d entry %0d", plane, entry));
      end
    end

    // Read every entry back
    for (int plane = 0; plane < PLANES; plane++) begin
      for (int entry = 0; entry < BAD_COLUMNS; entry++) begin
        ahb.write(REG_BCM_INDEX, (plane << 8) | entry);
        ahb.read_check(REG_BCM_DATA, 32'(bad_column_map[plane][entry]), $sformatf("busy plane %0d entry %0d after a dropped write", plane, entry));
      end
    end
    ahb.read(REG_STATUS, value);
    check(value[3:0] == 4'hF, $sformatf("STATUS 0x%08h after the busy writes, expected every plane still busy", value));
    wait_planes(4'hF, 30000);
    report_planes(4'hF);

    // Check the unchanged maps in the next masks
    for (int plane = 0; plane < PLANES; plane++) cells[plane].fill(3, 4, even_levels);
    program_planes(4'hF, make_config('h40, 'h08, 1, 'h7, 'h01, 0, 0, 0), 8000, "ahb: maps after the dropped writes");
    clear_irq('h3F);

    // Back-to-back commands
    progress("ahb: back-to-back commands");
    configure(short_config);
    for (int plane = 0; plane < PLANES; plane++) begin
      staged_config[plane] = short_config;
      page_offered[plane] = 1;
      started[plane] = operations_started[plane];
    end
    items = {};
    for (int plane = 0; plane < PLANES; plane++) begin
      items.push_back('{write: 1, address: REG_COMMAND, size: 3'b010, wdata: 32'(1) << plane, rdata: '0, error: 0, waits: 0, end_edge: 0});
    end
    ahb.run(items);
    wait_planes(4'hF, 4000);
    for (int plane = 0; plane < PLANES; plane++) begin
      check(operations_started[plane] == started[plane] + 1, $sformatf("plane %0d started %0d operations for one command",
            plane, operations_started[plane] - started[plane]));
    end
    report_planes(4'hF);
    expect_irq_status('hF, "after four back-to-back commands");
    clear_irq('hF);

    // Repeated command
    page_offered[0] = 1;
    started[0] = operations_started[0];
    items = {};
    repeat (2) items.push_back('{write: 1, address: REG_COMMAND, size: 3'b010, wdata: 1, rdata: '0, error: 0, waits: 0, end_edge: 0});
    ahb.run(items);
    wait_planes(4'b0001, 4000);
    check(operations_started[0] == started[0] + 1, "two back-to-back commands started plane 0 twice");
    expect_irq_status(32'h1 | (32'h1 << IRQ_REFUSED), "after a repeated command");
    clear_irq('h3F);

    // Read after write
    items = {};
    items.push_back('{write: 1, address: REG_DAC_START, size: 3'b010, wdata: 'h11, rdata: '0, error: 0, waits: 0, end_edge: 0});
    items.push_back('{write: 0, address: REG_DAC_START, size: 3'b010, wdata: '0, rdata: '0, error: 0, waits: 0, end_edge: 0});
    items.push_back('{write: 1, address: REG_DAC_STEP, size: 3'b010, wdata: 'h22, rdata: '0, error: 0, waits: 0, end_edge: 0});
    items.push_back('{write: 0, address: REG_DAC_STEP, size: 3'b010, wdata: '0, rdata: '0, error: 0, waits: 0, end_edge: 0});
    items.push_back('{write: 1, address: REG_IRQ_ENABLE, size: 3'b010, wdata: 'h3F, rdata: '0, error: 0, waits: 0, end_edge: 0});
    items.push_back('{write: 0, address: REG_IRQ_ENABLE, size: 3'b010, wdata: '0, rdata: '0, error: 0, waits: 0, end_edge: 0});
    ahb.run(items);
    check_value(items[1].rdata, 'h11, "DAC_START read right after its write");
    check_value(items[3].rdata, 'h22, "DAC_STEP read right after its write");
    check_value(items[5].rdata, 'h3F, "IRQ_ENABLE read right after its write");
    foreach (items[index]) check(!items[index].error, "back-to-back register access answered ERROR");

    // Check that IRQ_ENABLE gates irq
    progress("ahb: irq and IRQ_ENABLE");
    ahb.write(REG_IRQ_ENABLE, 'h1F);
    staged_config[1] = short_config;
    staged_config[1].dac_start = 'h11;
    staged_config[1].dac_step = 'h22;
    page_offered[1] = 1;
    ahb.write(REG_COMMAND, 'h2);
    ahb.write(REG_COMMAND, 'h2);
    wait_cycles(8);
    expect_irq_status(32'h1 << IRQ_REFUSED, "after a command to a busy plane");
    check(irq === 1'b0, "irq raised by a disabled bit");
    ahb.write(REG_IRQ_ENABLE, 'h20);
    wait_cycles(4);
    check(irq === 1'b1, "irq not raised by an enabled bit");
    clear_irq(32'h1 << IRQ_REFUSED);
    wait_cycles(4);
    check(irq === 1'b0, "irq not lowered by W1C");
    wait_planes(4'b0010, 4000);
    clear_irq('h3F);

    // Sweep W1C against the event
    progress("ahb: W1C against a simultaneous event");
    ahb.write(REG_IRQ_ENABLE, 'h1);
    for (int trial = 0; trial < 6; trial++) begin
      longint command_edge;
      longint write_edge;
      longint set_edge;
      int offset = 2 * trial - 6;
      page_offered[0] = 1;
      ahb.write(REG_COMMAND, 'h1);
      command_edge = ahb.last_end_edge;
      if (trial == 0) begin
        while (!irq && cycle - command_edge < 3000) @(posedge clk);
        wait_cycles(1);
        latency = irq_rise_edge - command_edge;
        progress($sformatf("ahb: plane end sets IRQ_STATUS %0d cycles after the command", latency));
      end else begin
        write_edge = command_edge + latency + offset;
        wait_hclk_edge(write_edge - 6);
        clear_irq('h1);
        check(ahb.last_end_edge == write_edge, "W1C write not placed where planned");
        wait_cycles(12);
        set_edge = irq_rise_edge;
        check(set_edge > command_edge, "plane end did not raise irq");
        if (write_edge == set_edge) same_cycle_seen = 1;
        value = '0;
        ahb.read(REG_IRQ_STATUS, value);
        check(value[0] == (write_edge <= set_edge), $sformatf("IRQ_STATUS[0] is %b after a W1C %0d cycles from the event",
                                                              value[0], write_edge - set_edge));
        check(irq == value[0], "irq differs from IRQ_STATUS AND IRQ_ENABLE");
      end
      wait_planes(4'b0001, 4000);
      clear_irq('h3F);
    end
    check(same_cycle_seen, "no W1C write met its event in the same cycle");
    test_shared_bus();
    test_read_in_write_phase();
  endtask

  // Give the register model known values. Transfers outside run_against_model leave it behind.
  task automatic load_registers(logic [11:0] writable[10]);
    transfer_t items[$];
    foreach (writable[index]) items.push_back(make_transfer(1, writable[index], 32'(17 * index + 3)));
    items.push_back(make_transfer(1, REG_IRQ_STATUS, 'h3F));
    run_against_model(items, "register values before the shared bus");
  endtask

  // Transfers among those of another slave on the bus
  task automatic test_shared_bus();
    logic [11:0] writable[10] = '{REG_IRQ_ENABLE, REG_DAC_START, REG_DAC_STEP, REG_LOOP_LIMIT, REG_LEVEL_MASK,
                                  REG_PULSE_WIDTH, REG_FAIL_LIMIT1, REG_FAIL_LIMIT1 + 12'h4, REG_FAIL_LIMIT1 + 12'h8, REG_BCM_INDEX};
    logic [11:0] readable[8] = '{REG_ID, REG_STATUS, REG_RESET_STATUS, REG_COMMAND, REG_MBIST_STATUS, REG_IRQ_STATUS,
                                 plane_status_address(2), fail_count_address(1, 3)};
    logic [11:0] refused[4] = '{12'h018, 12'h088, 12'h184, REG_ID};
    program_config_t short_config = make_config('h40, 'h04, 16, 'h0, 'h10, 0, 0, 0);
    transfer_t items[$];
    int started[PLANES];
    int wait_cycles_before;

    progress("ahb: shared bus, every transfer held by another slave's wait states");
    load_registers(writable);

    // Hold each transfer of this block behind another slave's data phase of 0 to 3 wait states. The other slave's
    // hwdata is the inverse of the held write's, and a duplicated entry write shows in the entry field.
    for (int waits = 0; waits <= 3; waits++) begin
      int entry = 4 + 5 * waits;
      bcm_entry_t item = '{valid: 1, word: 8'(37 * waits + 11), lane: 6'(13 * waits + 5)};
      items = {};
      items.push_back(make_transfer(1, REG_DAC_START, 32'h30 + waits));
      items.push_back(make_transfer(0, REG_DAC_START));
      items.push_back(make_transfer(0, REG_STATUS));
      items.push_back(make_transfer(0, plane_status_address(1)));
      items.push_back(make_transfer(1, REG_BCM_INDEX, (1 << 8) | entry));
      items.push_back(make_transfer(1, REG_BCM_DATA, 32'(item)));
      items.push_back(make_transfer(0, REG_BCM_INDEX));
      items.push_back(make_transfer(1, REG_BCM_INDEX, (1 << 8) | entry));
      items.push_back(make_transfer(0, REG_BCM_DATA));
      items.push_back(make_transfer(0, REG_BCM_INDEX));
      items.push_back(make_transfer(1, REG_IRQ_ENABLE, 32'h15 << (waits % 2)));
      items.push_back(make_transfer(0, REG_IRQ_ENABLE));
      items.push_back(make_transfer(1, REG_ID, 32'h1234_5678));
      items.push_back(make_transfer(0, 12'h018));
      items.push_back(make_transfer(1, REG_DAC_STEP, 32'h66, 3'b001));
      items.push_back(make_transfer(0, REG_DAC_STEP));
      items.push_back(make_transfer(0, REG_BCM_DATA));
      wait_cycles_before = ahb.other_wait_cycles;
      repeat (items.size() + 1) ahb.other_plan.push_back(waits);
      run_against_model(items, $sformatf("held %0d cycles", waits));
      check(ahb.other_wait_cycles - wait_cycles_before == waits * (items.size() + 1),
            $sformatf("the other slave inserted %0d wait states, planned %0d", ahb.other_wait_cycles - wait_cycles_before,
                      waits * (items.size() + 1)));
    end

    // Hold a command per plane behind the other slave, so that a start taken twice is refused and sets IRQ_STATUS[5]
    progress("ahb: commands held by another slave's wait states");
    configure(short_config);
    items = {};
    for (int plane = 0; plane < PLANES; plane++) begin
      staged_config[plane] = short_config;
      page_offered[plane] = 1;
      started[plane] = operations_started[plane];
      items.push_back(make_transfer(1, REG_COMMAND, 32'(1) << plane));
    end
    ahb.other_plan = '{3, 1, 2, 3, 2};
    ahb.run(items);
    foreach (items[index]) check(!items[index].error, $sformatf("held command %0d answered ERROR", index));
    wait_planes(4'hF, 4000);
    for (int plane = 0; plane < PLANES; plane++) begin
      check(operations_started[plane] == started[plane] + 1, $sformatf("plane %0d started %0d operations for one held command",
            plane, operations_started[plane] - started[plane]));
    end
    report_planes(4'hF);
    expect_irq_status('hF, "after four held commands");
    clear_irq('h3F);

    // Draw transfers among the other slave's, with idle cycles, and check them all against the model
    progress("ahb: random transfers among another slave's");
    ahb.other_percent = 50;
    ahb.idle_percent = 15;
    wait_cycles_before = ahb.other_wait_cycles;
    load_registers(writable);
    for (int round = 0; round < 4; round++) begin
      items = {};
      repeat (60) begin
        int pick = int'($urandom_range(99));
        logic [11:0] address = writable[$urandom_range(9)];
        logic [31:0] data = $urandom;
        if (address == REG_BCM_INDEX) data = (data & 32'h300) | 32'($urandom_range(BAD_COLUMNS - 1));
        if (pick < 25) items.push_back(make_transfer(1, address, data));
        else if (pick < 45) items.push_back(make_transfer(0, address));
        else if (pick < 60) items.push_back(make_transfer(1, REG_BCM_DATA, data));
        else if (pick < 72) items.push_back(make_transfer(0, REG_BCM_DATA));
        else if (pick < 88) items.push_back(make_transfer(0, readable[$urandom_range(7)]));
        else if (pick < 92) items.push_back(make_transfer(1, REG_IRQ_STATUS, data));
        else items.push_back(make_transfer(pick % 2, refused[$urandom_range(3)], data));
      end
      run_against_model(items, $sformatf("random round %0d", round));
    end
    progress($sformatf("ahb: the other slave took %0d transfers and %0d wait states in all", ahb.other_transfers,
                       ahb.other_wait_cycles));
    check(ahb.other_wait_cycles > wait_cycles_before, "the other slave inserted no wait states among the random transfers");
    ahb.other_percent = 0;
    ahb.idle_percent = 0;
  endtask

  // Check that a read's address phase was the data phase of the write before it
  function automatic void check_back_to_back(transfer_t items[$], int write_index, string what);
    transfer_t read_item = items[write_index + 1];
    longint expected_end = items[write_index].end_edge + 2 * (ahb_wait_states(read_item.address, 0) + 1);
    check(read_item.end_edge == expected_end, $sformatf("%s ended %0d cycles after its write, expected %0d", what,
          read_item.end_edge - items[write_index].end_edge, expected_end - items[write_index].end_edge));
  endfunction

  // Reads whose address phase is the data phase of a write to the same register
  task automatic test_read_in_write_phase();
    program_config_t config_value = make_config('h40, 'h04, 16, 'h0, 'h10, 0, 0, 0);
    logic [11:0] parameters[8] = '{REG_DAC_START, REG_DAC_STEP, REG_LOOP_LIMIT, REG_LEVEL_MASK, REG_PULSE_WIDTH,
                                   REG_FAIL_LIMIT1, REG_FAIL_LIMIT1 + 12'h4, REG_FAIL_LIMIT1 + 12'h8};
    int values[8] = '{config_value.dac_start, config_value.dac_step, config_value.loop_limit, config_value.level_mask,
                      config_value.pulse_width, config_value.fail_limit[0], config_value.fail_limit[1], config_value.fail_limit[2]};
    bcm_entry_t next_entry = '{valid: 1, word: 8'hA7, lane: 6'h2B};
    bcm_entry_t first_entry = '{valid: 1, word: 8'h3C, lane: 6'h11};
    int entry = 20;
    int plane = 2;
    transfer_t items[$];

    progress("ahb: reads in the data phase of a write to the same register");

    // Set the parameters, clear IRQ_STATUS and write the entries that follow the ones under test
    items = {};
    foreach (parameters[index]) items.push_back(make_transfer(1, parameters[index], 32'(values[index])));
    items.push_back(make_transfer(1, REG_IRQ_STATUS, 'h3F));
    items.push_back(make_transfer(1, REG_BCM_INDEX, (plane << 8) | (entry + 1)));
    items.push_back(make_transfer(1, REG_BCM_DATA, 32'(next_entry)));
    items.push_back(make_transfer(1, REG_BCM_INDEX, plane << 8));
    items.push_back(make_transfer(1, REG_BCM_DATA, 32'(first_entry)));
    run_against_model(items, "registers before the reads in write data phases");

    // Write an entry and read BCM_DATA at once, inside the map and at its last entry, then a read-write register
    items = {};
    items.push_back(make_transfer(1, REG_BCM_INDEX, (plane << 8) | entry));
    items.push_back(make_transfer(1, REG_BCM_DATA, 32'h4041));
    items.push_back(make_transfer(0, REG_BCM_DATA));
    items.push_back(make_transfer(1, REG_BCM_INDEX, (plane << 8) | (BAD_COLUMNS - 1)));
    items.push_back(make_transfer(1, REG_BCM_DATA, 32'h5A5A));
    items.push_back(make_transfer(0, REG_BCM_DATA));
    items.push_back(make_transfer(1, REG_FAIL_LIMIT1 + 12'h4, 32'hFFFF_D5A3));
    items.push_back(make_transfer(0, REG_FAIL_LIMIT1 + 12'h4));
    items.push_back(make_transfer(0, REG_BCM_INDEX));
    items.push_back(make_transfer(1, REG_BCM_INDEX, (plane << 8) | entry));
    items.push_back(make_transfer(0, REG_BCM_DATA));
    items.push_back(make_transfer(1, REG_BCM_INDEX, (plane << 8) | (BAD_COLUMNS - 1)));
    items.push_back(make_transfer(0, REG_BCM_DATA));
    run_against_model(items, "reads in write data phases");
    check_value(items[2].rdata, 32'(next_entry), $sformatf("BCM_DATA read in the data phase of its write to entry %0d", entry));
    check_value(items[5].rdata, 32'(first_entry), "BCM_DATA read in the data phase of its write to the last entry");
    check_value(items[7].rdata, 32'h55A3, "FAIL_LIMIT2 read in the data phase of its write");
    check_back_to_back(items, 1, "BCM_DATA read after an entry write");
    check_back_to_back(items, 4, "BCM_DATA read after a write to the last entry");
    check_back_to_back(items, 6, "FAIL_LIMIT2 read after its write");
    progress($sformatf("ahb: entry %0d read 0x%04h after its write, the last entry read entry 0 0x%04h", entry, items[2].rdata,
                       items[5].rdata));

    // Start planes 0 and 1 with a COMMAND write and read COMMAND at once
    config_value.fail_limit[1] = 'h55A3;
    for (int index = 0; index < 2; index++) begin
      staged_config[index] = config_value;
      page_offered[index] = 1;
    end
    items = {};
    items.push_back(make_transfer(1, REG_COMMAND, 'h3));
    items.push_back(make_transfer(0, REG_COMMAND));
    run_against_model(items, "COMMAND read in the data phase of its write");
    check_value(items[1].rdata, 0, "COMMAND read in the data phase of its write");
    check_back_to_back(items, 0, "COMMAND read after its write");
    wait_planes(4'b0011, 4000);
    report_planes(4'b0011);

    // Clear the two ends one at a time, reading IRQ_STATUS in the data phase of each write
    registers.raise_events('h3);
    items = {};
    items.push_back(make_transfer(0, REG_IRQ_STATUS));
    items.push_back(make_transfer(1, REG_IRQ_STATUS, 'h2));
    items.push_back(make_transfer(0, REG_IRQ_STATUS));
    items.push_back(make_transfer(1, REG_IRQ_STATUS, 'h3F));
    items.push_back(make_transfer(0, REG_IRQ_STATUS));
    run_against_model(items, "IRQ_STATUS read in the data phase of a clear");
    check_value(items[2].rdata, 'h1, "IRQ_STATUS read in the data phase of a write of 0x02 to 0x03");
    check_value(items[4].rdata, 'h0, "IRQ_STATUS read in the data phase of a write of 0x3F to 0x01");
    check_back_to_back(items, 1, "IRQ_STATUS read after a clear of bit 1");
    check_back_to_back(items, 3, "IRQ_STATUS read after a clear of every bit");
  endtask

  // Append Shift-xR steps to a tms path; the last step moves to Exit1
  function automatic void add_shift(ref bit modes[$], ref bit data[$], input logic [63:0] bits, input int first, input int count);
    for (int index = 0; index < count; index++) begin
      modes.push_back(index == count - 1);
      data.push_back(bits[first + index]);
    end
  endfunction

  // TAP run
  task automatic test_tap();
    logic [63:0] value;
    logic [3:0] captured;
    logic [31:0] status;
    bit modes[$];
    bit data[$];
    int count;

    progress("tap: IDCODE after trst_n");
    tap.move(0);
    tap.shift_dr(32, '0, value);
    check_value(value[31:0], IDCODE, "IDCODE selected by trst_n");

    progress("tap: BYPASS and unused codes");
    tap.instruction(IR_BYPASS);
    tap.shift_dr(8, 64'hB5, value);
    check_value(value[31:0], 32'h6A, "data through BYPASS");
    tap.instruction(4'b0101);
    tap.shift_dr(8, 64'h3C, value);
    check_value(value[31:0], 32'h78, "data through the unused code 0101");
    tap.instruction(IR_IDCODE);
    tap.shift_dr(32, '0, value);
    check_value(value[31:0], IDCODE, "IDCODE instruction");

    // Go from Update-IR straight to Capture-DR, so only an update in Update-IR is in time
    progress("tap: instruction from Update-IR straight to Capture-DR");
    tap.instruction(IR_BYPASS);
    tap.shift_ir(IR_IDCODE, captured, 1);
    tap.shift_dr(32, '0, value, 1);
    check_value(value[31:0], IDCODE, "IDCODE captured right after Update-IR");
    tap.shift_ir(IR_BYPASS, captured, 1);
    tap.shift_dr(4, 64'hF, value, 1);
    check_value(value[31:0], 32'hE, "BYPASS captured right after Update-IR");

    progress("tap: STATUS against AHB-Lite");
    tap.read_dr(IR_STATUS, 16, value);
    check_value(value[15:0], tap_status_word(expected_status(), 0), "STATUS over the TAP");

    // Reset by tms mid-program
    progress("tap: Test-Logic-Reset during a program");
    cells[1].fill(5, 8, even_levels);
    start_program(4'b0010, make_config('h40, 'h0C, 12, 'h7, 'h08, 0, 0, 0));
    repeat (3) begin
      tap.instruction(IR_BYPASS);
      tap.reset_by_tms();
      tap.shift_dr(32, '0, value);
      check_value(value[31:0], IDCODE, "IDCODE after Test-Logic-Reset");
    end
    wait_planes(4'b0010, 30000);
    report_planes(4'b0010);

    // Update-IR with no shift loads the captured 0001, which is IDCODE
    progress("tap: Capture-IR to Exit1-IR to Update-IR");
    tap.instruction(IR_BYPASS);
    modes = '{1, 1, 0, 1, 1, 0};
    data = '{0, 0, 0, 0, 0, 0};
    tap.walk(modes, data, value, count);
    check(count == 0, $sformatf("%0d bits shifted on a path with no Shift-IR", count));
    tap.shift_dr(32, '0, value);
    check_value(value[31:0], IDCODE, "data register after an Update-IR with no shift");

    // Shift STATUS in two halves, pausing in Pause-IR before and between them
    progress("tap: instruction shift through Pause-IR and Exit2-IR");
    modes = '{1, 1, 0, 1, 0, 0, 0, 1, 0};
    data = '{0, 0, 0, 0, 0, 0, 0, 0, 0};
    add_shift(modes, data, 64'(IR_STATUS), 0, 2);
    modes = {modes, 1'b0, 1'b0, 1'b1, 1'b0};
    data = {data, 1'b0, 1'b0, 1'b0, 1'b0};
    add_shift(modes, data, 64'(IR_STATUS), 2, 2);
    modes = {modes, 1'b0, 1'b1, 1'b1, 1'b0};
    data = {data, 1'b0, 1'b0, 1'b0, 1'b0};
    tap.walk(modes, data, value, count);
    check(count == 4, $sformatf("%0d bits shifted in Shift-IR, expected 4", count));
    check_value(value[31:0], 32'(IR_CAPTURE), "instruction register shifted out through Pause-IR");
    tap.shift_dr(16, '0, value);
    check_value(value[15:0], tap_status_word(expected_status(), 0), "STATUS selected through Pause-IR");

    // Capture IDCODE, pause before shifting, and pause again after 13 bits
    progress("tap: IDCODE through Capture-DR to Exit1-DR, Pause-DR and Exit2-DR");
    tap.instruction(IR_IDCODE);
    modes = '{1, 0, 1, 0, 0, 1, 0};
    data = '{0, 0, 0, 0, 0, 0, 0};
    add_shift(modes, data, 64'h5A5A_F00F, 0, 13);
    modes = {modes, 1'b0, 1'b0, 1'b0, 1'b1, 1'b0};
    data = {data, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0};
    add_shift(modes, data, 64'h5A5A_F00F, 13, 19);
    modes = {modes, 1'b1, 1'b0};
    data = {data, 1'b0, 1'b0};
    tap.walk(modes, data, value, count);
    check(count == 32, $sformatf("%0d bits shifted in Shift-DR, expected 32", count));
    check_value(value[31:0], IDCODE, "IDCODE shifted out around two pauses");

    // BYPASS holds its bit through a pause
    progress("tap: BYPASS through Pause-DR");
    tap.instruction(IR_BYPASS);
    modes = '{1, 0, 0};
    data = '{0, 0, 0};
    add_shift(modes, data, 64'hB5, 0, 3);
    modes = {modes, 1'b0, 1'b0, 1'b1, 1'b0};
    data = {data, 1'b0, 1'b0, 1'b0, 1'b0};
    add_shift(modes, data, 64'hB5, 3, 5);
    modes = {modes, 1'b1, 1'b0};
    data = {data, 1'b0, 1'b0};
    tap.walk(modes, data, value, count);
    check(count == 8, $sformatf("%0d bits shifted through BYPASS, expected 8", count));
    check_value(value[31:0], 32'h6A, "data through BYPASS around a pause");

    // MBIST_START with 0
    progress("tap: MBIST_START with 0");
    tap.instruction(IR_MBIST_START);
    tap.shift_dr(1, '0, value);
    wait_cycles(20);
    ahb.read_check(REG_MBIST_STATUS, 0, "MBIST_STATUS after MBIST_START with 0");

    // MBIST over the TAP
    progress("tap: MBIST started and read over the TAP");
    tap.start_mbist();
    mbist_running = 1;
    value = '0;
    for (int attempt = 0; attempt < 40 && !value[16]; attempt++) tap.read_dr(IR_MBIST_RESULT, 18, value);
    check(value[17:16] == 2'b01, $sformatf("MBIST_RESULT 0x%05h at the end of polling", value[17:0]));
    mbist_running = 0;
    mbist_done_expected = 1;
    mbist_fail_expected = '0;
    check_value(value[31:0], 32'h1_0000, "MBIST_RESULT over the TAP");
    ahb.read_check(REG_MBIST_STATUS, 32'h1_0000, "MBIST_STATUS after a TAP start");
    tap.read_dr(IR_STATUS, 16, value);
    check_value(value[15:0], tap_status_word(expected_status(), 0), "STATUS over the TAP after MBIST");
  endtask

  // Limits run
  task automatic test_limits();
    int dead_level2;
    program_config_t loop_config = make_config('h40, 'h04, 3, 'h7, 'h08, 0, 0, 0);
    program_config_t saturate_config = make_config('hE0, 'h30, 4, 'h7, 'h04, 0, 0, 0);
    program_config_t exact_config;
    program_config_t over_config;

    progress("limits: fill the pages");
    cells[0].fill(1, 1, even_levels);
    cells[1].fill(1, 1, even_levels);
    cells[2].fill(6, 9, even_levels);
    cells[2].add_dead(2, 7);
    cells[3].copy_from(cells[2]);
    dead_level2 = cells[2].dead_cells(2);
    exact_config = make_config('h40, 'h08, 10, 'h7, 'h02, 0, dead_level2, 0);
    over_config = make_config('h40, 'h08, 10, 'h7, 'h02, 0, dead_level2 - 1, 0);
    progress($sformatf("limits: %0d dead cells at level 2", dead_level2));

    // Full and empty maps
    draw_map(0, BAD_COLUMNS);
    bad_column_map[0][0] = '{valid: 1, word: 8'd0, lane: 6'd0};
    bad_column_map[0][BAD_COLUMNS - 1] = '{valid: 1, word: 8'd255, lane: 6'd63};
    draw_map(1, BAD_COLUMNS);
    draw_map(2, 0);
    draw_map(3, 0);
    for (int plane = 0; plane < PLANES; plane++) write_map(plane);

    // Start with own parameters
    progress("limits: loop limit, DAC saturation, exact and exceeded allowed fails");
    start_program(4'b0001, loop_config);
    start_program(4'b0010, saturate_config);
    start_program(4'b0100, exact_config);
    start_program(4'b1000, over_config);
    wait_planes(4'hF, 40000);
    report_planes(4'hF);
    check(!models[0].passed && models[0].pulses == 3, "plane 0 did not end at its loop limit");
    check(!models[1].passed && models[1].next_dac() == 255, "plane 1 did not saturate its DAC code");
    check(models[2].passed && models[2].fail_count[1] == dead_level2, "plane 2 did not pass at exactly its allowed fails");
    check(!models[3].passed && models[3].fail_count[1] == dead_level2, "plane 3 did not fail one over its allowed fails");

    // Zero settings
    progress("limits: LEVEL_MASK 0, level 3 alone, LOOP_LIMIT 0, PULSE_WIDTH 0");
    cells[1].fill(4, 6, even_levels);
    cells[2].fill(1, 1, even_levels);
    cells[3].fill(4, 6, even_levels);
    start_program(4'b0001, make_config('h40, 'h04, 16, 'h0, 'h10, 0, 0, 0));
    start_program(4'b0010, make_config('h40, 'h10, 16, 'h4, 'h03, 0, 0, 0));
    start_program(4'b0100, make_config('h40, 'h04, 0, 'h7, 'h05, 0, 0, 0));
    start_program(4'b1000, make_config('h40, 'h10, 16, 'h3, 'h00, 2, 2, 0));
    wait_planes(4'hF, 40000);
    report_planes(4'hF);
    check(models[0].passed && models[0].pulses == 0, "LEVEL_MASK 0 did not pass without a pulse");
    check(models[2].pulses == 1, "LOOP_LIMIT 0 did not stop after one pulse");

    // Every level passes in the first loop, so no loop may request a pump
    progress("limits: every active level passes in the first loop");
    for (int plane = 0; plane < PLANES; plane++) cells[plane].fill(4, 7, even_levels);
    start_program(4'b0001, make_config('h40, 'h08, 4, 'h3, 'h04, 'h7FFF, 'h7FFF, 0));
    start_program(4'b0010, make_config('h40, 'h08, 4, 'h7, 'h04, 'h7FFF, 'h7FFF, 'h7FFF));
    start_program(4'b0100, make_config('h40, 'h08, 4, 'h6, 'h04, 0, 'h7FFF, 'h7FFF));
    start_program(4'b1000, make_config('h40, 'h08, 4, 'h5, 'h04, 'h7FFF, 0, 'h7FFF));
    wait_planes(4'hF, 8000);
    report_planes(4'hF);
    for (int plane = 0; plane < PLANES; plane++) check(models[plane].passed && models[plane].pulses == 1, $sformatf("plane %0d did not pass after one pulse", plane));

    // Rotate full maps over 64 operations, so that every entry marks every lane once. Most cells of the page are of the
    // one active level, so a missed or a spurious pre-inhibit shows in the mask-out. Sense words start between the
    // earliest allowed cycle and three cycles later, with gaps, some of them just before the last word.
    progress("limits: full maps over every lane, sense words at varied latency");
    sense_delay_min = 1;
    sense_delay_max = 4;
    sense_gap_percent = 5;
    sense_gap_limit = 5;
    sense_last_gap_max = 2;
    for (int round = 0; round < LANES; round++) begin
      int level = 1 + 3 * round / LANES;
      program_config_t rotation_config = make_config('h40, 'h08, 1, 1 << (level - 1), 'h01, 0, 0, 0);
      bit new_level = round == 0 || level != 1 + 3 * (round - 1) / LANES;
      if (new_level) begin
        int level_weights[4] = '{1, 1, 1, 1};
        level_weights[level] = 9;
        for (int plane = 0; plane < PLANES; plane++) cells[plane].fill(4, 7, level_weights);
      end
      for (int plane = 0; plane < PLANES; plane++) begin
        place_map(plane, round, level);
        write_map_burst(plane);
      end
      if (round % 8 == 0) progress($sformatf("limits: map rotation %0d, level %0d", round, level));
      if (new_level) configure(rotation_config);
      issue_program(4'hF, rotation_config);
      wait_planes(4'hF, 4000);
      for (int plane = 0; plane < PLANES; plane++) begin
        check(models[plane].pulses == 1 && !models[plane].busy, $sformatf("plane %0d map rotation %0d did not end after one pulse", plane, round));
        ahb.read_check(fail_count_address(plane, level), models[plane].fail_count_register(level),
                       $sformatf("plane %0d FAIL_COUNT%0d in map rotation %0d", plane, level, round));
      end
    end
    report_planes(4'hF);
  endtask

  // Contention run
  task automatic test_contention();
    program_config_t config_value = make_config('h40, 'h0C, 20, 'h7, 'h08, 2, 2, 2);

    pump_rise_min = 2;
    pump_rise_max = 40;
    pump_fall_min = 2;
    pump_fall_max = 40;
    sense_delay_min = 1;
    sense_delay_max = 5;
    sense_gap_percent = 10;
    sense_gap_limit = 6;
    sense_last_gap_max = 2;
    cache_gap_percent = 20;
    ahb.other_percent = 30;

    // Staggered starts, fast to slow
    progress("contention: staggered starts, planes of different speeds");
    cells[0].fill(7, 9, even_levels);
    cells[1].fill(4, 6, even_levels);
    cells[2].fill(3, 4, even_levels);
    cells[3].fill(2, 3, even_levels);
    for (int plane = 0; plane < PLANES; plane++) cells[plane].add_dead(1 + plane % 3, 1);
    start_program(4'b0011, config_value);
    wait_cycles(300);
    start_program(4'b0100, config_value);
    wait_cycles(500);
    start_program(4'b1000, config_value);
    wait_planes(4'hF, 80000);
    report_planes(4'hF);

    // Common start
    progress("contention: common start, planes of different speeds");
    config_value = make_config('h50, 'h10, 20, 'h7, 'h18, 1, 1, 1);
    cells[0].fill(2, 3, even_levels);
    cells[1].fill(3, 5, even_levels);
    cells[2].fill(5, 7, even_levels);
    cells[3].fill(7, 9, even_levels);
    program_planes(4'hF, config_value, 80000, "contention");
    progress($sformatf("contention: %0d grants, %0d of them with another plane left waiting", grants_seen, contested_grants));
    check(contested_grants > 0, "no grant was made while another plane waited");
    progress($sformatf("contention: the other slave took %0d transfers and %0d wait states", ahb.other_transfers, ahb.other_wait_cycles));
    check(ahb.other_wait_cycles > 0, "the other slave inserted no wait states");
  endtask

  // Race outcome
  task automatic race_outcome(int plane, output bit program_won, output bit mbist_won);
    logic [31:0] status;
    wait_cycles(60);
    ahb.read(REG_STATUS, status);
    program_won = status[plane];
    mbist_won = status[8];
    progress($sformatf("race: %s", program_won ? "the program started, MBIST refused" : "MBIST started, the program refused"));
    check(program_won != mbist_won, $sformatf("race left STATUS 0x%08h, expected exactly one of the starts", status));
    ahb.read(REG_IRQ_STATUS, status);
    check(status[IRQ_REFUSED] === 1'b1, "the losing start did not set IRQ_STATUS[5]");
    clear_irq(32'h1 << IRQ_REFUSED);
  endtask

  // Finish whichever start won
  task automatic finish_race(int plane, bit program_won, bit mbist_won);
    if (mbist_won) begin
      mbist_running = 1;
      wait_mbist(4000, '0, "race");
      page_offered[plane] = 0;
    end
    if (program_won) begin
      wait_planes(4'(1 << plane), 4000);
      report_planes(4'(1 << plane));
    end
    clear_irq('h3F);
  endtask

  // Race run
  task automatic test_race();
    program_config_t short_config = make_config('h40, 'h04, 16, 'h0, 'h10, 0, 0, 0);
    int offsets[5] = '{-90, -30, 0, 30, 90};
    bit program_won;
    bit mbist_won;
    logic [63:0] unused;
    logic [31:0] status;

    configure(short_config);
    for (int plane = 0; plane < PLANES; plane++) staged_config[plane] = short_config;

    // One write with both starts
    progress("race: program and MBIST in one COMMAND write");
    page_offered[0] = 1;
    ahb.write(REG_COMMAND, 'h101);
    race_outcome(0, program_won, mbist_won);
    check(program_won, "MBIST won over a program start in the same write");
    finish_race(0, program_won, mbist_won);

    // Program then MBIST
    progress("race: MBIST right after a program start");
    page_offered[1] = 1;
    ahb.write(REG_COMMAND, 'h2);
    ahb.write(REG_COMMAND, 'h100);
    race_outcome(1, program_won, mbist_won);
    check(program_won, "MBIST started while a plane was busy");
    finish_race(1, program_won, mbist_won);

    // MBIST then program
    progress("race: program right after an MBIST start");
    page_offered[2] = 1;
    ahb.write(REG_COMMAND, 'h100);
    ahb.write(REG_COMMAND, 'h4);
    race_outcome(2, program_won, mbist_won);
    check(mbist_won, "a program started while MBIST ran");
    finish_race(2, program_won, mbist_won);

    // TAP MBIST against a program
    foreach (offsets[index]) begin
      realtime update_time;
      realtime write_time;
      realtime difference;
      progress($sformatf("race: TAP MBIST start against a program write %0d ns from the update", offsets[index]));
      tap.instruction(IR_MBIST_START);
      tap.shift_dr(1, 64'h1, unused, 0, 1);
      update_time = tap.next_fall() + 50.0 * 7;
      page_offered[3] = 1;
      fork
        tap.pause_then_update(4);
        begin
          do @(posedge hclk); while ($realtime < update_time + offsets[index] - 45.0);
          ahb.write(REG_COMMAND, 'h8);
          write_time = $realtime;
        end
      join
      check(tap.update_fall_time == update_time, "TAP update not where planned");
      difference = write_time - update_time;
      race_outcome(3, program_won, mbist_won);
      if (difference <= -15.0) check(program_won, $sformatf("MBIST won against a write %0.1f ns before the update", difference));
      if (difference >= 45.0) check(mbist_won, $sformatf("the program won against a write %0.1f ns after the update", difference));
      finish_race(3, program_won, mbist_won);
    end

    // MBIST from both sides
    for (int offset = -15; offset <= 15; offset += 30) begin
      realtime update_time;
      progress($sformatf("race: MBIST from the TAP and AHB-Lite %0d ns apart", offset));
      tap.instruction(IR_MBIST_START);
      tap.shift_dr(1, 64'h1, unused, 0, 1);
      update_time = tap.next_fall() + 50.0 * 7;
      fork
        tap.pause_then_update(4);
        begin
          do @(posedge hclk); while ($realtime < update_time + offset - 45.0);
          ahb.write(REG_COMMAND, 'h100);
        end
      join
      mbist_running = 1;
      wait_mbist(4000, '0, "MBIST from both sides");
      wait_cycles(200);
      ahb.read_check(REG_MBIST_STATUS, 32'h1_0000, "MBIST_STATUS 200 cycles after the end, so one run only");
      clear_irq('h3F);
    end

    // TAP start mid-run
    progress("race: TAP MBIST start during a run");
    ahb.write(REG_COMMAND, 'h100);
    mbist_running = 1;
    tap.start_mbist();
    wait_cycles(12);
    ahb.read(REG_IRQ_STATUS, status);
    check(status[IRQ_REFUSED] === 1'b1, "a TAP start during MBIST was not refused");
    wait_mbist(4000, '0, "TAP start during a run");
    wait_cycles(200);
    ahb.read_check(REG_MBIST_STATUS, 32'h1_0000, "MBIST_STATUS after a refused TAP start");
  endtask

  // Clk reset run
  // Pulse outputs as a vector
  function automatic bit [3:0] pulse_bits();
    return {pulse[3], pulse[2], pulse[1], pulse[0]};
  endfunction

  task automatic test_reset_clk();
    program_config_t config_value = make_config('h40, 'h08, 16, 'h7, 'h0C, 1, 1, 1);
    program_config_t short_config = make_config('h40, 'h08, 2, 'h7, 'h04, 1, 1, 1);
    program_config_t pulse_config = make_config('h40, 'h08, 4, 'h7, 'hFF, 1, 1, 1);
    bit [3:0] covered;
    logic [11:0] sweep_addresses[2] = '{plane_status_address(2), REG_BCM_DATA};
    longint leave_edge;
    logic [63:0] value;
    transfer_t items[$];

    progress("reset_clk: program all planes, reset in the middle of a pulse");
    for (int plane = 0; plane < PLANES; plane++) cells[plane].fill(4, 7, even_levels);
    draw_map(0, 4);
    write_map(0);
    start_program(4'hF, config_value);
    pump_fall_min = 900;
    pump_fall_max = 900;
    while (!(pulse[0] || pulse[1] || pulse[2] || pulse[3])) @(posedge clk);
    ahb.write(REG_DAC_START, 'h50);
    @(negedge clk);
    progress($sformatf("reset_clk: rst_n low with pump_req %b and pump_ready %b", pump_req, pump_ready));
    check(pump_ready != 0, "no pump was ready when rst_n fell");
    rst_n = 0;
    wait_edge(cycle + 5);
    pump_fall_min = 6;
    pump_fall_max = 6;
    check(domain_in_reset, "clk domain not in reset three edges after rst_n fell");

    // Access during reset
    progress("reset_clk: accesses during the clk reset");
    ahb.read_error(REG_STATUS);
    ahb.read_error(plane_status_address(1));
    ahb.read_error(fail_count_address(2, 1));
    ahb.read_error(REG_MBIST_STATUS);
    ahb.read_error(REG_BCM_DATA);
    ahb.write_error(REG_BCM_DATA, 32'h40_44);
    ahb.write_error(REG_COMMAND, 'h10F);
    ahb.read_check(REG_RESET_STATUS, 1, "RESET_STATUS during the clk reset");
    ahb.read_check(REG_ID, BLOCK_ID, "ID during the clk reset");
    ahb.read_check(REG_DAC_START, 'h50, "DAC_START during the clk reset");
    ahb.read_check(REG_BCM_INDEX, 0, "BCM_INDEX after a refused entry write");
    tap.read_dr(IR_STATUS, 16, value);
    check(value[10] === 1'b1, "TAP STATUS does not show the clk reset");

    // First access after reset
    @(negedge clk);
    rst_n = 1;
    leave_edge = cycle + 2;
    wait_edge(leave_edge);
    items.push_back('{write: 0, address: REG_STATUS, size: 3'b010, wdata: '0, rdata: '0, error: 0, waits: 0, end_edge: 0});
    items.push_back('{write: 0, address: REG_RESET_STATUS, size: 3'b010, wdata: '0, rdata: '0, error: 0, waits: 0, end_edge: 0});
    ahb.run(items, 1, hclk);
    progress($sformatf("reset_clk: first access ends %0d cycles after the reset ended", items[0].end_edge - leave_edge));
    check(reset_leave_edge == leave_edge, "clk domain not out of reset three edges after rst_n rose");
    check(!items[0].error, "STATUS read in the first cycle after the clk reset answered ERROR");
    check_value(items[0].rdata, 0, "STATUS right after the clk reset");
    check(!items[1].error, "RESET_STATUS read right after the clk reset answered ERROR");
    check_value(items[1].rdata, 0, "RESET_STATUS right after the clk reset");
    for (int plane = 0; plane < PLANES; plane++) check_plane(plane);
    ahb.read_check(REG_MBIST_STATUS, 0, "MBIST_STATUS after the clk reset");
    ahb.write(REG_BCM_INDEX, 0);
    ahb.read_check(REG_BCM_DATA, 0, "plane 0 entry 0 after the clk reset");
    ahb.read_check(REG_DAC_START, 'h50, "DAC_START kept through the clk reset");

    // Program with stale ready
    progress("reset_clk: program with a pump ready left high by the reset");
    program_planes(4'hF, config_value, 60000, "reset_clk");

    // Reset in a mask-out, three edges ahead of the domain entering reset
    progress("reset_clk: rst_n during a mask-out");
    for (int plane = 0; plane < PLANES; plane++) cells[plane].fill(4, 7, even_levels);
    start_program(4'hF, short_config);
    while (!mask_valid[0]) @(posedge clk);
    wait_cycles(60);
    pulse_rst_n(6);
    check_status("after rst_n in a mask-out");
    for (int plane = 0; plane < PLANES; plane++) check_plane(plane);

    // Reset in the last verify pass of a loop
    progress("reset_clk: rst_n during a level 3 verify pass");
    start_program(4'hF, short_config);
    while (!(sense_req[0] && sense_level[0] == 2'd3)) @(posedge clk);
    wait_cycles(100);
    pulse_rst_n(6);
    check_status("after rst_n in a level 3 verify pass");
    for (int plane = 0; plane < PLANES; plane++) check_plane(plane);
    program_planes(4'hF, short_config, 20000, "reset_clk: after resets in a mask-out and a verify pass");

    // Sweep the clk reset across a clk-held read of each length. The read is refused in its address phase when the
    // domain is in reset at the edge that ends it, refused after its wait states when the domain is in reset at the
    // edge that ends the last one, and answered otherwise.
    foreach (sweep_addresses[kind]) begin
      logic [11:0] address = sweep_addresses[kind];
      int waits = ahb_wait_states(address, 0);
      int outcomes[3] = '{0, 0, 0};
      string outcome_names[3] = '{"ERROR in the address phase", "ERROR after the wait states", "OKAY"};
      progress($sformatf("reset_clk: reads of 0x%03h meeting the clk reset", address));
      for (int offset = 0; offset < 2 * waits + 4; offset++) begin
        bcm_entry_t item = '{valid: 1, word: 8'(29 * offset + 7), lane: 6'(5 * offset + 2)};
        logic [31:0] expected;
        longint start_edge;
        longint address_edge;
        longint last_wait_edge;
        longint end_edge;
        int outcome;

        // Set up the value to read
        if (address == REG_BCM_DATA) begin
          ahb.write(REG_BCM_INDEX, 3);
          ahb.write(REG_BCM_DATA, 32'(item));
          ahb.write(REG_BCM_INDEX, 3);
          expected = 32'(item);
        end else begin
          expected = models[2].plane_status();
        end

        // Start the read one hclk cycle after the sweep's first edge, so that the reset can meet its address phase
        items = {};
        items.push_back('{write: 0, address: address, size: 3'b010, wdata: '0, rdata: '0, error: 0, waits: 0, end_edge: 0});
        fork
          begin
            @(posedge hclk);
            ahb.run(items);
          end
          begin
            @(posedge hclk);
            start_edge = cycle;
            wait_edge(start_edge + offset);
            @(negedge clk);
            rst_n = 0;
          end
          begin
            do @(posedge hclk); while (!(hsel && htrans[1] && hready));
            address_edge = cycle;
          end
        join
        while (!domain_in_reset) @(posedge clk);
        wait_cycles(2);
        @(negedge clk);
        rst_n = 1;
        wait_edge(cycle + 4);

        // Check the response against the edges
        last_wait_edge = address_edge + 2 * waits;
        if (reset_enter_edge <= address_edge) outcome = 0;
        else if (reset_enter_edge <= last_wait_edge) outcome = 1;
        else outcome = 2;
        end_edge = address_edge + ((outcome == 0) ? 4 : 2 * waits + ((outcome == 1) ? 4 : 2));
        outcomes[outcome]++;
        progress($sformatf("reset_clk: domain entered reset %0d cycles after the address phase, expected %s",
                           reset_enter_edge - address_edge, outcome_names[outcome]));
        check(items[0].error == (outcome < 2), $sformatf("read of 0x%03h answered %s, expected %s", address,
                                                        items[0].error ? "ERROR" : "OKAY", outcome_names[outcome]));
        check(items[0].waits == ((outcome == 0) ? 0 : waits), $sformatf("read of 0x%03h took %0d wait states before %s",
                                                                        address, items[0].waits, outcome_names[outcome]));
        check(items[0].end_edge == end_edge, $sformatf("read of 0x%03h ended %0d cycles after its address phase, expected %0d",
                                                       address, items[0].end_edge - address_edge, end_edge - address_edge));
        if (outcome == 2) check_value(items[0].rdata, expected, $sformatf("read of 0x%03h as the clk reset came", address));
      end
      check(outcomes[0] > 0 && outcomes[1] > 0 && outcomes[2] > 0, $sformatf("the sweep over 0x%03h missed an outcome", address));
    end

    // Test mode hold
    progress("reset_clk: test_mode during a program");
    start_program(4'hF, config_value);
    while (pump_req == 0) @(posedge clk);
    @(negedge clk);
    test_mode = 1;
    wait_cycles(700);
    @(negedge clk);
    rst_n = 0;
    wait_cycles(4);
    @(negedge clk);
    test_mode = 0;
    wait_cycles(6);
    @(negedge clk);
    rst_n = 1;
    wait_edge(cycle + 8);
    check(!domain_in_reset, "clk domain still in reset after the test_mode reset");
    ahb.read_check(REG_STATUS, 0, "STATUS after the test_mode reset");

    // Raise test_mode during pulses until every plane has had one cut
    progress("reset_clk: test_mode during pulses");
    covered = '0;
    for (int round = 0; round < 4 && covered != 4'hF; round++) begin
      bit [3:0] pulsing = '0;
      for (int plane = 0; plane < PLANES; plane++) cells[plane].fill(4, 7, even_levels);
      start_program(~covered, pulse_config);
      while ((pulse_bits() & ~covered) == 0) @(posedge clk);
      wait_cycles(3);
      @(negedge clk);
      pulsing = pulse_bits();
      test_mode = 1;
      #(0.5);
      check_test_mode_outputs(", 0.5 ns after it rose");
      progress($sformatf("reset_clk: test_mode raised with pulses %b", pulsing));
      wait_cycles(20);
      @(negedge clk);
      rst_n = 0;
      wait_cycles(4);
      @(negedge clk);
      test_mode = 0;
      wait_cycles(6);
      @(negedge clk);
      rst_n = 1;
      wait_edge(cycle + 8);
      check(!domain_in_reset, "clk domain still in reset after the test_mode reset");
      covered |= pulsing;
    end
    check(covered == 4'hF, $sformatf("test_mode met the pulses of planes %b only", covered));
    program_planes(4'b0101, config_value, 60000, "reset_clk: after test_mode");
    test_tap_start_reset();
    test_tap_status_age();
  endtask

  // TAP STATUS captures around the clk reset. A capture shows the state that the clk domain had at one rising clk edge
  // three to six tck cycles before the Capture-DR edge (Interface specification, TAP). With P a rising tck edge and the
  // capturing edge at P + 4 tck cycles, rst_n falls so that the domain enters reset on the first clk edge after P + 1
  // tck cycle, less than three tck cycles before the capture, which must still show the domain out of reset. A second capture, more than
  // six tck cycles after the domain entered reset and with rst_n still low, must show it in reset. Three trials at
  // each tck period place P at different points of the TAP's own copying.
  task automatic test_tap_status_age();
    real periods[2] = '{50.0, 77.0};
    logic [63:0] value;
    logic [15:0] before_word;
    realtime tck_edge;
    realtime enter_time;
    realtime entered_at;
    realtime capture_time;
    real tck_period;
    string what;

    progress("reset_clk: TAP STATUS captured less than three and more than six tck cycles after the clk reset");
    foreach (periods[period_index]) begin
      tck_period = periods[period_index];
      tap.half_period = tck_period / 2.0;
      tap.instruction(IR_STATUS);
      for (int trial = 0; trial < 3; trial++) begin
        what = $sformatf("TAP STATUS around the clk reset, tck %0.1f ns, trial %0d", tck_period, trial);
        repeat (8 + trial) @(posedge tck);
        before_word = tap_status_word(expected_status(), 0);
        tck_edge = $realtime;

        // The domain enters reset on the third rising clk edge that samples rst_n low: make it the first after P + T
        enter_time = ($floor((tck_edge + tck_period) / period_ns) + 1.0) * period_ns;
        entered_at = -1.0;
        fork
          begin
            wait (domain_in_reset);
            entered_at = $realtime;
          end
        join_none
        #(enter_time - 2.5 * period_ns - $realtime);
        rst_n = 0;

        // Leave Run-Test/Idle on the falling tck edge at P + 1.5 T: Select-DR-Scan from P + 2 T and Capture-DR from
        // P + 3 T, so that the rising edge that captures, the one that leaves Capture-DR, is at P + 4 T
        #(tck_edge + tck_period - $realtime);
        tap.shift_dr(16, '0, value);
        capture_time = tap.update_fall_time - 17.5 * tck_period;
        check(entered_at >= 0.0 && entered_at - enter_time < 0.01 && enter_time - entered_at < 0.01,
              $sformatf("%s: domain entered reset at %0.3f ns, planned %0.3f ns", what, entered_at, enter_time));
        check(capture_time - (tck_edge + 4.0 * tck_period) < 0.01 && tck_edge + 4.0 * tck_period - capture_time < 0.01,
              $sformatf("%s: Capture-DR at %0.3f ns, planned %0.3f ns", what, capture_time, tck_edge + 4.0 * tck_period));
        progress($sformatf("reset_clk: %s, domain in reset %0.2f tck cycles before Capture-DR, STATUS 0x%04h", what,
                           (capture_time - entered_at) / tck_period, value[15:0]));
        check_value(value[15:0], before_word, $sformatf("%s: STATUS captured %0.2f tck cycles after the domain entered reset",
                                                         what, (capture_time - entered_at) / tck_period));

        // The second capture is more than six tck cycles and a clk cycle after the domain entered reset
        tap.shift_dr(16, '0, value);
        capture_time = tap.update_fall_time - 17.5 * tck_period;
        check(capture_time - entered_at > 6.0 * tck_period + period_ns,
              $sformatf("%s: second Capture-DR only %0.3f ns after the domain entered reset", what, capture_time - entered_at));
        check(rst_n === 1'b0 && domain_in_reset, $sformatf("%s: rst_n rose before the second capture", what));
        check_value(value[15:0], tap_status_word(expected_status(), 1),
                    $sformatf("%s: STATUS captured %0.2f tck cycles after the domain entered reset", what,
                              (capture_time - entered_at) / tck_period));
        @(negedge clk);
        rst_n = 1;
        while (domain_in_reset) @(posedge clk);
      end
    end
    tap.half_period = 25.0;
  endtask

  // Check that no MBIST run follows a clk reset for longer than a whole run, while a program command on one plane is
  // taken. A run shows in MBIST_STATUS, refuses the command or sets IRQ_STATUS[4].
  task automatic expect_no_mbist_after_reset(int plane, program_config_t config_value, string what);
    longint leave_edge = reset_leave_edge;
    longint seen_edge = -1;
    logic [31:0] seen_value = '0;
    logic [31:0] value;

    issue_program(4'(1) << plane, config_value);
    while (cycle < leave_edge + MBIST_CYCLES_MAX + 1) begin
      ahb.read(REG_MBIST_STATUS, value);
      if (value !== 0 && seen_edge < 0) begin
        seen_edge = ahb.last_end_edge;
        seen_value = value;
      end
      wait_cycles(200);
    end
    check(seen_edge < 0, $sformatf("%s: MBIST_STATUS 0x%08h %0d cycles after the clk domain left reset, expected 0", what,
                                   seen_value, seen_edge - leave_edge));
    wait_planes(4'(1) << plane, 100);
    expect_irq_status(32'(1) << plane, {what, ": after the program command"});
    clear_irq('h3F);
  endtask

  // Name a clk edge by its distance from Update-DR's edge U
  function automatic string from_update(longint edge_number, longint update_edge);
    if (edge_number < update_edge) return $sformatf("U-%0d", update_edge - edge_number);
    return $sformatf("U+%0d", edge_number - update_edge);
  endfunction

  // Phase of the present time after the last rising clk edge
  function automatic real clk_phase_ns();
    return $realtime - $floor($realtime / period_ns) * period_ns;
  endfunction

  // MBIST starts from the TAP around the clk reset. The TAP holds its request until it sees the acknowledge, so a
  // request still held when the domain leaves reset must not start a run. Sweeps put the domain into reset 5 to 13 clk
  // edges after Update-DR (U, the first clk edge after its falling tck edge), with rst_n low 4 to 11 cycles, at tck
  // periods of 50 and 77 ns.
  task automatic test_tap_start_reset();
    program_config_t short_config = make_config('h40, 'h04, 16, 'h0, 'h10, 0, 0, 0);
    real periods[2] = '{50.0, 77.0};
    int trial = 0;
    logic [63:0] unused;

    progress("reset_clk: MBIST starts from the TAP met by the clk reset");
    configure(short_config);
    clear_irq('h3F);

    foreach (periods[period_index]) begin
      for (int offset = 0; offset <= 8; offset++) begin
        int low_cycles = 4 + (offset * (3 + 2 * period_index) + period_index) % 8;
        string what = $sformatf("TAP start, reset %0d edges after it, tck %0.1f ns", 5 + offset, periods[period_index]);
        longint update_edge;
        realtime previous;
        real phase;

        // Move the tck phase
        tap.half_period = periods[period_index] / 2.0;
        repeat (trial % 3) tap.move(0);

        // Update-DR, then rst_n falls after edge U+2+offset and rises low_cycles later
        tap.instruction(IR_MBIST_START);
        previous = tap.update_fall_time;
        fork
          tap.shift_dr(1, 64'h1, unused);
          begin
            wait (tap.update_fall_time != previous);
            @(negedge tck);
            update_edge = cycle;
            phase = clk_phase_ns();
            repeat (3 + offset) @(posedge clk);
            @(negedge clk);
            rst_n = 0;
            repeat (low_cycles) @(posedge clk);
            @(negedge clk);
            rst_n = 1;
          end
        join
        while (domain_in_reset || rst_n !== 1'b1) @(posedge clk);
        wait_cycles(1);
        progress($sformatf("reset_clk: %s, Update-DR %0.2f ns after a clk edge, reset from %s to %s", what, phase,
                           from_update(reset_enter_edge, update_edge), from_update(reset_leave_edge, update_edge)));
        check(reset_enter_edge == update_edge + 5 + offset && reset_leave_edge == reset_enter_edge + low_cycles,
              $sformatf("%s: reset placed from %s to %s", what, from_update(reset_enter_edge, update_edge),
                        from_update(reset_leave_edge, update_edge)));
        expect_no_mbist_after_reset(trial % PLANES, short_config, what);
        trial++;
      end
    end

    // Update-DR while the domain is in reset, in a short and a long reset
    for (int variant = 0; variant < 3; variant++) begin
      real period = periods[variant % 2];
      string length = "short";
      string what;
      longint update_edge;
      realtime previous;
      real phase;

      if (variant == 2) length = "long";
      what = $sformatf("TAP start in the clk reset, %s reset, tck %0.1f ns", length, period);

      // Hold rst_n low for four cycles from half a tck before Update-DR, or from before the instruction until just after U
      tap.half_period = period / 2.0;
      if (variant == 2) begin
        @(negedge clk);
        rst_n = 0;
      end
      tap.instruction(IR_MBIST_START);
      previous = tap.update_fall_time;
      fork
        tap.shift_dr(1, 64'h1, unused);
        begin
          wait (tap.update_fall_time != previous);
          if (variant < 2) begin
            rst_n = 0;
            fork
              begin
                repeat (4) @(posedge clk);
                @(negedge clk);
                rst_n = 1;
              end
            join_none
          end
          @(negedge tck);
          update_edge = cycle;
          phase = clk_phase_ns();
          if (variant == 2) begin
            @(posedge clk);
            @(negedge clk);
            rst_n = 1;
          end
        end
      join
      while (domain_in_reset || rst_n !== 1'b1) @(posedge clk);
      wait_cycles(1);
      progress($sformatf("reset_clk: %s, Update-DR %0.2f ns after a clk edge, reset from %s to %s", what, phase,
                         from_update(reset_enter_edge, update_edge), from_update(reset_leave_edge, update_edge)));
      check(reset_enter_edge < update_edge && reset_leave_edge >= update_edge,
            $sformatf("%s: Update-DR outside the reset from %s to %s", what, from_update(reset_enter_edge, update_edge),
                      from_update(reset_leave_edge, update_edge)));
      expect_no_mbist_after_reset(variant, short_config, what);
    end

    // Update-DR ten tck cycles after the domain left reset starts a run within four clk cycles
    foreach (periods[period_index]) begin
      string what = $sformatf("TAP start ten tck cycles after the clk reset, tck %0.1f ns", periods[period_index]);
      realtime leave_time;
      realtime update_time;
      realtime previous;
      longint update_edge;
      longint sample_edge;
      transfer_t items[$];

      tap.half_period = periods[period_index] / 2.0;
      tap.instruction(IR_MBIST_START);
      pulse_rst_n(4 + 3 * period_index);
      leave_time = $realtime - (cycle - reset_leave_edge) * period_ns;
      repeat (6) @(posedge tck);

      // Sample MBIST_STATUS at the first hclk edge from U+4 on
      items = {};
      items.push_back(make_transfer(0, REG_MBIST_STATUS));
      previous = tap.update_fall_time;
      fork
        tap.shift_dr(1, 64'h1, unused);
        begin
          wait (tap.update_fall_time != previous);
          @(negedge tck);
          update_edge = cycle;
          update_time = $realtime;
          mbist_running = 1;
          @(posedge hclk);
          ahb.run(items, 1, 1);
        end
      join
      check(update_time - leave_time >= 10.0 * periods[period_index], $sformatf("%s: Update-DR %0.1f ns after the reset", what,
                                                                             update_time - leave_time));
      sample_edge = items[0].end_edge - 2;
      progress($sformatf("reset_clk: %s, MBIST_STATUS 0x%08h at %s", what, items[0].rdata, from_update(sample_edge, update_edge)));
      check(sample_edge - update_edge <= 5, $sformatf("%s: MBIST_STATUS sampled at %s", what, from_update(sample_edge, update_edge)));
      check_value(items[0].rdata, 32'h2_0000, $sformatf("%s: MBIST_STATUS at %s", what, from_update(sample_edge, update_edge)));
      wait_mbist(4000, '0, what);
      expect_irq_status(32'(1) << IRQ_MBIST_ENDED, {what, ": after the run"});
      clear_irq('h3F);
      check_mbist_over_tap(what);
    end
    tap.half_period = 25.0;
  endtask

  // hresetn alone mid-program
  task automatic test_reset_hclk();
    program_config_t config_value = make_config('h48, 'h06, 20, 'h7, 'h0C, 5, 5, 5);
    transfer_t items[$];

    progress("reset_hclk: program all planes with non-default parameters");
    // Leave three level 3 cells that never pass, so the result depends on the copied limit of 5
    for (int plane = 0; plane < PLANES; plane++) begin
      cells[plane].fill(3, 6, even_levels);
      cells[plane].add_dead(3, 3);
    end
    start_program(4'hF, config_value);
    ahb.write(REG_IRQ_ENABLE, 'h3F);
    ahb.write(REG_COMMAND, 'h1);
    wait_cycles(8);
    expect_irq_status(32'h1 << IRQ_REFUSED, "after a refused start");
    while (models[0].pulses < 2) @(posedge clk);

    // Assert hresetn in the wait state of a read
    progress("reset_hclk: hresetn low in the wait state of a read");
    items.push_back('{write: 0, address: REG_DAC_START, size: 3'b010, wdata: '0, rdata: '0, error: 0, waits: 0, end_edge: 0});
    fork
      ahb.run(items);
      begin
        do @(posedge hclk); while (!(hsel && htrans[1] && hready));
        #(3.3);
        hresetn = 0;
      end
    join
    check(!items[0].error, "read cut by hresetn answered ERROR");
    items = {};
    ahb.write(REG_DAC_START, 'h99);
    ahb.write(REG_COMMAND, 'h100);
    wait_cycles(16);
    check(irq === 1'b0, "irq still raised during hresetn");

    // Release with a transfer
    @(posedge hclk);
    hresetn <= 1;
    items.push_back('{write: 1, address: REG_IRQ_ENABLE, size: 3'b010, wdata: 'hF, rdata: '0, error: 0, waits: 0, end_edge: 0});
    items.push_back('{write: 1, address: REG_DAC_STEP, size: 3'b010, wdata: 'h05, rdata: '0, error: 0, waits: 0, end_edge: 0});
    ahb.run(items, 1, 1);
    foreach (items[index]) check(!items[index].error, "write right after hresetn answered ERROR");
    items = {};
    items.push_back('{write: 0, address: REG_DAC_START, size: 3'b010, wdata: '0, rdata: '0, error: 0, waits: 0, end_edge: 0});
    items.push_back('{write: 0, address: REG_FAIL_LIMIT1, size: 3'b010, wdata: '0, rdata: '0, error: 0, waits: 0, end_edge: 0});
    items.push_back('{write: 0, address: REG_IRQ_STATUS, size: 3'b010, wdata: '0, rdata: '0, error: 0, waits: 0, end_edge: 0});
    ahb.run(items);
    foreach (items[index]) check(!items[index].error, "read after hresetn answered ERROR");
    ahb.read_check(REG_IRQ_ENABLE, 'hF, "IRQ_ENABLE written in the first cycle after hresetn");
    ahb.read_check(REG_DAC_STEP, 'h05, "DAC_STEP written in the second cycle after hresetn");
    check_value(items[0].rdata, 'h40, "DAC_START after hresetn");
    check_value(items[1].rdata, 0, "FAIL_LIMIT1 after hresetn");
    check_value(items[2].rdata & 32'h20, 0, "IRQ_STATUS[5] after hresetn");
    ahb.read_check(REG_MBIST_STATUS, 0, "MBIST_STATUS after a command during hresetn");

    // Finish the program
    progress("reset_hclk: program goes on");
    wait_planes(4'hF, 60000);
    report_planes(4'hF);
    expect_irq_status('hF, "after the planes ended");
    test_bcm_read_reset();
    test_first_bcm_read();
    test_shortest_hresetn();
  endtask

  // BCM_DATA reads cut by hresetn. The sweep drops hresetn from before the read's address phase to after its data
  // phase; the last offsets hold the address phase behind another slave's three wait states while hresetn falls.
  task automatic test_bcm_read_reset();
    int offsets[15] = '{0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 4, 9, 12, 16};
    int held_from = 11;
    string outcome_names[3] = '{"not taken", "cut short", "completed"};
    int outcomes[3] = '{0, 0, 0};
    int held_not_taken = 0;
    int phase_cycles = 2 * (BCM_READ_WAIT_STATES + 1);
    transfer_t items[$];

    progress("reset_hclk: full maps, then BCM_DATA reads cut by hresetn");
    for (int plane = 0; plane < PLANES; plane++) begin
      draw_map(plane, BAD_COLUMNS);
      write_map(plane);
    end

    foreach (offsets[trial]) begin
      int plane = trial % PLANES;
      int entry = 1 + (7 * trial) % (BAD_COLUMNS - 1);
      bit held = trial >= held_from;
      longint start_edge;
      longint address_edge;
      longint reset_edge;
      longint release_edge;
      longint expected_end;
      int expected_waits;
      int outcome;
      string how;

      // Move the hclk registers off their reset values and select the entry
      items = {};
      items.push_back(make_transfer(1, REG_DAC_START, 'h5A));
      items.push_back(make_transfer(1, REG_IRQ_ENABLE, 'h21));
      items.push_back(make_transfer(1, REG_FAIL_LIMIT1 + 12'h4, 'h123));
      items.push_back(make_transfer(1, REG_BCM_INDEX, (plane << 8) | entry));
      run_against_model(items, "setup before hresetn");

      // Read the entry and drop hresetn at the offset
      items = {};
      items.push_back(make_transfer(0, REG_BCM_DATA));
      if (held) ahb.other_plan = '{3};
      ahb.check_wait_states = 0;
      fork
        begin
          @(posedge hclk);
          ahb.run(items);
        end
        begin
          @(posedge hclk);
          start_edge = cycle;
          wait_edge(start_edge + offsets[trial]);
          @(negedge clk);
          hresetn = 0;
        end
        begin
          do @(posedge hclk); while (!(hsel && htrans[1] && hready));
          address_edge = cycle;
        end
        begin
          do @(posedge hclk); while (hresetn);
          reset_edge = cycle;
        end
      join
      ahb.check_wait_states = 1;

      // Judge the read by the first edge that sampled hresetn low
      if (reset_edge <= address_edge) begin
        outcome = 0;
        expected_end = address_edge + 2;
      end else if (reset_edge < address_edge + phase_cycles) begin
        outcome = 1;
        expected_end = reset_edge + 2;
      end else begin
        outcome = 2;
        expected_end = address_edge + phase_cycles;
      end
      expected_waits = int'(expected_end - address_edge) / 2 - 1;
      outcomes[outcome]++;
      if (held && outcome == 0) held_not_taken++;
      how = held ? " held by the other slave" : "";
      progress($sformatf("reset_hclk: plane %0d entry %0d read%s, hresetn seen %0d cycles after its address phase, %s",
                         plane, entry, how, reset_edge - address_edge, outcome_names[outcome]));
      check(!items[0].error, "BCM_DATA read met by hresetn answered ERROR");
      check(items[0].end_edge == expected_end, $sformatf("BCM_DATA read met by hresetn ended %0d cycles after its address phase, expected %0d",
                                                         items[0].end_edge - address_edge, expected_end - address_edge));
      check(items[0].waits == expected_waits, $sformatf("BCM_DATA read met by hresetn took %0d wait states, expected %0d",
                                                        items[0].waits, expected_waits));
      if (outcome == 2) check_value(items[0].rdata, 32'(bad_column_map[plane][entry]), "BCM_DATA read completed before hresetn");

      // A write while hresetn is low is not taken
      items = {};
      items.push_back(make_transfer(1, REG_BCM_DATA, 32'h7FFF));
      ahb.run(items);
      check(!items[0].error && items[0].waits == 0, "BCM_DATA write during hresetn did not end at once with OKAY");

      // Release on an hclk edge with a transfer in the first cycle: a BCM_DATA read, or on odd trials a write
      wait_edge(reset_edge + 8);
      @(posedge hclk);
      hresetn <= 1;
      release_edge = cycle;
      registers.hclk_reset();
      items = {};
      if (trial % 2 == 0) items.push_back(make_transfer(0, REG_BCM_DATA));
      else items.push_back(make_transfer(1, REG_BCM_DATA, 32'h4000 | 32'(trial << 6) | 32'(trial)));
      items.push_back(make_transfer(0, REG_BCM_INDEX));
      items.push_back(make_transfer(0, REG_DAC_START));
      items.push_back(make_transfer(0, REG_IRQ_ENABLE));
      items.push_back(make_transfer(0, REG_FAIL_LIMIT1 + 12'h4));
      items.push_back(make_transfer(1, REG_BCM_INDEX, (plane << 8) | entry));
      items.push_back(make_transfer(0, REG_BCM_DATA));
      items.push_back(make_transfer(0, REG_BCM_INDEX));
      items.push_back(make_transfer(1, REG_BCM_INDEX, 0));
      items.push_back(make_transfer(0, REG_BCM_DATA));
      run_against_model(items, $sformatf("first transfers after hresetn, trial %0d", trial), 1);
      check(items[0].end_edge == release_edge + 2 + 2 * (ahb_wait_states(items[0].address, items[0].write) + 1),
            $sformatf("first transfer after hresetn ended %0d cycles after the release", items[0].end_edge - release_edge));
    end

    // Every outcome met, and every entry as the bench wrote it
    foreach (outcomes[index]) check(outcomes[index] > 0, $sformatf("no BCM_DATA read was %s by hresetn", outcome_names[index]));
    check(held_not_taken > 0, "hresetn never fell while another slave held the read's address phase");
    progress("reset_hclk: read back every map entry");
    for (int plane = 0; plane < PLANES; plane++) begin
      items = {};
      items.push_back(make_transfer(1, REG_BCM_INDEX, plane << 8));
      for (int entry = 0; entry < BAD_COLUMNS; entry++) begin
        items.push_back(make_transfer(0, REG_BCM_DATA));
        items.push_back(make_transfer(1, REG_BCM_INDEX, (plane << 8) | ((entry + 1) % BAD_COLUMNS)));
      end
      run_against_model(items, $sformatf("plane %0d map after the hresetn sweep", plane));
    end
  endtask

  // Transfers in the first hclk cycles after hresetn low at five edges, with BCM_INDEX at plane 2 entry 5 before it.
  // The cleared index selects plane 0 entry 0 from the first cycle after the release, and plane 0 entry 5 holds 0.
  // Trials 0 to 3 start a BCM_DATA read 0 to 3 cycles after the release; trials 4 to 6 start with another transfer.
  task automatic test_first_bcm_read();
    logic [11:0] first_addresses[7] = '{REG_BCM_DATA, REG_BCM_DATA, REG_BCM_DATA, REG_BCM_DATA, REG_BCM_INDEX, REG_BCM_INDEX,
                                        REG_STATUS};
    bit first_writes[7] = '{0, 0, 0, 0, 0, 1, 0};
    int delays[7] = '{0, 1, 2, 3, 0, 0, 0};
    transfer_t items[$];

    progress("reset_hclk: BCM_DATA and other transfers in the first cycles after hresetn");
    items = {};
    items.push_back(make_transfer(1, REG_BCM_INDEX, 'h005));
    items.push_back(make_transfer(1, REG_BCM_DATA, 'h0000));
    items.push_back(make_transfer(1, REG_BCM_INDEX, 'h205));
    items.push_back(make_transfer(1, REG_BCM_DATA, 'h4C33));
    items.push_back(make_transfer(1, REG_BCM_INDEX, 'h000));
    items.push_back(make_transfer(1, REG_BCM_DATA, 'h4A25));
    run_against_model(items, "entries before the releases");

    foreach (delays[trial]) begin
      longint release_edge;
      transfer_t first;
      string how;

      // Select plane 2 entry 5
      items = {};
      items.push_back(make_transfer(1, REG_BCM_INDEX, 'h205));
      items.push_back(make_transfer(0, REG_BCM_DATA));
      items.push_back(make_transfer(0, REG_BCM_INDEX));
      run_against_model(items, $sformatf("plane 2 entry 5 selected before hresetn, trial %0d", trial));

      // Hold hresetn low at five edges and release it 1 ns after the fifth
      @(posedge hclk);
      @(negedge clk);
      hresetn = 0;
      repeat (5) @(posedge hclk);
      release_edge = cycle;
      hresetn <= #1 1'b1;
      registers.hclk_reset();

      // Start the first transfer in the cycle after the release plus the delay
      repeat (delays[trial]) @(posedge hclk);
      items = {};
      items.push_back(make_transfer(first_writes[trial], first_addresses[trial], 'h205));
      items.push_back(make_transfer(0, REG_BCM_DATA));
      items.push_back(make_transfer(0, REG_BCM_INDEX));
      run_against_model(items, $sformatf("transfers from %0d cycles after hresetn, trial %0d", delays[trial], trial), 1);
      first = items[0];
      if (first.write) how = "write";
      else how = $sformatf("read, 0x%08h,", first.rdata);
      progress($sformatf("reset_hclk: 0x%03h %s address phase %0d hclk cycles after the release, then BCM_DATA 0x%08h", first.address, how,
                         delays[trial], items[1].rdata));
      check(hresetn_low_edges == 5, $sformatf("hresetn was low at %0d rising hclk edges, planned 5", hresetn_low_edges));
      check(first.end_edge == release_edge + 2 * delays[trial] + 2 + 2 * (ahb_wait_states(first.address, first.write) + 1),
            $sformatf("transfer %0d cycles after hresetn ended %0d cycles after the release", delays[trial], first.end_edge - release_edge));
    end
  endtask

  // hresetn low at exactly four rising hclk edges, the shortest low that the interface allows. It falls a quarter of an
  // hclk cycle after an edge in trial 0 and three quarters in trial 1.
  task automatic test_shortest_hresetn();
    program_config_t config_value = make_config('h40, 'h04, 16, 'h0, 'h10, 0, 0, 0);
    logic [11:0] parameters[8] = '{REG_DAC_START, REG_DAC_STEP, REG_LOOP_LIMIT, REG_LEVEL_MASK, REG_PULSE_WIDTH,
                                   REG_FAIL_LIMIT1, REG_FAIL_LIMIT1 + 12'h4, REG_FAIL_LIMIT1 + 12'h8};
    int defaults[8] = '{config_value.dac_start, config_value.dac_step, config_value.loop_limit, config_value.level_mask,
                        config_value.pulse_width, config_value.fail_limit[0], config_value.fail_limit[1], config_value.fail_limit[2]};
    int changed[8] = '{'h77, 'h0B, 'h2C, 'h5, 'h21, 'h111, 'h222, 'h333};
    logic [11:0] cleared[11] = '{REG_IRQ_STATUS, REG_IRQ_ENABLE, REG_DAC_START, REG_DAC_STEP, REG_LOOP_LIMIT, REG_LEVEL_MASK,
                                 REG_PULSE_WIDTH, REG_FAIL_LIMIT1, REG_FAIL_LIMIT1 + 12'h4, REG_FAIL_LIMIT1 + 12'h8, REG_BCM_INDEX};
    string names[11] = '{"IRQ_STATUS", "IRQ_ENABLE", "DAC_START", "DAC_STEP", "LOOP_LIMIT", "LEVEL_MASK", "PULSE_WIDTH",
                         "FAIL_LIMIT1", "FAIL_LIMIT2", "FAIL_LIMIT3", "BCM_INDEX (plane and entry field)"};
    transfer_t items[$];

    for (int trial = 0; trial < 2; trial++) begin
      longint release_edge;
      transfer_t first;

      // End a program on plane 0, so that IRQ_STATUS holds an event
      progress($sformatf("reset_hclk: hresetn low at four hclk edges, trial %0d", trial));
      items = {};
      foreach (parameters[index]) items.push_back(make_transfer(1, parameters[index], 32'(defaults[index])));
      run_against_model(items, "parameters before the four-edge hresetn");
      issue_program(4'b0001, config_value);
      wait_planes(4'b0001, 4000);
      registers.raise_events('h1);

      // Move every writable hclk register off its reset value
      items = {};
      foreach (parameters[index]) items.push_back(make_transfer(1, parameters[index], 32'(changed[index])));
      items.push_back(make_transfer(1, REG_IRQ_ENABLE, 'h3F));
      items.push_back(make_transfer(1, REG_BCM_INDEX, (3 << 8) | (17 + trial)));
      items.push_back(make_transfer(0, REG_IRQ_STATUS));
      items.push_back(make_transfer(0, REG_DAC_START));
      items.push_back(make_transfer(0, REG_BCM_INDEX));
      run_against_model(items, "registers before the four-edge hresetn");

      // Drop hresetn between two edges
      @(posedge hclk);
      if (trial == 1) @(negedge clk);
      @(negedge clk);
      hresetn = 0;

      // Release 1 ns after the fourth edge, as a fabric flip-flop would, so that the edge samples hresetn low
      repeat (4) @(posedge hclk);
      release_edge = cycle;
      hresetn <= #1 1'b1;
      registers.hclk_reset();

      // Start a transfer in the first cycle after the release: a write in trial 0, a read in trial 1
      items = {};
      if (trial == 0) items.push_back(make_transfer(1, REG_IRQ_ENABLE, 'h10));
      else items.push_back(make_transfer(0, REG_DAC_START));
      items.push_back(make_transfer(0, REG_ID));
      items.push_back(make_transfer(0, REG_RESET_STATUS));
      foreach (cleared[index]) items.push_back(make_transfer(0, cleared[index]));
      items.push_back(make_transfer(0, REG_BCM_DATA));
      run_against_model(items, $sformatf("transfers after hresetn low at four edges, trial %0d", trial), 1);
      progress($sformatf("reset_hclk: hresetn was low at %0d hclk edges, the first transfer ended %0d cycles after the release",
                         hresetn_low_edges, items[0].end_edge - release_edge));
      check(hresetn_low_edges == 4, $sformatf("hresetn was low at %0d rising hclk edges, planned 4", hresetn_low_edges));

      // Every cleared register at its reset value, the entry field at 0 and the first transfer taken
      first = items[0];
      check(first.end_edge == release_edge + 2 + 2 * (ahb_wait_states(first.address, first.write) + 1),
            $sformatf("first transfer after the four-edge hresetn ended %0d cycles after the release", first.end_edge - release_edge));
      foreach (cleared[index]) begin
        logic [31:0] expected = register_info(cleared[index]).reset_value;
        if (first.write && cleared[index] == first.address) expected = first.wdata;
        check_value(items[3 + index].rdata, expected, {names[index], " after hresetn low at four edges"});
      end
      check(irq === 1'b0, "irq still raised after hresetn low at four edges");
    end
  endtask

  // TAP reset run
  task automatic test_reset_tck();
    program_config_t config_value = make_config('h40, 'h0A, 16, 'h7, 'h08, 1, 1, 1);
    logic [63:0] value;
    logic [31:0] status;
    longint start_edge;

    progress("reset_tck: program all planes");
    for (int plane = 0; plane < PLANES; plane++) cells[plane].fill(4, 7, even_levels);
    start_program(4'hF, config_value);

    // Reset the TAP mid-shift
    fork
      begin
        tap.instruction(IR_BYPASS);
        tap.shift_bits(5);
        check(tdo_en === 1'b1, "tdo_en low in Shift-DR");
        #(7.3);
        progress("reset_tck: trst_n low in Shift-DR");
        trst_n = 0;
        tap.hold_tms(1);
        #(120);
        @(posedge tck);
        #(5);
        trst_n = 1;
        tap.move(1);
        tap.move(0);
        tap.shift_dr(32, '0, value);
        check_value(value[31:0], IDCODE, "IDCODE in the first shift after trst_n");
      end
      begin
        repeat (60) ahb.read(REG_STATUS, status);
      end
    join
    wait_planes(4'hF, 60000);
    report_planes(4'hF);

    // MBIST through trst_n
    progress("reset_tck: MBIST from the TAP through trst_n");
    tap.start_mbist();
    start_edge = cycle;
    mbist_running = 1;
    wait_cycles(300);
    tap.hold_tms(1);
    #(2.9);
    trst_n = 0;
    #(100);
    trst_n = 1;
    wait_mbist(4000, '0, "MBIST through trst_n");
    check(cycle - start_edge < MBIST_CYCLES_MAX + 200, "MBIST took too long through trst_n");
    tap.move(0);
    check_mbist_over_tap("after trst_n");
  endtask
