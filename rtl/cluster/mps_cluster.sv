module mps_cluster (
  input  logic         core_clk,
  input  logic         axi_clk,
  input  logic         core_rst_n,
  input  logic         axi_rst_n,
  input  logic         test_mode,
  input  logic         scan_en,
  // the top's own chains (bits 35:32) are stitched after placement
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [35:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [35:0]  scan_out,
  input  logic         mbist_start,
  output logic         mbist_done,
  output logic         mbist_fail,

  input  logic         core0_rec0_valid,
  input  logic [47:0]  core0_rec0_pc,
  input  logic [47:0]  core0_rec0_addr,
  input  logic [2:0]   core0_rec0_level,
  input  logic [11:0]  core0_rec0_latency,
  input  logic         core0_rec0_hart,
  input  logic         core0_rec1_valid,
  input  logic [47:0]  core0_rec1_pc,
  input  logic [47:0]  core0_rec1_addr,
  input  logic [2:0]   core0_rec1_level,
  input  logic [11:0]  core0_rec1_latency,
  input  logic         core0_rec1_hart,

  input  logic         core1_rec0_valid,
  input  logic [47:0]  core1_rec0_pc,
  input  logic [47:0]  core1_rec0_addr,
  input  logic [2:0]   core1_rec0_level,
  input  logic [11:0]  core1_rec0_latency,
  input  logic         core1_rec0_hart,
  input  logic         core1_rec1_valid,
  input  logic [47:0]  core1_rec1_pc,
  input  logic [47:0]  core1_rec1_addr,
  input  logic [2:0]   core1_rec1_level,
  input  logic [11:0]  core1_rec1_latency,
  input  logic         core1_rec1_hart,

  input  logic         core2_rec0_valid,
  input  logic [47:0]  core2_rec0_pc,
  input  logic [47:0]  core2_rec0_addr,
  input  logic [2:0]   core2_rec0_level,
  input  logic [11:0]  core2_rec0_latency,
  input  logic         core2_rec0_hart,
  input  logic         core2_rec1_valid,
  input  logic [47:0]  core2_rec1_pc,
  input  logic [47:0]  core2_rec1_addr,
  input  logic [2:0]   core2_rec1_level,
  input  logic [11:0]  core2_rec1_latency,
  input  logic         core2_rec1_hart,

  input  logic         core3_rec0_valid,
  input  logic [47:0]  core3_rec0_pc,
  input  logic [47:0]  core3_rec0_addr,
  input  logic [2:0]   core3_rec0_level,
  input  logic [11:0]  core3_rec0_latency,
  input  logic         core3_rec0_hart,
  input  logic         core3_rec1_valid,
  input  logic [47:0]  core3_rec1_pc,
  input  logic [47:0]  core3_rec1_addr,
  input  logic [2:0]   core3_rec1_level,
  input  logic [11:0]  core3_rec1_latency,
  input  logic         core3_rec1_hart,

  output logic         evt_valid,
  output logic [1:0]   evt_partition,
  output logic         evt_table,
  output logic [47:0]  evt_pc,
  output logic [35:0]  evt_page,
  output logic [9:0]   evt_count,
  output logic [47:0]  evt_detail,
  output logic [4:0]   evt_wait,

  output logic         spill_valid,
  output logic [255:0] spill_data,
  output logic         spill_last,
  output logic [41:0]  spill_addr,
  output logic         spill_link_reset,
  input  logic         spill_credit,

  input  logic         axi_awvalid,
  output logic         axi_awready,
  input  logic [15:0]  axi_awaddr,
  input  logic         axi_wvalid,
  output logic         axi_wready,
  input  logic [31:0]  axi_wdata,
  input  logic [3:0]   axi_wstrb,
  output logic         axi_bvalid,
  input  logic         axi_bready,
  output logic [1:0]   axi_bresp,
  input  logic         axi_arvalid,
  output logic         axi_arready,
  input  logic [15:0]  axi_araddr,
  output logic         axi_rvalid,
  input  logic         axi_rready,
  output logic [31:0]  axi_rdata,
  output logic [1:0]   axi_rresp
);

  logic             rst_n;
  logic             axi_domain_clk;
  logic             axi_domain_rst_n;
  logic [3:0]       partition_rst_n;

  logic             request;
  logic             request_write;
  logic [14:2]      request_addr;
  logic [31:0]      request_wdata;
  logic             request_epoch;
  logic             response;
  logic             response_epoch;
  logic [31:0]      response_rdata;
  logic             core_in_reset;

  logic [3:0]       cfg_valid;
  logic [3:0]       cfg_write;
  logic [3:0][9:0]  cfg_addr;
  logic [3:0][31:0] cfg_wdata;
  logic [3:0]       cfg_resp_valid;
  logic [3:0][31:0] cfg_rdata;

  logic [3:0]       part_evt_valid;
  logic [3:0]       part_evt_ready;
  logic [3:0]       part_evt_table;
  logic [3:0][47:0] part_evt_pc;
  logic [3:0][35:0] part_evt_page;
  logic [3:0][9:0]  part_evt_count;
  logic [3:0][47:0] part_evt_detail;
  logic [3:0][4:0]  part_evt_wait;

  logic             spill_enable;
  logic             sweep_request;
  logic [19:0]      spill_threshold;
  logic [41:0]      spill_base;
  logic [15:0]      spill_lines;
  logic             sweep_busy;
  logic             sweep_waiting;
  logic             sweep_end;
  logic             init_busy;
  logic             hot_dropped;
  logic             hot_conflict;
  logic             staging_room;
  logic             copy_valid;
  logic [127:0]     copy_entry;
  logic [15:0]      spill_wrptr;
  logic [3:0]       credits;
  logic             credit_overflow;

  logic             mbist_start_q;
  logic             partitions_released;
  logic             mbist_rst_n;
  logic             bist_active;
  logic             bist_read;
  logic             bist_write;
  logic [7:0]       bist_address;
  logic             bist_pattern;
  logic             bist_clear;
  logic             bist_finished;
  logic [1:0]       hot_bist_fail;
  logic             staging_bist_fail;
  logic             top_mbist_done;
  logic             top_mbist_fail;
  logic [3:0]       partition_mbist_done;
  logic [3:0]       partition_mbist_fail;

  // core-domain reset, and one register per partition
  mps_reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_out_n (rst_n)
  );

  always_ff @(posedge core_clk) begin
    partition_rst_n <= {4{rst_n}};
  end

  // axi domain, on core_clk in test mode
  mps_clock_mux u_axi_clock_mux (
    .clk0    (axi_clk),
    .clk1    (core_clk),
    .select  (test_mode),
    .clk_out (axi_domain_clk)
  );

  mps_reset_sync u_axi_reset_sync (
    .clk       (axi_domain_clk),
    .rst_in_n  (axi_rst_n),
    .test_mode (test_mode),
    .rst_out_n (axi_domain_rst_n)
  );

  // register access
  mps_axi_slave u_axi_slave (
    .clk            (axi_domain_clk),
    .rst_n          (axi_domain_rst_n),
    .axi_awvalid    (axi_awvalid),
    .axi_awready    (axi_awready),
    .axi_awaddr     (axi_awaddr),
    .axi_wvalid     (axi_wvalid),
    .axi_wready     (axi_wready),
    .axi_wdata      (axi_wdata),
    .axi_wstrb      (axi_wstrb),
    .axi_bvalid     (axi_bvalid),
    .axi_bready     (axi_bready),
    .axi_bresp      (axi_bresp),
    .axi_arvalid    (axi_arvalid),
    .axi_arready    (axi_arready),
    .axi_araddr     (axi_araddr),
    .axi_rvalid     (axi_rvalid),
    .axi_rready     (axi_rready),
    .axi_rdata      (axi_rdata),
    .axi_rresp      (axi_rresp),
    .request        (request),
    .request_write  (request_write),
    .request_addr   (request_addr),
    .request_wdata  (request_wdata),
    .request_epoch  (request_epoch),
    .response       (response),
    .response_epoch (response_epoch),
    .response_rdata (response_rdata),
    .core_in_reset  (core_in_reset)
  );

  mps_cluster_registers u_registers (
    .clk                 (core_clk),
    .rst_n               (rst_n),
    .test_enable         (scan_en),
    .request             (request),
    .request_write       (request_write),
    .request_addr        (request_addr),
    .request_wdata       (request_wdata),
    .request_epoch       (request_epoch),
    .response            (response),
    .response_epoch      (response_epoch),
    .response_rdata      (response_rdata),
    .core_in_reset       (core_in_reset),
    .cfg_valid           (cfg_valid),
    .cfg_write           (cfg_write),
    .cfg_addr            (cfg_addr),
    .cfg_wdata           (cfg_wdata),
    .cfg_resp_valid      (cfg_resp_valid),
    .cfg_rdata           (cfg_rdata),
    .spill_enable        (spill_enable),
    .sweep_request       (sweep_request),
    .spill_threshold     (spill_threshold),
    .spill_base          (spill_base),
    .spill_lines         (spill_lines),
    .sweep_busy          (sweep_busy),
    .init_busy           (init_busy),
    .sweep_waiting       (sweep_waiting),
    .spill_wrptr         (spill_wrptr),
    .credits             (credits),
    .event_merged        (evt_valid),
    .hot_dropped         (hot_dropped),
    .hot_conflict        (hot_conflict),
    .batch_sent          (spill_valid && spill_last),
    .sweep_done          (sweep_end),
    .credit_overflow_set (credit_overflow)
  );

  // partitions
  mps_partition u_partition0 (
    .core_clk       (core_clk),
    .core_rst_n     (partition_rst_n[0]),
    .rec0_valid     (core0_rec0_valid),
    .rec0_pc        (core0_rec0_pc),
    .rec0_addr      (core0_rec0_addr),
    .rec0_level     (core0_rec0_level),
    .rec0_latency   (core0_rec0_latency),
    .rec0_hart      (core0_rec0_hart),
    .rec1_valid     (core0_rec1_valid),
    .rec1_pc        (core0_rec1_pc),
    .rec1_addr      (core0_rec1_addr),
    .rec1_level     (core0_rec1_level),
    .rec1_latency   (core0_rec1_latency),
    .rec1_hart      (core0_rec1_hart),
    .evt_valid      (part_evt_valid[0]),
    .evt_ready      (part_evt_ready[0]),
    .evt_table      (part_evt_table[0]),
    .evt_pc         (part_evt_pc[0]),
    .evt_page       (part_evt_page[0]),
    .evt_count      (part_evt_count[0]),
    .evt_detail     (part_evt_detail[0]),
    .evt_wait       (part_evt_wait[0]),
    .cfg_valid      (cfg_valid[0]),
    .cfg_write      (cfg_write[0]),
    .cfg_addr       (cfg_addr[0]),
    .cfg_wdata      (cfg_wdata[0]),
    .cfg_resp_valid (cfg_resp_valid[0]),
    .cfg_rdata      (cfg_rdata[0]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[7:0]),
    .scan_out       (scan_out[7:0]),
    .mbist_start    (mbist_start_q),
    .mbist_done     (partition_mbist_done[0]),
    .mbist_fail     (partition_mbist_fail[0])
  );

  mps_partition u_partition1 (
    .core_clk       (core_clk),
    .core_rst_n     (partition_rst_n[1]),
    .rec0_valid     (core1_rec0_valid),
    .rec0_pc        (core1_rec0_pc),
    .rec0_addr      (core1_rec0_addr),
    .rec0_level     (core1_rec0_level),
    .rec0_latency   (core1_rec0_latency),
    .rec0_hart      (core1_rec0_hart),
    .rec1_valid     (core1_rec1_valid),
    .rec1_pc        (core1_rec1_pc),
    .rec1_addr      (core1_rec1_addr),
    .rec1_level     (core1_rec1_level),
    .rec1_latency   (core1_rec1_latency),
    .rec1_hart      (core1_rec1_hart),
    .evt_valid      (part_evt_valid[1]),
    .evt_ready      (part_evt_ready[1]),
    .evt_table      (part_evt_table[1]),
    .evt_pc         (part_evt_pc[1]),
    .evt_page       (part_evt_page[1]),
    .evt_count      (part_evt_count[1]),
    .evt_detail     (part_evt_detail[1]),
    .evt_wait       (part_evt_wait[1]),
    .cfg_valid      (cfg_valid[1]),
    .cfg_write      (cfg_write[1]),
    .cfg_addr       (cfg_addr[1]),
    .cfg_wdata      (cfg_wdata[1]),
    .cfg_resp_valid (cfg_resp_valid[1]),
    .cfg_rdata      (cfg_rdata[1]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[15:8]),
    .scan_out       (scan_out[15:8]),
    .mbist_start    (mbist_start_q),
    .mbist_done     (partition_mbist_done[1]),
    .mbist_fail     (partition_mbist_fail[1])
  );

  mps_partition u_partition2 (
    .core_clk       (core_clk),
    .core_rst_n     (partition_rst_n[2]),
    .rec0_valid     (core2_rec0_valid),
    .rec0_pc        (core2_rec0_pc),
    .rec0_addr      (core2_rec0_addr),
    .rec0_level     (core2_rec0_level),
    .rec0_latency   (core2_rec0_latency),
    .rec0_hart      (core2_rec0_hart),
    .rec1_valid     (core2_rec1_valid),
    .rec1_pc        (core2_rec1_pc),
    .rec1_addr      (core2_rec1_addr),
    .rec1_level     (core2_rec1_level),
    .rec1_latency   (core2_rec1_latency),
    .rec1_hart      (core2_rec1_hart),
    .evt_valid      (part_evt_valid[2]),
    .evt_ready      (part_evt_ready[2]),
    .evt_table      (part_evt_table[2]),
    .evt_pc         (part_evt_pc[2]),
    .evt_page       (part_evt_page[2]),
    .evt_count      (part_evt_count[2]),
    .evt_detail     (part_evt_detail[2]),
    .evt_wait       (part_evt_wait[2]),
    .cfg_valid      (cfg_valid[2]),
    .cfg_write      (cfg_write[2]),
    .cfg_addr       (cfg_addr[2]),
    .cfg_wdata      (cfg_wdata[2]),
    .cfg_resp_valid (cfg_resp_valid[2]),
    .cfg_rdata      (cfg_rdata[2]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[23:16]),
    .scan_out       (scan_out[23:16]),
    .mbist_start    (mbist_start_q),
    .mbist_done     (partition_mbist_done[2]),
    .mbist_fail     (partition_mbist_fail[2])
  );

  mps_partition u_partition3 (
    .core_clk       (core_clk),
    .core_rst_n     (partition_rst_n[3]),
    .rec0_valid     (core3_rec0_valid),
    .rec0_pc        (core3_rec0_pc),
    .rec0_addr      (core3_rec0_addr),
    .rec0_level     (core3_rec0_level),
    .rec0_latency   (core3_rec0_latency),
    .rec0_hart      (core3_rec0_hart),
    .rec1_valid     (core3_rec1_valid),
    .rec1_pc        (core3_rec1_pc),
    .rec1_addr      (core3_rec1_addr),
    .rec1_level     (core3_rec1_level),
    .rec1_latency   (core3_rec1_latency),
    .rec1_hart      (core3_rec1_hart),
    .evt_valid      (part_evt_valid[3]),
    .evt_ready      (part_evt_ready[3]),
    .evt_table      (part_evt_table[3]),
    .evt_pc         (part_evt_pc[3]),
    .evt_page       (part_evt_page[3]),
    .evt_count      (part_evt_count[3]),
    .evt_detail     (part_evt_detail[3]),
    .evt_wait       (part_evt_wait[3]),
    .cfg_valid      (cfg_valid[3]),
    .cfg_write      (cfg_write[3]),
    .cfg_addr       (cfg_addr[3]),
    .cfg_wdata      (cfg_wdata[3]),
    .cfg_resp_valid (cfg_resp_valid[3]),
    .cfg_rdata      (cfg_rdata[3]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[31:24]),
    .scan_out       (scan_out[31:24]),
    .mbist_start    (mbist_start_q),
    .mbist_done     (partition_mbist_done[3]),
    .mbist_fail     (partition_mbist_fail[3])
  );
  // event merge
  mps_event_merge u_event_merge (
    .clk             (core_clk),
    .rst_n           (rst_n),
    .test_enable     (scan_en),
    .part_evt_valid  (part_evt_valid),
    .part_evt_ready  (part_evt_ready),
    .part_evt_table  (part_evt_table),
    .part_evt_pc     (part_evt_pc),
    .part_evt_page   (part_evt_page),
    .part_evt_count  (part_evt_count),
    .part_evt_detail (part_evt_detail),
    .part_evt_wait   (part_evt_wait),
    .evt_valid       (evt_valid),
    .evt_partition   (evt_partition),
    .evt_table       (evt_table),
    .evt_pc          (evt_pc),
    .evt_page        (evt_page),
    .evt_count       (evt_count),
    .evt_detail      (evt_detail),
    .evt_wait        (evt_wait)
  );

  // hot table and aging sweep
  mps_hot_table u_hot_table (
    .clk               (core_clk),
    .rst_n             (rst_n),
    .test_enable       (scan_en),
    .offer_valid       (evt_valid),
    .offer_partition   (evt_partition),
    .offer_table       (evt_table),
    .offer_pc          (evt_pc),
    .offer_page        (evt_page),
    .offer_count       (evt_count),
    .offer_bucket5     (evt_detail[47:40]),
    .offer_latency_sum (evt_detail[19:0]),
    .dropped           (hot_dropped),
    .conflict          (hot_conflict),
    .sweep_request     (sweep_request),
    .spill_enable      (spill_enable),
    .spill_threshold   (spill_threshold),
    .sweep_busy        (sweep_busy),
    .sweep_waiting     (sweep_waiting),
    .sweep_end         (sweep_end),
    .init_busy         (init_busy),
    .staging_room      (staging_room),
    .copy_valid        (copy_valid),
    .copy_entry        (copy_entry),
    .bist_active       (bist_active),
    .bist_read         (bist_read),
    .bist_write        (bist_write),
    .bist_address      (bist_address),
    .bist_pattern      (bist_pattern),
    .bist_clear        (bist_clear),
    .bist_finished     (bist_finished),
    .bist_fail         (hot_bist_fail)
  );

  // staging buffer and spill link
  mps_spill_engine u_spill_engine (
    .clk              (core_clk),
    .rst_n            (rst_n),
    .test_enable      (scan_en),
    .copy_valid       (copy_valid),
    .copy_entry       (copy_entry),
    .flush            (sweep_end),
    .clear            (bist_active),
    .staging_room     (staging_room),
    .spill_base       (spill_base),
    .spill_lines      (spill_lines),
    .spill_wrptr      (spill_wrptr),
    .credits          (credits),
    .credit_overflow  (credit_overflow),
    .spill_valid      (spill_valid),
    .spill_data       (spill_data),
    .spill_last       (spill_last),
    .spill_addr       (spill_addr),
    .spill_link_reset (spill_link_reset),
    .spill_credit     (spill_credit),
    .bist_active      (bist_active),
    .bist_read        (bist_read),
    .bist_write       (bist_write),
    .bist_address     (bist_address),
    .bist_pattern     (bist_pattern),
    .bist_clear       (bist_clear),
    .bist_fail        (staging_bist_fail)
  );

  // memory bist of the top's own srams, started with the partitions
  always_ff @(posedge core_clk) begin
    mbist_start_q <= mbist_start;
  end

  // the partitions leave reset two edges after the top's logic, through
  // partition_rst_n and each partition's own input register; the top's
  // controller leaves it with them, so that all five controllers see the
  // same start after the same reset and take or ignore it alike
  always_ff @(posedge core_clk) begin
    partitions_released <= &partition_rst_n;
  end

  assign mbist_rst_n = rst_n && partitions_released;

  mps_mbist u_mbist (
    .clk          (core_clk),
    .rst_n        (mbist_rst_n),
    .start        (mbist_start_q),
    .bist_active  (bist_active),
    .bist_read    (bist_read),
    .bist_write   (bist_write),
    .bist_address (bist_address),
    .bist_pattern (bist_pattern),
    .bist_clear   (bist_clear),
    .fail_any     (|{hot_bist_fail, staging_bist_fail}),
    .done         (top_mbist_done),
    .fail         (top_mbist_fail),
    .finished     (bist_finished)
  );

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      mbist_done <= 1'b0;
      mbist_fail <= 1'b0;
    end else begin
      mbist_done <= top_mbist_done && partition_mbist_done == 4'b1111;
      mbist_fail <= top_mbist_done && partition_mbist_done == 4'b1111 && (top_mbist_fail || partition_mbist_fail != 4'b0000);
    end
  end

  assign scan_out[35:32] = '0;

endmodule
