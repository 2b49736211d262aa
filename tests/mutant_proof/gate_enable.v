// Clock gate cell as an enable, for proofs in which every flop steps once per core cycle
module sg13g2_slgcp_1 (input CLK, input GATE, input SCE, output GCLK);
  assign GCLK = GATE | SCE;
endmodule
