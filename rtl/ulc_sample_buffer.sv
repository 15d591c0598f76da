module ulc_sample_buffer (
  input  logic        clk,
  input  logic        write_enable,
  input  logic [7:0]  write_address,
  input  logic [63:0] write_data,
  input  logic        read_enable,
  input  logic [7:0]  read_address,
  output logic [63:0] read_data
);

  fakeram_256x64 u_ram (
    .rd_out  (read_data),
    .addr_in (read_enable ? read_address : write_address),
    .we_in   (write_enable && !read_enable),
    .wd_in   (write_data),
    .clk     (clk),
    .ce_in   (read_enable || write_enable)
  );

  always_ff @(posedge clk) begin
    if (read_enable) begin
      assert (!write_enable);
    end
  end

endmodule
