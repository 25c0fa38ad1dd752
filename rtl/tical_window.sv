module tical_window #(
  parameter int TAPS = 2,
  parameter int STAGE_DEPTH = 16
) (
  input  logic                                  clk,
  input  logic                                  clock_en,
  input  logic                                  test_en,
  input  logic                                  rst_n,
  input  logic                                  run,
  input  logic                                  restart,
  input  logic                                  compare,
  input  logic signed [9:0]                     compare_advance,
  input  logic                                  compare_far,
  input  logic                                  compare_fresh,
  input  logic [$clog2(STAGE_DEPTH+1)-1:0]      stage_count_next,
  input  logic [2*TAPS*13-1:0]                  stage_head,
  output logic                                  reload,
  output logic                                  flush,
  output logic [$clog2(2*TAPS+1)-1:0]           move,
  output logic                                  pending,
  output logic                                  full,
  output logic                                  aligned,
  output logic [48*12-1:0]                      samples,
  output logic                                  over_any
);

  localparam int MOVE_MAX = 2 * TAPS;
  localparam int GROUP = 2 * TAPS;
  localparam int GROUPS = 48 / GROUP;
  localparam int MOVE_BITS = $clog2(MOVE_MAX + 1);
  localparam int COUNT_BITS = $clog2(STAGE_DEPTH + 1);

  logic [8:0]            distance;
  logic [5:0]            fill;
  logic [8:0]            distance_left;
  logic signed [10:0]    distance_new;
  logic                  out_of_range;
  logic                  restart_window;
  logic [8:0]            distance_next;
  logic [6:0]            fill_sum;
  logic [5:0]            fill_next;
  logic [MOVE_BITS-1:0]  move_next;

  logic [12:0]           position [48];
  logic [12:0]           head [MOVE_MAX];
  logic [47:0]           over_flag;

  logic                  control_clk;
  logic [GROUPS-1:0]     group_clk;

  // clock gates
  // the positions of each tap macro's two lanes lie beside them along the strip, so each such group has a gate of its own
  tical_clock_gate u_control_gate (
    .clk     (clk),
    .en      (clock_en),
    .test_en (test_en),
    .gclk    (control_clk)
  );

  for (genvar g = 0; g < GROUPS; g++) begin : gen_group
    tical_clock_gate u_gate (
      .clk     (clk),
      .en      (clock_en),
      .test_en (test_en),
      .gclk    (group_clk[g])
    );
  end

  // distance from the window base to the target base
  assign distance_left = distance - 9'(move);
  assign distance_new = 11'(distance_left) + 11'(compare_advance);
  assign out_of_range = compare_far || (distance_new < 0) || (distance_new > 11'sd256);

  // a comparison whose base is behind the fresh history cannot start a
  // reload, so the window stays empty and waits for a later one
  assign restart_window = compare && (pending || out_of_range);
  assign flush = !run || restart || (restart_window && !compare_fresh);
  assign reload = !flush && restart_window;

  assign distance_next = compare ? distance_new[8:0] : distance_left;
  assign fill_sum = 7'(fill) + 7'(move);
  assign fill_next = (fill_sum >= 7'd48) ? 6'd48 : fill_sum[5:0];

  // move by the advance, limited by the step and the staged samples
  always_comb begin
    move_next = MOVE_BITS'(MOVE_MAX);
    if (distance_next < 9'(MOVE_MAX)) begin
      move_next = distance_next[MOVE_BITS-1:0];
    end
    if (COUNT_BITS'(move_next) > stage_count_next) begin
      move_next = stage_count_next[MOVE_BITS-1:0];
    end
  end

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 1'b1;
      distance <= '0;
      fill <= '0;
      move <= '0;
    end else if (flush) begin
      pending <= 1'b1;
      distance <= '0;
      fill <= '0;
      move <= '0;
    end else if (reload) begin
      pending <= 1'b0;
      distance <= 9'd48;
      fill <= '0;
      move <= '0;
    end else if (!pending) begin
      distance <= distance_next;
      fill <= fill_next;
      move <= move_next;
    end
  end

  assign full = (fill == 6'd48);
  assign aligned = (distance == 9'd0);

  // shift down by the move, new samples enter at the top
  for (genvar s = 0; s < MOVE_MAX; s++) begin : gen_head
    assign head[s] = stage_head[s*13 +: 13];
  end

  // moves beyond the largest step never occur and read as the largest step
  for (genvar i = 0; i < 48; i++) begin : gen_position
    logic [12:0] candidate [2**MOVE_BITS];

    for (genvar m = 0; m < 2**MOVE_BITS; m++) begin : gen_candidate
      localparam int SHIFT = (m < MOVE_MAX) ? m : MOVE_MAX;

      if (i + SHIFT < 48) begin : gen_inside
        assign candidate[m] = position[i+SHIFT];
      end else begin : gen_staged
        assign candidate[m] = head[i+SHIFT-48];
      end
    end

    // each position is a register of its own, since an array whose words take different clocks reads as a memory
    logic [12:0] value;

    always_ff @(posedge group_clk[i/GROUP]) begin
      value <= candidate[move];
    end

    assign position[i] = value;

    assign samples[i*12 +: 12] = position[i][11:0];
    assign over_flag[i] = position[i][12];
  end

  always_ff @(posedge control_clk) begin
    over_any <= |over_flag;
  end

endmodule
