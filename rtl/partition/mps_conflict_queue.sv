module mps_conflict_queue #(
  parameter int WIDTH = 128
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_enable,
  input  logic             flush,
  input  logic             pop,
  input  logic [1:0]       push,
  input  logic [WIDTH-1:0] push_data0,
  input  logic [WIDTH-1:0] push_data1,
  output logic [2:0]       count,
  output logic [WIDTH-1:0] head
);

  logic [1:0]            head_pointer;
  logic [1:0]            first_slot;
  logic [1:0]            second_slot;
  logic [1:0]            data1_slot;
  logic [3:0][WIDTH-1:0] slot_data;

  // data0 goes first when both are pushed; a full queue wraps first_slot onto
  // the head, which pops on the same edge
  assign first_slot = head_pointer + count[1:0];
  assign second_slot = first_slot + 2'd1;
  assign data1_slot = push[0] ? second_slot : first_slot;

  for (genvar i = 0; i < 4; i++) begin : g_slot
    logic             slot_clk;
    logic             take_data0;
    logic             take_data1;
    logic [WIDTH-1:0] data;

    assign take_data0 = push[0] && first_slot == 2'(i);
    assign take_data1 = push[1] && data1_slot == 2'(i);

    mps_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (take_data0 || take_data1),
      .test_enable (test_enable),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      if (take_data0) begin
        data <= push_data0;
      end else begin
        data <= push_data1;
      end
    end

    assign slot_data[i] = data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      count <= '0;
      head_pointer <= '0;
    end else begin
      count <= count - {2'd0, pop} + {2'd0, push[0]} + {2'd0, push[1]};
      head_pointer <= head_pointer + {1'b0, pop};
    end
  end

  assign head = slot_data[head_pointer];

endmodule
