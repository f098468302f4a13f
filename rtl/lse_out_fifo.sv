// Output FIFO of one layer, driving the layer's AXI4-Stream master port.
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
  output logic [4:0]  space,             // free entries

  // LAYER STREAM
  output logic [63:0] m_tdata,
  output logic        m_tvalid,
  output logic        m_tlast,
  input  logic        m_tready,
  output logic        packet_sent
);

  // Both pointers are one-hot. m_tready arrives late in the cycle, so it only selects between
  // next values that are formed without it, and the write side never depends on it.
  logic [DEPTH-1:0]        write_pointer;
  logic [DEPTH-1:0]        read_pointer;
  logic [DEPTH-1:0][64:0]  store;
  logic                    not_empty;
  logic                    pop;
  logic [64:0]             head;
  logic [4:0]              space_hold;
  logic [4:0]              space_pop;

  // HANDSHAKE
  assign m_tvalid = not_empty & ~rst;
  assign pop = m_tvalid & m_tready;

  always_comb begin
    head = 65'd0;
    for (int i = 0; i < DEPTH; i++) begin
      head = head | (store[i] & {65{read_pointer[i]}});
    end
  end

  assign m_tdata = head[63:0];
  assign m_tlast = head[64];

  // STORAGE
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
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

  // POINTERS
  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= DEPTH'(1);
    end else if (push) begin
      write_pointer <= {write_pointer[DEPTH-2:0], write_pointer[DEPTH-1]};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_pointer <= DEPTH'(1);
    end else if (pop) begin
      read_pointer <= {read_pointer[DEPTH-2:0], read_pointer[DEPTH-1]};
    end
  end

  // FILL LEVEL
  assign space_hold = push ? space - 5'd1 : space;
  assign space_pop = push ? space : space + 5'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      space <= 5'(DEPTH);
      not_empty <= 1'b0;
    end else begin
      space <= pop ? space_pop : space_hold;
      not_empty <= pop ? (space_pop != 5'(DEPTH)) : (space_hold != 5'(DEPTH));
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
