module mps_hot_bank (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,

  input  logic         init,
  input  logic [7:0]   init_index,

  input  logic         issue,
  input  logic         issue_sweep,
  input  logic [7:0]   issue_index,
  input  logic [1:0]   event_partition,
  input  logic         event_table,
  input  logic [47:0]  event_pc,
  input  logic [35:0]  event_page,
  input  logic [9:0]   event_count,
  input  logic [19:0]  event_sum,
  output logic         busy,
  output logic         sweep_in_flight,

  input  logic         spill_enable,
  input  logic [19:0]  spill_threshold,
  output logic         copy_valid,
  output logic [127:0] entry,
  output logic         conflict,

  input  logic         bist_active,
  input  logic         bist_read,
  input  logic         bist_write,
  input  logic [7:0]   bist_address,
  input  logic         bist_pattern,
  input  logic         bist_clear,
  output logic         bist_fail
);

  logic         read_stage;
  logic         update_stage;
  logic         op_sweep;
  logic [7:0]   op_index;
  logic [1:0]   op_partition;
  logic         op_table;
  logic [47:0]  op_pc;
  logic [35:0]  op_page;
  logic [9:0]   op_count;
  logic [19:0]  op_sum;
  logic         event_clk;
  logic         entry_clk;
  logic [127:0] read_data;

  logic         entry_valid;
  logic [86:0]  entry_key;
  logic [19:0]  entry_count;
  logic [19:0]  entry_sum;
  logic [86:0]  op_key;
  logic         key_match;
  logic         take_over;
  logic [20:0]  count_total;
  logic [20:0]  sum_total;
  logic [19:0]  count_added;
  logic [19:0]  sum_added;
  logic [127:0] event_entry;
  logic [127:0] sweep_entry;
  logic         write_back;

  logic         sram_enable;
  logic         sram_write;
  logic [7:0]   sram_address;
  logic [127:0] sram_write_data;

  // read, then update one cycle later from registered data
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_stage <= 1'b0;
      update_stage <= 1'b0;
    end else begin
      read_stage <= issue;
      update_stage <= read_stage;
    end
  end

  assign busy = read_stage || update_stage;
  assign sweep_in_flight = busy && op_sweep;

  always_ff @(posedge clk) begin
    if (issue) begin
      op_sweep <= issue_sweep;
      op_index <= issue_index;
    end
  end

  mps_clock_gate u_event_gate (
    .clk         (clk),
    .enable      (issue && !issue_sweep),
    .test_enable (test_enable),
    .gated_clk   (event_clk)
  );

  always_ff @(posedge event_clk) begin
    op_partition <= event_partition;
    op_table <= event_table;
    op_pc <= event_pc;
    op_page <= event_page;
    op_count <= event_count;
    op_sum <= event_sum;
  end

  mps_clock_gate u_entry_gate (
    .clk         (clk),
    .enable      (read_stage),
    .test_enable (test_enable),
    .gated_clk   (entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    entry <= read_data;
  end

  // entry fields
  assign entry_valid = entry[127];
  assign entry_key = entry[126:40];
  assign entry_count = entry[39:20];
  assign entry_sum = entry[19:0];
  assign op_key = {op_table, op_partition, op_pc, op_page};

  // event update
  assign key_match = entry_valid && entry_key == op_key;
  assign take_over = !entry_valid || entry_count < {10'd0, op_count};
  assign count_total = {1'b0, entry_count} + {11'd0, op_count};
  assign sum_total = {1'b0, entry_sum} + {1'b0, op_sum};
  assign count_added = count_total[20] ? 20'hfffff : count_total[19:0];
  assign sum_added = sum_total[20] ? 20'hfffff : sum_total[19:0];
  assign event_entry[127:40] = {1'b1, op_key};
  assign event_entry[39:20] = key_match ? count_added : {10'd0, op_count};
  assign event_entry[19:0] = key_match ? sum_added : op_sum;
  assign conflict = update_stage && !op_sweep && !key_match && !take_over;

  // sweep step: copy, then halve
  assign copy_valid = update_stage && op_sweep && entry_valid && spill_enable && entry_count >= spill_threshold;
  assign sweep_entry = entry_count[19:1] == 19'd0 ? '0 : {entry[127:40], 1'b0, entry_count[19:1], 1'b0, entry_sum[19:1]};

  assign write_back = update_stage && (op_sweep ? entry_valid : key_match || take_over);

  // one port: initialization, write-back or read
  assign sram_enable = init || write_back || issue;
  assign sram_write = init || write_back;
  assign sram_address = init ? init_index : (write_back ? op_index : issue_index);
  assign sram_write_data = init ? '0 : (op_sweep ? sweep_entry : event_entry);

  mps_sram #(
    .WORDS (256),
    .BITS  (128)
  ) u_sram (
    .clk          (clk),
    .enable       (sram_enable),
    .write        (sram_write),
    .address      (sram_address),
    .write_data   (sram_write_data),
    .read_data    (read_data),
    .bist_active  (bist_active),
    .bist_read    (bist_read),
    .bist_write   (bist_write),
    .bist_address (bist_address),
    .bist_pattern (bist_pattern),
    .bist_clear   (bist_clear),
    .bist_fail    (bist_fail)
  );

endmodule
