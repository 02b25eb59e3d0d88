// ============================================================================
// input_stage.sv : front-end port, symbol checks and impulse blanking
// ============================================================================

module input_stage (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,

  // Front end
  input  logic            fe_valid,
  input  logic [15:0]     fe_i,
  input  logic [15:0]     fe_q,
  input  logic [1:0]      fe_chan,
  input  logic [1:0]      fe_type,
  input  logic            fe_first,
  input  logic            fe_last,
  output logic            fe_ready,

  // Configuration and status
  input  logic [3:0]      cfg_fft512,
  input  logic [3:0][7:0] cfg_blank_thr,
  output logic [3:0][15:0] noise_level,
  output logic            ev_sym_dropped,
  output logic            ev_sample_blanked,

  // Samples to the FFT
  output logic            ld_valid,
  input  logic            ld_ready,
  output logic [8:0]      ld_index,
  output logic [31:0]     ld_data,
  output logic            ld_last,
  output logic            ld_good,
  output logic [1:0]      ld_chan,
  output logic [1:0]      ld_type,
  output logic            ld_size512,
  output logic            ld_resync
);

  localparam logic [1:0] TYPE_UNUSED = 2'd3;

  // ==========================================================================
  // Pin registers
  // ==========================================================================
  logic        pin_valid;
  logic [15:0] pin_i;
  logic [15:0] pin_q;
  logic [1:0]  pin_chan;
  logic [1:0]  pin_type;
  logic        pin_first;
  logic        pin_last;
  logic        accept;

  assign accept = fe_valid && fe_ready;

  // Control registers, gated while idle
  logic control_clk;
  logic control_active;

  clock_gate u_control_gate (
    .clk         (clk),
    .enable      (control_active),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n)
      pin_valid <= 1'b0;
    else if (control_active)
      pin_valid <= accept;
  end

  logic pin_clk;

  clock_gate u_pin_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (pin_clk)
  );

  always_ff @(posedge pin_clk) begin
    if (accept) begin
      pin_i     <= fe_i;
      pin_q     <= fe_q;
      pin_chan  <= fe_chan;
      pin_type  <= fe_type;
      pin_first <= fe_first;
      pin_last  <= fe_last;
    end
  end

  // ==========================================================================
  // Skid buffer
  // ==========================================================================
  // fe_ready is a register and the pins are registered, so two beats can
  // still arrive after a stall is seen. Entry 0 is the head, and a beat goes
  // straight through when the buffer is empty.
  typedef struct packed {
    logic [15:0] i;
    logic [15:0] q;
    logic [1:0]  chan;
    logic [1:0]  kind;
    logic        first;
    logic        last;
  } beat_t;

  beat_t       pin_beat;
  beat_t       skid_entry0;
  beat_t       skid_entry1;
  beat_t       head;
  logic [1:0]  skid_count;
  logic [1:0]  skid_count_next;
  logic        head_valid;
  logic        take;
  logic        write_entry0;
  logic        write_entry1;
  logic        shift_entries;
  logic        skid_clk;
  logic        skid_clock_enable;

  assign pin_beat = '{i: pin_i, q: pin_q, chan: pin_chan, kind: pin_type, first: pin_first, last: pin_last};

  assign head_valid = (skid_count != 2'd0) || pin_valid;
  assign head       = (skid_count != 2'd0) ? skid_entry0 : pin_beat;

  assign skid_count_next = skid_count + {1'b0, pin_valid} - {1'b0, take};
  assign shift_entries   = (skid_count == 2'd2) && take;
  assign write_entry0    = pin_valid && (((skid_count == 2'd0) && !take) || ((skid_count == 2'd1) && take));
  assign write_entry1    = pin_valid && (skid_count == 2'd1) && !take;

  assign skid_clock_enable = write_entry0 || write_entry1 || shift_entries;

  clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    if (shift_entries)
      skid_entry0 <= skid_entry1;
    else if (write_entry0)
      skid_entry0 <= pin_beat;
    if (write_entry1)
      skid_entry1 <= pin_beat;
  end

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_count <= 2'd0;
      fe_ready   <= 1'b0;
    end else if (control_active) begin
      skid_count <= skid_count_next;
      fe_ready   <= (skid_count_next == 2'd0) || ((skid_count_next == 2'd1) && !accept);
    end
  end

  // ==========================================================================
  // Symbol checks
  // ==========================================================================
  logic       advance;
  logic       in_symbol;
  logic       in_tail;
  logic       in_orphan_run;
  logic [1:0] symbol_chan;
  logic [1:0] symbol_type;
  logic       symbol_size512;
  logic       symbol_bad;
  logic [8:0] symbol_count;
  logic [3:0] resync;

  // Pipeline moves when the output register is empty or being taken
  assign advance = !ld_valid || ld_ready;

  logic pipe_clk;
  logic pipe_active;

  clock_gate u_pipe_gate (
    .clk         (clk),
    .enable      (pipe_active),
    .test_enable (scan_en),
    .gated_clk   (pipe_clk)
  );

  logic       restart;
  logic       start;
  logic       continuing;
  logic       tags_differ;
  logic [9:0] count_after;
  logic       size_reached;
  logic       start_size512;
  logic       emit;
  logic       emit_sample;
  logic       emit_last;
  logic       emit_good;
  logic [1:0] emit_chan;
  logic [1:0] emit_type;
  logic       emit_size512;
  logic [8:0] emit_index;
  logic       emit_resync;
  logic       drop;
  logic [1:0] drop_chan;
  logic       orphan_drop;

  // A first sample inside a symbol ends it with an empty beat, and the first
  // sample waits one cycle in the skid buffer.
  assign restart    = head_valid && head.first && in_symbol;
  assign start      = head_valid && head.first && !in_symbol;
  assign continuing = head_valid && !head.first && in_symbol;
  assign take       = advance && head_valid && !restart;

  assign start_size512 = cfg_fft512[head.chan];
  assign tags_differ   = (head.chan != symbol_chan) || (head.kind != symbol_type);
  assign count_after   = start ? 10'd1 : ({1'b0, symbol_count} + 10'd1);
  assign size_reached  = (start ? start_size512 : symbol_size512) ? (count_after == 10'd512) : (count_after == 10'd256);
  assign orphan_drop   = head_valid && !head.first && !in_symbol && !in_tail && !in_orphan_run;

  always_comb begin
    emit         = 1'b0;
    emit_sample  = 1'b0;
    emit_last    = 1'b0;
    emit_good    = 1'b0;
    emit_chan    = symbol_chan;
    emit_type    = symbol_type;
    emit_size512 = symbol_size512;
    emit_index   = symbol_count;
    emit_resync  = 1'b0;
    drop         = 1'b0;
    drop_chan    = symbol_chan;
    if (restart) begin
      emit      = 1'b1;
      emit_last = 1'b1;
      drop      = 1'b1;
    end else if (start) begin
      emit         = 1'b1;
      emit_sample  = 1'b1;
      emit_chan    = head.chan;
      emit_type    = head.kind;
      emit_size512 = start_size512;
      emit_index   = 9'd0;
      emit_last    = head.last;
      drop         = head.last;
      drop_chan    = head.chan;
    end else if (continuing) begin
      emit        = 1'b1;
      emit_sample = 1'b1;
      emit_last   = head.last || size_reached;
      emit_good   = head.last && size_reached && !symbol_bad && !tags_differ;
      emit_resync = resync[symbol_chan];
      drop        = emit_last && !emit_good;
    end else if (orphan_drop) begin
      drop      = 1'b1;
      drop_chan = head.chan;
    end
  end

  always_ff @(posedge pipe_clk or negedge rst_n) begin
    if (!rst_n) begin
      in_symbol      <= 1'b0;
      in_tail        <= 1'b0;
      in_orphan_run  <= 1'b0;
      symbol_chan    <= 2'd0;
      symbol_type    <= 2'd0;
      symbol_size512 <= 1'b0;
      symbol_bad     <= 1'b0;
      symbol_count   <= 9'd0;
    end else if (advance) begin
      if (restart) begin
        in_symbol <= 1'b0;
      end else if (start) begin
        in_symbol      <= !head.last;
        in_tail        <= 1'b0;
        in_orphan_run  <= 1'b0;
        symbol_chan    <= head.chan;
        symbol_type    <= head.kind;
        symbol_size512 <= start_size512;
        symbol_bad     <= (head.kind == TYPE_UNUSED);
        symbol_count   <= 9'd1;
      end else if (continuing) begin
        in_symbol    <= !emit_last;
        in_tail      <= !head.last && size_reached;
        symbol_bad   <= symbol_bad || tags_differ;
        symbol_count <= count_after[8:0];
      end else if (head_valid && in_tail) begin
        in_tail <= !head.last;
      end else if (orphan_drop) begin
        in_orphan_run <= 1'b1;
      end
    end
  end

  // A dropped symbol marks its channel, and the next good symbol carries it
  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      resync         <= 4'd0;
      ev_sym_dropped <= 1'b0;
    end else if (control_active) begin
      ev_sym_dropped <= advance && drop;
      if (advance && drop)
        resync[drop_chan] <= 1'b1;
      else if (advance && emit_good)
        resync[symbol_chan] <= 1'b0;
    end
  end

  // ==========================================================================
  // Magnitude
  // ==========================================================================
  logic        check_valid;
  logic        check_sample;
  logic [15:0] check_i;
  logic [15:0] check_q;
  logic [15:0] check_abs_i;
  logic [15:0] check_abs_q;
  logic        check_last;
  logic        check_good;
  logic [1:0]  check_chan;
  logic [1:0]  check_type;
  logic        check_size512;
  logic [8:0]  check_index;
  logic        check_resync;

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      check_valid  <= 1'b0;
      check_sample <= 1'b0;
    end else if (control_active && advance) begin
      check_valid  <= emit;
      check_sample <= emit_sample;
    end
  end

  always_ff @(posedge pipe_clk) begin
    check_i       <= head.i;
    check_q       <= head.q;
    check_abs_i   <= head.i[15] ? (16'd0 - head.i) : head.i;
    check_abs_q   <= head.q[15] ? (16'd0 - head.q) : head.q;
    check_last    <= emit_last;
    check_good    <= emit_good;
    check_chan    <= emit_chan;
    check_type    <= emit_type;
    check_size512 <= emit_size512;
    check_index   <= emit_index;
    check_resync  <= emit_resync;
  end

  // mag = max(|I|, |Q|) + min(|I|, |Q|) / 2, at most 49152
  logic        magnitude_valid;
  logic        magnitude_sample;
  logic [15:0] magnitude;
  logic [7:0]  magnitude_threshold;
  logic [15:0] magnitude_i;
  logic [15:0] magnitude_q;
  logic        magnitude_last;
  logic        magnitude_good;
  logic [1:0]  magnitude_chan;
  logic [1:0]  magnitude_type;
  logic        magnitude_size512;
  logic [8:0]  magnitude_index;
  logic        magnitude_resync;
  // Both sums are kept beside the compare, which then only selects, so that
  // synthesis can't fold the compare into one adder
  (* keep *) logic        i_larger;
  (* keep *) logic [15:0] i_major_sum;
  (* keep *) logic [15:0] q_major_sum;

  assign i_larger    = check_abs_i > check_abs_q;
  assign i_major_sum = check_abs_i + {1'b0, check_abs_q[15:1]};
  assign q_major_sum = check_abs_q + {1'b0, check_abs_i[15:1]};

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      magnitude_valid  <= 1'b0;
      magnitude_sample <= 1'b0;
    end else if (control_active && advance) begin
      magnitude_valid  <= check_valid;
      magnitude_sample <= check_sample;
    end
  end

  always_ff @(posedge pipe_clk) begin
    magnitude           <= i_larger ? i_major_sum : q_major_sum;
    magnitude_threshold <= cfg_blank_thr[check_chan];
    magnitude_i         <= check_i;
    magnitude_q         <= check_q;
    magnitude_last      <= check_last;
    magnitude_good      <= check_good;
    magnitude_chan      <= check_chan;
    magnitude_type      <= check_type;
    magnitude_size512   <= check_size512;
    magnitude_index     <= check_index;
    magnitude_resync    <= check_resync;
  end

  // ==========================================================================
  // Impulse blanking
  // ==========================================================================
  logic [3:0][15:0] level;
  logic [3:0][5:0]  seen;
  logic [15:0]      channel_level;
  logic [5:0]       channel_seen;
  logic             blanked;
  logic             track;

  assign channel_level = level[magnitude_chan];
  assign channel_seen  = seen[magnitude_chan];
  assign track         = advance && magnitude_valid && magnitude_sample;

  // Blanking compare
  // mag > (level * thr) >> 3 is the same test as 8 * mag > level * thr. The
  // eight product rows and 2^24 - 1 - 8 * mag meet in 3:2 compressors, and
  // the sample is kept when the carry into bit 24 of their sum plus one is
  // set. The rows and carry tree are kept, or synthesis folds them back into
  // a ripple multiply.
  localparam int COMPARE_WIDTH = 25;

  logic [7:0][COMPARE_WIDTH-1:0] product_row;
  logic [COMPARE_WIDTH-1:0]      magnitude_complement;

  (* keep *) logic [COMPARE_WIDTH-1:0] row_sum_a;
  (* keep *) logic [COMPARE_WIDTH-1:0] row_carry_a;
  (* keep *) logic [COMPARE_WIDTH-1:0] row_sum_b;
  (* keep *) logic [COMPARE_WIDTH-1:0] row_carry_b;
  (* keep *) logic [COMPARE_WIDTH-1:0] row_sum_c;
  (* keep *) logic [COMPARE_WIDTH-1:0] row_carry_c;
  (* keep *) logic [COMPARE_WIDTH-1:0] row_sum_d;
  (* keep *) logic [COMPARE_WIDTH-1:0] row_carry_d;
  (* keep *) logic [COMPARE_WIDTH-1:0] row_sum_e;
  (* keep *) logic [COMPARE_WIDTH-1:0] row_carry_e;
  (* keep *) logic [COMPARE_WIDTH-1:0] row_sum_f;
  (* keep *) logic [COMPARE_WIDTH-1:0] row_carry_f;
  (* keep *) logic [COMPARE_WIDTH-1:0] row_sum_g;
  (* keep *) logic [COMPARE_WIDTH-1:0] row_carry_g;

  for (genvar row = 0; row < 8; row++) begin : g_product_row
    assign product_row[row] = magnitude_threshold[row] ? (COMPARE_WIDTH'(channel_level) << row) : '0;
  end

  assign magnitude_complement = {1'b0, ~{5'd0, magnitude, 3'd0}};

  // Compressor levels
  assign row_sum_a   = product_row[0] ^ product_row[1] ^ product_row[2];
  assign row_carry_a = ((product_row[0] & product_row[1]) | (product_row[0] & product_row[2]) | (product_row[1] & product_row[2])) << 1;
  assign row_sum_b   = product_row[3] ^ product_row[4] ^ product_row[5];
  assign row_carry_b = ((product_row[3] & product_row[4]) | (product_row[3] & product_row[5]) | (product_row[4] & product_row[5])) << 1;
  assign row_sum_c   = product_row[6] ^ product_row[7] ^ magnitude_complement;
  assign row_carry_c = ((product_row[6] & product_row[7]) | (product_row[6] & magnitude_complement) | (product_row[7] & magnitude_complement)) << 1;

  assign row_sum_d   = row_sum_a ^ row_carry_a ^ row_sum_b;
  assign row_carry_d = ((row_sum_a & row_carry_a) | (row_sum_a & row_sum_b) | (row_carry_a & row_sum_b)) << 1;
  assign row_sum_e   = row_carry_b ^ row_sum_c ^ row_carry_c;
  assign row_carry_e = ((row_carry_b & row_sum_c) | (row_carry_b & row_carry_c) | (row_sum_c & row_carry_c)) << 1;

  assign row_sum_f   = row_sum_d ^ row_carry_d ^ row_sum_e;
  assign row_carry_f = ((row_sum_d & row_carry_d) | (row_sum_d & row_sum_e) | (row_carry_d & row_sum_e)) << 1;

  assign row_sum_g   = row_sum_f ^ row_carry_f ^ row_carry_e;
  assign row_carry_g = ((row_sum_f & row_carry_f) | (row_sum_f & row_carry_e) | (row_carry_f & row_carry_e)) << 1;

  // Carry tree into bit 24
  // Bits 24 to 31 of the first level are padded with generate 0 and
  // propagate 1, which pass the lower group through.
  (* keep *) logic [5:0][31:0] compare_generate;
  (* keep *) logic [5:0][31:0] compare_propagate;
  logic                        level_covers;
  logic                        sum_top;

  always_comb begin
    compare_generate  = '0;
    compare_propagate = '0;
    compare_generate[0]  = {8'h00, row_sum_g[23:0] & row_carry_g[23:0]};
    compare_propagate[0] = {8'hff, row_sum_g[23:0] ^ row_carry_g[23:0]};

    // The added one enters as the carry into bit 0
    compare_generate[0][0] = row_sum_g[0] | row_carry_g[0];

    // Group 0 takes the added one in its generate, so no stage reads its
    // propagate and it is left out
    for (int stage = 1; stage < 6; stage++) begin
      for (int group = 0; group < (32 >> stage); group++) begin
        compare_generate[stage][group] = compare_generate[stage-1][2*group+1] | (compare_propagate[stage-1][2*group+1] & compare_generate[stage-1][2*group]);
        if (group > 0) begin
          compare_propagate[stage][group] = compare_propagate[stage-1][2*group+1] & compare_propagate[stage-1][2*group];
        end
      end
    end
  end

  assign sum_top      = row_sum_g[24] ^ row_carry_g[24];
  assign level_covers = sum_top ^ compare_generate[5][0];
  assign blanked      = (magnitude_threshold != 8'd0) && (channel_seen == 6'd63) && !level_covers;

  // Level update
  // level + floor((mag - level) / 64) = floor((63 * level + mag) / 64). The
  // sum 64 * level + ~level + mag + 1 is 63 * level + mag modulo 2^22, and
  // takes a carry-save step and a Kogge-Stone adder.
  logic [21:0] level_term_up;
  logic [21:0] level_term_down;
  logic [21:0] level_term_magnitude;
  logic [21:6] level_sum;

  // The carry out of bit 21 is dropped, so the prefix spans bits 0 to 20
  (* keep *) logic [21:0]      level_row_sum;
  (* keep *) logic [21:0]      level_row_carry;
  (* keep *) logic [5:0][20:0] level_generate;
  (* keep *) logic [4:0][20:0] level_propagate;

  assign level_term_up        = {channel_level, 6'd0};
  assign level_term_down      = ~{6'd0, channel_level};
  assign level_term_magnitude = {6'd0, magnitude};
  assign level_row_sum        = level_term_up ^ level_term_down ^ level_term_magnitude;
  assign level_row_carry      = {((level_term_up[20:0] & level_term_down[20:0]) | (level_term_up[20:0] & level_term_magnitude[20:0]) | (level_term_down[20:0] & level_term_magnitude[20:0])), 1'b1};

  // The added one rides in the free bit 0 of the carry row, so no carry
  // enters bit 0 and it needs no propagate. A propagate of stage s is read by
  // stage s + 1 only from bit 2^s up, so only those are formed, and the last
  // stage forms none.
  always_comb begin
    level_generate           = '0;
    level_propagate          = '0;
    level_generate[0]        = level_row_sum[20:0] & level_row_carry[20:0];
    level_propagate[0][20:1] = level_row_sum[20:1] ^ level_row_carry[20:1];
    for (int stage = 1; stage < 6; stage++) begin
      for (int bit_index = 0; bit_index < 21; bit_index++) begin
        if (bit_index >= (1 << (stage - 1))) begin
          level_generate[stage][bit_index] = level_generate[stage-1][bit_index] | (level_propagate[stage-1][bit_index] & level_generate[stage-1][bit_index - (1 << (stage - 1))]);
        end else begin
          level_generate[stage][bit_index] = level_generate[stage-1][bit_index];
        end
        if (stage < 5 && bit_index >= (1 << stage)) begin
          level_propagate[stage][bit_index] = level_propagate[stage-1][bit_index] & level_propagate[stage-1][bit_index - (1 << (stage - 1))];
        end
      end
    end
  end

  // Only the bits that the division by 64 keeps
  assign level_sum = {level_row_sum[21] ^ level_row_carry[21], level_propagate[0][20:6]} ^ level_generate[5][20:5];

  // Noise level of each channel, clocked only for its own samples
  for (genvar c = 0; c < 4; c++) begin : g_noise
    logic        noise_clk;
    logic        noise_load;
    logic [15:0] held_level;
    logic [5:0]  held_seen;

    assign noise_load = track && (magnitude_chan == 2'(c));

    clock_gate u_noise_gate (
      .clk         (clk),
      .enable      (noise_load),
      .test_enable (scan_en),
      .gated_clk   (noise_clk)
    );

    always_ff @(posedge noise_clk or negedge rst_n) begin
      if (!rst_n) begin
        held_level <= 16'd0;
        held_seen  <= 6'd0;
      end else if (noise_load && !blanked) begin
        held_level <= level_sum;
        if (channel_seen != 6'd63)
          held_seen <= channel_seen + 6'd1;
      end
    end

    assign level[c] = held_level;
    assign seen[c]  = held_seen;
  end

  assign noise_level = level;

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n)
      ev_sample_blanked <= 1'b0;
    else if (control_active)
      ev_sample_blanked <= track && blanked;
  end

  // ==========================================================================
  // Output register
  // ==========================================================================
  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n)
      ld_valid <= 1'b0;
    else if (control_active && advance)
      ld_valid <= magnitude_valid;
  end

  // Pipeline registers load on advance while a beat is waiting or in flight.
  // Control registers hold while no beat arrives or moves and no event pulse
  // is left to clear, and fe_ready rises once after reset. Both gates also
  // open in reset, because a simulation that starts with rst_n low gives the
  // asynchronous clear no edge.
  assign pipe_active    = !rst_n || (advance && (head_valid || check_valid || magnitude_valid));
  assign control_active = pipe_active || accept || pin_valid || (advance && ld_valid)
                       || ev_sym_dropped || ev_sample_blanked || (!fe_ready && (skid_count == 2'd0));

  always_ff @(posedge pipe_clk or negedge rst_n) begin
    if (!rst_n) begin
      ld_index   <= 9'd0;
      ld_last    <= 1'b0;
      ld_good    <= 1'b0;
      ld_chan    <= 2'd0;
      ld_type    <= 2'd0;
      ld_size512 <= 1'b0;
      ld_resync  <= 1'b0;
    end else begin
      ld_index   <= magnitude_index;
      ld_last    <= magnitude_last;
      ld_good    <= magnitude_good;
      ld_chan    <= magnitude_chan;
      ld_type    <= magnitude_type;
      ld_size512 <= magnitude_size512;
      ld_resync  <= magnitude_resync;
    end
  end

  always_ff @(posedge pipe_clk) begin
    if (magnitude_sample && blanked)
      ld_data <= 32'd0;
    else
      ld_data <= {magnitude_i, magnitude_q};
  end

endmodule
