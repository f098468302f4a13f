// Coefficient stream slave: input register, beat counter, framing and zero fill.
module lse_coef_in (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // COEFFICIENT STREAM
  input  logic [127:0] s_coef_tdata,
  input  logic         s_coef_tvalid,
  input  logic         s_coef_tlast,
  output logic         s_coef_tready,

  // WRITER STATE
  input  logic         config_present,
  input  logic         writer_blocked,     // next precinct's rows still owned by the read side

  // BEAT OUT
  output logic         beat_valid,
  output logic [127:0] beat_data,
  output logic [9:0]   beat_index,
  output logic         beat_bank,
  output logic         slice_entry,        // beat 0 of a slice enters in this cycle
  output logic         slice_entry_bank,
  output logic         frame_error
);

  // STATE
  logic       ready;
  logic       filling;
  logic [5:0] beat_in_precinct;
  logic [3:0] precinct;
  logic       bank;

  // ENTRY
  logic accept;
  logic fill_go;
  logic entry;
  logic first_beat;
  logic last_beat;
  logic precinct_first;
  logic precinct_last;

  assign precinct_first = (beat_in_precinct == 6'd0);
  assign precinct_last  = (beat_in_precinct == 6'd63);
  assign first_beat     = precinct_first & (precinct == 4'd0);
  assign last_beat      = precinct_last & (precinct == 4'd15);

  assign s_coef_tready = ready & ~rst;
  assign accept        = s_coef_tvalid & s_coef_tready;

  // Zero fill stops in front of a precinct whose rows are not yet released.
  assign fill_go = filling & ~(precinct_first & writer_blocked);
  assign entry   = accept | fill_go;

  assign slice_entry      = accept & first_beat;
  assign slice_entry_bank = bank;

  // READY PREDICTION
  // Ready is registered, so it is decided one cycle ahead from the state that the
  // next beat will find. An accepted beat is never held back.
  logic fill_next;
  logic next_is_precinct_start;
  logic ready_next;

  always_comb begin
    if (filling) begin
      fill_next = ~(fill_go & last_beat);
    end else begin
      fill_next = accept & s_coef_tlast & ~last_beat;
    end
  end

  assign next_is_precinct_start = entry ? precinct_last : precinct_first;
  assign ready_next = config_present & ~fill_next & ~(next_is_precinct_start & writer_blocked);

  always_ff @(posedge clk) begin
    if (rst) begin
      ready <= 1'b0;
      filling  <= 1'b0;
    end else begin
      ready <= ready_next;
      filling  <= fill_next;
    end
  end

  // BEAT COUNTER
  // Split at the precinct boundary to keep every carry chain short.
  logic count_clk;

  lse_clock_gate u_count_gate (
    .clk         (clk),
    .enable      (entry | rst),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (rst) begin
      beat_in_precinct <= 6'd0;
      precinct         <= 4'd0;
      bank             <= 1'b0;
    end else begin
      beat_in_precinct <= beat_in_precinct + 6'd1;
      if (precinct_last) begin
        precinct <= precinct + 4'd1;
      end
      if (last_beat) begin
        bank <= ~bank;
      end
    end
  end

  // INPUT REGISTER
  logic beat_clk;

  lse_clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (entry | rst),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_data  <= filling ? 128'd0 : s_coef_tdata;
    beat_index <= {precinct, beat_in_precinct};
    beat_bank  <= bank;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_valid  <= 1'b0;
      frame_error <= 1'b0;
    end else begin
      beat_valid  <= entry;
      frame_error <= accept & (s_coef_tlast ^ last_beat);
    end
  end

endmodule
