// ============================================================================
// acs_compare_tb.sv : ACS decisions against the sign of their candidates
// ============================================================================

`timescale 1ns / 1ps

module acs_compare_tb;

  parameter int ACS_UNITS = 8;

  localparam int HALF       = ACS_UNITS / 2;
  localparam int UNITS      = 2 * HALF;
  localparam int BLOCKS     = 24;
  localparam int MIN_CASES  = 4;

  // ==========================================================================
  // Clock, reset and watchdog
  // ==========================================================================
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  int   cycle = 0;
  int   errors = 0;

  always #6.41 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle > 600000) begin
      $display("ERROR at cycle %0d: watchdog expired", cycle);
      $display("BENCH FAIL");
      $finish;
    end
  end

  // ==========================================================================
  // Random numbers
  // ==========================================================================
  int          seed;
  logic [31:0] random_state;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  // ==========================================================================
  // Device under test
  // ==========================================================================
  logic            blk_valid = 1'b0;
  logic            blk_ready;
  logic [1:0]      blk_chan = '0;
  logic            blk_kind = 1'b0;
  logic [1:0]      blk_reps = '0;
  logic [1:0]      blk_rs = '0;
  logic [7:0]      blk_length = '0;
  logic            rd_step;
  logic            rd_last;
  logic            bm_valid = 1'b0;
  logic [3:0][3:0] bm_value = '0;
  logic [3:0][4:0] bm_delta = '0;
  logic            vb_valid;
  logic            vb_ready = 1'b0;
  logic [7:0]      vb_data;
  logic            vb_first;
  logic            vb_last;
  logic [1:0]      vb_chan;
  logic            vb_kind;
  logic            vb_aborted;
  logic [1:0]      vb_rs;
  logic [7:0]      vb_length;
  logic            surv_wr_en;
  logic [7:0]      surv_wr_addr;
  logic [31:0]     surv_wr_data;
  logic            surv_rd_en;
  logic [7:0]      surv_rd_addr;
  logic [31:0]     surv_rd_data;

  viterbi_decoder #(
    .ACS_UNITS (ACS_UNITS)
  ) dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .blk_valid   (blk_valid),
    .blk_ready   (blk_ready),
    .blk_chan    (blk_chan),
    .blk_kind    (blk_kind),
    .blk_aborted (1'b0),
    .blk_reps    (blk_reps),
    .blk_rs      (blk_rs),
    .blk_length  (blk_length),
    .rd_step     (rd_step),
    .rd_last     (rd_last),
    .bm_valid    (bm_valid),
    .bm_value    (bm_value),
    .bm_delta    (bm_delta),
    .vb_valid    (vb_valid),
    .vb_ready    (vb_ready),
    .vb_data     (vb_data),
    .vb_first    (vb_first),
    .vb_last     (vb_last),
    .vb_chan     (vb_chan),
    .vb_kind     (vb_kind),
    .vb_aborted  (vb_aborted),
    .vb_rs       (vb_rs),
    .vb_length   (vb_length),
    .mem_wr_en   (surv_wr_en),
    .mem_wr_addr (surv_wr_addr),
    .mem_wr_data (surv_wr_data),
    .mem_rd_en   (surv_rd_en),
    .mem_rd_addr (surv_rd_addr),
    .mem_rd_data (surv_rd_data)
  );

  sram_256x32 u_surv_mem (
    .clk     (clk),
    .wr_en   (surv_wr_en),
    .wr_mask (4'hf),
    .wr_addr (surv_wr_addr),
    .wr_data (surv_wr_data),
    .rd_en   (surv_rd_en),
    .rd_addr (surv_rd_addr),
    .rd_data (surv_rd_data)
  );

  // ==========================================================================
  // Blocks
  // ==========================================================================
  int blocks_offered = 0;
  int blocks_done = 0;
  int gap_cycles = 0;
  int read_delay = 7;

  function automatic int reps_of(input logic [1:0] code);
    return (code == 2'd1) ? 4 : (code == 2'd2) ? 6 : 1;
  endfunction

  // Mostly short blocks without repetition, with a long one every eighth
  always @(posedge clk) begin
    if (rst_n) begin
      if (blk_valid && blk_ready) begin
        blk_valid      <= 1'b0;
        read_delay     <= 2 * reps_of(blk_reps) + 5;
        blocks_offered <= blocks_offered + 1;
        gap_cycles     <= next_random() % 30;
      end else if (!blk_valid && blocks_offered < BLOCKS) begin
        if (gap_cycles == 0) begin
          blk_valid  <= 1'b1;
          blk_chan   <= 2'(next_random());
          blk_kind   <= 1'(next_random());
          blk_reps   <= (next_random() % 4 == 0) ? 2'(1 + next_random() % 2) : 2'd0;
          blk_rs     <= 2'(next_random() % 3);
          blk_length <= (blocks_offered % 8 == 7) ? 8'(80 + next_random() % 32)
                                                  : 8'(1 + next_random() % 40);
        end else begin
          gap_cycles <= gap_cycles - 1;
        end
      end
    end
  end

  // ==========================================================================
  // Branch metrics
  // ==========================================================================
  // Each step's metrics arrive a fixed read delay after its request. Soft
  // values are zero or small in most steps, so that many pairs of candidates
  // are equal or one or two counts apart.
  int due_cycles [$];

  function automatic int soft_value();
    int pick;
    int magnitude;
    pick = next_random() % 8;
    if (pick < 3)
      return 0;
    magnitude = (pick < 6) ? 1 + next_random() % 2 : 1 + next_random() % 7;
    return (next_random() % 2 == 0) ? magnitude : -magnitude;
  endfunction

  // Distance form: hypothesis 0 of a coded bit costs a positive soft value,
  // hypothesis 1 a negative one
  task automatic load_metrics();
    int value [2];
    int distance [2][2];
    int metric [4];
    for (int c = 0; c < 2; c++) begin
      value[c] = soft_value();
      distance[c][0] = (value[c] > 0) ? value[c] : 0;
      distance[c][1] = (value[c] < 0) ? -value[c] : 0;
    end
    for (int e = 0; e < 4; e++)
      metric[e] = distance[0][e / 2] + distance[1][e % 2];
    for (int e = 0; e < 4; e++) begin
      bm_value[e] <= 4'(metric[e]);
      bm_delta[e] <= 5'(metric[e] - metric[3 - e]);
    end
  endtask

  always @(posedge clk) begin
    if (!rst_n) begin
      bm_valid <= 1'b0;
      due_cycles.delete();
    end else begin
      if (rd_step)
        due_cycles.push_back(cycle + read_delay);
      if (due_cycles.size() != 0 && due_cycles[0] <= cycle) begin
        void'(due_cycles.pop_front());
        bm_valid <= 1'b1;
        load_metrics();
      end else begin
        bm_valid <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Byte stream
  // ==========================================================================
  always @(posedge clk) begin
    vb_ready <= rst_n && (next_random() % 4 != 0);
    if (rst_n && vb_valid && vb_ready && vb_last)
      blocks_done <= blocks_done + 1;
  end

  // ==========================================================================
  // Decision of every ACS unit
  // ==========================================================================
  // Each unit selects the odd predecessor when candidate_odd - candidate_even
  // is negative and the even one on a tie. The difference is taken modulo
  // 256 and read as signed, which is exact because the candidates of one
  // compare never lie 128 or more apart. Checking starts once the first
  // block has loaded the selects and start metrics.
  logic armed = 1'b0;
  int   checks = 0;
  int   decision_errors = 0;
  int   ties [UNITS];
  int   odd_below [UNITS];
  int   odd_above [UNITS];

  initial begin
    for (int unit = 0; unit < UNITS; unit++) begin
      ties[unit]      = 0;
      odd_below[unit] = 0;
      odd_above[unit] = 0;
    end
  end

  always @(posedge clk) begin
    if (rst_n && dut.running)
      armed <= 1'b1;
  end

  task automatic check_unit(input int butterfly, input int unit_in_pair, input logic [7:0] even,
                            input logic [7:0] odd, input logic decision, input logic active);
    logic [7:0] difference;
    logic       expected;
    int         unit;
    unit       = 2 * butterfly + unit_in_pair;
    difference = odd - even;
    expected   = $signed(difference) < 0;
    checks++;
    if (decision !== expected) begin
      decision_errors++;
      errors++;
      if (decision_errors <= 10)
        $display("ERROR at cycle %0d: ACS unit g_butterfly[%0d].g_unit[%0d] decision %0d, expected %0d for candidates odd %0d, even %0d (difference %0d)",
                 cycle, butterfly, unit_in_pair, decision, expected, odd, even, $signed(difference));
    end
    if (active) begin
      if (difference == 8'd0)
        ties[unit]++;
      else if (difference == 8'hff)
        odd_below[unit]++;
      else if (difference == 8'd1)
        odd_above[unit]++;
    end
  endtask

  for (genvar b = 0; b < HALF; b++) begin : g_butterfly
    for (genvar u = 0; u < 2; u++) begin : g_unit
      always @(negedge clk) begin
        if (armed)
          check_unit(b, u, dut.g_butterfly[b].g_unit[u].candidate_even,
                     dut.g_butterfly[b].g_unit[u].candidate_odd,
                     dut.g_butterfly[b].g_unit[u].decision, dut.acs_active);
      end
    end
  end

  // ==========================================================================
  // Run
  // ==========================================================================
  int fewest_ties;
  int fewest_odd_below;
  int fewest_odd_above;

  initial begin
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    random_state = 32'h9E37_79B9 ^ (32'(seed) * 32'h0101_0101);
    $display("acs_compare_tb: ACS_UNITS %0d, seed %0d, %0d blocks", ACS_UNITS, seed, BLOCKS);

    repeat (12) @(posedge clk);
    rst_n <= 1'b1;

    wait (blocks_done == BLOCKS);
    repeat (20) @(posedge clk);

    // Too few near-ties would leave the carry into bit 7 untested
    fewest_ties      = ties[0];
    fewest_odd_below = odd_below[0];
    fewest_odd_above = odd_above[0];
    for (int unit = 0; unit < UNITS; unit++) begin
      fewest_ties      = (ties[unit] < fewest_ties) ? ties[unit] : fewest_ties;
      fewest_odd_below = (odd_below[unit] < fewest_odd_below) ? odd_below[unit] : fewest_odd_below;
      fewest_odd_above = (odd_above[unit] < fewest_odd_above) ? odd_above[unit] : fewest_odd_above;
      if (ties[unit] < MIN_CASES || odd_below[unit] < MIN_CASES || odd_above[unit] < MIN_CASES) begin
        $display("ERROR at cycle %0d: ACS unit g_butterfly[%0d].g_unit[%0d] met %0d ties and %0d and %0d differences of -1 and +1, fewer than %0d",
                 cycle, unit / 2, unit % 2, ties[unit], odd_below[unit], odd_above[unit], MIN_CASES);
        errors++;
      end
    end

    $display("acs_compare_tb: %0d unit checks, %0d wrong decisions, fewest active ties %0d, -1 %0d, +1 %0d",
             checks, decision_errors, fewest_ties, fewest_odd_below, fewest_odd_above);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
