module reg_port (
  input  logic        clk_port,
  input  logic        rst_port_n,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        core_open,
  output logic        access,
  output logic        access_write,
  output logic [7:0]  access_addr,
  output logic [31:0] access_wdata,
  input  logic [31:0] access_rdata
);

  logic request;
  logic request_sync;
  logic start;
  logic done;
  logic done_sync;

  // port side
  // a new request waits until the core has seen the last one end
  assign start = reg_req && !request && !reg_ack && !done_sync;

  always_ff @(posedge clk_port) begin
    if (!rst_port_n) begin
      request <= 1'b0;
      reg_ack <= 1'b0;
      reg_rdata <= 32'd0;
    end else begin
      if (start) begin
        request <= 1'b1;
      end else if (request && done_sync) begin
        request <= 1'b0;
      end
      if (request && done_sync) begin
        reg_ack <= 1'b1;
        reg_rdata <= access_rdata;
      end else if (!reg_req) begin
        reg_ack <= 1'b0;
      end
    end
  end

  // held for the core from the start until the core has finished
  always_ff @(posedge clk_port) begin
    if (start) begin
      access_write <= reg_write;
      access_addr <= reg_addr;
      access_wdata <= reg_wdata;
    end
  end

  sync_bit u_sync_request (
    .clk      (clk_core),
    .rst_n    (rst_core_n),
    .data_in  (request),
    .data_out (request_sync)
  );

  sync_bit u_sync_done (
    .clk      (clk_port),
    .rst_n    (rst_port_n),
    .data_in  (done),
    .data_out (done_sync)
  );

  // core side
  // one access strobe a request, held off until the first clear after a core reset has ended
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      access <= 1'b0;
      done <= 1'b0;
    end else begin
      access <= request_sync && !done && !access && core_open;
      if (access) begin
        done <= 1'b1;
      end else if (!request_sync) begin
        done <= 1'b0;
      end
    end
  end

endmodule
