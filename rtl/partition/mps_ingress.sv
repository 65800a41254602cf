module mps_ingress #(
  parameter int NUM_BANKS = 4
) (
  input  logic                                  clk,
  input  logic                                  rst_n,

  input  logic                                  rec0_valid,
  input  logic [47:0]                           rec0_pc,
  input  logic [47:0]                           rec0_addr,
  input  logic [2:0]                            rec0_level,
  input  logic [11:0]                           rec0_latency,
  input  logic                                  rec0_hart,
  input  logic                                  rec1_valid,
  input  logic [47:0]                           rec1_pc,
  input  logic [47:0]                           rec1_addr,
  input  logic [2:0]                            rec1_level,
  input  logic [11:0]                           rec1_latency,
  input  logic                                  rec1_hart,

  input  logic                                  blocked,
  input  logic                                  enable,
  input  logic [1:0]                            mute,
  input  logic [7:0]                            level_mask,
  input  logic [11:0]                           min_latency,

  output logic [1:0]                            accepted,
  output logic [1:0]                            qualify,
  output logic [1:0]                            hart,
  output logic [1:0][47:0]                      pc,
  output logic [1:0][47:0]                      addr,
  output logic [1:0][2:0]                       level,
  output logic [1:0][11:0]                      latency,
  output logic [1:0][3:0]                       level_slot,
  output logic [1:0][5:0]                       bucket,
  output logic [1:0][$clog2(NUM_BANKS)-1:0]     hist_bank,
  output logic [1:0][$clog2(NUM_BANKS)-1:0]     lat_bank,
  output logic                                  same_hist_key,
  output logic                                  same_lat_key
);

  localparam int BANK_BITS = $clog2(NUM_BANKS);

  logic [1:0]       rec_valid;
  logic [1:0][47:0] rec_pc;
  logic [1:0][47:0] rec_addr;
  logic [1:0][2:0]  rec_level;
  logic [1:0][11:0] rec_latency;
  logic [1:0]       rec_hart;

  logic [1:0]                rec_accepted;
  logic [1:0]                rec_qualify;
  logic [1:0][35:0]          rec_page;
  logic [1:0][2:0]           rec_hist_select;
  logic [1:0][2:0]           rec_lat_select;
  logic [1:0][BANK_BITS-1:0] rec_hist_bank;
  logic [1:0][BANK_BITS-1:0] rec_lat_bank;
  logic [1:0][3:0]           rec_level_slot;
  logic [1:0][5:0]           rec_bucket;

  // edge 1: south edge registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rec_valid <= '0;
    end else begin
      rec_valid <= {rec1_valid, rec0_valid};
    end
  end

  always_ff @(posedge clk) begin
    rec_pc <= {rec1_pc, rec0_pc};
    rec_addr <= {rec1_addr, rec0_addr};
    rec_level <= {rec1_level, rec0_level};
    rec_latency <= {rec1_latency, rec0_latency};
    rec_hart <= {rec1_hart, rec0_hart};
  end

  // bank selects; index and tag are formed again in the bank from the key
  for (genvar lane = 0; lane < 2; lane++) begin : g_key
    assign rec_page[lane] = rec_addr[lane][47:12];

    /* verilator lint_off PINCONNECTEMPTY */
    mps_hist_key u_hist_key (
      .pc     (rec_pc[lane]),
      .page   (rec_page[lane]),
      .select (rec_hist_select[lane]),
      .index  (),
      .tag    ()
    );

    mps_lat_key u_lat_key (
      .pc     (rec_pc[lane]),
      .select (rec_lat_select[lane]),
      .index  (),
      .tag    ()
    );
    /* verilator lint_on PINCONNECTEMPTY */
  end

  // filter and increments
  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      rec_accepted[lane] = rec_valid[lane] && !blocked;
      rec_qualify[lane] = rec_accepted[lane] && enable && !mute[rec_hart[lane]] && level_mask[rec_level[lane]]
                          && rec_latency[lane] >= min_latency && rec_latency[lane] != 12'hfff;
      rec_hist_bank[lane] = BANK_BITS'({1'b0, rec_hist_select[lane]} % 4'(NUM_BANKS));
      rec_lat_bank[lane] = BANK_BITS'({1'b0, rec_lat_select[lane]} % 4'(NUM_BANKS));

      rec_level_slot[lane] = '0;
      rec_level_slot[lane][(rec_level[lane] > 3'd3) ? 2'd3 : rec_level[lane][1:0]] = 1'b1;

      rec_bucket[lane][0] = rec_latency[lane] < 12'd32;
      rec_bucket[lane][1] = rec_latency[lane] >= 12'd32 && rec_latency[lane] < 12'd64;
      rec_bucket[lane][2] = rec_latency[lane] >= 12'd64 && rec_latency[lane] < 12'd128;
      rec_bucket[lane][3] = rec_latency[lane] >= 12'd128 && rec_latency[lane] < 12'd256;
      rec_bucket[lane][4] = rec_latency[lane] >= 12'd256 && rec_latency[lane] < 12'd512;
      rec_bucket[lane][5] = rec_latency[lane] >= 12'd512;
    end
  end

  // edge 2: filter result and bank selects
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accepted <= '0;
      qualify <= '0;
    end else begin
      accepted <= rec_accepted;
      qualify <= rec_qualify;
    end
  end

  always_ff @(posedge clk) begin
    hart <= rec_hart;
    pc <= rec_pc;
    addr <= rec_addr;
    level <= rec_level;
    latency <= rec_latency;
    level_slot <= rec_level_slot;
    bucket <= rec_bucket;
    hist_bank <= rec_hist_bank;
    lat_bank <= rec_lat_bank;
    same_lat_key <= rec_pc[0] == rec_pc[1];
    same_hist_key <= rec_pc[0] == rec_pc[1] && rec_page[0] == rec_page[1];
  end

endmodule
