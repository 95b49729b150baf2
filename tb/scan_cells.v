`timescale 1ns/1ps

// The kit's scan flops switch QN with no delay after CLK, so a flop behind a
// deeper branch of the clock tree takes its neighbour's new value in the same
// time step. We keep the kit's model and add 1 ps to QN.

module SDFHx1_ASAP7_75t_L (output QN, input D, input SE, input SI, input CLK);
  wire kit_qn;
  SDFHx1_ASAP7_75t_R u_kit (.QN(kit_qn), .D(D), .SE(SE), .SI(SI), .CLK(CLK));
  assign #0.001 QN = kit_qn;
endmodule

module SDFHx2_ASAP7_75t_L (output QN, input D, input SE, input SI, input CLK);
  wire kit_qn;
  SDFHx2_ASAP7_75t_R u_kit (.QN(kit_qn), .D(D), .SE(SE), .SI(SI), .CLK(CLK));
  assign #0.001 QN = kit_qn;
endmodule

module SDFHx3_ASAP7_75t_L (output QN, input D, input SE, input SI, input CLK);
  wire kit_qn;
  SDFHx3_ASAP7_75t_R u_kit (.QN(kit_qn), .D(D), .SE(SE), .SI(SI), .CLK(CLK));
  assign #0.001 QN = kit_qn;
endmodule

module SDFHx4_ASAP7_75t_L (output QN, input D, input SE, input SI, input CLK);
  wire kit_qn;
  SDFHx4_ASAP7_75t_R u_kit (.QN(kit_qn), .D(D), .SE(SE), .SI(SI), .CLK(CLK));
  assign #0.001 QN = kit_qn;
endmodule
