module tical_corr (
  input  logic            clk,
  input  logic [111:0]    adc_data,
  input  logic            adc_frame,
  output logic [111:0]    cap_x,
  output logic            cap_frame,
  input  logic [8*13-1:0] oper_offset_in,
  input  logic [8*16-1:0] oper_gain_in,
  output logic [127:0]    cor_data
);

  // port registers
  always_ff @(posedge clk) begin
    cap_x <= adc_data;
    cap_frame <= adc_frame;
  end

  for (genvar k = 0; k < 8; k++) begin : gen_channel
    logic signed [12:0] offset_oper;
    logic signed [15:0] gain_oper;
    logic signed [15:0] diff;
    logic signed [31:0] product;
    logic signed [31:0] rounded;
    logic signed [15:0] corrected;
    logic signed [15:0] out_word;

    // operand registers
    always_ff @(posedge clk) begin
      offset_oper <= oper_offset_in[13*k +: 13];
      gain_oper <= oper_gain_in[16*k +: 16];
    end

    // offset
    always_ff @(posedge clk) begin
      diff <= 16'(signed'(cap_x[14*k +: 14])) - 16'(offset_oper);
    end

    // gain, a positive signed operand because the term never exceeds 20480
    tical_mult #(
      .AW(16),
      .BW(16)
    ) u_mult (
      .clk(clk),
      .a(diff),
      .b(gain_oper),
      .p(product)
    );

    // round and saturate
    assign rounded = (product + 32'sd2048) >>> 12;

    always_ff @(posedge clk) begin
      if (rounded > 32'sd32767) begin
        corrected <= 16'sd32767;
      end else if (rounded < -32'sd32768) begin
        corrected <= -16'sd32768;
      end else begin
        corrected <= rounded[15:0];
      end
    end

    // output register
    always_ff @(posedge clk) begin
      out_word <= corrected;
    end

    assign cor_data[16*k +: 16] = out_word;
  end

endmodule
