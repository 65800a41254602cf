module mps_mbist (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       start,
  output logic       bist_active,
  output logic       bist_read,
  output logic       bist_write,
  output logic [7:0] bist_address,
  output logic       bist_pattern,
  output logic       bist_clear,
  input  logic       fail_any,
  output logic       done,
  output logic       fail,
  output logic       finished
);

  logic       start_previous;
  logic       start_edge;
  logic       sequencing;
  logic       draining;
  logic [2:0] element;
  logic [2:0] next_element;
  logic       down;
  logic       pair_element;
  logic       step_address;
  logic       last_address;
  logic       element_done;
  logic       turn_around;
  logic       next_read;

  // march c- elements 0 to 5: w0, r0 w1, r1 w0, down r0 w1, down r1 w0, r0
  assign down = element == 3'd3 || element == 3'd4;
  assign pair_element = element != 3'd0 && element != 3'd5;
  assign turn_around = element == 3'd2 || element == 3'd4;

  // sequence step
  assign step_address = ~pair_element | bist_write;
  assign last_address = bist_address == (down ? 8'd0 : 8'd255);
  assign element_done = step_address & last_address;
  assign next_element = element_done ? element + 3'd1 : element;
  assign next_read = step_address & next_element != 3'd0;

  // odd elements write ones and read zeros, even elements the reverse
  assign bist_pattern = bist_write == element[0];

  assign start_edge = start & ~start_previous;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_previous <= 1'b1;
      bist_active <= 1'b0;
      sequencing <= 1'b0;
      draining <= 1'b0;
      element <= 3'd0;
      bist_address <= 8'd0;
      bist_read <= 1'b0;
      bist_write <= 1'b0;
      bist_clear <= 1'b1;
      done <= 1'b0;
      fail <= 1'b0;
      finished <= 1'b0;
    end else begin
      start_previous <= start;
      bist_clear <= 1'b0;
      finished <= 1'b0;

      // run start, ignored while a run is in progress
      if (start_edge && !bist_active) begin
        bist_active <= 1'b1;
        sequencing <= 1'b1;
        element <= 3'd0;
        bist_address <= 8'd0;
        bist_read <= 1'b0;
        bist_write <= 1'b1;
        bist_clear <= 1'b1;
        done <= 1'b0;
        fail <= 1'b0;
      end

      // one read or write a cycle
      if (sequencing) begin
        if (element_done && element == 3'd5) begin
          sequencing <= 1'b0;
          bist_read <= 1'b0;
          bist_write <= 1'b0;
        end else begin
          element <= next_element;
          bist_read <= next_read;
          bist_write <= ~next_read;
          if (step_address && !(element_done && turn_around)) begin
            bist_address <= down ? bist_address - 8'd1 : bist_address + 8'd1;
          end
        end
      end

      // the last compare reaches fail_any two cycles after the last read
      if (bist_active && !sequencing) begin
        draining <= ~draining;
        if (draining) begin
          bist_active <= 1'b0;
          done <= 1'b1;
          fail <= fail_any;
          finished <= 1'b1;
        end
      end
    end
  end

endmodule
