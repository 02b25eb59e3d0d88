// ============================================================================
// header_parser.sv : header CRC check and payload settings per channel
// ============================================================================

module header_parser
  import plcrx_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,

  input  logic            vb_valid,
  input  logic            vb_ready,
  input  logic [7:0]      vb_data,
  input  logic            vb_first,
  input  logic            vb_last,
  input  logic [1:0]      vb_chan,
  input  logic            vb_kind,
  input  logic            vb_aborted,

  output logic            hp_done,
  output logic            hp_ok,

  output logic [3:0]      hp_result_valid,
  output logic [3:0]      hp_result_ok,
  output logic [3:0]      hp_oversize,
  output logic [3:0][1:0] hp_pay_mod,
  output logic [3:0]      hp_pay_diff,
  output logic [3:0][1:0] hp_pay_reps,
  output logic [3:0][1:0] hp_pay_rs,
  output logic [3:0][1:0] hp_pay_tonemap,
  output logic [3:0][7:0] hp_pay_symbols,
  output logic [3:0][7:0] hp_pay_length,
  input  logic [3:0]      hp_take
);

  // CRC-16/CCITT-FALSE of bytes 0 to 3, MSB first
  function automatic logic [15:0] header_crc(input logic [31:0] message);
    logic [15:0] crc;
    logic        feedback;
    crc = 16'hFFFF;
    for (int bit_index = 31; bit_index >= 0; bit_index--) begin
      feedback = crc[15] ^ message[bit_index];
      crc = {crc[14:0], 1'b0} ^ (16'h1021 & {16{feedback}});
    end
    return crc;
  endfunction

  // ==========================================================================
  // Header bytes
  // ==========================================================================
  logic            header_beat;
  logic [5:0][7:0] header_bytes;
  logic [2:0]      beat_count;
  logic            check_pending;
  logic [1:0]      check_chan;
  logic            bytes_clk;

  assign header_beat = vb_valid && vb_ready && vb_kind == KIND_HEADER && !vb_aborted;

  clock_gate u_bytes_gate (
    .clk         (clk),
    .enable      (header_beat),
    .test_enable (scan_en),
    .gated_clk   (bytes_clk)
  );

  // Byte 0 ends up in entry 0 after the sixth beat
  always_ff @(posedge bytes_clk) begin
    header_bytes[5] <= vb_data;
    for (int i = 0; i < 5; i++)
      header_bytes[i] <= header_bytes[i + 1];
  end

  // Beat count, check and result flags hold while no header beat arrives,
  // no check is due or reported and no result is taken. Their gate also
  // opens in reset, because a simulation that starts with rst_n low gives the
  // asynchronous clear no edge.
  logic status_clk;
  logic status_active;

  assign status_active = !rst_n || header_beat || check_pending || hp_done || (hp_take != 4'b0000);

  clock_gate u_status_gate (
    .clk         (clk),
    .enable      (status_active),
    .test_enable (scan_en),
    .gated_clk   (status_clk)
  );

  always_ff @(posedge status_clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_count    <= 3'd0;
      check_pending <= 1'b0;
      check_chan    <= 2'd0;
    end else if (status_active) begin
      check_pending <= header_beat && vb_last;
      if (header_beat) begin
        if (vb_first)
          beat_count <= 3'd1;
        else if (beat_count != 3'd7)
          beat_count <= beat_count + 3'd1;
        check_chan <= vb_chan;
      end
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================
  logic [1:0]  field_mod;
  logic        field_diff;
  logic        field_reps;
  logic [1:0]  field_rs;
  logic [1:0]  field_tonemap;
  logic [7:0]  field_symbols;
  logic [7:0]  field_length;
  logic        crc_match;
  logic        fields_valid;
  logic        check_ok;
  logic [8:0]  coded_bytes;
  logic [11:0] coded_bits;
  logic [14:0] needed_values;
  logic        check_oversize;

  assign field_mod     = header_bytes[0][1:0];
  assign field_diff    = header_bytes[0][2];
  assign field_reps    = header_bytes[0][3];
  assign field_rs      = header_bytes[0][5:4];
  assign field_tonemap = header_bytes[0][7:6];
  assign field_symbols = header_bytes[1];
  assign field_length  = header_bytes[2];

  assign crc_match    = header_crc({header_bytes[0], header_bytes[1], header_bytes[2], header_bytes[3]})
                        == {header_bytes[4], header_bytes[5]};
  assign fields_valid = field_mod != 2'd3 && field_rs != 2'd3 && field_symbols != 8'd0
                        && field_length != 8'd0;
  assign check_ok     = crc_match && fields_valid && beat_count == 3'd6;

  // Soft values of the payload block: reps * 2 * (8 * (L + 2t) + 6)
  always_comb begin
    case (field_rs)
      RS_239:  coded_bytes = {1'b0, field_length} + 9'd16;
      RS_247:  coded_bytes = {1'b0, field_length} + 9'd8;
      default: coded_bytes = {1'b0, field_length};
    endcase
  end

  assign coded_bits     = {coded_bytes, 3'b000} + 12'd6;
  assign needed_values  = field_reps ? {coded_bits, 3'b000} : {2'b00, coded_bits, 1'b0};
  assign check_oversize = needed_values > 15'd2048;

  always_ff @(posedge status_clk or negedge rst_n) begin
    if (!rst_n) begin
      hp_done <= 1'b0;
      hp_ok   <= 1'b0;
    end else if (status_active) begin
      hp_done <= check_pending;
      hp_ok   <= check_pending && check_ok;
    end
  end

  // ==========================================================================
  // Results by channel, held until the demapper takes them
  // ==========================================================================
  logic [3:0] channel_load;
  logic [3:0] channel_clk;

  for (genvar c = 0; c < 4; c++) begin : g_channel
    assign channel_load[c] = check_pending && check_chan == c[1:0];

    clock_gate u_settings_gate (
      .clk         (clk),
      .enable      (channel_load[c]),
      .test_enable (scan_en),
      .gated_clk   (channel_clk[c])
    );

    logic [1:0] mod;
    logic       diff;
    logic       reps;
    logic [1:0] rs;
    logic [1:0] tonemap;
    logic [7:0] symbols;
    logic [7:0] length;

    always_ff @(posedge channel_clk[c]) begin
      mod     <= field_mod;
      diff    <= field_diff;
      reps    <= field_reps;
      rs      <= field_rs;
      tonemap <= field_tonemap;
      symbols <= field_symbols;
      length  <= field_length;
    end

    assign hp_pay_mod[c]     = mod;
    assign hp_pay_diff[c]    = diff;
    assign hp_pay_reps[c]    = {1'b0, reps};
    assign hp_pay_rs[c]      = rs;
    assign hp_pay_tonemap[c] = tonemap;
    assign hp_pay_symbols[c] = symbols;
    assign hp_pay_length[c]  = length;

    // A new result wins over a take in the same cycle
    always_ff @(posedge status_clk or negedge rst_n) begin
      if (!rst_n) begin
        hp_result_valid[c] <= 1'b0;
        hp_result_ok[c]    <= 1'b0;
        hp_oversize[c]     <= 1'b0;
      end else if (channel_load[c]) begin
        hp_result_valid[c] <= 1'b1;
        hp_result_ok[c]    <= check_ok;
        hp_oversize[c]     <= check_oversize;
      end else if (hp_take[c]) begin
        hp_result_valid[c] <= 1'b0;
      end
    end
  end

endmodule
