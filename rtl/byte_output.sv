// ============================================================================
// byte_output.sv : decoded byte stream port and block counters
// ============================================================================

module byte_output
  import plcrx_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,

  input  logic       rb_valid,
  output logic       rb_ready,
  input  logic [7:0] rb_data,
  input  logic       rb_first,
  input  logic       rb_last,
  input  logic [1:0] rb_chan,
  input  logic [3:0] rb_status,
  input  logic [4:0] rb_corrected,

  input  logic       dec_ready,
  output logic       dec_valid,
  output logic [7:0] dec_data,
  output logic [1:0] dec_chan,
  output logic       dec_first,
  output logic       dec_last,
  output logic [3:0] dec_status,

  output logic       ev_block_ok,
  output logic       ev_block_corrected,
  output logic       ev_block_failed,
  output logic       ev_block_aborted,
  output logic [4:0] ev_bytes_corrected
);

  // ==========================================================================
  // Two-entry buffer
  // ==========================================================================
  // Entry: {status, chan, first, last, data}
  logic [1:0][15:0] buffer_word;
  logic             buffer_head;
  logic             buffer_tail;
  logic [1:0]       buffer_count;
  logic [1:0]       buffer_count_next;
  logic             push;
  logic             pop;
  logic             load_out;
  logic [15:0]      head_word;

  assign push      = rb_valid && rb_ready;
  assign load_out  = dec_ready || !dec_valid;
  assign pop       = load_out && buffer_count != 2'd0;
  assign head_word = buffer_word[buffer_head];

  assign buffer_count_next = buffer_count + {1'b0, push} - {1'b0, pop};

  logic push_clk;
  logic pop_clk;
  logic buffer_active;
  logic buffer_clk;

  assign buffer_active = rb_valid || buffer_count != 2'd0 || dec_valid || !rb_ready;

  clock_gate u_push_gate (
    .clk         (clk),
    .enable      (push),
    .test_enable (scan_en),
    .gated_clk   (push_clk)
  );

  clock_gate u_pop_gate (
    .clk         (clk),
    .enable      (pop),
    .test_enable (scan_en),
    .gated_clk   (pop_clk)
  );

  clock_gate u_buffer_gate (
    .clk         (clk),
    .enable      (buffer_active),
    .test_enable (scan_en),
    .gated_clk   (buffer_clk)
  );

  // Ready rises once after reset, and otherwise follows the count
  always_ff @(posedge buffer_clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_count <= 2'd0;
      rb_ready     <= 1'b0;
    end else begin
      if (push || pop) begin
        buffer_count <= buffer_count_next;
      end
      if (push || pop || !rb_ready) begin
        rb_ready <= buffer_count_next != 2'd2;
      end
    end
  end

  always_ff @(posedge push_clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_tail <= 1'b0;
    end else if (push) begin
      buffer_tail <= !buffer_tail;
    end
  end

  always_ff @(posedge push_clk) begin
    if (push) begin
      buffer_word[buffer_tail] <= {rb_status, rb_chan, rb_first, rb_last, rb_data};
    end
  end

  // ==========================================================================
  // Output registers, loaded by dec_ready
  // ==========================================================================
  always_ff @(posedge buffer_clk or negedge rst_n) begin
    if (!rst_n) begin
      dec_valid <= 1'b0;
    end else if (load_out) begin
      dec_valid <= buffer_count != 2'd0;
    end
  end

  // The data fields load only with a byte, so that they stay known while
  // the buffer is empty. The gate's enable carries dec_ready straight from
  // the pin, so that path ends at the gate's setup check.
  always_ff @(posedge pop_clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_head <= 1'b0;
      dec_data    <= 8'd0;
      dec_chan    <= 2'd0;
      dec_first   <= 1'b0;
      dec_last    <= 1'b0;
      dec_status  <= 4'd0;
    end else if (pop) begin
      buffer_head <= !buffer_head;
      dec_data    <= head_word[7:0];
      dec_last    <= head_word[8];
      dec_first   <= head_word[9];
      dec_chan    <= head_word[11:10];
      dec_status  <= head_word[15:12];
    end
  end

  // ==========================================================================
  // Block events, counted as the first byte enters
  // ==========================================================================
  logic block_start;
  logic event_load;
  logic event_clk;

  // A pulse loads as it is set and again to clear. The byte count is
  // nonzero only beside one of the four block pulses.
  assign block_start = push && rb_first;
  assign event_load  = block_start || ev_block_ok || ev_block_corrected
                       || ev_block_failed || ev_block_aborted;

  clock_gate u_event_gate (
    .clk         (clk),
    .enable      (event_load),
    .test_enable (scan_en),
    .gated_clk   (event_clk)
  );

  always_ff @(posedge event_clk or negedge rst_n) begin
    if (!rst_n) begin
      ev_block_ok        <= 1'b0;
      ev_block_corrected <= 1'b0;
      ev_block_failed    <= 1'b0;
      ev_block_aborted   <= 1'b0;
      ev_bytes_corrected <= 5'd0;
    end else if (event_load) begin
      ev_block_ok        <= block_start && rb_status[3:2] == RESULT_OK;
      ev_block_corrected <= block_start && rb_status[3:2] == RESULT_CORRECTED;
      ev_block_failed    <= block_start && rb_status[3:2] == RESULT_FAILED;
      ev_block_aborted   <= block_start && rb_status[3:2] == RESULT_ABORTED;
      ev_bytes_corrected <= block_start ? rb_corrected : 5'd0;
    end
  end

endmodule
