// ----------------------------------------------------------------------------
// revision_field.sv: metal-programmable revision byte of the ID
// ----------------------------------------------------------------------------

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
