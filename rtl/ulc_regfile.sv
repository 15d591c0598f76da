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
  for (genvar port = 0; port < LANES; port++) begin : g_port
    logic [7:0]  select_low;
    logic [7:0]  select_high;
    logic [23:0] group [8];

    always_comb begin
      for (int j = 0; j < 8; j++) begin
        select_low[j] = (read_address[port][2:0] == 3'(j));
        select_high[j] = (read_address[port][5:3] == 3'(j));
      end
    end

    always_comb begin
      for (int g = 0; g < 8; g++) begin
        group[g] = '0;
        for (int j = 0; j < 8; j++) begin
          group[g] = group[g] | (entry[8*g + j] & {24{select_low[j]}});
        end
      end
    end

    always_comb begin
      read_data[port] = '0;
      for (int g = 0; g < 8; g++) begin
        read_data[port] = read_data[port] | (group[g] & {24{select_high[g]}});
      end
    end
  end

endmodule
