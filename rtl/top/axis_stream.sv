module axis_stream (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [3:0]   window_ready,
  input  logic [8:0]   window_origin,
  output logic [3:0]   slot_full,
  input  logic         buffer_write,
  output logic         buffer_read,
  output logic [7:0]   buffer_addr,
  input  logic [127:0] buffer_rdata,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,
  output logic [127:0] m_axis_tdata,
  output logic         m_axis_tlast,
  output logic         m_axis_tuser,
  output logic [31:0]  frame_count,
  output logic [15:0]  win_pos [4]
);

  logic [7:0] want;
  logic [7:0] want_next;
  logic       in_flight;
  logic       land;
  logic       accept;
  logic       last_accept;
  logic       out_first;
  logic [1:0] out_slot;
  logic       frame_end;
  logic [8:0] slot_origin [4];
  logic [8:0] sent_origin [4];

  // the output register is the only beat store, and the read of the next beat repeats every cycle until
  // the register frees, so a beat can leave every cycle without a skid buffer
  assign accept = m_axis_tvalid && m_axis_tready;
  assign last_accept = accept && m_axis_tlast;
  assign land = in_flight && (!m_axis_tvalid || m_axis_tready);
  assign want_next = want + 8'd1;
  assign buffer_addr = land ? want_next : want;
  assign buffer_read = !buffer_write && (land ? slot_full[want_next[7:6]] : slot_full[want[7:6]]);

  always_ff @(posedge clk) begin
    if (land) begin
      m_axis_tdata <= buffer_rdata;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      want <= 8'd0;
      in_flight <= 1'b0;
      m_axis_tvalid <= 1'b0;
      m_axis_tlast <= 1'b0;
      m_axis_tuser <= 1'b0;
      out_first <= 1'b0;
      out_slot <= 2'd0;
    end else begin
      in_flight <= buffer_read;
      if (land) begin
        want <= want_next;
        m_axis_tvalid <= 1'b1;
        m_axis_tlast <= (want[5:0] == 6'd63);
        m_axis_tuser <= (want == 8'd0);
        out_first <= (want[5:0] == 6'd0);
        out_slot <= want[7:6];
      end else if (accept) begin
        m_axis_tvalid <= 1'b0;
      end
    end
  end

  // window slots
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_full <= 4'd0;
    end else begin
      for (int slot = 0; slot < 4; slot++) begin
        if (window_ready[slot]) begin
          slot_full[slot] <= 1'b1;
        end else if (last_accept && out_slot == 2'(slot)) begin
          slot_full[slot] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 4; slot++) begin
      if (window_ready[slot]) begin
        slot_origin[slot] <= window_origin;
      end
    end
  end

  // window origins and frames as sent
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sent_origin[0] <= {5'd0, 4'd0};
      sent_origin[1] <= {5'd0, 4'd14};
      sent_origin[2] <= {5'd28, 4'd0};
      sent_origin[3] <= {5'd28, 4'd14};
      frame_end <= 1'b0;
      frame_count <= 32'd0;
    end else begin
      if (accept && out_first) begin
        sent_origin[out_slot] <= slot_origin[out_slot];
      end
      // the count follows a cycle later, which keeps m_axis_tready off its carry chain
      frame_end <= last_accept && (out_slot == 2'd3);
      if (frame_end) begin
        frame_count <= frame_count + 32'd1;
      end
    end
  end

  for (genvar window = 0; window < 4; window++) begin : g_position
    assign win_pos[window] = {sent_origin[window][3:0], 4'b0000, sent_origin[window][8:4], 3'b000};
  end

endmodule
