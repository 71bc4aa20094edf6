module reg_port (
  input  logic        reg_clock,
  input  logic        reg_rst_n,
  input  logic        core_clock,
  input  logic        core_reset_n,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        access_valid,
  output logic        access_write,
  output logic [11:0] access_addr,
  output logic [31:0] access_wdata,
  input  logic        access_done,
  input  logic [31:0] access_rdata
);

  logic        reg_reset_n;
  logic        request;
  logic        hold_write;
  logic [11:0] hold_address;
  logic [31:0] hold_data;
  logic        acknowledge_seen;
  logic        start_request;
  logic        finish_request;
  logic        release_ack;

  logic        request_seen;
  logic        access_pending;
  logic        acknowledge;
  logic [31:0] read_hold;
  logic        start_access;

  // requester side
  reset_sync #(
    .STAGES (2)
  ) u_reg_reset (
    .clock         (reg_clock),
    .reset_n_async (reg_rst_n),
    .reset_n       (reg_reset_n)
  );

  sync_bits #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_acknowledge_sync (
    .clock   (reg_clock),
    .reset_n (1'b1),
    .d       (acknowledge),
    .q       (acknowledge_seen)
  );

  // a reg reset can leave the core acknowledge high, so a new request waits for it to fall
  assign start_request = reg_req & ~reg_ack & ~request & ~acknowledge_seen;
  assign finish_request = request & acknowledge_seen;
  assign release_ack = reg_ack & ~reg_req & ~acknowledge_seen;

  always_ff @(posedge reg_clock) begin
    if (!reg_reset_n) begin
      request <= 1'b0;
      reg_ack <= 1'b0;
      reg_rdata <= 32'h0000_0000;
    end else begin
      if (start_request) begin
        request <= 1'b1;
      end else if (finish_request) begin
        request <= 1'b0;
      end

      if (finish_request) begin
        reg_ack <= 1'b1;
        reg_rdata <= read_hold;
      end else if (release_ack) begin
        reg_ack <= 1'b0;
      end
    end
  end

  always_ff @(posedge reg_clock) begin
    if (start_request) begin
      hold_write <= reg_we;
      hold_address <= reg_addr;
      hold_data <= reg_wdata;
    end
  end

  // core side
  sync_bits #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_request_sync (
    .clock   (core_clock),
    .reset_n (1'b1),
    .d       (request),
    .q       (request_seen)
  );

  assign start_access = request_seen & ~access_pending & ~acknowledge;

  always_ff @(posedge core_clock) begin
    if (!core_reset_n) begin
      access_valid <= 1'b0;
      access_pending <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      access_valid <= start_access;

      if (start_access) begin
        access_pending <= 1'b1;
      end else if (access_done) begin
        access_pending <= 1'b0;
      end

      if (access_done) begin
        acknowledge <= 1'b1;
      end else if (!request_seen) begin
        acknowledge <= 1'b0;
      end
    end
  end

  // held by the handshake, so taken without a synchronizer
  always_ff @(posedge core_clock) begin
    if (start_access) begin
      access_write <= hold_write;
      access_addr <= hold_address;
      access_wdata <= hold_data;
    end
  end

  // no core reset here, because the requester side may be sampling the value as that reset starts
  always_ff @(posedge core_clock) begin
    if (access_done) begin
      read_hold <= access_rdata;
    end
  end

endmodule
