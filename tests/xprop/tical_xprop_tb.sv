`timescale 1ns / 1ps

module tical_xprop_tb;

  localparam realtime CORE_PERIOD = 9.523;
  localparam realtime REF_PERIOD = 13.25;
  localparam realtime REG_PERIOD = 40.0;
  localparam realtime RESET_LENGTH = 8 * REG_PERIOD;
  localparam int COR_LATENCY = 6;
  localparam int ACK_CYCLES = 64;

  logic clk_core = 1'b0;
  logic clk_ref = 1'b0;
  logic clk_reg = 1'b0;
  logic rst_core_n = 1'b1;
  logic rst_ref_n = 1'b1;
  logic rst_reg_n = 1'b1;

  logic [111:0] adc_data = '0;
  logic adc_frame = 1'b0;
  logic [23:0] ref_data = '0;
  logic ref_frame = 1'b0;
  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;

  wire [55:0] trim_skew;
  wire [39:0] trim_bw;
  wire [127:0] cor_data;
  wire reg_ack;
  wire [31:0] reg_rdata;
  wire [15:0] scan_out;

  tical dut (
    .clk_core   (clk_core),
    .clk_ref    (clk_ref),
    .clk_reg    (clk_reg),
    .rst_core_n (rst_core_n),
    .rst_ref_n  (rst_ref_n),
    .rst_reg_n  (rst_reg_n),
    .adc_data   (adc_data),
    .adc_frame  (adc_frame),
    .ref_data   (ref_data),
    .ref_frame  (ref_frame),
    .trim_skew  (trim_skew),
    .trim_bw    (trim_bw),
    .cor_data   (cor_data),
    .reg_req    (reg_req),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .scan_en    (1'b0),
    .scan_mode  (1'b0),
    .scan_in    (16'h0000),
    .scan_out   (scan_out)
  );

  // clocks at unrelated phases
  initial begin
    #1.3;
    forever #(CORE_PERIOD / 2) clk_core = ~clk_core;
  end

  initial begin
    #4.1;
    forever #(REF_PERIOD / 2) clk_ref = ~clk_ref;
  end

  initial begin
    #7.7;
    forever #(REG_PERIOD / 2) clk_reg = ~clk_reg;
  end

  // converter streams with known values and their frame strobes
  int core_cycle = 0;
  int ref_cycle = 0;
  logic [31:0] noise = 32'h1234_5678;

  always @(negedge clk_core) begin
    for (int k = 0; k < 8; k++) begin
      noise = noise ^ (noise << 13);
      noise = noise ^ (noise >> 17);
      noise = noise ^ (noise << 5);
      adc_data[14*k +: 14] <= noise[13:0];
    end
    adc_frame <= (core_cycle % 32) == 0;
    core_cycle <= core_cycle + 1;
  end

  always @(negedge clk_ref) begin
    ref_data <= {12'(ref_cycle * 7 + 3), 12'(ref_cycle * 7)};
    ref_frame <= (ref_cycle % 23) == 0;
    ref_cycle <= ref_cycle + 1;
  end

  // cor_data is undefined from the assertion of the core reset until word COR_LATENCY after its release
  // reaches the port; the internal reset ends at the second core edge after the pin rises
  logic checking = 1'b0;
  logic cor_defined = 1'b0;
  int core_edges_since_release = -1;
  int cor_first_known = -1;
  int unknown_control = 0;
  int unknown_cor = 0;
  int unknown_rdata = 0;
  int samples = 0;

  always @(negedge rst_core_n or posedge rst_core_n) begin
    cor_defined = 1'b0;
    cor_first_known = -1;
    core_edges_since_release = rst_core_n === 1'b1 ? 0 : -1;
  end

  always @(posedge clk_core) begin
    if (core_edges_since_release >= 0) core_edges_since_release++;
    if (core_edges_since_release >= 2 + COR_LATENCY) cor_defined = 1'b1;
  end

  always @(negedge clk_core) begin
    if (core_edges_since_release >= 2 && cor_first_known < 0 && !$isunknown(cor_data)) begin
      cor_first_known = core_edges_since_release - 2;
    end
    if (checking) begin
      samples++;
      if ($isunknown({reg_ack, trim_skew, trim_bw, scan_out})) begin
        if (unknown_control < 8) begin
          $display("%t: unknown control output: reg_ack %b trim_skew %h trim_bw %h scan_out %b",
                   $realtime, reg_ack, trim_skew, trim_bw, scan_out);
        end
        unknown_control++;
      end
      if (cor_defined && $isunknown(cor_data)) begin
        if (unknown_cor < 8) $display("%t: cor_data unknown: %h", $realtime, cor_data);
        unknown_cor++;
      end
    end
  end

  // register port host
  int accesses = 0;
  int lost_acks = 0;

  task automatic access(input logic write, input logic [15:0] address, input logic [31:0] data);
    int waited;
    @(negedge clk_reg);
    reg_write <= write;
    reg_addr <= address;
    reg_wdata <= data;
    reg_req <= 1'b1;
    waited = 0;
    do begin
      @(posedge clk_reg);
      waited++;
    end while (reg_ack !== 1'b1 && waited < ACK_CYCLES);
    if (reg_ack !== 1'b1) begin
      $display("%t: no acknowledge for address %h", $realtime, address);
      lost_acks++;
    end else if (!write && $isunknown(reg_rdata)) begin
      $display("%t: read of %h returned %h", $realtime, address, reg_rdata);
      unknown_rdata++;
    end
    @(negedge clk_reg);
    reg_req <= 1'b0;
    waited = 0;
    do begin
      @(posedge clk_reg);
      waited++;
    end while (reg_ack !== 1'b0 && waited < ACK_CYCLES);
    if (reg_ack !== 1'b0) begin
      $display("%t: acknowledge for address %h never falls", $realtime, address);
      lost_acks++;
    end
    accesses++;
  endtask

  task automatic read_registers();
    logic [15:0] addresses [] = '{16'h0000, 16'h0004, 16'h0008, 16'h000C, 16'h0010, 16'h0014, 16'h0018,
                                  16'h001C, 16'h0030, 16'h0034, 16'h0038, 16'h003C, 16'h0040, 16'h0044};
    foreach (addresses[i]) access(1'b0, addresses[i], '0);
    for (int k = 0; k < 8; k++) begin
      for (int term = 0; term < 4; term++) access(1'b0, 16'h0100 + 16 * k + 4 * term, '0);
    end
    access(1'b1, 16'h0028, '0);
    access(1'b0, 16'h0030, '0);
  endtask

  task automatic pulse(ref logic reset, input string name);
    $display("%t: %s alone", $realtime, name);
    reset = 1'b0;
    #(RESET_LENGTH);
    reset = 1'b1;
    repeat (4) @(posedge clk_reg);
    read_registers();
    repeat (100) @(posedge clk_core);
  endtask

  initial begin
    int failed;
    logic unknown_start;

    // every register starts unknown, and all resets are held for their minimum length; a simulator that
    // starts the pipeline known would make the check empty
    #0.5;
    rst_core_n = 1'b0;
    rst_ref_n = 1'b0;
    rst_reg_n = 1'b0;

    // the control outputs come from registers that the resets clear asynchronously, so they are known
    // before any clock edge; one whose reset is missing would wait for its inputs to be clocked in
    #0.5;
    if ($isunknown({reg_ack, trim_skew, trim_bw})) begin
      $display("%t: unknown control output before the first clock edge: reg_ack %b trim_skew %h trim_bw %h",
               $realtime, reg_ack, trim_skew, trim_bw);
      unknown_control++;
    end
    #(CORE_PERIOD / 2 - 1.0);
    unknown_start = $isunknown(cor_data);
    #(RESET_LENGTH - CORE_PERIOD / 2);
    rst_core_n = 1'b1;
    rst_ref_n = 1'b1;
    rst_reg_n = 1'b1;
    @(posedge clk_reg);
    checking = 1'b1;

    read_registers();
    repeat (400) @(posedge clk_core);
    if (cor_first_known < 0) begin
      $display("cor_data is still unknown 400 cycles after the core reset");
      unknown_cor++;
    end else begin
      $display("cor_data known from cycle %0d after the core reset", cor_first_known);
    end

    pulse(rst_core_n, "rst_core_n");
    pulse(rst_ref_n, "rst_ref_n");
    pulse(rst_reg_n, "rst_reg_n");

    failed = unknown_control + unknown_cor + unknown_rdata + lost_acks + !unknown_start;
    if (!unknown_start) $display("cor_data was known before the first core edge, so the start was not unknown");
    $display("%0d core cycles, %0d samples, %0d accesses: %0d unknown control samples, %0d unknown cor_data samples, %0d unknown reads, %0d handshake faults",
             core_cycle, samples, accesses, unknown_control, unknown_cor, unknown_rdata, lost_acks);
    if (failed) begin
      $error("xprop: FAIL");
    end else begin
      $display("xprop: PASS");
    end
    $finish;
  end

endmodule
