module mps_event_queue #(
  parameter int NUM_BANKS = 4
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         test_enable,

  input  logic [NUM_BANKS-1:0]         hist_valid,
  input  logic [NUM_BANKS-1:0][47:0]   hist_pc,
  input  logic [NUM_BANKS-1:0][35:0]   hist_page,
  input  logic [NUM_BANKS-1:0][9:0]    hist_count,
  input  logic [NUM_BANKS-1:0][19:0]   hist_sum,
  input  logic [NUM_BANKS-1:0][4:0]    hist_waited,
  output logic [NUM_BANKS-1:0]         hist_grant,
  input  logic [NUM_BANKS-1:0]         lat_valid,
  input  logic [NUM_BANKS-1:0][47:0]   lat_pc,
  input  logic [NUM_BANKS-1:0][9:0]    lat_count,
  input  logic [NUM_BANKS-1:0][47:0]   lat_buckets,
  input  logic [NUM_BANKS-1:0][4:0]    lat_waited,
  output logic [NUM_BANKS-1:0]         lat_grant,

  output logic                         evt_valid,
  input  logic                         evt_ready,
  output logic                         evt_table,
  output logic [47:0]                  evt_pc,
  output logic [35:0]                  evt_page,
  output logic [9:0]                   evt_count,
  output logic [47:0]                  evt_detail,
  output logic [4:0]                   evt_wait,
  output logic                         sent
);

  localparam int SLOTS = 2 * NUM_BANKS;

  logic [SLOTS-1:0] request;
  logic [SLOTS-1:0] after_last;
  logic [SLOTS-1:0] masked;
  logic [SLOTS-1:0] pick;
  logic             output_free;
  logic             load;
  logic             data_clk;

  logic             pick_table;
  logic [47:0]      pick_pc;
  logic [35:0]      pick_page;
  logic [9:0]       pick_count;
  logic [47:0]      pick_detail;
  logic [4:0]       pick_waited;

  // round robin, histogram banks first, then latency banks
  assign request = {lat_valid, hist_valid};
  assign masked = request & after_last;
  assign pick = (masked != '0) ? (masked & (~masked + 1'b1)) : (request & (~request + 1'b1));

  assign output_free = !evt_valid || evt_ready;
  assign load = output_free && request != '0;
  assign hist_grant = output_free ? pick[NUM_BANKS-1:0] : '0;
  assign lat_grant = output_free ? pick[SLOTS-1:NUM_BANKS] : '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      after_last <= '1;
    end else if (load) begin
      after_last <= ~(pick | (pick - 1'b1));
    end
  end

  always_comb begin
    pick_table = pick[SLOTS-1:NUM_BANKS] != '0;
    pick_pc = '0;
    pick_page = '0;
    pick_count = '0;
    pick_detail = '0;
    pick_waited = '0;
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      pick_pc = pick_pc | (hist_pc[bank] & {48{pick[bank]}}) | (lat_pc[bank] & {48{pick[NUM_BANKS+bank]}});
      pick_page = pick_page | (hist_page[bank] & {36{pick[bank]}});
      pick_count = pick_count | (hist_count[bank] & {10{pick[bank]}}) | (lat_count[bank] & {10{pick[NUM_BANKS+bank]}});
      pick_detail = pick_detail | ({28'd0, hist_sum[bank]} & {48{pick[bank]}}) | (lat_buckets[bank] & {48{pick[NUM_BANKS+bank]}});
      pick_waited = pick_waited | (hist_waited[bank] & {5{pick[bank]}}) | (lat_waited[bank] & {5{pick[NUM_BANKS+bank]}});
    end
  end

  // edge 5: north edge output register, held until evt_ready
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      evt_valid <= 1'b0;
      evt_wait <= '0;
      sent <= 1'b0;
    end else begin
      evt_valid <= load || !output_free;
      sent <= evt_valid && evt_ready;
      if (load) begin
        evt_wait <= pick_waited;
      end else if (evt_valid && !evt_ready && evt_wait != 5'd31) begin
        evt_wait <= evt_wait + 5'd1;
      end
    end
  end

  mps_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (test_enable),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    evt_table <= pick_table;
    evt_pc <= pick_pc;
    evt_page <= pick_page;
    evt_count <= pick_count;
    evt_detail <= pick_detail;
  end

endmodule
