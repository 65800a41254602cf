// a read and a write of one address on the same edge return the old data
module fakeregfile_64x64 (
  output reg [63:0] rdata_out,
  input      [63:0] wdata_in,
  input      [5:0]  raddr_in,
  input      [5:0]  waddr_in,
  input      [63:0] wmask_in,
  input             wen_in,
  input             ren_in,
  input             wclk,
  input             rclk
);
  reg [63:0] memory [0:63];
  integer word;

  // write port
  always @(posedge wclk) begin
    if (wen_in === 1'b1 && ^waddr_in !== 1'bx)
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    else if (wen_in !== 1'b0)
      for (word = 0; word < 64; word = word + 1)
        memory[word] <= 64'bx;
  end

  // read port, unknown after a cycle without a read
  always @(posedge rclk) begin
    if (ren_in === 1'b1)
      rdata_out <= memory[raddr_in];
    else
      rdata_out <= 64'bx;
  end
endmodule
