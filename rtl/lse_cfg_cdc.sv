// Configuration transfer from the fabric registers to the core over a four-phase handshake.
module lse_cfg_cdc (
  input  logic       scan_en,

  // FABRIC SIDE
  input  logic       fabric_clk,
  input  logic       fabric_rst,
  input  logic [5:0] fabric_base_size,
  input  logic [2:0] fabric_layer_enable,
  input  logic       config_write,        // either register is written in this cycle
  output logic       config_pending,

  // CORE SIDE
  input  logic       core_clk,
  input  logic       core_rst,
  output logic       config_present,
  output logic [5:0] core_base_size,
  output logic [2:0] core_layer_enable
);

  logic       request;                    // fabric, held until acknowledged
  logic       acknowledge;                // core
  logic       config_needed;              // core, from reset until a configuration arrives
  logic [8:0] held_config;                // fabric, stable while request is high
  logic       send_pending;               // fabric, set by reset and send
  logic       acknowledged;               // fabric, the cycle after done

  // FABRIC: SYNCHRONIZERS
  logic acknowledge_sync;
  logic needed_sync;

  lse_sync #(.WIDTH(2)) u_fabric_sync (
    .clk      (fabric_clk),
    .async_in ({acknowledge, config_needed}),
    .sync_out ({acknowledge_sync, needed_sync})
  );

  // FABRIC: SENDER
  logic idle;
  logic send;
  logic resend;
  logic done;

  assign idle = ~request & ~acknowledge_sync;
  assign send = idle & (resend | needed_sync) & ~fabric_rst;
  assign done = request & acknowledge_sync;

  always_ff @(posedge fabric_clk) begin
    if (fabric_rst) begin
      request        <= 1'b0;
      resend         <= 1'b1;
      config_pending <= 1'b1;
      send_pending   <= 1'b1;
      acknowledged   <= 1'b0;
    end else begin
      if (send) begin
        request <= 1'b1;
      end else if (done) begin
        request <= 1'b0;
      end

      // Pending falls one cycle after done, and only if the reset has not started by then and no
      // write waits to be sent. The core can still capture the dropped request for up to three of
      // its cycles, which is less than that fabric cycle, so a word captured around a fabric
      // reset is never confirmed, and neither is one that a write made during a core reset has
      // already replaced.
      acknowledged <= done;
      if (send) begin
        send_pending <= 1'b1;
      end else if (acknowledged & ~resend) begin
        send_pending <= 1'b0;
      end

      // A write in the cycle of send is not in the held word, so it keeps resend set.
      if (config_write) begin
        resend <= 1'b1;
      end else if (send) begin
        resend <= 1'b0;
      end

      if (config_write | (send & needed_sync)) begin
        config_pending <= 1'b1;
      end else if (done & ~resend) begin
        config_pending <= 1'b0;
      end
    end
  end

  // The held word has no reset and its gate leaves the reset out on purpose: it must
  // not move while the core can still capture it after a fabric reset.
  logic held_clk;

  lse_clock_gate u_held_gate (
    .clk         (fabric_clk),
    .enable      (send),
    .test_enable (scan_en),
    .gated_clk   (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_config <= {fabric_layer_enable, fabric_base_size};
  end

  // CORE: SYNCHRONIZERS
  logic request_sync;
  logic pending_sync;

  lse_sync #(.WIDTH(2)) u_core_sync (
    .clk      (core_clk),
    .async_in ({request, send_pending}),
    .sync_out ({request_sync, pending_sync})
  );

  // CORE: RECEIVER
  logic capture;

  assign capture = request_sync & ~acknowledge & ~core_rst;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      acknowledge   <= 1'b0;
      config_needed <= 1'b1;
    end else begin
      if (capture) begin
        acknowledge <= 1'b1;
      end else if (~request_sync) begin
        acknowledge <= 1'b0;
      end

      if (capture) begin
        config_needed <= 1'b0;
      end
    end
  end

  // The first capture after a core reset can be a word that a fabric reset has just made stale.
  // The input therefore opens only once the fabric has confirmed a transfer and has none pending.
  // After that the pending level is ignored.
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      config_present <= 1'b0;
    end else if (~config_needed & ~pending_sync) begin
      config_present <= 1'b1;
    end
  end

  logic config_clk;

  lse_clock_gate u_config_gate (
    .clk         (core_clk),
    .enable      (capture | core_rst),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  always_ff @(posedge config_clk) begin
    if (core_rst) begin
      core_base_size    <= 6'd32;
      core_layer_enable <= 3'b111;
    end else begin
      core_base_size    <= held_config[5:0];
      core_layer_enable <= held_config[8:6];
    end
  end

endmodule
