module mps_spill_engine (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,

  input  logic         copy_valid,
  input  logic [127:0] copy_entry,
  input  logic         flush,
  input  logic         clear,
  output logic         staging_room,

  input  logic [41:0]  spill_base,
  input  logic [15:0]  spill_lines,
  output logic [15:0]  spill_wrptr,
  output logic [3:0]   credits,
  output logic         credit_overflow,

  output logic         spill_valid,
  output logic [255:0] spill_data,
  output logic         spill_last,
  output logic [41:0]  spill_addr,
  output logic         spill_link_reset,
  input  logic         spill_credit,

  input  logic         bist_active,
  input  logic         bist_read,
  input  logic         bist_write,
  input  logic [7:0]   bist_address,
  input  logic         bist_pattern,
  input  logic         bist_clear,
  output logic         bist_fail
);

  logic         pad;
  logic         entry_in;
  logic [127:0] entry_data;
  logic         form_word;
  logic [1:0]   fill;
  logic [1:0]   fill_next;
  logic         pad_pending;
  logic         pad_pending_next;
  logic [127:0] half_entry;
  logic         half_valid;
  logic         half_valid_next;
  logic [255:0] word_data;
  logic         word_valid;
  logic         word_valid_next;
  logic         half_clk;
  logic         word_clk;

  logic [6:0]   write_pointer;
  logic [6:0]   read_pointer;
  logic [6:0]   stored_words;
  logic [7:0]   used;
  logic         room_after;
  logic         write_now;
  logic         start;
  logic         read_now;
  logic         beat0_reading;
  logic         beat1_reading;
  logic         data_clk;
  logic [255:0] read_data;

  logic         credit_in;
  logic [15:0]  wrptr_step;

  // packing, two entries a word, zero entries pad the last batch of a sweep
  assign pad = pad_pending && !word_valid && !copy_valid;
  assign entry_in = copy_valid || pad;
  assign entry_data = copy_valid ? copy_entry : '0;
  assign form_word = entry_in && half_valid;
  assign fill_next = fill + {1'b0, entry_in};
  assign pad_pending_next = (pad_pending || flush) && fill_next != 2'd0;
  assign half_valid_next = entry_in ? !half_valid : half_valid;
  // a word forms at most every third cycle, and a write waits at most one cycle
  assign word_valid_next = form_word || (word_valid && !write_now);

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      fill <= 2'd0;
      pad_pending <= 1'b0;
      half_valid <= 1'b0;
      word_valid <= 1'b0;
    end else begin
      fill <= fill_next;
      pad_pending <= pad_pending_next;
      half_valid <= half_valid_next;
      word_valid <= word_valid_next;
    end
  end

  mps_clock_gate u_half_gate (
    .clk         (clk),
    .enable      (entry_in && !half_valid),
    .test_enable (test_enable),
    .gated_clk   (half_clk)
  );

  always_ff @(posedge half_clk) begin
    half_entry <= entry_data;
  end

  mps_clock_gate u_word_gate (
    .clk         (clk),
    .enable      (form_word),
    .test_enable (test_enable),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk) begin
    word_data <= {entry_data, half_entry};
  end

  // staging port: beat 1 read, then write, then beat 0 read
  assign stored_words = write_pointer - read_pointer;
  assign write_now = word_valid && !beat0_reading;
  assign start = stored_words > 7'd1 && credits != 4'd0 && !word_valid && !beat0_reading && !clear;
  assign read_now = start || beat0_reading;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      write_pointer <= 7'd0;
      read_pointer <= 7'd0;
    end else begin
      if (write_now) begin
        write_pointer <= write_pointer + 7'd1;
      end
      if (read_now) begin
        read_pointer <= read_pointer + 7'd1;
      end
    end
  end

  mps_sram #(
    .WORDS (64),
    .BITS  (256)
  ) u_staging (
    .clk          (clk),
    .enable       (write_now || read_now),
    .write        (write_now),
    .address      (write_now ? write_pointer[5:0] : read_pointer[5:0]),
    .write_data   (word_data),
    .read_data    (read_data),
    .bist_active  (bist_active),
    .bist_read    (bist_read),
    .bist_write   (bist_write),
    .bist_address (bist_address),
    .bist_pattern (bist_pattern),
    .bist_clear   (bist_clear),
    .bist_fail    (bist_fail)
  );

  // room for two more entries after this cycle
  // the arriving entry and the read only select among compares, so the copy decision reaches it through a mux
  assign used = {stored_words, 1'b0} + {6'd0, word_valid, half_valid};

  always_comb begin
    case ({entry_in, read_now})
      2'b10: room_after = used <= 8'd125;
      2'b01: room_after = used <= 8'd128;
      2'b11: room_after = used <= 8'd127;
      default: room_after = used <= 8'd126;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      staging_room <= 1'b0;
    end else begin
      staging_room <= !pad_pending_next && room_after;
    end
  end

  // two beats in consecutive cycles
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat0_reading <= 1'b0;
      beat1_reading <= 1'b0;
      spill_valid <= 1'b0;
      spill_last <= 1'b0;
    end else begin
      beat0_reading <= start;
      beat1_reading <= beat0_reading;
      spill_valid <= beat0_reading || beat1_reading;
      spill_last <= beat1_reading;
    end
  end

  mps_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (beat0_reading || beat1_reading),
    .test_enable (test_enable),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    spill_data <= read_data;
  end

  // line address and write pointer
  assign wrptr_step = spill_wrptr + 16'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spill_addr <= '0;
      spill_wrptr <= 16'd0;
    end else begin
      if (beat0_reading) begin
        spill_addr <= spill_base + {26'd0, spill_wrptr};
      end
      if (beat1_reading) begin
        spill_wrptr <= wrptr_step == spill_lines ? 16'd0 : wrptr_step;
      end
    end
  end

  // credits
  assign credit_overflow = credit_in && !start && credits == 4'd15;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_in <= 1'b0;
      credits <= 4'd0;
    end else begin
      credit_in <= spill_credit;
      if (credit_in && !start && credits != 4'd15) begin
        credits <= credits + 4'd1;
      end else if (!credit_in && start) begin
        credits <= credits - 4'd1;
      end
    end
  end

  // link reset follows the core-domain reset
  always_ff @(posedge clk) begin
    spill_link_reset <= !rst_n;
  end

endmodule
