// ============================================================================
// plcrx_lane.sv : G3-PLC/PRIME receive lane, top level
// ============================================================================

module plcrx_lane #(
  parameter int         ACS_UNITS = 8,
  // Release number, major in [7:4] and minor in [3:0], from the design's defines
  parameter logic [7:0] REVISION  = `PLCRX_REVISION
) (
  // Front end
  input  logic        fe_valid,
  input  logic [15:0] fe_i,
  input  logic [15:0] fe_q,
  input  logic [1:0]  fe_chan,
  input  logic [1:0]  fe_type,
  input  logic        fe_first,
  input  logic        fe_last,
  output logic        fe_ready,

  // Clock and reset
  input  logic        clk,
  input  logic        rst_n,

  // Byte stream
  input  logic        dec_ready,
  output logic        dec_valid,
  output logic [7:0]  dec_data,
  output logic [1:0]  dec_chan,
  output logic        dec_first,
  output logic        dec_last,
  output logic [3:0]  dec_status,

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

  // Test
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // Scan chains are stitched by the layout flow
  assign scan_out = 8'd0;

  // --------------------------------------------------------------------------
  // Reset
  // --------------------------------------------------------------------------
  logic rst_n_sync;

  reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (rst_n_sync)
  );

  // --------------------------------------------------------------------------
  // Register access and configuration
  // --------------------------------------------------------------------------
  logic        reg_valid;
  logic        reg_write;
  logic [11:2] reg_addr;
  logic [31:0] reg_wdata;
  logic        reg_ack;
  logic [31:0] reg_rdata;

  logic [3:0]         cfg_fft512;
  logic [3:0]         cfg_freq_diff;
  logic [3:0][8:0]    cfg_first_bin;
  logic [3:0][8:0]    cfg_fft_shift;
  logic [3:0][2:0]    cfg_est_shift;
  logic [3:0][3:0]    cfg_weight_shift;
  logic [3:0][4:0]    cfg_soft_shift;
  logic [3:0][7:0]    cfg_blank_thr;
  logic [3:0][1:0]    cfg_hdr_mod;
  logic [3:0]         cfg_hdr_diff;
  logic [3:0][1:0]    cfg_hdr_reps;
  logic [3:0][1:0]    cfg_hdr_tonemap;
  logic [3:0][7:0]    cfg_hdr_symbols;
  logic [3:0][127:0]  cfg_tonemap;
  logic [3:0][15:0]   noise_level;

  logic       ev_sym_dropped;
  logic       ev_sym_discarded;
  logic       ev_sample_blanked;
  logic       ev_block_ok;
  logic       ev_block_corrected;
  logic       ev_block_failed;
  logic       ev_block_aborted;
  logic [4:0] ev_bytes_corrected;

  ahb_bridge u_ahb_bridge (
    .hclk       (hclk),
    .hresetn    (hresetn),
    .hsel       (hsel),
    .haddr      (haddr),
    .htrans     (htrans),
    .hwrite     (hwrite),
    .hsize      (hsize),
    .hready     (hready),
    .hwdata     (hwdata),
    .hrdata     (hrdata),
    .hreadyout  (hreadyout),
    .hresp      (hresp),
    .clk        (clk),
    .rst_n      (rst_n_sync),
    .scan_en    (scan_en),
    .reg_valid  (reg_valid),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata)
  );

  register_file #(
    .ACS_UNITS (ACS_UNITS),
    .REVISION  (REVISION)
  ) u_register_file (
    .clk                (clk),
    .rst_n              (rst_n_sync),
    .scan_en            (scan_en),
    .reg_valid          (reg_valid),
    .reg_write          (reg_write),
    .reg_addr           (reg_addr),
    .reg_wdata          (reg_wdata),
    .reg_ack            (reg_ack),
    .reg_rdata          (reg_rdata),
    .cfg_fft512         (cfg_fft512),
    .cfg_freq_diff      (cfg_freq_diff),
    .cfg_first_bin      (cfg_first_bin),
    .cfg_fft_shift      (cfg_fft_shift),
    .cfg_est_shift      (cfg_est_shift),
    .cfg_weight_shift   (cfg_weight_shift),
    .cfg_soft_shift     (cfg_soft_shift),
    .cfg_blank_thr      (cfg_blank_thr),
    .cfg_hdr_mod        (cfg_hdr_mod),
    .cfg_hdr_diff       (cfg_hdr_diff),
    .cfg_hdr_reps       (cfg_hdr_reps),
    .cfg_hdr_tonemap    (cfg_hdr_tonemap),
    .cfg_hdr_symbols    (cfg_hdr_symbols),
    .cfg_tonemap        (cfg_tonemap),
    .noise_level        (noise_level),
    .ev_sym_dropped     (ev_sym_dropped),
    .ev_sym_discarded   (ev_sym_discarded),
    .ev_sample_blanked  (ev_sample_blanked),
    .ev_block_ok        (ev_block_ok),
    .ev_block_corrected (ev_block_corrected),
    .ev_block_failed    (ev_block_failed),
    .ev_block_aborted   (ev_block_aborted),
    .ev_bytes_corrected (ev_bytes_corrected)
  );

  // --------------------------------------------------------------------------
  // Input stage and FFT
  // --------------------------------------------------------------------------
  logic        ld_valid;
  logic        ld_ready;
  logic [8:0]  ld_index;
  logic [31:0] ld_data;
  logic        ld_last;
  logic        ld_good;
  logic [1:0]  ld_chan;
  logic [1:0]  ld_type;
  logic        ld_size512;
  logic        ld_resync;

  input_stage u_input_stage (
    .clk               (clk),
    .rst_n             (rst_n_sync),
    .scan_en           (scan_en),
    .fe_valid          (fe_valid),
    .fe_i              (fe_i),
    .fe_q              (fe_q),
    .fe_chan           (fe_chan),
    .fe_type           (fe_type),
    .fe_first          (fe_first),
    .fe_last           (fe_last),
    .fe_ready          (fe_ready),
    .cfg_fft512        (cfg_fft512),
    .cfg_blank_thr     (cfg_blank_thr),
    .noise_level       (noise_level),
    .ev_sym_dropped    (ev_sym_dropped),
    .ev_sample_blanked (ev_sample_blanked),
    .ld_valid          (ld_valid),
    .ld_ready          (ld_ready),
    .ld_index          (ld_index),
    .ld_data           (ld_data),
    .ld_last           (ld_last),
    .ld_good           (ld_good),
    .ld_chan           (ld_chan),
    .ld_type           (ld_type),
    .ld_size512        (ld_size512),
    .ld_resync         (ld_resync)
  );

  logic [1:0]       fft_wr_en;
  logic [1:0][7:0]  fft_wr_addr;
  logic [1:0][31:0] fft_wr_data;
  logic [1:0]       fft_rd_en;
  logic [1:0][7:0]  fft_rd_addr;
  logic [1:0][31:0] fft_rd_data;

  logic        sym_valid;
  logic        sym_ready;
  logic        sym_drop;
  logic [1:0]  sym_chan;
  logic [1:0]  sym_type;
  logic        sym_resync;

  logic        car_valid;
  logic        car_ready;
  logic [31:0] car_data;
  logic [6:0]  car_index;
  logic        car_last;
  logic [1:0]  car_chan;

  fft_engine u_fft_engine (
    .clk           (clk),
    .rst_n         (rst_n_sync),
    .scan_en       (scan_en),
    .cfg_first_bin (cfg_first_bin),
    .cfg_fft_shift (cfg_fft_shift),
    .ld_valid      (ld_valid),
    .ld_ready      (ld_ready),
    .ld_index      (ld_index),
    .ld_data       (ld_data),
    .ld_last       (ld_last),
    .ld_good       (ld_good),
    .ld_chan       (ld_chan),
    .ld_type       (ld_type),
    .ld_size512    (ld_size512),
    .ld_resync     (ld_resync),
    .sym_valid     (sym_valid),
    .sym_ready     (sym_ready),
    .sym_drop      (sym_drop),
    .sym_chan      (sym_chan),
    .sym_type      (sym_type),
    .sym_resync    (sym_resync),
    .car_valid     (car_valid),
    .car_ready     (car_ready),
    .car_data      (car_data),
    .car_index     (car_index),
    .car_last      (car_last),
    .car_chan      (car_chan),
    .mem_wr_en     (fft_wr_en),
    .mem_wr_addr   (fft_wr_addr),
    .mem_wr_data   (fft_wr_data),
    .mem_rd_en     (fft_rd_en),
    .mem_rd_addr   (fft_rd_addr),
    .mem_rd_data   (fft_rd_data)
  );

  sram_256x32 u_fft_mem0 (
    .clk     (clk),
    .wr_en   (fft_wr_en[0]),
    .wr_mask (4'hf),
    .wr_addr (fft_wr_addr[0]),
    .wr_data (fft_wr_data[0]),
    .rd_en   (fft_rd_en[0]),
    .rd_addr (fft_rd_addr[0]),
    .rd_data (fft_rd_data[0])
  );

  sram_256x32 u_fft_mem1 (
    .clk     (clk),
    .wr_en   (fft_wr_en[1]),
    .wr_mask (4'hf),
    .wr_addr (fft_wr_addr[1]),
    .wr_data (fft_wr_data[1]),
    .rd_en   (fft_rd_en[1]),
    .rd_addr (fft_rd_addr[1]),
    .rd_data (fft_rd_data[1])
  );

  // --------------------------------------------------------------------------
  // Channel estimator and demapper
  // --------------------------------------------------------------------------
  logic [1:0]       est_wr_en;
  logic [1:0][3:0]  est_wr_mask;
  logic [1:0][7:0]  est_wr_addr;
  logic [1:0][31:0] est_wr_data;
  logic [1:0]       est_rd_en;
  logic [1:0][7:0]  est_rd_addr;
  logic [1:0][31:0] est_rd_data;

  logic [2:0]  seq_action;

  logic        ce_valid;
  logic        ce_ready;
  logic [31:0] ce_y;
  logic [11:0] ce_h_i;
  logic [11:0] ce_h_q;
  logic [4:0]  ce_weight;
  logic [2:0]  ce_phase;
  logic [6:0]  ce_index;
  logic        ce_last;
  logic [1:0]  ce_chan;

  logic        ph_valid;
  logic [1:0]  ph_chan;
  logic [6:0]  ph_index;
  logic [2:0]  ph_phase;
  logic [4:0]  ph_weight;

  channel_estimator u_channel_estimator (
    .clk              (clk),
    .rst_n            (rst_n_sync),
    .scan_en          (scan_en),
    .cfg_est_shift    (cfg_est_shift),
    .cfg_weight_shift (cfg_weight_shift),
    .seq_action       (seq_action),
    .car_valid        (car_valid),
    .car_ready        (car_ready),
    .car_data         (car_data),
    .car_index        (car_index),
    .car_last         (car_last),
    .car_chan         (car_chan),
    .ce_valid         (ce_valid),
    .ce_ready         (ce_ready),
    .ce_y             (ce_y),
    .ce_h_i           (ce_h_i),
    .ce_h_q           (ce_h_q),
    .ce_weight        (ce_weight),
    .ce_phase         (ce_phase),
    .ce_index         (ce_index),
    .ce_last          (ce_last),
    .ce_chan          (ce_chan),
    .ph_valid         (ph_valid),
    .ph_chan          (ph_chan),
    .ph_index         (ph_index),
    .ph_phase         (ph_phase),
    .ph_weight        (ph_weight),
    .mem_wr_en        (est_wr_en),
    .mem_wr_mask      (est_wr_mask),
    .mem_wr_addr      (est_wr_addr),
    .mem_wr_data      (est_wr_data),
    .mem_rd_en        (est_rd_en),
    .mem_rd_addr      (est_rd_addr),
    .mem_rd_data      (est_rd_data)
  );

  sram_256x32 u_est_mem0 (
    .clk     (clk),
    .wr_en   (est_wr_en[0]),
    .wr_mask (est_wr_mask[0]),
    .wr_addr (est_wr_addr[0]),
    .wr_data (est_wr_data[0]),
    .rd_en   (est_rd_en[0]),
    .rd_addr (est_rd_addr[0]),
    .rd_data (est_rd_data[0])
  );

  sram_256x32 u_est_mem1 (
    .clk     (clk),
    .wr_en   (est_wr_en[1]),
    .wr_mask (est_wr_mask[1]),
    .wr_addr (est_wr_addr[1]),
    .wr_data (est_wr_data[1]),
    .rd_en   (est_rd_en[1]),
    .rd_addr (est_rd_addr[1]),
    .rd_data (est_rd_data[1])
  );

  // Decoded header settings, by channel
  logic [3:0]      hp_result_valid;
  logic [3:0]      hp_result_ok;
  logic [3:0]      hp_oversize;
  logic [3:0][1:0] hp_pay_mod;
  logic [3:0]      hp_pay_diff;
  logic [3:0][1:0] hp_pay_reps;
  logic [3:0][1:0] hp_pay_rs;
  logic [3:0][1:0] hp_pay_tonemap;
  logic [3:0][7:0] hp_pay_symbols;
  logic [3:0][7:0] hp_pay_length;
  logic [3:0]      hp_take;

  // Soft values and block commands into the deinterleaver
  logic        soft_valid;
  logic        soft_ready;
  logic [2:0]  soft_op;
  logic [1:0]  soft_chan;
  logic [3:0]  soft_value;
  logic        soft_kind;
  logic [7:0]  soft_symbols;
  logic [1:0]  soft_reps;
  logic [1:0]  soft_rs;
  logic [7:0]  soft_length;
  logic [3:0]  buf_busy;
  logic [3:0]  blk_overflow;

  demapper u_demapper (
    .clk              (clk),
    .rst_n            (rst_n_sync),
    .scan_en          (scan_en),
    .cfg_freq_diff    (cfg_freq_diff),
    .cfg_soft_shift   (cfg_soft_shift),
    .cfg_hdr_mod      (cfg_hdr_mod),
    .cfg_hdr_diff     (cfg_hdr_diff),
    .cfg_hdr_reps     (cfg_hdr_reps),
    .cfg_hdr_tonemap  (cfg_hdr_tonemap),
    .cfg_hdr_symbols  (cfg_hdr_symbols),
    .cfg_tonemap      (cfg_tonemap),
    .sym_valid        (sym_valid),
    .sym_ready        (sym_ready),
    .sym_drop         (sym_drop),
    .sym_chan         (sym_chan),
    .sym_type         (sym_type),
    .sym_resync       (sym_resync),
    .seq_action       (seq_action),
    .ce_valid         (ce_valid),
    .ce_ready         (ce_ready),
    .ce_y             (ce_y),
    .ce_h_i           (ce_h_i),
    .ce_h_q           (ce_h_q),
    .ce_weight        (ce_weight),
    .ce_phase         (ce_phase),
    .ce_index         (ce_index),
    .ce_last          (ce_last),
    .ce_chan          (ce_chan),
    .ph_valid         (ph_valid),
    .ph_chan          (ph_chan),
    .ph_index         (ph_index),
    .ph_phase         (ph_phase),
    .ph_weight        (ph_weight),
    .hp_result_valid  (hp_result_valid),
    .hp_result_ok     (hp_result_ok),
    .hp_oversize      (hp_oversize),
    .hp_pay_mod       (hp_pay_mod),
    .hp_pay_diff      (hp_pay_diff),
    .hp_pay_reps      (hp_pay_reps),
    .hp_pay_rs        (hp_pay_rs),
    .hp_pay_tonemap   (hp_pay_tonemap),
    .hp_pay_symbols   (hp_pay_symbols),
    .hp_pay_length    (hp_pay_length),
    .hp_take          (hp_take),
    .soft_valid       (soft_valid),
    .soft_ready       (soft_ready),
    .soft_op          (soft_op),
    .soft_chan        (soft_chan),
    .soft_value       (soft_value),
    .soft_kind        (soft_kind),
    .soft_symbols     (soft_symbols),
    .soft_reps        (soft_reps),
    .soft_rs          (soft_rs),
    .soft_length      (soft_length),
    .buf_busy         (buf_busy),
    .blk_overflow     (blk_overflow),
    .ev_sym_discarded (ev_sym_discarded)
  );

  // --------------------------------------------------------------------------
  // Deinterleaver, repetition combiner and Viterbi decoder
  // --------------------------------------------------------------------------
  logic [3:0]       dint_wr_en;
  logic [3:0][7:0]  dint_wr_addr;
  logic [3:0][31:0] dint_wr_data;
  logic [3:0]       dint_rd_en;
  logic [3:0][7:0]  dint_rd_addr;
  logic [3:0][31:0] dint_rd_data;

  logic        blk_valid;
  logic        blk_ready;
  logic [1:0]  blk_chan;
  logic        blk_kind;
  logic        blk_aborted;
  logic [1:0]  blk_reps;
  logic [1:0]  blk_rs;
  logic [7:0]  blk_length;

  logic        rd_step;
  logic        rd_last;
  logic        ds_valid;
  logic [3:0]  ds_value;
  logic        ds_first;
  logic        ds_last;
  logic        ds_bit;

  logic            bm_valid;
  logic [3:0][3:0] bm_value;
  logic [3:0][4:0] bm_delta;

  deinterleaver u_deinterleaver (
    .clk          (clk),
    .rst_n        (rst_n_sync),
    .scan_en      (scan_en),
    .soft_valid   (soft_valid),
    .soft_ready   (soft_ready),
    .soft_op      (soft_op),
    .soft_chan    (soft_chan),
    .soft_value   (soft_value),
    .soft_kind    (soft_kind),
    .soft_symbols (soft_symbols),
    .soft_reps    (soft_reps),
    .soft_rs      (soft_rs),
    .soft_length  (soft_length),
    .buf_busy     (buf_busy),
    .blk_overflow (blk_overflow),
    .blk_valid    (blk_valid),
    .blk_ready    (blk_ready),
    .blk_chan     (blk_chan),
    .blk_kind     (blk_kind),
    .blk_aborted  (blk_aborted),
    .blk_reps     (blk_reps),
    .blk_rs       (blk_rs),
    .blk_length   (blk_length),
    .rd_step      (rd_step),
    .rd_last      (rd_last),
    .ds_valid     (ds_valid),
    .ds_value     (ds_value),
    .ds_first     (ds_first),
    .ds_last      (ds_last),
    .ds_bit       (ds_bit),
    .mem_wr_en    (dint_wr_en),
    .mem_wr_addr  (dint_wr_addr),
    .mem_wr_data  (dint_wr_data),
    .mem_rd_en    (dint_rd_en),
    .mem_rd_addr  (dint_rd_addr),
    .mem_rd_data  (dint_rd_data)
  );

  sram_256x32 u_deint_mem0 (
    .clk     (clk),
    .wr_en   (dint_wr_en[0]),
    .wr_mask (4'hf),
    .wr_addr (dint_wr_addr[0]),
    .wr_data (dint_wr_data[0]),
    .rd_en   (dint_rd_en[0]),
    .rd_addr (dint_rd_addr[0]),
    .rd_data (dint_rd_data[0])
  );

  sram_256x32 u_deint_mem1 (
    .clk     (clk),
    .wr_en   (dint_wr_en[1]),
    .wr_mask (4'hf),
    .wr_addr (dint_wr_addr[1]),
    .wr_data (dint_wr_data[1]),
    .rd_en   (dint_rd_en[1]),
    .rd_addr (dint_rd_addr[1]),
    .rd_data (dint_rd_data[1])
  );

  sram_256x32 u_deint_mem2 (
    .clk     (clk),
    .wr_en   (dint_wr_en[2]),
    .wr_mask (4'hf),
    .wr_addr (dint_wr_addr[2]),
    .wr_data (dint_wr_data[2]),
    .rd_en   (dint_rd_en[2]),
    .rd_addr (dint_rd_addr[2]),
    .rd_data (dint_rd_data[2])
  );

  sram_256x32 u_deint_mem3 (
    .clk     (clk),
    .wr_en   (dint_wr_en[3]),
    .wr_mask (4'hf),
    .wr_addr (dint_wr_addr[3]),
    .wr_data (dint_wr_data[3]),
    .rd_en   (dint_rd_en[3]),
    .rd_addr (dint_rd_addr[3]),
    .rd_data (dint_rd_data[3])
  );

  robo_combiner u_robo_combiner (
    .clk      (clk),
    .rst_n    (rst_n_sync),
    .scan_en  (scan_en),
    .ds_valid (ds_valid),
    .ds_value (ds_value),
    .ds_first (ds_first),
    .ds_last  (ds_last),
    .ds_bit   (ds_bit),
    .bm_valid (bm_valid),
    .bm_value (bm_value),
    .bm_delta (bm_delta)
  );

  logic        surv_wr_en;
  logic [7:0]  surv_wr_addr;
  logic [31:0] surv_wr_data;
  logic        surv_rd_en;
  logic [7:0]  surv_rd_addr;
  logic [31:0] surv_rd_data;

  logic        vb_valid;
  logic        vb_ready;
  logic [7:0]  vb_data;
  logic        vb_first;
  logic        vb_last;
  logic [1:0]  vb_chan;
  logic        vb_kind;
  logic        vb_aborted;
  logic [1:0]  vb_rs;
  logic [7:0]  vb_length;

  viterbi_decoder #(
    .ACS_UNITS (ACS_UNITS)
  ) u_viterbi_decoder (
    .clk          (clk),
    .rst_n        (rst_n_sync),
    .scan_en      (scan_en),
    .blk_valid    (blk_valid),
    .blk_ready    (blk_ready),
    .blk_chan     (blk_chan),
    .blk_kind     (blk_kind),
    .blk_aborted  (blk_aborted),
    .blk_reps     (blk_reps),
    .blk_rs       (blk_rs),
    .blk_length   (blk_length),
    .rd_step      (rd_step),
    .rd_last      (rd_last),
    .bm_valid     (bm_valid),
    .bm_value     (bm_value),
    .bm_delta     (bm_delta),
    .vb_valid     (vb_valid),
    .vb_ready     (vb_ready),
    .vb_data      (vb_data),
    .vb_first     (vb_first),
    .vb_last      (vb_last),
    .vb_chan      (vb_chan),
    .vb_kind      (vb_kind),
    .vb_aborted   (vb_aborted),
    .vb_rs        (vb_rs),
    .vb_length    (vb_length),
    .mem_wr_en    (surv_wr_en),
    .mem_wr_addr  (surv_wr_addr),
    .mem_wr_data  (surv_wr_data),
    .mem_rd_en    (surv_rd_en),
    .mem_rd_addr  (surv_rd_addr),
    .mem_rd_data  (surv_rd_data)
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

  // --------------------------------------------------------------------------
  // Header parser, Reed-Solomon decoder and byte output
  // --------------------------------------------------------------------------
  logic hp_done;
  logic hp_ok;

  header_parser u_header_parser (
    .clk             (clk),
    .rst_n           (rst_n_sync),
    .scan_en         (scan_en),
    .vb_valid        (vb_valid),
    .vb_ready        (vb_ready),
    .vb_data         (vb_data),
    .vb_first        (vb_first),
    .vb_last         (vb_last),
    .vb_chan         (vb_chan),
    .vb_kind         (vb_kind),
    .vb_aborted      (vb_aborted),
    .hp_done         (hp_done),
    .hp_ok           (hp_ok),
    .hp_result_valid (hp_result_valid),
    .hp_result_ok    (hp_result_ok),
    .hp_oversize     (hp_oversize),
    .hp_pay_mod      (hp_pay_mod),
    .hp_pay_diff     (hp_pay_diff),
    .hp_pay_reps     (hp_pay_reps),
    .hp_pay_rs       (hp_pay_rs),
    .hp_pay_tonemap  (hp_pay_tonemap),
    .hp_pay_symbols  (hp_pay_symbols),
    .hp_pay_length   (hp_pay_length),
    .hp_take         (hp_take)
  );

  logic        rs_wr_en;
  logic [9:0]  rs_wr_addr;
  logic [7:0]  rs_wr_data;
  logic        rs_rd_en;
  logic [9:0]  rs_rd_addr;
  logic [7:0]  rs_rd_data;

  logic        rb_valid;
  logic        rb_ready;
  logic [7:0]  rb_data;
  logic        rb_first;
  logic        rb_last;
  logic [1:0]  rb_chan;
  logic [3:0]  rb_status;
  logic [4:0]  rb_corrected;

  rs_decoder u_rs_decoder (
    .clk          (clk),
    .rst_n        (rst_n_sync),
    .scan_en      (scan_en),
    .vb_valid     (vb_valid),
    .vb_ready     (vb_ready),
    .vb_data      (vb_data),
    .vb_first     (vb_first),
    .vb_last      (vb_last),
    .vb_chan      (vb_chan),
    .vb_kind      (vb_kind),
    .vb_aborted   (vb_aborted),
    .vb_rs        (vb_rs),
    .vb_length    (vb_length),
    .hp_done      (hp_done),
    .hp_ok        (hp_ok),
    .rb_valid     (rb_valid),
    .rb_ready     (rb_ready),
    .rb_data      (rb_data),
    .rb_first     (rb_first),
    .rb_last      (rb_last),
    .rb_chan      (rb_chan),
    .rb_status    (rb_status),
    .rb_corrected (rb_corrected),
    .mem_wr_en    (rs_wr_en),
    .mem_wr_addr  (rs_wr_addr),
    .mem_wr_data  (rs_wr_data),
    .mem_rd_en    (rs_rd_en),
    .mem_rd_addr  (rs_rd_addr),
    .mem_rd_data  (rs_rd_data)
  );

  sram_1024x8 u_rs_mem (
    .clk     (clk),
    .wr_en   (rs_wr_en),
    .wr_addr (rs_wr_addr),
    .wr_data (rs_wr_data),
    .rd_en   (rs_rd_en),
    .rd_addr (rs_rd_addr),
    .rd_data (rs_rd_data)
  );

  byte_output u_byte_output (
    .clk                (clk),
    .rst_n              (rst_n_sync),
    .scan_en            (scan_en),
    .rb_valid           (rb_valid),
    .rb_ready           (rb_ready),
    .rb_data            (rb_data),
    .rb_first           (rb_first),
    .rb_last            (rb_last),
    .rb_chan            (rb_chan),
    .rb_status          (rb_status),
    .rb_corrected       (rb_corrected),
    .dec_ready          (dec_ready),
    .dec_valid          (dec_valid),
    .dec_data           (dec_data),
    .dec_chan           (dec_chan),
    .dec_first          (dec_first),
    .dec_last           (dec_last),
    .dec_status         (dec_status),
    .ev_block_ok        (ev_block_ok),
    .ev_block_corrected (ev_block_corrected),
    .ev_block_failed    (ev_block_failed),
    .ev_block_aborted   (ev_block_aborted),
    .ev_bytes_corrected (ev_bytes_corrected)
  );

endmodule
