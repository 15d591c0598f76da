module ulc_ahb_slave
  import ulc_pkg::*;
(
  input  logic        hclk,
  input  logic        reset,
  input  logic        scan_en,

  input  logic        hsel,
  input  logic [15:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic        hresp,
  output logic [31:0] hrdata,

  input  logic        compute_ready,
  output logic        host_request,
  output logic        host_write,
  output logic [15:0] host_address,
  output logic [31:0] host_write_data,
  input  logic        host_done,
  input  logic        host_error,
  input  logic [31:0] host_read_data
);

  localparam logic [31:0] IDENTITY = 32'h554C4300 | 32'(LANES);

  logic        transfer;
  logic        fabric_access;
  logic        compute_access;
  logic        rejected;
  logic [31:0] fabric_data;
  logic        requesting;
  logic        waiting;
  logic        read_done;
  logic        address_load;
  logic        address_clock;
  logic        data_load;
  logic        data_clock;
  logic        read_load;
  logic        read_clock;

  // address phase decode
  assign transfer = hsel && htrans[1] && hready && hreadyout;

  always_comb begin
    fabric_access = 1'b0;
    compute_access = 1'b0;
    if (hsize == 3'd2 && haddr[1:0] == 2'b00) begin
      case (haddr[15:8])
        8'h00: fabric_access = haddr[7:0] == 8'h00 || haddr[7:0] == 8'h04;
        8'h01: compute_access = haddr[7:0] <= 8'h1C;
        8'h02: compute_access = !haddr[7];
        8'h03: compute_access = haddr[7:0] <= 8'h34;
        8'h04: compute_access = haddr[7:0] == 8'h00 || haddr[7:4] == 4'h1;
        default: ;
      endcase
    end
  end

  assign rejected = !fabric_access && !(compute_access && compute_ready);
  assign fabric_data = haddr[2] ? {31'b0, compute_ready} : IDENTITY;

  // response
  // An error takes two cycles, the first with hreadyout low.
  always_ff @(posedge hclk) begin
    if (reset) begin
      hreadyout <= 1'b1;
      hresp <= 1'b0;
      requesting <= 1'b0;
      waiting <= 1'b0;
      host_request <= 1'b0;
    end else begin
      host_request <= requesting;
      if (!hreadyout) begin
        if (hresp) begin
          hreadyout <= 1'b1;
        end else if (requesting) begin
          requesting <= 1'b0;
          waiting <= 1'b1;
        end else if (waiting && host_done) begin
          waiting <= 1'b0;
          hresp <= host_error;
          hreadyout <= !host_error;
        end
      end else begin
        hresp <= 1'b0;
        if (transfer && rejected) begin
          hreadyout <= 1'b0;
          hresp <= 1'b1;
        end else if (transfer && compute_access) begin
          hreadyout <= 1'b0;
          requesting <= 1'b1;
        end
      end
    end
  end

  // compute request held for the bridge
  assign address_load = transfer && compute_access && !reset;

  ulc_clock_gate u_address_gate (
    .clk       (hclk),
    .enable    (address_load),
    .scan_en   (scan_en),
    .gated_clk (address_clock)
  );

  always_ff @(posedge address_clock) begin
    host_write <= hwrite;
    host_address <= haddr;
  end

  assign data_load = requesting && host_write;

  ulc_clock_gate u_data_gate (
    .clk       (hclk),
    .enable    (data_load),
    .scan_en   (scan_en),
    .gated_clk (data_clock)
  );

  always_ff @(posedge data_clock) begin
    host_write_data <= hwdata;
  end

  // read data
  assign read_done = waiting && host_done && !host_error && !host_write;
  assign read_load = reset || read_done || (transfer && fabric_access && !hwrite);

  ulc_clock_gate u_read_gate (
    .clk       (hclk),
    .enable    (read_load),
    .scan_en   (scan_en),
    .gated_clk (read_clock)
  );

  always_ff @(posedge read_clock) begin
    if (reset) begin
      hrdata <= '0;
    end else if (read_done) begin
      hrdata <= host_read_data;
    end else begin
      hrdata <= fabric_data;
    end
  end

endmodule
