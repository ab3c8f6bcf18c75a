// ----------------------------------------------------------------------------
// revision_bit.sv: one metal-programmable bit of the revision
// ----------------------------------------------------------------------------

module revision_bit #(
  parameter bit VALUE = 1'b0
) (
  output logic value
);

  logic tie_high;
  logic tie_low;

  TIEHIx1_ASAP7_75t_L u_tie_high (
    .H (tie_high)
  );

  TIELOx1_ASAP7_75t_L u_tie_low (
    .L (tie_low)
  );

  // The tie not read drives a stub net. A metal change moves the read
  // net's loads to the other tie.
  /* verilator lint_off UNUSEDSIGNAL */
  if (VALUE) begin : g_high
    (* keep *) logic stub_low;
    assign value    = tie_high;
    assign stub_low = tie_low;
  end else begin : g_low
    (* keep *) logic stub_high;
    assign value     = tie_low;
    assign stub_high = tie_high;
  end
  /* verilator lint_on UNUSEDSIGNAL */

endmodule
