package mps_config_pkg;

  // histogram and latency banks of each table; a product's design
  // description sets MPS_NUM_BANKS, and the four-bank product leaves it unset
`ifdef MPS_NUM_BANKS
  localparam int NUM_BANKS = `MPS_NUM_BANKS;
`else
  localparam int NUM_BANKS = 4;
`endif

endpackage
