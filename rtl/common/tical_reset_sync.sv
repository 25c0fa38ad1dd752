module tical_reset_sync #(
  // two stages synchronize a reset from a pin; one stage passes on a reset already synchronized to clk
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic rst_n_in,
  input  logic scan_mode,
  output logic rst_n_out
);

  logic meta;
  logic sync;

  if (STAGES == 1) begin : gen_one
    always_ff @(posedge clk or negedge rst_n_in) begin
      if (!rst_n_in) begin
        sync <= 1'b0;
      end else begin
        sync <= 1'b1;
      end
    end
    assign meta = 1'b1;
  end else begin : gen_two
    always_ff @(posedge clk or negedge rst_n_in) begin
      if (!rst_n_in) begin
        meta <= 1'b0;
        sync <= 1'b0;
      end else begin
        meta <= 1'b1;
        sync <= meta;
      end
    end
  end

  // the tester drives every reset directly in scan mode
  assign rst_n_out = scan_mode ? rst_n_in : sync;

endmodule
