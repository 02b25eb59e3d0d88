// ============================================================================
// register_file.sv : configuration, tone maps and event counters
// ============================================================================

module register_file #(
  parameter int         ACS_UNITS = 16,
  parameter logic [7:0] REVISION  = 8'h00
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // Register access
  input  logic              reg_valid,
  input  logic              reg_write,
  input  logic [11:2]       reg_addr,
  input  logic [31:0]       reg_wdata,
  output logic              reg_ack,
  output logic [31:0]       reg_rdata,

  // Channel configuration
  output logic [3:0]        cfg_fft512,
  output logic [3:0]        cfg_freq_diff,
  output logic [3:0][8:0]   cfg_first_bin,
  output logic [3:0][8:0]   cfg_fft_shift,
  output logic [3:0][2:0]   cfg_est_shift,
  output logic [3:0][3:0]   cfg_weight_shift,
  output logic [3:0][4:0]   cfg_soft_shift,
  output logic [3:0][7:0]   cfg_blank_thr,
  output logic [3:0][1:0]   cfg_hdr_mod,
  output logic [3:0]        cfg_hdr_diff,
  output logic [3:0][1:0]   cfg_hdr_reps,
  output logic [3:0][1:0]   cfg_hdr_tonemap,
  output logic [3:0][7:0]   cfg_hdr_symbols,
  output logic [3:0][127:0] cfg_tonemap,
  input  logic [3:0][15:0]  noise_level,

  // Counter events
  input  logic              ev_sym_dropped,
  input  logic              ev_sym_discarded,
  input  logic              ev_sample_blanked,
  input  logic              ev_block_ok,
  input  logic              ev_block_corrected,
  input  logic              ev_block_failed,
  input  logic              ev_block_aborted,
  input  logic [4:0]        ev_bytes_corrected
);

  // ==========================================================================
  // Address map (word addresses)
  // ==========================================================================
  localparam logic [11:2] WORD_ID     = 10'h000;
  localparam logic [11:2] WORD_PARAMS = 10'h001;
  localparam logic [31:0] ID_VALUE    = 32'h504C_5258;

  localparam logic [2:0] REG_BAND     = 3'd0;
  localparam logic [2:0] REG_HEADER   = 3'd1;
  localparam logic [2:0] REG_ESTIMATE = 3'd2;
  localparam logic [2:0] REG_BLANKING = 3'd3;
  localparam logic [2:0] REG_NOISE    = 3'd4;

  // Groups by the upper address bits
  logic counter_group;
  logic channel_group;
  logic tonemap_group;

  assign counter_group = (reg_addr[11:5] == 7'b0000_001);
  assign channel_group = (reg_addr[11:7] == 5'b0_0010);
  assign tonemap_group = (reg_addr[11:6] == 6'b0010_00);

  logic write_strobe;

  assign write_strobe = reg_valid & reg_write;

  // Gated banks also clock while in reset. A simulation that starts with
  // rst_n already low gives the asynchronous clear no edge, so the first
  // gated edge applies it instead.
  logic in_reset;

  assign in_reset = ~rst_n;

  // ==========================================================================
  // Channel registers
  // ==========================================================================
  logic [3:0][7:0][31:0] channel_word;

  for (genvar c = 0; c < 4; c++) begin : g_channel
    logic channel_write;

    assign channel_write = write_strobe & channel_group & (reg_addr[6:5] == c);

    // BAND
    logic       band_clk;
    logic       fft512;
    logic       freq_diff;
    logic [8:0] first_bin;
    logic [8:0] fft_shift;

    clock_gate u_band_gate (
      .clk         (clk),
      .enable      (in_reset | (channel_write & (reg_addr[4:2] == REG_BAND))),
      .test_enable (scan_en),
      .gated_clk   (band_clk)
    );

    always_ff @(posedge band_clk or negedge rst_n) begin
      if (!rst_n) begin
        fft512    <= 1'b0;
        freq_diff <= 1'b0;
        first_bin <= 9'd0;
        fft_shift <= 9'd0;
      end else begin
        fft512    <= reg_wdata[0];
        freq_diff <= reg_wdata[1];
        first_bin <= reg_wdata[12:4];
        fft_shift <= reg_wdata[24:16];
      end
    end

    // HEADER
    logic       header_clk;
    logic [1:0] hdr_mod;
    logic       hdr_diff;
    logic [1:0] hdr_reps;
    logic [1:0] hdr_tonemap;
    logic [7:0] hdr_symbols;

    clock_gate u_header_gate (
      .clk         (clk),
      .enable      (in_reset | (channel_write & (reg_addr[4:2] == REG_HEADER))),
      .test_enable (scan_en),
      .gated_clk   (header_clk)
    );

    always_ff @(posedge header_clk or negedge rst_n) begin
      if (!rst_n) begin
        hdr_mod     <= 2'd0;
        hdr_diff    <= 1'b0;
        hdr_reps    <= 2'd0;
        hdr_tonemap <= 2'd0;
        hdr_symbols <= 8'd0;
      end else begin
        hdr_mod     <= reg_wdata[1:0];
        hdr_diff    <= reg_wdata[2];
        hdr_reps    <= reg_wdata[5:4];
        hdr_tonemap <= reg_wdata[9:8];
        hdr_symbols <= reg_wdata[23:16];
      end
    end

    // ESTIMATE
    logic       estimate_clk;
    logic [2:0] est_shift;
    logic [3:0] weight_shift;
    logic [4:0] soft_shift;

    clock_gate u_estimate_gate (
      .clk         (clk),
      .enable      (in_reset | (channel_write & (reg_addr[4:2] == REG_ESTIMATE))),
      .test_enable (scan_en),
      .gated_clk   (estimate_clk)
    );

    always_ff @(posedge estimate_clk or negedge rst_n) begin
      if (!rst_n) begin
        est_shift    <= 3'd0;
        weight_shift <= 4'd0;
        soft_shift   <= 5'd0;
      end else begin
        est_shift    <= reg_wdata[2:0];
        weight_shift <= reg_wdata[11:8];
        soft_shift   <= reg_wdata[20:16];
      end
    end

    // BLANKING
    logic       blanking_clk;
    logic [7:0] blank_thr;

    clock_gate u_blanking_gate (
      .clk         (clk),
      .enable      (in_reset | (channel_write & (reg_addr[4:2] == REG_BLANKING))),
      .test_enable (scan_en),
      .gated_clk   (blanking_clk)
    );

    always_ff @(posedge blanking_clk or negedge rst_n) begin
      if (!rst_n) begin
        blank_thr <= 8'd0;
      end else begin
        blank_thr <= reg_wdata[7:0];
      end
    end

    // Outputs
    assign cfg_fft512[c]       = fft512;
    assign cfg_freq_diff[c]    = freq_diff;
    assign cfg_first_bin[c]    = first_bin;
    assign cfg_fft_shift[c]    = fft_shift;
    assign cfg_hdr_mod[c]      = hdr_mod;
    assign cfg_hdr_diff[c]     = hdr_diff;
    assign cfg_hdr_reps[c]     = hdr_reps;
    assign cfg_hdr_tonemap[c]  = hdr_tonemap;
    assign cfg_hdr_symbols[c]  = hdr_symbols;
    assign cfg_est_shift[c]    = est_shift;
    assign cfg_weight_shift[c] = weight_shift;
    assign cfg_soft_shift[c]   = soft_shift;
    assign cfg_blank_thr[c]    = blank_thr;

    // Read words
    assign channel_word[c][REG_BAND]     = {7'd0, fft_shift, 3'd0, first_bin, 2'd0, freq_diff, fft512};
    assign channel_word[c][REG_HEADER]   = {8'd0, hdr_symbols, 6'd0, hdr_tonemap, 2'd0, hdr_reps, 1'b0, hdr_diff, hdr_mod};
    assign channel_word[c][REG_ESTIMATE] = {11'd0, soft_shift, 4'd0, weight_shift, 5'd0, est_shift};
    assign channel_word[c][REG_BLANKING] = {24'd0, blank_thr};
    assign channel_word[c][REG_NOISE]    = {16'd0, noise_level[c]};
    assign channel_word[c][5]            = 32'd0;
    assign channel_word[c][6]            = 32'd0;
    assign channel_word[c][7]            = 32'd0;
  end

  // ==========================================================================
  // Tone map table
  // ==========================================================================
  logic [15:0][31:0] tonemap_word;

  for (genvar t = 0; t < 16; t++) begin : g_tonemap
    logic        tonemap_clk;
    logic [31:0] bits;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (in_reset | (write_strobe & tonemap_group & (reg_addr[5:2] == t))),
      .test_enable (scan_en),
      .gated_clk   (tonemap_clk)
    );

    always_ff @(posedge tonemap_clk or negedge rst_n) begin
      if (!rst_n) begin
        bits <= 32'd0;
      end else begin
        bits <= reg_wdata;
      end
    end

    assign tonemap_word[t]                  = bits;
    assign cfg_tonemap[t/4][32*(t%4) +: 32] = bits;
  end

  // ==========================================================================
  // Event counters
  // ==========================================================================
  logic             block_event;
  logic [7:0][4:0]  increment;
  logic [7:0][15:0] count;

  assign block_event = ev_block_ok | ev_block_corrected | ev_block_failed | ev_block_aborted;

  assign increment[0] = {4'd0, ev_sym_dropped};
  assign increment[1] = {4'd0, ev_sym_discarded};
  assign increment[2] = {4'd0, ev_sample_blanked};
  assign increment[3] = {4'd0, ev_block_ok};
  assign increment[4] = {4'd0, ev_block_corrected};
  assign increment[5] = {4'd0, ev_block_failed};
  assign increment[6] = {4'd0, ev_block_aborted};
  assign increment[7] = block_event ? ev_bytes_corrected : 5'd0;

  for (genvar k = 0; k < 8; k++) begin : g_counter
    logic        clear;
    logic        counter_clk;
    logic [15:0] value;
    logic [15:0] base;
    logic [16:0] sum;

    // A clear and an event in one cycle leave the event counted
    assign clear = write_strobe & counter_group & (reg_addr[4:2] == k);
    assign base  = clear ? 16'd0 : value;
    assign sum   = {1'b0, base} + {12'd0, increment[k]};

    clock_gate u_gate (
      .clk         (clk),
      .enable      (in_reset | clear | (increment[k] != 5'd0)),
      .test_enable (scan_en),
      .gated_clk   (counter_clk)
    );

    always_ff @(posedge counter_clk or negedge rst_n) begin
      if (!rst_n) begin
        value <= 16'd0;
      end else if (sum[16]) begin
        value <= 16'hffff;
      end else begin
        value <= sum[15:0];
      end
    end

    assign count[k] = value;
  end

  // ==========================================================================
  // Acknowledge and read data
  // ==========================================================================

  // The bridge holds reg_addr from reg_valid through reg_ack, so the read
  // multiplexer is evaluated in the acknowledge cycle.
  logic read_pending;
  logic ack_clk;
  logic ack_active;

  assign ack_active = in_reset | reg_valid | reg_ack;

  clock_gate u_ack_gate (
    .clk         (clk),
    .enable      (ack_active),
    .test_enable (scan_en),
    .gated_clk   (ack_clk)
  );

  always_ff @(posedge ack_clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_ack      <= 1'b0;
      read_pending <= 1'b0;
    end else if (ack_active) begin
      reg_ack      <= reg_valid;
      read_pending <= reg_valid & ~reg_write;
    end
  end

  logic [31:0] read_value;
  logic [7:0]  revision;

  revision_tie #(
    .VALUE (REVISION)
  ) u_revision (
    .value (revision)
  );

  always_comb begin
    read_value = 32'd0;
    if (reg_addr == WORD_ID) begin
      read_value = ID_VALUE;
    end
    if (reg_addr == WORD_PARAMS) begin
      read_value = {16'd0, revision, 8'(ACS_UNITS)};
    end
    if (counter_group) begin
      read_value = {16'd0, count[reg_addr[4:2]]};
    end
    if (channel_group) begin
      read_value = channel_word[reg_addr[6:5]][reg_addr[4:2]];
    end
    if (tonemap_group) begin
      read_value = tonemap_word[reg_addr[5:2]];
    end
  end

  assign reg_rdata = read_pending ? read_value : 32'd0;

endmodule
