module mps_lat_key (
  input  logic [47:0] pc,
  output logic [2:0]  select,
  output logic [5:0]  index,
  output logic [15:0] tag
);

  // low nine bits of the latency hash, which are all that is used
  logic [8:0] hash;

  assign hash = pc[8:0] ^ pc[24:16] ^ pc[40:32];
  assign select = hash[2:0];
  assign index = hash[8:3];
  assign tag = {pc[7:0], pc[15:8]} ^ pc[31:16] ^ {pc[39:32], pc[47:40]};

endmodule
