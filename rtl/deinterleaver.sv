// ============================================================================
// deinterleaver.sv : soft-value buffers, block queue and 2-D read order
// ============================================================================

module deinterleaver
  import plcrx_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // Commands and soft values from the demapper
  input  logic             soft_valid,
  output logic             soft_ready,
  input  logic [2:0]       soft_op,
  input  logic [1:0]       soft_chan,
  input  logic [3:0]       soft_value,
  input  logic             soft_kind,
  input  logic [7:0]       soft_symbols,
  input  logic [1:0]       soft_reps,
  input  logic [1:0]       soft_rs,
  input  logic [7:0]       soft_length,
  output logic [3:0]       buf_busy,
  output logic [3:0]       blk_overflow,

  // Head of the block queue
  output logic             blk_valid,
  input  logic             blk_ready,
  output logic [1:0]       blk_chan,
  output logic             blk_kind,
  output logic             blk_aborted,
  output logic [1:0]       blk_reps,
  output logic [1:0]       blk_rs,
  output logic [7:0]       blk_length,

  // Read path towards the combiner
  input  logic             rd_step,
  input  logic             rd_last,
  output logic             ds_valid,
  output logic [3:0]       ds_value,
  output logic             ds_first,
  output logic             ds_last,
  output logic             ds_bit,

  // Buffer banks, one per channel
  output logic [3:0]       mem_wr_en,
  output logic [3:0][7:0]  mem_wr_addr,
  output logic [3:0][31:0] mem_wr_data,
  output logic [3:0]       mem_rd_en,
  output logic [3:0][7:0]  mem_rd_addr,
  input  logic [3:0][31:0] mem_rd_data
);

  // ==========================================================================
  // Write side
  // ==========================================================================

  // Channel state
  logic [3:0]        ch_open;
  logic [3:0]        ch_ignore;
  logic [3:0]        ch_cols_known;
  logic [3:0]        ch_kind;
  logic [3:0][1:0]   ch_reps;
  logic [3:0][1:0]   ch_rs;
  logic [3:0][7:0]   ch_length;
  logic [3:0][7:0]   ch_rows;
  logic [3:0][11:0]  ch_cols;
  logic [3:0][11:0]  ch_count;
  logic [3:0][27:0]  ch_pack;

  // Command decode
  logic        soft_fire;
  logic        cur_open;
  logic        cur_ignore;
  logic        cur_cols_known;
  logic [11:0] cur_count;
  logic [27:0] cur_pack;
  logic        value_ok;
  logic        value_overflow;
  logic        value_store;
  logic        word_full;
  logic        open_ok;
  logic        end_ok;
  logic        close_ok;
  logic        close_partial;
  logic        abort_ok;

  assign soft_fire      = soft_valid & soft_ready;
  assign cur_open       = ch_open[soft_chan];
  assign cur_ignore     = ch_ignore[soft_chan];
  assign cur_cols_known = ch_cols_known[soft_chan];
  assign cur_count      = ch_count[soft_chan];
  assign cur_pack       = ch_pack[soft_chan];

  assign open_ok        = soft_fire & (soft_op == OP_OPEN);
  assign value_ok       = soft_fire & (soft_op == OP_VALUE) & cur_open;
  assign value_overflow = value_ok & cur_count[11];
  assign value_store    = value_ok & ~cur_count[11];
  assign word_full      = value_store & (cur_count[2:0] == 3'd7);
  assign end_ok         = soft_fire & (soft_op == OP_END) & cur_open & ~cur_cols_known;
  assign close_ok       = soft_fire & (soft_op == OP_CLOSE) & cur_open;
  assign close_partial  = close_ok & (cur_count[2:0] != 3'd0);
  assign abort_ok       = soft_fire & (soft_op == OP_ABORT) & ~cur_ignore;

  // Per-channel registers
  for (genvar c = 0; c < 4; c++) begin : g_channel
    logic channel_clk;
    logic channel_fire;

    assign channel_fire = soft_fire & (soft_chan == 2'(c));

    clock_gate u_channel_gate (
      .clk         (clk),
      .enable      (channel_fire),
      .test_enable (scan_en),
      .gated_clk   (channel_clk)
    );

    logic        open_q;
    logic        ignore_q;
    logic        cols_known_q;
    logic        kind_q;
    logic [1:0]  reps_q;
    logic [1:0]  rs_q;
    logic [7:0]  length_q;
    logic [7:0]  rows_q;
    logic [11:0] cols_q;
    logic [11:0] count_q;
    logic [27:0] pack_q;

    always_ff @(posedge channel_clk or negedge rst_n) begin
      if (!rst_n) begin
        open_q       <= 1'b0;
        ignore_q     <= 1'b0;
        cols_known_q <= 1'b0;
      end else begin
        if (open_ok) begin
          open_q       <= 1'b1;
          ignore_q     <= 1'b0;
          cols_known_q <= 1'b0;
        end else if (value_overflow) begin
          open_q   <= 1'b0;
          ignore_q <= 1'b1;
        end else if (close_ok || abort_ok) begin
          open_q <= 1'b0;
        end else if (end_ok) begin
          cols_known_q <= 1'b1;
        end
      end
    end

    always_ff @(posedge channel_clk) begin
      if (open_ok) begin
        kind_q   <= soft_kind;
        reps_q   <= soft_reps;
        rs_q     <= soft_rs;
        length_q <= soft_length;
        rows_q   <= soft_symbols;
        count_q  <= 12'd0;
      end else if (abort_ok) begin
        kind_q <= soft_kind;
        if (!cur_open) begin
          rs_q     <= soft_rs;
          length_q <= soft_length;
        end
      end

      if (value_store) begin
        count_q <= cur_count + 12'd1;
        for (int n = 0; n < 7; n++) begin
          if (cur_count[2:0] == 3'(n)) begin
            pack_q[4*n +: 4] <= soft_value;
          end
        end
      end

      // Symbol length C from the first symbol of the block
      if (end_ok) begin
        cols_q <= cur_count;
      end
    end

    assign ch_open[c]       = open_q;
    assign ch_ignore[c]     = ignore_q;
    assign ch_cols_known[c] = cols_known_q;
    assign ch_kind[c]       = kind_q;
    assign ch_reps[c]       = reps_q;
    assign ch_rs[c]         = rs_q;
    assign ch_length[c]     = length_q;
    assign ch_rows[c]       = rows_q;
    assign ch_cols[c]       = cols_q;
    assign ch_count[c]      = count_q;
    assign ch_pack[c]       = pack_q;
  end

  // Word writes, one bank at a time
  logic        write_clk;
  logic        write_any;
  logic [7:0]  write_addr;
  logic [31:0] write_data;

  assign write_any = word_full | close_partial;

  clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write_any),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_addr <= cur_count[10:3];
    write_data <= {(word_full ? soft_value : 4'd0), cur_pack};
  end

  // Bank write enables
  logic write_enable_load;
  logic write_enable_clk;

  assign write_enable_load = write_any | (mem_wr_en != 4'd0);

  clock_gate u_write_enable_gate (
    .clk         (clk),
    .enable      (write_enable_load),
    .test_enable (scan_en),
    .gated_clk   (write_enable_clk)
  );

  always_ff @(posedge write_enable_clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_wr_en <= 4'd0;
    end else if (write_enable_load) begin
      for (int b = 0; b < 4; b++) begin
        mem_wr_en[b] <= write_any & (soft_chan == 2'(b));
      end
    end
  end

  for (genvar b = 0; b < 4; b++) begin : g_write_port
    assign mem_wr_addr[b] = write_addr;
    assign mem_wr_data[b] = write_data;
  end

  // --------------------------------------------------------------------------
  // Block events
  // --------------------------------------------------------------------------
  // Check chain, buffer flags, overflow pulses and the queue head change
  // only around a command, a check, a block end or a hand-over.
  logic command_fire;
  logic check1_valid;
  logic check2_valid;
  logic check3_valid;
  logic context_init;
  logic read_end0;
  logic take;
  logic event_active;
  logic event_clk;

  assign command_fire = soft_fire & (soft_op != OP_VALUE);
  assign event_active = command_fire | value_overflow | check1_valid | check2_valid | check3_valid
                      | ~soft_ready | (blk_overflow != 4'd0) | read_end0 | take | blk_valid
                      | context_init;

  clock_gate u_event_gate (
    .clk         (clk),
    .enable      (event_active),
    .test_enable (scan_en),
    .gated_clk   (event_clk)
  );

  // --------------------------------------------------------------------------
  // Short-block check after CLOSE
  // --------------------------------------------------------------------------
  // The three check cycles hold soft_ready low, so no command enqueues
  // at the same time as the check.
  logic [1:0]  check1_chan;
  logic [1:0]  check2_chan;
  logic [12:0] check2_coded;
  logic [1:0]  check3_chan;
  logic [14:0] check3_needed;
  logic [8:0]  check_bytes;
  logic [14:0] check_needed;
  logic        check_short;

  always_comb begin
    case (ch_rs[check1_chan])
      RS_239:  check_bytes = 9'(ch_length[check1_chan]) + 9'd16;
      RS_247:  check_bytes = 9'(ch_length[check1_chan]) + 9'd8;
      default: check_bytes = 9'(ch_length[check1_chan]);
    endcase
  end

  // Coded bits 2 * (8B + 6), times 1, 4 or 6 repetitions
  always_comb begin
    case (ch_reps[check2_chan])
      REPS_4:  check_needed = {check2_coded, 2'b00};
      REPS_6:  check_needed = {check2_coded, 2'b00} + {1'b0, check2_coded, 1'b0};
      default: check_needed = {2'b00, check2_coded};
    endcase
  end

  assign check_short = (check3_needed > 15'(ch_count[check3_chan]))
                     | (ch_cols[check3_chan] == 12'd0)
                     | (ch_rows[check3_chan] == 8'd0)
                     | ~ch_cols_known[check3_chan];

  always_ff @(posedge event_clk or negedge rst_n) begin
    if (!rst_n) begin
      check1_valid <= 1'b0;
      check2_valid <= 1'b0;
      check3_valid <= 1'b0;
      soft_ready   <= 1'b0;
    end else if (close_ok | check1_valid | check2_valid | check3_valid | ~soft_ready) begin
      check1_valid <= close_ok;
      check2_valid <= check1_valid;
      check3_valid <= check2_valid;
      soft_ready   <= ~(close_ok | check1_valid | check2_valid);
    end
  end

  logic check2_clk;
  logic check3_clk;

  clock_gate u_check2_gate (
    .clk         (clk),
    .enable      (check1_valid),
    .test_enable (scan_en),
    .gated_clk   (check2_clk)
  );

  clock_gate u_check3_gate (
    .clk         (clk),
    .enable      (check2_valid),
    .test_enable (scan_en),
    .gated_clk   (check3_clk)
  );

  always_ff @(posedge event_clk) begin
    if (close_ok) begin
      check1_chan <= soft_chan;
    end
  end

  always_ff @(posedge check2_clk) begin
    if (check1_valid) begin
      check2_chan  <= check1_chan;
      check2_coded <= {check_bytes, 4'b1100};
    end
  end

  always_ff @(posedge check3_clk) begin
    if (check2_valid) begin
      check3_chan   <= check2_chan;
      check3_needed <= check_needed;
    end
  end

  // ==========================================================================
  // Block queue
  // ==========================================================================
  logic            enqueue;
  logic [1:0]      enqueue_chan;
  logic            enqueue_aborted;
  logic [3:0]      queue_valid;
  logic [3:0][1:0] queue_chan;
  logic [3:0]      queue_aborted;
  logic [3:0]      next_valid;
  logic [3:0][1:0] next_chan;
  logic [3:0]      next_aborted;
  logic [1:0]      select;
  logic            handshake;
  logic            queue_load;
  logic            queue_clk;
  logic            placed;

  always_comb begin
    if (check3_valid) begin
      enqueue         = 1'b1;
      enqueue_chan    = check3_chan;
      enqueue_aborted = check_short;
    end else begin
      enqueue         = value_overflow | abort_ok;
      enqueue_chan    = soft_chan;
      enqueue_aborted = 1'b1;
    end
  end

  // Header blocks first, otherwise completion order
  always_comb begin
    select = 2'd0;
    for (int i = 3; i >= 0; i--) begin
      if (queue_valid[i] && ch_kind[queue_chan[i]] == KIND_HEADER) begin
        select = 2'(i);
      end
    end
  end

  // The head is chosen only while the decoder waits, so a header that
  // completes during a decode still goes ahead of an earlier payload.
  assign take      = ~blk_valid & queue_valid[0] & blk_ready;
  assign handshake = blk_valid & blk_ready;

  always_comb begin
    next_valid   = queue_valid;
    next_chan    = queue_chan;
    next_aborted = queue_aborted;
    placed       = 1'b0;

    if (take) begin
      for (int i = 0; i < 4; i++) begin
        if (i >= int'(select)) begin
          if (i < 3) begin
            next_valid[i]   = queue_valid[i+1];
            next_chan[i]    = queue_chan[i+1];
            next_aborted[i] = queue_aborted[i+1];
          end else begin
            next_valid[i] = 1'b0;
          end
        end
      end
    end

    if (enqueue) begin
      for (int i = 0; i < 4; i++) begin
        if (!next_valid[i] && !placed) begin
          next_valid[i]   = 1'b1;
          next_chan[i]    = enqueue_chan;
          next_aborted[i] = enqueue_aborted;
          placed          = 1'b1;
        end
      end
    end
  end

  assign queue_load = take | enqueue;

  clock_gate u_queue_gate (
    .clk         (clk),
    .enable      (queue_load),
    .test_enable (scan_en),
    .gated_clk   (queue_clk)
  );

  always_ff @(posedge queue_clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_valid   <= 4'd0;
      queue_chan    <= '0;
      queue_aborted <= 4'd0;
    end else if (queue_load) begin
      queue_valid   <= next_valid;
      queue_chan    <= next_chan;
      queue_aborted <= next_aborted;
    end
  end

  // Queue head register
  logic [1:0] head_chan;
  logic       head_clk;

  assign head_chan = queue_chan[select];

  clock_gate u_head_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge event_clk or negedge rst_n) begin
    if (!rst_n) begin
      blk_valid <= 1'b0;
    end else if (take) begin
      blk_valid <= 1'b1;
    end else if (handshake) begin
      blk_valid <= 1'b0;
    end
  end

  always_ff @(posedge head_clk) begin
    blk_chan    <= head_chan;
    blk_kind    <= ch_kind[head_chan];
    blk_aborted <= queue_aborted[select];
    blk_reps    <= ch_reps[head_chan];
    blk_rs      <= ch_rs[head_chan];
    blk_length  <= ch_length[head_chan];
  end

  // ==========================================================================
  // Read side
  // ==========================================================================

  // Block being read
  logic        context_clk;
  logic        context_load;
  logic [1:0]  read_chan;
  logic [2:0]  read_reps_m1;
  logic [3:0]  read_per_step;
  logic [7:0]  read_rows_m1;
  logic [11:0] read_cols_m1;
  logic [11:0] read_cols_p1;

  assign context_load = handshake & ~blk_aborted;

  clock_gate u_context_gate (
    .clk         (clk),
    .enable      (context_load),
    .test_enable (scan_en),
    .gated_clk   (context_clk)
  );

  always_ff @(posedge context_clk) begin
    read_chan    <= blk_chan;
    read_rows_m1 <= ch_rows[blk_chan] - 8'd1;
    read_cols_m1 <= ch_cols[blk_chan] - 12'd1;
    read_cols_p1 <= ch_cols[blk_chan] + 12'd1;
    case (blk_reps)
      REPS_4: begin
        read_reps_m1  <= 3'd3;
        read_per_step <= 4'd8;
      end
      REPS_6: begin
        read_reps_m1  <= 3'd5;
        read_per_step <= 4'd12;
      end
      default: begin
        read_reps_m1  <= 3'd0;
        read_per_step <= 4'd2;
      end
    endcase
  end

  always_ff @(posedge event_clk or negedge rst_n) begin
    if (!rst_n) begin
      context_init <= 1'b0;
    end else if (context_load | context_init) begin
      context_init <= context_load;
    end
  end

  // Reads of one trellis step
  logic [3:0] issue_left;
  logic       issue_last_step;
  logic       issuing;
  logic       issue_end;
  logic       read_valid0;
  logic       issue_active;
  logic       issue_clk;

  assign issuing      = issue_left != 4'd0;
  assign issue_end    = issuing & issue_last_step & (issue_left == 4'd1);
  assign issue_active = rd_step | issuing | read_valid0;

  clock_gate u_issue_gate (
    .clk         (clk),
    .enable      (issue_active),
    .test_enable (scan_en),
    .gated_clk   (issue_clk)
  );

  always_ff @(posedge issue_clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_left      <= 4'd0;
      issue_last_step <= 1'b0;
    end else if (rd_step) begin
      issue_left      <= read_per_step;
      issue_last_step <= rd_last;
    end else if (issuing) begin
      issue_left <= issue_left - 4'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Address generator
  // --------------------------------------------------------------------------
  // Stream index n walks row = n mod R and position ((n div R) + row) mod C.
  // The address row*C + position is kept as a running sum, so no multiplier.
  logic        generator_clk;
  logic [7:0]  gen_row;
  logic [10:0] gen_pos;
  logic [10:0] gen_qpos;
  logic [10:0] gen_addr;
  logic        gen_row_last;
  logic        gen_pos_last;
  logic        gen_qpos_last;
  logic [2:0]  gen_rep;
  logic        gen_bit;

  logic [7:0]  row_next;
  logic [10:0] pos_next;
  logic [10:0] qpos_next;
  logic [10:0] addr_next;
  logic [10:0] qpos_step;

  assign row_next  = gen_row_last ? 8'd0 : gen_row + 8'd1;
  assign qpos_step = gen_qpos_last ? 11'd0 : gen_qpos + 11'd1;

  always_comb begin
    if (gen_row_last) begin
      qpos_next = qpos_step;
      pos_next  = qpos_step;
      addr_next = qpos_step;
    end else begin
      qpos_next = gen_qpos;
      pos_next  = gen_pos_last ? 11'd0 : gen_pos + 11'd1;
      addr_next = gen_pos_last ? gen_addr + 11'd1 : gen_addr + read_cols_p1[10:0];
    end
  end

  clock_gate u_generator_gate (
    .clk         (clk),
    .enable      (context_init | issuing),
    .test_enable (scan_en),
    .gated_clk   (generator_clk)
  );

  always_ff @(posedge generator_clk) begin
    if (context_init) begin
      gen_row       <= 8'd0;
      gen_pos       <= 11'd0;
      gen_qpos      <= 11'd0;
      gen_addr      <= 11'd0;
      gen_row_last  <= read_rows_m1 == 8'd0;
      gen_pos_last  <= read_cols_m1 == 12'd0;
      gen_qpos_last <= read_cols_m1 == 12'd0;
      gen_rep       <= 3'd0;
      gen_bit       <= 1'b0;
    end else begin
      gen_row       <= row_next;
      gen_pos       <= pos_next;
      gen_qpos      <= qpos_next;
      gen_addr      <= addr_next;
      gen_row_last  <= row_next == read_rows_m1;
      gen_pos_last  <= 12'(pos_next) == read_cols_m1;
      gen_qpos_last <= 12'(qpos_next) == read_cols_m1;
      if (gen_rep == read_reps_m1) begin
        gen_rep <= 3'd0;
        gen_bit <= ~gen_bit;
      end else begin
        gen_rep <= gen_rep + 3'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Edge 0: read address beside each bank
  // --------------------------------------------------------------------------
  logic            read_first0;
  logic            read_last0;
  logic            read_bit0;
  logic [3:0][2:0] read_nibble0;
  logic [3:0]      read_bank0;

  assign read_bank0 = mem_rd_en;

  always_ff @(posedge issue_clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_rd_en   <= 4'd0;
      read_valid0 <= 1'b0;
      read_end0   <= 1'b0;
    end else if (issuing | read_valid0) begin
      for (int b = 0; b < 4; b++) begin
        mem_rd_en[b] <= issuing & (read_chan == 2'(b));
      end
      read_valid0 <= issuing;
      read_end0   <= issue_end;
    end
  end

  // Only the bank being read loads its copy, which also keeps the four
  // copies apart in synthesis
  for (genvar b = 0; b < 4; b++) begin : g_read_address
    logic [7:0] word_q;
    logic [2:0] nibble_q;

    always_ff @(posedge generator_clk) begin
      if (issuing && read_chan == 2'(b)) begin
        word_q   <= gen_addr[10:3];
        nibble_q <= gen_addr[2:0];
      end
    end

    assign mem_rd_addr[b]  = word_q;
    assign read_nibble0[b] = nibble_q;
  end

  always_ff @(posedge generator_clk) begin
    read_first0 <= gen_rep == 3'd0;
    read_last0  <= gen_rep == read_reps_m1;
    read_bit0   <= gen_bit;
  end

  // --------------------------------------------------------------------------
  // Edge 1: the macro takes the address
  // --------------------------------------------------------------------------
  logic            read_valid1;
  logic            read_first1;
  logic            read_last1;
  logic            read_bit1;
  logic [3:0]      read_bank1;
  logic [3:0][2:0] read_nibble1;
  logic            read_active1;
  logic            read_clk1;

  assign read_active1 = read_valid0 | read_valid1;

  clock_gate u_read1_gate (
    .clk         (clk),
    .enable      (read_active1),
    .test_enable (scan_en),
    .gated_clk   (read_clk1)
  );

  always_ff @(posedge read_clk1 or negedge rst_n) begin
    if (!rst_n) begin
      read_valid1 <= 1'b0;
      read_bank1  <= 4'd0;
    end else if (read_active1) begin
      read_valid1 <= read_valid0;
      read_bank1  <= read_bank0;
    end
  end

  always_ff @(posedge read_clk1) begin
    if (read_valid0) begin
      read_first1 <= read_first0;
      read_last1  <= read_last0;
      read_bit1   <= read_bit0;
    end
  end

  for (genvar b = 0; b < 4; b++) begin : g_read_nibble
    logic [2:0] nibble_q;

    always_ff @(posedge read_clk1) begin
      if (read_bank0[b]) begin
        nibble_q <= read_nibble0[b];
      end
    end

    assign read_nibble1[b] = nibble_q;
  end

  // Free the buffer once its last value has been addressed
  always_ff @(posedge event_clk or negedge rst_n) begin
    if (!rst_n) begin
      buf_busy <= 4'd0;
    end else begin
      for (int c = 0; c < 4; c++) begin
        if ((open_ok || (abort_ok && !cur_open)) && soft_chan == 2'(c)) begin
          buf_busy[c] <= 1'b1;
        end else if (read_end0 && read_chan == 2'(c)) begin
          buf_busy[c] <= 1'b0;
        end else if (handshake && blk_aborted && blk_chan == 2'(c)) begin
          buf_busy[c] <= 1'b0;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Edge 2: selected value beside each bank
  // --------------------------------------------------------------------------
  // Read data settles after the falling edge, so only a 4-bit select
  // stands in front of these registers.
  logic [3:0][3:0] bank_value;
  logic            read_valid2;
  logic            read_first2;
  logic            read_last2;
  logic            read_bit2;
  logic            read_active2;
  logic            read_clk2;

  assign read_active2 = read_valid1 | read_valid2;

  clock_gate u_read2_gate (
    .clk         (clk),
    .enable      (read_active2),
    .test_enable (scan_en),
    .gated_clk   (read_clk2)
  );

  for (genvar b = 0; b < 4; b++) begin : g_bank_select
    logic [3:0] value_q;

    always_ff @(posedge read_clk2) begin
      if (read_bank1[b]) begin
        value_q <= mem_rd_data[b][4*read_nibble1[b] +: 4];
      end
    end

    assign bank_value[b] = value_q;
  end

  always_ff @(posedge read_clk2 or negedge rst_n) begin
    if (!rst_n) begin
      read_valid2 <= 1'b0;
    end else if (read_active2) begin
      read_valid2 <= read_valid1;
    end
  end

  always_ff @(posedge read_clk2) begin
    if (read_valid1) begin
      read_first2 <= read_first1;
      read_last2  <= read_last1;
      read_bit2   <= read_bit1;
    end
  end

  // --------------------------------------------------------------------------
  // Edge 3: bank mux
  // --------------------------------------------------------------------------
  logic read_active3;
  logic read_clk3;

  assign read_active3 = read_valid2 | ds_valid;

  clock_gate u_read3_gate (
    .clk         (clk),
    .enable      (read_active3),
    .test_enable (scan_en),
    .gated_clk   (read_clk3)
  );

  always_ff @(posedge read_clk3 or negedge rst_n) begin
    if (!rst_n) begin
      ds_valid <= 1'b0;
    end else if (read_active3) begin
      ds_valid <= read_valid2;
    end
  end

  always_ff @(posedge read_clk3) begin
    if (read_valid2) begin
      ds_value <= bank_value[read_chan];
      ds_first <= read_first2;
      ds_last  <= read_last2;
      ds_bit   <= read_bit2;
    end
  end

  // --------------------------------------------------------------------------
  // Write side events
  // --------------------------------------------------------------------------
  always_ff @(posedge event_clk or negedge rst_n) begin
    if (!rst_n) begin
      blk_overflow <= 4'd0;
    end else if (value_overflow | (blk_overflow != 4'd0)) begin
      for (int c = 0; c < 4; c++) begin
        blk_overflow[c] <= value_overflow & (soft_chan == 2'(c));
      end
    end
  end

endmodule
