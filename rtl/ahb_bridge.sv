// ============================================================================
// ahb_bridge.sv : AHB-Lite slave to register file handshake bridge
// ============================================================================

module ahb_bridge (
  // AHB-Lite
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic        hready,
  input  logic [31:0] hwdata,
  output logic [31:0] hrdata,
  output logic        hreadyout,
  output logic        hresp,

  // Register access
  input  logic        clk,
  input  logic        rst_n,
  output logic        reg_valid,
  output logic        reg_write,
  output logic [11:2] reg_addr,
  output logic [31:0] reg_wdata,
  input  logic        reg_ack,
  input  logic [31:0] reg_rdata,

  // Test
  input  logic        scan_en
);

  // Handshake and held data between the domains
  logic        req;
  logic        ack;
  logic [11:2] address_held;
  logic        write_held;
  logic [31:0] wdata_held;
  logic [31:0] rdata_held;

  // ==========================================================================
  // hclk side
  // ==========================================================================

  // Synchronizers into hclk
  logic ack_seen;
  logic clk_ready;

  sync_bit #(
    .RESET (1'b0)
  ) u_ack_sync (
    .clk   (hclk),
    .rst_n (1'b1),
    .d     (ack),
    .q     (ack_seen)
  );

  sync_bit #(
    .RESET (1'b0)
  ) u_reset_status_sync (
    .clk   (hclk),
    .rst_n (1'b1),
    .d     (rst_n),
    .q     (clk_ready)
  );

  // Address phase decode
  logic transfer;
  logic transfer_error;

  assign transfer       = hsel & hready & htrans[1] & hreadyout;
  assign transfer_error = (hsize != 3'b010) | ~clk_ready;

  // Request hold-off after hresetn.
  // A request cut short by hresetn may still be served by the clk side, and
  // its acknowledge can reach ack_seen until about 105 ns after hresetn falls.
  // The first new request waits four cycles after release, which is one
  // cycle of each synchronizer more than needed, to avoid taking that
  // acknowledge as its own.
  localparam logic [2:0] HOLDOFF_CYCLES = 3'd4;

  logic [2:0] holdoff;
  logic       holdoff_done;

  // Hold-off, response and request hold between transfers. Their gate also
  // opens in reset, because a simulation that starts with hresetn low gives
  // the asynchronous clear no edge.
  logic response_clk;
  logic response_active;
  logic busy;

  assign response_active = ~hresetn | ~holdoff_done | busy | ~hreadyout | hresp | transfer;

  clock_gate u_response_gate (
    .clk         (hclk),
    .enable      (response_active),
    .test_enable (scan_en),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk or negedge hresetn) begin
    if (!hresetn) begin
      holdoff <= HOLDOFF_CYCLES;
    end else if (!holdoff_done) begin
      holdoff <= holdoff - 3'd1;
    end
  end

  assign holdoff_done = (holdoff == 3'd0);

  // Response and request
  logic first_data;

  always_ff @(posedge response_clk or negedge hresetn) begin
    if (!hresetn) begin
      hreadyout  <= 1'b1;
      hresp      <= 1'b0;
      busy       <= 1'b0;
      first_data <= 1'b0;
      req        <= 1'b0;
    end else if (busy) begin
      first_data <= 1'b0;
      if (!clk_ready) begin
        hresp <= 1'b1;
        busy  <= 1'b0;
        req   <= 1'b0;
      end else if (req && ack_seen) begin
        hreadyout <= 1'b1;
        busy      <= 1'b0;
        req       <= 1'b0;
      end else if (!req && !ack_seen && holdoff_done) begin
        req <= 1'b1;
      end
    end else if (!hreadyout) begin
      hreadyout <= 1'b1;
    end else if (transfer) begin
      hreadyout  <= 1'b0;
      hresp      <= transfer_error;
      busy       <= ~transfer_error;
      first_data <= ~transfer_error;
    end else if (hresp) begin
      hresp <= 1'b0;
    end
  end

  // Held address and write flag
  logic address_clk;

  clock_gate u_address_gate (
    .clk         (hclk),
    .enable      (transfer),
    .test_enable (scan_en),
    .gated_clk   (address_clk)
  );

  always_ff @(posedge address_clk) begin
    address_held <= haddr[11:2];
    write_held   <= hwrite;
  end

  // Held write data
  logic wdata_clk;

  clock_gate u_wdata_gate (
    .clk         (hclk),
    .enable      (first_data & write_held),
    .test_enable (scan_en),
    .gated_clk   (wdata_clk)
  );

  always_ff @(posedge wdata_clk) begin
    wdata_held <= hwdata;
  end

  // Read data at the pins
  logic read_done;
  logic hrdata_clk;

  assign read_done = busy & req & ack_seen & ~write_held;

  clock_gate u_hrdata_gate (
    .clk         (hclk),
    .enable      (read_done),
    .test_enable (scan_en),
    .gated_clk   (hrdata_clk)
  );

  always_ff @(posedge hrdata_clk) begin
    hrdata <= rdata_held;
  end

  // ==========================================================================
  // clk side
  // ==========================================================================

  logic req_seen;

  sync_bit #(
    .RESET (1'b1)
  ) u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (req),
    .q     (req_seen)
  );

  // Access sequence.
  // After reset req_seen shows the real request only from the second edge,
  // so the side arms once it has seen the request low after that point.
  // A request left over from before the reset is then never replayed.
  logic [1:0] settle;
  logic       armed;
  logic       serving;
  logic       start;

  assign start = armed & ~serving & ~ack & req_seen;

  // The sequence holds once armed while no request is seen or served. Its
  // gate also opens in reset, like the response gate.
  logic sequence_clk;
  logic sequence_active;

  assign sequence_active = ~rst_n | ~armed | req_seen | serving | ack | reg_valid;

  clock_gate u_sequence_gate (
    .clk         (clk),
    .enable      (sequence_active),
    .test_enable (scan_en),
    .gated_clk   (sequence_clk)
  );

  always_ff @(posedge sequence_clk or negedge rst_n) begin
    if (!rst_n) begin
      settle    <= 2'b00;
      armed     <= 1'b0;
      serving   <= 1'b0;
      ack       <= 1'b0;
      reg_valid <= 1'b0;
    end else if (sequence_active) begin
      settle    <= {settle[0], 1'b1};
      reg_valid <= start;
      if (!armed) begin
        armed <= settle[1] & ~req_seen;
      end else if (ack) begin
        ack <= req_seen;
      end else if (serving) begin
        serving <= ~reg_ack;
        ack     <= reg_ack;
      end else if (req_seen) begin
        serving <= 1'b1;
      end
    end
  end

  // Captured access
  logic capture_clk;

  clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    reg_addr  <= address_held;
    reg_write <= write_held;
    reg_wdata <= wdata_held;
  end

  // Held read data
  logic rdata_clk;

  clock_gate u_rdata_gate (
    .clk         (clk),
    .enable      (serving & reg_ack & ~reg_write),
    .test_enable (scan_en),
    .gated_clk   (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    rdata_held <= reg_rdata;
  end

endmodule
