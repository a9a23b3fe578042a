module vlsu_spine_stop
  import vlsu_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            scan_en,

  // address ring of one half
  input  aring_slot_t [HALF_SLICES-1:0]   request,
  input  logic [HALF_SLICES-1:0]          request_enable,
  input  slice_config_t                   slice_config,
  output logic [ARING_OUTWARD_BITS-1:0]   aring_outward_out,
  input  logic [ARING_INWARD_BITS-1:0]    aring_inward_in,
  output slice_status_t [HALF_SLICES-1:0] status,

  // data ring pass-through
  input  logic [DRING_BITS-1:0]           dring_in,
  output logic [DRING_BITS-1:0]           dring_out
);

  // address ring, outward
  localparam int REQUEST_PAYLOAD_BITS = ARING_SLOT_BITS - 1;

  aring_slot_t [HALF_SLICES-1:0]   slot;
  slice_config_t                   config_out;

  for (genvar index = 0; index < HALF_SLICES; index++) begin : g_aring
    logic                            slot_clk;
    logic                            valid;
    logic [REQUEST_PAYLOAD_BITS-1:0] payload;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid <= 1'b0;
      end else begin
        valid <= request[index].valid;
      end
    end

    vlsu_clock_gate u_gate (
      .clk         (clk),
      .enable      (request_enable[index]),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      payload <= request[index][ARING_SLOT_BITS-1:1];
    end

    assign slot[index] = {payload, valid};
  end

  always_ff @(posedge clk) begin
    config_out <= slice_config;
  end

  assign aring_outward_out = {config_out, slot};

  // address ring, inward
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status <= '0;
    end else begin
      status <= aring_inward_in;
    end
  end

  // data ring
  localparam int DATA_PAYLOAD_BITS = DRING_SLOT_BITS - 1;

  dring_slot_t [LANES-1:0] dring_slot_in;

  assign dring_slot_in = dring_in;

  for (genvar index = 0; index < LANES; index++) begin : g_dring
    logic                         slot_clk;
    logic                         valid;
    logic [DATA_PAYLOAD_BITS-1:0] payload;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid <= 1'b0;
      end else begin
        valid <= dring_slot_in[index].valid;
      end
    end

    vlsu_clock_gate u_gate (
      .clk         (clk),
      .enable      (dring_slot_in[index].valid),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      payload <= dring_slot_in[index][DRING_SLOT_BITS-1:1];
    end

    assign dring_out[index*DRING_SLOT_BITS +: DRING_SLOT_BITS] = {payload, valid};
  end

endmodule
