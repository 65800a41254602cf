module mps_partition #(
  parameter int NUM_BANKS = mps_config_pkg::NUM_BANKS
) (
  input  logic        core_clk,
  input  logic        core_rst_n,

  input  logic        rec0_valid,
  input  logic [47:0] rec0_pc,
  input  logic [47:0] rec0_addr,
  input  logic [2:0]  rec0_level,
  input  logic [11:0] rec0_latency,
  input  logic        rec0_hart,
  input  logic        rec1_valid,
  input  logic [47:0] rec1_pc,
  input  logic [47:0] rec1_addr,
  input  logic [2:0]  rec1_level,
  input  logic [11:0] rec1_latency,
  input  logic        rec1_hart,

  output logic        evt_valid,
  input  logic        evt_ready,
  output logic        evt_table,
  output logic [47:0] evt_pc,
  output logic [35:0] evt_page,
  output logic [9:0]  evt_count,
  output logic [47:0] evt_detail,
  output logic [4:0]  evt_wait,

  input  logic        cfg_valid,
  input  logic        cfg_write,
  input  logic [9:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_resp_valid,
  output logic [31:0] cfg_rdata,

  input  logic        scan_en,
  // scan_in is read once the chains are stitched; the synchronous reset needs no test_mode bypass
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out,

  input  logic        mbist_start,
  output logic        mbist_done,
  output logic        mbist_fail
);

  localparam int BANK_BITS = $clog2(NUM_BANKS);

  logic rst_n;

  logic       bist_active;
  logic       bist_read;
  logic       bist_write;
  logic [7:0] bist_address;
  logic       bist_pattern;
  logic       bist_clear;
  logic       bist_finished;
  logic [NUM_BANKS-1:0] hist_bist_fail;
  logic [NUM_BANKS-1:0] lat_bist_fail;
  logic       reservoir_bist_fail;

  logic       init_busy;
  logic [7:0] init_address;
  logic       blocked;
  logic       flush;

  logic        enable;
  logic [1:0]  freeze;
  logic [1:0]  mute;
  logic [7:0]  level_mask;
  logic [11:0] min_latency;
  logic [9:0]  hist_threshold;
  logic [9:0]  lat_threshold;
  logic        seed_write;
  logic [31:0] seed_value;

  logic [1:0]                accepted;
  logic [1:0]                qualify;
  logic [1:0]                hart;
  logic [1:0][47:0]          pc;
  logic [1:0][47:0]          addr;
  logic [1:0][2:0]           level;
  logic [1:0][11:0]          latency;
  logic [1:0][3:0]           level_slot;
  logic [1:0][5:0]           bucket;
  logic [1:0][BANK_BITS-1:0] hist_bank;
  logic [1:0][BANK_BITS-1:0] lat_bank;
  logic                      same_hist_key;
  logic                      same_lat_key;

  logic [1:0]           admitted;
  logic                 dropped;
  logic [NUM_BANKS-1:0] hist_full;
  logic [NUM_BANKS-1:0] lat_full;
  logic [NUM_BANKS-1:0] hist_arrive0;
  logic [NUM_BANKS-1:0] hist_arrive1;
  logic [NUM_BANKS-1:0] lat_arrive0;
  logic [NUM_BANKS-1:0] lat_arrive1;
  logic [105:0]         hist_op0;
  logic [105:0]         hist_op1;
  logic [60:0]          lat_op0;
  logic [60:0]          lat_op1;

  logic [NUM_BANKS-1:0]       hist_event_valid;
  logic [NUM_BANKS-1:0][47:0] hist_event_pc;
  logic [NUM_BANKS-1:0][35:0] hist_event_page;
  logic [NUM_BANKS-1:0][9:0]  hist_event_count;
  logic [NUM_BANKS-1:0][19:0] hist_event_sum;
  logic [NUM_BANKS-1:0][4:0]  hist_event_waited;
  logic [NUM_BANKS-1:0]       hist_event_grant;
  logic [NUM_BANKS-1:0]       hist_event_dropped;
  logic [NUM_BANKS-1:0]       lat_event_valid;
  logic [NUM_BANKS-1:0][47:0] lat_event_pc;
  logic [NUM_BANKS-1:0][9:0]  lat_event_count;
  logic [NUM_BANKS-1:0][47:0] lat_event_buckets;
  logic [NUM_BANKS-1:0][4:0]  lat_event_waited;
  logic [NUM_BANKS-1:0]       lat_event_grant;
  logic [NUM_BANKS-1:0]       lat_event_dropped;
  logic                       event_sent;

  logic [1:0][1:0]  skipped;
  logic [1:0][23:0] seen;
  logic [1:0]       drained;
  logic             readout_request;
  logic [7:0]       readout_word;
  logic             readout_valid;
  logic [63:0]      readout_data;

  // reset input register
  always_ff @(posedge core_clk) begin
    rst_n <= core_rst_n;
  end

  assign scan_out = '0;

  // memory test and table initialization
  mps_mbist u_mbist (
    .clk          (core_clk),
    .rst_n        (rst_n),
    .start        (mbist_start),
    .bist_active  (bist_active),
    .bist_read    (bist_read),
    .bist_write   (bist_write),
    .bist_address (bist_address),
    .bist_pattern (bist_pattern),
    .bist_clear   (bist_clear),
    .fail_any     (|{hist_bist_fail, lat_bist_fail, reservoir_bist_fail}),
    .done         (mbist_done),
    .fail         (mbist_fail),
    .finished     (bist_finished)
  );

  mps_table_init u_table_init (
    .clk     (core_clk),
    .rst_n   (rst_n),
    .restart (bist_finished),
    .busy    (init_busy),
    .address (init_address)
  );

  assign blocked = init_busy || bist_active || bist_finished;
  assign flush = init_busy || bist_active;

  mps_ingress #(
    .NUM_BANKS (NUM_BANKS)
  ) u_ingress (
    .clk           (core_clk),
    .rst_n         (rst_n),
    .rec0_valid    (rec0_valid),
    .rec0_pc       (rec0_pc),
    .rec0_addr     (rec0_addr),
    .rec0_level    (rec0_level),
    .rec0_latency  (rec0_latency),
    .rec0_hart     (rec0_hart),
    .rec1_valid    (rec1_valid),
    .rec1_pc       (rec1_pc),
    .rec1_addr     (rec1_addr),
    .rec1_level    (rec1_level),
    .rec1_latency  (rec1_latency),
    .rec1_hart     (rec1_hart),
    .blocked       (blocked),
    .enable        (enable),
    .mute          (mute),
    .level_mask    (level_mask),
    .min_latency   (min_latency),
    .accepted      (accepted),
    .qualify       (qualify),
    .hart          (hart),
    .pc            (pc),
    .addr          (addr),
    .level         (level),
    .latency       (latency),
    .level_slot    (level_slot),
    .bucket        (bucket),
    .hist_bank     (hist_bank),
    .lat_bank      (lat_bank),
    .same_hist_key (same_hist_key),
    .same_lat_key  (same_lat_key)
  );

  mps_bank_arbiter #(
    .NUM_BANKS (NUM_BANKS)
  ) u_bank_arbiter (
    .qualify       (qualify),
    .pc            (pc),
    .page          ({addr[1][47:12], addr[0][47:12]}),
    .latency       (latency),
    .level_slot    (level_slot),
    .bucket        (bucket),
    .hist_bank     (hist_bank),
    .lat_bank      (lat_bank),
    .same_hist_key (same_hist_key),
    .same_lat_key  (same_lat_key),
    .hist_full     (hist_full),
    .lat_full      (lat_full),
    .admitted      (admitted),
    .dropped       (dropped),
    .hist_arrive0  (hist_arrive0),
    .hist_arrive1  (hist_arrive1),
    .lat_arrive0   (lat_arrive0),
    .lat_arrive1   (lat_arrive1),
    .hist_op0      (hist_op0),
    .hist_op1      (hist_op1),
    .lat_op0       (lat_op0),
    .lat_op1       (lat_op1)
  );

  for (genvar bank = 0; bank < NUM_BANKS; bank++) begin : g_bank
    mps_hist_bank u_hist_bank (
      .clk           (core_clk),
      .rst_n         (rst_n),
      .test_enable   (scan_en),
      .flush         (flush),
      .init_active   (init_busy),
      .init_index    (init_address[6:0]),
      .threshold     (hist_threshold),
      .arrive0       (hist_arrive0[bank]),
      .arrive1       (hist_arrive1[bank]),
      .op0           (hist_op0),
      .op1           (hist_op1),
      .full          (hist_full[bank]),
      .event_grant   (hist_event_grant[bank]),
      .event_valid   (hist_event_valid[bank]),
      .event_pc      (hist_event_pc[bank]),
      .event_page    (hist_event_page[bank]),
      .event_count   (hist_event_count[bank]),
      .event_sum     (hist_event_sum[bank]),
      .event_waited  (hist_event_waited[bank]),
      .event_dropped (hist_event_dropped[bank]),
      .bist_active   (bist_active),
      .bist_read     (bist_read),
      .bist_write    (bist_write),
      .bist_address  (bist_address),
      .bist_pattern  (bist_pattern),
      .bist_clear    (bist_clear),
      .bist_fail     (hist_bist_fail[bank])
    );

    mps_lat_bank u_lat_bank (
      .clk           (core_clk),
      .rst_n         (rst_n),
      .test_enable   (scan_en),
      .flush         (flush),
      .init_active   (init_busy),
      .init_index    (init_address[5:0]),
      .threshold     (lat_threshold),
      .arrive0       (lat_arrive0[bank]),
      .arrive1       (lat_arrive1[bank]),
      .op0           (lat_op0),
      .op1           (lat_op1),
      .full          (lat_full[bank]),
      .event_grant   (lat_event_grant[bank]),
      .event_valid   (lat_event_valid[bank]),
      .event_pc      (lat_event_pc[bank]),
      .event_count   (lat_event_count[bank]),
      .event_buckets (lat_event_buckets[bank]),
      .event_waited  (lat_event_waited[bank]),
      .event_dropped (lat_event_dropped[bank]),
      .bist_active   (bist_active),
      .bist_read     (bist_read),
      .bist_write    (bist_write),
      .bist_address  (bist_address),
      .bist_pattern  (bist_pattern),
      .bist_clear    (bist_clear),
      .bist_fail     (lat_bist_fail[bank])
    );
  end

  mps_event_queue #(
    .NUM_BANKS (NUM_BANKS)
  ) u_event_queue (
    .clk         (core_clk),
    .rst_n       (rst_n),
    .test_enable (scan_en),
    .hist_valid  (hist_event_valid),
    .hist_pc     (hist_event_pc),
    .hist_page   (hist_event_page),
    .hist_count  (hist_event_count),
    .hist_sum    (hist_event_sum),
    .hist_waited (hist_event_waited),
    .hist_grant  (hist_event_grant),
    .lat_valid   (lat_event_valid),
    .lat_pc      (lat_event_pc),
    .lat_count   (lat_event_count),
    .lat_buckets (lat_event_buckets),
    .lat_waited  (lat_event_waited),
    .lat_grant   (lat_event_grant),
    .evt_valid   (evt_valid),
    .evt_ready   (evt_ready),
    .evt_table   (evt_table),
    .evt_pc      (evt_pc),
    .evt_page    (evt_page),
    .evt_count   (evt_count),
    .evt_detail  (evt_detail),
    .evt_wait    (evt_wait),
    .sent        (event_sent)
  );

  mps_reservoir u_reservoir (
    .clk             (core_clk),
    .rst_n           (rst_n),
    .test_enable     (scan_en),
    .flush           (flush),
    .restart         (bist_finished),
    .init_active     (init_busy),
    .init_address    (init_address),
    .qualify         (qualify),
    .hart            (hart),
    .pc              (pc),
    .addr            (addr),
    .level           (level),
    .latency         (latency),
    .freeze          (freeze),
    .seed_write      (seed_write),
    .seed_value      (seed_value),
    .skipped         (skipped),
    .seen            (seen),
    .drained         (drained),
    .readout_request (readout_request),
    .readout_word    (readout_word),
    .readout_valid   (readout_valid),
    .readout_data    (readout_data),
    .bist_active     (bist_active),
    .bist_read       (bist_read),
    .bist_write      (bist_write),
    .bist_address    (bist_address),
    .bist_pattern    (bist_pattern),
    .bist_clear      (bist_clear),
    .bist_fail       (reservoir_bist_fail)
  );

  mps_partition_registers #(
    .NUM_BANKS (NUM_BANKS)
  ) u_registers (
    .clk             (core_clk),
    .rst_n           (rst_n),
    .test_enable     (scan_en),
    .cfg_valid       (cfg_valid),
    .cfg_write       (cfg_write),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_resp_valid  (cfg_resp_valid),
    .cfg_rdata       (cfg_rdata),
    .enable          (enable),
    .freeze          (freeze),
    .mute            (mute),
    .level_mask      (level_mask),
    .min_latency     (min_latency),
    .hist_threshold  (hist_threshold),
    .lat_threshold   (lat_threshold),
    .seed_write      (seed_write),
    .seed_value      (seed_value),
    .init_busy       (init_busy),
    .drained         (drained),
    .seen            (seen),
    .accepted        (accepted),
    .qualify         (qualify),
    .admitted        (admitted),
    .dropped         (dropped),
    .event_sent      (event_sent),
    .event_dropped   ({lat_event_dropped, hist_event_dropped}),
    .skipped         (skipped),
    .readout_request (readout_request),
    .readout_word    (readout_word),
    .readout_valid   (readout_valid),
    .readout_data    (readout_data)
  );

endmodule
