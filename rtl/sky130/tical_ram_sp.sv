module tical_ram_sp #(
  parameter int DEPTH = 256
) (
  input  logic                     clk,
  input  logic                     en,
  input  logic                     we,
  input  logic [$clog2(DEPTH)-1:0] addr,
  input  logic [31:0]              wdata,
  output logic [31:0]              rdata
);

  // port 1 stays deselected on a still clock
  if (DEPTH == 512) begin : gen_512
    sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
      .clk0   (clk),
      .csb0   (!en),
      .web0   (!we),
      .wmask0 (4'hF),
      .addr0  (addr),
      .din0   (wdata),
      .dout0  (rdata),
      .clk1   (1'b0),
      .csb1   (1'b1),
      .addr1  (9'd0),
      .dout1  ()
    );
  end else begin : gen_256
    sky130_sram_1kbyte_1rw1r_32x256_8 u_macro (
      .clk0   (clk),
      .csb0   (!en),
      .web0   (!we),
      .wmask0 (4'hF),
      .addr0  (addr),
      .din0   (wdata),
      .dout0  (rdata),
      .clk1   (1'b0),
      .csb1   (1'b1),
      .addr1  (8'd0),
      .dout1  ()
    );
  end

endmodule
