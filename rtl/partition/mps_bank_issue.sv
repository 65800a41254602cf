module mps_bank_issue #(
  parameter int OP_BITS     = 106,
  parameter int SOURCE_BITS = 84,
  parameter int KEY_BITS    = 19,
  parameter int INDEX_BITS  = 7
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_enable,
  input  logic                  flush,

  input  logic                  arrive0,
  input  logic                  arrive1,
  input  logic [OP_BITS-1:0]    op0,
  input  logic [OP_BITS-1:0]    op1,
  output logic                  full,

  output logic [SOURCE_BITS-1:0] start_source,
  input  logic [KEY_BITS-1:0]   start_key,
  output logic                  read_enable,
  output logic [INDEX_BITS-1:0] read_address,

  output logic                  active,
  output logic [OP_BITS-1:0]    active_op,
  output logic [KEY_BITS-1:0]   active_key,
  output logic [2:0]            active_waited,
  output logic                  forward
);

  logic [2:0]         count;
  logic               queued;
  logic [OP_BITS+2:0] head;
  logic [1:0]         push;
  logic               start;
  logic [OP_BITS-1:0] start_op;
  logic [2:0]         start_waited;
  logic               active_clk;

  assign queued = count != 3'd0;
  assign full = count == 3'd4;

  // start the queue head, or else the first arrival
  assign start = (queued || arrive0 || arrive1) && !flush;

  always_comb begin
    if (queued) begin
      start_op = head[OP_BITS-1:0];
      start_waited = head[OP_BITS+2:OP_BITS];
    end else if (arrive0) begin
      start_op = op0;
      start_waited = 3'd0;
    end else begin
      start_op = op1;
      start_waited = 3'd0;
    end
  end

  // the key is formed outside from the low bits of the operation
  assign start_source = start_op[SOURCE_BITS-1:0];

  // arrivals that do not start join the queue in lane order
  // the bank starts one operation every cycle, so the wait is the queue position
  assign push[0] = queued && arrive0;
  assign push[1] = arrive1 && (queued || arrive0);

  mps_conflict_queue #(
    .WIDTH (OP_BITS + 3)
  ) u_queue (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .flush       (flush),
    .pop         (queued),
    .push        (push),
    .push_data0  ({count, op0}),
    .push_data1  ({count + {2'd0, arrive0}, op1}),
    .count       (count),
    .head        (head)
  );

  assign read_enable = start;
  assign read_address = start_key[INDEX_BITS-1:0];

  // back-to-back operations on one entry take the written entry from the forwarding register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      forward <= 1'b0;
    end else begin
      active <= start;
      forward <= start && active && start_key[INDEX_BITS-1:0] == active_key[INDEX_BITS-1:0];
    end
  end

  mps_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (start),
    .test_enable (test_enable),
    .gated_clk   (active_clk)
  );

  always_ff @(posedge active_clk) begin
    active_op <= start_op;
    active_key <= start_key;
    active_waited <= start_waited;
  end

endmodule
