module mps_regfile #(
  parameter int WORDS = 128
) (
  input  logic                     clk,
  input  logic                     read_enable,
  input  logic [$clog2(WORDS)-1:0] read_address,
  output logic [63:0]              read_data,
  input  logic                     write_enable,
  input  logic [$clog2(WORDS)-1:0] write_address,
  input  logic [63:0]              write_data,
  input  logic                     bist_active,
  input  logic                     bist_read,
  input  logic                     bist_write,
  input  logic [7:0]               bist_address,
  input  logic                     bist_pattern,
  input  logic                     bist_clear,
  output logic                     bist_fail
);

  localparam int ADDRESS_BITS = $clog2(WORDS);

  logic                    bist_in_range;
  logic                    macro_read_enable;
  logic [ADDRESS_BITS-1:0] macro_read_address;
  logic                    macro_write_enable;
  logic [ADDRESS_BITS-1:0] macro_write_address;
  logic [63:0]             macro_write_data;
  logic                    compare_valid;
  logic                    compare_pattern;
  logic                    mismatch;

  // bist mux
  assign bist_in_range = {1'b0, bist_address} < 9'(WORDS);
  assign macro_read_enable = bist_active ? bist_read & bist_in_range : read_enable;
  assign macro_read_address = bist_active ? bist_address[ADDRESS_BITS-1:0] : read_address;
  assign macro_write_enable = bist_active ? bist_write & bist_in_range : write_enable;
  assign macro_write_address = bist_active ? bist_address[ADDRESS_BITS-1:0] : write_address;
  assign macro_write_data = bist_active ? {64{bist_pattern}} : write_data;

  // macro
  generate
    if (WORDS == 128) begin : macro_128x64
      fakeregfile_128x64 u_macro (
        .rclk      (clk),
        .ren_in    (macro_read_enable),
        .raddr_in  (macro_read_address),
        .rdata_out (read_data),
        .wclk      (clk),
        .wen_in    (macro_write_enable),
        .waddr_in  (macro_write_address),
        .wdata_in  (macro_write_data),
        .wmask_in  ({64{1'b1}})
      );
    end else if (WORDS == 64) begin : macro_64x64
      fakeregfile_64x64 u_macro (
        .rclk      (clk),
        .ren_in    (macro_read_enable),
        .raddr_in  (macro_read_address),
        .rdata_out (read_data),
        .wclk      (clk),
        .wen_in    (macro_write_enable),
        .waddr_in  (macro_write_address),
        .wdata_in  (macro_write_data),
        .wmask_in  ({64{1'b1}})
      );
    end else begin : macro_missing
      mps_regfile_size_not_in_kit u_macro ();
    end
  endgenerate

  // read compare
  always_ff @(posedge clk) begin
    compare_valid <= bist_active & bist_read & bist_in_range;
    compare_pattern <= bist_pattern;
  end

  assign mismatch = compare_valid & (read_data != {64{compare_pattern}});

  always_ff @(posedge clk) begin
    if (bist_clear) begin
      bist_fail <= 1'b0;
    end else if (mismatch) begin
      bist_fail <= 1'b1;
    end
  end

endmodule
