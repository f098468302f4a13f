// Output FIFO of one layer, driving the layer's AXI4-Stream master port from its head register.
module lse_out_fifo #(
  parameter int DEPTH = 8
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  // PACKER SIDE
  input  logic        push,
  input  logic [63:0] push_data,
  input  logic        push_last,
  output logic [4:0]  space,             // free entries, head included

  // LAYER STREAM
  output logic [63:0] m_tdata,
  output logic        m_tvalid,
  output logic        m_tlast,
  input  logic        m_tready,
  output logic        packet_sent
);

  // The head register holds the oldest beat and drives the port. The other DEPTH - 1 beats wait
  // in the storage ring behind it.
  localparam int SLOTS = DEPTH - 1;

  logic [SLOTS-1:0]        write_pointer;
  logic [SLOTS-1:0]        read_pointer;
  logic [SLOTS-1:0][64:0]  store;
  logic                    store_empty;
  logic [64:0]             store_head;
  logic [64:0]             head;
  logic                    head_valid;
  logic                    pop;
  logic [4:0]              space_hold;
  logic [4:0]              space_pop;

  // HANDSHAKE
  // m_tready arrives late in the cycle. It only picks between next values formed without it, and
  // it never reaches a clock gate enable.
  assign m_tvalid = head_valid & ~rst;
  assign m_tdata = head[63:0];
  assign m_tlast = head[64];
  assign pop = m_tvalid & m_tready;

  // STORAGE
  // Every push writes the entry at the write pointer, even a beat that goes straight to the head.
  // That entry is free in either case, and the pointer alone decides whether the beat is kept.
  for (genvar i = 0; i < SLOTS; i++) begin : g_entry
    logic        entry_clk;
    logic [64:0] entry;

    lse_clock_gate u_gate (
      .clk         (clk),
      .enable      ((push & write_pointer[i]) | rst),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= {push_last, push_data};
    end

    assign store[i] = entry;
  end

  always_comb begin
    store_head = 65'd0;
    for (int i = 0; i < SLOTS; i++) begin
      store_head = store_head | (store[i] & {65{read_pointer[i]}});
    end
  end

  // POINTERS
  logic store_write;
  logic store_read;

  assign store_write = push & head_valid & ~(pop & store_empty);
  assign store_read = pop & ~store_empty;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= SLOTS'(1);
    end else if (store_write) begin
      write_pointer <= {write_pointer[SLOTS-2:0], write_pointer[SLOTS-1]};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_pointer <= SLOTS'(1);
    end else if (store_read) begin
      read_pointer <= {read_pointer[SLOTS-2:0], read_pointer[SLOTS-1]};
    end
  end

  // HEAD REGISTER
  // A push into an empty FIFO, or into one whose last beat leaves, loads the head directly, so
  // the beat is on the port after the same edge as it would be with a plain read mux.
  logic [64:0] head_refill;
  logic        head_clk;

  assign head_refill = store_empty ? {push_last, push_data} : store_head;

  lse_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (push | ~store_empty | rst),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  // The tlast bit is reset so that m_tlast is known from the first reset edge. The data bits
  // keep no reset.
  always_ff @(posedge head_clk) begin
    if (pop) begin
      head <= head_refill;
    end else if (!head_valid) begin
      head <= {push_last, push_data};
    end
    if (rst) begin
      head[64] <= 1'b0;
    end
  end

  // FILL LEVEL
  // A pop without a push empties the storage when it holds a single beat (space DEPTH - 2).
  assign space_hold = push ? space - 5'd1 : space;
  assign space_pop = push ? space : space + 5'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      space <= 5'(DEPTH);
      head_valid <= 1'b0;
      store_empty <= 1'b1;
    end else if (pop) begin
      space <= space_pop;
      head_valid <= ~store_empty | push;
      store_empty <= store_empty | (~push & (space == 5'(DEPTH - 2)));
    end else begin
      space <= space_hold;
      head_valid <= head_valid | push;
      store_empty <= store_empty & ~(push & head_valid);
    end
  end

  // COUNTER EVENT
  always_ff @(posedge clk) begin
    if (rst) begin
      packet_sent <= 1'b0;
    end else begin
      packet_sent <= pop & head[64];
    end
  end

endmodule
