`timescale 1ns/1ps

module tical_port_record;

  tical_tb bench ();

  string  path = "record.txt";
  int     file;
  longint core_cycles = 0;
  longint reg_cycles = 0;
  longint reads = 0;
  logic   ack_before = 1'b0;

  initial begin
    void'($value$plusargs("record=%s", path));
    file = $fopen(path, "w");
    if (file == 0)
      $fatal(1, "%s cannot be written", path);
  end

  // outputs of the core domain, sampled mid-cycle where every register has settled
  always @(negedge bench.clk_core) begin
    $fdisplay(file, "c %0d %h %h %h", core_cycles, bench.cor_data, bench.trim_skew, bench.trim_bw);
    core_cycles++;
  end

  // every read that the register port acknowledges, terms among them
  always @(negedge bench.clk_reg) begin
    if (bench.reg_ack === 1'b1 && ack_before !== 1'b1 && bench.reg_write === 1'b0) begin
      $fdisplay(file, "r %0d %h %h", reg_cycles, bench.reg_addr, bench.reg_rdata);
      reads++;
    end
    ack_before = bench.reg_ack;
    reg_cycles++;
  end

  final begin
    $fdisplay(file, "end %0d %0d", core_cycles, reads);
    $fclose(file);
  end

endmodule
