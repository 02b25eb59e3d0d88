// ============================================================================
// demapper.sv : frame sequencer and soft-value demapper
// ============================================================================

module demapper
  import plcrx_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic [3:0]        cfg_freq_diff,
  input  logic [3:0][4:0]   cfg_soft_shift,
  input  logic [3:0][1:0]   cfg_hdr_mod,
  input  logic [3:0]        cfg_hdr_diff,
  input  logic [3:0][1:0]   cfg_hdr_reps,
  input  logic [3:0][1:0]   cfg_hdr_tonemap,
  input  logic [3:0][7:0]   cfg_hdr_symbols,
  input  logic [3:0][127:0] cfg_tonemap,

  input  logic              sym_valid,
  output logic              sym_ready,
  output logic              sym_drop,
  input  logic [1:0]        sym_chan,
  input  logic [1:0]        sym_type,
  input  logic              sym_resync,
  output logic [2:0]        seq_action,

  input  logic              ce_valid,
  output logic              ce_ready,
  input  logic [31:0]       ce_y,
  input  logic [11:0]       ce_h_i,
  input  logic [11:0]       ce_h_q,
  input  logic [4:0]        ce_weight,
  input  logic [2:0]        ce_phase,
  input  logic [6:0]        ce_index,
  input  logic              ce_last,
  input  logic [1:0]        ce_chan,

  output logic              ph_valid,
  output logic [1:0]        ph_chan,
  output logic [6:0]        ph_index,
  output logic [2:0]        ph_phase,
  output logic [4:0]        ph_weight,

  input  logic [3:0]        hp_result_valid,
  input  logic [3:0]        hp_result_ok,
  input  logic [3:0]        hp_oversize,
  input  logic [3:0][1:0]   hp_pay_mod,
  input  logic [3:0]        hp_pay_diff,
  input  logic [3:0][1:0]   hp_pay_reps,
  input  logic [3:0][1:0]   hp_pay_rs,
  input  logic [3:0][1:0]   hp_pay_tonemap,
  input  logic [3:0][7:0]   hp_pay_symbols,
  input  logic [3:0][7:0]   hp_pay_length,
  output logic [3:0]        hp_take,

  output logic              soft_valid,
  input  logic              soft_ready,
  output logic [2:0]        soft_op,
  output logic [1:0]        soft_chan,
  output logic [3:0]        soft_value,
  output logic              soft_kind,
  output logic [7:0]        soft_symbols,
  output logic [1:0]        soft_reps,
  output logic [1:0]        soft_rs,
  output logic [7:0]        soft_length,
  input  logic [3:0]        buf_busy,
  input  logic [3:0]        blk_overflow,

  output logic              ev_sym_discarded
);

  // ==========================================================================
  // Codes
  // ==========================================================================
  localparam logic [2:0] CH_DISCARD     = 3'd0;
  localparam logic [2:0] CH_PREAMBLE    = 3'd1;
  localparam logic [2:0] CH_HEADER      = 3'd2;
  localparam logic [2:0] CH_WAIT_HEADER = 3'd3;
  localparam logic [2:0] CH_PAYLOAD     = 3'd4;
  localparam logic [2:0] CH_IDLE        = 3'd5;

  localparam logic [2:0] SEQ_WAIT      = 3'd0;
  localparam logic [2:0] SEQ_DECIDE    = 3'd1;
  localparam logic [2:0] SEQ_COMMAND   = 3'd2;
  localparam logic [2:0] SEQ_HANDSHAKE = 3'd3;
  localparam logic [2:0] SEQ_READOUT   = 3'd4;
  localparam logic [2:0] SEQ_CLOSE     = 3'd5;

  localparam int          QUEUE_DEPTH  = 8;
  localparam logic [11:0] BLOCK_LIMIT  = 12'(BLOCK_SOFT_VALUES);

  // ==========================================================================
  // Sequencer registers
  // ==========================================================================
  logic [2:0]      seq_state;
  logic [1:0]      cur_chan;
  logic [1:0]      cur_type;
  logic            cur_resync;
  logic            cur_drop;

  logic [3:0][2:0]  chan_state;
  logic [3:0][7:0]  chan_remaining;
  logic [3:0][11:0] chan_count;
  logic [3:0][1:0]  chan_pending;
  logic [3:0][1:0]  chan_mod;
  logic [3:0]       chan_diff;
  logic [3:0][1:0]  chan_reps;
  logic [3:0][1:0]  chan_tonemap;

  logic            cmd_valid;
  logic [2:0]      cmd_op;
  logic            cmd_kind;
  logic [7:0]      cmd_symbols;
  logic [1:0]      cmd_reps;
  logic [1:0]      cmd_rs;
  logic [7:0]      cmd_length;

  // Settings of the symbol being read out
  logic            sym_data;
  logic [1:0]      sym_mod;
  logic            sym_diff;
  logic            sym_freq;
  logic [1:0]      sym_tonemap;
  logic [4:0]      sym_soft_shift;

  // Output queue head, defined with the queue
  logic            queue_empty;
  logic            head_end;
  logic [3:0]      head_value;

  logic soft_take;
  logic end_pop;
  logic value_pop;

  assign soft_take = soft_valid && soft_ready;
  assign end_pop   = soft_take && !cmd_valid && head_end;
  assign value_pop = soft_take && !cmd_valid && !head_end;

  // ==========================================================================
  // Decision for the presented symbol
  // ==========================================================================
  localparam logic [1:0] CMD_NONE    = 2'd0;
  localparam logic [1:0] CMD_ABORT   = 2'd1;
  localparam logic [1:0] CMD_OPEN    = 2'd2;

  logic [2:0] cur_state;
  logic       cur_open;
  logic [2:0] entry_state;
  logic       header_invalid;
  logic       result_here;

  logic       decide_go;
  logic [1:0] decide_cmd;
  logic       decide_kind;
  logic       decide_drop;
  logic [2:0] decide_action;
  logic [2:0] decide_state;
  logic       decide_take;

  assign cur_state      = chan_state[cur_chan];
  assign cur_open       = (cur_state == CH_HEADER) || (cur_state == CH_PAYLOAD);
  assign entry_state    = cur_resync ? CH_DISCARD : cur_state;
  assign header_invalid = (cfg_hdr_symbols[cur_chan] == 8'd0)
                       || (cfg_hdr_mod[cur_chan] == 2'd3)
                       || (cfg_hdr_reps[cur_chan] == 2'd3);
  assign result_here    = hp_result_valid[cur_chan] && !hp_take[cur_chan]
                       && (chan_pending[cur_chan] == 2'd1);

  always_comb begin
    decide_go     = 1'b1;
    decide_cmd    = cur_open ? CMD_ABORT : CMD_NONE;
    decide_kind   = (cur_state == CH_PAYLOAD);
    decide_drop   = 1'b1;
    decide_action = ACT_DROP;
    decide_state  = CH_DISCARD;
    decide_take   = 1'b0;

    case (cur_type)
      TYPE_PREAMBLE: begin
        decide_drop   = 1'b0;
        decide_action = (entry_state == CH_PREAMBLE) ? ACT_PREAMBLE_NEXT : ACT_PREAMBLE_FIRST;
        decide_state  = CH_PREAMBLE;
      end

      TYPE_HEADER: begin
        if (entry_state == CH_PREAMBLE && !header_invalid) begin
          decide_go     = !buf_busy[cur_chan];
          decide_cmd    = CMD_OPEN;
          decide_kind   = KIND_HEADER;
          decide_drop   = 1'b0;
          decide_action = ACT_HEADER;
          decide_state  = CH_HEADER;
        end else if (entry_state == CH_HEADER) begin
          decide_cmd    = CMD_NONE;
          decide_drop   = 1'b0;
          decide_action = ACT_HEADER;
          decide_state  = CH_HEADER;
        end
      end

      TYPE_PAYLOAD: begin
        if (entry_state == CH_WAIT_HEADER) begin
          decide_go   = result_here && !buf_busy[cur_chan];
          decide_take = 1'b1;
          decide_kind = KIND_PAYLOAD;
          if (!hp_result_ok[cur_chan]) begin
            decide_cmd = CMD_NONE;
          end else if (hp_oversize[cur_chan]) begin
            decide_cmd = CMD_ABORT;
          end else begin
            decide_cmd    = CMD_OPEN;
            decide_drop   = 1'b0;
            decide_action = ACT_PAYLOAD;
            decide_state  = CH_PAYLOAD;
          end
        end else if (entry_state == CH_PAYLOAD) begin
          decide_cmd    = CMD_NONE;
          decide_drop   = 1'b0;
          decide_action = ACT_PAYLOAD;
          decide_state  = CH_PAYLOAD;
        end
      end

      default: ;
    endcase
  end

  logic decide_apply;

  assign decide_apply = (seq_state == SEQ_DECIDE) && decide_go;

  // ==========================================================================
  // Block end
  // ==========================================================================
  // A header block closed with fewer values than its code needs is delivered
  // as aborted and gets no header result, so its channel goes to DISCARD
  // instead of waiting for one.
  logic [9:0] header_needed;
  logic       close_block;
  logic       close_short;
  logic       cur_header;

  always_comb begin
    case (chan_reps[cur_chan])
      REPS_4:  header_needed = 10'd432;
      REPS_6:  header_needed = 10'd648;
      default: header_needed = 10'd108;
    endcase
  end

  assign cur_header  = (cur_state == CH_HEADER);
  assign close_block = end_pop && cur_open && (chan_remaining[cur_chan] == 8'd1)
                    && !blk_overflow[cur_chan];
  assign close_short = cur_header && (chan_count[cur_chan] < 12'(header_needed));

  // ==========================================================================
  // Header results
  // ==========================================================================
  // A result is used only by the payload that follows the latest closed
  // header. Results of older headers, which can arrive late while the byte
  // stream is held, are taken and dropped.
  logic [3:0] result_ignore;
  logic [3:0] result_consume;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      result_ignore[c]  = hp_result_valid[c] && !hp_take[c]
                       && !(chan_state[c] == CH_WAIT_HEADER && chan_pending[c] == 2'd1);
      result_consume[c] = decide_apply && decide_take && (cur_chan == 2'(c));
    end
  end

  // Sequencer registers and header result takes
  // They hold while the sequencer waits for a symbol or reads one out, no
  // symbol ends and no take is due or left to clear. Their gate also opens
  // in reset, because a simulation that starts with rst_n low gives the
  // asynchronous clear no edge.
  logic sequencer_clk;
  logic sequencer_active;

  assign sequencer_active = !rst_n || sym_valid || end_pop || ev_sym_discarded
                         || ((seq_state != SEQ_WAIT) && (seq_state != SEQ_READOUT))
                         || (result_ignore != 4'b0000) || (hp_take != 4'b0000);

  clock_gate u_sequencer_gate (
    .clk         (clk),
    .enable      (sequencer_active),
    .test_enable (scan_en),
    .gated_clk   (sequencer_clk)
  );

  always_ff @(posedge sequencer_clk or negedge rst_n) begin
    if (!rst_n)
      hp_take <= 4'b0000;
    else if (sequencer_active)
      hp_take <= result_ignore | result_consume;
  end

  // ==========================================================================
  // Channel bank
  // ==========================================================================
  logic bank_clk;
  logic bank_update;
  logic own_overflow;

  // The own count sees the value past the block limit in the cycle it leaves,
  // so a late blk_overflow pulse cannot let a CLOSE through.
  assign own_overflow = value_pop && cur_open && (chan_count[cur_chan] == BLOCK_LIMIT);
  assign bank_update  = decide_apply || end_pop || value_pop
                     || (blk_overflow != 4'b0000) || (hp_take != 4'b0000);

  clock_gate u_bank_gate (
    .clk         (clk),
    .enable      (bank_update),
    .test_enable (scan_en),
    .gated_clk   (bank_clk)
  );

  always_ff @(posedge bank_clk or negedge rst_n) begin
    if (!rst_n) begin
      chan_state     <= '0;
      chan_remaining <= '0;
      chan_count     <= '0;
      chan_pending   <= '0;
      chan_mod       <= '0;
      chan_diff      <= '0;
      chan_reps      <= '0;
      chan_tonemap   <= '0;
    end else begin
      for (int c = 0; c < 4; c++) begin
        if (cur_chan == 2'(c)) begin

          // Symbol decision
          if (decide_apply) begin
            chan_state[c] <= decide_state;
            if (decide_cmd == CMD_OPEN) begin
              chan_count[c] <= 12'd0;
              if (decide_kind == KIND_HEADER) begin
                chan_remaining[c] <= cfg_hdr_symbols[c];
                chan_mod[c]       <= cfg_hdr_mod[c];
                chan_diff[c]      <= cfg_hdr_diff[c];
                chan_reps[c]      <= cfg_hdr_reps[c];
                chan_tonemap[c]   <= cfg_hdr_tonemap[c];
              end else begin
                chan_remaining[c] <= hp_pay_symbols[c];
                chan_mod[c]       <= hp_pay_mod[c];
                chan_diff[c]      <= hp_pay_diff[c];
                chan_reps[c]      <= hp_pay_reps[c];
                chan_tonemap[c]   <= hp_pay_tonemap[c];
              end
            end
          end

          // Soft values of the open block
          if (value_pop && chan_count[c] <= BLOCK_LIMIT)
            chan_count[c] <= chan_count[c] + 12'd1;
          if (own_overflow)
            chan_state[c] <= CH_DISCARD;

          // Symbol end
          if (end_pop && cur_open) begin
            chan_remaining[c] <= chan_remaining[c] - 8'd1;
            if (close_block) begin
              if (!cur_header)
                chan_state[c] <= CH_IDLE;
              else if (close_short)
                chan_state[c] <= CH_DISCARD;
              else
                chan_state[c] <= CH_WAIT_HEADER;
            end
          end
        end

        if (blk_overflow[c])
          chan_state[c] <= CH_DISCARD;

        // Outstanding header results
        chan_pending[c] <= chan_pending[c]
                         + 2'(close_block && cur_header && !close_short && cur_chan == 2'(c))
                         - 2'(hp_take[c] && chan_pending[c] != 2'd0);
      end
    end
  end

  // ==========================================================================
  // Sequencer
  // ==========================================================================
  logic sym_start;

  always_ff @(posedge sequencer_clk or negedge rst_n) begin
    if (!rst_n) begin
      seq_state        <= SEQ_WAIT;
      cur_chan         <= 2'd0;
      cur_type         <= 2'd0;
      cur_resync       <= 1'b0;
      cmd_valid        <= 1'b0;
      cmd_op           <= OP_VALUE;
      ev_sym_discarded <= 1'b0;
    end else if (sequencer_active) begin
      ev_sym_discarded <= 1'b0;

      case (seq_state)
        SEQ_WAIT: begin
          if (sym_valid) begin
            cur_chan   <= sym_chan;
            cur_type   <= sym_type;
            cur_resync <= sym_resync;
            seq_state  <= SEQ_DECIDE;
          end
        end

        SEQ_DECIDE: begin
          if (decide_go) begin
            if (decide_cmd == CMD_NONE) begin
              seq_state <= SEQ_HANDSHAKE;
            end else begin
              cmd_valid <= 1'b1;
              cmd_op    <= (decide_cmd == CMD_OPEN) ? OP_OPEN : OP_ABORT;
              seq_state <= SEQ_COMMAND;
            end
          end
        end

        SEQ_COMMAND: begin
          if (soft_ready) begin
            cmd_valid <= 1'b0;
            seq_state <= SEQ_HANDSHAKE;
          end
        end

        SEQ_HANDSHAKE: begin
          if (cur_drop) begin
            ev_sym_discarded <= 1'b1;
            seq_state        <= SEQ_WAIT;
          end else begin
            seq_state <= SEQ_READOUT;
          end
        end

        SEQ_READOUT: begin
          if (end_pop) begin
            if (close_block) begin
              cmd_valid <= 1'b1;
              cmd_op    <= OP_CLOSE;
              seq_state <= SEQ_CLOSE;
            end else begin
              seq_state <= SEQ_WAIT;
            end
          end
        end

        SEQ_CLOSE: begin
          if (soft_ready) begin
            cmd_valid <= 1'b0;
            seq_state <= SEQ_WAIT;
          end
        end

        default: seq_state <= SEQ_WAIT;
      endcase
    end
  end

  assign sym_ready = (seq_state == SEQ_HANDSHAKE);
  assign sym_drop  = cur_drop;
  assign sym_start = (seq_state == SEQ_HANDSHAKE) && !cur_drop;

  // Decision and block command of the presented symbol
  logic decide_clk;

  clock_gate u_decide_gate (
    .clk         (clk),
    .enable      (decide_apply),
    .test_enable (scan_en),
    .gated_clk   (decide_clk)
  );

  always_ff @(posedge decide_clk or negedge rst_n) begin
    if (!rst_n) begin
      cur_drop    <= 1'b0;
      seq_action  <= ACT_DROP;
      cmd_kind    <= KIND_HEADER;
      cmd_symbols <= 8'd0;
      cmd_reps    <= 2'd0;
      cmd_rs      <= 2'd0;
      cmd_length  <= 8'd0;
    end else begin
      cur_drop   <= decide_drop;
      seq_action <= decide_action;
      cmd_kind   <= decide_kind;
      if (decide_kind == KIND_HEADER) begin
        cmd_symbols <= cfg_hdr_symbols[cur_chan];
        cmd_reps    <= cfg_hdr_reps[cur_chan];
        cmd_rs      <= RS_NONE;
        cmd_length  <= 8'(HEADER_BYTES);
      end else begin
        cmd_symbols <= hp_pay_symbols[cur_chan];
        cmd_reps    <= hp_pay_reps[cur_chan];
        cmd_rs      <= hp_pay_rs[cur_chan];
        cmd_length  <= hp_pay_length[cur_chan];
      end
    end
  end

  // Settings of the symbol being read out
  logic setting_clk;

  clock_gate u_setting_gate (
    .clk         (clk),
    .enable      (sym_start),
    .test_enable (scan_en),
    .gated_clk   (setting_clk)
  );

  always_ff @(posedge setting_clk or negedge rst_n) begin
    if (!rst_n) begin
      sym_data       <= 1'b0;
      sym_mod        <= 2'd0;
      sym_diff       <= 1'b0;
      sym_freq       <= 1'b0;
      sym_tonemap    <= 2'd0;
      sym_soft_shift <= 5'd0;
    end else begin
      sym_data       <= (seq_action == ACT_HEADER) || (seq_action == ACT_PAYLOAD);
      sym_mod        <= chan_mod[cur_chan];
      sym_diff       <= chan_diff[cur_chan];
      sym_freq       <= cfg_freq_diff[cur_chan];
      sym_tonemap    <= chan_tonemap[cur_chan];
      sym_soft_shift <= cfg_soft_shift[cur_chan];
    end
  end

  // ==========================================================================
  // Carrier pipeline control
  // ==========================================================================
  // Every carrier stage moves together on advance. The metric stage holds a
  // carrier while it hands out its soft values one per cycle.
  logic       advance;
  logic       pipe_clk;
  logic       pipe_active;

  logic       in_valid;
  logic       ref_valid;
  logic       prod_valid;
  logic       part_valid;
  logic       split_valid;
  logic       z_valid;
  logic       pair_valid;
  logic       turn_valid;
  logic       rot_valid;
  logic       proj_valid;
  logic       uv_valid;
  logic       norm_valid;
  logic       fold_valid;
  logic       diff_valid;
  logic       metric_valid;

  logic [1:0] metric_count;
  logic       metric_last;
  logic [1:0] slot;
  logic [2:0] slot_total;
  logic       slot_is_last;
  logic [3:0] credit_count;
  logic       credit_ok;
  logic       emit;
  logic       metric_done;
  logic       soft_clk;
  logic       soft_active;

  assign slot_total   = 3'(metric_count) + 3'(metric_last);
  assign slot_is_last = (3'(slot) + 3'd1 == slot_total);
  assign credit_ok    = (credit_count < 4'(QUEUE_DEPTH));
  assign emit         = metric_valid && (slot_total != 3'd0) && credit_ok;
  assign metric_done  = metric_valid && ((slot_total == 3'd0) || (emit && slot_is_last));
  assign advance      = !metric_valid || metric_done;
  assign ce_ready     = advance;

  assign pipe_active  = advance && (ce_valid || in_valid || ref_valid || prod_valid || part_valid
                                 || split_valid || z_valid || pair_valid || turn_valid || rot_valid
                                 || proj_valid || uv_valid || norm_valid || fold_valid || diff_valid);

  clock_gate u_pipe_gate (
    .clk         (clk),
    .enable      (pipe_active),
    .test_enable (scan_en),
    .gated_clk   (pipe_clk)
  );

  // The valid bits load only through their gate, which opens on advance
  // while a carrier is in flight, the lone metric stage included
  logic valid_clk;
  logic valid_active;

  assign valid_active = pipe_active || (advance && metric_valid);

  clock_gate u_valid_gate (
    .clk         (clk),
    .enable      (valid_active),
    .test_enable (scan_en),
    .gated_clk   (valid_clk)
  );

  always_ff @(posedge valid_clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid     <= 1'b0;
      ref_valid    <= 1'b0;
      prod_valid   <= 1'b0;
      part_valid   <= 1'b0;
      split_valid  <= 1'b0;
      z_valid      <= 1'b0;
      pair_valid   <= 1'b0;
      turn_valid   <= 1'b0;
      rot_valid    <= 1'b0;
      proj_valid   <= 1'b0;
      uv_valid     <= 1'b0;
      norm_valid   <= 1'b0;
      fold_valid   <= 1'b0;
      diff_valid   <= 1'b0;
      metric_valid <= 1'b0;
    end else begin
      in_valid     <= ce_valid;
      ref_valid    <= in_valid;
      prod_valid   <= ref_valid;
      part_valid   <= prod_valid;
      split_valid  <= part_valid;
      z_valid      <= split_valid;
      pair_valid   <= z_valid;
      turn_valid   <= pair_valid;
      rot_valid    <= turn_valid;
      proj_valid   <= rot_valid;
      uv_valid     <= proj_valid;
      norm_valid   <= uv_valid;
      fold_valid   <= norm_valid;
      diff_valid   <= fold_valid;
      metric_valid <= diff_valid;
    end
  end

  always_ff @(posedge soft_clk or negedge rst_n) begin
    if (!rst_n)
      slot <= 2'd0;
    else if (advance)
      slot <= 2'd0;
    else if (emit)
      slot <= slot + 2'd1;
  end

  // Per-carrier fields that travel with the data
  typedef struct packed {
    logic       last;
    logic [1:0] count;
    logic [4:0] weight;
    logic [2:0] phase;
    logic       phase_write;
    logic       turn;
  } carrier_tag_t;

  // ==========================================================================
  // Input and reference
  // ==========================================================================
  logic signed [15:0] in_y_i;
  logic signed [15:0] in_y_q;
  logic signed [11:0] in_h_i;
  logic signed [11:0] in_h_q;
  logic [4:0]         in_weight;
  logic [2:0]         in_phase;
  logic [6:0]         in_index;
  logic               in_last;

  always_ff @(posedge pipe_clk) begin
    in_y_i    <= ce_y[31:16];
    in_y_q    <= ce_y[15:0];
    in_h_i    <= ce_h_i;
    in_h_q    <= ce_h_q;
    in_weight <= ce_weight;
    in_phase  <= ce_phase;
    in_index  <= ce_index;
    in_last   <= ce_last;
  end

  logic               in_used;
  logic               time_diff;
  logic               freq_diff;
  logic               prev_have;
  logic signed [15:0] prev_y_i;
  logic signed [15:0] prev_y_q;
  logic signed [15:0] h_wide_i;
  logic signed [15:0] h_wide_q;
  logic signed [15:0] ref_i_next;
  logic signed [15:0] ref_q_next;
  logic [1:0]         bits_per_carrier;
  logic [1:0]         in_count;

  assign in_used   = sym_data && cfg_tonemap[sym_tonemap][in_index];
  assign time_diff = sym_diff && !sym_freq;
  assign freq_diff = sym_diff && sym_freq;
  assign h_wide_i  = 16'(in_h_i);
  assign h_wide_q  = 16'(in_h_q);

  // Quarter turns of the stored phase go into the reference exactly
  always_comb begin
    if (freq_diff) begin
      ref_i_next = prev_y_i;
      ref_q_next = prev_y_q;
    end else if (time_diff) begin
      case (in_phase[2:1])
        2'd1:    begin ref_i_next = -h_wide_q; ref_q_next =  h_wide_i; end
        2'd2:    begin ref_i_next = -h_wide_i; ref_q_next = -h_wide_q; end
        2'd3:    begin ref_i_next =  h_wide_q; ref_q_next = -h_wide_i; end
        default: begin ref_i_next =  h_wide_i; ref_q_next =  h_wide_q; end
      endcase
    end else begin
      ref_i_next = h_wide_i;
      ref_q_next = h_wide_q;
    end
  end

  always_comb begin
    case (sym_mod)
      MOD_QPSK: bits_per_carrier = 2'd2;
      MOD_8PSK: bits_per_carrier = 2'd3;
      default:  bits_per_carrier = 2'd1;
    endcase
  end

  assign in_count = (!in_used || (freq_diff && !prev_have)) ? 2'd0 : bits_per_carrier;

  // Phase write-back, carrier count and the previous carrier flag hold while
  // no carrier leaves the input or phase stage, no symbol starts and no phase
  // write is left to end. Their gate also opens in reset, like the sequencer
  // gate.
  logic phase_clk;
  logic phase_active;

  assign phase_active = !rst_n || sym_start || ph_valid || (advance && (in_valid || diff_valid));

  clock_gate u_phase_gate (
    .clk         (clk),
    .enable      (phase_active),
    .test_enable (scan_en),
    .gated_clk   (phase_clk)
  );

  always_ff @(posedge phase_clk or negedge rst_n) begin
    if (!rst_n)
      prev_have <= 1'b0;
    else if (sym_start)
      prev_have <= 1'b0;
    else if (advance && in_valid && in_used)
      prev_have <= 1'b1;
  end

  logic previous_clk;

  clock_gate u_previous_gate (
    .clk         (clk),
    .enable      (advance && in_valid && in_used),
    .test_enable (scan_en),
    .gated_clk   (previous_clk)
  );

  always_ff @(posedge previous_clk) begin
    prev_y_i <= in_y_i;
    prev_y_q <= in_y_q;
  end

  logic signed [15:0] ref_y_i;
  logic signed [15:0] ref_y_q;
  logic signed [15:0] ref_r_i;
  logic signed [15:0] ref_r_q;
  carrier_tag_t       ref_tag;

  always_ff @(posedge pipe_clk) begin
    ref_y_i             <= in_y_i;
    ref_y_q             <= in_y_q;
    ref_r_i             <= ref_i_next;
    ref_r_q             <= ref_q_next;
    ref_tag.last        <= in_last;
    ref_tag.count       <= in_count;
    ref_tag.weight      <= in_weight;
    ref_tag.phase       <= in_phase;
    // Frequency-differential channels never read the stored phase
    ref_tag.phase_write <= in_used && !sym_freq;
    ref_tag.turn        <= time_diff && in_phase[0];
  end

  // ==========================================================================
  // Complex product z = Y * conj(R)
  // ==========================================================================
  // Both factors are split into a signed high byte and an unsigned low byte,
  // so each stage holds 8x8 products or adds of about 18 bits. Wide values
  // then travel as a signed high part and a 16-bit low part until a sign is
  // needed.
  function automatic logic signed [8:0] low_byte(input logic [15:0] value);
    return $signed({1'b0, value[7:0]});
  endfunction

  function automatic logic signed [8:0] high_byte(input logic [15:0] value);
    return $signed({value[15], value[15:8]});
  endfunction

  // Byte products of one real product a * b: low x low, low x high,
  // high x low and high x high
  typedef struct packed {
    logic signed [16:0] low_low;
    logic signed [16:0] low_high;
    logic signed [16:0] high_low;
    logic signed [16:0] high_high;
  } byte_products_t;

  function automatic byte_products_t byte_products(input logic [15:0] a, input logic [15:0] b);
    byte_products_t result;
    result.low_low   = 17'(low_byte(a) * low_byte(b));
    result.low_high  = 17'(low_byte(a) * high_byte(b));
    result.high_low  = 17'(high_byte(a) * low_byte(b));
    result.high_high = 17'(high_byte(a) * high_byte(b));
    return result;
  endfunction

  // High part plus the carry of its low part. The lower 9 bits take the carry
  // while the upper bits form -1, 0 and +1 beside them, so that no carry runs
  // the whole width.
  function automatic logic [17:0] carry_add(input logic [17:0] high,
                                            input logic signed [4:0] carry);
    logic signed [10:0] low_sum;
    logic [8:0]         upper;
    low_sum = $signed({2'b00, high[8:0]}) + 11'(carry);
    upper   = high[17:9];
    case (low_sum[10:9])
      2'b01:   upper = upper + 9'd1;
      2'b11:   upper = upper - 9'd1;
      default: ;
    endcase
    return {upper, low_sum[8:0]};
  endfunction

  byte_products_t prod_ii;
  byte_products_t prod_qq;
  byte_products_t prod_qi;
  byte_products_t prod_iq;
  carrier_tag_t   prod_tag;

  always_ff @(posedge pipe_clk) begin
    prod_ii  <= byte_products(ref_y_i, ref_r_i);
    prod_qq  <= byte_products(ref_y_q, ref_r_q);
    prod_qi  <= byte_products(ref_y_q, ref_r_i);
    prod_iq  <= byte_products(ref_y_i, ref_r_q);
    prod_tag <= ref_tag;
  end

  // Sums by weight: bits 0 (low), 8 (two middle sums) and 16 (high)
  logic signed [18:0] part_re_low;
  logic signed [17:0] part_re_middle_a;
  logic signed [17:0] part_re_middle_b;
  logic signed [17:0] part_re_high;
  logic signed [18:0] part_im_low;
  logic signed [17:0] part_im_middle_a;
  logic signed [17:0] part_im_middle_b;
  logic signed [17:0] part_im_high;
  carrier_tag_t       part_tag;

  always_ff @(posedge pipe_clk) begin
    part_re_low      <= 19'($signed(prod_ii.low_low)) + 19'($signed(prod_qq.low_low));
    part_re_middle_a <= 18'($signed(prod_ii.low_high)) + 18'($signed(prod_ii.high_low));
    part_re_middle_b <= 18'($signed(prod_qq.low_high)) + 18'($signed(prod_qq.high_low));
    part_re_high     <= 18'($signed(prod_ii.high_high)) + 18'($signed(prod_qq.high_high));
    part_im_low      <= 19'($signed(prod_qi.low_low)) - 19'($signed(prod_iq.low_low));
    part_im_middle_a <= 18'($signed(prod_qi.low_high)) + 18'($signed(prod_qi.high_low));
    part_im_middle_b <= 18'($signed(prod_iq.low_high)) + 18'($signed(prod_iq.high_low));
    part_im_high     <= 18'($signed(prod_qi.high_high)) - 18'($signed(prod_iq.high_high));
    part_tag         <= prod_tag;
  end

  // z = high x 2^16 + low, with the low part not yet carried
  logic signed [19:0] split_re_low;
  logic signed [17:0] split_re_high;
  logic signed [19:0] split_im_low;
  logic signed [17:0] split_im_high;
  carrier_tag_t       split_tag;

  always_ff @(posedge pipe_clk) begin
    split_re_low  <= 20'(part_re_low) + 20'({part_re_middle_a[7:0], 8'd0})
                   + 20'({part_re_middle_b[7:0], 8'd0});
    split_re_high <= part_re_high + (part_re_middle_a >>> 8) + (part_re_middle_b >>> 8);
    split_im_low  <= 20'(part_im_low) + 20'({part_im_middle_a[7:0], 8'd0})
                   - 20'({part_im_middle_b[7:0], 8'd0});
    split_im_high <= part_im_high + (part_im_middle_a >>> 8) - (part_im_middle_b >>> 8);
    split_tag     <= part_tag;
  end

  // z carried into 33 bits. The pair sums of the eighth turn start from the
  // split parts, in parallel with the carry.
  logic signed [32:0] z_re;
  logic signed [32:0] z_im;
  logic signed [20:0] z_sum_low;
  logic signed [18:0] z_sum_high;
  logic signed [20:0] z_diff_low;
  logic signed [18:0] z_diff_high;
  carrier_tag_t       z_tag;

  always_ff @(posedge pipe_clk) begin
    z_re        <= {17'(carry_add(split_re_high, 5'(split_re_low >>> 16))), split_re_low[15:0]};
    z_im        <= {17'(carry_add(split_im_high, 5'(split_im_low >>> 16))), split_im_low[15:0]};
    z_sum_low   <= 21'(split_re_low) + 21'(split_im_low);
    z_sum_high  <= 19'(split_re_high) + 19'(split_im_high);
    z_diff_low  <= 21'(split_im_low) - 21'(split_re_low);
    z_diff_high <= 19'(split_im_high) - 19'(split_re_high);
    z_tag       <= split_tag;
  end

  // ==========================================================================
  // Eighth turn of the stored phase
  // ==========================================================================
  // Only time-differential symbols turn, and their product fits 29 bits, so
  // the pair sums are kept to 30 bits.
  localparam logic signed [15:0] EIGHTH_TURN = 16'sd23170;

  logic signed [32:0] pair_re;
  logic signed [32:0] pair_im;
  logic signed [29:0] pair_sum;
  logic signed [29:0] pair_diff;
  carrier_tag_t       pair_tag;

  always_ff @(posedge pipe_clk) begin
    pair_re   <= z_re;
    pair_im   <= z_im;
    pair_sum  <= {14'(carry_add(18'(z_sum_high), 5'(z_sum_low >>> 16))), z_sum_low[15:0]};
    pair_diff <= {14'(carry_add(18'(z_diff_high), 5'(z_diff_low >>> 16))), z_diff_low[15:0]};
    pair_tag  <= z_tag;
  end

  // (sum x K) >> 15 = K x (sum >> 15) + ((sum mod 2^15) x K) >> 15
  logic signed [32:0] turn_re;
  logic signed [32:0] turn_im;
  logic signed [29:0] turn_sum_high;
  logic [14:0]        turn_sum_low;
  logic signed [29:0] turn_diff_high;
  logic [14:0]        turn_diff_low;
  carrier_tag_t       turn_tag;

  always_ff @(posedge pipe_clk) begin
    turn_re        <= pair_re;
    turn_im        <= pair_im;
    turn_sum_high  <= 30'($signed(pair_sum[29:15])) * 30'(EIGHTH_TURN);
    turn_sum_low   <= 15'((30'(pair_sum[14:0]) * 30'(EIGHTH_TURN)) >> 15);
    turn_diff_high <= 30'($signed(pair_diff[29:15])) * 30'(EIGHTH_TURN);
    turn_diff_low  <= 15'((30'(pair_diff[14:0]) * 30'(EIGHTH_TURN)) >> 15);
    turn_tag       <= pair_tag;
  end

  // The rotated z leaves with its low part not yet carried (17 bits)
  logic signed [16:0] rot_re_high;
  logic [16:0]        rot_re_low;
  logic signed [16:0] rot_im_high;
  logic [16:0]        rot_im_low;
  carrier_tag_t       rot_tag;

  always_ff @(posedge pipe_clk) begin
    if (turn_tag.turn) begin
      rot_re_high <= 17'(turn_sum_high >>> 16);
      rot_re_low  <= 17'(turn_sum_high[15:0]) + 17'(turn_sum_low);
      rot_im_high <= 17'(turn_diff_high >>> 16);
      rot_im_low  <= 17'(turn_diff_high[15:0]) + 17'(turn_diff_low);
    end else begin
      rot_re_high <= turn_re[32:16];
      rot_re_low  <= 17'(turn_re[15:0]);
      rot_im_high <= turn_im[32:16];
      rot_im_low  <= 17'(turn_im[15:0]);
    end
    rot_tag <= turn_tag;
  end

  // ==========================================================================
  // Bit metrics
  // ==========================================================================
  // 8PSK projections on the 67.5 degree axis. Their signs and the compare of
  // their magnitudes also give the sector of z for the phase update. Each
  // constant product is split exactly as
  // (x K) >> 15 = 2K x high x 2^8 + 2K x middle + (low x K) >> 15,
  // with x = high x 2^24 + middle x 2^16 + low.
  localparam logic signed [15:0] COS_67 = 16'sd12540;
  localparam logic signed [15:0] SIN_67 = 16'sd30274;

  typedef struct packed {
    logic signed [24:0] high;
    logic [23:0]        middle;
    logic [16:0]        low;
  } projection_t;

  function automatic projection_t projection(input logic signed [16:0] high,
                                             input logic [16:0]        low,
                                             input logic signed [15:0] factor);
    projection_t result;
    result.high   = 25'($signed(high[16:8])) * 25'(2 * factor);
    result.middle = 24'(high[7:0]) * 24'(2 * factor);
    result.low    = 17'((34'(low) * 34'(factor)) >> 15);
    return result;
  endfunction

  projection_t        proj_cos_re;
  projection_t        proj_sin_im;
  projection_t        proj_cos_im;
  projection_t        proj_sin_re;
  logic signed [17:0] proj_x0_high;
  logic signed [18:0] proj_x0_low;
  logic signed [17:0] proj_x1_high;
  logic signed [18:0] proj_x1_low;
  carrier_tag_t       proj_tag;

  always_ff @(posedge pipe_clk) begin
    proj_cos_re <= projection(rot_re_high, rot_re_low, COS_67);
    proj_sin_im <= projection(rot_im_high, rot_im_low, SIN_67);
    proj_cos_im <= projection(rot_im_high, rot_im_low, COS_67);
    proj_sin_re <= projection(rot_re_high, rot_re_low, SIN_67);
    if (sym_mod == MOD_BPSK) begin
      proj_x0_high <= 18'(rot_re_high);
      proj_x0_low  <= 19'(rot_re_low);
    end else begin
      proj_x0_high <= 18'(rot_re_high) + 18'(rot_im_high);
      proj_x0_low  <= 19'(rot_re_low) + 19'(rot_im_low);
    end
    proj_x1_high <= 18'(rot_im_high) - 18'(rot_re_high);
    proj_x1_low  <= 19'(rot_im_low) - 19'(rot_re_low);
    proj_tag     <= rot_tag;
  end

  // Parts of a projection above and below bit 16
  function automatic logic signed [17:0] projection_high(input projection_t value);
    return 18'($signed(value.high) >>> 8) + 18'(value.middle[23:16]);
  endfunction

  function automatic logic [19:0] projection_low(input projection_t value);
    return 20'({value.high[7:0], 8'd0}) + 20'(value.middle[15:0]) + 20'(value.low);
  endfunction

  // u and v before their carry, x0 and x1 carried into 34 bits
  logic signed [17:0] uv_u_high;
  logic signed [19:0] uv_u_low;
  logic signed [17:0] uv_v_high;
  logic signed [19:0] uv_v_low;
  logic signed [33:0] uv_x0;
  logic signed [33:0] uv_x1;
  carrier_tag_t       uv_tag;

  always_ff @(posedge pipe_clk) begin
    uv_u_high <= projection_high(proj_cos_re) + projection_high(proj_sin_im);
    uv_u_low  <= projection_low(proj_cos_re) + projection_low(proj_sin_im);
    uv_v_high <= projection_high(proj_cos_im) - projection_high(proj_sin_re);
    uv_v_low  <= projection_low(proj_cos_im) - projection_low(proj_sin_re);
    uv_x0     <= {carry_add(proj_x0_high, 5'(proj_x0_low >>> 16)), proj_x0_low[15:0]};
    uv_x1     <= {carry_add(proj_x1_high, 5'(proj_x1_low >>> 16)), proj_x1_low[15:0]};
    uv_tag    <= proj_tag;
  end

  logic signed [33:0] norm_u;
  logic signed [33:0] norm_v;
  logic signed [33:0] norm_x0;
  logic signed [33:0] norm_x1;
  carrier_tag_t       norm_tag;

  always_ff @(posedge pipe_clk) begin
    norm_u   <= {carry_add(uv_u_high, 5'(uv_u_low >>> 16)), uv_u_low[15:0]};
    norm_v   <= {carry_add(uv_v_high, 5'(uv_v_low >>> 16)), uv_v_low[15:0]};
    norm_x0  <= uv_x0;
    norm_x1  <= uv_x1;
    norm_tag <= uv_tag;
  end

  // |u| - |v| with both magnitudes as one's complement plus their sign bit
  logic [33:0] ones_u;
  logic [33:0] ones_v;

  assign ones_u = norm_u ^ {34{norm_u[33]}};
  assign ones_v = norm_v ^ {34{norm_v[33]}};

  logic signed [17:0] fold_x2_high;
  logic signed [17:0] fold_x2_low;
  logic signed [33:0] fold_x0;
  logic signed [33:0] fold_x1;
  logic               fold_u_negative;
  logic               fold_v_positive;
  carrier_tag_t       fold_tag;

  always_ff @(posedge pipe_clk) begin
    fold_x2_high    <= $signed(ones_u[33:16]) - $signed(ones_v[33:16]);
    fold_x2_low     <= 18'(ones_u[15:0]) - 18'(ones_v[15:0]) + 18'(norm_u[33]) - 18'(norm_v[33]);
    fold_x0         <= (sym_mod == MOD_8PSK) ? norm_u : norm_x0;
    fold_x1         <= (sym_mod == MOD_8PSK) ? norm_v : norm_x1;
    fold_u_negative <= norm_u[33];
    fold_v_positive <= !norm_v[33] && (norm_v != 34'sd0);
    fold_tag        <= norm_tag;
  end

  logic signed [33:0] diff_x0;
  logic signed [33:0] diff_x1;
  logic signed [33:0] diff_x2;
  logic               diff_u_negative;
  logic               diff_v_positive;
  carrier_tag_t       diff_tag;

  always_ff @(posedge pipe_clk) begin
    diff_x0         <= fold_x0;
    diff_x1         <= fold_x1;
    diff_x2         <= {carry_add(fold_x2_high, 5'(fold_x2_low >>> 16)), fold_x2_low[15:0]};
    diff_u_negative <= fold_u_negative;
    diff_v_positive <= fold_v_positive;
    diff_tag        <= fold_tag;
  end

  // Sector from the hard decisions, Gray code inverted. |u| > |v| is the
  // sign of x2.
  logic       diff_u_larger;
  logic [2:0] hard_bits;
  logic [2:0] sector;
  logic [2:0] phase_next;

  assign diff_u_larger = !diff_x2[33] && (diff_x2 != 34'sd0);
  assign hard_bits     = {diff_u_negative, diff_v_positive, diff_u_larger};

  always_comb begin
    case (hard_bits)
      3'b001:  sector = 3'd1;
      3'b011:  sector = 3'd2;
      3'b010:  sector = 3'd3;
      3'b110:  sector = 3'd4;
      3'b111:  sector = 3'd5;
      3'b101:  sector = 3'd6;
      3'b100:  sector = 3'd7;
      default: sector = 3'd0;
    endcase
  end

  assign phase_next = time_diff ? sector + diff_tag.phase : sector;

  // Metric stage holds x0 (sent negated), x1 and x2
  logic signed [33:0] metric_x0;
  logic signed [33:0] metric_x1;
  logic signed [33:0] metric_x2;
  logic [4:0]         metric_weight;

  always_ff @(posedge pipe_clk) begin
    metric_x0     <= diff_x0;
    metric_x1     <= diff_x1;
    metric_x2     <= diff_x2;
    metric_weight <= diff_tag.weight;
    metric_count  <= diff_tag.count;
    metric_last   <= diff_tag.last;
  end

  // Phase write-back, carriers come in index order
  logic [6:0] carrier_count;

  always_ff @(posedge phase_clk or negedge rst_n) begin
    if (!rst_n) begin
      ph_valid      <= 1'b0;
      carrier_count <= 7'd0;
    end else if (phase_active) begin
      ph_valid <= advance && diff_valid && diff_tag.phase_write;
      if (sym_start)
        carrier_count <= 7'd0;
      else if (advance && diff_valid)
        carrier_count <= carrier_count + 7'd1;
    end
  end

  always_ff @(posedge pipe_clk) begin
    ph_index  <= carrier_count;
    ph_phase  <= phase_next;
    ph_weight <= diff_tag.weight;
  end

  assign ph_chan = cur_chan;

  // ==========================================================================
  // Soft values
  // ==========================================================================
  logic value_clk;
  logic value_active;
  logic value_valid;
  logic scale_valid;
  logic weighted_valid;
  logic carry_valid;
  logic product_valid;

  assign value_active = emit || value_valid || scale_valid || weighted_valid || carry_valid;

  clock_gate u_value_gate (
    .clk         (clk),
    .enable      (value_active),
    .test_enable (scan_en),
    .gated_clk   (value_clk)
  );

  // Soft value valid bits, queue pointers and the slot hold while no value is
  // emitted, in flight or taken and the slot is back at 0. Their gate also
  // opens in reset, like the sequencer gate.
  assign soft_active = !rst_n || value_active || product_valid || end_pop || value_pop
                    || (slot != 2'd0);

  clock_gate u_soft_gate (
    .clk         (clk),
    .enable      (soft_active),
    .test_enable (scan_en),
    .gated_clk   (soft_clk)
  );

  always_ff @(posedge soft_clk or negedge rst_n) begin
    if (!rst_n) begin
      value_valid    <= 1'b0;
      scale_valid    <= 1'b0;
      weighted_valid <= 1'b0;
      carry_valid    <= 1'b0;
      product_valid  <= 1'b0;
    end else if (soft_active) begin
      value_valid    <= emit;
      scale_valid    <= value_valid;
      weighted_valid <= scale_valid;
      carry_valid    <= weighted_valid;
      product_valid  <= carry_valid;
    end
  end

  logic signed [33:0] value_x;
  logic               value_invert;
  logic               value_end;
  logic [4:0]         value_weight;

  always_ff @(posedge value_clk) begin
    case (slot)
      2'd0:    value_x <= metric_x0;
      2'd1:    value_x <= metric_x1;
      default: value_x <= metric_x2;
    endcase
    value_invert <= (slot == 2'd0);
    value_end    <= (2'(slot) == metric_count);
    value_weight <= metric_weight;
  end

  // |x| x w = (one's complement of x) x w + sign x w, in 11-bit slices
  logic [32:0] value_ones;

  assign value_ones = value_x[32:0] ^ {33{value_x[33]}};

  logic [15:0] scale_slice0;
  logic [15:0] scale_slice1;
  logic [15:0] scale_slice2;
  logic [4:0]  scale_sign_weight;
  logic        scale_negative;
  logic        scale_end;

  always_ff @(posedge value_clk) begin
    scale_slice0      <= 16'(value_ones[10:0]) * 16'(value_weight);
    scale_slice1      <= 16'(value_ones[21:11]) * 16'(value_weight);
    scale_slice2      <= 16'(value_ones[32:22]) * 16'(value_weight);
    scale_sign_weight <= value_x[33] ? value_weight : 5'd0;
    scale_negative    <= value_x[33] ^ value_invert;
    scale_end         <= value_end;
  end

  // Slice carries move up one slice a stage
  logic [15:0] weighted_low;
  logic [15:0] weighted_slice1;
  logic [15:0] weighted_slice2;
  logic        weighted_negative;
  logic        weighted_end;

  always_ff @(posedge value_clk) begin
    weighted_low      <= scale_slice0 + 16'(scale_sign_weight);
    weighted_slice1   <= scale_slice1;
    weighted_slice2   <= scale_slice2;
    weighted_negative <= scale_negative;
    weighted_end      <= scale_end;
  end

  logic [10:0] carry_low;
  logic [15:0] carry_middle;
  logic [15:0] carry_slice2;
  logic        carry_negative;
  logic        carry_end;

  always_ff @(posedge value_clk) begin
    carry_middle   <= weighted_slice1 + 16'(weighted_low[15:11]);
    carry_low      <= weighted_low[10:0];
    carry_slice2   <= weighted_slice2;
    carry_negative <= weighted_negative;
    carry_end      <= weighted_end;
  end

  logic [38:0] weighted_product;
  logic        product_negative;
  logic        product_end;

  always_ff @(posedge value_clk) begin
    weighted_product <= {17'(carry_slice2 + 16'(carry_middle[15:11])), carry_middle[10:0],
                         carry_low[10:0]};
    product_negative <= carry_negative;
    product_end      <= carry_end;
  end

  logic [38:0] shifted;
  logic [2:0]  soft_magnitude;
  logic [3:0]  soft_next;

  assign shifted        = weighted_product >> sym_soft_shift;
  assign soft_magnitude = (shifted[38:3] != 36'd0) ? 3'd7 : shifted[2:0];
  assign soft_next      = product_negative ? -{1'b0, soft_magnitude} : {1'b0, soft_magnitude};

  // ==========================================================================
  // Output queue
  // ==========================================================================
  logic [2:0]                   queue_push_ptr;
  logic [2:0]                   queue_pop_ptr;
  logic [3:0]                   queue_count;
  logic [QUEUE_DEPTH-1:0]       queue_end;
  logic [QUEUE_DEPTH-1:0][3:0]  queue_value;
  logic                         queue_push;
  logic                         queue_clk;

  assign queue_push = product_valid;

  clock_gate u_queue_gate (
    .clk         (clk),
    .enable      (queue_push),
    .test_enable (scan_en),
    .gated_clk   (queue_clk)
  );

  always_ff @(posedge queue_clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_push_ptr <= 3'd0;
      queue_end      <= '0;
      queue_value    <= '0;
    end else begin
      queue_end[queue_push_ptr]   <= product_end;
      queue_value[queue_push_ptr] <= product_end ? 4'd0 : soft_next;
      queue_push_ptr              <= queue_push_ptr + 3'd1;
    end
  end

  always_ff @(posedge soft_clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_pop_ptr <= 3'd0;
      queue_count   <= 4'd0;
      credit_count  <= 4'd0;
    end else if (soft_active) begin
      if (end_pop || value_pop)
        queue_pop_ptr <= queue_pop_ptr + 3'd1;
      queue_count  <= queue_count + 4'(queue_push) - 4'(end_pop || value_pop);
      credit_count <= credit_count + 4'(emit) - 4'(end_pop || value_pop);
    end
  end

  assign queue_empty = (queue_count == 4'd0);
  assign head_end    = queue_end[queue_pop_ptr];
  assign head_value  = queue_value[queue_pop_ptr];

  assign soft_valid   = cmd_valid || !queue_empty;
  assign soft_op      = cmd_valid ? cmd_op : (head_end ? OP_END : OP_VALUE);
  assign soft_chan    = cur_chan;
  assign soft_value   = cmd_valid ? 4'd0 : head_value;
  assign soft_kind    = cmd_kind;
  assign soft_symbols = cmd_symbols;
  assign soft_reps    = cmd_reps;
  assign soft_rs      = cmd_rs;
  assign soft_length  = cmd_length;

  // ==========================================================================
  // Checks
  // ==========================================================================
  assert property (@(posedge clk) disable iff (!rst_n) !(cmd_valid && !queue_empty));
  assert property (@(posedge clk) disable iff (!rst_n) ce_valid |-> (ce_chan == cur_chan));

endmodule
