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

  // fault injection for memory test runs: +sram_fault=TEXT holds bit 0 of
  // the last word at 1 on reads, in every instance when TEXT is the macro's
  // name, else in each instance whose path contains TEXT
  reg          faulty;
  reg [2047:0] fault_text;
  reg [2047:0] fault_path;
  integer      text_bytes;
  integer      position;

  // from the second March C- run on, run n has the fault in the instances of
  // place n - 2 alone, so that the fail flag of each SRAM is seen to rise on
  // its own. The place is the macro's base plus its step times the first
  // index in brackets in the path: reservoir 0, hot-table banks 1 and 2,
  // staging buffer 3, histogram bank k 4 + 2k, latency bank k 5 + 2k. When
  // TEXT names a partition (u_partitionN), only that partition's instances
  // and the top's take turns.
  localparam integer PLACE_BASE = 5;
  localparam integer PLACE_STEP = 2;
  reg          fault_given;
  reg          zeros_at_end;
  reg          ones_at_end;
  reg          word0_read;
  integer      place;
  integer      own_partition;
  integer      fault_partition;
  integer      march_marks;
  integer      march_runs;
  wire         fault_now;

  // the digit after u_partition in a path, else -1
  function integer partition_in(input [2047:0] text);
    integer at;
    begin
      partition_in = -1;
      for (at = 255; at >= 11; at = at - 1)
        if (partition_in < 0 && text[8*(at-10) +: 88] == "u_partition"
            && text[8*(at-11) +: 8] >= "0" && text[8*(at-11) +: 8] <= "9")
          partition_in = text[8*(at-11) +: 8] - "0";
    end
  endfunction

  // the first index in brackets in a path, else 0
  function integer first_index(input [2047:0] text);
    integer at;
    integer state;
    begin
      first_index = 0;
      state = 0;
      for (at = 255; at >= 0; at = at - 1)
        if (state == 0 && text[8*at +: 8] == "[")
          state = 1;
        else if (state == 1 && text[8*at +: 8] >= "0" && text[8*at +: 8] <= "9")
          first_index = first_index * 10 + text[8*at +: 8] - "0";
        else if (state == 1)
          state = 2;
    end
  endfunction

  initial begin
    faulty = 1'b0;
    fault_given = 1'b0;
    zeros_at_end = 1'b0;
    ones_at_end = 1'b0;
    word0_read = 1'b0;
    march_marks = 0;
    place = -1;
    own_partition = -1;
    fault_partition = -1;
    if ($value$plusargs("sram_fault=%s", fault_text)) begin
      $sformat(fault_path, "%m");
      fault_given = 1'b1;
      place = PLACE_BASE + PLACE_STEP * first_index(fault_path);
      own_partition = partition_in(fault_path);
      fault_partition = partition_in(fault_text);
      text_bytes = 0;
      for (position = 0; position < 256; position = position + 1)
        if (fault_text[8*position +: 8] != 8'd0)
          text_bytes = position + 1;
      if (fault_text == "fakeregfile_64x64")
        faulty = 1'b1;
      for (position = 0; position + text_bytes <= 256; position = position + 1)
        if (text_bytes > 0 && ((fault_path >> (8*position)) & ~({2048{1'b1}} << (8*text_bytes))) == fault_text)
          faulty = 1'b1;
    end
  end

  // runs of March C-: each writes word 0 twice right after a read of it and
  // a write of the opposite uniform word to the last word, whatever its data
  // background, and the tests' traffic never does. Reads are taken on the
  // write clock, which is the same clock as the read port's in this design.
  always @(posedge wclk) begin
    if (wen_in === 1'b1) begin
      if (waddr_in == 0 && word0_read && (wdata_in === {64{1'b1}} && zeros_at_end || wdata_in === 64'd0 && ones_at_end))
        march_marks <= march_marks + 1;
      zeros_at_end <= waddr_in == 6'd63 && wdata_in === 64'd0;
      ones_at_end <= waddr_in == 6'd63 && wdata_in === {64{1'b1}};
      word0_read <= 1'b0;
    end else if (ren_in === 1'b1 && raddr_in == 0)
      word0_read <= 1'b1;
  end

  always @(*)
    march_runs = (march_marks + 1) / 2;

  assign fault_now = march_runs < 2 ? faulty
                     : fault_given && place == march_runs - 2
                       && (fault_partition < 0 || own_partition < 0 || own_partition == fault_partition);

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
      rdata_out <= memory[raddr_in] | {63'd0, fault_now && raddr_in == 6'd63};
    else
      rdata_out <= 64'bx;
  end
endmodule
