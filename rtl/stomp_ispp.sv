// Stomp-ISPP top level
module stomp_ispp (
  // clocks and resets
  input  logic        clk,
  input  logic        hclk,
  input  logic        tck,
  input  logic        rst_n,
  input  logic        hresetn,
  input  logic        trst_n,

  // page buffer, plane 0
  input  logic [63:0] pb0_sense_data,
  input  logic        pb0_sense_valid,
  input  logic [63:0] pb0_cache_data,
  input  logic        pb0_cache_valid,
  output logic        pb0_cache_ready,
  output logic [63:0] pb0_mask_data,
  output logic        pb0_mask_valid,
  output logic        pb0_sense_req,
  output logic [1:0]  pb0_sense_level,
  output logic        pb0_pulse,

  // page buffer, plane 1
  input  logic [63:0] pb1_sense_data,
  input  logic        pb1_sense_valid,
  input  logic [63:0] pb1_cache_data,
  input  logic        pb1_cache_valid,
  output logic        pb1_cache_ready,
  output logic [63:0] pb1_mask_data,
  output logic        pb1_mask_valid,
  output logic        pb1_sense_req,
  output logic [1:0]  pb1_sense_level,
  output logic        pb1_pulse,

  // page buffer, plane 2
  input  logic [63:0] pb2_sense_data,
  input  logic        pb2_sense_valid,
  input  logic [63:0] pb2_cache_data,
  input  logic        pb2_cache_valid,
  output logic        pb2_cache_ready,
  output logic [63:0] pb2_mask_data,
  output logic        pb2_mask_valid,
  output logic        pb2_sense_req,
  output logic [1:0]  pb2_sense_level,
  output logic        pb2_pulse,

  // page buffer, plane 3
  input  logic [63:0] pb3_sense_data,
  input  logic        pb3_sense_valid,
  input  logic [63:0] pb3_cache_data,
  input  logic        pb3_cache_valid,
  output logic        pb3_cache_ready,
  output logic [63:0] pb3_mask_data,
  output logic        pb3_mask_valid,
  output logic        pb3_sense_req,
  output logic [1:0]  pb3_sense_level,
  output logic        pb3_pulse,

  // pumps
  input  logic [1:0]  pump_ready,
  output logic [1:0]  pump_req,
  output logic [3:0]  pump_sel,
  output logic [15:0] pump_dac,

  // AHB-Lite
  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [2:0]  hburst,
  input  logic [3:0]  hprot,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic [31:0] hrdata,
  output logic        hreadyout,
  output logic        hresp,
  output logic        irq,

  // TAP
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,
  output logic        tdo_en,

  // test
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // Bad-column map size
  // This must equal the default BAD_COLUMNS of ispp_plane. The register file
  // wraps the entry field at this count, while the planes keep their default
  // so that all four match the one hardened view.
  localparam int BAD_COLUMNS = 36;

  // resets
  logic                  clk_rst_n;
  logic                  clk_open;
  logic                  clk_in_reset;
  logic                  hclk_rst_n;
  logic                  hclk_open;
  logic                  hclk_clear_next;

  // register file to bridge
  logic                  command_flag;
  logic [3:0]            command_program;
  logic                  command_mbist;
  logic [7:0]            dac_start;
  logic [7:0]            dac_step;
  logic [7:0]            loop_limit;
  logic [2:0]            level_mask;
  logic [7:0]            pulse_width;
  logic [2:0][14:0]      fail_limit;
  logic [6:0]            bcm_entry;
  logic                  bcm_write_flag;
  logic [1:0]            bcm_write_plane;
  logic [6:0]            bcm_write_index;
  logic [14:0]           bcm_write_data;
  logic [5:0]            event_held;

  // bridge to clk units and planes
  logic [3:0]            start_program;
  logic                  start_mbist;
  logic [7:0]            op_dac_start;
  logic [7:0]            op_dac_step;
  logic [7:0]            op_loop_limit;
  logic [2:0]            op_level_mask;
  logic [7:0]            op_pulse_width;
  logic [2:0][14:0]      op_fail_limit;
  logic [3:0]            cfg_bcm_write;
  logic [6:0]            cfg_bcm_index;
  logic [14:0]           cfg_bcm_wdata;

  // start control
  logic                  tap_request;
  logic                  tap_acknowledge;
  logic [3:0]            op_start;
  logic                  mbist_start;
  logic                  refused;
  logic [3:0]            plane_busy;
  logic [3:0]            plane_busy_status;
  logic                  mbist_starting;

  // plane outputs
  logic [3:0][14:0]      cfg_bcm_rdata;
  logic [3:0]            op_busy;
  logic [3:0]            op_done;
  logic [3:0]            op_pass;
  logic [3:0][7:0]       op_pulse_count;
  logic [3:0][2:0]       op_active_mask;
  logic [3:0]            op_count_valid;
  logic [3:0][14:0]      op_fail_count;
  logic [3:0][1:0]       op_count_level;
  logic [3:0]            op_count_last;
  logic [3:0]            op_count_others_failed;
  logic [3:0]            op_count_limit;
  logic [3:0]            plane_pump_request;
  logic [3:0]            plane_pump_release;
  logic [3:0][7:0]       plane_pump_dac;
  logic [3:0][3:0]       plane_bist_fail;

  // pass decision and pumps
  logic [3:0]            decision_valid;
  logic [3:0]            decision_pass;
  logic [3:0]            loop_request;
  logic [3:0][2:0][14:0] level_fail_count;
  logic [3:0]            result_pass;
  logic [3:0]            plane_pump_grant;
  logic [3:0]            plane_pump_ready;

  // MBIST
  logic                  bist_en;
  logic                  bist_men;
  logic                  bist_wen;
  logic                  bist_ren;
  logic [7:0]            bist_addr;
  logic                  bist_data;
  logic                  bist_check;
  logic                  bist_clear;
  logic                  mbist_running;
  logic                  mbist_done;
  logic                  mbist_finished;
  logic [15:0]           mbist_fail;
  logic [15:0]           mbist_result_fail;
  logic                  mbist_busy_status;
  logic                  mbist_done_status;
  logic [15:0]           mbist_fail_status;

  // scan chains through the planes
  logic [4:0][7:0]       scan_link;

  // Unused AHB-Lite inputs
  // No register uses hburst, hprot, the SEQ/NONSEQ distinction or hwdata
  // above bit 14, so these inputs are left unconnected on purpose.
  /* verilator lint_off UNUSEDSIGNAL */
  logic ahb_unused;
  assign ahb_unused = ^{hburst, hprot, htrans[0], hwdata[31:15]};
  /* verilator lint_on UNUSEDSIGNAL */

  ispp_reset_sync u_reset_sync (
    .clk             (clk),
    .hclk            (hclk),
    .rst_n           (rst_n),
    .hresetn         (hresetn),
    .test_mode       (test_mode),
    .clk_rst_n       (clk_rst_n),
    .clk_open        (clk_open),
    .clk_in_reset    (clk_in_reset),
    .hclk_rst_n      (hclk_rst_n),
    .hclk_open       (hclk_open),
    .hclk_clear_next (hclk_clear_next)
  );

  ispp_ahb_regs #(
    .BAD_COLUMNS (BAD_COLUMNS)
  ) u_ahb_regs (
    .hclk              (hclk),
    .rst_n             (hclk_rst_n),
    .hresetn           (hresetn),
    .hsel              (hsel),
    .haddr             (haddr),
    .htrans_active     (htrans[1]),
    .hwrite            (hwrite),
    .hsize             (hsize),
    .hwdata            (hwdata[14:0]),
    .hready            (hready),
    .hrdata            (hrdata),
    .hreadyout         (hreadyout),
    .hresp             (hresp),
    .irq               (irq),
    .clk_open          (clk_open),
    .clk_in_reset      (clk_in_reset),
    .event_held        (event_held),
    .plane_busy        (plane_busy_status),
    .plane_pass        (result_pass),
    .mbist_busy        (mbist_busy_status),
    .mbist_done        (mbist_done_status),
    .mbist_fail        (mbist_fail_status),
    .plane_pulse_count (op_pulse_count),
    .plane_dac         (plane_pump_dac),
    .plane_active_mask (op_active_mask),
    .level_fail_count  (level_fail_count),
    .bcm_rdata         (cfg_bcm_rdata),
    .command_flag      (command_flag),
    .command_program   (command_program),
    .command_mbist     (command_mbist),
    .dac_start         (dac_start),
    .dac_step          (dac_step),
    .loop_limit        (loop_limit),
    .level_mask        (level_mask),
    .pulse_width       (pulse_width),
    .fail_limit        (fail_limit),
    .bcm_entry         (bcm_entry),
    .bcm_write_flag    (bcm_write_flag),
    .bcm_write_plane   (bcm_write_plane),
    .bcm_write_index   (bcm_write_index),
    .bcm_write_data    (bcm_write_data)
  );

  ispp_clk_bridge u_clk_bridge (
    .clk             (clk),
    .hclk            (hclk),
    .rst_n           (clk_rst_n),
    .scan_en         (scan_en),
    .clk_open        (clk_open),
    .hclk_open       (hclk_open),
    .hclk_clear_next (hclk_clear_next),
    .command_flag    (command_flag),
    .command_program (command_program),
    .command_mbist   (command_mbist),
    .dac_start       (dac_start),
    .dac_step        (dac_step),
    .loop_limit      (loop_limit),
    .level_mask      (level_mask),
    .pulse_width     (pulse_width),
    .fail_limit      (fail_limit),
    .bcm_write_flag  (bcm_write_flag),
    .bcm_write_plane (bcm_write_plane),
    .bcm_write_index (bcm_write_index),
    .bcm_write_data  (bcm_write_data),
    .bcm_index       (bcm_entry),
    .start_program   (start_program),
    .start_mbist     (start_mbist),
    .op_dac_start    (op_dac_start),
    .op_dac_step     (op_dac_step),
    .op_loop_limit   (op_loop_limit),
    .op_level_mask   (op_level_mask),
    .op_pulse_width  (op_pulse_width),
    .op_fail_limit   (op_fail_limit),
    .cfg_bcm_write   (cfg_bcm_write),
    .cfg_bcm_index   (cfg_bcm_index),
    .cfg_bcm_wdata   (cfg_bcm_wdata),
    .event_pulse     ({refused, mbist_finished, op_done}),
    .event_held      (event_held)
  );

  ispp_start_ctrl u_start_ctrl (
    .clk               (clk),
    .rst_n             (clk_rst_n),
    .start_program     (start_program),
    .start_mbist       (start_mbist),
    .tap_request       (tap_request),
    .tap_acknowledge   (tap_acknowledge),
    .op_busy           (op_busy),
    .mbist_running     (mbist_running),
    .op_start          (op_start),
    .mbist_start       (mbist_start),
    .refused           (refused),
    .plane_busy        (plane_busy),
    .plane_busy_status (plane_busy_status),
    .mbist_starting    (mbist_starting)
  );

  ispp_pass_decision u_pass_decision (
    .clk                 (clk),
    .rst_n               (clk_rst_n),
    .scan_en             (scan_en),
    .op_start            (op_start),
    .fail_limit          (op_fail_limit),
    .count_valid         (op_count_valid),
    .fail_count          (op_fail_count),
    .count_level         (op_count_level),
    .count_last          (op_count_last),
    .count_others_failed (op_count_others_failed),
    .count_limit         (op_count_limit),
    .op_done             (op_done),
    .op_pass             (op_pass),
    .decision_valid      (decision_valid),
    .decision_pass       (decision_pass),
    .loop_request        (loop_request),
    .level_fail_count    (level_fail_count),
    .result_pass         (result_pass)
  );

  ispp_pump_arbiter u_pump_arbiter (
    .clk           (clk),
    .rst_n         (clk_rst_n),
    .test_mode     (test_mode),
    .plane_request (plane_pump_request),
    .loop_request  (loop_request),
    .plane_release (plane_pump_release),
    .plane_busy    (op_busy),
    .plane_dac     (plane_pump_dac),
    .plane_grant   (plane_pump_grant),
    .plane_ready   (plane_pump_ready),
    .pump_ready    (pump_ready),
    .pump_req      (pump_req),
    .pump_sel      (pump_sel),
    .pump_dac      (pump_dac)
  );

  ispp_mbist_seq u_mbist_seq (
    .clk         (clk),
    .rst_n       (clk_rst_n),
    .start       (mbist_start),
    .bist_en     (bist_en),
    .bist_men    (bist_men),
    .bist_wen    (bist_wen),
    .bist_ren    (bist_ren),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_check  (bist_check),
    .bist_clear  (bist_clear),
    .bist_fail   (plane_bist_fail),
    .busy        (mbist_running),
    .done        (mbist_done),
    .finished    (mbist_finished),
    .fail        (mbist_fail),
    .result_fail (mbist_result_fail)
  );

  // Show an accepted MBIST start at once, with the old result hidden
  assign mbist_busy_status = mbist_starting | mbist_running;
  assign mbist_done_status = mbist_done & ~mbist_starting;
  assign mbist_fail_status = mbist_starting ? 16'd0 : mbist_fail;

  ispp_tap u_tap (
    .clk               (clk),
    .tck               (tck),
    .trst_n            (trst_n),
    .tms               (tms),
    .tdi               (tdi),
    .tdo               (tdo),
    .tdo_en            (tdo_en),
    .plane_busy        (plane_busy),
    .plane_pass        (result_pass),
    .mbist_busy        (mbist_running),
    .mbist_done        (mbist_done),
    .clk_in_reset      (clk_in_reset),
    .mbist_fail        (mbist_result_fail),
    .mbist_request     (tap_request),
    .mbist_acknowledge (tap_acknowledge)
  );

  // Chain the scan ports through the planes
  assign scan_link[0] = scan_in;
  assign scan_out     = scan_link[4];

  ispp_plane u_plane0 (
    .clk                    (clk),
    .rst_n                  (clk_rst_n),
    .test_mode              (test_mode),
    .scan_en                (scan_en),
    .scan_in                (scan_link[0]),
    .scan_out               (scan_link[1]),
    .pb_sense_data          (pb0_sense_data),
    .pb_sense_valid         (pb0_sense_valid),
    .pb_cache_data          (pb0_cache_data),
    .pb_cache_valid         (pb0_cache_valid),
    .pb_cache_ready         (pb0_cache_ready),
    .pb_mask_data           (pb0_mask_data),
    .pb_mask_valid          (pb0_mask_valid),
    .pb_sense_req           (pb0_sense_req),
    .pb_sense_level         (pb0_sense_level),
    .pb_pulse               (pb0_pulse),
    .cfg_bcm_write          (cfg_bcm_write[0]),
    .cfg_bcm_index          (cfg_bcm_index),
    .cfg_bcm_wdata          (cfg_bcm_wdata),
    .cfg_bcm_rdata          (cfg_bcm_rdata[0]),
    .op_start               (op_start[0]),
    .op_dac_start           (op_dac_start),
    .op_dac_step            (op_dac_step),
    .op_loop_limit          (op_loop_limit),
    .op_level_mask          (op_level_mask),
    .op_pulse_width         (op_pulse_width),
    .op_busy                (op_busy[0]),
    .op_done                (op_done[0]),
    .op_pass                (op_pass[0]),
    .op_pulse_count         (op_pulse_count[0]),
    .op_active_mask         (op_active_mask[0]),
    .op_count_valid         (op_count_valid[0]),
    .op_fail_count          (op_fail_count[0]),
    .op_count_level         (op_count_level[0]),
    .op_count_last          (op_count_last[0]),
    .op_count_others_failed (op_count_others_failed[0]),
    .op_count_limit         (op_count_limit[0]),
    .op_decision_valid      (decision_valid[0]),
    .op_decision_pass       (decision_pass[0]),
    .pump_request           (plane_pump_request[0]),
    .pump_grant             (plane_pump_grant[0]),
    .pump_ready             (plane_pump_ready[0]),
    .pump_release           (plane_pump_release[0]),
    .pump_dac               (plane_pump_dac[0]),
    .bist_en                (bist_en),
    .bist_men               (bist_men),
    .bist_wen               (bist_wen),
    .bist_ren               (bist_ren),
    .bist_addr              (bist_addr),
    .bist_data              (bist_data),
    .bist_check             (bist_check),
    .bist_clear             (bist_clear),
    .bist_fail              (plane_bist_fail[0])
  );

  ispp_plane u_plane1 (
    .clk                    (clk),
    .rst_n                  (clk_rst_n),
    .test_mode              (test_mode),
    .scan_en                (scan_en),
    .scan_in                (scan_link[1]),
    .scan_out               (scan_link[2]),
    .pb_sense_data          (pb1_sense_data),
    .pb_sense_valid         (pb1_sense_valid),
    .pb_cache_data          (pb1_cache_data),
    .pb_cache_valid         (pb1_cache_valid),
    .pb_cache_ready         (pb1_cache_ready),
    .pb_mask_data           (pb1_mask_data),
    .pb_mask_valid          (pb1_mask_valid),
    .pb_sense_req           (pb1_sense_req),
    .pb_sense_level         (pb1_sense_level),
    .pb_pulse               (pb1_pulse),
    .cfg_bcm_write          (cfg_bcm_write[1]),
    .cfg_bcm_index          (cfg_bcm_index),
    .cfg_bcm_wdata          (cfg_bcm_wdata),
    .cfg_bcm_rdata          (cfg_bcm_rdata[1]),
    .op_start               (op_start[1]),
    .op_dac_start           (op_dac_start),
    .op_dac_step            (op_dac_step),
    .op_loop_limit          (op_loop_limit),
    .op_level_mask          (op_level_mask),
    .op_pulse_width         (op_pulse_width),
    .op_busy                (op_busy[1]),
    .op_done                (op_done[1]),
    .op_pass                (op_pass[1]),
    .op_pulse_count         (op_pulse_count[1]),
    .op_active_mask         (op_active_mask[1]),
    .op_count_valid         (op_count_valid[1]),
    .op_fail_count          (op_fail_count[1]),
    .op_count_level         (op_count_level[1]),
    .op_count_last          (op_count_last[1]),
    .op_count_others_failed (op_count_others_failed[1]),
    .op_count_limit         (op_count_limit[1]),
    .op_decision_valid      (decision_valid[1]),
    .op_decision_pass       (decision_pass[1]),
    .pump_request           (plane_pump_request[1]),
    .pump_grant             (plane_pump_grant[1]),
    .pump_ready             (plane_pump_ready[1]),
    .pump_release           (plane_pump_release[1]),
    .pump_dac               (plane_pump_dac[1]),
    .bist_en                (bist_en),
    .bist_men               (bist_men),
    .bist_wen               (bist_wen),
    .bist_ren               (bist_ren),
    .bist_addr              (bist_addr),
    .bist_data              (bist_data),
    .bist_check             (bist_check),
    .bist_clear             (bist_clear),
    .bist_fail              (plane_bist_fail[1])
  );

  ispp_plane u_plane2 (
    .clk                    (clk),
    .rst_n                  (clk_rst_n),
    .test_mode              (test_mode),
    .scan_en                (scan_en),
    .scan_in                (scan_link[2]),
    .scan_out               (scan_link[3]),
    .pb_sense_data          (pb2_sense_data),
    .pb_sense_valid         (pb2_sense_valid),
    .pb_cache_data          (pb2_cache_data),
    .pb_cache_valid         (pb2_cache_valid),
    .pb_cache_ready         (pb2_cache_ready),
    .pb_mask_data           (pb2_mask_data),
    .pb_mask_valid          (pb2_mask_valid),
    .pb_sense_req           (pb2_sense_req),
    .pb_sense_level         (pb2_sense_level),
    .pb_pulse               (pb2_pulse),
    .cfg_bcm_write          (cfg_bcm_write[2]),
    .cfg_bcm_index          (cfg_bcm_index),
    .cfg_bcm_wdata          (cfg_bcm_wdata),
    .cfg_bcm_rdata          (cfg_bcm_rdata[2]),
    .op_start               (op_start[2]),
    .op_dac_start           (op_dac_start),
    .op_dac_step            (op_dac_step),
    .op_loop_limit          (op_loop_limit),
    .op_level_mask          (op_level_mask),
    .op_pulse_width         (op_pulse_width),
    .op_busy                (op_busy[2]),
    .op_done                (op_done[2]),
    .op_pass                (op_pass[2]),
    .op_pulse_count         (op_pulse_count[2]),
    .op_active_mask         (op_active_mask[2]),
    .op_count_valid         (op_count_valid[2]),
    .op_fail_count          (op_fail_count[2]),
    .op_count_level         (op_count_level[2]),
    .op_count_last          (op_count_last[2]),
    .op_count_others_failed (op_count_others_failed[2]),
    .op_count_limit         (op_count_limit[2]),
    .op_decision_valid      (decision_valid[2]),
    .op_decision_pass       (decision_pass[2]),
    .pump_request           (plane_pump_request[2]),
    .pump_grant             (plane_pump_grant[2]),
    .pump_ready             (plane_pump_ready[2]),
    .pump_release           (plane_pump_release[2]),
    .pump_dac               (plane_pump_dac[2]),
    .bist_en                (bist_en),
    .bist_men               (bist_men),
    .bist_wen               (bist_wen),
    .bist_ren               (bist_ren),
    .bist_addr              (bist_addr),
    .bist_data              (bist_data),
    .bist_check             (bist_check),
    .bist_clear             (bist_clear),
    .bist_fail              (plane_bist_fail[2])
  );

  ispp_plane u_plane3 (
    .clk                    (clk),
    .rst_n                  (clk_rst_n),
    .test_mode              (test_mode),
    .scan_en                (scan_en),
    .scan_in                (scan_link[3]),
    .scan_out               (scan_link[4]),
    .pb_sense_data          (pb3_sense_data),
    .pb_sense_valid         (pb3_sense_valid),
    .pb_cache_data          (pb3_cache_data),
    .pb_cache_valid         (pb3_cache_valid),
    .pb_cache_ready         (pb3_cache_ready),
    .pb_mask_data           (pb3_mask_data),
    .pb_mask_valid          (pb3_mask_valid),
    .pb_sense_req           (pb3_sense_req),
    .pb_sense_level         (pb3_sense_level),
    .pb_pulse               (pb3_pulse),
    .cfg_bcm_write          (cfg_bcm_write[3]),
    .cfg_bcm_index          (cfg_bcm_index),
    .cfg_bcm_wdata          (cfg_bcm_wdata),
    .cfg_bcm_rdata          (cfg_bcm_rdata[3]),
    .op_start               (op_start[3]),
    .op_dac_start           (op_dac_start),
    .op_dac_step            (op_dac_step),
    .op_loop_limit          (op_loop_limit),
    .op_level_mask          (op_level_mask),
    .op_pulse_width         (op_pulse_width),
    .op_busy                (op_busy[3]),
    .op_done                (op_done[3]),
    .op_pass                (op_pass[3]),
    .op_pulse_count         (op_pulse_count[3]),
    .op_active_mask         (op_active_mask[3]),
    .op_count_valid         (op_count_valid[3]),
    .op_fail_count          (op_fail_count[3]),
    .op_count_level         (op_count_level[3]),
    .op_count_last          (op_count_last[3]),
    .op_count_others_failed (op_count_others_failed[3]),
    .op_count_limit         (op_count_limit[3]),
    .op_decision_valid      (decision_valid[3]),
    .op_decision_pass       (decision_pass[3]),
    .pump_request           (plane_pump_request[3]),
    .pump_grant             (plane_pump_grant[3]),
    .pump_ready             (plane_pump_ready[3]),
    .pump_release           (plane_pump_release[3]),
    .pump_dac               (plane_pump_dac[3]),
    .bist_en                (bist_en),
    .bist_men               (bist_men),
    .bist_wen               (bist_wen),
    .bist_ren               (bist_ren),
    .bist_addr              (bist_addr),
    .bist_data              (bist_data),
    .bist_check             (bist_check),
    .bist_clear             (bist_clear),
    .bist_fail              (plane_bist_fail[3])
  );

endmodule
