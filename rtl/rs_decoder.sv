// ============================================================================
// rs_decoder.sv : codeword buffer and shortened RS(255,239/247) decoder
// ============================================================================

module rs_decoder
  import plcrx_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,

  input  logic       vb_valid,
  output logic       vb_ready,
  input  logic [7:0] vb_data,
  input  logic       vb_first,
  input  logic       vb_last,
  input  logic [1:0] vb_chan,
  input  logic       vb_kind,
  input  logic       vb_aborted,
  input  logic [1:0] vb_rs,
  input  logic [7:0] vb_length,

  input  logic       hp_done,
  input  logic       hp_ok,

  output logic       rb_valid,
  input  logic       rb_ready,
  output logic [7:0] rb_data,
  output logic       rb_first,
  output logic       rb_last,
  output logic [1:0] rb_chan,
  output logic [3:0] rb_status,
  output logic [4:0] rb_corrected,

  output logic       mem_wr_en,
  output logic [9:0] mem_wr_addr,
  output logic [7:0] mem_wr_data,
  output logic       mem_rd_en,
  output logic [9:0] mem_rd_addr,
  input  logic [7:0] mem_rd_data
);

  // ==========================================================================
  // GF(256) arithmetic, polynomial 0x11D
  // ==========================================================================
  function automatic logic [7:0] gf_xtime(input logic [7:0] value);
    return {value[6:0], 1'b0} ^ (8'h1D & {8{value[7]}});
  endfunction

  function automatic logic [7:0] gf_mul(input logic [7:0] a, input logic [7:0] b);
    logic [7:0] product;
    logic [7:0] term;
    product = 8'd0;
    term = a;
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      product = product ^ (term & {8{b[bit_index]}});
      term = gf_xtime(term);
    end
    return product;
  endfunction

  function automatic logic [7:0] alpha_pow(input int power);
    logic [7:0] value;
    value = 8'd1;
    for (int count = 0; count < (power % 255); count++)
      value = gf_xtime(value);
    return value;
  endfunction

  // Entry 0 has no inverse and reads as 0
  function automatic logic [2047:0] inverse_table();
    logic [2047:0] table_bits;
    logic [7:0]    value;
    table_bits = '0;
    value = 8'd1;
    for (int power = 0; power < 255; power++) begin
      table_bits[8*value +: 8] = alpha_pow(255 - power);
      value = gf_xtime(value);
    end
    return table_bits;
  endfunction

  localparam logic [2047:0] INVERSE = inverse_table();

  // ==========================================================================
  // Signals
  // ==========================================================================
  typedef enum logic [3:0] {
    DEC_WAIT,
    DEC_DELTA,
    DEC_SCALE,
    DEC_UPDATE,
    DEC_ALIGN,
    DEC_OMEGA,
    DEC_CHECK,
    DEC_CHIEN,
    DEC_DRAIN
  } dec_state_t;

  // Halves of the buffer
  logic [1:0]       half_busy;
  logic [1:0]       half_full;
  logic [1:0]       half_decided;
  logic [1:0]       half_issued;
  logic [1:0]       half_hp_seen;
  logic [1:0]       half_hp_pass;
  logic [1:0][1:0]  half_chan;
  logic [1:0]       half_kind;
  logic [1:0]       half_aborted;
  logic [1:0][1:0]  half_rs;
  logic [1:0][8:0]  half_count;
  logic [1:0][1:0]  half_result;
  logic [1:0][3:0]  half_corrected;
  logic [1:0][8:0]  half_deliver_last;

  // Fill
  logic             fill_half;
  logic             fill_open;
  logic [8:0]       fill_index;
  logic             header_half;
  logic             vb_accept;
  logic             vb_is_rs;
  logic [8:0]       beat_index;
  logic             fill_open_next;
  logic             start_half;
  logic             syn_claim_next;
  logic             fill_clk;
  logic             flag_active;
  logic             flag_clk;

  // Syndromes
  logic [15:0][7:0] syn;
  logic             syn_busy;
  logic             syn_update;
  logic             syn_rotate;
  logic             syn_clk;
  logic [3:0]       syn_turns;
  logic             syn_zero;

  // Decoder control
  dec_state_t       dec_state;
  dec_state_t       dec_state_next;
  logic             dec_half;
  logic [8:0]       dec_count;
  logic [8:0]       dec_parity;
  logic [8:0]       deliver_count;
  logic             dec_is_rs;
  logic             dec_block_ready;
  logic             bm_init;
  logic             finish;
  logic [1:0]       finish_result;
  logic [3:0]       finish_corrected;
  logic             drain_done;
  logic             decode_active;
  logic             state_clk;

  // Key equation
  logic [8:0][7:0]  lambda;
  logic [7:0][7:0]  bpoly;
  logic [7:0]       gamma;
  logic [7:0]       delta;
  logic [4:0]       locator_length;
  logic [3:0]       step;
  logic [8:0]       tap_mask;
  logic             swap;
  logic             swap_now;
  logic             fail;
  logic             t_is_8;
  logic             last_iteration;
  logic [8:0]       select_scale;
  logic [8:0]       select_update;
  logic             select_forney;
  logic [8:0][7:0]  mul_a;
  logic [8:0][7:0]  mul_b;
  logic [8:0][7:0]  mul_p;
  logic [7:0]       product_sum;
  logic             lambda_load;
  logic             bpoly_load;
  logic             lambda_clk;
  logic             bpoly_clk;
  logic             step_restart;
  logic             tap_load;
  logic             tap_clk;
  logic             gamma_load;
  logic             gamma_clk;
  logic             delta_load;
  logic             delta_clk;

  // Chien search and Forney
  logic [8:0]       chien_index;
  logic             chien_advance;
  logic             chien_step;
  logic [7:0]       even0;
  logic [7:0]       odd0;
  logic [7:0]       omega0;
  logic [7:0]       even1;
  logic [7:0]       odd1;
  logic [7:0]       omega1;
  logic             stage2_valid;
  logic             stage2_lane1;
  logic [7:0]       stage2_index;
  logic [7:0]       stage2_even0;
  logic [7:0]       stage2_odd0;
  logic [7:0]       stage2_omega0;
  logic [7:0]       stage2_even1;
  logic [7:0]       stage2_odd1;
  logic [7:0]       stage2_omega1;
  logic             lane0_taken;
  logic             root0;
  logic             root1;
  logic             take0;
  logic             take1;
  logic             root_valid;
  logic [7:0]       root_index;
  logic [7:0]       root_odd;
  logic [7:0]       root_omega;
  logic             push_valid;
  logic [7:0]       push_index;
  logic [7:0]       push_inverse;
  logic [7:0]       push_omega;
  logic             push_bad;
  logic             chien_load;
  logic             chien_clk;
  logic             stage_clk;
  logic             root_clk;
  logic             push_clk;

  // Correction stacks
  logic [1:0][7:0]  stack_top_index;
  logic [1:0][7:0]  stack_top_value;
  logic [1:0][3:0]  stack_count;
  logic [1:0]       stack_push;
  logic [1:0]       stack_pop;
  logic [1:0]       stack_clear;
  logic [1:0]       stack_clk;

  // Readout
  logic             read_half;
  logic [8:0]       read_index;
  logic             issue;
  logic             issue_last;
  logic             issue_hit;
  logic [2:0]       in_flight;
  logic [2:0]       occupancy;
  logic             read0_valid;
  logic             read0_first;
  logic             read0_last;
  logic             read0_half;
  logic [7:0]       read0_fix;
  logic             read1_valid;
  logic             read1_first;
  logic             read1_last;
  logic             read1_half;
  logic [7:0]       read1_fix;
  logic             read2_valid;
  logic             read2_first;
  logic             read2_last;
  logic             read2_half;
  logic [7:0]       read2_fix;
  logic [7:0]       read2_data;
  logic [3:0][7:0]  fifo_data;
  logic [3:0]       fifo_first;
  logic [3:0]       fifo_last;
  logic [3:0]       fifo_half;
  logic [1:0]       fifo_head;
  logic [1:0]       fifo_tail;
  logic [2:0]       fifo_count;
  logic             fifo_pop;
  logic             free_valid;
  logic             free_half;
  logic             readout_active;
  logic             readout_clk;
  logic             issue_clk;
  logic             read1_clk;
  logic             read2_clk;
  logic             fifo_clk;

  // ==========================================================================
  // Fill
  // ==========================================================================
  // The message length follows from the beat count, so vb_length is not used
  assign vb_accept  = vb_valid && vb_ready;
  assign vb_is_rs   = vb_kind == KIND_PAYLOAD && !vb_aborted && (vb_rs == RS_239 || vb_rs == RS_247);
  assign beat_index = vb_first ? 9'd0 : fill_index;

  // Ready is a register, so it is computed for the next cycle
  assign fill_open_next = vb_accept ? !vb_last : fill_open;
  assign start_half     = (vb_accept && vb_last) ? !fill_half : fill_half;
  assign syn_claim_next = syn_busy || (vb_accept && vb_first && vb_is_rs);

  clock_gate u_fill_gate (
    .clk         (clk),
    .enable      (vb_accept),
    .test_enable (scan_en),
    .gated_clk   (fill_clk)
  );

  always_ff @(posedge fill_clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_half   <= 1'b0;
      fill_open   <= 1'b0;
      header_half <= 1'b0;
      fill_index  <= 9'd0;
    end else if (vb_accept) begin
      fill_open  <= fill_open_next;
      fill_index <= beat_index + 9'd1;
      if (vb_last) begin
        fill_half <= !fill_half;
      end
      if (vb_last && vb_kind == KIND_HEADER && !vb_aborted) begin
        header_half <= fill_half;
      end
    end
  end

  // Ready can fall only with a beat, so it is otherwise loaded only while low
  always_ff @(posedge flag_clk or negedge rst_n) begin
    if (!rst_n) begin
      vb_ready  <= 1'b0;
      mem_wr_en <= 1'b0;
    end else begin
      if (vb_accept || !vb_ready) begin
        vb_ready <= fill_open_next || (!half_busy[start_half] && !syn_claim_next);
      end
      if (vb_accept || mem_wr_en) begin
        mem_wr_en <= vb_accept;
      end
    end
  end

  always_ff @(posedge fill_clk) begin
    if (vb_accept) begin
      mem_wr_addr <= {fill_half, beat_index};
      mem_wr_data <= vb_data;
    end
  end

  // ==========================================================================
  // Syndromes S_j = r(alpha^(j+1)), a ring of sixteen
  // ==========================================================================
  assign syn_update = vb_accept && vb_is_rs;
  assign syn_rotate = dec_state == DEC_DELTA || dec_state == DEC_OMEGA
                      || (dec_state == DEC_ALIGN && syn_turns != 4'd0);

  clock_gate u_syn_gate (
    .clk         (clk),
    .enable      (syn_update || syn_rotate),
    .test_enable (scan_en),
    .gated_clk   (syn_clk)
  );

  always_ff @(posedge syn_clk) begin
    for (int j = 0; j < 16; j++) begin
      if (syn_rotate)
        syn[j] <= syn[(j + 1) % 16];
      else
        syn[j] <= (vb_first ? 8'd0 : gf_mul(syn[j], alpha_pow(j + 1))) ^ vb_data;
    end
  end

  always_comb begin
    syn_zero = 1'b1;
    for (int j = 0; j < 16; j++) begin
      if (j < 8 || half_rs[dec_half] == RS_239)
        syn_zero = syn_zero && syn[j] == 8'd0;
    end
  end

  // ==========================================================================
  // Decoder control
  // ==========================================================================
  assign dec_count       = half_count[dec_half];
  assign dec_is_rs       = half_kind[dec_half] == KIND_PAYLOAD && !half_aborted[dec_half]
                           && (half_rs[dec_half] == RS_239 || half_rs[dec_half] == RS_247);
  assign dec_parity      = (half_rs[dec_half] == RS_239) ? 9'd16 : 9'd8;
  assign deliver_count   = dec_is_rs ? dec_count - dec_parity : dec_count;
  assign dec_block_ready = half_full[dec_half] && !half_decided[dec_half];
  assign bm_init         = dec_state == DEC_WAIT && dec_block_ready && dec_is_rs && !syn_zero
                           && dec_count <= 9'd255 && dec_count > dec_parity;
  assign drain_done      = dec_state == DEC_DRAIN && !stage2_valid && !root_valid && !push_valid;
  assign last_iteration  = step == (t_is_8 ? 4'd15 : 4'd7);

  // Outcome of the block under decision
  always_comb begin
    finish           = 1'b0;
    finish_result    = RESULT_OK;
    finish_corrected = 4'd0;
    if (dec_state == DEC_WAIT && dec_block_ready) begin
      if (half_aborted[dec_half]) begin
        finish        = 1'b1;
        finish_result = RESULT_ABORTED;
      end else if (half_kind[dec_half] == KIND_HEADER) begin
        finish        = half_hp_seen[dec_half];
        finish_result = half_hp_pass[dec_half] ? RESULT_OK : RESULT_FAILED;
      end else if (!dec_is_rs) begin
        finish        = 1'b1;
      end else if (dec_count > 9'd255 || dec_count <= dec_parity) begin
        finish        = 1'b1;
        finish_result = RESULT_FAILED;
      end else if (syn_zero) begin
        finish        = 1'b1;
      end
    end else if (dec_state == DEC_CHECK && locator_length > (t_is_8 ? 5'd8 : 5'd4)) begin
      finish        = 1'b1;
      finish_result = RESULT_FAILED;
    end else if (drain_done) begin
      finish = 1'b1;
      if (fail || {1'b0, stack_count[dec_half]} != locator_length) begin
        finish_result = RESULT_FAILED;
      end else begin
        finish_result    = RESULT_CORRECTED;
        finish_corrected = stack_count[dec_half];
      end
    end
  end

  always_comb begin
    dec_state_next = dec_state;
    case (dec_state)
      DEC_WAIT:
        if (bm_init)
          dec_state_next = DEC_DELTA;
      DEC_DELTA:
        dec_state_next = DEC_SCALE;
      DEC_SCALE:
        if (delta != 8'd0)
          dec_state_next = DEC_UPDATE;
        else
          dec_state_next = last_iteration ? DEC_ALIGN : DEC_DELTA;
      DEC_UPDATE:
        dec_state_next = last_iteration ? DEC_ALIGN : DEC_DELTA;
      DEC_ALIGN:
        if (syn_turns == 4'd0)
          dec_state_next = DEC_OMEGA;
      DEC_OMEGA:
        if (step == 4'd7)
          dec_state_next = DEC_CHECK;
      DEC_CHECK:
        dec_state_next = finish ? DEC_WAIT : DEC_CHIEN;
      DEC_CHIEN:
        if (chien_advance && chien_index <= 9'd1)
          dec_state_next = DEC_DRAIN;
      DEC_DRAIN:
        if (drain_done)
          dec_state_next = DEC_WAIT;
    endcase
  end

  // The state leaves DEC_WAIT only for a complete block. The Chien pipeline
  // is empty in DEC_WAIT, because DEC_DRAIN ends only once it is, so its
  // valids share this gate.
  assign decode_active = dec_state != DEC_WAIT || dec_block_ready;

  clock_gate u_state_gate (
    .clk         (clk),
    .enable      (decode_active),
    .test_enable (scan_en),
    .gated_clk   (state_clk)
  );

  // Multiplier selects come from registers, one copy per multiplier, because
  // a state decode driving all 150 operand muxes is too slow for the
  // discrepancy path.
  always_ff @(posedge state_clk or negedge rst_n) begin
    if (!rst_n) begin
      dec_state     <= DEC_WAIT;
      select_scale  <= '0;
      select_update <= '0;
      select_forney <= 1'b0;
    end else if (decode_active) begin
      dec_state     <= dec_state_next;
      select_scale  <= {9{dec_state_next == DEC_SCALE}};
      select_update <= {9{dec_state_next == DEC_UPDATE}};
      select_forney <= dec_state_next == DEC_CHIEN || dec_state_next == DEC_DRAIN;
    end
  end

  // Syndromes are held from the first beat until Omega is known
  always_ff @(posedge flag_clk or negedge rst_n) begin
    if (!rst_n) begin
      syn_busy <= 1'b0;
    end else if (vb_accept && vb_first && vb_is_rs) begin
      syn_busy <= 1'b1;
    end else if ((finish && dec_state == DEC_WAIT && dec_is_rs)
                 || (dec_state == DEC_OMEGA && step == 4'd7)) begin
      syn_busy <= 1'b0;
    end
  end

  always_ff @(posedge state_clk or negedge rst_n) begin
    if (!rst_n) begin
      dec_half       <= 1'b0;
      step           <= 4'd0;
      syn_turns      <= 4'd0;
      locator_length <= 5'd0;
      swap           <= 1'b0;
      fail           <= 1'b0;
      t_is_8         <= 1'b0;
    end else begin
      if (finish) begin
        dec_half <= !dec_half;
      end

      if (bm_init) begin
        syn_turns <= 4'd0;
      end else if (syn_rotate) begin
        syn_turns <= syn_turns + 4'd1;
      end

      // Iteration count, then Omega coefficient count
      if (step_restart) begin
        step <= 4'd0;
      end else if (dec_state_next == DEC_DELTA && dec_state != DEC_WAIT) begin
        step <= step + 4'd1;
      end else if (dec_state == DEC_OMEGA) begin
        step <= step + 4'd1;
      end

      if (bm_init) begin
        locator_length <= 5'd0;
        fail           <= 1'b0;
        t_is_8         <= half_rs[dec_half] == RS_239;
      end
      if (dec_state == DEC_SCALE) begin
        swap <= swap_now;
      end
      if (dec_state == DEC_UPDATE && swap) begin
        locator_length <= {1'b0, step} + 5'd1 - locator_length;
      end
      if (push_valid && push_bad) begin
        fail <= 1'b1;
      end
    end
  end

  // Tap mask and Chien index
  assign step_restart = bm_init || (dec_state == DEC_ALIGN && syn_turns == 4'd0);
  assign tap_load     = step_restart || dec_state == DEC_DELTA || dec_state == DEC_OMEGA;
  assign chien_load   = dec_state == DEC_CHECK || chien_step;

  clock_gate u_tap_gate (
    .clk         (clk),
    .enable      (tap_load),
    .test_enable (scan_en),
    .gated_clk   (tap_clk)
  );

  clock_gate u_chien_gate (
    .clk         (clk),
    .enable      (chien_load),
    .test_enable (scan_en),
    .gated_clk   (chien_clk)
  );

  always_ff @(posedge tap_clk or negedge rst_n) begin
    if (!rst_n) begin
      tap_mask <= 9'd0;
    end else begin
      if (step_restart) begin
        tap_mask <= 9'd1;
      end
      if (dec_state == DEC_DELTA || dec_state == DEC_OMEGA) begin
        tap_mask <= {tap_mask[7:0], 1'b1};
      end
    end
  end

  always_ff @(posedge chien_clk or negedge rst_n) begin
    if (!rst_n) begin
      chien_index <= 9'd0;
    end else if (dec_state == DEC_CHECK) begin
      chien_index <= dec_count - 9'd1;
    end else if (chien_step) begin
      chien_index <= chien_index - 9'd2;
    end
  end

  // ==========================================================================
  // Key equation: inversionless Berlekamp-Massey
  // ==========================================================================
  // A nonzero discrepancy scales B by delta in SCALE, and gamma then follows
  // as gamma * delta, so no product array is stored between SCALE and UPDATE.
  assign swap_now = delta != 8'd0 && {locator_length, 1'b0} <= {2'b00, step};

  // Shared multipliers
  always_comb begin
    for (int i = 0; i < 9; i++) begin
      mul_a[i] = lambda[i];
      mul_b[i] = syn[(16 - i) % 16] & {8{tap_mask[i]}};
      if (select_scale[i]) begin
        mul_a[i] = (i == 8) ? gamma : bpoly[i % 8];
        mul_b[i] = delta;
      end else if (select_update[i]) begin
        mul_b[i] = gamma;
      end
    end
    if (select_forney) begin
      mul_a[0] = push_inverse;
      mul_b[0] = push_omega;
    end
    for (int i = 0; i < 9; i++)
      mul_p[i] = gf_mul(mul_a[i], mul_b[i]);
    product_sum = 8'd0;
    for (int i = 0; i < 9; i++)
      product_sum = product_sum ^ mul_p[i];
  end

  assign gamma_load = bm_init || dec_state == DEC_UPDATE;
  assign delta_load = dec_state == DEC_DELTA || (dec_state == DEC_SCALE && !swap_now);

  clock_gate u_gamma_gate (
    .clk         (clk),
    .enable      (gamma_load),
    .test_enable (scan_en),
    .gated_clk   (gamma_clk)
  );

  clock_gate u_delta_gate (
    .clk         (clk),
    .enable      (delta_load),
    .test_enable (scan_en),
    .gated_clk   (delta_clk)
  );

  always_ff @(posedge gamma_clk) begin
    if (bm_init) begin
      gamma <= 8'd1;
    end else if (dec_state == DEC_UPDATE) begin
      gamma <= delta;
    end
  end

  always_ff @(posedge delta_clk) begin
    if (dec_state == DEC_DELTA) begin
      delta <= product_sum;
    end else if (dec_state == DEC_SCALE && !swap_now) begin
      delta <= mul_p[8];
    end
  end

  assign chien_step  = dec_state == DEC_CHIEN && chien_advance;
  assign lambda_load = bm_init || dec_state == DEC_UPDATE || chien_step;
  assign bpoly_load  = bm_init || dec_state == DEC_SCALE || dec_state == DEC_UPDATE
                       || dec_state == DEC_OMEGA || chien_step;

  clock_gate u_lambda_gate (
    .clk         (clk),
    .enable      (lambda_load),
    .test_enable (scan_en),
    .gated_clk   (lambda_clk)
  );

  clock_gate u_bpoly_gate (
    .clk         (clk),
    .enable      (bpoly_load),
    .test_enable (scan_en),
    .gated_clk   (bpoly_clk)
  );

  // Lambda steps by alpha^(-2k) in the Chien search
  always_ff @(posedge lambda_clk) begin
    for (int i = 0; i < 9; i++) begin
      if (bm_init)
        lambda[i] <= (i == 0) ? 8'd1 : 8'd0;
      else if (dec_state == DEC_UPDATE)
        lambda[i] <= mul_p[i] ^ ((i == 0) ? 8'd0 : bpoly[(i + 7) % 8]);
      else
        lambda[i] <= gf_mul(lambda[i], alpha_pow(255 - 2 * i));
    end
  end

  // B, then Omega from the end of the key equation, stepping by
  // alpha^(-2(k+1)) in the Chien search
  always_ff @(posedge bpoly_clk) begin
    for (int i = 0; i < 8; i++) begin
      if (bm_init)
        bpoly[i] <= (i == 0) ? 8'd1 : 8'd0;
      else if (dec_state == DEC_SCALE && delta != 8'd0)
        bpoly[i] <= mul_p[i];
      else if (dec_state == DEC_SCALE || (dec_state == DEC_UPDATE && !swap))
        bpoly[i] <= (i == 0) ? 8'd0 : bpoly[(i + 7) % 8];
      else if (dec_state == DEC_UPDATE)
        bpoly[i] <= lambda[i];
      else if (dec_state == DEC_OMEGA)
        bpoly[i] <= (i == 7) ? product_sum : bpoly[(i + 1) % 8];
      else
        bpoly[i] <= gf_mul(bpoly[i], alpha_pow(253 - 2 * i));
    end
  end

  // ==========================================================================
  // Chien search, two positions a step from the last byte backwards
  // ==========================================================================
  always_comb begin
    even0  = 8'd0;
    odd0   = 8'd0;
    even1  = 8'd0;
    odd1   = 8'd0;
    omega0 = 8'd0;
    omega1 = 8'd0;
    for (int k = 0; k < 9; k++) begin
      if (k % 2 == 0) begin
        even0 = even0 ^ lambda[k];
        even1 = even1 ^ gf_mul(lambda[k], alpha_pow(255 - k));
      end else begin
        odd0 = odd0 ^ lambda[k];
        odd1 = odd1 ^ gf_mul(lambda[k], alpha_pow(255 - k));
      end
    end
    for (int k = 0; k < 8; k++) begin
      omega0 = omega0 ^ bpoly[k];
      omega1 = omega1 ^ gf_mul(bpoly[k], alpha_pow(254 - k));
    end
  end

  // Two roots in one step take two cycles, lane 0 first
  assign root0         = stage2_valid && stage2_even0 == stage2_odd0;
  assign root1         = stage2_valid && stage2_lane1 && stage2_even1 == stage2_odd1;
  assign take0         = root0 && !lane0_taken;
  assign take1         = root1 && !take0;
  assign chien_advance = !(take0 && root1);

  always_ff @(posedge state_clk or negedge rst_n) begin
    if (!rst_n) begin
      stage2_valid <= 1'b0;
      lane0_taken  <= 1'b0;
      root_valid   <= 1'b0;
      push_valid   <= 1'b0;
    end else begin
      if (chien_advance) begin
        stage2_valid <= dec_state == DEC_CHIEN;
      end
      if (stage2_valid || lane0_taken) begin
        lane0_taken <= take0 && root1;
      end
      if (stage2_valid || root_valid) begin
        root_valid <= take0 || take1;
      end
      if (root_valid || push_valid) begin
        push_valid <= root_valid;
      end
    end
  end

  clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (chien_step),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  clock_gate u_root_gate (
    .clk         (clk),
    .enable      (take0 || take1),
    .test_enable (scan_en),
    .gated_clk   (root_clk)
  );

  clock_gate u_push_gate (
    .clk         (clk),
    .enable      (root_valid),
    .test_enable (scan_en),
    .gated_clk   (push_clk)
  );

  always_ff @(posedge stage_clk) begin
    if (chien_step) begin
      stage2_lane1  <= chien_index != 9'd0;
      stage2_index  <= chien_index[7:0];
      stage2_even0  <= even0;
      stage2_odd0   <= odd0;
      stage2_omega0 <= omega0;
      stage2_even1  <= even1;
      stage2_odd1   <= odd1;
      stage2_omega1 <= omega1;
    end
  end

  always_ff @(posedge root_clk) begin
    if (take0 || take1) begin
      root_index <= take0 ? stage2_index : stage2_index - 8'd1;
      root_odd   <= take0 ? stage2_odd0 : stage2_odd1;
      root_omega <= take0 ? stage2_omega0 : stage2_omega1;
    end
  end

  always_ff @(posedge push_clk) begin
    if (root_valid) begin
      push_index   <= root_index;
      push_inverse <= INVERSE[8*root_odd +: 8];
      push_omega   <= root_omega;
      push_bad     <= root_odd == 8'd0 || root_omega == 8'd0;
    end
  end

  // ==========================================================================
  // Correction stacks, one per half
  // ==========================================================================
  // Roots arrive from the last byte backwards, so the top of a stack is
  // always the next byte to correct on readout.
  always_comb begin
    for (int h = 0; h < 2; h++) begin
      stack_push[h]  = push_valid && dec_half == h[0];
      stack_pop[h]   = issue && issue_hit && read_half == h[0];
      stack_clear[h] = dec_half == h[0]
                       && (bm_init || (finish && finish_result != RESULT_CORRECTED));
    end
  end

  for (genvar h = 0; h < 2; h++) begin : g_stack
    logic [7:0][7:0] entry_index;
    logic [7:0][7:0] entry_value;
    logic [3:0]      count;

    clock_gate u_stack_gate (
      .clk         (clk),
      .enable      (stack_push[h] || stack_pop[h]),
      .test_enable (scan_en),
      .gated_clk   (stack_clk[h])
    );

    always_ff @(posedge stack_clk[h]) begin
      for (int e = 0; e < 8; e++) begin
        if (stack_push[h]) begin
          entry_index[e] <= (e == 0) ? push_index : entry_index[(e + 7) % 8];
          entry_value[e] <= (e == 0) ? mul_p[0] : entry_value[(e + 7) % 8];
        end else begin
          entry_index[e] <= entry_index[(e + 1) % 8];
          entry_value[e] <= entry_value[(e + 1) % 8];
        end
      end
    end

    always_ff @(posedge flag_clk or negedge rst_n) begin
      if (!rst_n) begin
        count <= 4'd0;
      end else if (stack_clear[h]) begin
        count <= 4'd0;
      end else if (stack_push[h]) begin
        count <= count + 4'd1;
      end else if (stack_pop[h]) begin
        count <= count - 4'd1;
      end
    end

    assign stack_top_index[h] = entry_index[0];
    assign stack_top_value[h] = entry_value[0];
    assign stack_count[h]     = count;
  end

  // ==========================================================================
  // Block descriptors
  // ==========================================================================
  // A half is freed when its last byte leaves the output queue
  assign free_valid = fifo_pop && fifo_last[fifo_head];
  assign free_half  = fifo_half[fifo_head];

  // Buffer flags, stack counts and the fill handshake
  assign flag_active = vb_accept || !vb_ready || mem_wr_en || hp_done || decode_active
                       || readout_active;

  clock_gate u_flag_gate (
    .clk         (clk),
    .enable      (flag_active),
    .test_enable (scan_en),
    .gated_clk   (flag_clk)
  );

  always_ff @(posedge flag_clk or negedge rst_n) begin
    if (!rst_n) begin
      half_busy    <= 2'b00;
      half_full    <= 2'b00;
      half_decided <= 2'b00;
      half_issued  <= 2'b00;
      half_hp_seen <= 2'b00;
    end else begin
      for (int h = 0; h < 2; h++) begin
        if (free_valid && free_half == h[0]) begin
          half_busy[h]    <= 1'b0;
          half_full[h]    <= 1'b0;
          half_decided[h] <= 1'b0;
          half_issued[h]  <= 1'b0;
          half_hp_seen[h] <= 1'b0;
        end else begin
          if (vb_accept && vb_first && fill_half == h[0]) begin
            half_busy[h] <= 1'b1;
          end
          if (vb_accept && vb_last && fill_half == h[0]) begin
            half_full[h] <= 1'b1;
          end
          if (hp_done && header_half == h[0]) begin
            half_hp_seen[h] <= 1'b1;
          end
          if (finish && dec_half == h[0]) begin
            half_decided[h] <= 1'b1;
          end
          if (issue && issue_last && read_half == h[0]) begin
            half_issued[h] <= 1'b1;
          end
        end
      end
    end
  end

  always_ff @(posedge fill_clk) begin
    for (int h = 0; h < 2; h++) begin
      if (vb_accept && vb_first && fill_half == h[0]) begin
        half_chan[h]    <= vb_chan;
        half_kind[h]    <= vb_kind;
        half_aborted[h] <= vb_aborted;
        half_rs[h]      <= vb_rs;
      end
    end
  end

  always_ff @(posedge flag_clk) begin
    for (int h = 0; h < 2; h++) begin
      if (hp_done && header_half == h[0]) begin
        half_hp_pass[h] <= hp_ok;
      end
    end
  end

  for (genvar h = 0; h < 2; h++) begin : g_half
    logic       count_load;
    logic       count_clk;
    logic       result_load;
    logic       result_clk;
    logic [8:0] count;
    logic [1:0] result;
    logic [3:0] corrected;
    logic [8:0] deliver_last;

    assign count_load  = vb_accept && vb_last && fill_half == h[0];
    assign result_load = finish && dec_half == h[0];

    clock_gate u_count_gate (
      .clk         (clk),
      .enable      (count_load),
      .test_enable (scan_en),
      .gated_clk   (count_clk)
    );

    clock_gate u_result_gate (
      .clk         (clk),
      .enable      (result_load),
      .test_enable (scan_en),
      .gated_clk   (result_clk)
    );

    always_ff @(posedge count_clk) begin
      if (count_load) begin
        count <= beat_index + 9'd1;
      end
    end

    always_ff @(posedge result_clk) begin
      if (result_load) begin
        result       <= finish_result;
        corrected    <= finish_corrected;
        deliver_last <= (deliver_count == 9'd0 || deliver_count > dec_count) ? 9'd0
                        : deliver_count - 9'd1;
      end
    end

    assign half_count[h]        = count;
    assign half_result[h]       = result;
    assign half_corrected[h]    = corrected;
    assign half_deliver_last[h] = deliver_last;
  end

  // ==========================================================================
  // Readout with correction
  // ==========================================================================
  // Four queue entries cover the three read stages, so a read is issued only
  // when its byte is sure to find a place.
  assign fifo_pop   = rb_valid && rb_ready;
  assign in_flight  = {2'b00, read0_valid} + {2'b00, read1_valid} + {2'b00, read2_valid};
  assign occupancy  = in_flight + fifo_count;
  assign issue_last = read_index == half_deliver_last[read_half];
  assign issue_hit  = stack_count[read_half] != 4'd0
                      && read_index == {1'b0, stack_top_index[read_half]};
  assign issue      = half_decided[read_half] && !half_issued[read_half]
                      && (occupancy < 3'd4 || (occupancy == 3'd4 && fifo_pop));

  // Read stage valids and queue pointers, from the decision until the
  // queue drains
  assign readout_active = (half_decided[read_half] && !half_issued[read_half])
                          || read0_valid || read1_valid || read2_valid || fifo_pop;

  clock_gate u_readout_gate (
    .clk         (clk),
    .enable      (readout_active),
    .test_enable (scan_en),
    .gated_clk   (readout_clk)
  );

  clock_gate u_issue_gate (
    .clk         (clk),
    .enable      (issue),
    .test_enable (scan_en),
    .gated_clk   (issue_clk)
  );

  clock_gate u_read1_gate (
    .clk         (clk),
    .enable      (read0_valid),
    .test_enable (scan_en),
    .gated_clk   (read1_clk)
  );

  clock_gate u_read2_gate (
    .clk         (clk),
    .enable      (read1_valid),
    .test_enable (scan_en),
    .gated_clk   (read2_clk)
  );

  always_ff @(posedge readout_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_half   <= 1'b0;
      mem_rd_en   <= 1'b0;
      read0_valid <= 1'b0;
      read1_valid <= 1'b0;
      read2_valid <= 1'b0;
    end else begin
      if (issue || read0_valid) begin
        mem_rd_en   <= issue;
        read0_valid <= issue;
      end
      if (read0_valid || read1_valid) begin
        read1_valid <= read0_valid;
      end
      if (read1_valid || read2_valid) begin
        read2_valid <= read1_valid;
      end
      if (issue && issue_last) begin
        read_half <= !read_half;
      end
    end
  end

  always_ff @(posedge issue_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_index <= 9'd0;
    end else if (issue) begin
      read_index <= issue_last ? 9'd0 : read_index + 9'd1;
    end
  end

  always_ff @(posedge issue_clk) begin
    if (issue) begin
      mem_rd_addr <= {read_half, read_index};
      read0_first <= read_index == 9'd0;
      read0_last  <= issue_last;
      read0_half  <= read_half;
      read0_fix   <= issue_hit ? stack_top_value[read_half] : 8'd0;
    end
  end

  always_ff @(posedge read1_clk) begin
    if (read0_valid) begin
      read1_first <= read0_first;
      read1_last  <= read0_last;
      read1_half  <= read0_half;
      read1_fix   <= read0_fix;
    end
  end

  always_ff @(posedge read2_clk) begin
    if (read1_valid) begin
      read2_first <= read1_first;
      read2_last  <= read1_last;
      read2_half  <= read1_half;
      read2_fix   <= read1_fix;
      read2_data  <= mem_rd_data;
    end
  end

  // Output queue
  clock_gate u_fifo_gate (
    .clk         (clk),
    .enable      (read2_valid),
    .test_enable (scan_en),
    .gated_clk   (fifo_clk)
  );

  always_ff @(posedge readout_clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_head  <= 2'd0;
      fifo_count <= 3'd0;
    end else begin
      if (fifo_pop) begin
        fifo_head <= fifo_head + 2'd1;
      end
      if (read2_valid || fifo_pop) begin
        fifo_count <= fifo_count + {2'b00, read2_valid} - {2'b00, fifo_pop};
      end
    end
  end

  always_ff @(posedge fifo_clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_tail <= 2'd0;
    end else if (read2_valid) begin
      fifo_tail <= fifo_tail + 2'd1;
    end
  end

  always_ff @(posedge fifo_clk) begin
    if (read2_valid) begin
      fifo_data[fifo_tail]  <= read2_data ^ read2_fix;
      fifo_first[fifo_tail] <= read2_first;
      fifo_last[fifo_tail]  <= read2_last;
      fifo_half[fifo_tail]  <= read2_half;
    end
  end

  assign rb_valid     = fifo_count != 3'd0;
  assign rb_data      = fifo_data[fifo_head];
  assign rb_first     = fifo_first[fifo_head];
  assign rb_last      = fifo_last[fifo_head];
  assign rb_chan      = half_chan[fifo_half[fifo_head]];
  assign rb_status    = {half_result[fifo_half[fifo_head]], 1'b0, half_kind[fifo_half[fifo_head]]};
  assign rb_corrected = {1'b0, half_corrected[fifo_half[fifo_head]]};

endmodule
