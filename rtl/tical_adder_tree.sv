module tical_adder_tree #(
  parameter int INPUTS = 24,
  parameter int IN_WIDTH = 29,
  parameter int LEVELS = 5,
  parameter int OUT_WIDTH = 34
) (
  input  logic                        clk,
  input  logic                        clock_en,
  input  logic                        test_en,
  input  logic [INPUTS*IN_WIDTH-1:0]  operands,
  output logic signed [OUT_WIDTH-1:0] sum
);

  // smallest group that still reaches one sum in the levels left
  function automatic int group_size(input int count, input int levels_left);
    int size;
    int reach;
    size = 2;
    reach = 2 ** levels_left;
    while (reach < count) begin
      size++;
      reach = size ** levels_left;
    end
    return size;
  endfunction

  function automatic int count_at(input int level);
    int count;
    int size;
    count = INPUTS;
    for (int step = 0; step < level; step++) begin
      size = group_size(count, LEVELS - step);
      count = (count + size - 1) / size;
    end
    return count;
  endfunction

  function automatic int width_at(input int level);
    int count;
    int size;
    int width;
    count = INPUTS;
    width = IN_WIDTH;
    for (int step = 0; step < level; step++) begin
      size = group_size(count, LEVELS - step);
      count = (count + size - 1) / size;
      width = width + $clog2(size);
    end
    return width;
  endfunction

  for (genvar level = 1; level <= LEVELS; level++) begin : gen_level
    localparam int COUNT = count_at(level);
    localparam int WIDTH = width_at(level);
    localparam int CHILDREN = count_at(level - 1);
    localparam int CHILD_WIDTH = width_at(level - 1);
    localparam int GROUP = group_size(CHILDREN, LEVELS - level + 1);

    logic signed [CHILD_WIDTH-1:0] child [CHILDREN];
    logic signed [WIDTH-1:0]       node [COUNT];

    if (level == 1) begin : gen_leaf
      for (genvar i = 0; i < CHILDREN; i++) begin : gen_operand
        assign child[i] = operands[i*IN_WIDTH +: IN_WIDTH];
      end
    end else begin : gen_inner
      assign child = gen_level[level-1].node;
    end

    // every node has a clock gate of its own, which stands among its registers wherever the node is placed
    for (genvar i = 0; i < COUNT; i++) begin : gen_node
      logic signed [WIDTH-1:0] term [GROUP];
      logic signed [WIDTH-1:0] total;
      logic                    node_clk;

      tical_clock_gate u_gate (
        .clk     (clk),
        .en      (clock_en),
        .test_en (test_en),
        .gclk    (node_clk)
      );

      for (genvar g = 0; g < GROUP; g++) begin : gen_term
        if (i * GROUP + g < CHILDREN) begin : gen_used
          assign term[g] = WIDTH'(child[i*GROUP+g]);
        end else begin : gen_empty
          assign term[g] = '0;
        end
      end

      always_comb begin
        total = '0;
        for (int g = 0; g < GROUP; g++) begin
          total = total + term[g];
        end
      end

      logic signed [WIDTH-1:0] value;

      always_ff @(posedge node_clk) begin
        value <= total;
      end

      assign node[i] = value;
    end
  end

  assign sum = OUT_WIDTH'(gen_level[LEVELS].node[0]);

endmodule
