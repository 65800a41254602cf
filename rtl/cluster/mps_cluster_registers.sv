module mps_cluster_registers (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_enable,

  input  logic             request,
  input  logic             request_write,
  input  logic [14:2]      request_addr,
  input  logic [31:0]      request_wdata,
  input  logic             request_epoch,
  output logic             response,
  output logic             response_epoch,
  output logic [31:0]      response_rdata,
  output logic             core_in_reset,

  output logic [3:0]       cfg_valid,
  output logic [3:0]       cfg_write,
  output logic [3:0][9:0]  cfg_addr,
  output logic [3:0][31:0] cfg_wdata,
  input  logic [3:0]       cfg_resp_valid,
  input  logic [3:0][31:0] cfg_rdata,

  output logic             spill_enable,
  output logic             sweep_request,
  output logic [19:0]      spill_threshold,
  output logic [41:0]      spill_base,
  output logic [15:0]      spill_lines,

  input  logic             sweep_busy,
  input  logic             init_busy,
  input  logic             sweep_waiting,
  input  logic [15:0]      spill_wrptr,
  input  logic [3:0]       credits,

  input  logic             event_merged,
  input  logic             hot_dropped,
  input  logic             hot_conflict,
  input  logic             batch_sent,
  input  logic             sweep_done,
  input  logic             credit_overflow_set
);

  localparam int COUNTERS = 5;

  // the part number tells the products apart by their bank count ("MPS"
  // for four banks, "MP8" for eight); base revision 5 of both products,
  // metal revision 0
  localparam int NUM_BANKS = mps_config_pkg::NUM_BANKS;
  localparam logic [23:0] PART = (NUM_BANKS == 4) ? 24'h4d5053 : {16'h4d50, 8'h30 + 8'(NUM_BANKS)};
  localparam logic [7:0] REVISION = 8'h50;

  logic                      accept;
  logic                      cluster_access;
  logic                      register_write;
  logic [9:0]                offset;
  logic [31:0]               read_value;
  logic                      waiting;
  logic [1:0]                waiting_partition;
  logic [3:0]                partition_request;
  logic [3:0]                partition_answer;
  logic [3:0][31:0]          partition_rdata;

  logic                      config_write;
  logic                      config_clk;
  logic [31:0]               age_interval;
  logic [31:0]               interval_left;
  logic                      interval_due;
  logic                      credit_overflow;
  logic [7:0]                revision;

  logic [COUNTERS-1:0][31:0] counter;
  logic [COUNTERS-1:0]       counter_step;
  logic [COUNTERS-1:0]       counter_clear;

  // the axi domain sees the reset through this register
  always_ff @(posedge clk) begin
    core_in_reset <= !rst_n;
  end

  // request and response are levels, each held until the other side has seen it
  assign accept = request && !response && !waiting;
  assign cluster_access = request_addr[14:12] == 3'd0;
  assign register_write = accept && cluster_access && request_write;
  assign offset = request_addr[11:2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      response <= 1'b0;
      response_epoch <= 1'b0;
      response_rdata <= '0;
      waiting <= 1'b0;
      waiting_partition <= 2'd0;
    end else begin
      if (accept) begin
        response_epoch <= request_epoch;
      end
      if (accept && cluster_access) begin
        response <= 1'b1;
        response_rdata <= read_value;
      end else if (accept) begin
        waiting <= 1'b1;
        waiting_partition <= 2'(request_addr[14:12] - 3'd1);
      end else if (waiting && partition_answer[waiting_partition]) begin
        response <= 1'b1;
        response_rdata <= partition_rdata[waiting_partition];
        waiting <= 1'b0;
      end else if (response && (!request || request_epoch != response_epoch)) begin
        response <= 1'b0;
      end
    end
  end

  // partition requests, registered at each partition boundary
  for (genvar p = 0; p < 4; p++) begin : gen_partition
    assign partition_request[p] = accept && request_addr[14:12] == 3'(p + 1);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        cfg_valid[p] <= 1'b0;
        partition_answer[p] <= 1'b0;
      end else begin
        cfg_valid[p] <= partition_request[p];
        partition_answer[p] <= cfg_resp_valid[p];
      end
    end

    always_ff @(posedge clk) begin
      if (partition_request[p]) begin
        cfg_write[p] <= request_write;
        cfg_addr[p] <= offset;
        cfg_wdata[p] <= request_wdata;
      end
      if (cfg_resp_valid[p]) begin
        partition_rdata[p] <= cfg_rdata[p];
      end
    end
  end

  // configuration
  assign config_write = register_write && (offset == 10'h001 || offset == 10'h003 || offset == 10'h004
                                           || offset == 10'h005 || offset == 10'h006 || offset == 10'h007);

  mps_clock_gate u_config_gate (
    .clk         (clk),
    .enable      (config_write || !rst_n),
    .test_enable (test_enable),
    .gated_clk   (config_clk)
  );

  always_ff @(posedge config_clk) begin
    if (!rst_n) begin
      spill_enable <= 1'b0;
      age_interval <= 32'd0;
      spill_threshold <= 20'd1;
      spill_base <= 42'd0;
      spill_lines <= 16'd0;
    end else begin
      case (offset)
        10'h001: spill_enable <= request_wdata[0];
        10'h003: age_interval <= request_wdata;
        10'h004: spill_threshold <= request_wdata[19:0];
        10'h005: spill_base[31:0] <= request_wdata;
        10'h006: spill_base[41:32] <= request_wdata[9:0];
        10'h007: spill_lines <= request_wdata[15:0];
        default: ;
      endcase
    end
  end

  // sweep starts, written or every age_interval cycles
  assign interval_due = age_interval != 32'd0 && interval_left[31:1] == 31'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      interval_left <= 32'd0;
      sweep_request <= 1'b0;
    end else begin
      if (register_write && offset == 10'h003) begin
        interval_left <= request_wdata;
      end else if (interval_due) begin
        interval_left <= age_interval;
      end else if (age_interval != 32'd0) begin
        interval_left <= interval_left - 32'd1;
      end
      sweep_request <= (register_write && offset == 10'h001 && request_wdata[1]) || interval_due;
    end
  end

  // sticky overflow, write 1 to clear
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_overflow <= 1'b0;
    end else if (credit_overflow_set) begin
      credit_overflow <= 1'b1;
    end else if (register_write && offset == 10'h002 && request_wdata[2]) begin
      credit_overflow <= 1'b0;
    end
  end

  // counters, cleared by any write
  assign counter_step = {sweep_done, batch_sent, hot_conflict, hot_dropped, event_merged};

  for (genvar c = 0; c < COUNTERS; c++) begin : gen_counter
    assign counter_clear[c] = register_write && offset == 10'(16 + c);

    always_ff @(posedge clk) begin
      if (!rst_n || counter_clear[c]) begin
        counter[c] <= 32'd0;
      end else if (counter_step[c]) begin
        counter[c] <= counter[c] + 32'd1;
      end
    end
  end

  // revision cells, moved by a metal change
  mps_revision #(
    .VALUE (REVISION)
  ) u_revision (
    .revision (revision)
  );

  // read data
  always_comb begin
    case (offset)
      10'h000: read_value = {PART, revision};
      10'h001: read_value = {31'd0, spill_enable};
      10'h002: read_value = {28'd0, sweep_waiting, credit_overflow, init_busy, sweep_busy};
      10'h003: read_value = age_interval;
      10'h004: read_value = {12'd0, spill_threshold};
      10'h005: read_value = spill_base[31:0];
      10'h006: read_value = {22'd0, spill_base[41:32]};
      10'h007: read_value = {16'd0, spill_lines};
      10'h008: read_value = {16'd0, spill_wrptr};
      10'h009: read_value = {28'd0, credits};
      10'h010: read_value = counter[0];
      10'h011: read_value = counter[1];
      10'h012: read_value = counter[2];
      10'h013: read_value = counter[3];
      10'h014: read_value = counter[4];
      default: read_value = '0;
    endcase
  end

endmodule
