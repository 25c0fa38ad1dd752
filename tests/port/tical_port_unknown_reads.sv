`timescale 1ns/1ps

module tical_port_unknown_reads;

  longint edges [14];
  longint unknown [14];

  // the sky130 model drives its read data unknown after every clocked cycle without a read, so each count
  // is a cycle in which the two kits' memories give the read register different data
  `define COUNT(index, macro, clock, data) \
    always @(posedge macro.clock) begin \
      edges[index]++; \
      if ($isunknown(macro.data)) \
        unknown[index]++; \
    end

  `COUNT(0, tical_port_record.bench.dut.\u_interp.gen_tap[0].u_tap_ram.gen_256.u_macro , clk0, dout0)
  `COUNT(1, tical_port_record.bench.dut.\u_interp.gen_tap[1].u_tap_ram.gen_256.u_macro , clk0, dout0)
  `COUNT(2, tical_port_record.bench.dut.\u_interp.gen_tap[2].u_tap_ram.gen_256.u_macro , clk0, dout0)
  `COUNT(3, tical_port_record.bench.dut.\u_interp.gen_tap[3].u_tap_ram.gen_256.u_macro , clk0, dout0)
  `COUNT(4, tical_port_record.bench.dut.\u_interp.gen_tap[4].u_tap_ram.gen_256.u_macro , clk0, dout0)
  `COUNT(5, tical_port_record.bench.dut.\u_interp.gen_tap[5].u_tap_ram.gen_256.u_macro , clk0, dout0)
  `COUNT(6, tical_port_record.bench.dut.\u_interp.gen_tap[6].u_tap_ram.gen_256.u_macro , clk0, dout0)
  `COUNT(7, tical_port_record.bench.dut.\u_interp.gen_tap[7].u_tap_ram.gen_256.u_macro , clk0, dout0)
  `COUNT(8, tical_port_record.bench.dut.\u_interp.gen_tap[8].u_tap_ram.gen_256.u_macro , clk0, dout0)
  `COUNT(9, tical_port_record.bench.dut.\u_interp.gen_tap[9].u_tap_ram.gen_256.u_macro , clk0, dout0)
  `COUNT(10, tical_port_record.bench.dut.\u_interp.gen_tap[10].u_tap_ram.gen_256.u_macro , clk0, dout0)
  `COUNT(11, tical_port_record.bench.dut.\u_interp.gen_tap[11].u_tap_ram.gen_256.u_macro , clk0, dout0)
  `COUNT(12, tical_port_record.bench.dut.\u_sel.u_smph_ram.gen_256.u_macro , clk0, dout0)
  `COUNT(13, tical_port_record.bench.dut.\u_reffe.u_refh_ram.u_macro , clk1, dout1)

  string names [14] = '{
    "u_interp.gen_tap[0].u_tap_ram",
    "u_interp.gen_tap[1].u_tap_ram",
    "u_interp.gen_tap[2].u_tap_ram",
    "u_interp.gen_tap[3].u_tap_ram",
    "u_interp.gen_tap[4].u_tap_ram",
    "u_interp.gen_tap[5].u_tap_ram",
    "u_interp.gen_tap[6].u_tap_ram",
    "u_interp.gen_tap[7].u_tap_ram",
    "u_interp.gen_tap[8].u_tap_ram",
    "u_interp.gen_tap[9].u_tap_ram",
    "u_interp.gen_tap[10].u_tap_ram",
    "u_interp.gen_tap[11].u_tap_ram",
    "u_sel.u_smph_ram",
    "u_reffe.u_refh_ram"
  };

  final begin
    for (int m = 0; m < 14; m++)
      $display("UNKNOWN READ DATA %s: %0d of %0d edges", names[m], unknown[m], edges[m]);
  end

endmodule
