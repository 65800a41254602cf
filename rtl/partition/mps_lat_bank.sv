module mps_lat_bank (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,
  input  logic         flush,
  input  logic         init_active,
  input  logic [5:0]   init_index,
  input  logic [9:0]   threshold,

  input  logic         arrive0,
  input  logic         arrive1,
  input  logic [60:0]  op0,
  input  logic [60:0]  op1,
  output logic         full,

  input  logic         event_grant,
  output logic         event_valid,
  output logic [47:0]  event_pc,
  output logic [9:0]   event_count,
  output logic [47:0]  event_buckets,
  output logic [4:0]   event_waited,
  output logic         event_dropped,

  input  logic         bist_active,
  input  logic         bist_read,
  input  logic         bist_write,
  input  logic [7:0]   bist_address,
  input  logic         bist_pattern,
  input  logic         bist_clear,
  output logic         bist_fail
);

  logic         read_enable;
  logic [5:0]   read_address;
  logic [63:0]  read_data;
  logic [47:0]  start_source;
  logic [21:0]  start_key;
  logic         active;
  logic [60:0]  active_op;
  logic [21:0]  active_key;
  logic [2:0]   active_waited;
  logic         forward;
  logic [63:0]  forward_entry;

  logic         op_double;
  logic [11:0]  op_inc;
  logic [47:0]  op_pc;
  logic [15:0]  op_tag;
  logic [5:0]   op_index;

  logic [63:0]     entry;
  logic            hit;
  logic [5:0][8:0] count_add;
  logic [5:0][7:0] count_hit;
  logic [5:0][7:0] count_new;
  logic [10:0]     count_sum;
  logic [5:0]      passes;
  logic [5:0]      passes_by_two;
  logic [1:0]      overflow;
  logic [10:0]     total_hit;
  logic [1:0]      total_miss;
  logic [11:0]     limit;
  logic [11:0]     limit_hit;
  logic [9:0]      event_total;
  logic            crossing;
  logic            clear;
  logic            write_enable;
  logic [5:0]      write_address;
  logic [63:0]     write_data;

  mps_bank_issue #(
    .OP_BITS     (61),
    .SOURCE_BITS (48),
    .KEY_BITS    (22),
    .INDEX_BITS  (6)
  ) u_issue (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_enable   (test_enable),
    .flush         (flush),
    .arrive0       (arrive0),
    .arrive1       (arrive1),
    .op0           (op0),
    .op1           (op1),
    .full          (full),
    .start_source  (start_source),
    .start_key     (start_key),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .active        (active),
    .active_op     (active_op),
    .active_key    (active_key),
    .active_waited (active_waited),
    .forward       (forward)
  );

  // index and tag of the operation being started
  /* verilator lint_off PINCONNECTEMPTY */
  mps_lat_key u_key (
    .pc     (start_source),
    .select (),
    .index  (start_key[5:0]),
    .tag    (start_key[21:6])
  );
  /* verilator lint_on PINCONNECTEMPTY */

  assign {op_double, op_inc, op_pc} = active_op;
  assign {op_tag, op_index} = active_key;

  // read-modify-write, one per cycle
  assign entry = forward ? forward_entry : read_data;
  assign hit = entry[63:48] == op_tag;

  // updated counts for a tag hit; the hit selects only at the end
  always_comb begin
    for (int slot = 0; slot < 6; slot++) begin
      count_add[slot] = {1'b0, entry[8*slot +: 8]} + {7'd0, op_inc[2*slot +: 2]};
      count_hit[slot] = count_add[slot][8] ? 8'hff : count_add[slot][7:0];
      count_new[slot] = hit ? count_hit[slot] : {6'd0, op_inc[2*slot +: 2]};
    end
  end

  // threshold compare on the counts as read, to keep the incrementers out of the loop:
  // a hit crosses when sum >= threshold - increments + counts lost to saturation
  always_comb begin
    count_sum = '0;
    for (int slot = 0; slot < 6; slot++) begin
      count_sum = count_sum + {3'd0, entry[8*slot +: 8]};
    end
  end

  // counts lost to saturation, at most two
  always_comb begin
    for (int slot = 0; slot < 6; slot++) begin
      passes[slot] = &entry[1+8*slot +: 7] && (op_inc[2*slot+1] || (op_inc[2*slot] && entry[8*slot]));
      passes_by_two[slot] = &entry[8*slot +: 8] && op_inc[2*slot+1];
    end
  end

  assign overflow[1] = passes_by_two != '0 || (passes & (passes - 1'b1)) != '0;
  assign overflow[0] = passes != '0 && !overflow[1];

  assign total_miss = op_double ? 2'd2 : 2'd1;
  assign limit = {2'd0, threshold} - {10'd0, total_miss};

  always_comb begin
    case (overflow)
      2'd0: limit_hit = limit;
      2'd1: limit_hit = limit + 12'd1;
      default: limit_hit = limit + 12'd2;
    endcase
  end

  assign crossing = threshold != 10'd0 && (hit ? $signed({1'b0, count_sum}) >= $signed(limit_hit) : {8'd0, total_miss} >= threshold);
  assign total_hit = count_sum + {9'd0, total_miss} - {9'd0, overflow};
  assign event_total = !hit ? {8'd0, total_miss} : total_hit[10] ? 10'h3ff : total_hit[9:0];

  // write back, or clear a crossed entry; the sweep writes zeros
  assign clear = crossing || init_active;
  assign write_enable = active || init_active;
  assign write_address = init_active ? init_index : op_index;
  assign write_data = {init_active ? 16'd0 : op_tag, clear ? 48'd0 : count_new};

  always_ff @(posedge clk) begin
    forward_entry <= write_data;
  end

  mps_regfile #(
    .WORDS (64)
  ) u_regfile (
    .clk           (clk),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data),
    .bist_active   (bist_active),
    .bist_read     (bist_read),
    .bist_write    (bist_write),
    .bist_address  (bist_address),
    .bist_pattern  (bist_pattern),
    .bist_clear    (bist_clear),
    .bist_fail     (bist_fail)
  );

  // event register
  mps_event_slot #(
    .DATA_BITS (106)
  ) u_event_slot (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .capture     (active),
    .make        (active && crossing),
    .make_data   ({op_pc, event_total, count_new}),
    .make_waited (active_waited),
    .grant       (event_grant),
    .valid       (event_valid),
    .data        ({event_pc, event_count, event_buckets}),
    .waited      (event_waited),
    .dropped     (event_dropped)
  );

endmodule
