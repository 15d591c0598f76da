module ulc_registers
  import ulc_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  input  logic         bus_request,
  input  logic         bus_write,
  input  logic [15:0]  bus_address,
  input  logic [31:0]  bus_write_data,
  output logic         bus_done,
  output logic         bus_error,
  output logic [31:0]  bus_read_data,

  output logic         run,
  output logic         head,
  output logic [3:0]   shift,
  output logic [2:0]   smooth,
  output logic [8:0]   rb_count,
  output logic [15:0]  head_delay,
  output logic [15:0]  head_period,
  output logic [159:0] score_table,
  input  logic         running,
  input  logic [3:0]   symbol_index,
  input  logic         active_buffer,
  input  logic         swap_armed,
  output logic         swap_arm,
  output logic         sweep_start,
  input  logic         sweep_busy,
  input  logic         framing_error,
  input  logic         no_local_error,
  input  logic         realign_error,
  input  logic         late_error,
  input  logic         saturated_error,
  output logic         irq_level,

  output logic         weight_request,
  output logic         weight_write,
  output logic [7:0]   weight_row,
  output logic [383:0] weight_stage,
  input  logic         weight_done,
  input  logic [383:0] weight_read_data,
  output logic         map_request,
  output logic         map_bank,
  output logic [7:0]   map_word,
  input  logic         map_done,
  input  logic [127:0] map_read_data
);

  localparam int STAGE_WORDS = RF_ROW_BITS / 32;
  localparam int SCORE_ENTRIES = 32;
  localparam int BUNDLE_LAST = (RB_MAX + BUNDLE_RBS - 1) / BUNDLE_RBS - 1;

  // reset values
  localparam logic [2:0]  SMOOTH_RESET = 3'd4;
  localparam logic [8:0]  RB_COUNT_RESET = 9'(RB_MAX);
  localparam logic [15:0] HEAD_DELAY_RESET = 16'd300;
  localparam logic [15:0] HEAD_PERIOD_RESET = 16'h0C43;

  logic [5:0]  word;
  logic        page_control;
  logic        page_score;
  logic        page_weight;
  logic        page_map;
  logic        select_stage;
  logic        select_weight_write;
  logic        select_weight_read;
  logic        select_map_read;
  logic        select_map_data;
  logic        mapped;

  logic [2:0]  smooth_value;
  logic [8:0]  rb_value;
  logic [5:0]  bundle_value;
  logic        refused;
  logic        write_access;
  logic        accepted;
  logic        held_start;
  logic        stage_copy;

  logic        ctrl_load;
  logic        rb_count_load;
  logic        head_delay_load;
  logic        head_period_load;
  logic        irq_enable_load;
  logic        held_load;
  logic        read_load;
  logic        ctrl_clock;
  logic        rb_count_clock;
  logic        head_delay_clock;
  logic        head_period_clock;
  logic        irq_enable_clock;
  logic        held_clock;
  logic        read_clock;

  logic [4:0]  errors;
  logic [4:0]  error_events;
  logic [4:0]  error_clear;
  logic [4:0]  irq_enable;
  logic [31:0] status;
  logic [31:0] read_value;
  logic [8:0]  held_row;

  // address decode
  assign word = bus_address[7:2];
  assign page_control = bus_address[1:0] == 2'b00 && bus_address[15:8] == 8'h01 && word[5:3] == 3'd0;
  assign page_score = bus_address[1:0] == 2'b00 && bus_address[15:8] == 8'h02 && !word[5];
  assign page_weight = bus_address[1:0] == 2'b00 && bus_address[15:8] == 8'h03;
  assign page_map = bus_address[1:0] == 2'b00 && bus_address[15:8] == 8'h04;
  assign select_stage = page_weight && word < 6'(STAGE_WORDS);
  assign select_weight_write = page_weight && word == 6'(STAGE_WORDS);
  assign select_weight_read = page_weight && word == 6'(STAGE_WORDS + 1);
  assign select_map_read = page_map && word == 6'd0;
  assign select_map_data = page_map && word[5:2] == 4'd1;
  assign mapped = page_control || page_score || select_stage || select_weight_write
               || select_weight_read || select_map_read || select_map_data;

  // refused writes
  assign smooth_value = (bus_write_data[10:8] > SMOOTH_RESET) ? SMOOTH_RESET : bus_write_data[10:8];
  assign rb_value = bus_write_data[8:0];
  assign bundle_value = bus_write_data[6:1];

  always_comb begin
    refused = 1'b0;
    if (page_control) begin
      case (word[2:0])
        3'd0: refused = running && {bus_write_data[1], bus_write_data[7:4], smooth_value} != {head, shift, smooth};
        3'd1: refused = rb_value == 9'd0 || rb_value > 9'(RB_MAX) || (running && rb_value != rb_count);
        3'd2: refused = running && bus_write_data[15:0] != head_delay;
        3'd3: refused = running && bus_write_data[15:0] != head_period;
        3'd4: refused = running && bus_write_data[1];
        default: ;
      endcase
    end
    if (select_weight_write) begin
      refused = bundle_value > 6'(BUNDLE_LAST) || swap_armed || bus_write_data[7] == active_buffer;
    end
    if (select_weight_read) begin
      refused = bundle_value > 6'(BUNDLE_LAST);
    end
    if (select_map_read) begin
      refused = bus_write_data[7:0] > 8'(MAP_WORDS - 1);
    end
  end

  assign write_access = bus_request && bus_write;
  assign accepted = write_access && mapped && !refused;
  assign held_start = accepted && (select_weight_write || select_weight_read || select_map_read);
  assign stage_copy = weight_request && weight_done && !weight_write;

  // handshake
  always_ff @(posedge clk) begin
    if (reset) begin
      bus_done <= 1'b0;
      bus_error <= 1'b0;
      weight_request <= 1'b0;
      map_request <= 1'b0;
      swap_arm <= 1'b0;
      sweep_start <= 1'b0;
    end else begin
      bus_done <= (bus_request && !held_start) || (weight_request && weight_done) || (map_request && map_done);
      if (bus_request) begin
        bus_error <= !mapped || (bus_write && refused);
      end
      if (held_start && !select_map_read) begin
        weight_request <= 1'b1;
      end else if (weight_done) begin
        weight_request <= 1'b0;
      end
      if (held_start && select_map_read) begin
        map_request <= 1'b1;
      end else if (map_done) begin
        map_request <= 1'b0;
      end
      swap_arm <= accepted && page_control && word[2:0] == 3'd4 && bus_write_data[0];
      sweep_start <= accepted && page_control && word[2:0] == 3'd4 && bus_write_data[1];
      assert (!(bus_request && (weight_request || map_request)));
    end
  end

  // row or word of a held access
  assign held_load = reset || held_start;

  ulc_clock_gate u_held_gate (
    .clk       (clk),
    .enable    (held_load),
    .scan_en   (scan_en),
    .gated_clk (held_clock)
  );

  always_ff @(posedge held_clock) begin
    if (reset) begin
      weight_write <= 1'b0;
      held_row <= '0;
    end else begin
      weight_write <= select_weight_write;
      held_row <= bus_write_data[8:0];
    end
  end

  assign weight_row = held_row[7:0];
  assign map_word = held_row[7:0];
  assign map_bank = held_row[8];

  // control
  assign ctrl_load = reset || (accepted && page_control && word[2:0] == 3'd0);

  ulc_clock_gate u_ctrl_gate (
    .clk       (clk),
    .enable    (ctrl_load),
    .scan_en   (scan_en),
    .gated_clk (ctrl_clock)
  );

  always_ff @(posedge ctrl_clock) begin
    if (reset) begin
      run <= 1'b0;
      head <= 1'b0;
      shift <= 4'd0;
      smooth <= SMOOTH_RESET;
    end else begin
      run <= bus_write_data[0];
      head <= bus_write_data[1];
      shift <= bus_write_data[7:4];
      smooth <= smooth_value;
    end
  end

  assign rb_count_load = reset || (accepted && page_control && word[2:0] == 3'd1);

  ulc_clock_gate u_rb_count_gate (
    .clk       (clk),
    .enable    (rb_count_load),
    .scan_en   (scan_en),
    .gated_clk (rb_count_clock)
  );

  always_ff @(posedge rb_count_clock) begin
    if (reset) begin
      rb_count <= RB_COUNT_RESET;
    end else begin
      rb_count <= rb_value;
    end
  end

  assign head_delay_load = reset || (accepted && page_control && word[2:0] == 3'd2);

  ulc_clock_gate u_head_delay_gate (
    .clk       (clk),
    .enable    (head_delay_load),
    .scan_en   (scan_en),
    .gated_clk (head_delay_clock)
  );

  always_ff @(posedge head_delay_clock) begin
    if (reset) begin
      head_delay <= HEAD_DELAY_RESET;
    end else begin
      head_delay <= bus_write_data[15:0];
    end
  end

  assign head_period_load = reset || (accepted && page_control && word[2:0] == 3'd3);

  ulc_clock_gate u_head_period_gate (
    .clk       (clk),
    .enable    (head_period_load),
    .scan_en   (scan_en),
    .gated_clk (head_period_clock)
  );

  always_ff @(posedge head_period_clock) begin
    if (reset) begin
      head_period <= HEAD_PERIOD_RESET;
    end else begin
      head_period <= bus_write_data[15:0];
    end
  end

  assign irq_enable_load = reset || (write_access && page_control && word[2:0] == 3'd7);

  ulc_clock_gate u_irq_enable_gate (
    .clk       (clk),
    .enable    (irq_enable_load),
    .scan_en   (scan_en),
    .gated_clk (irq_enable_clock)
  );

  always_ff @(posedge irq_enable_clock) begin
    if (reset) begin
      irq_enable <= 5'd0;
    end else begin
      irq_enable <= bus_write_data[4:0];
    end
  end

  // errors
  // An event in the cycle of a write-1-to-clear sets its bit, so the event is not lost.
  assign error_events = {saturated_error, late_error, realign_error, no_local_error, framing_error};
  assign error_clear = (write_access && page_control && word[2:0] == 3'd6) ? bus_write_data[4:0] : 5'd0;

  always_ff @(posedge clk) begin
    if (reset) begin
      errors <= 5'd0;
      irq_level <= 1'b0;
    end else begin
      errors <= (errors & ~error_clear) | error_events;
      irq_level <= |(errors & irq_enable);
    end
  end

  // score table
  for (genvar entry = 0; entry < SCORE_ENTRIES; entry++) begin : g_score
    logic       score_load;
    logic       score_clock;
    logic [4:0] score_reset;
    logic [4:0] score_entry;

    assign score_reset = 5'(16 - 4 * (entry / 8));
    assign score_load = reset || (write_access && page_score && word[4:0] == 5'(entry));

    ulc_clock_gate u_score_gate (
      .clk       (clk),
      .enable    (score_load),
      .scan_en   (scan_en),
      .gated_clk (score_clock)
    );

    always_ff @(posedge score_clock) begin
      if (reset) begin
        score_entry <= score_reset;
      end else begin
        score_entry <= bus_write_data[4:0];
      end
    end

    assign score_table[5*entry +: 5] = score_entry;
  end

  // weight stage
  for (genvar index = 0; index < STAGE_WORDS; index++) begin : g_stage
    logic        stage_load;
    logic        stage_clock;
    logic [31:0] stage_word;

    assign stage_load = stage_copy || (write_access && select_stage && word[3:0] == 4'(index));

    ulc_clock_gate u_stage_gate (
      .clk       (clk),
      .enable    (stage_load),
      .scan_en   (scan_en),
      .gated_clk (stage_clock)
    );

    always_ff @(posedge stage_clock) begin
      if (stage_copy) begin
        stage_word <= weight_read_data[32*index +: 32];
      end else begin
        stage_word <= bus_write_data;
      end
    end

    assign weight_stage[32*index +: 32] = stage_word;
  end

  // read data
  assign status = {20'd0, symbol_index, 3'd0, running, sweep_busy, !swap_armed, swap_armed, active_buffer};

  always_comb begin
    read_value = '0;
    if (page_control) begin
      case (word[2:0])
        3'd0: read_value = {21'd0, smooth, shift, 2'd0, head, run};
        3'd1: read_value = {23'd0, rb_count};
        3'd2: read_value = {16'd0, head_delay};
        3'd3: read_value = {16'd0, head_period};
        3'd5: read_value = status;
        3'd6: read_value = {27'd0, errors};
        3'd7: read_value = {27'd0, irq_enable};
        default: ;
      endcase
    end
    if (page_score) begin
      read_value = {27'd0, score_table[5*word[4:0] +: 5]};
    end
    if (select_stage) begin
      read_value = weight_stage[32*word[3:0] +: 32];
    end
    if (select_map_data) begin
      read_value = map_read_data[32*word[1:0] +: 32];
    end
  end

  assign read_load = bus_request && !bus_write;

  ulc_clock_gate u_read_gate (
    .clk       (clk),
    .enable    (read_load),
    .scan_en   (scan_en),
    .gated_clk (read_clock)
  );

  always_ff @(posedge read_clock) begin
    bus_read_data <= read_value;
  end

endmodule
