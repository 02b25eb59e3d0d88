// ============================================================================
// viterbi_decoder.sv : K=7 rate-1/2 Viterbi decoder with traceback
// ============================================================================

module viterbi_decoder
  import plcrx_pkg::*;
#(
  parameter int ACS_UNITS = 16
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,

  // Blocks from the queue
  input  logic            blk_valid,
  output logic            blk_ready,
  input  logic [1:0]      blk_chan,
  input  logic            blk_kind,
  input  logic            blk_aborted,
  input  logic [1:0]      blk_reps,
  input  logic [1:0]      blk_rs,
  input  logic [7:0]      blk_length,

  // Step requests and branch metrics
  output logic            rd_step,
  output logic            rd_last,
  input  logic            bm_valid,
  input  logic [3:0][3:0] bm_value,
  input  logic [3:0][4:0] bm_delta,

  // Decoded bytes
  output logic            vb_valid,
  input  logic            vb_ready,
  output logic [7:0]      vb_data,
  output logic            vb_first,
  output logic            vb_last,
  output logic [1:0]      vb_chan,
  output logic            vb_kind,
  output logic            vb_aborted,
  output logic [1:0]      vb_rs,
  output logic [7:0]      vb_length,

  // Survivor memory
  output logic            mem_wr_en,
  output logic [7:0]      mem_wr_addr,
  output logic [31:0]     mem_wr_data,
  output logic            mem_rd_en,
  output logic [7:0]      mem_rd_addr,
  input  logic [31:0]     mem_rd_data
);

  localparam int CYCLES       = 64 / ACS_UNITS;
  localparam int HALF         = ACS_UNITS / 2;
  localparam int HALF_BITS    = $clog2(HALF);
  localparam int GROUP_BITS   = $clog2(CYCLES);
  localparam int SLOTS        = CYCLES / 2;
  localparam int STAGED       = 32 - HALF;
  localparam int TRACE_DEPTH  = 40;
  localparam int TRACE_DECODE = 40;
  localparam int TRACE_SPAN   = TRACE_DEPTH + TRACE_DECODE;

  // Unknown start states begin this far behind state 0. With the spread
  // bound of 84 after six steps, 40 keeps every early compare below 128.
  localparam logic [7:0] METRIC_START = 8'd40;

  // ==========================================================================
  // Block control
  // ==========================================================================
  typedef enum logic [1:0] {
    STATE_IDLE,
    STATE_ABORT,
    STATE_INIT,
    STATE_RUN
  } state_t;

  state_t      state;
  logic        handshake;
  logic        block_done;
  logic        running;
  logic        metric_init;
  logic        acs_active;
  logic        beat_byte;

  logic        block_clk;
  logic        control_active;
  logic        control_clk;
  logic [1:0]  block_chan;
  logic        block_kind;
  logic [1:0]  block_rs;
  logic [7:0]  block_length;
  logic [8:0]  block_bytes;
  logic [11:0] block_bits;
  logic [11:0] block_steps;
  logic [3:0]  step_gap;
  logic [8:0]  bytes_with_parity;

  assign handshake   = blk_valid & blk_ready;
  assign running     = state == STATE_RUN;
  assign metric_init = state == STATE_INIT;

  always_comb begin
    case (blk_rs)
      RS_239:  bytes_with_parity = 9'(blk_length) + 9'd16;
      RS_247:  bytes_with_parity = 9'(blk_length) + 9'd8;
      default: bytes_with_parity = 9'(blk_length);
    endcase
  end

  clock_gate u_block_gate (
    .clk         (clk),
    .enable      (handshake),
    .test_enable (scan_en),
    .gated_clk   (block_clk)
  );

  // One step lasts the longer of the ACS pass and the 2r reads
  always_ff @(posedge block_clk) begin
    block_chan   <= blk_chan;
    block_kind   <= blk_kind;
    block_rs     <= blk_rs;
    block_length <= blk_length;
    block_bytes  <= bytes_with_parity;
    block_bits   <= {bytes_with_parity, 3'b000};
    block_steps  <= {bytes_with_parity, 3'b000} + 12'd6;
    case (blk_reps)
      REPS_4:  step_gap <= 4'd8;
      REPS_6:  step_gap <= 4'd12;
      default: step_gap <= 4'(CYCLES);
    endcase
  end

  // Ready stays low from the hand-over to the first idle cycle after the
  // block, so this gate is open whenever the state or a request can change.
  // The last survivor write and beat may still be leaving after that cycle.
  assign control_active = blk_valid | ~blk_ready | acs_active | mem_wr_en | vb_valid;

  clock_gate u_control_gate (
    .clk         (clk),
    .enable      (control_active),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      state     <= STATE_IDLE;
      blk_ready <= 1'b0;
    end else if (blk_valid || !blk_ready) begin
      case (state)
        STATE_IDLE: begin
          if (handshake) begin
            state     <= blk_aborted ? STATE_ABORT : STATE_INIT;
            blk_ready <= 1'b0;
          end else begin
            blk_ready <= 1'b1;
          end
        end
        STATE_INIT: begin
          state <= STATE_RUN;
        end
        default: begin
          if (block_done) begin
            state <= STATE_IDLE;
          end
        end
      endcase
    end
  end

  // ==========================================================================
  // Step requests
  // ==========================================================================
  logic        counter_clk;
  logic [11:0] request_count;
  logic [3:0]  request_gap;
  logic [11:0] floor_step;
  logic [11:0] request_ahead;
  logic        request_room;
  logic        request_now;

  // A step may start only while its survivor slot holds no step that a
  // traceback still has to read. The room is registered, so it is checked
  // against 127 to cover the step requested in the same cycle.
  assign request_ahead = request_count - floor_step;
  assign request_now   = running & (request_count != block_steps)
                       & (request_gap == 4'd0) & request_room;

  clock_gate u_counter_gate (
    .clk         (clk),
    .enable      (metric_init | running),
    .test_enable (scan_en),
    .gated_clk   (counter_clk)
  );

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_step      <= 1'b0;
      rd_last      <= 1'b0;
      request_room <= 1'b0;
    end else if (running || request_room || rd_step) begin
      rd_step      <= request_now;
      rd_last      <= request_now & (request_count == block_steps - 12'd1);
      request_room <= running & (request_ahead < 12'd127);
    end
  end

  always_ff @(posedge counter_clk) begin
    if (metric_init) begin
      request_count <= 12'd0;
      request_gap   <= 4'd0;
    end else if (request_now) begin
      request_count <= request_count + 12'd1;
      request_gap   <= step_gap - 4'd1;
    end else if (request_gap != 4'd0) begin
      request_gap <= request_gap - 4'd1;
    end
  end

  // ==========================================================================
  // Add-compare-select array
  // ==========================================================================
  logic [GROUP_BITS-1:0] group;
  logic                  step_end;
  logic [6:0]            survivor_step;
  logic                  select_load;
  logic                  select_clk;
  logic                  progress_load;
  logic                  progress_clk;

  assign acs_active = bm_valid | (group != '0);
  assign step_end   = acs_active & (group == GROUP_BITS'(CYCLES - 1));

  // Selects and labels also load as a block starts, so that they are set
  // for its first step after a reset
  assign select_load = metric_init | acs_active;

  clock_gate u_select_gate (
    .clk         (clk),
    .enable      (select_load),
    .test_enable (scan_en),
    .gated_clk   (select_clk)
  );

  always_ff @(posedge select_clk or negedge rst_n) begin
    if (!rst_n) begin
      group <= '0;
    end else if (acs_active) begin
      group <= group + 1'b1;
    end
  end

  // Step, survivor write and byte counts
  assign progress_load = metric_init
                       | (running & (step_end | (mem_wr_en & mem_wr_addr[0]) | beat_byte));

  clock_gate u_progress_gate (
    .clk         (clk),
    .enable      (progress_load),
    .test_enable (scan_en),
    .gated_clk   (progress_clk)
  );

  // Survivor slot of the step in the ACS array
  always_ff @(posedge progress_clk) begin
    if (metric_init) begin
      survivor_step <= 7'd0;
    end else if (step_end) begin
      survivor_step <= survivor_step + 7'd1;
    end
  end

  // Path metrics in state order, plus the upper-half results that must
  // wait until the last cycle of the step has read the old upper half
  logic [7:0] metric [64];
  logic [7:0] staged [STAGED];

  logic [HALF-1:0]      decision_low;
  logic [HALF-1:0]      decision_high;
  logic [7:0]           result_low  [HALF];
  logic [7:0]           result_high [HALF];

  logic [GROUP_BITS-1:0] group_next;

  assign group_next = group + GROUP_BITS'(acs_active);

  for (genvar b = 0; b < HALF; b++) begin : g_butterfly
    logic [7:0] metric_even;
    logic [7:0] metric_odd;
    logic [4:0] state_next;
    logic [1:0] label_next;

    // Each butterfly has its own one-hot select, loaded a cycle ahead,
    // because one shared counter reaches the operand muxes only through a
    // deep buffer tree
    (* keep *) logic [CYCLES-1:0] pick;

    // Code bits {c0, c1} of the branch from state 2j with input 0
    assign state_next = 5'(int'(group_next) * HALF + b);
    assign label_next = {state_next[4] ^ state_next[3] ^ state_next[2],
                         state_next[3] ^ state_next[2] ^ state_next[0]};

    always_ff @(posedge select_clk) begin
      if (select_load) begin
        pick <= CYCLES'(1) << group_next;
      end
    end

    always_comb begin
      metric_even = 8'd0;
      metric_odd  = 8'd0;
      for (int g = 0; g < CYCLES; g++) begin
        metric_even = metric_even | ({8{pick[g]}} & metric[g * ACS_UNITS + 2 * b]);
        metric_odd  = metric_odd  | ({8{pick[g]}} & metric[g * ACS_UNITS + 2 * b + 1]);
      end
    end

    for (genvar u = 0; u < 2; u++) begin : g_unit
      logic [3:0] metric_even_branch;
      logic [3:0] metric_odd_branch;
      logic [4:0] delta_odd;
      logic [7:0] operand_a;
      logic [7:0] operand_b;
      logic [7:0] operand_c;
      logic       decision;

      // One-hot label of the even predecessor's branch, a copy per unit
      (* keep *) logic [3:0] branch;

      always_ff @(posedge select_clk) begin
        if (select_load) begin
          branch <= 4'(1) << (label_next ^ {2{1'(u)}});
        end
      end

      // The odd predecessor's branch carries the complement label
      always_comb begin
        metric_even_branch = 4'd0;
        metric_odd_branch  = 4'd0;
        delta_odd          = 5'd0;
        for (int k = 0; k < 4; k++) begin
          metric_even_branch = metric_even_branch | ({4{branch[k]}} & bm_value[k]);
          metric_odd_branch  = metric_odd_branch  | ({4{branch[3-k]}} & bm_value[k]);
          delta_odd          = delta_odd          | ({5{branch[3-k]}} & bm_delta[k]);
        end
      end

      // Kept so that the select follows both sums instead of feeding
      // one adder after the compare
      (* keep *) logic [7:0] candidate_even;
      (* keep *) logic [7:0] candidate_odd;

      assign candidate_even = metric_even + 8'(metric_even_branch);
      assign candidate_odd  = metric_odd + 8'(metric_odd_branch);

      // Sign of odd - even = odd + ~even + 1 + delta, carry-save beside
      // the two sums
      assign operand_a = metric_odd;
      assign operand_b = ~metric_even;
      assign operand_c = {{3{delta_odd[4]}}, delta_odd};

      (* keep *) logic [7:0] save_sum;
      (* keep *) logic [7:0] save_carry;

      assign save_sum   = operand_a ^ operand_b ^ operand_c;
      assign save_carry = {(operand_a[6:0] & operand_b[6:0]) | (operand_a[6:0] & operand_c[6:0])
                           | (operand_b[6:0] & operand_c[6:0]), 1'b1};

      // Carry into bit 7 by a three-level prefix, kept from becoming a
      // ripple: bit pairs 1:0, 3:2 and 5:4, then groups 3:0 and 6:4. Only
      // the terms that the carry reads are kept, since a kept term is built
      // even where nothing reads it.
      (* keep *) logic [2:0] pair_generate;
      (* keep *) logic [2:1] pair_propagate;
      (* keep *) logic       low_generate;
      (* keep *) logic       high_generate;
      (* keep *) logic       high_propagate;
      (* keep *) logic       carry7;

      always_comb begin
        logic [6:0] generate0;
        logic [6:0] propagate0;
        generate0  = save_sum[6:0] & save_carry[6:0];
        propagate0 = save_sum[6:0] ^ save_carry[6:0];
        for (int pair = 0; pair < 3; pair++) begin
          pair_generate[pair] = generate0[2*pair+1] | (propagate0[2*pair+1] & generate0[2*pair]);
        end
        for (int pair = 1; pair < 3; pair++) begin
          pair_propagate[pair] = propagate0[2*pair+1] & propagate0[2*pair];
        end
        low_generate   = pair_generate[1] | (pair_propagate[1] & pair_generate[0]);
        high_generate  = generate0[6] | (propagate0[6] & pair_generate[2]);
        high_propagate = propagate0[6] & pair_propagate[2];
      end

      assign carry7   = high_generate | (high_propagate & low_generate);
      assign decision = save_sum[7] ^ save_carry[7] ^ carry7;

      if (u == 0) begin : g_low
        assign decision_low[b] = decision;
        assign result_low[b]   = decision ? candidate_odd : candidate_even;
      end else begin : g_high
        assign decision_high[b] = decision;
        assign result_high[b]   = decision ? candidate_odd : candidate_even;
      end
    end
  end

  // Metric banks, one clock per cycle of the step
  for (genvar g = 0; g < CYCLES; g++) begin : g_metric_group
    logic metric_clk;

    clock_gate u_metric_gate (
      .clk         (clk),
      .enable      (metric_init | (acs_active & (group == GROUP_BITS'(g)))),
      .test_enable (scan_en),
      .gated_clk   (metric_clk)
    );

    for (genvar b = 0; b < HALF; b++) begin : g_low_slot
      localparam int STATE = g * HALF + b;
      localparam logic [7:0] START = (STATE == 0) ? 8'd0 : METRIC_START;

      logic [7:0] metric_q;

      always_ff @(posedge metric_clk) begin
        metric_q <= metric_init ? START : result_low[b];
      end

      assign metric[STATE] = metric_q;

      if (g < CYCLES - 1) begin : g_stage
        logic [7:0] staged_q;

        always_ff @(posedge metric_clk) begin
          staged_q <= result_high[b];
        end

        assign staged[STATE] = staged_q;
      end
    end

    if (g == CYCLES - 1) begin : g_upper
      for (genvar y = 0; y < 32; y++) begin : g_upper_slot
        logic [7:0] metric_q;

        if (y < STAGED) begin : g_from_stage
          always_ff @(posedge metric_clk) begin
            metric_q <= metric_init ? METRIC_START : staged[y];
          end
        end else begin : g_direct
          always_ff @(posedge metric_clk) begin
            metric_q <= metric_init ? METRIC_START : result_high[y - STAGED];
          end
        end

        assign metric[32 + y] = metric_q;
      end
    end
  end

  // ==========================================================================
  // Survivor writes
  // ==========================================================================
  // Word h of a step holds the decisions of states with bit 4 = h, so a
  // word is complete after half of the step's cycles.
  logic [31:0]     survivor_word;
  logic [11:0]     steps_written;
  logic            word_done;
  logic            word_done_clk;
  logic            word_high;

  assign word_high = group[GROUP_BITS-1];

  if (SLOTS == 1) begin : g_one_slot
    logic slot_clk;

    assign word_done     = acs_active;
    assign word_done_clk = slot_clk;

    clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (acs_active),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      survivor_word <= {decision_high, decision_low};
    end
  end else begin : g_slots
    logic [GROUP_BITS-2:0] slot;

    assign slot      = group[GROUP_BITS-2:0];
    assign word_done = acs_active & (slot == (GROUP_BITS-1)'(SLOTS - 1));

    for (genvar s = 0; s < SLOTS; s++) begin : g_slot
      logic slot_clk;

      clock_gate u_slot_gate (
        .clk         (clk),
        .enable      (acs_active & (slot == (GROUP_BITS-1)'(s))),
        .test_enable (scan_en),
        .gated_clk   (slot_clk)
      );

      logic [ACS_UNITS-1:0] decisions_q;

      always_ff @(posedge slot_clk) begin
        decisions_q <= {decision_high, decision_low};
      end

      assign survivor_word[s*ACS_UNITS +: ACS_UNITS] = decisions_q;

      // The last slot's gate opens exactly on word_done
      if (s == SLOTS - 1) begin : g_last
        assign word_done_clk = slot_clk;
      end
    end
  end

  assign mem_wr_data = survivor_word;

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_wr_en <= 1'b0;
    end else if (word_done || mem_wr_en) begin
      mem_wr_en <= word_done;
    end
  end

  always_ff @(posedge word_done_clk) begin
    if (word_done) begin
      mem_wr_addr <= {survivor_step, word_high};
    end
  end

  always_ff @(posedge progress_clk) begin
    if (metric_init) begin
      steps_written <= 12'd0;
    end else if (mem_wr_en && mem_wr_addr[0]) begin
      steps_written <= steps_written + 12'd1;
    end
  end

  // ==========================================================================
  // Traceback
  // ==========================================================================
  // A regular pass starts at step low + 79 from state 0 and decodes steps
  // low to low + 39 after 40 steps of convergence. Once every step is
  // written, final passes start from state 0 at the last step.
  logic        trace_issuing;
  logic [11:0] trace_step;
  logic [1:0]  trace_count;
  logic [11:0] trace_low;
  logic [11:0] trace_high;
  logic [11:0] next_low;
  logic        trace_last_issue;
  logic        trace_free;
  logic        all_written;
  logic        regular_ready;
  logic        final_ready;
  logic        trace_start;
  logic [11:0] start_step;
  logic [11:0] start_high;
  logic [11:0] regular_end;
  logic        output_empty;
  logic [5:0]  state_now;
  logic        word_select;
  logic        transfer;
  logic        trace_active;
  logic        trace_clk;
  logic        pass_load;
  logic        pass_clk;

  assign trace_last_issue = trace_issuing & (trace_step == trace_low);
  assign trace_free       = ~trace_issuing | trace_last_issue;
  assign all_written      = steps_written == block_steps;
  assign regular_end      = next_low + 12'(TRACE_SPAN);
  assign regular_ready    = ~all_written & (steps_written >= regular_end);
  assign final_ready      = all_written & (next_low < block_bits);
  assign trace_start      = running & trace_free & output_empty & (regular_ready | final_ready);

  always_comb begin
    if (all_written) begin
      start_step = block_steps - 12'd1;
      if (next_low + 12'(TRACE_DECODE) > block_bits) begin
        start_high = block_bits;
      end else begin
        start_high = next_low + 12'(TRACE_DECODE);
      end
    end else begin
      start_step = regular_end - 12'd1;
      start_high = next_low + 12'(TRACE_DECODE);
    end
  end

  assign floor_step = trace_issuing ? trace_low : next_low;

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      trace_issuing <= 1'b0;
    end else if (trace_start) begin
      trace_issuing <= 1'b1;
    end else if (trace_last_issue || !running) begin
      trace_issuing <= 1'b0;
    end
  end

  // Bounds and position of the traceback pass
  assign pass_load = metric_init | trace_start | (running & trace_issuing);

  clock_gate u_pass_gate (
    .clk         (clk),
    .enable      (pass_load),
    .test_enable (scan_en),
    .gated_clk   (pass_clk)
  );

  always_ff @(posedge pass_clk) begin
    if (metric_init) begin
      next_low <= 12'd0;
    end else if (trace_start) begin
      trace_step  <= start_step;
      trace_count <= 2'd0;
      trace_low   <= next_low;
      trace_high  <= start_high;
      next_low    <= start_high;
    end else if (trace_issuing) begin
      trace_step <= trace_step - 12'd1;
      if (trace_count != 2'd3) begin
        trace_count <= trace_count + 2'd1;
      end
    end
  end

  // The word of the next address follows from the state three steps
  // later, which is known by then; the first three come from state 0.
  assign word_select = (trace_count == 2'd3) ? state_now[1] : 1'b0;

  // Read address
  logic trace_first_a;
  logic trace_decode_a;
  logic trace_last_a;
  logic trace_valid_b;
  logic trace_valid_c;

  // Traceback pipeline and decoded bit count
  assign trace_active = trace_issuing | mem_rd_en | trace_valid_b | trace_valid_c | transfer;

  clock_gate u_trace_gate (
    .clk         (clk),
    .enable      (trace_active),
    .test_enable (scan_en),
    .gated_clk   (trace_clk)
  );

  always_ff @(posedge trace_clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_rd_en <= 1'b0;
    end else if (trace_issuing || mem_rd_en) begin
      mem_rd_en <= trace_issuing;
    end
  end

  logic read_clk;

  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (trace_issuing),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (trace_issuing) begin
      mem_rd_addr    <= {trace_step[6:0], word_select};
      trace_first_a  <= trace_count == 2'd0;
      trace_decode_a <= trace_step < trace_high;
      trace_last_a   <= trace_last_issue;
    end
  end

  // Macro access
  logic trace_first_b;
  logic trace_decode_b;
  logic trace_last_b;

  always_ff @(posedge trace_clk or negedge rst_n) begin
    if (!rst_n) begin
      trace_valid_b <= 1'b0;
    end else if (mem_rd_en || trace_valid_b) begin
      trace_valid_b <= mem_rd_en;
    end
  end

  always_ff @(posedge trace_clk) begin
    if (mem_rd_en) begin
      trace_first_b  <= trace_first_a;
      trace_decode_b <= trace_decode_a;
      trace_last_b   <= trace_last_a;
    end
  end

  // Decision word and state update
  logic        word_clk;
  logic [31:0] trace_word;
  logic        trace_first_c;
  logic        trace_decode_c;
  logic        trace_last_c;
  logic [5:0]  trace_state;
  logic [4:0]  decision_index;
  logic        decision_bit;

  clock_gate u_word_gate (
    .clk         (clk),
    .enable      (trace_valid_b),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk) begin
    trace_word     <= mem_rd_data;
    trace_first_c  <= trace_first_b;
    trace_decode_c <= trace_decode_b;
    trace_last_c   <= trace_last_b;
  end

  always_ff @(posedge trace_clk or negedge rst_n) begin
    if (!rst_n) begin
      trace_valid_c <= 1'b0;
    end else if (trace_valid_b || trace_valid_c) begin
      trace_valid_c <= trace_valid_b;
    end
  end

  assign state_now      = trace_first_c ? 6'd0 : trace_state;
  assign decision_index = ((5'(state_now[3:0]) >> HALF_BITS) << (HALF_BITS + 1))
                        | (5'(state_now[5]) << HALF_BITS)
                        | 5'(state_now[3:0] & 4'(HALF - 1));
  assign decision_bit   = trace_word[decision_index];

  always_ff @(posedge trace_clk) begin
    if (trace_valid_c) begin
      trace_state <= {state_now[4:0], decision_bit};
    end
  end

  // ==========================================================================
  // Decoded bits and byte output
  // ==========================================================================
  // Bits leave the traceback newest first and enter at the top, so the
  // oldest bit ends in bit 39 as the MSB of the first byte.
  logic        decoded_clk;
  logic [39:0] decoded_bits;
  logic [5:0]  decoded_count;
  logic        decoded_full;
  logic        decoded_shift;
  logic        output_clk;
  logic [39:0] output_bits;
  logic [2:0]  output_count;
  logic        beat_free;
  logic        beat_abort;
  logic        beat_load;
  logic        vb_clk;
  logic [8:0]  bytes_sent;

  assign decoded_shift = trace_valid_c & trace_decode_c;
  assign transfer      = decoded_full & (output_count == 3'd0);
  assign output_empty  = output_count == 3'd0;

  clock_gate u_decoded_gate (
    .clk         (clk),
    .enable      (decoded_shift),
    .test_enable (scan_en),
    .gated_clk   (decoded_clk)
  );

  always_ff @(posedge decoded_clk) begin
    decoded_bits <= {state_now[5], decoded_bits[39:1]};
  end

  always_ff @(posedge trace_clk or negedge rst_n) begin
    if (!rst_n) begin
      decoded_count <= 6'd0;
      decoded_full  <= 1'b0;
    end else if (transfer) begin
      decoded_count <= 6'd0;
      decoded_full  <= 1'b0;
    end else if (decoded_shift) begin
      decoded_count <= decoded_count + 6'd1;
      decoded_full  <= trace_last_c;
    end
  end

  assign beat_free  = ~vb_valid | vb_ready;
  assign beat_abort = beat_free & (state == STATE_ABORT);
  assign beat_byte  = beat_free & running & (output_count != 3'd0);
  assign beat_load  = beat_abort | beat_byte;
  assign block_done = beat_abort | (beat_byte & (bytes_sent == block_bytes - 9'd1));

  clock_gate u_output_gate (
    .clk         (clk),
    .enable      (transfer | beat_byte),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    if (transfer) begin
      output_bits <= decoded_bits;
    end else begin
      output_bits <= {output_bits[31:0], 8'd0};
    end
  end

  always_ff @(posedge output_clk or negedge rst_n) begin
    if (!rst_n) begin
      output_count <= 3'd0;
    end else if (transfer) begin
      output_count <= decoded_count[5:3];
    end else if (beat_byte) begin
      output_count <= output_count - 3'd1;
    end
  end

  always_ff @(posedge progress_clk) begin
    if (metric_init) begin
      bytes_sent <= 9'd0;
    end else if (beat_byte) begin
      bytes_sent <= bytes_sent + 9'd1;
    end
  end

  clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (beat_load),
    .test_enable (scan_en),
    .gated_clk   (vb_clk)
  );

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      vb_valid <= 1'b0;
    end else if (beat_load) begin
      vb_valid <= 1'b1;
    end else if (vb_ready) begin
      vb_valid <= 1'b0;
    end
  end

  always_ff @(posedge vb_clk or negedge rst_n) begin
    if (!rst_n) begin
      vb_first   <= 1'b0;
      vb_last    <= 1'b0;
      vb_aborted <= 1'b0;
      vb_chan    <= 2'd0;
      vb_kind    <= 1'b0;
      vb_rs      <= 2'd0;
      vb_length  <= 8'd0;
    end else begin
      vb_first   <= beat_abort | (bytes_sent == 9'd0);
      vb_last    <= block_done;
      vb_aborted <= beat_abort;
      vb_chan    <= block_chan;
      vb_kind    <= block_kind;
      vb_rs      <= block_rs;
      vb_length  <= block_length;
    end
  end

  always_ff @(posedge vb_clk) begin
    vb_data <= beat_abort ? 8'd0 : output_bits[39:32];
  end

endmodule
