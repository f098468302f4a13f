`timescale 1ns/1ps
module scan_shift_tb;

  // TESTER CLOCK
  // One tester clock drives core_clk and fabric_clk. The bench samples
  // scan_out and applies the next scan_in bits 1 ns into each 10 ns cycle,
  // away from the rising edge (4 ns) and the falling edge (9 ns).
  logic        tester_clk = 1'b0;
  logic [15:0] scan_in    = '0;
  wire  [15:0] scan_out;

  always begin
    #4 tester_clk = 1'b1;
    #5 tester_clk = 1'b0;
    #1;
  end

  // DESIGN IN SHIFT MODE
  // scan_en is high and both resets are held deasserted. Every other
  // input is quiet and every output is left open.
  lse dut (
    .core_clk        (tester_clk),
    .core_rst_n      (1'b1),
    .fabric_clk      (tester_clk),
    .fabric_rst_n    (1'b1),
    .s_coef_tdata    (128'd0),
    .s_coef_tvalid   (1'b0),
    .s_coef_tlast    (1'b0),
    .s_coef_tready   (),
    .m_layer0_tdata  (),
    .m_layer0_tvalid (),
    .m_layer0_tlast  (),
    .m_layer0_tready (1'b0),
    .m_layer1_tdata  (),
    .m_layer1_tvalid (),
    .m_layer1_tlast  (),
    .m_layer1_tready (1'b0),
    .m_layer2_tdata  (),
    .m_layer2_tvalid (),
    .m_layer2_tlast  (),
    .m_layer2_tready (1'b0),
    .m_layer3_tdata  (),
    .m_layer3_tvalid (),
    .m_layer3_tlast  (),
    .m_layer3_tready (1'b0),
    .rate_data       (48'd0),
    .rate_valid      (1'b0),
    .rate_ready      (),
    .ahb_hsel        (1'b0),
    .ahb_haddr       (12'd0),
    .ahb_htrans      (2'd0),
    .ahb_hwrite      (1'b0),
    .ahb_hsize       (3'd0),
    .ahb_hwdata      (32'd0),
    .ahb_hready      (1'b1),
    .ahb_hreadyout   (),
    .ahb_hresp       (),
    .ahb_hrdata      (),
    .scan_en         (1'b1),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // SHIFT
  // Each line of the trace is the cycle, the scan_out sample taken first
  // and then the scan_in bits applied in that cycle, most significant
  // chain first. Unknown bits print as x.
  int    cycles = 2000;
  int    seed   = 1;
  string trace_file = "scan_shift.trace";
  int    trace;
  logic [15:0] sample;

  initial begin
    void'($value$plusargs("cycles=%d", cycles));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("trace=%s", trace_file));
    trace = $fopen(trace_file, "w");
    if (trace == 0) begin
      $display("scan_shift_tb: cannot write %s", trace_file);
      $fatal(1);
    end
    $fwrite(trace, "# cycle scan_out scan_in seed %0d\n", seed);

    for (int cycle = 0; cycle < cycles; cycle++) begin
      #1;
      sample = scan_out;
      for (int chain = 0; chain < 16; chain++) begin
        scan_in[chain] = $random(seed) & 1;
      end
      $fwrite(trace, "%0d %b %b\n", cycle, sample, scan_in);
      #9;
    end

    $fwrite(trace, "# end\n");
    $fclose(trace);
    $finish;
  end

endmodule
