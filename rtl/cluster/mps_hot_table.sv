module mps_hot_table (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,

  input  logic         offer_valid,
  input  logic [1:0]   offer_partition,
  input  logic         offer_table,
  input  logic [47:0]  offer_pc,
  input  logic [35:0]  offer_page,
  input  logic [9:0]   offer_count,
  input  logic [7:0]   offer_bucket5,
  input  logic [19:0]  offer_latency_sum,
  output logic         dropped,
  output logic         conflict,

  input  logic         sweep_request,
  input  logic         spill_enable,
  input  logic [19:0]  spill_threshold,
  output logic         sweep_busy,
  output logic         sweep_waiting,
  output logic         sweep_end,
  output logic         init_busy,

  input  logic         staging_room,
  output logic         copy_valid,
  output logic [127:0] copy_entry,

  input  logic         bist_active,
  input  logic         bist_read,
  input  logic         bist_write,
  input  logic [7:0]   bist_address,
  input  logic         bist_pattern,
  input  logic         bist_clear,
  input  logic         bist_finished,
  output logic [1:0]   bist_fail
);

  localparam int ENTRY_BITS = 126;

  logic [8:0]                  offer_hash;
  logic [19:0]                 offer_sum;
  logic [ENTRY_BITS-1:0]       offer_entry;
  logic                        push;
  logic                        pop;
  logic [2:0]                  write_pointer;
  logic [2:0]                  read_pointer;
  logic [3:0]                  queued;
  logic [7:0]                  queue_clk;
  logic [7:0][ENTRY_BITS-1:0]  queue;

  logic                        head_valid;
  logic                        head_bank;
  logic [7:0]                  head_index;
  logic [1:0]                  head_partition;
  logic                        head_table;
  logic [47:0]                 head_pc;
  logic [35:0]                 head_page;
  logic [9:0]                  head_count;
  logic [19:0]                 head_sum;

  logic [7:0]                  init_index;
  logic                        init;

  logic                        sweep_running;
  logic                        sweep_draining;
  logic                        sweep_pending;
  logic                        sweep_start;
  logic [8:0]                  sweep_step;
  logic                        sweep_bank;
  logic                        sweep_turn;

  logic [1:0]                  bank_busy;
  logic [1:0]                  bank_sweep_in_flight;
  logic [1:0]                  bank_issue;
  logic [1:0]                  bank_issue_sweep;
  logic [1:0][7:0]             bank_issue_index;
  logic [1:0]                  bank_copy_valid;
  logic [1:0][127:0]           bank_entry;
  logic [1:0]                  bank_conflict;
  logic                        event_ready;
  logic                        sweep_ready;
  logic                        contest;
  logic                        grant_event;
  logic                        grant_sweep;

  // hash bits 8:0 select the sram and index, and the latency table adds bucket b5
  assign offer_hash = offer_pc[8:0] ^ offer_pc[24:16] ^ offer_pc[40:32] ^ offer_page[8:0] ^ offer_page[24:16]
                      ^ {5'd0, offer_page[35:32]} ^ {6'd0, offer_table, offer_partition};
  assign offer_sum = offer_table ? {12'd0, offer_bucket5} : offer_latency_sum;
  assign offer_entry = {offer_hash[0], offer_hash[8:1], offer_partition, offer_table, offer_pc, offer_page, offer_count, offer_sum};

  // event queue
  assign push = offer_valid && !queued[3];
  assign dropped = offer_valid && queued[3];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 3'd0;
      read_pointer <= 3'd0;
      queued <= 4'd0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 3'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 3'd1;
      end
      queued <= queued + {3'd0, push} - {3'd0, pop};
    end
  end

  for (genvar slot = 0; slot < 8; slot++) begin : gen_slot
    logic [ENTRY_BITS-1:0] stored;

    mps_clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (push && write_pointer == 3'(slot)),
      .test_enable (test_enable),
      .gated_clk   (queue_clk[slot])
    );

    always_ff @(posedge queue_clk[slot]) begin
      stored <= offer_entry;
    end

    assign queue[slot] = stored;
  end

  assign head_valid = queued != 4'd0;
  assign {head_bank, head_index, head_partition, head_table, head_pc, head_page, head_count, head_sum} = queue[read_pointer];

  // initialization after reset and after memory bist
  assign init = init_busy && !bist_active;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_busy <= 1'b1;
      init_index <= 8'd0;
    end else if (bist_finished) begin
      init_busy <= 1'b1;
      init_index <= 8'd0;
    end else if (init) begin
      init_index <= init_index + 8'd1;
      if (init_index == 8'd255) begin
        init_busy <= 1'b0;
      end
    end
  end

  // aging sweep, index by index, bank 0 first
  assign sweep_bank = sweep_step[0];
  assign sweep_start = !sweep_running && !sweep_draining && (sweep_pending || sweep_request) && !init_busy && !bist_active;
  assign sweep_end = sweep_draining && bank_sweep_in_flight == 2'b00 && !bist_active;
  assign sweep_busy = sweep_running || sweep_draining;
  assign sweep_waiting = sweep_running && !sweep_bank && !staging_room;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_running <= 1'b0;
      sweep_draining <= 1'b0;
      sweep_pending <= 1'b0;
      sweep_step <= 9'd0;
      sweep_turn <= 1'b0;
    end else begin
      sweep_pending <= (sweep_pending || sweep_request) && !sweep_start;
      if (bist_active) begin
        sweep_running <= 1'b0;
        sweep_draining <= 1'b0;
      end else if (sweep_start) begin
        sweep_running <= 1'b1;
        sweep_step <= 9'd0;
      end else if (grant_sweep) begin
        sweep_step <= sweep_step + 9'd1;
        if (sweep_step == 9'd511) begin
          sweep_running <= 1'b0;
          sweep_draining <= 1'b1;
        end
      end else if (sweep_end) begin
        sweep_draining <= 1'b0;
      end
      if (contest) begin
        sweep_turn <= grant_event;
      end
    end
  end

  // events and sweep steps take turns on one bank
  assign event_ready = head_valid && !init_busy && !bist_active && !bank_busy[head_bank];
  // the room check sees every earlier copy, because no sweep step is then in flight
  assign sweep_ready = sweep_running && !bist_active && !bank_busy[sweep_bank]
                       && (sweep_bank || (bank_sweep_in_flight == 2'b00 && staging_room));
  assign contest = event_ready && sweep_ready && head_bank == sweep_bank;
  assign grant_event = event_ready && !(contest && sweep_turn);
  assign grant_sweep = sweep_ready && !(contest && !sweep_turn);
  assign pop = grant_event;

  for (genvar bank = 0; bank < 2; bank++) begin : gen_bank
    assign bank_issue_sweep[bank] = grant_sweep && sweep_bank == 1'(bank);
    assign bank_issue[bank] = bank_issue_sweep[bank] || (grant_event && head_bank == 1'(bank));
    assign bank_issue_index[bank] = bank_issue_sweep[bank] ? sweep_step[8:1] : head_index;

    mps_hot_bank u_bank (
      .clk             (clk),
      .rst_n           (rst_n),
      .test_enable     (test_enable),
      .init            (init),
      .init_index      (init_index),
      .issue           (bank_issue[bank]),
      .issue_sweep     (bank_issue_sweep[bank]),
      .issue_index     (bank_issue_index[bank]),
      .event_partition (head_partition),
      .event_table     (head_table),
      .event_pc        (head_pc),
      .event_page      (head_page),
      .event_count     (head_count),
      .event_sum       (head_sum),
      .busy            (bank_busy[bank]),
      .sweep_in_flight (bank_sweep_in_flight[bank]),
      .spill_enable    (spill_enable),
      .spill_threshold (spill_threshold),
      .copy_valid      (bank_copy_valid[bank]),
      .entry           (bank_entry[bank]),
      .conflict        (bank_conflict[bank]),
      .bist_active     (bist_active),
      .bist_read       (bist_read),
      .bist_write      (bist_write),
      .bist_address    (bist_address),
      .bist_pattern    (bist_pattern),
      .bist_clear      (bist_clear),
      .bist_fail       (bist_fail[bank])
    );
  end

  // at most one sweep step and one event update finish in a cycle
  assign copy_valid = |bank_copy_valid;
  assign copy_entry = bank_copy_valid[0] ? bank_entry[0] : bank_entry[1];
  assign conflict = |bank_conflict;

endmodule
