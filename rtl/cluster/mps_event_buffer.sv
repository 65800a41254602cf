module mps_event_buffer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,

  input  logic        in_valid,
  output logic        in_ready,
  input  logic        in_table,
  input  logic [47:0] in_pc,
  input  logic [35:0] in_page,
  input  logic [9:0]  in_count,
  input  logic [47:0] in_detail,
  input  logic [4:0]  in_wait,

  output logic        head_valid,
  output logic        head_table,
  output logic [47:0] head_pc,
  output logic [35:0] head_page,
  output logic [9:0]  head_count,
  output logic [47:0] head_detail,
  output logic [4:0]  head_wait,
  input  logic        pop
);

  logic         push;
  logic         tail_valid;
  logic         head_from_input;
  logic         head_from_tail;
  logic         tail_from_input;
  logic         head_valid_next;
  logic         tail_valid_next;
  logic         head_clk;
  logic         tail_clk;
  logic [142:0] in_fields;
  logic [142:0] tail_fields;
  logic [4:0]   tail_wait;
  logic [4:0]   head_wait_more;
  logic [4:0]   tail_wait_more;

  // two entries, the head always in the first
  assign push = in_valid && in_ready;
  assign head_from_input = push && (!head_valid || pop);
  assign head_from_tail = pop && tail_valid;
  assign tail_from_input = push && head_valid && !pop;
  assign head_valid_next = push || tail_valid || (head_valid && !pop);
  assign tail_valid_next = tail_from_input || (tail_valid && !pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      tail_valid <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      head_valid <= head_valid_next;
      tail_valid <= tail_valid_next;
      in_ready <= !(head_valid_next && tail_valid_next);
    end
  end

  // waiting cycles, saturating
  assign head_wait_more = head_wait == 5'd31 ? head_wait : head_wait + 5'd1;
  assign tail_wait_more = tail_wait == 5'd31 ? tail_wait : tail_wait + 5'd1;

  always_ff @(posedge clk) begin
    if (head_from_input) begin
      head_wait <= in_wait;
    end else if (head_from_tail) begin
      head_wait <= tail_wait_more;
    end else begin
      head_wait <= head_wait_more;
    end
    if (tail_from_input) begin
      tail_wait <= in_wait;
    end else begin
      tail_wait <= tail_wait_more;
    end
  end

  // entry storage
  assign in_fields = {in_table, in_pc, in_page, in_count, in_detail};

  mps_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_from_input || head_from_tail),
    .test_enable (test_enable),
    .gated_clk   (head_clk)
  );

  mps_clock_gate u_tail_gate (
    .clk         (clk),
    .enable      (tail_from_input),
    .test_enable (test_enable),
    .gated_clk   (tail_clk)
  );

  always_ff @(posedge head_clk) begin
    if (head_from_tail) begin
      {head_table, head_pc, head_page, head_count, head_detail} <= tail_fields;
    end else begin
      {head_table, head_pc, head_page, head_count, head_detail} <= in_fields;
    end
  end

  always_ff @(posedge tail_clk) begin
    tail_fields <= in_fields;
  end

endmodule
