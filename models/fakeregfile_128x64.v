// a read and a write of one address on the same edge return the old data
module fakeregfile_128x64 (
  output reg [63:0] rdata_out,
  input      [63:0] wdata_in,
  input      [6:0]  raddr_in,
  input      [6:0]  waddr_in,
  input      [63:0] wmask_in,
  input             wen_in,
  input             ren_in,
  input             wclk,
  input             rclk
);
  reg [63:0] memory [0:127];
  integer word;

  // fault injection for memory test runs: +sram_fault=TEXT holds bit 0 of
  // the last word at 1 on reads, in every instance when TEXT is the macro's
  // name, else in each instance whose path contains TEXT
  reg          faulty;
  reg [2047:0] fault_text;
  reg [2047:0] fault_path;
  integer      text_bytes;
  integer      position;

  initial begin
    faulty = 1'b0;
    if ($value$plusargs("sram_fault=%s", fault_text)) begin
      $sformat(fault_path, "%m");
      text_bytes = 0;
      for (position = 0; position < 256; position = position + 1)
        if (fault_text[8*position +: 8] != 8'd0)
          text_bytes = position + 1;
      if (fault_text == "fakeregfile_128x64")
        faulty = 1'b1;
      for (position = 0; position + text_bytes <= 256; position = position + 1)
        if (text_bytes > 0 && ((fault_path >> (8*position)) & ~({2048{1'b1}} << (8*text_bytes))) == fault_text)
          faulty = 1'b1;
    end
  end

  // write port
  always @(posedge wclk) begin
    if (wen_in === 1'b1 && ^waddr_in !== 1'bx)
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    else if (wen_in !== 1'b0)
      for (word = 0; word < 128; word = word + 1)
        memory[word] <= 64'bx;
  end

  // read port, unknown after a cycle without a read
  always @(posedge rclk) begin
    if (ren_in === 1'b1)
      rdata_out <= memory[raddr_in] | {63'd0, faulty && raddr_in == 7'd127};
    else
      rdata_out <= 64'bx;
  end
endmodule
