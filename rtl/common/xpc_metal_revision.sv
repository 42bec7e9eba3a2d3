module xpc_metal_revision #(
  parameter logic [7:0] VALUE = 8'h01
) (
  output logic [7:0] revision
);

  // Each bit has a kept tie-high and tie-low cell side by side, so that a
  // metal-only change can move the bit from one to the other.
  for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : g_bit
    logic high;
    logic low;

    sg13g2_tiehi u_high (
      .L_HI (high)
    );

    sg13g2_tielo u_low (
      .L_LO (low)
    );

    if (VALUE[bit_index]) begin : g_high
      assign revision[bit_index] = high;
    end else begin : g_low
      assign revision[bit_index] = low;
    end
  end

endmodule
