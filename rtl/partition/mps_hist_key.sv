module mps_hist_key (
  input  logic [47:0] pc,
  input  logic [35:0] page,
  output logic [2:0]  select,
  output logic [6:0]  index,
  output logic [11:0] tag
);

  // low ten bits of the histogram hash, which are all that is used
  logic [9:0] hash;

  assign hash = pc[9:0] ^ pc[25:16] ^ pc[41:32] ^ {page[1:0], page[15:8]} ^ page[25:16] ^ {6'd0, page[35:32]};
  assign select = hash[2:0];
  assign index = hash[9:3];
  assign tag = pc[11:0] ^ pc[23:12] ^ pc[35:24] ^ pc[47:36] ^ page[11:0] ^ page[23:12] ^ page[35:24];

endmodule
