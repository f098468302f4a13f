// Bank control: write slots, shared memory addressing, row ownership and configuration copies.
module lse_bank_ctrl (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,

  // WRITE PATH
  input  logic                  lane_valid,
  input  logic [9:0]            lane_index,
  input  logic                  lane_bank,
  output logic                  write_slot,
  output logic                  slice_written,
  output logic                  writer_blocked,

  // CONFIGURATION
  input  logic                  slice_entry,
  input  logic                  slice_entry_bank,
  input  logic [5:0]            config_base_size,
  input  logic [2:0]            config_layer_enable,
  output logic [1:0][5:0]       bank_base_size,
  output logic [1:0][2:0]       bank_layer_enable,

  // SIZE TABLE WRITE
  input  logic                  size_write,
  input  logic [5:0]            size_row_address,
  output logic                  precinct_written,

  // READ SIDE
  input  logic                  precinct_released,
  input  logic                  plane_read_request,
  input  logic [7:0]            plane_read_address,
  input  logic [15:0]           plane_read_enable,
  input  logic                  count_read_request,
  input  logic [7:0]            count_read_address,
  input  logic                  size_read_request,
  input  logic [4:0]            size_read_address,

  // MEMORY CONTROL
  output logic [15:0]           plane_chip_enable,
  output logic                  plane_write_enable,
  output logic [7:0]            plane_address,
  output logic                  count_chip_enable,
  output logic                  count_write_enable,
  output logic [7:0]            count_address,
  output logic                  size_chip_enable,
  output logic                  size_write_enable,
  output logic [5:0]            size_address
);

  // WRITE SLOT
  logic       word_done;
  logic [7:0] write_address;
  logic       address_clk;

  assign word_done = lane_valid & (lane_index[2:0] == 3'd7);

  always_ff @(posedge clk) begin
    if (rst) begin
      write_slot    <= 1'b0;
      slice_written <= 1'b0;
    end else begin
      write_slot    <= word_done;
      slice_written <= word_done & (lane_index[9:3] == 7'd127);
    end
  end

  lse_clock_gate u_address_gate (
    .clk         (clk),
    .enable      (word_done | rst),
    .test_enable (scan_en),
    .gated_clk   (address_clk)
  );

  always_ff @(posedge address_clk) begin
    write_address <= {lane_bank, lane_index[9:3]};
  end

  // ROW OWNERSHIP
  // Precinct k may be written once precinct k - 32 is released, so at most 32
  // precincts are started and not yet released.
  logic       precinct_started;
  logic [5:0] outstanding;

  assign precinct_started = lane_valid & (lane_index[5:0] == 6'd0);
  assign writer_blocked   = outstanding[5];

  always_ff @(posedge clk) begin
    if (rst) begin
      outstanding <= 6'd0;
    end else if (precinct_started & ~precinct_released) begin
      outstanding <= outstanding + 6'd1;
    end else if (precinct_released & ~precinct_started) begin
      outstanding <= outstanding - 6'd1;
    end
  end

  // CONFIGURATION COPIES
  for (genvar b = 0; b < 2; b++) begin : g_copy
    logic       copy_clk;
    logic [5:0] base_size;
    logic [2:0] layer_enable;

    lse_clock_gate u_copy_gate (
      .clk         (clk),
      .enable      ((slice_entry & (slice_entry_bank == b)) | rst),
      .test_enable (scan_en),
      .gated_clk   (copy_clk)
    );

    always_ff @(posedge copy_clk) begin
      if (rst) begin
        base_size    <= 6'd32;
        layer_enable <= 3'b111;
      end else begin
        base_size    <= config_base_size;
        layer_enable <= config_layer_enable;
      end
    end
  end

  assign bank_base_size    = {g_copy[1].base_size, g_copy[0].base_size};
  assign bank_layer_enable = {g_copy[1].layer_enable, g_copy[0].layer_enable};

  // The size row is the last write of a precinct, after its eight word slots.
  assign precinct_written = size_write;

  // ADDRESS MUX
  assign plane_write_enable = write_slot;
  assign plane_address      = write_slot ? write_address : plane_read_address;
  assign plane_chip_enable  = {16{write_slot}} | ({16{plane_read_request}} & plane_read_enable);

  assign count_write_enable = write_slot;
  assign count_address      = write_slot ? write_address : count_read_address;
  assign count_chip_enable  = write_slot | count_read_request;

  assign size_write_enable = size_write;
  assign size_address      = size_write ? size_row_address : {1'b0, size_read_address};
  assign size_chip_enable  = size_write | size_read_request;

endmodule
