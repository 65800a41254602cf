module mps_sram #(
  parameter int WORDS = 256,
  parameter int BITS  = 64
) (
  input  logic                     clk,
  input  logic                     enable,
  input  logic                     write,
  input  logic [$clog2(WORDS)-1:0] address,
  input  logic [BITS-1:0]          write_data,
  output logic [BITS-1:0]          read_data,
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
  logic                    macro_enable;
  logic                    macro_write;
  logic [ADDRESS_BITS-1:0] macro_address;
  logic [BITS-1:0]         macro_write_data;
  logic                    compare_valid;
  logic                    compare_pattern;
  logic                    mismatch;

  // bist mux
  assign bist_in_range = {1'b0, bist_address} < 9'(WORDS);
  assign macro_enable = bist_active ? (bist_read | bist_write) & bist_in_range : enable;
  assign macro_write = bist_active ? bist_write : write;
  assign macro_address = bist_active ? bist_address[ADDRESS_BITS-1:0] : address;
  assign macro_write_data = bist_active ? {BITS{bist_pattern}} : write_data;

  // macro
  generate
    if (WORDS == 256 && BITS == 64) begin : macro_256x64
      fakeram_256x64 u_macro (
        .clk     (clk),
        .ce_in   (macro_enable),
        .we_in   (macro_write),
        .addr_in (macro_address),
        .wd_in   (macro_write_data),
        .rd_out  (read_data)
      );
    end else if (WORDS == 256 && BITS == 128) begin : macro_256x128
      fakeram_256x128 u_macro (
        .clk     (clk),
        .ce_in   (macro_enable),
        .we_in   (macro_write),
        .addr_in (macro_address),
        .wd_in   (macro_write_data),
        .rd_out  (read_data)
      );
    end else if (WORDS == 64 && BITS == 256) begin : macro_64x256
      fakeram7_64x256 u_macro (
        .clk     (clk),
        .ce_in   (macro_enable),
        .we_in   (macro_write),
        .addr_in (macro_address),
        .wd_in   (macro_write_data),
        .rd_out  (read_data)
      );
    end else begin : macro_missing
      mps_sram_size_not_in_kit u_macro ();
    end
  endgenerate

  // read compare
  always_ff @(posedge clk) begin
    compare_valid <= bist_active & bist_read & bist_in_range;
    compare_pattern <= bist_pattern;
  end

  assign mismatch = compare_valid & (read_data != {BITS{compare_pattern}});

  always_ff @(posedge clk) begin
    if (bist_clear) begin
      bist_fail <= 1'b0;
    end else if (mismatch) begin
      bist_fail <= 1'b1;
    end
  end

endmodule
