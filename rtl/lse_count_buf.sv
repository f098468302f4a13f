// Double buffer of the eight count words of the precincts being read and sent.
module lse_count_buf (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  // WRITE SIDE
  input  logic        precinct_written,
  input  logic        write_slot,
  output logic        count_read_request,
  output logic [7:0]  count_read_address,
  input  logic [63:0] count_read_data,

  // CUTTER
  output logic        counts_loaded,

  // READS
  input  logic [2:0]  read_word_index,
  output logic [63:0] read_count_word,
  input  logic        read_done,

  // BASE PACKET
  input  logic [2:0]  emit_word_index,
  output logic [63:0] emit_count_word,
  input  logic        emit_done
);

  logic [5:0]            written_credit;   // precincts written and not yet loaded
  logic                  loading;
  logic [2:0]            load_word;
  logic                  load_set;
  logic                  load_bank;
  logic [3:0]            load_precinct;
  logic                  capture_valid;
  logic [2:0]            capture_word;
  logic [1:0]            read_busy;
  logic [1:0]            emit_busy;
  logic                  read_set;
  logic                  emit_set;
  logic [1:0][7:0][63:0] words;
  logic                  load_start;
  logic                  served;
  logic                  load_finish;

  assign load_start = ~loading & (written_credit != 6'd0) & ~read_busy[load_set] & ~emit_busy[load_set];
  assign served = count_read_request & ~write_slot;
  assign load_finish = capture_valid & (capture_word == 3'd7);

  // PRECINCTS WAITING
  always_ff @(posedge clk) begin
    if (rst) begin
      written_credit <= 6'd0;
    end else if (precinct_written & ~load_start) begin
      written_credit <= written_credit + 6'd1;
    end else if (load_start & ~precinct_written) begin
      written_credit <= written_credit - 6'd1;
    end
  end

  // COUNT MACRO READS
  always_ff @(posedge clk) begin
    if (rst) begin
      loading <= 1'b0;
      count_read_request <= 1'b0;
      load_word <= 3'd0;
    end else if (load_start) begin
      loading <= 1'b1;
      count_read_request <= 1'b1;
      load_word <= 3'd0;
    end else begin
      if (served) begin
        load_word <= load_word + 3'd1;
      end
      if (served & (load_word == 3'd7)) begin
        count_read_request <= 1'b0;
      end
      if (load_finish) begin
        loading <= 1'b0;
      end
    end
  end

  assign count_read_address = {load_bank, load_precinct, load_word};

  always_ff @(posedge clk) begin
    if (rst) begin
      capture_valid <= 1'b0;
    end else begin
      capture_valid <= served;
    end
  end

  always_ff @(posedge clk) begin
    if (served) begin
      capture_word <= load_word;
    end
  end

  // LOAD POSITION
  always_ff @(posedge clk) begin
    if (rst) begin
      load_set <= 1'b0;
      load_bank <= 1'b0;
      load_precinct <= 4'd0;
    end else if (load_finish) begin
      load_set <= ~load_set;
      load_precinct <= load_precinct + 4'd1;
      if (load_precinct == 4'd15) begin
        load_bank <= ~load_bank;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      counts_loaded <= 1'b0;
    end else begin
      counts_loaded <= load_finish;
    end
  end

  // SET OWNERSHIP
  for (genvar set = 0; set < 2; set++) begin : g_set
    always_ff @(posedge clk) begin
      if (rst) begin
        read_busy[set] <= 1'b0;
        emit_busy[set] <= 1'b0;
      end else begin
        if (load_start & (load_set == set[0])) begin
          read_busy[set] <= 1'b1;
          emit_busy[set] <= 1'b1;
        end else begin
          if (read_done & (read_set == set[0])) begin
            read_busy[set] <= 1'b0;
          end
          if (emit_done & (emit_set == set[0])) begin
            emit_busy[set] <= 1'b0;
          end
        end
      end
    end

    // COUNT WORD STORAGE
    for (genvar word = 0; word < 8; word++) begin : g_word
      logic        word_clk;
      logic [63:0] stored;

      lse_clock_gate u_gate (
        .clk         (clk),
        .enable      ((capture_valid & (load_set == set[0]) & (capture_word == word[2:0])) | rst),
        .test_enable (scan_en),
        .gated_clk   (word_clk)
      );

      always_ff @(posedge word_clk) begin
        stored <= count_read_data;
      end

      assign words[set][word] = stored;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_set <= 1'b0;
      emit_set <= 1'b0;
    end else begin
      if (read_done) begin
        read_set <= ~read_set;
      end
      if (emit_done) begin
        emit_set <= ~emit_set;
      end
    end
  end

  // READ PORTS
  logic [7:0][63:0] read_set_words;
  logic [7:0][63:0] emit_set_words;

  assign read_set_words  = words[read_set];
  assign emit_set_words  = words[emit_set];
  assign read_count_word = read_set_words[read_word_index];
  assign emit_count_word = emit_set_words[emit_word_index];

endmodule
