// Revision number from tie cells, a high and a low one for each bit, so that
// a later revision can change any bit by rewiring metal alone
module fxdm_top_revision (
  output logic [7:0] revision
);

  localparam logic [7:0] VALUE = 8'd0;

  for (genvar b = 0; b < 8; b++) begin : g_bit
    logic high;
    logic low;

    TIEHIx1_ASAP7_75t_R u_tie_high (
      .H(high)
    );

    TIELOx1_ASAP7_75t_R u_tie_low (
      .L(low)
    );

    assign revision[b] = VALUE[b] ? high : low;
  end

endmodule
