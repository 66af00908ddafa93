module reg_port (
  input  logic        reg_clk,
  input  logic        reset,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        request,
  output logic        write,
  output logic [7:0]  address,
  output logic [31:0] data,
  input  logic        acknowledge,
  input  logic [31:0] read_data
);

  logic acknowledge_sync;
  logic take;
  logic ack_rise;

  // acknowledge from the core
  sync_cell u_acknowledge_sync (
    .clk(reg_clk),
    .d  (acknowledge),
    .q  (acknowledge_sync)
  );

  // a request is taken only once the core's acknowledge has fallen, which
  // also holds off the first request after reg_rst_n alone.
  assign take = reg_req && !request && !reg_ack && !acknowledge_sync;

  // The request to the core falls at the edge at which reg_ack rises, so a
  // transfer is carried out once: after rst_n the core finds no request
  // raised for a transfer that the host has seen acknowledged. reg_ack then
  // stays high until the host drops reg_req, whatever the core does.
  assign ack_rise = request && acknowledge_sync && !reg_ack;

  always_ff @(posedge reg_clk) begin
    if (reset) begin
      request <= 1'b0;
      reg_ack <= 1'b0;
    end else begin
      if (take) begin
        request <= 1'b1;
      end else if (ack_rise) begin
        request <= 1'b0;
      end
      if (ack_rise) begin
        reg_ack <= 1'b1;
      end else if (!reg_req) begin
        reg_ack <= 1'b0;
      end
    end
  end

  always_ff @(posedge reg_clk) begin
    if (take) begin
      write <= reg_write;
      address <= reg_addr;
      data <= reg_wdata;
    end
  end

  // the core's read data is stable while its acknowledge is high
  always_ff @(posedge reg_clk) begin
    if (reset) begin
      reg_rdata <= '0;
    end else if (ack_rise) begin
      reg_rdata <= read_data;
    end
  end

endmodule
