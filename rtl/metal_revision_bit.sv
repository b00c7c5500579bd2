module metal_revision_bit (
  output logic level
);

  // kept through synthesis, so that a metal-only change can move this net to a tie of the other level
  (* keep *) sg13g2_tielo u_cell (.L_LO(level));

endmodule
