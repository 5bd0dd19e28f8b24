// Revision number driven by one tie-high and tie-low pair a bit, so that a metal change can set it.
module lpm_revision #(parameter logic [7:0] VALUE = 8'h12) (
  output logic [7:0] revision
);

  for (genvar b = 0; b < 8; b++) begin : g_bit
    logic high;
    logic low;

    (* keep *) TIEHIx1_ASAP7_75t_R u_high (
      .H (high)
    );

    (* keep *) TIELOx1_ASAP7_75t_R u_low (
      .L (low)
    );

    assign revision[b] = VALUE[b] ? high : low;
  end

endmodule
