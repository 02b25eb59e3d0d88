// ============================================================================
// channel_estimator.sv : preamble channel estimate and estimate readout
// ============================================================================

module channel_estimator
  import plcrx_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic [3:0][2:0]  cfg_est_shift,
  input  logic [3:0][3:0]  cfg_weight_shift,
  input  logic [2:0]       seq_action,

  input  logic             car_valid,
  output logic             car_ready,
  input  logic [31:0]      car_data,
  input  logic [6:0]       car_index,
  input  logic             car_last,
  input  logic [1:0]       car_chan,

  output logic             ce_valid,
  input  logic             ce_ready,
  output logic [31:0]      ce_y,
  output logic [11:0]      ce_h_i,
  output logic [11:0]      ce_h_q,
  output logic [4:0]       ce_weight,
  output logic [2:0]       ce_phase,
  output logic [6:0]       ce_index,
  output logic             ce_last,
  output logic [1:0]       ce_chan,

  input  logic             ph_valid,
  input  logic [1:0]       ph_chan,
  input  logic [6:0]       ph_index,
  input  logic [2:0]       ph_phase,
  input  logic [4:0]       ph_weight,

  output logic [1:0]       mem_wr_en,
  output logic [1:0][3:0]  mem_wr_mask,
  output logic [1:0][7:0]  mem_wr_addr,
  output logic [1:0][31:0] mem_wr_data,
  output logic [1:0]       mem_rd_en,
  output logic [1:0][7:0]  mem_rd_addr,
  input  logic [1:0][31:0] mem_rd_data
);

  // ==========================================================================
  // Preamble signs
  // ==========================================================================
  // Bit j set means s_j = -1
  function automatic logic [127:0] preamble_signs();
    logic [6:0] state;
    logic       feedback;
    state = 7'h7f;
    for (int j = 0; j < 128; j++) begin
      feedback          = state[6] ^ state[5];
      preamble_signs[j] = feedback;
      state             = {state[5:0], feedback};
    end
  endfunction

  localparam logic [127:0] PREAMBLE_SIGNS = preamble_signs();
  localparam int           FIFO_DEPTH     = 4;

  // ==========================================================================
  // Clocks
  // ==========================================================================
  logic pipe_clk;
  logic pipe_active;

  logic car_take;
  logic issue_valid;
  logic return_valid;
  logic old_valid;
  logic new_valid;
  logic abs_valid;
  logic mag_valid;

  assign car_take    = car_valid && car_ready;
  assign pipe_active = car_take || issue_valid || return_valid || old_valid
                    || new_valid || abs_valid || mag_valid || ph_valid;

  clock_gate u_pipe_gate (
    .clk         (clk),
    .enable      (pipe_active),
    .test_enable (scan_en),
    .gated_clk   (pipe_clk)
  );

  // Valid bits, port enables and queue pointers hold while the pipeline is
  // empty, no write is left to end and no entry is taken. Their gate also
  // opens in reset, because a simulation that starts with rst_n low gives
  // the asynchronous clear no edge.
  logic       control_clk;
  logic       control_active;
  logic       pop;
  logic [1:0] write_enable;

  assign control_active = !rst_n || pipe_active || (write_enable != 2'b00) || pop;

  clock_gate u_control_gate (
    .clk         (clk),
    .enable      (control_active),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  // ==========================================================================
  // Carrier acceptance and read issue
  // ==========================================================================
  logic [15:0] issue_y_i;
  logic [15:0] issue_y_q;
  logic [6:0]  issue_index;
  logic [1:0]  issue_chan;
  logic        issue_last;
  logic        issue_preamble;
  logic        issue_first;
  logic        issue_negate;
  logic [2:0]  issue_shift;
  logic [1:0]  read_enable;
  logic [7:0]  read_addr;

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
      read_enable <= 2'b00;
    end else if (control_active) begin
      issue_valid <= car_take;
      read_enable <= {car_take && car_chan[1], car_take && !car_chan[1]};
    end
  end

  always_ff @(posedge pipe_clk) begin
    issue_y_i      <= car_data[31:16];
    issue_y_q      <= car_data[15:0];
    issue_index    <= car_index;
    issue_chan     <= car_chan;
    issue_last     <= car_last;
    issue_preamble <= (seq_action == ACT_PREAMBLE_FIRST) || (seq_action == ACT_PREAMBLE_NEXT);
    issue_first    <= (seq_action == ACT_PREAMBLE_FIRST);
    issue_negate   <= PREAMBLE_SIGNS[car_index];
    issue_shift    <= cfg_est_shift[car_chan];
    read_addr      <= {car_chan[0], car_index};
  end

  assign mem_rd_en      = read_enable;
  assign mem_rd_addr[0] = read_addr;
  assign mem_rd_addr[1] = read_addr;

  // ==========================================================================
  // Preamble term while the read is in flight
  // ==========================================================================
  logic signed [16:0] term_i;
  logic signed [16:0] term_q;

  assign term_i = (issue_negate ? -$signed({issue_y_i[15], issue_y_i})
                                :  $signed({issue_y_i[15], issue_y_i})) >>> issue_shift;
  assign term_q = (issue_negate ? -$signed({issue_y_q[15], issue_y_q})
                                :  $signed({issue_y_q[15], issue_y_q})) >>> issue_shift;

  logic [16:0] return_x_i;
  logic [16:0] return_x_q;
  logic [6:0]  return_index;
  logic [1:0]  return_chan;
  logic        return_last;
  logic        return_preamble;
  logic        return_first;

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n)
      return_valid <= 1'b0;
    else if (control_active)
      return_valid <= issue_valid;
  end

  // Data symbols keep the sample, preamble symbols keep the scaled term
  always_ff @(posedge pipe_clk) begin
    return_x_i      <= issue_preamble ? term_i : {issue_y_i[15], issue_y_i};
    return_x_q      <= issue_preamble ? term_q : {issue_y_q[15], issue_y_q};
    return_index    <= issue_index;
    return_chan     <= issue_chan;
    return_last     <= issue_last;
    return_preamble <= issue_preamble;
    return_first    <= issue_first;
  end

  logic [31:0] read_word;

  assign read_word = return_chan[1] ? mem_rd_data[1] : mem_rd_data[0];

  // ==========================================================================
  // Preamble update
  // ==========================================================================
  function automatic logic signed [11:0] saturate12(input logic signed [17:0] value);
    if (value > 18'sd2047)
      saturate12 = 12'sd2047;
    else if (value < -18'sd2048)
      saturate12 = -12'sd2048;
    else
      saturate12 = value[11:0];
  endfunction

  logic signed [11:0] old_h_i;
  logic signed [11:0] old_h_q;
  logic signed [16:0] old_t_i;
  logic signed [16:0] old_t_q;
  logic               old_first;
  logic [6:0]         old_index;
  logic [1:0]         old_chan;
  logic               old_last;

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n)
      old_valid <= 1'b0;
    else if (control_active)
      old_valid <= return_valid && return_preamble;
  end

  always_ff @(posedge pipe_clk) begin
    old_h_i   <= read_word[11:0];
    old_h_q   <= read_word[23:12];
    old_t_i   <= return_x_i;
    old_t_q   <= return_x_q;
    old_first <= return_first;
    old_index <= return_index;
    old_chan  <= return_chan;
    old_last  <= return_last;
  end

  logic signed [17:0] sum_i;
  logic signed [17:0] sum_q;

  assign sum_i = old_first ? 18'(old_t_i) : 18'(old_h_i) + 18'(old_t_i);
  assign sum_q = old_first ? 18'(old_t_q) : 18'(old_h_q) + 18'(old_t_q);

  logic signed [11:0] new_h_i;
  logic signed [11:0] new_h_q;
  logic [6:0]         new_index;
  logic [1:0]         new_chan;
  logic               new_last;

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n)
      new_valid <= 1'b0;
    else if (control_active)
      new_valid <= old_valid;
  end

  always_ff @(posedge pipe_clk) begin
    new_h_i   <= saturate12(sum_i);
    new_h_q   <= saturate12(sum_q);
    new_index <= old_index;
    new_chan  <= old_chan;
    new_last  <= old_last;
  end

  // Magnitude max + min/2
  logic [11:0] abs_i;
  logic [11:0] abs_q;
  logic [11:0] abs_h_i;
  logic [11:0] abs_h_q;
  logic [6:0]  abs_index;
  logic [1:0]  abs_chan;
  logic        abs_last;

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n)
      abs_valid <= 1'b0;
    else if (control_active)
      abs_valid <= new_valid;
  end

  always_ff @(posedge pipe_clk) begin
    abs_i     <= new_h_i[11] ? 12'(-new_h_i) : 12'(new_h_i);
    abs_q     <= new_h_q[11] ? 12'(-new_h_q) : 12'(new_h_q);
    abs_h_i   <= new_h_i;
    abs_h_q   <= new_h_q;
    abs_index <= new_index;
    abs_chan  <= new_chan;
    abs_last  <= new_last;
  end

  logic [11:0] abs_max;
  logic [11:0] abs_min;

  assign abs_max = (abs_i > abs_q) ? abs_i : abs_q;
  assign abs_min = (abs_i > abs_q) ? abs_q : abs_i;

  logic [12:0] mag;
  logic [11:0] mag_h_i;
  logic [11:0] mag_h_q;
  logic [6:0]  mag_index;
  logic [1:0]  mag_chan;
  logic        mag_last;

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n)
      mag_valid <= 1'b0;
    else if (control_active)
      mag_valid <= abs_valid;
  end

  always_ff @(posedge pipe_clk) begin
    mag       <= 13'(abs_max) + 13'(abs_min >> 1);
    mag_h_i   <= abs_h_i;
    mag_h_q   <= abs_h_q;
    mag_index <= abs_index;
    mag_chan  <= abs_chan;
    mag_last  <= abs_last;
  end

  logic [12:0] mag_scaled;
  logic [4:0]  weight;

  assign mag_scaled = mag >> cfg_weight_shift[mag_chan];
  assign weight     = (mag_scaled > 13'd31) ? 5'd31 : mag_scaled[4:0];

  // ==========================================================================
  // Estimate and phase writes
  // ==========================================================================
  logic [3:0]  write_mask;
  logic [7:0]  write_addr;
  logic [31:0] write_data;

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n)
      write_enable <= 2'b00;
    else if (control_active) begin
      if (ph_valid)
        write_enable <= {ph_chan[1], !ph_chan[1]};
      else if (mag_valid)
        write_enable <= {mag_chan[1], !mag_chan[1]};
      else
        write_enable <= 2'b00;
    end
  end

  always_ff @(posedge pipe_clk) begin
    write_mask         <= ph_valid ? 4'b1000 : 4'b1111;
    write_addr         <= ph_valid ? {ph_chan[0], ph_index} : {mag_chan[0], mag_index};
    write_data[31:24]  <= ph_valid ? {ph_phase, ph_weight} : {3'b000, weight};
    write_data[23:0]   <= {mag_h_q, mag_h_i};
  end

  assign mem_wr_en      = write_enable;
  assign mem_wr_mask[0] = write_mask;
  assign mem_wr_mask[1] = write_mask;
  assign mem_wr_addr[0] = write_addr;
  assign mem_wr_addr[1] = write_addr;
  assign mem_wr_data[0] = write_data;
  assign mem_wr_data[1] = write_data;

  // ==========================================================================
  // Output queue
  // ==========================================================================
  // Entries are filled as read data returns. The last beat of a preamble
  // symbol enters only when its estimate is written, so that the next
  // symbol can never read a word before its update has landed.
  logic       push_return;
  logic       push_last;
  logic       push;
  logic [1:0] push_ptr;
  logic [1:0] pop_ptr;
  logic [2:0] queue_count;
  logic [2:0] credit_count;

  assign push_return = return_valid && !(return_preamble && return_last);
  assign push_last   = mag_valid && mag_last;
  assign push        = push_return || push_last;
  assign pop         = ce_valid && ce_ready;

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      push_ptr     <= 2'd0;
      pop_ptr      <= 2'd0;
      queue_count  <= 3'd0;
      credit_count <= 3'd0;
    end else if (control_active) begin
      if (push)
        push_ptr <= push_ptr + 2'd1;
      if (pop)
        pop_ptr <= pop_ptr + 2'd1;
      queue_count  <= queue_count + 3'(push) - 3'(pop);
      credit_count <= credit_count + 3'(car_take) - 3'(pop);
    end
  end

  assign car_ready = (credit_count < 3'(FIFO_DEPTH));
  assign ce_valid  = (queue_count != 3'd0);

  typedef struct packed {
    logic [31:0] y;
    logic [31:0] word;
    logic [6:0]  index;
    logic        last;
    logic [1:0]  chan;
  } entry_t;

  entry_t [FIFO_DEPTH-1:0] entries;

  for (genvar k = 0; k < FIFO_DEPTH; k++) begin : g_entry
    logic   entry_clk;
    entry_t entry;

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (push && (push_ptr == 2'(k))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry.y     <= {return_x_i[15:0], return_x_q[15:0]};
      entry.word  <= read_word;
      entry.index <= push_last ? mag_index : return_index;
      entry.last  <= push_last || return_last;
      entry.chan  <= push_last ? mag_chan : return_chan;
    end

    assign entries[k] = entry;
  end

  entry_t head;

  assign head      = entries[pop_ptr];
  assign ce_y      = head.y;
  assign ce_h_i    = head.word[11:0];
  assign ce_h_q    = head.word[23:12];
  assign ce_weight = head.word[28:24];
  assign ce_phase  = head.word[31:29];
  assign ce_index  = head.index;
  assign ce_last   = head.last;
  assign ce_chan   = head.chan;

  // ==========================================================================
  // Checks
  // ==========================================================================
  assert property (@(posedge clk) disable iff (!rst_n) !(push_return && push_last));
  assert property (@(posedge clk) disable iff (!rst_n) !(ph_valid && mag_valid));
  assert property (@(posedge clk) disable iff (!rst_n)
                   !((read_enable & write_enable) != 2'b00 && read_addr == write_addr));

endmodule
