// Read sequencer: one shared word index and plane address for the four packers of a precinct.
module lse_read_seq (
  input  logic           clk,
  input  logic           rst,
  input  logic           write_slot,

  // PLANE MACROS
  output logic           plane_read_request,
  output logic [7:0]     plane_read_address,
  output logic [15:0]    plane_read_enable,
  output logic           precinct_released,

  // PACKERS
  output logic [2:0]     word_index,
  output logic [3:0]     read_grant,
  output logic           read_start,
  input  logic [3:0]     packer_want,
  input  logic [3:0][2:0] packer_word,
  input  logic [3:0][3:0] packer_plane,
  input  logic [3:0]     packer_reads_done,
  input  logic [3:0]     packer_start_ready
);

  logic        reading;
  logic        bank;
  logic [3:0]  precinct;
  logic [2:0]  word_next;
  logic        finish;
  logic [3:0]  grant_next;
  logic [15:0] enable_next;

  assign read_start = ~reading & (&packer_start_ready);
  assign finish = reading & (&packer_reads_done);

  // SHARED WORD INDEX
  // A request that a write slot blocks is repeated, every other cycle moves on to the next word,
  // so a packer that sits out finds its word again within eight cycles.
  assign word_next = (plane_read_request & write_slot) ? word_index : word_index + 3'd1;

  always_comb begin
    for (int layer = 0; layer < 4; layer++) begin
      grant_next[layer] = reading & ~finish & packer_want[layer] & (packer_word[layer] == word_next);
    end
  end

  always_comb begin
    enable_next = 16'd0;
    for (int layer = 0; layer < 4; layer++) begin
      enable_next = enable_next | ({15'd0, grant_next[layer]} << packer_plane[layer]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      word_index <= 3'd0;
    end else if (read_start) begin
      word_index <= 3'd7;
    end else begin
      word_index <= word_next;
    end
  end

  // REQUEST
  always_ff @(posedge clk) begin
    if (rst) begin
      plane_read_request <= 1'b0;
      read_grant <= 4'd0;
      plane_read_enable <= 16'd0;
    end else begin
      plane_read_request <= |grant_next;
      read_grant <= grant_next;
      plane_read_enable <= enable_next;
    end
  end

  assign plane_read_address = {bank, precinct, word_index};

  // PRECINCT START AND RELEASE
  always_ff @(posedge clk) begin
    if (rst) begin
      reading <= 1'b0;
    end else if (read_start) begin
      reading <= 1'b1;
    end else if (finish) begin
      reading <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      precinct_released <= 1'b0;
    end else begin
      precinct_released <= finish;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      bank <= 1'b0;
      precinct <= 4'd0;
    end else if (finish) begin
      precinct <= precinct + 4'd1;
      if (precinct == 4'd15) begin
        bank <= ~bank;
      end
    end
  end

endmodule
