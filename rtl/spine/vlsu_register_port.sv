module vlsu_register_port
  import vlsu_pkg::*;
(
  input  logic          reg_clk,
  input  logic          rst_n,

  input  logic          reg_req,
  output logic          reg_ack,
  input  logic          reg_write,
  input  logic [3:0]    reg_addr,
  input  logic [31:0]   reg_wdata,
  output logic [31:0]   reg_rdata,

  // level handshake with the core clock domain
  output logic          request,
  output logic          access_write,
  output logic [3:0]    access_address,
  output slice_config_t access_control,
  input  logic          acknowledge,
  input  logic [31:0]   read_data
);

  logic acknowledge_seen;
  logic start;
  logic finish;

  vlsu_sync #(
    .STAGES (2)
  ) u_acknowledge_sync (
    .clk      (reg_clk),
    .data_in  (acknowledge),
    .data_out (acknowledge_seen)
  );

  // a new access waits until the core side has dropped the previous
  // acknowledge, and never starts in the reg_ack cycle, where a core reset
  // may already have cut the acknowledge short while reg_req still belongs
  // to the access that ends
  assign start = reg_req && !request && !acknowledge_seen && !reg_ack;
  assign finish = request && acknowledge_seen;

  always_ff @(posedge reg_clk) begin
    if (!rst_n) begin
      request <= 1'b0;
      reg_ack <= 1'b0;
      reg_rdata <= '0;
    end else begin
      reg_ack <= finish;
      reg_rdata <= finish ? read_data : '0;
      if (finish) begin
        request <= 1'b0;
      end else if (start) begin
        request <= 1'b1;
      end
    end
  end

  // fields stay put while the request is high, and of the write data only
  // the CONTROL fields are kept because no other register takes written bits
  always_ff @(posedge reg_clk) begin
    if (start) begin
      access_write <= reg_write;
      access_address <= reg_addr;
      access_control.wait_limit <= reg_wdata[7:4];
      access_control.correct_enable <= reg_wdata[0];
    end
  end

endmodule
