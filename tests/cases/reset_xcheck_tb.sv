`timescale 1ns/1ps

module reset_xcheck_tb;

  localparam real CORE_PERIOD = 1.0;
  localparam real FABRIC_PERIOD = 4.0;
  localparam int CORE_RESET_MIN = 16;       // core_clk cycles
  localparam int FABRIC_RESET_MIN = 4;      // fabric_clk cycles
  localparam int TRAFFIC_BEATS = 128;       // two precincts
  localparam int TRAFFIC_CYCLES = 800;
  localparam real WATCHDOG_NS = 5000.0;

  // CLOCKS

  logic core_clk = 0;
  logic fabric_clk = 0;

  initial forever #(CORE_PERIOD / 2.0) core_clk = ~core_clk;

  initial begin
    #1.3;
    forever #(FABRIC_PERIOD / 2.0) fabric_clk = ~fabric_clk;
  end

  // DUT

  logic         core_rst_n;
  logic         fabric_rst_n;
  logic [127:0] s_coef_tdata;
  logic         s_coef_tvalid;
  logic         s_coef_tlast;
  logic         s_coef_tready;
  logic [63:0]  m_layer0_tdata;
  logic         m_layer0_tvalid;
  logic         m_layer0_tlast;
  logic [63:0]  m_layer1_tdata;
  logic         m_layer1_tvalid;
  logic         m_layer1_tlast;
  logic [63:0]  m_layer2_tdata;
  logic         m_layer2_tvalid;
  logic         m_layer2_tlast;
  logic [63:0]  m_layer3_tdata;
  logic         m_layer3_tvalid;
  logic         m_layer3_tlast;
  logic [47:0]  rate_data;
  logic         rate_valid;
  logic         rate_ready;
  logic         ahb_hsel;
  logic [11:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [31:0]  ahb_hwdata;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [31:0]  ahb_hrdata;
  logic [15:0]  scan_out;

  lse dut (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .fabric_clk      (fabric_clk),
    .fabric_rst_n    (fabric_rst_n),
    .s_coef_tdata    (s_coef_tdata),
    .s_coef_tvalid   (s_coef_tvalid),
    .s_coef_tlast    (s_coef_tlast),
    .s_coef_tready   (s_coef_tready),
    .m_layer0_tdata  (m_layer0_tdata),
    .m_layer0_tvalid (m_layer0_tvalid),
    .m_layer0_tlast  (m_layer0_tlast),
    .m_layer0_tready (1'b1),
    .m_layer1_tdata  (m_layer1_tdata),
    .m_layer1_tvalid (m_layer1_tvalid),
    .m_layer1_tlast  (m_layer1_tlast),
    .m_layer1_tready (1'b1),
    .m_layer2_tdata  (m_layer2_tdata),
    .m_layer2_tvalid (m_layer2_tvalid),
    .m_layer2_tlast  (m_layer2_tlast),
    .m_layer2_tready (1'b1),
    .m_layer3_tdata  (m_layer3_tdata),
    .m_layer3_tvalid (m_layer3_tvalid),
    .m_layer3_tlast  (m_layer3_tlast),
    .m_layer3_tready (1'b1),
    .rate_data       (rate_data),
    .rate_valid      (rate_valid),
    .rate_ready      (rate_ready),
    .ahb_hsel        (ahb_hsel),
    .ahb_haddr       (ahb_haddr),
    .ahb_htrans      (ahb_htrans),
    .ahb_hwrite      (ahb_hwrite),
    .ahb_hsize       (ahb_hsize),
    .ahb_hwdata      (ahb_hwdata),
    .ahb_hready      (ahb_hreadyout),
    .ahb_hreadyout   (ahb_hreadyout),
    .ahb_hresp       (ahb_hresp),
    .ahb_hrdata      (ahb_hrdata),
    .scan_en         (1'b0),
    .scan_in         (16'd0),
    .scan_out        (scan_out)
  );

  // CHECKS
  // Edge 1 is the first edge of each clock, which samples the pin low. The handshakes are forced
  // low after edge 2, so they are judged from edge 3. Registers take their reset values at edge
  // 3, so TLAST and the AHB response are judged from edge 4.

  int  core_edge;
  int  fabric_edge;
  int  core_release_edge;                   // last edge that samples core_rst_n low
  int  unknown_count;
  int  packets_seen;
  bit  core_held;

  initial begin
    core_edge = 0;
    fabric_edge = 0;
    core_release_edge = 1 << 30;
    unknown_count = 0;
    packets_seen = 0;
  end

  function automatic void report_unknown(string name, logic value, string domain, int edge_number);
    unknown_count++;
    if (unknown_count <= 20)
      $display("reset_xcheck: %s is %b at %s edge %0d (%0.1f ns)", name, value, domain, edge_number,
               $realtime);
  endfunction

  always @(posedge core_clk) begin
    logic [3:0] valid;
    logic [3:0] last;
    logic [3:0][63:0] data;

    core_edge++;
    valid = {m_layer3_tvalid, m_layer2_tvalid, m_layer1_tvalid, m_layer0_tvalid};
    last = {m_layer3_tlast, m_layer2_tlast, m_layer1_tlast, m_layer0_tlast};
    data = {m_layer3_tdata, m_layer2_tdata, m_layer1_tdata, m_layer0_tdata};
    if (core_edge >= 3) begin
      if ($isunknown(s_coef_tready)) report_unknown("s_coef_tready", s_coef_tready, "core", core_edge);
      if ($isunknown(rate_ready)) report_unknown("rate_ready", rate_ready, "core", core_edge);
      for (int layer = 0; layer < 4; layer++) begin
        if ($isunknown(valid[layer]))
          report_unknown($sformatf("m_layer%0d_tvalid", layer), valid[layer], "core", core_edge);
        if (core_edge >= 4 && $isunknown(last[layer]))
          report_unknown($sformatf("m_layer%0d_tlast", layer), last[layer], "core", core_edge);
        if (valid[layer] === 1'b1 && $isunknown(data[layer]))
          report_unknown($sformatf("m_layer%0d_tdata", layer), 1'bx, "core", core_edge);
        if (valid[layer] === 1'b1 && last[layer] === 1'b1) packets_seen++;
      end

      // handshakes held low until edge 2 of the release
      if (core_edge <= core_release_edge + 2 && (s_coef_tready !== 1'b0 || rate_ready !== 1'b0 || valid !== 4'd0)) begin
        unknown_count++;
        $display("reset_xcheck: core handshake output active in reset at core edge %0d (%0.1f ns)",
                 core_edge, $realtime);
      end
    end
  end

  always @(posedge fabric_clk) begin
    fabric_edge++;
    if (fabric_edge >= 4) begin
      if ($isunknown(ahb_hreadyout)) report_unknown("ahb_hreadyout", ahb_hreadyout, "fabric", fabric_edge);
      if ($isunknown(ahb_hresp)) report_unknown("ahb_hresp", ahb_hresp, "fabric", fabric_edge);
    end
  end

  function automatic void finish_run();
    if (unknown_count == 0) $display("RESET XCHECK PASS");
    else $display("RESET XCHECK FAIL %0d problems", unknown_count);
    $finish;
  endfunction

  initial begin
    #(WATCHDOG_NS);
    unknown_count++;
    $display("reset_xcheck: watchdog at %0.0f ns, the traffic did not finish", $realtime);
    finish_run();
  end

  // STIMULUS

  task automatic ahb_transfer(bit write, bit [11:0] address, bit [31:0] value);
    @(posedge fabric_clk);
    ahb_hsel <= 1;
    ahb_htrans <= 2'b10;
    ahb_hwrite <= write;
    ahb_haddr <= address;
    ahb_hsize <= 3'd2;
    @(posedge fabric_clk);
    while (ahb_hreadyout !== 1'b1) @(posedge fabric_clk);
    ahb_hsel <= 0;
    ahb_htrans <= 2'b00;
    ahb_hwdata <= value;
    @(posedge fabric_clk);
    while (ahb_hreadyout !== 1'b1) @(posedge fabric_clk);
  endtask

  initial begin
    real core_reset_ns;
    real fabric_reset_ns;
    int wait_cycles;

    // A pin released before the first edge is never seen by its synchronizer, which is the
    // bad input that must fail.
    if ($test$plusargs("glitch")) begin
      core_reset_ns = 0.3;
      fabric_reset_ns = 1.0;
    end else begin
      core_reset_ns = CORE_RESET_MIN * CORE_PERIOD - 0.3;
      fabric_reset_ns = 1.3 + FABRIC_RESET_MIN * FABRIC_PERIOD - 1.0;
    end

    core_rst_n = 0;
    fabric_rst_n = 0;
    s_coef_tvalid = 0;
    s_coef_tdata = '0;
    s_coef_tlast = 0;
    rate_valid = 0;
    rate_data = {16'd200, 16'd120, 16'd64};
    ahb_hsel = 0;
    ahb_haddr = '0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 0;
    ahb_hsize = 3'd2;
    ahb_hwdata = '0;

    // RESET AT MINIMUM LENGTH
    fork
      begin
        #(core_reset_ns);
        core_release_edge = core_edge;
        core_rst_n = 1;
      end
      begin
        #(fabric_reset_ns);
        fabric_rst_n = 1;
      end
    join
    $display("reset_xcheck: core_rst_n low for %0d core edges, fabric_rst_n for %0d fabric edges",
             core_release_edge, fabric_edge);

    // TRAFFIC
    wait_cycles = 0;
    while (s_coef_tready !== 1'b1 && wait_cycles < 200) begin
      @(posedge core_clk);
      wait_cycles++;
    end
    if (s_coef_tready !== 1'b1) begin
      unknown_count++;
      $display("reset_xcheck: s_coef_tready did not rise within 200 core cycles of the release");
      finish_run();
    end

    fork
      for (int beat = 0; beat < TRAFFIC_BEATS; beat++) begin
        s_coef_tvalid <= 1;
        s_coef_tdata <= {$urandom, $urandom, $urandom, $urandom};
        @(posedge core_clk);
        while (s_coef_tready !== 1'b1) @(posedge core_clk);
      end
      begin
        ahb_transfer(1, 12'h004, 32'd24);
        ahb_transfer(0, 12'h000, 32'd0);
        ahb_transfer(0, 12'h00C, 32'd0);
        ahb_transfer(0, 12'h100, 32'd0);
      end
    join
    s_coef_tvalid <= 0;
    rate_valid <= 1;
    repeat (TRAFFIC_CYCLES) @(posedge core_clk);

    if (packets_seen < 8) begin
      unknown_count++;
      $display("reset_xcheck: only %0d packets ended after the release", packets_seen);
    end
    finish_run();
  end

endmodule
