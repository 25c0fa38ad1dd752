module tical_regs_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        req_level,
  output logic        req_write,
  output logic [15:0] req_addr,
  output logic [31:0] req_wdata,
  input  logic        ack_level,
  input  logic [31:0] ack_rdata
);

  logic        port_req;
  logic        port_write;
  logic [15:0] port_addr;
  logic [31:0] port_wdata;
  logic        ack_seen;
  logic        start;

  // port registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_req <= 1'b0;
    end else begin
      port_req <= reg_req;
    end
  end

  always_ff @(posedge clk) begin
    port_write <= reg_write;
    port_addr <= reg_addr;
    port_wdata <= reg_wdata;
  end

  tical_sync u_ack_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (ack_level),
    .q     (ack_seen)
  );

  assign start = port_req && !req_level && !reg_ack;

  // held request, kept through a register-side reset
  always_ff @(posedge clk) begin
    if (start) begin
      req_write <= port_write;
      req_addr <= port_addr;
      req_wdata <= port_wdata;
    end
  end

  // four-phase handshake
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_level <= 1'b0;
      reg_ack <= 1'b0;
      reg_rdata <= '0;
    end else begin
      if (start) begin
        req_level <= 1'b1;
      end else if (req_level && ack_seen) begin
        req_level <= 1'b0;
        reg_ack <= 1'b1;
        reg_rdata <= ack_rdata;
      end else if (reg_ack && !port_req && !ack_seen) begin
        reg_ack <= 1'b0;
      end
    end
  end

endmodule
