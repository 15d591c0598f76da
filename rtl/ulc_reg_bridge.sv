module ulc_reg_bridge (
  input  logic        clk,
  input  logic        clk_reset,
  input  logic        hclk,
  input  logic        hclk_reset,

  input  logic        host_request,
  input  logic        host_write,
  input  logic [15:0] host_address,
  input  logic [31:0] host_write_data,
  output logic        host_done,
  output logic        host_error,
  output logic [31:0] host_read_data,
  output logic        compute_ready,

  output logic        bus_request,
  output logic        bus_write,
  output logic [15:0] bus_address,
  output logic [31:0] bus_write_data,
  input  logic        bus_done,
  input  logic        bus_error,
  input  logic [31:0] bus_read_data,

  input  logic        irq_level,
  output logic        irq
);

  // A reset clears the toggle that its own side sends on this edge of the reset. The third
  // hclk edge comes at least 4 ns after the fabric reset is asserted, later than the three
  // clk periods that the compute side needs to mask its request detection. The eighth clk
  // edge comes at least 6.2 ns after the compute reset, later than three hclk periods.
  localparam int FABRIC_CLEAR_EDGES = 3;
  localparam int COMPUTE_CLEAR_EDGES = 8;

  // fabric side
  logic                          compute_reset;
  logic                          acknowledge_sync;
  logic                          acknowledge_seen;
  logic                          request_toggle;
  logic                          pending;
  logic [FABRIC_CLEAR_EDGES-2:0] fabric_history;
  logic                          fabric_clear;

  // compute side
  logic                           fabric_reset;
  logic                           request_sync;
  logic                           request_seen;
  logic                           acknowledge_toggle;
  logic                           busy;
  logic                           discard;
  logic                           compute_mask;
  logic [COMPUTE_CLEAR_EDGES-2:0] compute_history;
  logic                           compute_clear;
  logic                           response_valid;
  logic                           response_error;
  logic [31:0]                    response_data;

  // reset crossings
  // Both follow the other domain's reset on each edge and are never reset themselves,
  // so they are valid while their own domain is in reset.
  ulc_sync u_compute_reset (
    .clk   (hclk),
    .reset (1'b0),
    .d     (clk_reset),
    .q     (compute_reset)
  );

  ulc_sync u_fabric_reset (
    .clk   (clk),
    .reset (1'b0),
    .d     (hclk_reset),
    .q     (fabric_reset)
  );

  // toggle crossings
  ulc_sync u_request (
    .clk   (clk),
    .reset (clk_reset),
    .d     (request_toggle),
    .q     (request_sync)
  );

  ulc_sync u_acknowledge (
    .clk   (hclk),
    .reset (hclk_reset),
    .d     (acknowledge_toggle),
    .q     (acknowledge_sync)
  );

  // interrupt
  ulc_sync u_irq (
    .clk   (hclk),
    .reset (hclk_reset),
    .d     (irq_level),
    .q     (irq)
  );

  // fabric reset timing
  always_ff @(posedge hclk) begin
    fabric_history <= {fabric_history[FABRIC_CLEAR_EDGES-3:0], hclk_reset};
  end

  assign fabric_clear = hclk_reset && (&fabric_history);

  // request toggle
  always_ff @(posedge hclk) begin
    if (compute_reset || fabric_clear) begin
      request_toggle <= 1'b0;
    end else if (host_request && !hclk_reset) begin
      request_toggle <= !request_toggle;
    end
  end

  // completion
  // A compute reset ends the pending transfer with an error. Its clearing of the acknowledge
  // toggle arrives here only while compute_reset is high, so it is never taken as a completion.
  always_ff @(posedge hclk) begin
    acknowledge_seen <= acknowledge_sync;
  end

  assign host_done = pending && (compute_reset || (acknowledge_sync != acknowledge_seen));
  assign host_error = compute_reset || response_error;
  assign host_read_data = response_data;
  assign compute_ready = !compute_reset;

  always_ff @(posedge hclk) begin
    if (hclk_reset) begin
      pending <= 1'b0;
    end else if (host_request) begin
      pending <= 1'b1;
    end else if (host_done) begin
      pending <= 1'b0;
    end
  end

  // request held on the fabric side
  assign bus_write = host_write;
  assign bus_address = host_address;
  assign bus_write_data = host_write_data;

  // compute reset timing
  always_ff @(posedge clk) begin
    compute_history <= {compute_history[COMPUTE_CLEAR_EDGES-3:0], clk_reset};
  end

  assign compute_clear = clk_reset && (&compute_history);

  // request detection
  assign compute_mask = clk_reset || fabric_reset;
  assign bus_request = !compute_mask && !busy && (request_sync != request_seen);

  always_ff @(posedge clk) begin
    if (compute_mask || bus_request) begin
      request_seen <= request_sync;
    end
  end

  // access in flight
  // An access that is still in u_regs when the fabric reset arrives runs to its end,
  // because u_regs answers every request, but it sends no acknowledge.
  always_ff @(posedge clk) begin
    if (clk_reset) begin
      busy <= 1'b0;
      discard <= 1'b0;
    end else if (busy && bus_done) begin
      busy <= 1'b0;
      discard <= 1'b0;
    end else begin
      busy <= busy || bus_request;
      discard <= discard || (busy && fabric_reset);
    end
  end

  assign response_valid = busy && bus_done && !discard && !compute_mask;

  // acknowledge toggle
  always_ff @(posedge clk) begin
    if (compute_clear || fabric_reset) begin
      acknowledge_toggle <= 1'b0;
    end else if (response_valid) begin
      acknowledge_toggle <= !acknowledge_toggle;
    end
  end

  // response held on the compute side
  // The fabric side may still be taking the error when the compute reset arrives, so the
  // reset clears it only at compute_clear, once compute_reset alone decides the response.
  always_ff @(posedge clk) begin
    if (compute_clear) begin
      response_error <= 1'b0;
    end else if (response_valid) begin
      response_error <= bus_error;
    end
  end

  always_ff @(posedge clk) begin
    if (response_valid) begin
      response_data <= bus_read_data;
    end
  end

endmodule
