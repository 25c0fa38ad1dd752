module tical_mult #(
  parameter int AW = 16,
  parameter int BW = 16
) (
  input  logic                    clk,
  input  logic signed [AW-1:0]    a,
  input  logic signed [BW-1:0]    b,
  output logic signed [AW+BW-1:0] p
);

  localparam int PW = AW + BW;
  localparam int DIGITS = (BW + 1) / 2;
  localparam int ROWS = DIGITS + 1;

  function automatic int rows_after(input int level);
    int count;
    count = ROWS;
    for (int step = 0; step < level; step++) begin
      count = (count / 3) * 2 + count % 3;
    end
    return count;
  endfunction

  function automatic int tree_levels();
    int count;
    int level;
    count = ROWS;
    level = 0;
    while (count > 2) begin
      count = (count / 3) * 2 + count % 3;
      level++;
    end
    return level;
  endfunction

  localparam int LEVELS = tree_levels();

  logic [BW+1:0] b_ext;
  logic [DIGITS-1:0] digit_one;
  logic [DIGITS-1:0] digit_two;
  logic [DIGITS-1:0] digit_neg;
  logic [AW:0] partial [DIGITS];
  logic [PW-1:0] start_row [ROWS];
  logic [PW-1:0] tree_sum;
  logic [PW-1:0] tree_carry;
  logic [PW-1:0] sum_row;
  logic [PW-1:0] carry_row;

  // booth radix-4 recoding of b
  assign b_ext = {b[BW-1], b, 1'b0};

  always_comb begin
    for (int i = 0; i < DIGITS; i++) begin
      digit_one[i] = b_ext[2*i+1] ^ b_ext[2*i];
      digit_two[i] = (b_ext[2*i+2] & ~b_ext[2*i+1] & ~b_ext[2*i]) | (~b_ext[2*i+2] & b_ext[2*i+1] & b_ext[2*i]);
      digit_neg[i] = b_ext[2*i+2];
    end
  end

  // partial products, ones' complement when negative
  always_comb begin
    for (int i = 0; i < DIGITS; i++) begin
      partial[i] = ({(AW + 1){digit_one[i]}} & {a[AW-1], a}) | ({(AW + 1){digit_two[i]}} & {a, 1'b0});
      partial[i] = partial[i] ^ {(AW + 1){digit_neg[i]}};
    end
  end

  // sign extension is replaced by the constant -sum(2^(AW+2i)), folded into
  // each row as the inverted sign and a leading one. the two's complement
  // increment of row i rides in the empty low bits of row i+1.
  always_comb begin
    for (int r = 0; r < ROWS; r++) begin
      start_row[r] = '0;
    end
    for (int i = 0; i < DIGITS; i++) begin
      for (int bit_index = 0; bit_index < AW; bit_index++) begin
        if (2 * i + bit_index < PW) begin
          start_row[i][2*i+bit_index] = partial[i][bit_index];
        end
      end
      if (i == 0) begin
        start_row[0][AW] = partial[0][AW];
        start_row[0][AW+1] = partial[0][AW];
        if (AW + 2 < PW) begin
          start_row[0][AW+2] = ~partial[0][AW];
        end
      end else begin
        if (2 * i + AW < PW) begin
          start_row[i][2*i+AW] = ~partial[i][AW];
        end
        if (2 * i + AW + 1 < PW) begin
          start_row[i][2*i+AW+1] = 1'b1;
        end
      end
      start_row[i+1][2*i] = digit_neg[i];
    end
  end

  // carry-save tree
  for (genvar level = 0; level < LEVELS; level++) begin : gen_level
    localparam int IN_ROWS = rows_after(level);
    localparam int GROUPS = IN_ROWS / 3;
    localparam int REST = IN_ROWS % 3;

    logic [PW-1:0] in_row [IN_ROWS];
    logic [PW-1:0] out_row [2*GROUPS+REST];

    if (level == 0) begin : gen_first
      assign in_row = start_row;
    end else begin : gen_next
      assign in_row = gen_level[level-1].out_row;
    end

    for (genvar group = 0; group < GROUPS; group++) begin : gen_group
      logic [PW-1:0] x;
      logic [PW-1:0] y;
      logic [PW-1:0] z;

      assign x = in_row[3*group];
      assign y = in_row[3*group+1];
      assign z = in_row[3*group+2];
      assign out_row[2*group] = x ^ y ^ z;
      assign out_row[2*group+1] = {((x[PW-2:0] & y[PW-2:0]) | (x[PW-2:0] & z[PW-2:0]) | (y[PW-2:0] & z[PW-2:0])), 1'b0};
    end

    for (genvar r = 0; r < REST; r++) begin : gen_pass
      assign out_row[2*GROUPS+r] = in_row[3*GROUPS+r];
    end
  end

  if (LEVELS == 0) begin : gen_no_tree
    assign tree_sum = start_row[0];
    assign tree_carry = start_row[1];
  end else begin : gen_tree_out
    assign tree_sum = gen_level[LEVELS-1].out_row[0];
    assign tree_carry = gen_level[LEVELS-1].out_row[1];
  end

  // stage 1: two rows
  always_ff @(posedge clk) begin
    sum_row <= tree_sum;
    carry_row <= tree_carry;
  end

  // stage 2: carry-propagate add
  always_ff @(posedge clk) begin
    p <= sum_row + carry_row;
  end

endmodule
