module mps_partition_registers #(
  parameter int NUM_BANKS = 4
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   test_enable,

  input  logic                   cfg_valid,
  input  logic                   cfg_write,
  input  logic [9:0]             cfg_addr,
  input  logic [31:0]            cfg_wdata,
  output logic                   cfg_resp_valid,
  output logic [31:0]            cfg_rdata,

  output logic                   enable,
  output logic [1:0]             freeze,
  output logic [1:0]             mute,
  output logic [7:0]             level_mask,
  output logic [11:0]            min_latency,
  output logic [9:0]             hist_threshold,
  output logic [9:0]             lat_threshold,
  output logic                   seed_write,
  output logic [31:0]            seed_value,

  input  logic                   init_busy,
  input  logic [1:0]             drained,
  input  logic [1:0][23:0]       seen,

  input  logic [1:0]             accepted,
  input  logic [1:0]             qualify,
  input  logic [1:0]             admitted,
  input  logic                   dropped,
  input  logic                   event_sent,
  input  logic [2*NUM_BANKS-1:0] event_dropped,
  input  logic [1:0][1:0]        skipped,

  output logic                   readout_request,
  output logic [7:0]             readout_word,
  input  logic                   readout_valid,
  input  logic [63:0]            readout_data
);

  localparam int COUNTERS = 8;

  // word addresses of the byte offsets
  localparam logic [9:0] CTRL_OFFSET           = 10'(12'h000 >> 2);
  localparam logic [9:0] STATUS_OFFSET         = 10'(12'h004 >> 2);
  localparam logic [9:0] LEVEL_MASK_OFFSET     = 10'(12'h008 >> 2);
  localparam logic [9:0] MIN_LATENCY_OFFSET    = 10'(12'h00c >> 2);
  localparam logic [9:0] HIST_THRESHOLD_OFFSET = 10'(12'h010 >> 2);
  localparam logic [9:0] LAT_THRESHOLD_OFFSET  = 10'(12'h014 >> 2);
  localparam logic [9:0] RES_SEED_OFFSET       = 10'(12'h018 >> 2);
  localparam logic [9:0] COUNTER_OFFSET        = 10'(12'h020 >> 2);
  localparam logic [9:0] RES_SEEN_0_OFFSET     = 10'(12'h040 >> 2);
  localparam logic [9:0] RES_SEEN_1_OFFSET     = 10'(12'h044 >> 2);
  localparam int STEP_BITS = $clog2(2 * NUM_BANKS + 1);

  logic        request;
  logic        request_write;
  logic [9:0]  request_addr;
  logic [31:0] request_wdata;
  logic        request_clk;
  logic        window;
  logic        respond;
  logic        register_write;
  logic        config_write;
  logic        config_clk;
  logic [31:0] read_value;
  logic        response_clk;

  logic [COUNTERS-1:0][31:0] counter;
  logic [1:0]                     offered_step;
  logic [1:0]                     filtered_step;
  logic [1:0]                     processed_step;
  logic                           dropped_step;
  logic [1:0][1:0]                skipped_step;
  logic [COUNTERS-1:0][STEP_BITS-1:0] increment;
  logic [COUNTERS-1:0]            clear;

  // request register, one request at a time
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request <= 1'b0;
    end else if (cfg_valid) begin
      request <= 1'b1;
    end else if (respond) begin
      request <= 1'b0;
    end
  end

  mps_clock_gate u_request_gate (
    .clk         (clk),
    .enable      (cfg_valid),
    .test_enable (test_enable),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    request_write <= cfg_write;
    request_addr <= cfg_addr;
    request_wdata <= cfg_wdata;
  end

  assign window = request_addr[9];
  assign readout_request = request && window && !request_write;
  assign readout_word = request_addr[8:1];
  assign respond = request && (!window || request_write || readout_valid);
  assign register_write = request && request_write && !window;

  // configuration
  assign config_write = register_write && (request_addr == CTRL_OFFSET || request_addr == LEVEL_MASK_OFFSET
                                           || request_addr == MIN_LATENCY_OFFSET || request_addr == HIST_THRESHOLD_OFFSET
                                           || request_addr == LAT_THRESHOLD_OFFSET);

  mps_clock_gate u_config_gate (
    .clk         (clk),
    .enable      (config_write || !rst_n),
    .test_enable (test_enable),
    .gated_clk   (config_clk)
  );

  always_ff @(posedge config_clk) begin
    if (!rst_n) begin
      enable <= 1'b1;
      freeze <= 2'b00;
      mute <= 2'b00;
      level_mask <= 8'hff;
      min_latency <= 12'h000;
      hist_threshold <= 10'h040;
      lat_threshold <= 10'h040;
    end else if (register_write) begin
      case (request_addr)
        CTRL_OFFSET: begin
          enable <= request_wdata[0];
          freeze <= request_wdata[2:1];
          mute <= request_wdata[4:3];
        end
        LEVEL_MASK_OFFSET: level_mask <= request_wdata[7:0];
        MIN_LATENCY_OFFSET: min_latency <= request_wdata[11:0];
        HIST_THRESHOLD_OFFSET: hist_threshold <= request_wdata[9:0];
        LAT_THRESHOLD_OFFSET: lat_threshold <= request_wdata[9:0];
        default: ;
      endcase
    end
  end

  assign seed_write = register_write && request_addr == RES_SEED_OFFSET;
  assign seed_value = request_wdata;

  // counters; the decisions of cycle 2 to 3 are registered before they count
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      offered_step <= '0;
      filtered_step <= '0;
      processed_step <= '0;
      dropped_step <= 1'b0;
      skipped_step <= '0;
    end else begin
      offered_step <= {1'b0, accepted[0]} + {1'b0, accepted[1]};
      filtered_step <= {1'b0, accepted[0] && !qualify[0]} + {1'b0, accepted[1] && !qualify[1]};
      processed_step <= {1'b0, admitted[0]} + {1'b0, admitted[1]};
      dropped_step <= dropped;
      skipped_step <= skipped;
    end
  end

  always_comb begin
    increment[0] = STEP_BITS'(offered_step);
    increment[1] = STEP_BITS'(filtered_step);
    increment[2] = STEP_BITS'(processed_step);
    increment[3] = STEP_BITS'(dropped_step);
    increment[4] = STEP_BITS'(event_sent);
    increment[5] = '0;
    for (int slot = 0; slot < 2 * NUM_BANKS; slot++) begin
      increment[5] = increment[5] + STEP_BITS'(event_dropped[slot]);
    end
    increment[6] = STEP_BITS'(skipped_step[0]);
    increment[7] = STEP_BITS'(skipped_step[1]);
  end

  always_comb begin
    for (int k = 0; k < COUNTERS; k++) begin
      clear[k] = register_write && request_addr == COUNTER_OFFSET + 10'(k);
    end
  end

  // a clear keeps the increment of its own cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      counter <= '0;
    end else begin
      for (int k = 0; k < COUNTERS; k++) begin
        counter[k] <= clear[k] ? 32'(increment[k]) : counter[k] + 32'(increment[k]);
      end
    end
  end

  // read and response
  always_comb begin
    read_value = '0;
    case (request_addr)
      CTRL_OFFSET: read_value = {27'd0, mute, freeze, enable};
      STATUS_OFFSET: read_value = {29'd0, drained, init_busy};
      LEVEL_MASK_OFFSET: read_value = {24'd0, level_mask};
      MIN_LATENCY_OFFSET: read_value = {20'd0, min_latency};
      HIST_THRESHOLD_OFFSET: read_value = {22'd0, hist_threshold};
      LAT_THRESHOLD_OFFSET: read_value = {22'd0, lat_threshold};
      RES_SEEN_0_OFFSET: read_value = {8'd0, seen[0]};
      RES_SEEN_1_OFFSET: read_value = {8'd0, seen[1]};
      default: read_value = '0;
    endcase
    for (int k = 0; k < COUNTERS; k++) begin
      if (request_addr == COUNTER_OFFSET + 10'(k)) begin
        read_value = counter[k];
      end
    end
    if (window) begin
      read_value = request_addr[0] ? readout_data[63:32] : readout_data[31:0];
    end
    if (request_write) begin
      read_value = '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_resp_valid <= 1'b0;
    end else begin
      cfg_resp_valid <= respond;
    end
  end

  mps_clock_gate u_response_gate (
    .clk         (clk),
    .enable      (respond || !rst_n),
    .test_enable (test_enable),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk) begin
    if (!rst_n) begin
      cfg_rdata <= '0;
    end else begin
      cfg_rdata <= read_value;
    end
  end

endmodule
