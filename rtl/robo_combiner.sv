// ============================================================================
// robo_combiner.sv : repetition combining and branch metrics
// ============================================================================

module robo_combiner (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,

  // Soft values in read order
  input  logic            ds_valid,
  input  logic [3:0]      ds_value,
  input  logic            ds_first,
  input  logic            ds_last,
  input  logic            ds_bit,

  // Branch metrics at the ACS inputs
  output logic            bm_valid,
  output logic [3:0][3:0] bm_value,
  output logic [3:0][4:0] bm_delta
);

  // --------------------------------------------------------------------------
  // Repetition sum
  // --------------------------------------------------------------------------
  logic signed [6:0] value_ext;
  logic signed [6:0] partial_sum;
  logic signed [6:0] sum_total;
  logic signed [3:0] sum_saturated;

  assign value_ext   = 7'(signed'(ds_value));
  assign sum_total   = ds_first ? value_ext : partial_sum + value_ext;

  always_comb begin
    if (sum_total > 7'sd7) begin
      sum_saturated = 4'sd7;
    end else if (sum_total < -7'sd7) begin
      sum_saturated = -4'sd7;
    end else begin
      sum_saturated = sum_total[3:0];
    end
  end

  logic sum_clk;

  clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (ds_valid),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    partial_sum <= sum_total;
  end

  // --------------------------------------------------------------------------
  // Edge 4: combined value of one coded bit
  // --------------------------------------------------------------------------
  logic              combined_valid;
  logic              combined_bit;
  logic signed [3:0] combined;
  logic signed [3:0] first_combined;
  logic              combined_clk;
  logic              first_clk;

  // Valid bits hold while no soft value arrives or is in flight. Their gate
  // also opens in reset, because a simulation that starts with rst_n low
  // gives the asynchronous clear no edge.
  logic valid_clk;
  logic valid_active;

  assign valid_active = ~rst_n | ds_valid | combined_valid | bm_valid;

  clock_gate u_valid_gate (
    .clk         (clk),
    .enable      (valid_active),
    .test_enable (scan_en),
    .gated_clk   (valid_clk)
  );

  always_ff @(posedge valid_clk or negedge rst_n) begin
    if (!rst_n) begin
      combined_valid <= 1'b0;
    end else if (valid_active) begin
      combined_valid <= ds_valid & ds_last;
    end
  end

  clock_gate u_combined_gate (
    .clk         (clk),
    .enable      (ds_valid & ds_last),
    .test_enable (scan_en),
    .gated_clk   (combined_clk)
  );

  always_ff @(posedge combined_clk) begin
    combined     <= sum_saturated;
    combined_bit <= ds_bit;
  end

  // First coded bit of the step waits for the second
  clock_gate u_first_gate (
    .clk         (clk),
    .enable      (combined_valid & ~combined_bit),
    .test_enable (scan_en),
    .gated_clk   (first_clk)
  );

  always_ff @(posedge first_clk) begin
    first_combined <= combined;
  end

  // --------------------------------------------------------------------------
  // Edge 5: distances of the four hypotheses
  // --------------------------------------------------------------------------
  logic [3:0] distance0 [2];
  logic [3:0] distance1 [2];
  logic signed [4:0] sum_both;
  logic signed [4:0] diff_both;
  logic              load_metrics;
  logic              metric_clk;

  // Hypothesis 0 costs the value when it is positive, hypothesis 1 when negative
  assign distance0[0] = first_combined[3] ? 4'd0 : 4'(first_combined);
  assign distance0[1] = first_combined[3] ? 4'(-first_combined) : 4'd0;
  assign distance1[0] = combined[3] ? 4'd0 : 4'(combined);
  assign distance1[1] = combined[3] ? 4'(-combined) : 4'd0;

  assign sum_both  = 5'(first_combined) + 5'(combined);
  assign diff_both = 5'(first_combined) - 5'(combined);

  assign load_metrics = combined_valid & combined_bit;

  always_ff @(posedge valid_clk or negedge rst_n) begin
    if (!rst_n) begin
      bm_valid <= 1'b0;
    end else if (valid_active) begin
      bm_valid <= load_metrics;
    end
  end

  clock_gate u_metric_gate (
    .clk         (clk),
    .enable      (load_metrics),
    .test_enable (scan_en),
    .gated_clk   (metric_clk)
  );

  // Index {h0, h1}; delta[e] is bm[e] - bm[~e]
  always_ff @(posedge metric_clk) begin
    bm_value[0] <= distance0[0] + distance1[0];
    bm_value[1] <= distance0[0] + distance1[1];
    bm_value[2] <= distance0[1] + distance1[0];
    bm_value[3] <= distance0[1] + distance1[1];
    bm_delta[0] <= sum_both;
    bm_delta[1] <= diff_both;
    bm_delta[2] <= -diff_both;
    bm_delta[3] <= -sum_both;
  end

endmodule
