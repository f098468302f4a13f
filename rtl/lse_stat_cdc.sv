// Event counters in the core and their snapshot transfer to the fabric over a four-phase handshake.
module lse_stat_cdc (
  input  logic             scan_en,

  // CORE SIDE
  input  logic             core_clk,
  input  logic             core_rst,
  input  logic             slice_written,
  input  logic             frame_error,
  input  logic             rate_taken,
  input  logic [3:0]       packet_sent,

  // FABRIC SIDE
  input  logic             fabric_clk,
  input  logic             fabric_rst,
  output logic [6:0][31:0] counter_copy   // SLICES_IN, FRAME_ERRORS, RATE_WORDS, PACKETS_L0 to L3
);

  logic             request;            // core, held until acknowledged
  logic             acknowledge;        // fabric
  logic [6:0][31:0] snapshot;           // core, stable while request is high

  // CORE: COUNTERS
  logic [6:0]       event_pulse;
  logic [6:0][31:0] counter;

  assign event_pulse = {packet_sent, rate_taken, frame_error, slice_written};

  // The carry into each byte comes from registered all-ones flags of the bytes
  // below it, so no carry chain is longer than one byte.
  for (genvar i = 0; i < 7; i++) begin : g_counter
    logic            counter_clk;
    logic [3:0][7:0] count;
    logic [2:0]      byte_full;         // bytes 2 to 0 hold 8'hFF
    logic [3:0]      carry;

    assign carry = {&byte_full, &byte_full[1:0], byte_full[0], 1'b1};

    lse_clock_gate u_counter_gate (
      .clk         (core_clk),
      .enable      (event_pulse[i] | core_rst),
      .test_enable (scan_en),
      .gated_clk   (counter_clk)
    );

    always_ff @(posedge counter_clk) begin
      if (core_rst) begin
        count     <= '0;
        byte_full <= '0;
      end else begin
        for (int b = 0; b < 4; b++) begin
          count[b] <= count[b] + {7'd0, carry[b]};
        end
        for (int b = 0; b < 3; b++) begin
          byte_full[b] <= carry[b] ? (count[b] == 8'hFE) : (count[b] == 8'hFF);
        end
      end
    end

    assign counter[i] = count;
  end

  // CORE: SYNCHRONIZER
  logic acknowledge_sync;

  lse_sync #(.WIDTH(1)) u_core_sync (
    .clk      (core_clk),
    .async_in (acknowledge),
    .sync_out (acknowledge_sync)
  );

  // CORE: SENDER
  logic take;

  assign take = ~request & ~acknowledge_sync & ~core_rst;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      request <= 1'b0;
    end else if (take) begin
      request <= 1'b1;
    end else if (acknowledge_sync) begin
      request <= 1'b0;
    end
  end

  // The snapshot has no reset and its gate leaves the reset out on purpose: it must
  // not move while the fabric can still capture it after a core reset.
  logic snapshot_clk;

  lse_clock_gate u_snapshot_gate (
    .clk         (core_clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    snapshot <= counter;
  end

  // FABRIC: SYNCHRONIZER
  logic request_sync;

  lse_sync #(.WIDTH(1)) u_fabric_sync (
    .clk      (fabric_clk),
    .async_in (request),
    .sync_out (request_sync)
  );

  // FABRIC: RECEIVER
  logic capture;

  assign capture = request_sync & ~acknowledge & ~fabric_rst;

  always_ff @(posedge fabric_clk) begin
    if (fabric_rst) begin
      acknowledge <= 1'b0;
    end else if (capture) begin
      acknowledge <= 1'b1;
    end else if (~request_sync) begin
      acknowledge <= 1'b0;
    end
  end

  logic copy_clk;

  lse_clock_gate u_copy_gate (
    .clk         (fabric_clk),
    .enable      (capture | fabric_rst),
    .test_enable (scan_en),
    .gated_clk   (copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    if (fabric_rst) begin
      counter_copy <= '0;
    end else begin
      counter_copy <= snapshot;
    end
  end

endmodule
