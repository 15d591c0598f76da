module ulc_regfile
  import ulc_pkg::*;
(
  input  logic                   clk,
  input  logic                   scan_en,
  input  logic                   write,
  input  logic [1:0]             write_row,
  input  logic [RF_ROW_BITS-1:0] write_data,
  input  logic [5:0]             read_address [LANES],
  output logic [23:0]            read_data [LANES]
);

  localparam int ROWS = RF_ENTRIES / 16;

  logic [23:0] entry [RF_ENTRIES];

  // rows, one clock gate each
  for (genvar row = 0; row < ROWS; row++) begin : g_row
    logic                   row_write;
    logic                   row_clk;
    logic [RF_ROW_BITS-1:0] row_bits;

    assign row_write = write && (write_row == row);

    ulc_clock_gate u_gate (
      .clk       (clk),
      .enable    (row_write),
      .scan_en   (scan_en),
      .gated_clk (row_clk)
    );

    always_ff @(posedge row_clk) begin
      row_bits <= write_data;
    end

    for (genvar index = 0; index < 16; index++) begin : g_entry
      assign entry[16*row + index] = row_bits[24*index +: 24];
    end
  end

  // read ports
  // The one-hot select is registered from the lane's next address, so the read path starts at a
  // select flop and the decode and its fanout sit in the cycle before.
  for (genvar port = 0; port < LANES; port++) begin : g_port
    logic [7:0]            select_low;
    logic [7:0]            select_high;
    logic [RF_ENTRIES-1:0] select_next;
    logic [RF_ENTRIES-1:0] select;

    always_comb begin
      for (int j = 0; j < 8; j++) begin
        select_low[j] = (read_address[port][2:0] == 3'(j));
        select_high[j] = (read_address[port][5:3] == 3'(j));
      end
      for (int e = 0; e < RF_ENTRIES; e++) begin
        select_next[e] = select_high[e / 8] & select_low[e % 8];
      end
    end

    always_ff @(posedge clk) begin
      select <= select_next;
    end

    always_comb begin
      read_data[port] = '0;
      for (int e = 0; e < RF_ENTRIES; e++) begin
        read_data[port] = read_data[port] | (entry[e] & {24{select[e]}});
      end
    end
  end

endmodule
