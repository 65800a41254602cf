module mps_revision_bit #(
  parameter bit VALUE = 1'b0
) (
  output logic value
);

  logic high;
  logic low;

  // both cells stay, so that a metal change can move the bit to the other
  /* verilator lint_off UNUSEDSIGNAL */
  (* keep *)
  TIEHIx1_ASAP7_75t_R u_high (
    .H (high)
  );

  (* keep *)
  TIELOx1_ASAP7_75t_R u_low (
    .L (low)
  );
  /* verilator lint_on UNUSEDSIGNAL */

  assign value = VALUE ? high : low;

endmodule
