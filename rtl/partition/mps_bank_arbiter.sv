module mps_bank_arbiter #(
  parameter int NUM_BANKS = 4
) (
  input  logic [1:0]                            qualify,
  input  logic [1:0][47:0]                      pc,
  input  logic [1:0][35:0]                      page,
  input  logic [1:0][11:0]                      latency,
  input  logic [1:0][3:0]                       level_slot,
  input  logic [1:0][5:0]                       bucket,
  input  logic [1:0][$clog2(NUM_BANKS)-1:0]     hist_bank,
  input  logic [1:0][$clog2(NUM_BANKS)-1:0]     lat_bank,
  input  logic                                  same_hist_key,
  input  logic                                  same_lat_key,

  input  logic [NUM_BANKS-1:0]                  hist_full,
  input  logic [NUM_BANKS-1:0]                  lat_full,

  output logic [1:0]                            admitted,
  output logic                                  dropped,
  output logic [NUM_BANKS-1:0]                  hist_arrive0,
  output logic [NUM_BANKS-1:0]                  hist_arrive1,
  output logic [NUM_BANKS-1:0]                  lat_arrive0,
  output logic [NUM_BANKS-1:0]                  lat_arrive1,
  output logic [105:0]                          hist_op0,
  output logic [105:0]                          hist_op1,
  output logic [60:0]                           lat_op0,
  output logic [60:0]                           lat_op1
);

  logic       hist_room;
  logic       lat_room;
  logic       hist_combine;
  logic       lat_combine;
  logic [7:0] hist_inc0;
  logic [7:0] hist_inc1;
  logic [12:0] hist_latency0;
  logic [11:0] lat_inc0;
  logic [11:0] lat_inc1;

  // admission: lane 0 always fits, since a lone operation never grows a queue
  assign hist_room = same_hist_key || hist_bank[0] != hist_bank[1] || !hist_full[hist_bank[1]];
  assign lat_room = same_lat_key || lat_bank[0] != lat_bank[1] || !lat_full[lat_bank[1]];
  assign admitted[0] = qualify[0];
  assign admitted[1] = qualify[1] && (!qualify[0] || (hist_room && lat_room));
  assign dropped = qualify[1] && !admitted[1];

  // same-key combining into lane 0; a histogram key match implies a latency
  // key match, so lane 1 always fits then
  assign hist_combine = qualify[0] && qualify[1] && same_hist_key;
  assign lat_combine = admitted[0] && admitted[1] && same_lat_key;

  always_comb begin
    for (int slot = 0; slot < 4; slot++) begin
      hist_inc0[2*slot +: 2] = {1'b0, level_slot[0][slot]} + {1'b0, hist_combine && level_slot[1][slot]};
      hist_inc1[2*slot +: 2] = {1'b0, level_slot[1][slot]};
    end
    for (int slot = 0; slot < 6; slot++) begin
      lat_inc0[2*slot +: 2] = {1'b0, bucket[0][slot]} + {1'b0, lat_combine && bucket[1][slot]};
      lat_inc1[2*slot +: 2] = {1'b0, bucket[1][slot]};
    end
  end

  assign hist_latency0 = {1'b0, latency[0]} + (hist_combine ? {1'b0, latency[1]} : 13'd0);

  assign hist_op0 = {hist_combine, hist_latency0, hist_inc0, page[0], pc[0]};
  assign hist_op1 = {1'b0, {1'b0, latency[1]}, hist_inc1, page[1], pc[1]};
  assign lat_op0 = {lat_combine, lat_inc0, pc[0]};
  assign lat_op1 = {1'b0, lat_inc1, pc[1]};

  // arrivals per bank, lane 1 only when not combined
  always_comb begin
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      hist_arrive0[bank] = admitted[0] && hist_bank[0] == bank[$clog2(NUM_BANKS)-1:0];
      hist_arrive1[bank] = admitted[1] && !hist_combine && hist_bank[1] == bank[$clog2(NUM_BANKS)-1:0];
      lat_arrive0[bank] = admitted[0] && lat_bank[0] == bank[$clog2(NUM_BANKS)-1:0];
      lat_arrive1[bank] = admitted[1] && !lat_combine && lat_bank[1] == bank[$clog2(NUM_BANKS)-1:0];
    end
  end

endmodule
