module ble_revision #(
  parameter logic [3:0] VALUE = 4'd0
) (
  output logic [3:0] revision
);

  // One tie cell for each bit, so that a change of metal alone can move the
  // bit from one output of its cell to the other.
  for (genvar b = 0; b < 4; b++) begin : g_bit
    (* dont_touch = "true" *) logic high;
    (* dont_touch = "true" *) logic low;

    (* dont_touch = "true" *)
    sky130_fd_sc_hd__conb_1 u_tie (
      .HI (high),
      .LO (low)
    );

    assign revision[b] = VALUE[b] ? high : low;
  end

endmodule
