`timescale 1ns / 1ps

module tical_scan_tb;

  localparam int CHAINS = 16;
  localparam realtime PERIOD = 40.0;

  logic clk = 1'b0;
  logic [CHAINS-1:0] scan_in;
  wire [CHAINS-1:0] scan_out;

  tical dut (
    .clk_core   (clk),
    .clk_ref    (clk),
    .clk_reg    (clk),
    .rst_core_n (1'b1),
    .rst_ref_n  (1'b1),
    .rst_reg_n  (1'b1),
    .scan_mode  (1'b1),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .adc_data   ('0),
    .adc_frame  (1'b0),
    .ref_data   ('0),
    .ref_frame  (1'b0),
    .reg_req    (1'b0),
    .reg_write  (1'b0),
    .reg_addr   ('0),
    .reg_wdata  ('0),
    .reg_ack    (),
    .reg_rdata  (),
    .cor_data   (),
    .trim_skew  (),
    .trim_bw    ()
  );

  // a hashed bit stream of its own for every chain, so that no shift or swap of chains matches
  function automatic logic pattern(int chain, int cycle);
    logic [31:0] x;
    x = cycle * 32'h9E37_79B1 + (chain + 1) * 32'h85EB_CA77;
    x = x ^ (x >> 15);
    x = x * 32'h2C1B_3C6D;
    x = x ^ (x >> 12);
    return x[7];
  endfunction

  int length [CHAINS];
  int longest;
  int cycles;
  int early [CHAINS];
  int wrong [CHAINS];
  int first_wrong [CHAINS];

  initial begin
    string option;
    int failed;

    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      option = $sformatf("length%0d=%%d", chain);
      if (!$value$plusargs(option, length[chain]) || length[chain] < 1) begin
        $fatal(1, "scan shift: no length for chain %0d", chain);
      end
      longest = length[chain] > longest ? length[chain] : longest;
      early[chain] = 0;
      wrong[chain] = 0;
      first_wrong[chain] = -1;
    end

    // bit n enters at rising edge n and shows at scan_out after edge n + length - 1; twice the longest
    // chain loads every chain with the pattern and unloads it again
    cycles = 2 * longest;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = pattern(chain, cycle);
      end
      #(PERIOD / 2) clk = 1'b1;
      #(PERIOD / 2) clk = 1'b0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        int bit_index;
        bit_index = cycle - length[chain] + 1;
        if (bit_index < 0) begin
          if (!$isunknown(scan_out[chain])) early[chain]++;
        end else if (scan_out[chain] !== pattern(chain, bit_index)) begin
          if (first_wrong[chain] < 0) first_wrong[chain] = cycle;
          wrong[chain]++;
        end
      end
    end

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int checked;
      checked = cycles - length[chain] + 1;
      if (early[chain] == 0 && wrong[chain] == 0) begin
        $display("chain %2d: %5d flops, %0d bits out in order", chain, length[chain], checked);
      end else begin
        failed++;
        $display("chain %2d: %5d flops, %0d of %0d bits wrong (first after edge %0d), %0d known before the first bit could arrive",
                 chain, length[chain], wrong[chain], checked, first_wrong[chain], early[chain]);
      end
    end
    if (failed) begin
      $error("scan shift: FAIL, %0d of %0d chains", failed, CHAINS);
    end else begin
      $display("scan shift: PASS, %0d chains, %0d shift cycles", CHAINS, cycles);
    end
    $finish;
  end

endmodule
