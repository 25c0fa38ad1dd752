`timescale 1ns / 1ps

// cells whose Liberty gives no function that a model can be written from

module sky130_fd_sc_hd__sdlclkp_1 (GCLK, SCE, GATE, CLK);
  output GCLK;
  input SCE;
  input GATE;
  input CLK;
  reg enable;
  always @*
    if (!CLK) enable = GATE | SCE;
  assign GCLK = CLK & enable;
endmodule

module sky130_fd_sc_hd__sdlclkp_2 (GCLK, SCE, GATE, CLK);
  output GCLK;
  input SCE;
  input GATE;
  input CLK;
  reg enable;
  always @*
    if (!CLK) enable = GATE | SCE;
  assign GCLK = CLK & enable;
endmodule

module sky130_fd_sc_hd__sdlclkp_4 (GCLK, SCE, GATE, CLK);
  output GCLK;
  input SCE;
  input GATE;
  input CLK;
  reg enable;
  always @*
    if (!CLK) enable = GATE | SCE;
  assign GCLK = CLK & enable;
endmodule

module sky130_fd_sc_hd__tapvpwrvgnd_1 ();
endmodule
