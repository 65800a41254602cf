module mps_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic first_stage_n;
  logic second_stage_n;

  // asynchronous assertion, release after two edges
  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      first_stage_n <= 1'b0;
      second_stage_n <= 1'b0;
    end else begin
      first_stage_n <= 1'b1;
      second_stage_n <= first_stage_n;
    end
  end

  logic test_mode_n;

  // test bypass in fixed cells, so that the case value of test_mode reaches
  // the timer and synthesis cannot fold the raw reset into later gates
  INVx1_ASAP7_75t_R u_test_inverter (
    .A (test_mode),
    .Y (test_mode_n)
  );

  AO22x1_ASAP7_75t_R u_bypass (
    .A1 (second_stage_n),
    .A2 (test_mode_n),
    .B1 (rst_in_n),
    .B2 (test_mode),
    .Y  (rst_out_n)
  );

endmodule
