module vlsu_register_unit
  import vlsu_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  // access from the register port, held by the reg_clk side
  input  logic                request,
  input  logic                access_write,
  input  logic [3:0]          access_address,
  input  slice_config_t       access_control,
  output logic                acknowledge,
  output logic [31:0]         read_data,

  input  logic [IDS-1:0]      busy,
  input  logic                idle,
  input  logic [LANES-1:0]    ecc_corrected,
  input  logic [LANES-1:0]    ecc_uncorrectable,
  input  logic [LANES-1:0]    bounced,
  input  logic [LANES-1:0]    waiting,

  output slice_config_t       slice_config
);

  localparam logic [3:0] CONTROL = 4'd0;
  localparam logic [3:0] STATUS = 4'd1;
  localparam logic [3:0] ECC_CORRECTED = 4'd2;
  localparam logic [3:0] ECC_UNCORRECTABLE = 4'd3;
  localparam logic [3:0] BOUNCES = 4'd4;
  localparam logic [3:0] WAIT_EVENTS = 4'd5;
  localparam logic [3:0] IDENTIFICATION = 4'd6;
  localparam logic [15:0] IDENTIFICATION_CODE = 16'h5653;
  localparam int COUNTERS = 4;
  localparam int EVENT_BITS = $clog2(LANES + 1);

  // request crossing
  logic request_seen;
  logic performed;
  logic access;
  logic write_access;

  vlsu_sync #(
    .STAGES (2)
  ) u_request_sync (
    .clk      (clk),
    .data_in  (request),
    .data_out (request_seen)
  );

  // performed stays through a core reset, so that an access performed before
  // it is not repeated after it; the acknowledge that the reset lowers is
  // raised again and completes the access with the held read data
  assign access = request_seen && !performed && rst_n;
  assign write_access = access && access_write;

  always_ff @(posedge clk) begin
    if (access) begin
      performed <= 1'b1;
    end else if (!request_seen) begin
      performed <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acknowledge <= 1'b0;
    end else begin
      acknowledge <= access || (performed && request_seen);
    end
  end

  // control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_config.correct_enable <= 1'b1;
      slice_config.wait_limit <= 4'd8;
    end else if (write_access && access_address == CONTROL) begin
      slice_config <= access_control;
    end
  end

  // event counters, saturating, cleared by a write
  logic [EVENT_BITS-1:0] event_count [COUNTERS];
  logic [31:0]           counter [COUNTERS];

  always_comb begin
    event_count[0] = '0;
    event_count[1] = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      event_count[0] = event_count[0] + EVENT_BITS'(ecc_corrected[lane]);
      event_count[1] = event_count[1] + EVENT_BITS'(ecc_uncorrectable[lane]);
    end
    event_count[2] = EVENT_BITS'(|bounced);
    event_count[3] = EVENT_BITS'(|waiting);
  end

  for (genvar index = 0; index < COUNTERS; index++) begin : g_counter
    logic [EVENT_BITS-1:0] increment;
    logic                  low_carry;
    logic                  saturate;
    logic                  clear;
    logic                  counter_clk;
    logic [31:0]           value;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        increment <= '0;
      end else begin
        increment <= event_count[index];
      end
    end

    // an increment is at most 8, so the count can only pass its top while
    // bits 31:4 are all ones, which decides saturation without the full carry
    assign low_carry = 5'(value[3:0]) + 5'(increment) > 5'd15;
    assign saturate = &value[31:4] && low_carry;
    assign clear = write_access && access_address == ECC_CORRECTED + 4'(index);

    // the gate opens in reset so that the counter clears
    vlsu_clock_gate u_gate (
      .clk         (clk),
      .enable      (!rst_n || clear || increment != '0),
      .test_enable (scan_en),
      .gated_clk   (counter_clk)
    );

    always_ff @(posedge counter_clk) begin
      if (!rst_n || clear) begin
        value <= '0;
      end else if (saturate) begin
        value <= '1;
      end else begin
        value <= value + 32'(increment);
      end
    end

    assign counter[index] = value;
  end

  // read data, held until the next access and through a core reset
  logic [31:0] register_value;
  logic        read_clk;

  always_comb begin
    case (access_address)
      CONTROL: register_value = {24'd0, slice_config.wait_limit, 3'd0, slice_config.correct_enable};
      STATUS: register_value = {27'd0, idle, busy};
      ECC_CORRECTED: register_value = counter[0];
      ECC_UNCORRECTABLE: register_value = counter[1];
      BOUNCES: register_value = counter[2];
      WAIT_EVENTS: register_value = counter[3];
      IDENTIFICATION: register_value = {IDENTIFICATION_CODE, 8'd0, 8'(OUTSTANDING_GROUPS)};
      default: register_value = '0;
    endcase
  end

  vlsu_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (access),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_data <= access_write ? '0 : register_value;
  end

endmodule
