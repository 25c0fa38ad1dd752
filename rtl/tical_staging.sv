module tical_staging #(
  parameter int HEADS = 4,
  parameter int DEPTH = 16
) (
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               reload,
  input  logic                               flush,
  input  logic [15:0]                        reload_base,
  input  logic [$clog2(HEADS+1)-1:0]         move,
  input  logic [15:0]                        hist_head,
  output logic                               hist_rd_en,
  output logic [7:0]                         hist_rd_addr,
  input  logic [31:0]                        hist_rd_data,
  input  logic                               stale_clear,
  output logic                               stale_seen,
  output logic [15:0]                        stale_next,
  output logic [$clog2(DEPTH+1)-1:0]         count_next,
  output logic [HEADS*13-1:0]                head
);

  localparam int COUNT_BITS = $clog2(DEPTH + 1);
  localparam int MOVE_BITS = $clog2(HEADS + 1);

  logic                   active;
  logic [15:0]            fetch;
  logic                   drop_first;
  logic                   read_drop;
  logic                   data_pending;
  logic                   data_pending_drop;
  logic                   data_valid;
  logic                   data_drop;
  logic [COUNT_BITS-1:0]  count;
  logic [COUNT_BITS-1:0]  remain;
  logic [COUNT_BITS-1:0]  second_slot;
  logic [COUNT_BITS+1:0]  reserved;
  logic [15:0]            head_gap;
  logic                   issue;
  logic                   stale_read;
  logic [12:0]            older;
  logic [12:0]            newer;
  logic [12:0]            first_in;
  logic [12:0]            entry [DEPTH];

  // fill level after this cycle's move and arrival
  assign remain = count - COUNT_BITS'(move);
  assign second_slot = remain + COUNT_BITS'(1);
  assign count_next = remain + (data_valid ? (data_drop ? COUNT_BITS'(1) : COUNT_BITS'(2)) : COUNT_BITS'(0));

  // space is judged before this cycle's move, with every word in flight
  // counted as two samples, so the request does not wait on the move
  assign reserved = (COUNT_BITS+2)'(count) + (COUNT_BITS+2)'({hist_rd_en, 1'b0}) + (COUNT_BITS+2)'({data_pending, 1'b0}) + (COUNT_BITS+2)'({data_valid, 1'b0}) + (COUNT_BITS+2)'(2);

  // only words whose newer sample is at or below the head
  assign head_gap = hist_head - fetch;
  assign issue = active && !head_gap[15] && (head_gap != 16'd0) && (reserved <= (COUNT_BITS+2)'(DEPTH));

  // the word of index fetch + 512 overwrites this one, and the writes of this cycle and the next can bring the
  // head to it before the read, so a read this far behind the head may return a later frame's samples
  assign stale_read = issue && (head_gap >= 16'd505);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      drop_first <= 1'b0;
      count <= '0;
      hist_rd_en <= 1'b0;
      read_drop <= 1'b0;
      data_pending <= 1'b0;
      data_pending_drop <= 1'b0;
      data_valid <= 1'b0;
      data_drop <= 1'b0;
      stale_seen <= 1'b0;
    end else if (flush || reload) begin
      active <= reload;
      drop_first <= reload && reload_base[0];
      count <= '0;
      hist_rd_en <= 1'b0;
      read_drop <= 1'b0;
      data_pending <= 1'b0;
      data_pending_drop <= 1'b0;
      data_valid <= 1'b0;
      data_drop <= 1'b0;
      stale_seen <= 1'b0;
    end else begin
      count <= count_next;
      hist_rd_en <= issue;
      read_drop <= issue && drop_first;
      data_pending <= hist_rd_en;
      data_pending_drop <= read_drop;
      data_valid <= data_pending;
      data_drop <= data_pending_drop;
      if (issue) begin
        drop_first <= 1'b0;
      end
      if (stale_read) begin
        stale_seen <= 1'b1;
      end else if (stale_clear) begin
        stale_seen <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reload) begin
      fetch <= {reload_base[15:1], 1'b0};
    end else if (issue) begin
      fetch <= fetch + 16'd2;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      hist_rd_addr <= fetch[8:1];
    end
    if (stale_read) begin
      stale_next <= fetch + 16'd2;
    end
  end

  // history word: older sample 11:0, newer 23:12, their flags in 24 and 25
  assign older = {hist_rd_data[24], hist_rd_data[11:0]};
  assign newer = {hist_rd_data[25], hist_rd_data[23:12]};
  assign first_in = data_drop ? newer : older;

  for (genvar i = 0; i < DEPTH; i++) begin : gen_entry
    logic [12:0] shifted [2**MOVE_BITS];

    for (genvar m = 0; m < 2**MOVE_BITS; m++) begin : gen_shift
      localparam int SHIFT = (m < HEADS) ? m : HEADS;

      if (i + SHIFT < DEPTH) begin : gen_inside
        assign shifted[m] = entry[i+SHIFT];
      end else begin : gen_beyond
        assign shifted[m] = entry[i];
      end
    end

    always_ff @(posedge clk) begin
      if (data_valid && (remain == COUNT_BITS'(i))) begin
        entry[i] <= first_in;
      end else if (data_valid && !data_drop && (second_slot == COUNT_BITS'(i))) begin
        entry[i] <= newer;
      end else begin
        entry[i] <= shifted[move];
      end
    end
  end

  for (genvar s = 0; s < HEADS; s++) begin : gen_head
    assign head[s*13 +: 13] = entry[s];
  end

endmodule
