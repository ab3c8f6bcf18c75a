// ----------------------------------------------------------------------------
// revision_bit.sv: one metal-programmable bit of the revision
// ----------------------------------------------------------------------------

module revision_bit #(
  parameter bit VALUE = 1'b0
) (
  output logic value
);

  // Both ties stay, and the one not read drives a stub net. A metal change
  // moves the read net's loads to the other tie.
  /* verilator lint_off UNUSEDSIGNAL */
  (* keep *) logic tie_high;
  (* keep *) logic tie_low;
  /* verilator lint_on UNUSEDSIGNAL */

  TIEHIx1_ASAP7_75t_L u_tie_high (
    .H (tie_high)
  );

  TIELOx1_ASAP7_75t_L u_tie_low (
    .L (tie_low)
  );

  assign value = VALUE ? tie_high : tie_low;

endmodule
