module mps_event_slot #(
  parameter int DATA_BITS = 114
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_enable,

  input  logic                 capture,
  input  logic                 make,
  input  logic [DATA_BITS-1:0] make_data,
  input  logic [2:0]           make_waited,

  input  logic                 grant,
  output logic                 valid,
  output logic [DATA_BITS-1:0] data,
  output logic [4:0]           waited,
  output logic                 dropped
);

  logic free;
  logic load;
  logic data_clk;

  // the slot frees on the edge that passes its event on; a free slot captures every
  // operation, because make comes too late for the clock gate
  assign free = !valid || grant;
  assign load = capture && free;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= 1'b0;
      dropped <= 1'b0;
      waited <= '0;
    end else begin
      valid <= !free || make;
      dropped <= make && !free;
      if (load) begin
        waited <= {2'b00, make_waited};
      end else if (valid && !grant && waited != 5'd31) begin
        waited <= waited + 5'd1;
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
    data <= make_data;
  end

endmodule
