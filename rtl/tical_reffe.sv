module tical_reffe (
  input  logic        clk_ref,
  input  logic        clk_core,
  input  logic        rst_ref_n,
  input  logic        rst_core_n,
  input  logic        rst_ref_sync_n,
  input  logic        rst_core_sync_n,
  input  logic        scan_mode,
  input  logic [23:0] ref_data,
  input  logic        ref_frame,
  input  logic [4:0]  tb_c,
  input  logic [15:0] tb_f,
  input  logic        tb_run,
  input  logic [15:0] cfg_timeout,
  input  logic        hist_rd_en,
  input  logic [7:0]  hist_rd_addr,
  output logic [31:0] hist_rd_data,
  output logic [15:0] hist_head,
  output logic [15:0] hist_fresh,
  output logic        hist_fresh_ok,
  output logic        hist_restart,
  output logic        ref_lost,
  output logic        frame_err_set
);

  logic        clear_n;
  logic        clear_ref_n;
  logic        clear_core_n;

  logic [23:0] port_data;
  logic        port_frame;
  logic        started;
  logic [4:0]  word;
  logic [4:0]  word_next;
  logic        push;

  logic        pop_valid;
  logic [28:0] pop_word;
  logic [4:0]  pop_w;
  logic [23:0] pop_data;
  logic [4:0]  pop_c;
  logic [14:0] pop_f23;
  logic        pop_run;

  logic        clear_live_n;
  logic        clear_active;
  logic        clear_active_d;
  logic        locked;
  logic [4:0]  prev_w;
  logic [4:0]  succ_w;
  logic [14:0] base_f23;
  logic [14:0] next_f23;
  logic [14:0] frame_f23;
  logic [14:0] half_index;
  logic        word_zero;
  logic        discont;
  logic        accept;
  logic        base_start;
  logic        timeout_hit;
  logic        restart;
  logic [15:0] idle;
  logic [15:0] idle_next;
  logic        over_old;
  logic        over_new;

  logic        wr_en;
  logic [7:0]  wr_addr;
  logic [31:0] wr_data;
  logic [15:0] head_pend;
  logic [15:0] fresh_pend;
  logic [15:0] fresh_span;
  logic        fresh_start_pend;

  logic        rd_pend;
  logic [31:0] rd_raw;

  // fifo clear from either reset, in both domains
  assign clear_n = rst_ref_n & rst_core_n;

  tical_reset_sync u_clear_ref_sync (
    .clk       (clk_ref),
    .rst_n_in  (clear_n),
    .scan_mode (scan_mode),
    .rst_n_out (clear_ref_n)
  );

  tical_reset_sync u_clear_core_sync (
    .clk       (clk_core),
    .rst_n_in  (clear_n),
    .scan_mode (scan_mode),
    .rst_n_out (clear_core_n)
  );

  // reference capture and word count
  always_ff @(posedge clk_ref) begin
    port_data <= ref_data;
  end

  assign word_next = port_frame ? 5'd0 : ((word == 5'd22) ? 5'd0 : word + 5'd1);
  assign push = started | port_frame;

  always_ff @(posedge clk_ref or negedge rst_ref_sync_n) begin
    if (!rst_ref_sync_n) begin
      port_frame <= 1'b0;
      started <= 1'b0;
      word <= '0;
    end else begin
      port_frame <= ref_frame;
      started <= push;
      word <= word_next;
    end
  end

  tical_async_fifo #(.WIDTH(29)) u_fifo (
    .wr_clk   (clk_ref),
    .wr_rst_n (clear_ref_n),
    .wr_en    (push),
    .wr_data  ({word_next, port_data}),
    .rd_clk   (clk_core),
    .rd_rst_n (clear_core_n),
    .rd_valid (pop_valid),
    .rd_data  (pop_word)
  );

  // time base of the pop cycle
  always_ff @(posedge clk_core) begin
    pop_c <= tb_c;
    pop_f23 <= {tb_f[10:0], 4'd0} + {tb_f[12:0], 2'd0} + {tb_f[13:0], 1'b0} + tb_f[14:0];
  end

  always_ff @(posedge clk_core or negedge rst_core_sync_n) begin
    if (!rst_core_sync_n) begin
      pop_run <= 1'b0;
    end else begin
      pop_run <= tb_run;
    end
  end

  // the clear asserts asynchronously, so it is resampled before it steers the restart
  tical_sync u_clear_live_sync (
    .clk   (clk_core),
    .rst_n (rst_core_sync_n),
    .d     (clear_n),
    .q     (clear_live_n)
  );

  assign clear_active = !clear_live_n;

  // continuity of word and frame numbers, and restart
  assign pop_w = pop_word[28:24];
  assign pop_data = pop_word[23:0];
  assign word_zero = (pop_w == 5'd0);
  assign succ_w = (prev_w == 5'd22) ? 5'd0 : prev_w + 5'd1;
  assign next_f23 = base_f23 + 15'd23;
  assign discont = pop_valid && locked && ((pop_w != succ_w) || (word_zero && pop_f23 != next_f23));
  assign accept = pop_valid && pop_run && !clear_active && ((locked && !discont) || word_zero);
  assign base_start = accept && word_zero && (!locked || discont);

  assign idle_next = pop_valid ? 16'd0 : ((idle == 16'hFFFF) ? idle : idle + 16'd1);
  assign timeout_hit = !pop_valid && !ref_lost && (idle_next >= cfg_timeout);
  assign restart = discont || timeout_hit || (clear_active && !clear_active_d);

  always_ff @(posedge clk_core or negedge rst_core_sync_n) begin
    if (!rst_core_sync_n) begin
      clear_active_d <= 1'b0;
      locked <= 1'b0;
      prev_w <= '0;
      base_f23 <= '0;
      idle <= '0;
      ref_lost <= 1'b0;
      hist_restart <= 1'b0;
      frame_err_set <= 1'b0;
    end else begin
      clear_active_d <= clear_active;
      idle <= idle_next;
      hist_restart <= restart;
      frame_err_set <= pop_valid && pop_run && word_zero && ((pop_c < 5'd2) || (pop_c > 5'd29));

      if (timeout_hit) begin
        ref_lost <= 1'b1;
      end else if (pop_valid) begin
        ref_lost <= 1'b0;
      end

      if (clear_active || !pop_run || timeout_hit) begin
        locked <= 1'b0;
      end else if (pop_valid) begin
        locked <= accept;
      end

      if (accept) begin
        prev_w <= pop_w;
      end

      if (accept && word_zero) begin
        base_f23 <= pop_f23;
      end
    end
  end

  // history write
  assign frame_f23 = word_zero ? pop_f23 : base_f23;
  assign half_index = frame_f23 + {10'd0, pop_w};
  assign over_old = (pop_data[11:0] == 12'h7FF) || (pop_data[11:0] == 12'h800);
  assign over_new = (pop_data[23:12] == 12'h7FF) || (pop_data[23:12] == 12'h800);

  always_ff @(posedge clk_core or negedge rst_core_sync_n) begin
    if (!rst_core_sync_n) begin
      wr_en <= 1'b0;
      fresh_start_pend <= 1'b0;
    end else begin
      wr_en <= accept;
      fresh_start_pend <= base_start;
    end
  end

  always_ff @(posedge clk_core) begin
    wr_addr <= half_index[7:0];
    wr_data <= {6'd0, over_new, over_old, pop_data};
    head_pend <= {half_index, 1'b1};
    fresh_pend <= {pop_f23, 1'b0};
  end

  tical_ram_dp u_refh_ram (
    .clk     (clk_core),
    .wr_en   (wr_en),
    .wr_addr (wr_addr),
    .wr_data (wr_data),
    .rd_en   (hist_rd_en),
    .rd_addr (hist_rd_addr),
    .rd_data (rd_raw)
  );

  assign fresh_span = hist_head - hist_fresh;

  // head and fresh base move once the macro holds the word, so a read of index H never meets its write
  always_ff @(posedge clk_core or negedge rst_core_sync_n) begin
    if (!rst_core_sync_n) begin
      hist_head <= '0;
      hist_fresh <= '0;
      hist_fresh_ok <= 1'b0;
    end else begin
      if (wr_en) begin
        hist_head <= head_pend;
      end

      if (restart || clear_active) begin
        hist_fresh_ok <= 1'b0;
      end else if (wr_en && fresh_start_pend) begin
        hist_fresh_ok <= 1'b1;
      end

      // the base trails the head by at most 1024 so that the 16-bit window test never wraps
      if (wr_en && fresh_start_pend) begin
        hist_fresh <= fresh_pend;
      end else if (fresh_span > 16'd1024) begin
        hist_fresh <= hist_head - 16'd1024;
      end
    end
  end

  // history read register
  always_ff @(posedge clk_core or negedge rst_core_sync_n) begin
    if (!rst_core_sync_n) begin
      rd_pend <= 1'b0;
    end else begin
      rd_pend <= hist_rd_en;
    end
  end

  always_ff @(posedge clk_core) begin
    if (rd_pend) begin
      hist_rd_data <= rd_raw;
    end
  end

endmodule
