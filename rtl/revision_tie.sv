// ============================================================================
// revision_tie.sv : release number from one tie cell a bit
// ============================================================================

module revision_tie #(
  parameter logic [7:0] VALUE = 8'h00
) (
  output logic [7:0] value
);

  // Each bit has a tie cell of its own, so that a metal-only change can move
  // one bit's net from the cell's LO pin to its HI pin and back
  for (genvar index = 0; index < 8; index++) begin : g_bit
    logic high;
    logic low;

    (* keep *)
    sky130_fd_sc_hd__conb_1 u_cell (
      .HI (high),
      .LO (low)
    );

    assign value[index] = VALUE[index] ? high : low;
  end

endmodule
