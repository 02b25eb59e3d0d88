// ============================================================================
// fft_engine.sv : in-place radix-2 DIF FFT over two SRAM banks
// ============================================================================

module fft_engine (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [3:0][8:0]  cfg_first_bin,
  input  logic [3:0][8:0]  cfg_fft_shift,

  // Samples from the input stage
  input  logic             ld_valid,
  output logic             ld_ready,
  input  logic [8:0]       ld_index,
  input  logic [31:0]      ld_data,
  input  logic             ld_last,
  input  logic             ld_good,
  input  logic [1:0]       ld_chan,
  input  logic [1:0]       ld_type,
  input  logic             ld_size512,
  input  logic             ld_resync,

  // Transformed symbol offer
  output logic             sym_valid,
  input  logic             sym_ready,
  input  logic             sym_drop,
  output logic [1:0]       sym_chan,
  output logic [1:0]       sym_type,
  output logic             sym_resync,

  // Window carriers
  output logic             car_valid,
  input  logic             car_ready,
  output logic [31:0]      car_data,
  output logic [6:0]       car_index,
  output logic             car_last,
  output logic [1:0]       car_chan,

  // Working memory, bank 0 and bank 1
  output logic [1:0]       mem_wr_en,
  output logic [1:0][7:0]  mem_wr_addr,
  output logic [1:0][31:0] mem_wr_data,
  output logic [1:0]       mem_rd_en,
  output logic [1:0][7:0]  mem_rd_addr,
  input  logic [1:0][31:0] mem_rd_data
);

  // A sample address a (9 bits) lives in bank ^a, word {base ^ a[8], a[7:1]},
  // where base is the half that holds samples 0 to 255 of the symbol.

  // ==========================================================================
  // Quarter-wave cosine table, round(32767 * cos(2 * pi * i / 512))
  // ==========================================================================
  function automatic logic [14:0] quarter_cosine(input logic [7:0] index);
    case (index)
      8'd0   : quarter_cosine = 15'd32767;
      8'd1   : quarter_cosine = 15'd32765;
      8'd2   : quarter_cosine = 15'd32757;
      8'd3   : quarter_cosine = 15'd32745;
      8'd4   : quarter_cosine = 15'd32728;
      8'd5   : quarter_cosine = 15'd32705;
      8'd6   : quarter_cosine = 15'd32678;
      8'd7   : quarter_cosine = 15'd32646;
      8'd8   : quarter_cosine = 15'd32609;
      8'd9   : quarter_cosine = 15'd32567;
      8'd10  : quarter_cosine = 15'd32521;
      8'd11  : quarter_cosine = 15'd32469;
      8'd12  : quarter_cosine = 15'd32412;
      8'd13  : quarter_cosine = 15'd32351;
      8'd14  : quarter_cosine = 15'd32285;
      8'd15  : quarter_cosine = 15'd32213;
      8'd16  : quarter_cosine = 15'd32137;
      8'd17  : quarter_cosine = 15'd32057;
      8'd18  : quarter_cosine = 15'd31971;
      8'd19  : quarter_cosine = 15'd31880;
      8'd20  : quarter_cosine = 15'd31785;
      8'd21  : quarter_cosine = 15'd31685;
      8'd22  : quarter_cosine = 15'd31580;
      8'd23  : quarter_cosine = 15'd31470;
      8'd24  : quarter_cosine = 15'd31356;
      8'd25  : quarter_cosine = 15'd31237;
      8'd26  : quarter_cosine = 15'd31113;
      8'd27  : quarter_cosine = 15'd30985;
      8'd28  : quarter_cosine = 15'd30852;
      8'd29  : quarter_cosine = 15'd30714;
      8'd30  : quarter_cosine = 15'd30571;
      8'd31  : quarter_cosine = 15'd30424;
      8'd32  : quarter_cosine = 15'd30273;
      8'd33  : quarter_cosine = 15'd30117;
      8'd34  : quarter_cosine = 15'd29956;
      8'd35  : quarter_cosine = 15'd29791;
      8'd36  : quarter_cosine = 15'd29621;
      8'd37  : quarter_cosine = 15'd29447;
      8'd38  : quarter_cosine = 15'd29268;
      8'd39  : quarter_cosine = 15'd29085;
      8'd40  : quarter_cosine = 15'd28898;
      8'd41  : quarter_cosine = 15'd28706;
      8'd42  : quarter_cosine = 15'd28510;
      8'd43  : quarter_cosine = 15'd28310;
      8'd44  : quarter_cosine = 15'd28105;
      8'd45  : quarter_cosine = 15'd27896;
      8'd46  : quarter_cosine = 15'd27683;
      8'd47  : quarter_cosine = 15'd27466;
      8'd48  : quarter_cosine = 15'd27245;
      8'd49  : quarter_cosine = 15'd27019;
      8'd50  : quarter_cosine = 15'd26790;
      8'd51  : quarter_cosine = 15'd26556;
      8'd52  : quarter_cosine = 15'd26319;
      8'd53  : quarter_cosine = 15'd26077;
      8'd54  : quarter_cosine = 15'd25832;
      8'd55  : quarter_cosine = 15'd25582;
      8'd56  : quarter_cosine = 15'd25329;
      8'd57  : quarter_cosine = 15'd25072;
      8'd58  : quarter_cosine = 15'd24811;
      8'd59  : quarter_cosine = 15'd24547;
      8'd60  : quarter_cosine = 15'd24279;
      8'd61  : quarter_cosine = 15'd24007;
      8'd62  : quarter_cosine = 15'd23731;
      8'd63  : quarter_cosine = 15'd23452;
      8'd64  : quarter_cosine = 15'd23170;
      8'd65  : quarter_cosine = 15'd22884;
      8'd66  : quarter_cosine = 15'd22594;
      8'd67  : quarter_cosine = 15'd22301;
      8'd68  : quarter_cosine = 15'd22005;
      8'd69  : quarter_cosine = 15'd21705;
      8'd70  : quarter_cosine = 15'd21403;
      8'd71  : quarter_cosine = 15'd21096;
      8'd72  : quarter_cosine = 15'd20787;
      8'd73  : quarter_cosine = 15'd20475;
      8'd74  : quarter_cosine = 15'd20159;
      8'd75  : quarter_cosine = 15'd19841;
      8'd76  : quarter_cosine = 15'd19519;
      8'd77  : quarter_cosine = 15'd19195;
      8'd78  : quarter_cosine = 15'd18868;
      8'd79  : quarter_cosine = 15'd18537;
      8'd80  : quarter_cosine = 15'd18204;
      8'd81  : quarter_cosine = 15'd17869;
      8'd82  : quarter_cosine = 15'd17530;
      8'd83  : quarter_cosine = 15'd17189;
      8'd84  : quarter_cosine = 15'd16846;
      8'd85  : quarter_cosine = 15'd16499;
      8'd86  : quarter_cosine = 15'd16151;
      8'd87  : quarter_cosine = 15'd15800;
      8'd88  : quarter_cosine = 15'd15446;
      8'd89  : quarter_cosine = 15'd15090;
      8'd90  : quarter_cosine = 15'd14732;
      8'd91  : quarter_cosine = 15'd14372;
      8'd92  : quarter_cosine = 15'd14010;
      8'd93  : quarter_cosine = 15'd13645;
      8'd94  : quarter_cosine = 15'd13279;
      8'd95  : quarter_cosine = 15'd12910;
      8'd96  : quarter_cosine = 15'd12539;
      8'd97  : quarter_cosine = 15'd12167;
      8'd98  : quarter_cosine = 15'd11793;
      8'd99  : quarter_cosine = 15'd11417;
      8'd100 : quarter_cosine = 15'd11039;
      8'd101 : quarter_cosine = 15'd10659;
      8'd102 : quarter_cosine = 15'd10278;
      8'd103 : quarter_cosine = 15'd9896;
      8'd104 : quarter_cosine = 15'd9512;
      8'd105 : quarter_cosine = 15'd9126;
      8'd106 : quarter_cosine = 15'd8739;
      8'd107 : quarter_cosine = 15'd8351;
      8'd108 : quarter_cosine = 15'd7962;
      8'd109 : quarter_cosine = 15'd7571;
      8'd110 : quarter_cosine = 15'd7179;
      8'd111 : quarter_cosine = 15'd6786;
      8'd112 : quarter_cosine = 15'd6393;
      8'd113 : quarter_cosine = 15'd5998;
      8'd114 : quarter_cosine = 15'd5602;
      8'd115 : quarter_cosine = 15'd5205;
      8'd116 : quarter_cosine = 15'd4808;
      8'd117 : quarter_cosine = 15'd4410;
      8'd118 : quarter_cosine = 15'd4011;
      8'd119 : quarter_cosine = 15'd3612;
      8'd120 : quarter_cosine = 15'd3212;
      8'd121 : quarter_cosine = 15'd2811;
      8'd122 : quarter_cosine = 15'd2410;
      8'd123 : quarter_cosine = 15'd2009;
      8'd124 : quarter_cosine = 15'd1608;
      8'd125 : quarter_cosine = 15'd1206;
      8'd126 : quarter_cosine = 15'd804;
      8'd127 : quarter_cosine = 15'd402;
      8'd128 : quarter_cosine = 15'd0;
      default : quarter_cosine = 15'd0;
    endcase
  endfunction

  function automatic logic [15:0] saturate17(input logic signed [16:0] value);
    if (value > 17'sd32767)
      saturate17 = 16'h7fff;
    else if (value < -17'sd32768)
      saturate17 = 16'h8000;
    else
      saturate17 = value[15:0];
  endfunction

  function automatic logic [15:0] saturate19(input logic signed [18:0] value);
    if (value > 19'sd32767)
      saturate19 = 16'h7fff;
    else if (value < -19'sd32768)
      saturate19 = 16'h8000;
    else
      saturate19 = value[15:0];
  endfunction

  function automatic logic parity9(input logic [8:0] address);
    parity9 = ^address;
  endfunction

  // x * m + y * n as a sum and a carry word, modulo 2^34. Synthesis builds a
  // multi-operand sum as a chain of ripple adders, so the 31 rows are reduced
  // here by 3:2 compressors, eight levels in all. Inverting the sign bit of a
  // row adds 2^16 to it, and one constant row takes these offsets back, so that
  // no row needs sign extension.
  function automatic logic [1:0][33:0] carry_save_products(input logic signed [16:0] x,
                                                           input logic [14:0]        m,
                                                           input logic signed [16:0] y,
                                                           input logic [14:0]        n);
    logic [30:0][33:0] level;
    logic [30:0][33:0] reduced;
    logic [16:0]       x_row;
    logic [16:0]       y_row;
    logic [33:0]       correction;
    int                count;
    int                groups;

    // Partial products
    correction = 34'd0;
    for (int k = 0; k < 15; k++) begin
      x_row          = m[k] ? x : 17'd0;
      y_row          = n[k] ? y : 17'd0;
      level[k]       = 34'({~x_row[16], x_row[15:0]}) << k;
      level[15 + k]  = 34'({~y_row[16], y_row[15:0]}) << k;
      correction     = correction - (34'd2 << (16 + k));
    end
    level[30] = correction;

    // Compressor tree, 31 rows to 2
    count = 31;
    for (int step = 0; step < 8; step++) begin
      groups  = count / 3;
      reduced = '0;
      for (int group = 0; group < 10; group++) begin
        if (group < groups) begin
          reduced[2 * group]     = level[3 * group] ^ level[3 * group + 1] ^ level[3 * group + 2];
          reduced[2 * group + 1] = ((level[3 * group] & level[3 * group + 1]) |
                                    (level[3 * group] & level[3 * group + 2]) |
                                    (level[3 * group + 1] & level[3 * group + 2])) << 1;
        end
      end
      for (int rest = 0; rest < 2; rest++) begin
        if (3 * groups + rest < count)
          reduced[2 * groups + rest] = level[3 * groups + rest];
      end
      count = count - groups;
      level = reduced;
    end

    carry_save_products[0] = level[0];
    carry_save_products[1] = level[1];
  endfunction

  // ==========================================================================
  // Symbol slot
  // ==========================================================================
  typedef enum logic [1:0] {
    SLOT_IDLE      = 2'd0,
    SLOT_TRANSFORM = 2'd1,
    SLOT_OFFER     = 2'd2,
    SLOT_READOUT   = 2'd3
  } slot_state_t;

  slot_state_t slot_state;

  logic       load_base;
  logic       load_full;
  logic       load_target;
  logic       load_writes;
  logic       target_busy;
  logic       load_fire;
  logic       load_sample;
  logic       symbol_loaded;
  logic       transform_start;
  logic       transform_done;
  logic       readout_done;

  logic [1:0] next_chan;
  logic [1:0] next_type;
  logic       next_resync;
  logic       next_size512;

  logic       held_base;
  logic       held_size512;
  logic [1:0] held_chan;
  logic [1:0] held_type;
  logic       held_resync;
  logic [8:0] held_first_bin;

  // Load admission
  assign load_writes = !(ld_last && !ld_good);
  assign load_target = load_base ^ ld_index[8];
  assign target_busy = (slot_state != SLOT_IDLE) && (held_size512 || (held_base == load_target));

  // The transform owns every port, so no sample is taken while it runs
  assign ld_ready = (slot_state != SLOT_TRANSFORM) && !load_full && !(load_writes && target_busy);

  assign load_fire       = ld_valid && ld_ready;
  assign load_sample     = load_fire && load_writes;
  assign symbol_loaded   = load_fire && ld_last && ld_good;
  assign transform_start = (slot_state == SLOT_IDLE) && load_full;

  // Slot, issue and port control, gated below
  logic control_clk;
  logic control_active;

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      load_full <= 1'b0;
      load_base <= 1'b0;
    end else begin
      if (symbol_loaded)
        load_full <= 1'b1;
      else if (transform_start)
        load_full <= 1'b0;
      if (transform_start)
        load_base <= !load_base;
    end
  end

  // Slot sequence
  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_state <= SLOT_IDLE;
    end else begin
      case (slot_state)
        SLOT_IDLE: begin
          if (load_full)
            slot_state <= SLOT_TRANSFORM;
        end
        SLOT_TRANSFORM: begin
          if (transform_done)
            slot_state <= SLOT_OFFER;
        end
        SLOT_OFFER: begin
          if (sym_ready)
            slot_state <= sym_drop ? SLOT_IDLE : SLOT_READOUT;
        end
        default: begin
          if (readout_done)
            slot_state <= SLOT_IDLE;
        end
      endcase
    end
  end

  // Symbol descriptors
  logic symbol_clk;
  logic symbol_clock_enable;

  assign symbol_clock_enable = symbol_loaded || transform_start;

  clock_gate u_symbol_gate (
    .clk         (clk),
    .enable      (symbol_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (symbol_clk)
  );

  always_ff @(posedge symbol_clk or negedge rst_n) begin
    if (!rst_n) begin
      next_chan      <= 2'd0;
      next_type      <= 2'd0;
      next_resync    <= 1'b0;
      next_size512   <= 1'b0;
      held_base      <= 1'b0;
      held_size512   <= 1'b0;
      held_chan      <= 2'd0;
      held_type      <= 2'd0;
      held_resync    <= 1'b0;
      held_first_bin <= 9'd0;
    end else begin
      if (symbol_loaded) begin
        next_chan    <= ld_chan;
        next_type    <= ld_type;
        next_resync  <= ld_resync;
        next_size512 <= ld_size512;
      end
      if (transform_start) begin
        held_base      <= load_base;
        held_size512   <= next_size512;
        held_chan      <= next_chan;
        held_type      <= next_type;
        held_resync    <= next_resync;
        held_first_bin <= cfg_first_bin[next_chan];
      end
    end
  end

  assign sym_valid  = (slot_state == SLOT_OFFER);
  assign sym_chan   = held_chan;
  assign sym_type   = held_type;
  assign sym_resync = held_resync;

  // ==========================================================================
  // Butterfly issue
  // ==========================================================================
  logic       issue;
  logic [7:0] butterfly;
  logic [3:0] stage;
  logic [8:0] span;
  logic [7:0] low_mask;
  logic [8:0] shift_schedule;
  logic [7:0] twiddle;
  logic [7:0] twiddle_step;
  logic       stage_end;
  logic       last_stage;

  logic       transform_clk;
  logic       transform_clock_enable;

  assign transform_clock_enable = transform_start || (slot_state == SLOT_TRANSFORM);

  clock_gate u_transform_gate (
    .clk         (clk),
    .enable      (transform_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (transform_clk)
  );

  assign stage_end  = (butterfly[6:0] == 7'h7f) && (butterfly[7] || !held_size512);
  assign last_stage = held_size512 ? (stage == 4'd8) : (stage == 4'd7);

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n)
      issue <= 1'b0;
    else if (transform_start)
      issue <= 1'b1;
    else if (issue && stage_end && last_stage)
      issue <= 1'b0;
  end

  // Butterfly and twiddle counters, then the settings of each stage
  logic issue_clk;
  logic issue_clock_enable;
  logic stage_clk;
  logic stage_clock_enable;

  assign issue_clock_enable = transform_start || issue;
  assign stage_clock_enable = transform_start || (issue && stage_end);

  clock_gate u_issue_gate (
    .clk         (clk),
    .enable      (issue_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (issue_clk)
  );

  clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (stage_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge issue_clk) begin
    if (transform_start || stage_end) begin
      butterfly <= 8'd0;
      twiddle   <= 8'd0;
    end else begin
      butterfly <= butterfly + 8'd1;
      twiddle   <= twiddle + twiddle_step;
    end
  end

  // Stage 0 has span N/2 and twiddle step 512/N in units of 2*pi/512
  always_ff @(posedge stage_clk) begin
    if (transform_start) begin
      stage          <= 4'd0;
      span           <= next_size512 ? 9'h100 : 9'h080;
      low_mask       <= next_size512 ? 8'hff : 8'h7f;
      shift_schedule <= cfg_fft_shift[next_chan];
      twiddle_step   <= next_size512 ? 8'd1 : 8'd2;
    end else begin
      stage          <= stage + 4'd1;
      span           <= span >> 1;
      low_mask       <= low_mask >> 1;
      shift_schedule <= shift_schedule >> 1;
      twiddle_step   <= twiddle_step << 1;
    end
  end

  // Operand addresses: a zero inserted into the butterfly number at the span bit
  logic [8:0] top_address;
  logic [8:0] bottom_address;
  logic       top_bank;
  logic [7:0] top_word;
  logic [7:0] bottom_word;

  assign top_address    = {1'b0, butterfly & low_mask} | ({butterfly, 1'b0} & ~({1'b0, low_mask} | span));
  assign bottom_address = top_address | span;
  assign top_bank       = parity9(top_address);
  assign top_word       = {held_base ^ top_address[8], top_address[7:1]};
  assign bottom_word    = {held_base ^ bottom_address[8], bottom_address[7:1]};

  // ==========================================================================
  // Readout issue
  // ==========================================================================
  logic       readout_start;
  logic       readout_issue;
  logic [7:0] readout_count;
  logic [8:0] readout_bin;
  logic [8:0] readout_address;
  logic       readout_bank;
  logic [7:0] readout_word;
  logic       readout_credit;
  logic [2:0] fifo_count;
  logic       read0_valid;
  logic       read0_bank;
  logic [6:0] read0_index;
  logic       read1_valid;
  logic       read1_bank;
  logic [6:0] read1_index;

  assign readout_start  = (slot_state == SLOT_OFFER) && sym_ready && !sym_drop;
  assign readout_credit = (fifo_count + {2'b00, read0_valid} + {2'b00, read1_valid}) < 3'd4;
  assign readout_issue  = (slot_state == SLOT_READOUT) && !readout_count[7] && readout_credit;

  // Results stand in bit-reversed order
  logic [8:0] reversed512;
  logic [7:0] reversed256;

  always_comb begin
    for (int bit_index = 0; bit_index < 9; bit_index++)
      reversed512[bit_index] = readout_bin[8 - bit_index];
    for (int bit_index = 0; bit_index < 8; bit_index++)
      reversed256[bit_index] = readout_bin[7 - bit_index];
  end

  assign readout_address = held_size512 ? reversed512 : {1'b0, reversed256};

  assign readout_bank = parity9(readout_bin);
  assign readout_word = {held_base ^ readout_address[8], readout_address[7:1]};

  logic readout_clk;

  clock_gate u_readout_gate (
    .clk         (clk),
    .enable      (readout_start || readout_issue),
    .test_enable (scan_en),
    .gated_clk   (readout_clk)
  );

  always_ff @(posedge readout_clk or negedge rst_n) begin
    if (!rst_n) begin
      readout_count <= 8'd0;
      readout_bin   <= 9'd0;
    end else if (readout_start) begin
      readout_count <= 8'd0;
      readout_bin   <= held_size512 ? held_first_bin : {1'b0, held_first_bin[7:0]};
    end else begin
      readout_count <= readout_count + 8'd1;
      if (held_size512)
        readout_bin <= readout_bin + 9'd1;
      else
        readout_bin <= {1'b0, readout_bin[7:0] + 8'd1};
    end
  end

  // ==========================================================================
  // Memory ports
  // ==========================================================================
  logic       port_clk;
  logic       port_clock_enable;
  logic [1:0] read_enable_next;
  logic [7:0] read_address0_next;
  logic [7:0] read_address1_next;

  assign port_clock_enable = transform_clock_enable || readout_issue || load_sample;

  clock_gate u_port_gate (
    .clk         (clk),
    .enable      (port_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (port_clk)
  );

  // Control registers hold while the slot is idle or transforming and no
  // sample, read or write is under way. Their gate also opens in reset,
  // because a simulation that starts with rst_n low gives the asynchronous
  // clear no edge.
  assign control_active = !rst_n || port_clock_enable || slot_state[1]
                       || (mem_rd_en != 2'b00) || (mem_wr_en != 2'b00);

  clock_gate u_control_gate (
    .clk         (clk),
    .enable      (control_active),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  always_comb begin
    read_enable_next   = 2'b00;
    read_address0_next = readout_word;
    read_address1_next = readout_word;
    if (issue) begin
      read_enable_next   = 2'b11;
      read_address0_next = top_bank ? bottom_word : top_word;
      read_address1_next = top_bank ? top_word : bottom_word;
    end else if (readout_issue) begin
      read_enable_next = readout_bank ? 2'b10 : 2'b01;
    end
  end

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n)
      mem_rd_en <= 2'b00;
    else if (control_active)
      mem_rd_en <= read_enable_next;
  end

  always_ff @(posedge port_clk) begin
    mem_rd_addr[0] <= read_address0_next;
    mem_rd_addr[1] <= read_address1_next;
  end

  // ==========================================================================
  // Butterfly pipeline
  // ==========================================================================
  // Stage numbers count cycles from the read address at the macro (p0).
  logic        p0_valid;
  logic        p1_valid;
  logic        p2_valid;
  logic        p3_valid;
  logic        p4_valid;
  logic        p5_valid;
  logic        p6_valid;

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      p0_valid <= 1'b0;
      p1_valid <= 1'b0;
      p2_valid <= 1'b0;
      p3_valid <= 1'b0;
      p4_valid <= 1'b0;
      p5_valid <= 1'b0;
      p6_valid <= 1'b0;
    end else if (control_active) begin
      p0_valid <= issue;
      p1_valid <= p0_valid;
      p2_valid <= p1_valid;
      p3_valid <= p2_valid;
      p4_valid <= p3_valid;
      p5_valid <= p4_valid;
      p6_valid <= p5_valid;
    end
  end

  assign transform_done = (slot_state == SLOT_TRANSFORM) && !issue &&
                          !(p0_valid || p1_valid || p2_valid || p3_valid || p4_valid || p5_valid || p6_valid);

  // Write addresses and stage shift travel with the data
  logic       p0_top_bank;
  logic [7:0] p0_top_word;
  logic [7:0] p0_bottom_word;
  logic [7:0] p0_twiddle;
  logic       p0_shift;
  logic       p1_top_bank;
  logic [7:0] p1_top_word;
  logic [7:0] p1_bottom_word;
  logic       p1_shift;
  logic       p2_top_bank;
  logic [7:0] p2_top_word;
  logic [7:0] p2_bottom_word;
  logic       p2_shift;
  logic       p3_top_bank;
  logic [7:0] p3_top_word;
  logic [7:0] p3_bottom_word;
  logic       p3_shift;
  logic       p4_top_bank;
  logic [7:0] p4_top_word;
  logic [7:0] p4_bottom_word;
  logic       p4_shift;
  logic       p5_top_bank;
  logic [7:0] p5_top_word;
  logic [7:0] p5_bottom_word;
  logic       p5_shift;
  logic       p6_top_bank;
  logic [7:0] p6_top_word;
  logic [7:0] p6_bottom_word;

  always_ff @(posedge transform_clk) begin
    p0_top_bank    <= top_bank;
    p0_top_word    <= top_word;
    p0_bottom_word <= bottom_word;
    p0_twiddle     <= twiddle;
    p0_shift       <= shift_schedule[0];
    p1_top_bank    <= p0_top_bank;
    p1_top_word    <= p0_top_word;
    p1_bottom_word <= p0_bottom_word;
    p1_shift       <= p0_shift;
    p2_top_bank    <= p1_top_bank;
    p2_top_word    <= p1_top_word;
    p2_bottom_word <= p1_bottom_word;
    p2_shift       <= p1_shift;
    p3_top_bank    <= p2_top_bank;
    p3_top_word    <= p2_top_word;
    p3_bottom_word <= p2_bottom_word;
    p3_shift       <= p2_shift;
    p4_top_bank    <= p3_top_bank;
    p4_top_word    <= p3_top_word;
    p4_bottom_word <= p3_bottom_word;
    p4_shift       <= p3_shift;
    p5_top_bank    <= p4_top_bank;
    p5_top_word    <= p4_top_word;
    p5_bottom_word <= p4_bottom_word;
    p5_shift       <= p4_shift;
    p6_top_bank    <= p5_top_bank;
    p6_top_word    <= p5_top_word;
    p6_bottom_word <= p5_bottom_word;
  end

  // Twiddle lookup, W = cos - j sin over the half circle
  logic [7:0]  cos_index;
  logic [7:0]  sin_index;
  logic [7:0]  p1_cos_index;
  logic [7:0]  p1_sin_index;
  logic        p1_cos_negative;
  logic [14:0] p2_cos_magnitude;
  logic [14:0] p2_sin_magnitude;
  logic        p2_cos_negative;

  assign cos_index = p0_twiddle[7] ? (8'd0 - p0_twiddle) : p0_twiddle;
  assign sin_index = p0_twiddle[7] ? {1'b0, p0_twiddle[6:0]} : (8'd128 - p0_twiddle);

  always_ff @(posedge transform_clk) begin
    p1_cos_index     <= cos_index;
    p1_sin_index     <= sin_index;
    p1_cos_negative  <= p0_twiddle[7];
    p2_cos_magnitude <= quarter_cosine(p1_cos_index);
    p2_sin_magnitude <= quarter_cosine(p1_sin_index);
    p2_cos_negative  <= p1_cos_negative;
  end

  // Operand capture, top operand from its own bank
  logic [31:0] p2_top;
  logic [31:0] p2_bottom;

  always_ff @(posedge transform_clk) begin
    p2_top    <= p1_top_bank ? mem_rd_data[1] : mem_rd_data[0];
    p2_bottom <= p1_top_bank ? mem_rd_data[0] : mem_rd_data[1];
  end

  // Sum and difference
  // The sign of cos moves onto the differences that it multiplies, so that
  // both twiddle parts reach the multipliers as 15-bit magnitudes.
  logic signed [15:0] top_i;
  logic signed [15:0] top_q;
  logic signed [15:0] bottom_i;
  logic signed [15:0] bottom_q;
  logic signed [16:0] p3_sum_i;
  logic signed [16:0] p3_sum_q;
  logic signed [16:0] p3_diff_i_cos;
  logic signed [16:0] p3_diff_q_cos;
  logic signed [16:0] p3_diff_q;
  logic signed [16:0] p3_diff_i_negated;
  logic [14:0]        p3_cos_magnitude;
  logic [14:0]        p3_sin_magnitude;

  assign top_i    = p2_top[31:16];
  assign top_q    = p2_top[15:0];
  assign bottom_i = p2_bottom[31:16];
  assign bottom_q = p2_bottom[15:0];

  always_ff @(posedge transform_clk) begin
    p3_sum_i          <= 17'(top_i) + 17'(bottom_i);
    p3_sum_q          <= 17'(top_q) + 17'(bottom_q);
    p3_diff_i_cos     <= p2_cos_negative ? 17'(bottom_i) - 17'(top_i) : 17'(top_i) - 17'(bottom_i);
    p3_diff_q_cos     <= p2_cos_negative ? 17'(bottom_q) - 17'(top_q) : 17'(top_q) - 17'(bottom_q);
    p3_diff_q         <= 17'(top_q) - 17'(bottom_q);
    p3_diff_i_negated <= 17'(bottom_i) - 17'(top_i);
    p3_cos_magnitude  <= p2_cos_magnitude;
    p3_sin_magnitude  <= p2_sin_magnitude;
  end

  // Products in carry-save form
  logic [1:0][33:0] re_rows;
  logic [1:0][33:0] im_rows;
  logic [33:0]      p4_re_sum;
  logic [33:0]      p4_re_carry;
  logic [33:0]      p4_im_sum;
  logic [33:0]      p4_im_carry;
  logic [15:0]      p4_sum_i;
  logic [15:0]      p4_sum_q;

  assign re_rows = carry_save_products(p3_diff_i_cos, p3_cos_magnitude, p3_diff_q, p3_sin_magnitude);
  assign im_rows = carry_save_products(p3_diff_q_cos, p3_cos_magnitude, p3_diff_i_negated, p3_sin_magnitude);

  always_ff @(posedge transform_clk) begin
    p4_re_sum   <= re_rows[0];
    p4_re_carry <= re_rows[1];
    p4_im_sum   <= im_rows[0];
    p4_im_carry <= im_rows[1];
    p4_sum_i    <= p3_shift ? p3_sum_i[16:1] : saturate17(p3_sum_i);
    p4_sum_q    <= p3_shift ? p3_sum_q[16:1] : saturate17(p3_sum_q);
  end

  // Product bits 33:15, with the carry out of bits 14:0 added one stage later
  logic [15:0] re_low;
  logic [15:0] im_low;
  logic [18:0] p5_re_high;
  logic [18:0] p5_im_high;
  logic        p5_re_low_carry;
  logic        p5_im_low_carry;
  logic [15:0] p5_sum_i;
  logic [15:0] p5_sum_q;

  assign re_low = {1'b0, p4_re_sum[14:0]} + {1'b0, p4_re_carry[14:0]};
  assign im_low = {1'b0, p4_im_sum[14:0]} + {1'b0, p4_im_carry[14:0]};

  always_ff @(posedge transform_clk) begin
    p5_re_high      <= p4_re_sum[33:15] + p4_re_carry[33:15];
    p5_im_high      <= p4_im_sum[33:15] + p4_im_carry[33:15];
    p5_re_low_carry <= re_low[15];
    p5_im_low_carry <= im_low[15];
    p5_sum_i        <= p4_sum_i;
    p5_sum_q        <= p4_sum_q;
  end

  logic signed [18:0] p6_product_re;
  logic signed [18:0] p6_product_im;
  logic [15:0]        p6_sum_i;
  logic [15:0]        p6_sum_q;
  logic               p6_shift;

  always_ff @(posedge transform_clk) begin
    p6_product_re <= p5_re_high + 19'(p5_re_low_carry);
    p6_product_im <= p5_im_high + 19'(p5_im_low_carry);
    p6_sum_i      <= p5_sum_i;
    p6_sum_q      <= p5_sum_q;
    p6_shift      <= p5_shift;
  end

  // Difference result, scaled and saturated
  logic [15:0] difference_i;
  logic [15:0] difference_q;

  assign difference_i = p6_shift ? saturate19(p6_product_re >>> 1) : saturate19(p6_product_re);
  assign difference_q = p6_shift ? saturate19(p6_product_im >>> 1) : saturate19(p6_product_im);

  // ==========================================================================
  // Write port: butterfly results or loaded samples
  // ==========================================================================
  logic        load_bank;
  logic [7:0]  load_word;
  logic [1:0]  write_enable_next;
  logic [7:0]  write_address0_next;
  logic [7:0]  write_address1_next;
  logic [31:0] write_data0_next;
  logic [31:0] write_data1_next;

  assign load_bank = parity9(ld_index);
  assign load_word = {load_target, ld_index[7:1]};

  always_comb begin
    write_enable_next   = 2'b00;
    write_address0_next = load_word;
    write_address1_next = load_word;
    write_data0_next    = ld_data;
    write_data1_next    = ld_data;
    if (p6_valid) begin
      write_enable_next   = 2'b11;
      write_address0_next = p6_top_bank ? p6_bottom_word : p6_top_word;
      write_address1_next = p6_top_bank ? p6_top_word : p6_bottom_word;
      write_data0_next    = p6_top_bank ? {difference_i, difference_q} : {p6_sum_i, p6_sum_q};
      write_data1_next    = p6_top_bank ? {p6_sum_i, p6_sum_q} : {difference_i, difference_q};
    end else if (load_sample) begin
      write_enable_next = load_bank ? 2'b10 : 2'b01;
    end
  end

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n)
      mem_wr_en <= 2'b00;
    else if (control_active)
      mem_wr_en <= write_enable_next;
  end

  always_ff @(posedge port_clk) begin
    mem_wr_addr[0] <= write_address0_next;
    mem_wr_addr[1] <= write_address1_next;
    mem_wr_data[0] <= write_data0_next;
    mem_wr_data[1] <= write_data1_next;
  end

  // ==========================================================================
  // Carrier output queue
  // ==========================================================================
  // Four entries cover the two reads in flight, so reads issue every cycle
  // while car_ready stays high.
  logic [3:0][31:0] fifo_data;
  logic [3:0][6:0]  fifo_index;
  logic [1:0]       fifo_write_pointer;
  logic [1:0]       fifo_read_pointer;
  logic             fifo_push;
  logic             fifo_pop;

  // Reads in flight and queue pointers hold while no read is issued or in
  // flight and the queue is empty. Their gate also opens in reset, like the
  // control gate.
  logic carrier_clk;
  logic carrier_active;

  assign carrier_active = !rst_n || readout_issue || read0_valid || read1_valid || car_valid;

  clock_gate u_carrier_gate (
    .clk         (clk),
    .enable      (carrier_active),
    .test_enable (scan_en),
    .gated_clk   (carrier_clk)
  );

  always_ff @(posedge carrier_clk or negedge rst_n) begin
    if (!rst_n) begin
      read0_valid <= 1'b0;
      read1_valid <= 1'b0;
    end else if (carrier_active) begin
      read0_valid <= readout_issue;
      read1_valid <= read0_valid;
    end
  end

  always_ff @(posedge carrier_clk or negedge rst_n) begin
    if (!rst_n) begin
      read0_bank  <= 1'b0;
      read0_index <= 7'd0;
    end else if (readout_issue) begin
      read0_bank  <= readout_bank;
      read0_index <= readout_count[6:0];
    end
  end

  always_ff @(posedge carrier_clk or negedge rst_n) begin
    if (!rst_n) begin
      read1_bank  <= 1'b0;
      read1_index <= 7'd0;
    end else if (read0_valid) begin
      read1_bank  <= read0_bank;
      read1_index <= read0_index;
    end
  end

  assign fifo_push = read1_valid;
  assign fifo_pop  = car_valid && car_ready;

  for (genvar entry = 0; entry < 4; entry++) begin : g_fifo_entry
    logic        entry_clk;
    logic [31:0] entry_data;
    logic [6:0]  entry_index;

    clock_gate u_fifo_gate (
      .clk         (clk),
      .enable      (fifo_push && (fifo_write_pointer == 2'(entry))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_data  <= read1_bank ? mem_rd_data[1] : mem_rd_data[0];
      entry_index <= read1_index;
    end

    assign fifo_data[entry]  = entry_data;
    assign fifo_index[entry] = entry_index;
  end

  always_ff @(posedge carrier_clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_write_pointer <= 2'd0;
      fifo_read_pointer  <= 2'd0;
      fifo_count         <= 3'd0;
    end else if (carrier_active) begin
      if (fifo_push)
        fifo_write_pointer <= fifo_write_pointer + 2'd1;
      if (fifo_pop)
        fifo_read_pointer <= fifo_read_pointer + 2'd1;
      fifo_count <= fifo_count + {2'b00, fifo_push} - {2'b00, fifo_pop};
    end
  end

  assign car_valid    = (fifo_count != 3'd0);
  assign car_data     = fifo_data[fifo_read_pointer];
  assign car_index    = fifo_index[fifo_read_pointer];
  assign car_last     = car_valid && (car_index == 7'd127);
  assign car_chan     = held_chan;
  assign readout_done = fifo_pop && car_last;

endmodule
