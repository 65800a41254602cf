// a write cycle reads the old word, and read data after a cycle with ce_in low is unknown
module fakeram_256x64 (
  output reg [63:0] rd_out,
  input      [63:0] wd_in,
  input      [7:0]  addr_in,
  input             we_in,
  input             ce_in,
  input             clk
);
  reg [63:0] memory [0:255];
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
      if (fault_text == "fakeram_256x64")
        faulty = 1'b1;
      for (position = 0; position + text_bytes <= 256; position = position + 1)
        if (text_bytes > 0 && ((fault_path >> (8*position)) & ~({2048{1'b1}} << (8*text_bytes))) == fault_text)
          faulty = 1'b1;
    end
  end

  always @(posedge clk) begin
    if (ce_in === 1'b1 && ^addr_in !== 1'bx) begin
      if (we_in === 1'b1)
        memory[addr_in] <= wd_in;
      else if (we_in !== 1'b0)
        memory[addr_in] <= {64{1'bx}};
      rd_out <= memory[addr_in] | {63'd0, faulty && addr_in == 8'd255};
    end else begin
      // an unknown enable or address may have written any word
      if (ce_in !== 1'b0)
        for (word = 0; word < 256; word = word + 1)
          memory[word] <= {64{1'bx}};
      rd_out <= {64{1'bx}};
    end
  end
endmodule
