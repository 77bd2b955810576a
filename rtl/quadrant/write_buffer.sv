module write_buffer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         post,
  input  logic [7:0]   post_addr,
  input  logic [127:0] post_data,
  input  logic         drain,
  output logic         full,
  output logic         empty,
  output logic [7:0]   head_addr,
  output logic [127:0] head_data,
  input  logic [7:0]   read_addr,
  input  logic [127:0] ram_data,
  output logic [127:0] read_data,
  input  logic [7:0]   probe_addr,
  output logic         probe_hit
);

  logic         valid [2];
  logic [7:0]   addr [2];
  logic [127:0] data [2];
  logic         newer_hit;
  logic         older_hit;

  assign full = valid[1];
  assign empty = !valid[0];
  assign head_addr = addr[0];
  assign head_data = data[0];

  // entry 0 is the oldest and drains first
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid[0] <= 1'b0;
      valid[1] <= 1'b0;
    end else begin
      if (drain) begin
        valid[0] <= valid[1] || post;
        valid[1] <= valid[1] && post;
      end else if (post) begin
        valid[0] <= 1'b1;
        valid[1] <= valid[0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (drain) begin
      if (valid[1]) begin
        addr[0] <= addr[1];
        data[0] <= data[1];
      end else if (post) begin
        addr[0] <= post_addr;
        data[0] <= post_data;
      end
      if (valid[1] && post) begin
        addr[1] <= post_addr;
        data[1] <= post_data;
      end
    end else if (post) begin
      if (valid[0]) begin
        addr[1] <= post_addr;
        data[1] <= post_data;
      end else begin
        addr[0] <= post_addr;
        data[0] <= post_data;
      end
    end
  end

  // forwarding into the read of the previous cycle
  assign newer_hit = valid[1] && addr[1] == read_addr;
  assign older_hit = valid[0] && addr[0] == read_addr;

  always_comb begin
    if (newer_hit) begin
      read_data = data[1];
    end else if (older_hit) begin
      read_data = data[0];
    end else begin
      read_data = ram_data;
    end
  end

  assign probe_hit = (valid[0] && addr[0] == probe_addr) || (valid[1] && addr[1] == probe_addr);

endmodule
