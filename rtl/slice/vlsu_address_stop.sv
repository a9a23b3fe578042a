module vlsu_address_stop
  import vlsu_pkg::*;
(
  input  logic                          clk,
  input  logic                          reset_n,
  input  logic                          scan_en,
  input  logic [1:0]                    own_slot,

  input  logic [ARING_OUTWARD_BITS-1:0] outward_in,
  output logic [ARING_OUTWARD_BITS-1:0] outward_out,
  input  logic [ARING_INWARD_BITS-1:0]  inward_in,
  output logic [ARING_INWARD_BITS-1:0]  inward_out,

  output aring_slot_t                   request,
  output slice_config_t                 configuration,
  input  slice_status_t                 status
);

  localparam int SLOT_BITS = ARING_SLOT_BITS;
  localparam int SLOTS_BITS = HALF_SLICES * SLOT_BITS;

  aring_slot_t [HALF_SLICES-1:0] slot_in;
  slice_status_t [HALF_SLICES-1:0] field_in;
  slice_status_t [HALF_SLICES-1:0] field_out;
  logic [HALF_SLICES-1:0] own;

  assign slot_in = outward_in[SLOTS_BITS-1:0];
  assign field_in = inward_in;

  always_comb begin
    for (int slot = 0; slot < HALF_SLICES; slot++) begin
      own[slot] = own_slot == 2'(slot);
    end
  end

  // own request
  always_comb begin
    request = '0;
    for (int slot = 0; slot < HALF_SLICES; slot++) begin
      request = request | (slot_in[slot] & {SLOT_BITS{own[slot]}});
    end
  end

  // outward slots, own slot forwarded empty
  for (genvar slot = 0; slot < HALF_SLICES; slot++) begin : g_slot
    logic valid_next;
    logic valid;
    logic slot_clk;
    logic [SLOT_BITS-2:0] payload;

    assign valid_next = slot_in[slot].valid && !own[slot];

    always_ff @(posedge clk) begin
      valid <= reset_n && valid_next;
    end

    vlsu_clock_gate u_gate (
      .clk         (clk),
      .enable      (valid_next),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      payload <= slot_in[slot][SLOT_BITS-1:1];
    end

    assign outward_out[slot*SLOT_BITS +: SLOT_BITS] = {payload, valid};
  end

  // configuration
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      configuration.correct_enable <= 1'b1;
      configuration.wait_limit <= 4'd8;
    end else begin
      configuration <= outward_in[SLOTS_BITS +: CONFIG_BITS];
    end
  end

  assign outward_out[SLOTS_BITS +: CONFIG_BITS] = configuration;

  // inward leg: own status field replaces the one passing through
  always_comb begin
    for (int field = 0; field < HALF_SLICES; field++) begin
      field_out[field] = own[field] ? status : field_in[field];
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      inward_out <= '0;
    end else begin
      inward_out <= field_out;
    end
  end

endmodule
