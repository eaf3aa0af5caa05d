// Reset asserted at once by arst_n or on a clock edge by clear, and released on the third edge.
module soft_reset_sync (
  input  logic clk,
  input  logic arst_n,
  input  logic clear,                            // synchronous to clk
  output logic rst_n
);
  (* async_reg = "true" *) logic [2:0] stage;

  always_ff @(posedge clk or negedge arst_n)
    if (!arst_n)    stage <= '0;
    else if (clear) stage <= '0;
    else            stage <= {stage[1:0], 1'b1};

  assign rst_n = stage[2];
endmodule
