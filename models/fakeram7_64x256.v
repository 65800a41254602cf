// a write cycle reads the old word, and read data after a cycle with ce_in low is unknown
module fakeram7_64x256 (
  output reg [255:0] rd_out,
  input      [255:0] wd_in,
  input      [5:0]   addr_in,
  input              we_in,
  input              ce_in,
  input              clk
);
  reg [255:0] memory [0:63];
  integer word;

  always @(posedge clk) begin
    if (ce_in === 1'b1 && ^addr_in !== 1'bx) begin
      if (we_in === 1'b1)
        memory[addr_in] <= wd_in;
      else if (we_in !== 1'b0)
        memory[addr_in] <= {256{1'bx}};
      rd_out <= memory[addr_in];
    end else begin
      // an unknown enable or address may have written any word
      if (ce_in !== 1'b0)
        for (word = 0; word < 64; word = word + 1)
          memory[word] <= {256{1'bx}};
      rd_out <= {256{1'bx}};
    end
  end
endmodule
