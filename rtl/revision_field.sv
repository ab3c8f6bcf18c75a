// ----------------------------------------------------------------------------
// revision_field.sv: metal-programmable revision byte of the ID register
// ----------------------------------------------------------------------------
//
// Each bit of the revision is a pair of tie cells. The tie of the bit's value
// drives the net that the register read multiplexer reads (value); the other
// tie drives a stub net of its own (stub_high or stub_low), which nothing
// reads. A later change in the metal and via layers alone moves the read
// multiplexer's pins from one tie to the other and so flips the bit, with
// every cell in its place. Synthesis and layout keep all the tie cells and
// their nets (dont_touch), and the layout's tie sharing leaves them alone.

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

  if (VALUE) begin : g_high
    (* keep *) logic stub_low;
    assign value    = tie_high;
    assign stub_low = tie_low;
  end else begin : g_low
    (* keep *) logic stub_high;
    assign value     = tie_low;
    assign stub_high = tie_high;
  end

endmodule

module revision_field #(
  parameter logic [7:0] REVISION = 8'h02
) (
  output logic [7:0] revision
);

  for (genvar b = 0; b < 8; b++) begin : g_bit
    revision_bit #(
      .VALUE (REVISION[b])
    ) u_bit (
      .value (revision[b])
    );
  end

endmodule
