module ulc_slice
  import ulc_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic [95:0]  s_axis_tdata,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  input  logic         s_axis_tlast,
  input  logic         s_axis_tuser,

  input  logic [191:0] psum_in_data,
  input  logic         psum_in_valid,
  input  logic         psum_in_first,
  input  logic [3:0]   psum_in_symbol,
  output logic [191:0] psum_out_data,
  output logic         psum_out_valid,
  output logic         psum_out_first,
  output logic [3:0]   psum_out_symbol,

  input  logic         hclk,
  input  logic         hresetn,
  input  logic         hsel,
  input  logic [15:0]  haddr,
  input  logic [1:0]   htrans,
  input  logic         hwrite,
  input  logic [2:0]   hsize,
  input  logic [31:0]  hwdata,
  input  logic         hready,
  output logic         hreadyout,
  output logic         hresp,
  output logic [31:0]  hrdata,
  output logic         irq,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // chains are stitched after placement
  assign scan_out = '0;

  // resets
  logic clk_reset;
  logic hclk_reset;

  ulc_reset_sync u_rst_clk (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .reset     (clk_reset)
  );

  ulc_reset_sync u_rst_hclk (
    .clk       (hclk),
    .rst_n     (hresetn),
    .test_mode (test_mode),
    .reset     (hclk_reset)
  );

  // control and status
  logic         run;
  logic         head;
  logic [3:0]   shift;
  logic [2:0]   smooth;
  logic [8:0]   rb_count;
  logic [15:0]  head_delay;
  logic [15:0]  head_period;
  logic [159:0] score_table;
  logic         running;
  logic         run_tag;
  logic [3:0]   symbol_index;
  logic         active_buffer;
  logic         swap_armed;
  logic         swap_arm;
  logic         sweep_start;
  logic         sweep_busy;
  logic         framing_error;
  logic         no_local_error;
  logic         realign_error;
  logic         late_error;
  logic         saturated_error;
  logic         irq_level;

  // host access to the weight banks and maps
  logic         weight_request;
  logic         weight_write;
  logic [7:0]   weight_row;
  logic [383:0] weight_stage;
  logic         weight_done;
  logic [383:0] weight_read_data;
  logic         map_request;
  logic         map_bank;
  logic [7:0]   map_word;
  logic         map_done;
  logic [127:0] map_read_data;

  // bridge, compute side
  logic         bus_request;
  logic         bus_write;
  logic [15:0]  bus_address;
  logic [31:0]  bus_write_data;
  logic         bus_done;
  logic         bus_error;
  logic [31:0]  bus_read_data;

  // bridge, fabric side
  logic         host_request;
  logic         host_write;
  logic [15:0]  host_address;
  logic [31:0]  host_write_data;
  logic         host_done;
  logic         host_error;
  logic [31:0]  host_read_data;
  logic         compute_ready;

  // accepted beats
  logic         beat_valid;
  logic [95:0]  beat_data;
  logic         beat_high;
  logic [7:0]   beat_ring_address;
  logic [3:0]   beat_subcarrier;
  logic         beat_rb_last;
  logic [8:0]   beat_rb;
  logic         beat_symbol_first;
  logic         beat_slot_first;
  logic [3:0]   beat_symbol;
  logic         beat_run;
  logic         symbol_start;

  // throttle and sample reads
  logic         half_free;
  logic         sample_read_next;
  logic         sample_read;
  logic [7:0]   sample_read_address;
  logic [63:0]  sample_data [4];

  // map and weight bank ports
  logic         map_enable;
  logic         map_write;
  logic [7:0]   map_address;
  logic [255:0] map_write_data;
  logic [255:0] map_ram_data;
  logic         bank_enable;
  logic         bank_write;
  logic [7:0]   bank_address;
  logic [383:0] bank_write_data;
  logic [383:0] bank_read_data;

  // scores to the sequencer
  logic         score_valid;
  logic [39:0]  score_values;
  logic [8:0]   score_rb;
  logic         score_symbol_first;
  logic         score_slot_first;
  logic [3:0]   score_symbol;
  logic         score_run;
  logic [7:0]   score_ring_base;

  // sequencer to scaler
  logic         scale_valid;
  logic         scale_take;
  logic [39:0]  scale_scores;
  logic [8:0]   scale_rb;
  logic         scale_slot_first;
  logic         scale_half;
  logic         scale_done;

  // register file
  logic         rf_write;
  logic [1:0]   rf_write_row;
  logic [383:0] rf_write_data;
  logic [5:0]   rf_read_address [LANES];
  logic [23:0]  rf_read_data [LANES];

  // lanes
  logic [191:0] lane_samples;
  logic         lane_start [LANES];
  logic         lane_half;
  logic         lane_first;
  logic [3:0]   lane_symbol;
  logic         lane_run;
  logic         lane_ready [LANES];
  logic         lane_weights_done [LANES];
  logic         result_valid [LANES];
  logic [191:0] result_data [LANES];
  logic         result_first [LANES];
  logic [3:0]   result_symbol [LANES];
  logic         result_run [LANES];
  logic         result_take [LANES];

  // input stream
  ulc_stream_in u_in (
    .clk                (clk),
    .reset              (clk_reset),
    .scan_en            (scan_en),
    .s_axis_tdata       (s_axis_tdata),
    .s_axis_tvalid      (s_axis_tvalid),
    .s_axis_tready      (s_axis_tready),
    .s_axis_tlast       (s_axis_tlast),
    .s_axis_tuser       (s_axis_tuser),
    .run                (run),
    .rb_count           (rb_count),
    .sweep_busy         (sweep_busy),
    .half_free          (half_free),
    .sample_read_next   (sample_read_next),
    .beat_valid         (beat_valid),
    .beat_data          (beat_data),
    .beat_high          (beat_high),
    .beat_ring_address  (beat_ring_address),
    .beat_subcarrier    (beat_subcarrier),
    .beat_rb_last       (beat_rb_last),
    .beat_rb            (beat_rb),
    .beat_symbol_first  (beat_symbol_first),
    .beat_slot_first    (beat_slot_first),
    .beat_symbol        (beat_symbol),
    .beat_run           (beat_run),
    .symbol_start       (symbol_start),
    .running            (running),
    .run_tag            (run_tag),
    .symbol_index       (symbol_index),
    .framing_error      (framing_error)
  );

  // sample buffers, one per antenna pair
  for (genvar buffer = 0; buffer < 4; buffer++) begin : g_sbuf
    ulc_sample_buffer u_sbuf (
      .clk           (clk),
      .write_enable  (beat_valid && (beat_high == buffer[1])),
      .write_address (beat_ring_address),
      .write_data    ({16'b0, beat_data[48*buffer[0] +: 48]}),
      .read_enable   (sample_read),
      .read_address  (sample_read_address),
      .read_data     (sample_data[buffer])
    );
  end

  assign lane_samples = {sample_data[3][47:0], sample_data[2][47:0], sample_data[1][47:0], sample_data[0][47:0]};

  // detectors and maps
  ulc_detector u_det (
    .clk                (clk),
    .reset              (clk_reset),
    .scan_en            (scan_en),
    .beat_valid         (beat_valid),
    .beat_data          (beat_data),
    .beat_high          (beat_high),
    .beat_ring_address  (beat_ring_address),
    .beat_subcarrier    (beat_subcarrier),
    .beat_rb_last       (beat_rb_last),
    .beat_rb            (beat_rb),
    .beat_symbol_first  (beat_symbol_first),
    .beat_slot_first    (beat_slot_first),
    .beat_symbol        (beat_symbol),
    .beat_run           (beat_run),
    .smooth             (smooth),
    .score_table        (score_table),
    .sweep_start        (sweep_start),
    .sweep_busy         (sweep_busy),
    .map_enable         (map_enable),
    .map_write          (map_write),
    .map_address        (map_address),
    .map_write_data     (map_write_data),
    .map_ram_data       (map_ram_data),
    .map_request        (map_request),
    .map_bank           (map_bank),
    .map_word           (map_word),
    .map_done           (map_done),
    .map_read_data      (map_read_data),
    .score_valid        (score_valid),
    .score_values       (score_values),
    .score_rb           (score_rb),
    .score_symbol_first (score_symbol_first),
    .score_slot_first   (score_slot_first),
    .score_symbol       (score_symbol),
    .score_run          (score_run),
    .score_ring_base    (score_ring_base)
  );

  for (genvar bank = 0; bank < 2; bank++) begin : g_map
    ulc_ram_256x128 u_map (
      .clk        (clk),
      .enable     (map_enable),
      .write      (map_write),
      .address    (map_address),
      .write_data (map_write_data[128*bank +: 128]),
      .read_data  (map_ram_data[128*bank +: 128])
    );
  end

  // sequencing
  ulc_sequencer u_seq (
    .clk                 (clk),
    .reset               (clk_reset),
    .scan_en             (scan_en),
    .beat_valid          (beat_valid),
    .beat_rb_last        (beat_rb_last),
    .half_free           (half_free),
    .score_valid         (score_valid),
    .score_values        (score_values),
    .score_rb            (score_rb),
    .score_symbol_first  (score_symbol_first),
    .score_slot_first    (score_slot_first),
    .score_symbol        (score_symbol),
    .score_run           (score_run),
    .score_ring_base     (score_ring_base),
    .scale_valid         (scale_valid),
    .scale_take          (scale_take),
    .scale_scores        (scale_scores),
    .scale_rb            (scale_rb),
    .scale_slot_first    (scale_slot_first),
    .scale_half          (scale_half),
    .scale_done          (scale_done),
    .sample_read_next    (sample_read_next),
    .sample_read         (sample_read),
    .sample_read_address (sample_read_address),
    .lane_start          (lane_start),
    .lane_half           (lane_half),
    .lane_first          (lane_first),
    .lane_symbol         (lane_symbol),
    .lane_run            (lane_run),
    .lane_ready          (lane_ready),
    .lane_weights_done   (lane_weights_done)
  );

  // weight scaling
  ulc_scaler u_scaler (
    .clk              (clk),
    .reset            (clk_reset),
    .scan_en          (scan_en),
    .scale_valid      (scale_valid),
    .scale_take       (scale_take),
    .scale_scores     (scale_scores),
    .scale_rb         (scale_rb),
    .scale_slot_first (scale_slot_first),
    .scale_half       (scale_half),
    .scale_done       (scale_done),
    .swap_arm         (swap_arm),
    .active_buffer    (active_buffer),
    .swap_armed       (swap_armed),
    .weight_request   (weight_request),
    .weight_write     (weight_write),
    .weight_row       (weight_row),
    .weight_stage     (weight_stage),
    .weight_done      (weight_done),
    .weight_read_data (weight_read_data),
    .bank_enable      (bank_enable),
    .bank_write       (bank_write),
    .bank_address     (bank_address),
    .bank_write_data  (bank_write_data),
    .bank_read_data   (bank_read_data),
    .rf_write         (rf_write),
    .rf_write_row     (rf_write_row),
    .rf_write_data    (rf_write_data)
  );

  for (genvar bank = 0; bank < 3; bank++) begin : g_wbank
    ulc_ram_256x128 u_wbank (
      .clk        (clk),
      .enable     (bank_enable),
      .write      (bank_write),
      .address    (bank_address),
      .write_data (bank_write_data[128*bank +: 128]),
      .read_data  (bank_read_data[128*bank +: 128])
    );
  end

  // register file
  ulc_regfile u_rf (
    .clk          (clk),
    .scan_en      (scan_en),
    .write        (rf_write),
    .write_row    (rf_write_row),
    .write_data   (rf_write_data),
    .read_address (rf_read_address),
    .read_data    (rf_read_data)
  );

  // lanes
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    ulc_lane u_lane (
      .clk           (clk),
      .reset         (clk_reset),
      .scan_en       (scan_en),
      .shift         (shift),
      .start         (lane_start[lane]),
      .samples       (lane_samples),
      .half          (lane_half),
      .first         (lane_first),
      .symbol        (lane_symbol),
      .run           (lane_run),
      .ready         (lane_ready[lane]),
      .weights_done  (lane_weights_done[lane]),
      .rf_address    (rf_read_address[lane]),
      .rf_data       (rf_read_data[lane]),
      .result_valid  (result_valid[lane]),
      .result_data   (result_data[lane]),
      .result_first  (result_first[lane]),
      .result_symbol (result_symbol[lane]),
      .result_run    (result_run[lane]),
      .result_take   (result_take[lane])
    );
  end

  // partial-sum chain
  ulc_chain u_chain (
    .clk             (clk),
    .reset           (clk_reset),
    .scan_en         (scan_en),
    .head            (head),
    .head_delay      (head_delay),
    .head_period     (head_period),
    .symbol_start    (symbol_start),
    .psum_in_data    (psum_in_data),
    .psum_in_valid   (psum_in_valid),
    .psum_in_first   (psum_in_first),
    .psum_in_symbol  (psum_in_symbol),
    .psum_out_data   (psum_out_data),
    .psum_out_valid  (psum_out_valid),
    .psum_out_first  (psum_out_first),
    .psum_out_symbol (psum_out_symbol),
    .result_valid    (result_valid),
    .result_data     (result_data),
    .result_first    (result_first),
    .result_symbol   (result_symbol),
    .result_run      (result_run),
    .run_tag         (run_tag),
    .result_take     (result_take),
    .no_local_error  (no_local_error),
    .realign_error   (realign_error),
    .late_error      (late_error),
    .saturated_error (saturated_error)
  );

  // registers
  ulc_registers u_regs (
    .clk              (clk),
    .reset            (clk_reset),
    .scan_en          (scan_en),
    .bus_request      (bus_request),
    .bus_write        (bus_write),
    .bus_address      (bus_address),
    .bus_write_data   (bus_write_data),
    .bus_done         (bus_done),
    .bus_error        (bus_error),
    .bus_read_data    (bus_read_data),
    .run              (run),
    .head             (head),
    .shift            (shift),
    .smooth           (smooth),
    .rb_count         (rb_count),
    .head_delay       (head_delay),
    .head_period      (head_period),
    .score_table      (score_table),
    .running          (running),
    .symbol_index     (symbol_index),
    .active_buffer    (active_buffer),
    .swap_armed       (swap_armed),
    .swap_arm         (swap_arm),
    .sweep_start      (sweep_start),
    .sweep_busy       (sweep_busy),
    .framing_error    (framing_error),
    .no_local_error   (no_local_error),
    .realign_error    (realign_error),
    .late_error       (late_error),
    .saturated_error  (saturated_error),
    .irq_level        (irq_level),
    .weight_request   (weight_request),
    .weight_write     (weight_write),
    .weight_row       (weight_row),
    .weight_stage     (weight_stage),
    .weight_done      (weight_done),
    .weight_read_data (weight_read_data),
    .map_request      (map_request),
    .map_bank         (map_bank),
    .map_word         (map_word),
    .map_done         (map_done),
    .map_read_data    (map_read_data)
  );

  // clock crossing
  ulc_reg_bridge u_bridge (
    .clk             (clk),
    .clk_reset       (clk_reset),
    .hclk            (hclk),
    .hclk_reset      (hclk_reset),
    .host_request    (host_request),
    .host_write      (host_write),
    .host_address    (host_address),
    .host_write_data (host_write_data),
    .host_done       (host_done),
    .host_error      (host_error),
    .host_read_data  (host_read_data),
    .compute_ready   (compute_ready),
    .bus_request     (bus_request),
    .bus_write       (bus_write),
    .bus_address     (bus_address),
    .bus_write_data  (bus_write_data),
    .bus_done        (bus_done),
    .bus_error       (bus_error),
    .bus_read_data   (bus_read_data),
    .irq_level       (irq_level),
    .irq             (irq)
  );

  // host port
  ulc_ahb_slave u_ahb (
    .hclk            (hclk),
    .reset           (hclk_reset),
    .scan_en         (scan_en),
    .hsel            (hsel),
    .haddr           (haddr),
    .htrans          (htrans),
    .hwrite          (hwrite),
    .hsize           (hsize),
    .hwdata          (hwdata),
    .hready          (hready),
    .hreadyout       (hreadyout),
    .hresp           (hresp),
    .hrdata          (hrdata),
    .compute_ready   (compute_ready),
    .host_request    (host_request),
    .host_write      (host_write),
    .host_address    (host_address),
    .host_write_data (host_write_data),
    .host_done       (host_done),
    .host_error      (host_error),
    .host_read_data  (host_read_data)
  );

endmodule
