// Size accountant: count histogram per precinct and the cumulative coding-plane sizes.
module lse_size_acct (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // COUNTS IN
  input  logic         count_valid,
  input  logic [7:0]   group_counts,
  input  logic [9:0]   count_index,
  input  logic         count_bank,

  // SIZE ROW OUT
  output logic         size_write,
  output logic [5:0]   size_row_address,
  output logic [255:0] size_row_data
);

  // HISTOGRAM BANKS
  // Bank = precinct parity. The first beat of a precinct loads its bank instead of
  // adding, so a bank needs no clearing after it has been summed.
  logic [1:0][15:0][7:0] histogram;
  logic [15:0][1:0]      increment;
  logic                  first_beat;
  logic                  last_beat;

  assign first_beat = (count_index[5:0] == 6'd0);
  assign last_beat  = (count_index[5:0] == 6'd63);

  always_comb begin
    for (int c = 0; c < 16; c++) begin
      increment[c] = {1'b0, group_counts[3:0] == 4'(c)} + {1'b0, group_counts[7:4] == 4'(c)};
    end
  end

  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic histogram_clk;

    lse_clock_gate u_histogram_gate (
      .clk         (clk),
      .enable      ((count_valid & (count_index[6] == b)) | rst),
      .test_enable (scan_en),
      .gated_clk   (histogram_clk)
    );

    logic [15:0][7:0] tally;

    always_ff @(posedge histogram_clk) begin
      for (int c = 0; c < 16; c++) begin
        tally[c] <= (first_beat ? 8'd0 : tally[c]) + {6'd0, increment[c]};
      end
    end
  end

  assign histogram = {g_bank[1].tally, g_bank[0].tally};

  // SUMMING SEQUENCE
  typedef enum logic [2:0] {
    IDLE,
    PEAK,
    BASE,
    GROUP_STEP,
    SIZE_STEP,
    WRITE
  } state_t;

  state_t     state;
  logic       sum_bank;
  logic [3:0] peak;                     // M, the largest group count
  logic [3:0] bin;                      // next histogram bin to add
  logic [3:0] plane;                    // coding plane of the next size step

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (count_valid & last_beat) begin
            state <= PEAK;
          end
        end
        PEAK: begin
          state <= BASE;
        end
        BASE: begin
          if (peak == 4'd0) begin
            state <= WRITE;
          end else begin
            state <= GROUP_STEP;
          end
        end
        GROUP_STEP: begin
          state <= SIZE_STEP;
        end
        SIZE_STEP: begin
          if (plane == peak) begin
            state <= WRITE;
          end else begin
            state <= GROUP_STEP;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // ROW ADDRESS
  logic row_clk;

  lse_clock_gate u_row_gate (
    .clk         (clk),
    .enable      (((state == IDLE) & count_valid & last_beat) | rst),
    .test_enable (scan_en),
    .gated_clk   (row_clk)
  );

  always_ff @(posedge row_clk) begin
    sum_bank         <= count_index[6];
    size_row_address <= {1'b0, count_bank, count_index[9:6]};
  end

  // OPERANDS
  // All sums are in units of four bits: a significant group adds one to a plane.
  logic [15:0][7:0] summed;
  logic [3:0]       highest;
  logic [11:0]      cumulative;         // C(j) of the last size step
  logic [11:0]      addend_a;
  logic [7:0]       addend_b;
  logic [11:0]      sum;

  assign summed = histogram[sum_bank];

  always_comb begin
    highest = 4'd0;
    for (int c = 1; c < 16; c++) begin
      if (|summed[c]) begin
        highest = 4'(c);
      end
    end
  end

  // The adder takes registered operands only. Each step loads the operands of
  // the next one, and a group step leaves the group number in addend_b.
  assign sum = addend_a + {4'd0, addend_b};

  // SEQUENCE REGISTERS
  logic step_clk;

  lse_clock_gate u_step_gate (
    .clk         (clk),
    .enable      ((state != IDLE) | rst),
    .test_enable (scan_en),
    .gated_clk   (step_clk)
  );

  // Groups in the sign plane are 128 minus the empty ones. 129 plus the inverted
  // count gives that value in the low eight bits of the sum.
  always_ff @(posedge step_clk) begin
    case (state)
      PEAK: begin
        peak     <= highest;
        addend_a <= 12'd129;
        addend_b <= ~summed[0];
      end
      BASE: begin
        cumulative <= {4'd0, sum[7:0]};
        plane      <= 4'd1;
        bin        <= peak - 4'd1;
        addend_a   <= 12'd0;
        addend_b   <= summed[peak];
      end
      GROUP_STEP: begin
        addend_a <= cumulative;
        addend_b <= sum[7:0];
      end
      SIZE_STEP: begin
        cumulative <= sum;
        plane      <= plane + 4'd1;
        bin        <= bin - 4'd1;
        addend_a   <= {4'd0, addend_b};
        addend_b   <= summed[bin];
      end
      default: begin
      end
    endcase
  end

  // SIZE ROW
  // A size step writes C(j) into entries j to 15, so entries past M end up
  // holding C(M).
  logic [15:0] reached;

  always_comb begin
    for (int j = 0; j < 16; j++) begin
      reached[j] = (4'(j) >= plane);
    end
  end

  for (genvar j = 0; j < 16; j++) begin : g_entry
    logic        entry_clk;
    logic        entry_load;
    logic [11:0] entry;

    assign entry_load = (state == BASE) | ((state == SIZE_STEP) & reached[j]);

    lse_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (entry_load | rst),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (state == BASE) begin
        entry <= {4'd0, sum[7:0]};
      end else begin
        entry <= sum;
      end
    end

    assign size_row_data[16 * j +: 16] = {2'b00, entry, 2'b00};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      size_write <= 1'b0;
    end else begin
      size_write <= ((state == BASE) & (peak == 4'd0)) | ((state == SIZE_STEP) & (plane == peak));
    end
  end

endmodule
