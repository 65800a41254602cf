module mps_reservoir (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_enable,
  input  logic                  flush,
  input  logic                  restart,
  input  logic                  init_active,
  input  logic [7:0]            init_address,

  input  logic [1:0]            qualify,
  input  logic [1:0]            hart,
  input  logic [1:0][47:0]      pc,
  input  logic [1:0][47:0]      addr,
  input  logic [1:0][2:0]       level,
  input  logic [1:0][11:0]      latency,

  input  logic [1:0]            freeze,
  input  logic                  seed_write,
  input  logic [31:0]           seed_value,
  output logic [1:0][1:0]       skipped,
  output logic [1:0][23:0]      seen,
  output logic [1:0]            drained,

  input  logic                  readout_request,
  input  logic [7:0]            readout_word,
  output logic                  readout_valid,
  output logic [63:0]           readout_data,

  input  logic                  bist_active,
  input  logic                  bist_read,
  input  logic                  bist_write,
  input  logic [7:0]            bist_address,
  input  logic                  bist_pattern,
  input  logic                  bist_clear,
  output logic                  bist_fail
);

  localparam int ENTRY_BITS = 118;

  logic [1:0][31:0] lfsr;
  logic [3:0]       queue_words;
  logic             room;
  logic [1:0]       candidate;
  logic [1:0]       offer;
  logic             offer_any;
  logic [1:0][24:0] scale;
  logic             offer_lane;
  logic             offer_hart;
  logic [23:0]      offer_seen;
  logic [24:0]      offer_scale;
  logic             decide1_clk;
  logic             decide2_clk;
  logic [31:0]      offer_state;
  logic [31:0]      stepped_state;

  logic             decide1_valid;
  logic             decide1_hart;
  logic             decide1_small;
  logic [5:0]       decide1_slot;
  logic [23:0]      decide1_random;
  logic [24:0]      decide1_scale;
  logic [110:0]     decide1_record;

  logic             decide2_valid;
  logic             decide2_hart;
  logic             decide2_small;
  logic [5:0]       decide2_slot;
  logic [30:0]      decide2_product0;
  logic [29:0]      decide2_product1;
  logic [29:0]      decide2_product2;
  logic [29:0]      decide2_product3;
  logic [110:0]     decide2_record;
  logic [24:0]      scaled;
  logic             decide_write;
  logic [5:0]       decide_slot;

  logic [2:0]                 count;
  logic [1:0]                 head_pointer;
  logic                       head_half;
  logic [3:0]                 entry_load;
  logic [3:0][ENTRY_BITS-1:0] entry_data;
  logic [3:0]                 entry_used;
  logic [ENTRY_BITS-1:0]      head;
  logic                       head_hart;
  logic [5:0]                 head_slot;
  logic [2:0]                 head_level;
  logic [11:0]                head_latency;
  logic [47:0]                head_pc;
  logic [47:0]                head_addr;

  logic             readout_issue;
  logic             queue_write;
  logic             sram_enable;
  logic             sram_write;
  logic [7:0]       sram_address;
  logic [63:0]      sram_write_data;

  // offer: one record a cycle, lane 0 first, with two words free for it and each record being decided
  assign queue_words = {count, 1'b0} - {3'd0, head_half};
  assign room = queue_words + {1'b0, decide1_valid, 1'b0} + {1'b0, decide2_valid, 1'b0} <= 4'd6;
  assign candidate[0] = qualify[0] && !freeze[hart[0]];
  assign candidate[1] = qualify[1] && !freeze[hart[1]];
  assign offer[0] = candidate[0] && room;
  assign offer[1] = candidate[1] && !candidate[0] && room;
  assign offer_any = offer != 2'b00;
  assign offer_lane = !candidate[0];
  assign offer_hart = hart[offer_lane];
  assign scale[0] = {1'b0, seen[0]} + 25'd1;
  assign scale[1] = {1'b0, seen[1]} + 25'd1;
  assign offer_seen = seen[offer_hart];
  assign offer_scale = scale[offer_hart];
  assign offer_state = lfsr[offer_hart];
  assign stepped_state = offer_state[0] ? ({1'b0, offer_state[31:1]} ^ 32'h80200003) : {1'b0, offer_state[31:1]};

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      skipped[h] = {1'b0, qualify[0] && !offer[0] && hart[0] == h[0]} + {1'b0, qualify[1] && !offer[1] && hart[1] == h[0]};
    end
  end

  // samplers
  always_ff @(posedge clk) begin
    if (!rst_n || restart) begin
      seen <= '0;
      lfsr[0] <= 32'h00000001;
      lfsr[1] <= 32'hfffffffe;
    end else begin
      for (int h = 0; h < 2; h++) begin
        if (offer_any && offer_hart == h[0] && seen[h] != 24'hffffff) begin
          seen[h] <= scale[h][23:0];
        end
      end
      if (seed_write) begin
        lfsr[0] <= (seed_value == 32'd0) ? 32'd1 : seed_value;
        lfsr[1] <= (seed_value == 32'hffffffff) ? 32'd1 : ~seed_value;
      end else if (offer_any) begin
        lfsr[offer_hart] <= stepped_state;
      end
    end
  end

  // decision, the 24x25 multiply split over two stages
  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      decide1_valid <= 1'b0;
      decide2_valid <= 1'b0;
    end else begin
      decide1_valid <= offer_any;
      decide2_valid <= decide1_valid;
    end
  end

  mps_clock_gate u_decide1_gate (
    .clk         (clk),
    .enable      (offer_any),
    .test_enable (test_enable),
    .gated_clk   (decide1_clk)
  );

  always_ff @(posedge decide1_clk) begin
    decide1_hart <= offer_hart;
    decide1_small <= offer_seen < 24'd64;
    decide1_slot <= offer_seen[5:0];
    decide1_random <= stepped_state[23:0];
    decide1_scale <= offer_scale;
    decide1_record <= {level[offer_lane], latency[offer_lane], pc[offer_lane], addr[offer_lane]};
  end

  mps_clock_gate u_decide2_gate (
    .clk         (clk),
    .enable      (decide1_valid),
    .test_enable (test_enable),
    .gated_clk   (decide2_clk)
  );

  always_ff @(posedge decide2_clk) begin
    decide2_hart <= decide1_hart;
    decide2_small <= decide1_small;
    decide2_slot <= decide1_slot;
    decide2_product0 <= {7'd0, decide1_random} * {24'd0, decide1_scale[6:0]};
    decide2_product1 <= {6'd0, decide1_random} * {24'd0, decide1_scale[12:7]};
    decide2_product2 <= {6'd0, decide1_random} * {24'd0, decide1_scale[18:13]};
    decide2_product3 <= {6'd0, decide1_random} * {24'd0, decide1_scale[24:19]};
    decide2_record <= decide1_record;
  end

  assign scaled = 25'(({18'd0, decide2_product0} + {12'd0, decide2_product1, 7'd0} + {6'd0, decide2_product2, 13'd0}
                       + {decide2_product3, 19'd0}) >> 24);
  assign decide_write = decide2_valid && (decide2_small || scaled[24:6] == 19'd0);
  assign decide_slot = decide2_small ? decide2_slot : scaled[5:0];

  // write queue of four records, two words each
  for (genvar i = 0; i < 4; i++) begin : g_entry
    logic                  entry_clk;
    logic [ENTRY_BITS-1:0] data;

    assign entry_load[i] = decide_write && head_pointer + count[1:0] == 2'(i);
    assign entry_used[i] = 3'(2'(2'(i) - head_pointer)) < count;

    mps_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (entry_load[i]),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data <= {decide2_hart, decide_slot, decide2_record};
    end

    assign entry_data[i] = data;
  end

  assign head = entry_data[head_pointer];
  assign {head_hart, head_slot, head_level, head_latency, head_pc, head_addr} = head;

  // single port: sweep, then readout, then queued writes
  assign readout_issue = !init_active && readout_request && !readout_valid;
  assign queue_write = !init_active && !readout_issue && count != 3'd0;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      count <= '0;
      head_pointer <= '0;
      head_half <= 1'b0;
    end else begin
      count <= count + {2'd0, decide_write} - {2'd0, queue_write && head_half};
      if (queue_write) begin
        head_half <= !head_half;
        head_pointer <= head_pointer + {1'b0, head_half};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      readout_valid <= 1'b0;
    end else begin
      readout_valid <= readout_issue && !flush;
    end
  end

  always_comb begin
    sram_enable = init_active || readout_issue || queue_write;
    sram_write = !readout_issue;
    if (init_active) begin
      sram_address = init_address;
      sram_write_data = '0;
    end else if (readout_issue) begin
      sram_address = readout_word;
      sram_write_data = '0;
    end else begin
      sram_address = {head_hart, head_slot, head_half};
      sram_write_data = head_half ? {16'd0, head_addr} : {1'b1, head_level, head_latency, head_pc};
    end
  end

  mps_sram #(
    .WORDS (256),
    .BITS  (64)
  ) u_sram (
    .clk          (clk),
    .enable       (sram_enable),
    .write        (sram_write),
    .address      (sram_address),
    .write_data   (sram_write_data),
    .read_data    (readout_data),
    .bist_active  (bist_active),
    .bist_read    (bist_read),
    .bist_write   (bist_write),
    .bist_address (bist_address),
    .bist_pattern (bist_pattern),
    .bist_clear   (bist_clear),
    .bist_fail    (bist_fail)
  );

  // drained status per hart
  always_comb begin
    for (int h = 0; h < 2; h++) begin
      drained[h] = freeze[h];
      if (decide1_valid && decide1_hart == h[0]) begin
        drained[h] = 1'b0;
      end
      if (decide2_valid && decide2_hart == h[0]) begin
        drained[h] = 1'b0;
      end
      for (int i = 0; i < 4; i++) begin
        if (entry_used[i] && entry_data[i][ENTRY_BITS-1] == h[0]) begin
          drained[h] = 1'b0;
        end
      end
    end
  end

endmodule
