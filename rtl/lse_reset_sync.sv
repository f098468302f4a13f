// Reset synchronizer whose assertion and release both follow the domain clock.
module lse_reset_sync (
  input  logic clk,
  input  logic rst_n_in,             // raw active-low reset pin
  output logic rst_out               // active-high synchronous reset
);

  // No asynchronous reset on these flops. An asynchronous assertion would move
  // the port-forcing outputs at an arbitrary point in the neighbour's cycle.
  logic stage1;
  logic stage2;

  always_ff @(posedge clk) begin
    stage1 <= rst_n_in;
    stage2 <= stage1;
  end

  assign rst_out = ~stage2;

endmodule
