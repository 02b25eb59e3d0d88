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

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      hp_take <= 4'b0000;
    else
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

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seq_state        <= SEQ_WAIT;
      cur_chan         <= 2'd0;
      cur_type         <= 2'd0;
      cur_resync       <= 1'b0;
      cur_drop         <= 1'b0;
      seq_action       <= ACT_DROP;
      cmd_valid        <= 1'b0;
      cmd_op           <= OP_VALUE;
      cmd_kind         <= KIND_HEADER;
      cmd_symbols      <= 8'd0;
      cmd_reps         <= 2'd0;
      cmd_rs           <= 2'd0;
      cmd_length       <= 8'd0;
      sym_data         <= 1'b0;
      sym_mod          <= 2'd0;
      sym_diff         <= 1'b0;
      sym_freq         <= 1'b0;
      sym_tonemap      <= 2'd0;
      sym_soft_shift   <= 5'd0;
      ev_sym_discarded <= 1'b0;
    end else begin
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
            cur_drop   <= decide_drop;
            seq_action <= decide_action;
            cmd_kind   <= decide_kind;
            if (decide_cmd == CMD_NONE) begin
              seq_state <= SEQ_HANDSHAKE;
            end else begin
              cmd_valid <= 1'b1;
              cmd_op    <= (decide_cmd == CMD_OPEN) ? OP_OPEN : OP_ABORT;
              seq_state <= SEQ_COMMAND;
            end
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
            sym_data       <= (seq_action == ACT_HEADER) || (seq_action == ACT_PAYLOAD);
            sym_mod        <= chan_mod[cur_chan];
            sym_diff       <= chan_diff[cur_chan];
            sym_freq       <= cfg_freq_diff[cur_chan];
            sym_tonemap    <= chan_tonemap[cur_chan];
            sym_soft_shift <= cfg_soft_shift[cur_chan];
            seq_state      <= SEQ_READOUT;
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
  logic       z_valid;
  logic       pair_valid;
  logic       rot_valid;
  logic       proj_valid;
  logic       uv_valid;
  logic       fold_valid;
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

  assign slot_total   = 3'(metric_count) + 3'(metric_last);
  assign slot_is_last = (3'(slot) + 3'd1 == slot_total);
  assign credit_ok    = (credit_count < 4'(QUEUE_DEPTH));
  assign emit         = metric_valid && (slot_total != 3'd0) && credit_ok;
  assign metric_done  = metric_valid && ((slot_total == 3'd0) || (emit && slot_is_last));
  assign advance      = !metric_valid || metric_done;
  assign ce_ready     = advance;

  assign pipe_active  = advance && (ce_valid || in_valid || ref_valid || prod_valid || z_valid
                                 || pair_valid || rot_valid || proj_valid || uv_valid || fold_valid);

  clock_gate u_pipe_gate (
    .clk         (clk),
    .enable      (pipe_active),
    .test_enable (scan_en),
    .gated_clk   (pipe_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid     <= 1'b0;
      ref_valid    <= 1'b0;
      prod_valid   <= 1'b0;
      z_valid      <= 1'b0;
      pair_valid   <= 1'b0;
      rot_valid    <= 1'b0;
      proj_valid   <= 1'b0;
      uv_valid     <= 1'b0;
      fold_valid   <= 1'b0;
      metric_valid <= 1'b0;
    end else if (advance) begin
      in_valid     <= ce_valid;
      ref_valid    <= in_valid;
      prod_valid   <= ref_valid;
      z_valid      <= prod_valid;
      pair_valid   <= z_valid;
      rot_valid    <= pair_valid;
      proj_valid   <= rot_valid;
      uv_valid     <= proj_valid;
      fold_valid   <= uv_valid;
      metric_valid <= fold_valid;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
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

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      prev_have <= 1'b0;
    else if (sym_start)
      prev_have <= 1'b0;
    else if (advance && in_valid && in_used)
      prev_have <= 1'b1;
  end

  always_ff @(posedge pipe_clk) begin
    if (in_valid && in_used) begin
      prev_y_i <= in_y_i;
      prev_y_q <= in_y_q;
    end
  end

  logic signed [15:0] ref_y_i;
  logic signed [15:0] ref_y_q;
  logic signed [15:0] ref_r_i;
  logic signed [15:0] ref_r_q;
  logic               ref_turn;
  carrier_tag_t       ref_tag;

  always_ff @(posedge pipe_clk) begin
    ref_y_i             <= in_y_i;
    ref_y_q             <= in_y_q;
    ref_r_i             <= ref_i_next;
    ref_r_q             <= ref_q_next;
    ref_turn            <= time_diff && in_phase[0];
    ref_tag.last        <= in_last;
    ref_tag.count       <= in_count;
    ref_tag.weight      <= in_weight;
    ref_tag.phase       <= in_phase;
    // Frequency-differential channels never read the stored phase
    ref_tag.phase_write <= in_used && !sym_freq;
  end

  // ==========================================================================
  // Complex product z = Y * conj(R)
  // ==========================================================================
  // The reference is split into an unsigned low byte and a signed high byte,
  // so each stage holds 16x8 products only.
  logic signed [8:0]  r_i_low;
  logic signed [8:0]  r_q_low;
  logic signed [7:0]  r_i_high;
  logic signed [7:0]  r_q_high;

  assign r_i_low  = $signed({1'b0, ref_r_i[7:0]});
  assign r_q_low  = $signed({1'b0, ref_r_q[7:0]});
  assign r_i_high = ref_r_i[15:8];
  assign r_q_high = ref_r_q[15:8];

  logic signed [23:0] prod_ii_low;
  logic signed [23:0] prod_ii_high;
  logic signed [23:0] prod_qq_low;
  logic signed [23:0] prod_qq_high;
  logic signed [23:0] prod_qi_low;
  logic signed [23:0] prod_qi_high;
  logic signed [23:0] prod_iq_low;
  logic signed [23:0] prod_iq_high;
  logic               prod_turn;
  carrier_tag_t       prod_tag;

  always_ff @(posedge pipe_clk) begin
    prod_ii_low  <= 24'(ref_y_i * r_i_low);
    prod_ii_high <= 24'(ref_y_i * r_i_high);
    prod_qq_low  <= 24'(ref_y_q * r_q_low);
    prod_qq_high <= 24'(ref_y_q * r_q_high);
    prod_qi_low  <= 24'(ref_y_q * r_i_low);
    prod_qi_high <= 24'(ref_y_q * r_i_high);
    prod_iq_low  <= 24'(ref_y_i * r_q_low);
    prod_iq_high <= 24'(ref_y_i * r_q_high);
    prod_turn    <= ref_turn;
    prod_tag     <= ref_tag;
  end

  logic signed [32:0] z_re;
  logic signed [32:0] z_im;
  logic               z_turn;
  carrier_tag_t       z_tag;

  always_ff @(posedge pipe_clk) begin
    z_re   <= 33'(prod_ii_low) + 33'(prod_qq_low)
            + (33'(prod_ii_high) <<< 8) + (33'(prod_qq_high) <<< 8);
    z_im   <= 33'(prod_qi_low) - 33'(prod_iq_low)
            + (33'(prod_qi_high) <<< 8) - (33'(prod_iq_high) <<< 8);
    z_turn <= prod_turn;
    z_tag  <= prod_tag;
  end

  // ==========================================================================
  // Eighth turn of the stored phase
  // ==========================================================================
  // Only time-differential symbols turn, and their product fits 29 bits, so
  // the sums are kept to 30 bits.
  localparam logic signed [15:0] EIGHTH_TURN = 16'sd23170;

  logic signed [32:0] pair_re;
  logic signed [32:0] pair_im;
  logic signed [29:0] pair_sum;
  logic signed [29:0] pair_diff;
  logic               pair_turn;
  carrier_tag_t       pair_tag;

  always_ff @(posedge pipe_clk) begin
    pair_re   <= z_re;
    pair_im   <= z_im;
    pair_sum  <= 30'(z_re + z_im);
    pair_diff <= 30'(z_im - z_re);
    pair_turn <= z_turn;
    pair_tag  <= z_tag;
  end

  logic signed [45:0] turn_re_full;
  logic signed [45:0] turn_im_full;

  assign turn_re_full = 46'(pair_sum) * 46'(EIGHTH_TURN);
  assign turn_im_full = 46'(pair_diff) * 46'(EIGHTH_TURN);

  logic signed [32:0] rot_re;
  logic signed [32:0] rot_im;
  carrier_tag_t       rot_tag;

  always_ff @(posedge pipe_clk) begin
    rot_re  <= pair_turn ? 33'(turn_re_full >>> 15) : pair_re;
    rot_im  <= pair_turn ? 33'(turn_im_full >>> 15) : pair_im;
    rot_tag <= pair_tag;
  end

  // ==========================================================================
  // Bit metrics
  // ==========================================================================
  // 8PSK projections on the 67.5 degree axis. Their signs and the compare of
  // their magnitudes also give the sector of z for the phase update.
  localparam logic signed [15:0] COS_67 = 16'sd12540;
  localparam logic signed [15:0] SIN_67 = 16'sd30274;

  logic signed [48:0] cos_re_full;
  logic signed [48:0] sin_im_full;
  logic signed [48:0] sin_re_full;
  logic signed [48:0] cos_im_full;

  assign cos_re_full = 49'(rot_re) * 49'(COS_67);
  assign sin_im_full = 49'(rot_im) * 49'(SIN_67);
  assign sin_re_full = 49'(rot_re) * 49'(SIN_67);
  assign cos_im_full = 49'(rot_im) * 49'(COS_67);

  logic signed [33:0] proj_cos_re;
  logic signed [33:0] proj_sin_im;
  logic signed [33:0] proj_sin_re;
  logic signed [33:0] proj_cos_im;
  logic signed [33:0] proj_x0;
  logic signed [33:0] proj_x1;
  carrier_tag_t       proj_tag;

  always_ff @(posedge pipe_clk) begin
    proj_cos_re <= 34'(cos_re_full >>> 15);
    proj_sin_im <= 34'(sin_im_full >>> 15);
    proj_sin_re <= 34'(sin_re_full >>> 15);
    proj_cos_im <= 34'(cos_im_full >>> 15);
    proj_x0     <= (sym_mod == MOD_BPSK) ? 34'(rot_re) : 34'(rot_re) + 34'(rot_im);
    proj_x1     <= 34'(rot_im) - 34'(rot_re);
    proj_tag    <= rot_tag;
  end

  logic signed [33:0] uv_u;
  logic signed [33:0] uv_v;
  logic signed [33:0] uv_x0;
  logic signed [33:0] uv_x1;
  carrier_tag_t       uv_tag;

  always_ff @(posedge pipe_clk) begin
    uv_u   <= proj_cos_re + proj_sin_im;
    uv_v   <= proj_cos_im - proj_sin_re;
    uv_x0  <= proj_x0;
    uv_x1  <= proj_x1;
    uv_tag <= proj_tag;
  end

  logic [32:0]        fold_abs_u;
  logic [32:0]        fold_abs_v;
  logic signed [33:0] fold_x0;
  logic signed [33:0] fold_x1;
  logic               fold_u_negative;
  logic               fold_v_positive;
  carrier_tag_t       fold_tag;

  always_ff @(posedge pipe_clk) begin
    fold_abs_u      <= uv_u[33] ? 33'(-uv_u) : 33'(uv_u);
    fold_abs_v      <= uv_v[33] ? 33'(-uv_v) : 33'(uv_v);
    fold_x0         <= (sym_mod == MOD_8PSK) ? uv_u : uv_x0;
    fold_x1         <= (sym_mod == MOD_8PSK) ? uv_v : uv_x1;
    fold_u_negative <= uv_u[33];
    fold_v_positive <= !uv_v[33] && (uv_v != 34'sd0);
    fold_tag        <= uv_tag;
  end

  // Sector from the hard decisions, Gray code inverted
  logic       fold_u_larger;
  logic [2:0] hard_bits;
  logic [2:0] sector;
  logic [2:0] phase_next;

  assign fold_u_larger = (fold_abs_u > fold_abs_v);
  assign hard_bits     = {fold_u_negative, fold_v_positive, fold_u_larger};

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

  assign phase_next = time_diff ? sector + fold_tag.phase : sector;

  // Metric stage holds x0 (sent negated), x1 and x2
  logic signed [33:0] metric_x0;
  logic signed [33:0] metric_x1;
  logic signed [33:0] metric_x2;
  logic [4:0]         metric_weight;

  always_ff @(posedge pipe_clk) begin
    metric_x0     <= fold_x0;
    metric_x1     <= fold_x1;
    metric_x2     <= 34'(fold_abs_u) - 34'(fold_abs_v);
    metric_weight <= fold_tag.weight;
    metric_count  <= fold_tag.count;
    metric_last   <= fold_tag.last;
  end

  // Phase write-back, carriers come in index order
  logic [6:0] carrier_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ph_valid      <= 1'b0;
      carrier_count <= 7'd0;
    end else begin
      ph_valid <= advance && fold_valid && fold_tag.phase_write;
      if (sym_start)
        carrier_count <= 7'd0;
      else if (advance && fold_valid)
        carrier_count <= carrier_count + 7'd1;
    end
  end

  always_ff @(posedge pipe_clk) begin
    ph_index  <= carrier_count;
    ph_phase  <= phase_next;
    ph_weight <= fold_tag.weight;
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

  assign value_active = emit || value_valid || scale_valid;

  clock_gate u_value_gate (
    .clk         (clk),
    .enable      (value_active),
    .test_enable (scan_en),
    .gated_clk   (value_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      value_valid    <= 1'b0;
      scale_valid    <= 1'b0;
      weighted_valid <= 1'b0;
    end else begin
      value_valid    <= emit;
      scale_valid    <= value_valid;
      weighted_valid <= scale_valid;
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

  logic [33:0] scale_magnitude;
  logic        scale_negative;
  logic        scale_end;
  logic [4:0]  scale_weight;

  always_ff @(posedge value_clk) begin
    scale_magnitude <= value_x[33] ? 34'(-value_x) : 34'(value_x);
    scale_negative  <= value_x[33] ^ value_invert;
    scale_end       <= value_end;
    scale_weight    <= value_weight;
  end

  logic [38:0] weighted_product;
  logic        weighted_negative;
  logic        weighted_end;

  always_ff @(posedge value_clk) begin
    weighted_product  <= 39'(scale_magnitude) * 39'(scale_weight);
    weighted_negative <= scale_negative;
    weighted_end      <= scale_end;
  end

  logic [38:0] shifted;
  logic [2:0]  soft_magnitude;
  logic [3:0]  soft_next;

  assign shifted        = weighted_product >> sym_soft_shift;
  assign soft_magnitude = (shifted[38:3] != 36'd0) ? 3'd7 : shifted[2:0];
  assign soft_next      = weighted_negative ? -{1'b0, soft_magnitude} : {1'b0, soft_magnitude};

  // ==========================================================================
  // Output queue
  // ==========================================================================
  logic [2:0]                   queue_push_ptr;
  logic [2:0]                   queue_pop_ptr;
  logic [3:0]                   queue_count;
  logic [QUEUE_DEPTH-1:0]       queue_end;
  logic [QUEUE_DEPTH-1:0][3:0]  queue_value;
  logic                         queue_push;

  assign queue_push = weighted_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_push_ptr <= 3'd0;
      queue_pop_ptr  <= 3'd0;
      queue_count    <= 4'd0;
      credit_count   <= 4'd0;
      queue_end      <= '0;
      queue_value    <= '0;
    end else begin
      if (queue_push) begin
        queue_end[queue_push_ptr]   <= weighted_end;
        queue_value[queue_push_ptr] <= weighted_end ? 4'd0 : soft_next;
        queue_push_ptr              <= queue_push_ptr + 3'd1;
      end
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
