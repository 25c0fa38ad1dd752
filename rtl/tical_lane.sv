module tical_lane #(
  parameter int TAPS = 2
) (
  input  logic                              clk,
  input  logic [$clog2(TAPS)-1:0]           step_next,
  input  logic signed [15:0]                tap,
  input  logic [TAPS*12-1:0]                samples,
  output logic signed [27+$clog2(TAPS):0]   sum
);

  localparam int SUM_WIDTH = 28 + $clog2(TAPS);
  localparam int CHOICES = 2 ** $clog2(TAPS);

  logic [$clog2(TAPS)-1:0] step;
  logic                    first_product;
  logic                    first_sum;
  logic signed [11:0]      choice [CHOICES];
  logic signed [11:0]      sample;
  logic signed [27:0]      product;

  // the step is registered in every lane, so the broadcast from the centre
  // has a cycle of its own and only the local copy steers the sample mux
  always_ff @(posedge clk) begin
    step <= step_next;
  end

  // unused steps read the last tap's sample
  for (genvar h = 0; h < CHOICES; h++) begin : gen_choice
    localparam int SOURCE = (h < TAPS) ? h : TAPS - 1;

    assign choice[h] = samples[SOURCE*12 +: 12];
  end

  assign sample = choice[step];

  tical_mult #(
    .AW (12),
    .BW (16)
  ) u_mult (
    .clk (clk),
    .a   (sample),
    .b   (tap),
    .p   (product)
  );

  // load on the first product, then accumulate
  always_ff @(posedge clk) begin
    first_product <= (step == '0);
    first_sum <= first_product;
  end

  always_ff @(posedge clk) begin
    if (first_sum) begin
      sum <= SUM_WIDTH'(product);
    end else begin
      sum <= sum + SUM_WIDTH'(product);
    end
  end

endmodule
