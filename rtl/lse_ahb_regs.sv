// AHB-Lite register slave for configuration, status and counter reads.
module lse_ahb_regs (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,

  // AHB-LITE
  input  logic             ahb_hsel,
  input  logic [11:0]      ahb_haddr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]       ahb_htrans,     // SEQ is served like NONSEQ, BUSY like IDLE
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic             ahb_hwrite,
  input  logic [2:0]       ahb_hsize,
  input  logic [31:0]      ahb_hwdata,
  input  logic             ahb_hready,
  output logic             ahb_hreadyout,
  output logic             ahb_hresp,
  output logic [31:0]      ahb_hrdata,

  // CONFIGURATION AND STATUS
  output logic [5:0]       base_size,
  output logic [2:0]       layer_enable,   // refinement layers 3 to 1
  output logic             config_write,
  input  logic             config_pending,
  input  logic [6:0][31:0] counter_copy
);

  localparam logic [31:0] BLOCK_ID = 32'h4C53_4531;

  localparam logic [3:0] ID           = 4'd0;
  localparam logic [3:0] BASE_SIZE    = 4'd1;
  localparam logic [3:0] LAYER_EN     = 4'd2;
  localparam logic [3:0] STATUS       = 4'd3;
  localparam logic [3:0] LAST_COUNTER = 4'd10;   // PACKETS_L3

  // ADDRESS PHASE
  logic       taken;
  logic       unmapped;
  logic       too_wide;
  logic       misaligned;
  logic       refused;
  logic [3:0] byte_lanes;

  assign taken      = ahb_hsel & ahb_hready & ahb_htrans[1];
  assign unmapped   = (ahb_haddr[11:6] != 6'd0) | (ahb_haddr[5:2] > LAST_COUNTER);
  assign too_wide   = ahb_hsize[2] | (ahb_hsize[1] & ahb_hsize[0]);
  assign misaligned = (ahb_hsize[0] & ahb_haddr[0]) | (ahb_hsize[1] & (ahb_haddr[1:0] != 2'd0));
  assign refused    = unmapped | too_wide | misaligned | rst;

  always_comb begin
    case (ahb_hsize[1:0])
      2'd0:    byte_lanes = 4'b0001 << ahb_haddr[1:0];
      2'd1:    byte_lanes = ahb_haddr[1] ? 4'b1100 : 4'b0011;
      default: byte_lanes = 4'b1111;
    endcase
  end

  // ERROR RESPONSE
  // These two flops have no reset, because they must answer transfers taken while
  // the fabric domain is in reset. Any start state clears within two cycles.
  logic error_first;
  logic error_second;

  always_ff @(posedge clk) begin
    error_first  <= taken & refused;
    error_second <= error_first;
  end

  assign ahb_hreadyout = ~error_first;
  assign ahb_hresp     = error_first | error_second;

  // DATA PHASE
  logic       read_phase;
  logic       write_phase;
  logic [3:0] phase_register;
  logic [3:0] phase_lanes;
  logic       phase_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_phase  <= 1'b0;
      write_phase <= 1'b0;
    end else begin
      read_phase  <= taken & ~refused & ~ahb_hwrite;
      write_phase <= taken & ~refused & ahb_hwrite;
    end
  end

  lse_clock_gate u_phase_gate (
    .clk         (clk),
    .enable      (taken | rst),
    .test_enable (scan_en),
    .gated_clk   (phase_clk)
  );

  always_ff @(posedge phase_clk) begin
    phase_register <= ahb_haddr[5:2];
    phase_lanes    <= byte_lanes;
  end

  // BASE_SIZE
  logic [31:0] written_value;
  logic [5:0]  clamped_size;
  logic        base_write;
  logic        base_clk;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      written_value[8 * lane +: 8] = phase_lanes[lane] ? ahb_hwdata[8 * lane +: 8] : 8'd0;
    end
  end

  always_comb begin
    if ((written_value[31:6] != 26'd0) | (written_value[5:0] > 6'd48)) begin
      clamped_size = 6'd48;
    end else if (written_value[5:0] < 6'd17) begin
      clamped_size = 6'd17;
    end else begin
      clamped_size = written_value[5:0];
    end
  end

  assign base_write = write_phase & (phase_register == BASE_SIZE);

  lse_clock_gate u_base_gate (
    .clk         (clk),
    .enable      (base_write | rst),
    .test_enable (scan_en),
    .gated_clk   (base_clk)
  );

  always_ff @(posedge base_clk) begin
    if (rst) begin
      base_size <= 6'd32;
    end else begin
      base_size <= clamped_size;
    end
  end

  // LAYER_EN
  logic layer_write;
  logic layer_clk;

  assign layer_write = write_phase & (phase_register == LAYER_EN);

  lse_clock_gate u_layer_gate (
    .clk         (clk),
    .enable      ((layer_write & phase_lanes[0]) | rst),
    .test_enable (scan_en),
    .gated_clk   (layer_clk)
  );

  always_ff @(posedge layer_clk) begin
    if (rst) begin
      layer_enable <= 3'b111;
    end else begin
      layer_enable <= ahb_hwdata[3:1];
    end
  end

  assign config_write = base_write | layer_write;

  // READ DATA
  logic [31:0] register_value;

  always_comb begin
    case (phase_register)
      ID:        register_value = BLOCK_ID;
      BASE_SIZE: register_value = {26'd0, base_size};
      LAYER_EN:  register_value = {28'd0, layer_enable, 1'b1};
      STATUS:    register_value = {31'd0, config_pending};
      4'd4:      register_value = counter_copy[0];
      4'd5:      register_value = counter_copy[1];
      4'd6:      register_value = counter_copy[2];
      4'd7:      register_value = counter_copy[3];
      4'd8:      register_value = counter_copy[4];
      4'd9:      register_value = counter_copy[5];
      4'd10:     register_value = counter_copy[6];
      default:   register_value = 32'd0;
    endcase
  end

  assign ahb_hrdata = read_phase ? register_value : 32'd0;

endmodule
