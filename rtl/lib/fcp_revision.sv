// Revision number from kept tie cells, so that a later revision changes only metal.
module fcp_revision #(
  parameter logic [3:0] REVISION = 4'd1
) (
  output logic [3:0] revision
);

  // Each bit has a tiehi and a tielo of its own, and only the one that gives
  // the bit's value is connected. Both cells and both nets are kept, so that
  // synthesis folds no constant into the logic that reads the bits, and a
  // new revision moves a connection in metal only.
  for (genvar bit_index = 0; bit_index < 4; bit_index++) begin : g_bit
    (* dont_touch = "true" *) logic high;
    (* dont_touch = "true" *) logic low;

    (* dont_touch = "true" *)
    sg13g2_tiehi u_high (
      .L_HI (high)
    );

    (* dont_touch = "true" *)
    sg13g2_tielo u_low (
      .L_LO (low)
    );

    assign revision[bit_index] = REVISION[bit_index] ? high : low;
  end

endmodule
