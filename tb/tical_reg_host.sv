module tical_reg_host (
  input  logic        clk_reg,
  input  logic        rst_reg_n,
  output logic        reg_req,
  output logic        reg_write,
  output logic [15:0] reg_addr,
  output logic [31:0] reg_wdata,
  input  logic        reg_ack,
  input  logic [31:0] reg_rdata
);

  int ack_limit = 2000;
  int errors = 0;
  int accesses = 0;
  bit aborted;
  logic ack_sampled = 1'b0;
  logic [31:0] rdata_sampled = '0;
  bit req_before;
  bit was_reset = 1'b0;

  logic        req_next = 1'b0;
  logic        write_next = 1'b0;
  logic [15:0] addr_next = '0;
  logic [31:0] wdata_next = '0;

  initial begin
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
  end

  // the host samples and drives on the falling edge, half a cycle from the rising edge at which the block samples
  // and drives, so that every simulator orders the two alike
  always @(negedge clk_reg) begin
    if (rst_reg_n && was_reset && reg_ack && !ack_sampled && !reg_req && !req_before) begin
      $display("ERROR %0.1f ns: reg_ack rose with no request", $realtime);
      errors++;
    end
    if (!rst_reg_n)
      was_reset = 1'b1;
    if (rst_reg_n && was_reset && $isunknown(reg_ack)) begin
      $display("ERROR %0.1f ns: reg_ack is unknown out of reset", $realtime);
      errors++;
    end
    ack_sampled = reg_ack;
    rdata_sampled = reg_rdata;
    req_before = reg_req;
    reg_req <= req_next;
    reg_write <= write_next;
    reg_addr <= addr_next;
    reg_wdata <= wdata_next;
  end

  task automatic present(input bit write, input logic [15:0] address, input logic [31:0] data);
    write_next = write;
    addr_next = address;
    wdata_next = data;
  endtask

  task automatic raise();
    req_next = 1'b1;
  endtask

  // waits for the acknowledge of a raised request and completes the handshake
  task automatic finish(output logic [31:0] data);
    int waited = 0;
    aborted = 0;
    data = '0;
    while (ack_sampled !== 1'b1) begin
      @(posedge clk_reg);
      waited++;
      if (!rst_reg_n) begin
        aborted = 1;
        req_next = 1'b0;
        return;
      end
      if (waited > ack_limit) begin
        $display("ERROR %0.1f ns: no reg_ack for address %h after %0d cycles", $realtime, reg_addr, waited);
        errors++;
        aborted = 1;
        req_next = 1'b0;
        return;
      end
    end
    data = rdata_sampled;
    if ($isunknown(data)) begin
      $display("ERROR %0.1f ns: reg_rdata unknown while reg_ack is high, address %h", $realtime, reg_addr);
      errors++;
    end
    req_next = 1'b0;
    waited = 0;
    @(posedge clk_reg);
    while (ack_sampled !== 1'b0) begin
      @(posedge clk_reg);
      waited++;
      if (!rst_reg_n) break;
      if (waited > ack_limit) begin
        $display("ERROR %0.1f ns: reg_ack stays high for address %h", $realtime, reg_addr);
        errors++;
        break;
      end
    end
    accesses++;
  endtask

  task automatic access(input bit write, input logic [15:0] address, input logic [31:0] wdata,
                        output logic [31:0] rdata);
    @(posedge clk_reg);
    present(write, address, wdata);
    @(posedge clk_reg);
    raise();
    @(posedge clk_reg);
    finish(rdata);
  endtask

  task automatic write(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    access(1'b1, address, data, ignored);
  endtask

  task automatic read(input logic [15:0] address, output logic [31:0] data);
    access(1'b0, address, '0, data);
  endtask

endmodule
