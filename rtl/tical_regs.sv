module tical_regs #(
  parameter int LANES = 24
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               req_level,
  input  logic               req_write,
  input  logic [15:0]        req_addr,
  input  logic [31:0]        req_wdata,
  output logic               ack_level,
  output logic [31:0]        ack_rdata,
  output logic               run,
  output logic [3:0]         cfg_en,
  output logic [15:0]        cfg_step,
  output logic signed [13:0] cfg_align,
  output logic [7:0]         cfg_lag,
  output logic [15:0]        cfg_timeout,
  output logic [7:0]         cfg_settle,
  output logic               term_wr,
  output logic [4:0]         term_sel,
  output logic [31:0]        term_wdata,
  output logic [4:0]         term_rd_sel,
  input  logic [31:0]        term_rdata,
  output logic               tap_req,
  output logic               tap_write,
  output logic [3:0]         tap_macro,
  output logic [$clog2(128*48/LANES)-1:0] tap_addr,
  output logic [31:0]        tap_wdata,
  input  logic               tap_ack,
  input  logic [31:0]        tap_rdata,
  input  logic               ref_lost,
  input  logic               frame_err_set,
  input  logic               window_valid,
  input  logic [15:0]        first_pick,
  input  logic               comp_inc,
  input  logic [15:0]        comp_j,
  input  logic signed [17:0] comp_r
);

  localparam logic [31:0] ID_VALUE = {24'h544300, 8'(LANES)};
  localparam int TAP_WORDS = 128 * 48 / LANES;
  localparam int TAP_BITS = $clog2(TAP_WORDS);

  typedef enum logic [2:0] {
    IDLE,
    DECODE,
    TERM,
    TAP,
    DONE
  } state_t;

  state_t      state;
  logic        req_seen;
  logic        write;
  logic [15:0] addr;
  logic [31:0] wdata;

  logic        sel_ctrl;
  logic        sel_status;
  logic        sel_align;
  logic        sel_step;
  logic        sel_lag;
  logic        sel_timeout;
  logic        sel_settle;
  logic        sel_snap;
  logic        sel_term;
  logic        sel_tap;
  logic        cfg_write;
  logic        cfg_gclk;
  logic        do_write;
  logic        run_rise;
  logic        snap_take;
  logic [31:0] read_value;

  logic        tap_refused;
  logic        frame_err;
  logic [31:0] cycles;
  logic [31:0] comparisons;
  logic [15:0] last_j;
  logic [17:0] last_r;
  logic [31:0] snap_cycles;
  logic [31:0] snap_comparisons;
  logic [15:0] snap_last_j;
  logic [17:0] snap_last_r;

  tical_sync u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (req_level),
    .q     (req_seen)
  );

  // request capture
  always_ff @(posedge clk) begin
    if (state == IDLE && req_seen) begin
      write <= req_write;
      addr <= req_addr;
      wdata <= req_wdata;
    end
  end

  // address decode
  assign sel_ctrl = (addr == 16'h0004);
  assign sel_status = (addr == 16'h0008);
  assign sel_align = (addr == 16'h000C);
  assign sel_step = (addr == 16'h0010);
  assign sel_lag = (addr == 16'h0014);
  assign sel_timeout = (addr == 16'h0018);
  assign sel_settle = (addr == 16'h001C);
  assign sel_snap = (addr == 16'h0028);
  assign sel_term = (addr[15:7] == 9'b0000_0001_0) && (addr[1:0] == 2'd0);

  // tap words pack at the macro depth, 256 at 24 lanes
  assign sel_tap = (addr[15:12] == 4'h1) && ((addr[11:0] >> TAP_BITS) < 12'(LANES / 2)) && (32'(addr[TAP_BITS-1:0]) < 32'(TAP_WORDS));

  assign do_write = (state == DECODE) && write;
  assign cfg_write = do_write && (sel_ctrl || sel_align || sel_step || sel_lag || sel_timeout || sel_settle);
  assign run_rise = do_write && sel_ctrl && wdata[0] && !run;
  assign snap_take = do_write && sel_snap;

  always_comb begin
    read_value = '0;
    unique case (addr)
      16'h0000: read_value = ID_VALUE;
      16'h0004: read_value = {24'd0, cfg_en, 3'd0, run};
      16'h0008: read_value = {28'd0, window_valid, frame_err, tap_refused, ref_lost};
      16'h000C: read_value = 32'(cfg_align);
      16'h0010: read_value = {16'd0, cfg_step};
      16'h0014: read_value = {24'd0, cfg_lag};
      16'h0018: read_value = {16'd0, cfg_timeout};
      16'h001C: read_value = {24'd0, cfg_settle};
      16'h0030: read_value = snap_cycles;
      16'h0034: read_value = snap_comparisons;
      16'h0038: read_value = {16'd0, snap_last_j};
      16'h003C: read_value = {{14{snap_last_r[17]}}, snap_last_r};
      16'h0040: read_value = {16'd0, first_pick};
      default: read_value = '0;
    endcase
  end

  // access sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      ack_level <= 1'b0;
      term_wr <= 1'b0;
      tap_req <= 1'b0;
    end else begin
      term_wr <= 1'b0;
      tap_req <= 1'b0;
      unique case (state)
        IDLE: begin
          if (req_seen) begin
            state <= DECODE;
          end
        end
        DECODE: begin
          if (sel_term) begin
            term_wr <= write;
            state <= TERM;
          end else if (sel_tap && !run) begin
            tap_req <= 1'b1;
            state <= TAP;
          end else begin
            ack_level <= 1'b1;
            state <= DONE;
          end
        end
        TERM: begin
          ack_level <= 1'b1;
          state <= DONE;
        end
        TAP: begin
          if (tap_ack) begin
            ack_level <= 1'b1;
            state <= DONE;
          end
        end
        DONE: begin
          if (!req_seen) begin
            ack_level <= 1'b0;
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // read data, held across a core reset for the register side
  always_ff @(posedge clk) begin
    if (state == DECODE) begin
      ack_rdata <= write ? 32'd0 : read_value;
    end else if (state == TERM) begin
      ack_rdata <= write ? 32'd0 : term_rdata;
    end else if (state == TAP && tap_ack) begin
      ack_rdata <= write ? 32'd0 : tap_rdata;
    end
  end

  assign term_sel = addr[6:2];
  assign term_rd_sel = addr[6:2];
  assign term_wdata = wdata;
  assign tap_write = write;
  assign tap_macro = 4'(addr[11:0] >> TAP_BITS);
  assign tap_addr = addr[TAP_BITS-1:0];
  assign tap_wdata = wdata;

  // configuration
  // the gate also runs in reset, so a simulator that sees no reset edge at time zero still loads the reset values
  tical_clock_gate u_cfg_gate (
    .clk     (clk),
    .en      (cfg_write || !rst_n),
    .test_en (scan_en),
    .gclk    (cfg_gclk)
  );

  always_ff @(posedge cfg_gclk or negedge rst_n) begin
    if (!rst_n) begin
      run <= 1'b0;
      cfg_en <= 4'hF;
      cfg_align <= '0;
      cfg_step <= 16'h3322;
      cfg_lag <= 8'd24;
      cfg_timeout <= 16'd256;
      cfg_settle <= 8'd24;
    end else if (do_write) begin
      if (sel_ctrl) begin
        run <= wdata[0];
        cfg_en <= wdata[7:4];
      end
      if (sel_align) begin
        cfg_align <= wdata[13:0];
      end
      if (sel_step) begin
        cfg_step <= wdata[15:0];
      end
      if (sel_lag) begin
        cfg_lag <= wdata[7:0];
      end
      if (sel_timeout) begin
        cfg_timeout <= wdata[15:0];
      end
      if (sel_settle) begin
        cfg_settle <= wdata[7:0];
      end
    end
  end

  // status, set wins over clear
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tap_refused <= 1'b0;
      frame_err <= 1'b0;
    end else begin
      if (state == DECODE && sel_tap && run) begin
        tap_refused <= 1'b1;
      end else if (do_write && sel_status && wdata[1]) begin
        tap_refused <= 1'b0;
      end

      if (frame_err_set) begin
        frame_err <= 1'b1;
      end else if (do_write && sel_status && wdata[2]) begin
        frame_err <= 1'b0;
      end
    end
  end

  // counters and snapshot
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cycles <= '0;
      comparisons <= '0;
      last_j <= '0;
      last_r <= '0;
      snap_cycles <= '0;
      snap_comparisons <= '0;
      snap_last_j <= '0;
      snap_last_r <= '0;
    end else begin
      if (run_rise) begin
        cycles <= '0;
        comparisons <= '0;
      end else if (run) begin
        cycles <= cycles + 32'd1;
        if (comp_inc) begin
          comparisons <= comparisons + 32'd1;
        end
      end

      if (comp_inc) begin
        last_j <= comp_j;
        last_r <= comp_r;
      end

      if (snap_take) begin
        snap_cycles <= cycles;
        snap_comparisons <= comparisons;
        snap_last_j <= last_j;
        snap_last_r <= last_r;
      end
    end
  end

endmodule
