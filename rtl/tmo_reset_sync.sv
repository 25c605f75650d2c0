// Two-flop reset synchronizer giving an active-high synchronous reset.
module tmo_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic rst
);

  logic first_stage_q;
  logic second_stage_q;

  always_ff @(posedge clk) begin
    first_stage_q  <= rst_n;
    second_stage_q <= first_stage_q;
  end

  assign rst = ~second_stage_q;

endmodule
