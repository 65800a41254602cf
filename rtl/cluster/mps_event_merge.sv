module mps_event_merge (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_enable,

  input  logic [3:0]       part_evt_valid,
  output logic [3:0]       part_evt_ready,
  input  logic [3:0]       part_evt_table,
  input  logic [3:0][47:0] part_evt_pc,
  input  logic [3:0][35:0] part_evt_page,
  input  logic [3:0][9:0]  part_evt_count,
  input  logic [3:0][47:0] part_evt_detail,
  input  logic [3:0][4:0]  part_evt_wait,

  output logic             evt_valid,
  output logic [1:0]       evt_partition,
  output logic             evt_table,
  output logic [47:0]      evt_pc,
  output logic [35:0]      evt_page,
  output logic [9:0]       evt_count,
  output logic [47:0]      evt_detail,
  output logic [4:0]       evt_wait
);

  logic [3:0]       head_valid;
  logic [3:0]       head_table;
  logic [3:0][47:0] head_pc;
  logic [3:0][35:0] head_page;
  logic [3:0][9:0]  head_count;
  logic [3:0][47:0] head_detail;
  logic [3:0][4:0]  head_wait;
  logic [3:0]       pop;
  logic [1:0]       last_grant;
  logic [1:0]       grant;
  logic [1:0]       candidate;
  logic             granted;
  logic             output_clk;

  // input buffers, one beside each partition
  for (genvar p = 0; p < 4; p++) begin : gen_buffer
    mps_event_buffer u_buffer (
      .clk         (clk),
      .rst_n       (rst_n),
      .test_enable (test_enable),
      .in_valid    (part_evt_valid[p]),
      .in_ready    (part_evt_ready[p]),
      .in_table    (part_evt_table[p]),
      .in_pc       (part_evt_pc[p]),
      .in_page     (part_evt_page[p]),
      .in_count    (part_evt_count[p]),
      .in_detail   (part_evt_detail[p]),
      .in_wait     (part_evt_wait[p]),
      .head_valid  (head_valid[p]),
      .head_table  (head_table[p]),
      .head_pc     (head_pc[p]),
      .head_page   (head_page[p]),
      .head_count  (head_count[p]),
      .head_detail (head_detail[p]),
      .head_wait   (head_wait[p]),
      .pop         (pop[p])
    );
  end

  // round-robin arbiter
  always_comb begin
    granted = 1'b0;
    grant = last_grant;
    for (int step = 1; step <= 4; step++) begin
      candidate = last_grant + 2'(step);
      if (!granted && head_valid[candidate]) begin
        granted = 1'b1;
        grant = candidate;
      end
    end
  end

  always_comb begin
    pop = '0;
    pop[grant] = granted;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_grant <= 2'd3;
      evt_valid <= 1'b0;
    end else begin
      evt_valid <= granted;
      if (granted) begin
        last_grant <= grant;
      end
    end
  end

  // output register
  mps_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (granted),
    .test_enable (test_enable),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    evt_partition <= grant;
    evt_table <= head_table[grant];
    evt_pc <= head_pc[grant];
    evt_page <= head_page[grant];
    evt_count <= head_count[grant];
    evt_detail <= head_detail[grant];
    evt_wait <= head_wait[grant];
  end

endmodule
