// Metal revision of the chip, read in bits 3 to 0 of ID.
//
// Each bit has a tie-high and a tie-low cell that the layout places side by side. The bit's net
// ends on one of them and the other's output is open, so that a change of the metal layers alone
// steps the revision by moving that net to the other cell on Metal1 or Metal2. Release 2.0 reads
// revision 0: every bit on its tie-low cell. Release 2.1 reads revision 1: bit 0 is on its tie-high
// cell, and the open net on its tie-low cell, so that both cells keep a connected output. Synthesis
// and layout keep all eight cells, and the read multiplexer takes the bits as nets, so that what is
// read follows the connection.
module metal_revision (
  output wire [3:0] revision
);

  (* keep *) wire [3:0] bit_net;
  (* keep *) wire [3:0] open_net;

  (* keep *) sg13g2_tielo u_bit0_lo (.L_LO(open_net[0]));
  (* keep *) sg13g2_tiehi u_bit0_hi (.L_HI(bit_net[0]));
  (* keep *) sg13g2_tielo u_bit1_lo (.L_LO(bit_net[1]));
  (* keep *) sg13g2_tiehi u_bit1_hi (.L_HI(open_net[1]));
  (* keep *) sg13g2_tielo u_bit2_lo (.L_LO(bit_net[2]));
  (* keep *) sg13g2_tiehi u_bit2_hi (.L_HI(open_net[2]));
  (* keep *) sg13g2_tielo u_bit3_lo (.L_LO(bit_net[3]));
  (* keep *) sg13g2_tiehi u_bit3_hi (.L_HI(open_net[3]));

  assign revision = bit_net;

endmodule
