module mps_table_init (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       restart,
  output logic       busy,
  output logic [7:0] address
);

  always_ff @(posedge clk) begin
    if (!rst_n || restart) begin
      busy <= 1'b1;
      address <= '0;
    end else if (busy) begin
      busy <= address != 8'hff;
      address <= address + 8'd1;
    end
  end

endmodule
