// Block enable register, replicated once for each region of the die.
module tmo_enable #(
  parameter int COPIES = 9
) (
  input  logic              clk,
  input  logic              rst,
  input  logic              en_next,
  output logic [COPIES-1:0] en_q
);

  // Each copy is its own register so that placement can put it in its region.
  for (genvar copy = 0; copy < COPIES; copy++) begin : g_copy
    (* keep *) logic enable_copy;

    always_ff @(posedge clk) begin
      if (rst) begin
        enable_copy <= 1'b0;
      end else begin
        enable_copy <= en_next;
      end
    end

    assign en_q[copy] = enable_copy;
  end

endmodule
