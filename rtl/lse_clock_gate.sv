// Integrated clock gate; synthesis maps it to the kit's ICG cell.
module lse_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,          // scan_en, so that shifting clocks every register
  output logic gated_clk
);

  logic enable_latched;

  always_latch begin
    if (!clk) begin
      enable_latched = enable | test_enable;
    end
  end

  assign gated_clk = clk & enable_latched;

endmodule
