module frame_unit (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         clear_done,
  input  logic [15:0]  sal_threshold,
  input  logic [4:0]   gain,
  output logic [3:0]   map_req,
  input  logic [3:0]   map_valid,
  input  logic [31:0]  map_data [4],
  output logic [3:0]   win_req,
  output logic [6:0]   win_row,
  output logic [5:0]   win_rows,
  output logic [2:0]   win_word,
  output logic [1:0]   win_words,
  input  logic [3:0]   win_valid,
  input  logic [127:0] win_data [4],
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,
  output logic [127:0] m_axis_tdata,
  output logic         m_axis_tlast,
  output logic         m_axis_tuser,
  output logic [31:0]  frame_count,
  output logic [15:0]  win_pos [4],
  input  logic         bist_busy,
  input  logic [7:0]   bist_addr,
  input  logic         bist_write,
  input  logic         bist_read,
  input  logic         bist_pattern,
  input  logic         bist_clearing,
  output logic         bist_fail
);

  logic         run_n;

  logic         gather_start;
  logic         gather_done;
  logic         gather_active;
  logic         gather_buffer;
  logic         gather_write;
  logic [7:0]   gather_addr;
  logic [63:0]  gather_wdata;
  logic [1:0]   map_full;

  logic         saliency_start;
  logic         saliency_done;
  logic         saliency_active;
  logic         saliency_buffer;
  logic         map_read;
  logic [7:0]   map_addr;
  logic [63:0]  map_rdata;
  logic         saliency_map_full;
  logic         saliency_write;
  logic [7:0]   saliency_addr;
  logic [63:0]  saliency_wdata;

  logic         wta_start;
  logic         wta_done;
  logic         wta_active;
  logic         wta_read;
  logic [7:0]   wta_addr;
  logic [63:0]  saliency_rdata;
  logic [4:0]   origin_row [4];
  logic [3:0]   origin_word [4];

  logic         assembly_start;
  logic         assembly_done;
  logic         assembly_active;
  logic [3:0]   window_ready;
  logic [8:0]   window_origin;
  logic [3:0]   slot_full;
  logic         window_write;
  logic [7:0]   window_write_addr;
  logic [127:0] window_wdata;
  logic         window_read;
  logic [7:0]   window_read_addr;
  logic [127:0] window_rdata;

  logic [1:0]   gather_owns;
  logic [63:0]  buffer_rdata [2];
  logic [3:0]   fail;

  // the frame loop is held in reset during the SRAM clear and BIST, while the stream finishes what it holds
  assign run_n = rst_n && clear_done;

  // frame loop
  always_ff @(posedge clk) begin
    if (!run_n) begin
      gather_start <= 1'b0;
      gather_active <= 1'b0;
      gather_buffer <= 1'b0;
      map_full <= 2'b00;
      saliency_start <= 1'b0;
      saliency_active <= 1'b0;
      saliency_buffer <= 1'b0;
      saliency_map_full <= 1'b0;
      wta_start <= 1'b0;
      wta_active <= 1'b0;
      assembly_start <= 1'b0;
      assembly_active <= 1'b0;
    end else begin
      gather_start <= !gather_active && !map_full[gather_buffer];
      if (!gather_active && !map_full[gather_buffer]) begin
        gather_active <= 1'b1;
      end else if (gather_done) begin
        gather_active <= 1'b0;
        gather_buffer <= !gather_buffer;
      end

      for (int buffer = 0; buffer < 2; buffer++) begin
        if (gather_done && gather_buffer == 1'(buffer)) begin
          map_full[buffer] <= 1'b1;
        end else if (saliency_done && saliency_buffer == 1'(buffer)) begin
          map_full[buffer] <= 1'b0;
        end
      end

      saliency_start <= !saliency_active && map_full[saliency_buffer] && !saliency_map_full;
      if (!saliency_active && map_full[saliency_buffer] && !saliency_map_full) begin
        saliency_active <= 1'b1;
      end else if (saliency_done) begin
        saliency_active <= 1'b0;
        saliency_buffer <= !saliency_buffer;
      end

      // the tracker moves the windows only after the last frame's assembly has taken their origins
      wta_start <= !wta_active && saliency_map_full && !assembly_active;
      if (!wta_active && saliency_map_full && !assembly_active) begin
        wta_active <= 1'b1;
      end else if (wta_done) begin
        wta_active <= 1'b0;
      end

      if (saliency_done) begin
        saliency_map_full <= 1'b1;
      end else if (wta_done) begin
        saliency_map_full <= 1'b0;
      end

      assembly_start <= wta_done;
      if (wta_done) begin
        assembly_active <= 1'b1;
      end else if (assembly_done) begin
        assembly_active <= 1'b0;
      end
    end
  end

  gather u_gather (
    .clk          (clk),
    .rst_n        (run_n),
    .start        (gather_start),
    .done         (gather_done),
    .map_req      (map_req),
    .map_valid    (map_valid),
    .map_data     (map_data),
    .buffer_write (gather_write),
    .buffer_addr  (gather_addr),
    .buffer_wdata (gather_wdata)
  );

  saliency u_saliency (
    .clk            (clk),
    .rst_n          (run_n),
    .start          (saliency_start),
    .done           (saliency_done),
    .map_read       (map_read),
    .map_addr       (map_addr),
    .map_rdata      (map_rdata),
    .saliency_write (saliency_write),
    .saliency_addr  (saliency_addr),
    .saliency_wdata (saliency_wdata)
  );

  wta_tracker u_wta_tracker (
    .clk            (clk),
    .rst_n          (run_n),
    .start          (wta_start),
    .done           (wta_done),
    .sal_threshold  (sal_threshold),
    .gain           (gain),
    .saliency_read  (wta_read),
    .saliency_addr  (wta_addr),
    .saliency_rdata (saliency_rdata),
    .origin_row     (origin_row),
    .origin_word    (origin_word)
  );

  window_assembly u_window_assembly (
    .clk           (clk),
    .rst_n         (run_n),
    .start         (assembly_start),
    .done          (assembly_done),
    .origin_row    (origin_row),
    .origin_word   (origin_word),
    .slot_full     (slot_full),
    .window_ready  (window_ready),
    .window_origin (window_origin),
    .win_req       (win_req),
    .win_row       (win_row),
    .win_rows      (win_rows),
    .win_word      (win_word),
    .win_words     (win_words),
    .win_valid     (win_valid),
    .win_data      (win_data),
    .buffer_write  (window_write),
    .buffer_addr   (window_write_addr),
    .buffer_wdata  (window_wdata)
  );

  axis_stream u_axis_stream (
    .clk           (clk),
    .rst_n         (rst_n),
    .window_ready  (window_ready),
    .window_origin (window_origin),
    .slot_full     (slot_full),
    .buffer_write  (window_write),
    .buffer_read   (window_read),
    .buffer_addr   (window_read_addr),
    .buffer_rdata  (window_rdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tuser  (m_axis_tuser),
    .frame_count   (frame_count),
    .win_pos       (win_pos)
  );

  // map buffers: the gather writes one while the saliency unit reads the other
  assign gather_owns[0] = gather_active && !gather_buffer;
  assign gather_owns[1] = gather_active && gather_buffer;
  assign map_rdata = buffer_rdata[saliency_buffer];

  sram_256x64 u_map_buffer0 (
    .clk           (clk),
    .rst_n         (rst_n),
    .ce            (gather_owns[0] ? gather_write : map_read && !saliency_buffer),
    .we            (gather_owns[0] && gather_write),
    .addr          (gather_owns[0] ? gather_addr : map_addr),
    .wdata         (gather_wdata),
    .rdata         (buffer_rdata[0]),
    .bist_busy     (bist_busy),
    .bist_addr     (bist_addr),
    .bist_write    (bist_write),
    .bist_read     (bist_read),
    .bist_pattern  (bist_pattern),
    .bist_clearing (bist_clearing),
    .clear_value   (64'd0),
    .bist_fail     (fail[0])
  );

  sram_256x64 u_map_buffer1 (
    .clk           (clk),
    .rst_n         (rst_n),
    .ce            (gather_owns[1] ? gather_write : map_read && saliency_buffer),
    .we            (gather_owns[1] && gather_write),
    .addr          (gather_owns[1] ? gather_addr : map_addr),
    .wdata         (gather_wdata),
    .rdata         (buffer_rdata[1]),
    .bist_busy     (bist_busy),
    .bist_addr     (bist_addr),
    .bist_write    (bist_write),
    .bist_read     (bist_read),
    .bist_pattern  (bist_pattern),
    .bist_clearing (bist_clearing),
    .clear_value   (64'd0),
    .bist_fail     (fail[1])
  );

  // saliency map: written by the saliency unit, then scanned by the winner-take-all
  sram_256x64 u_saliency_map (
    .clk           (clk),
    .rst_n         (rst_n),
    .ce            (saliency_write || wta_read),
    .we            (saliency_write),
    .addr          (saliency_write ? saliency_addr : wta_addr),
    .wdata         (saliency_wdata),
    .rdata         (saliency_rdata),
    .bist_busy     (bist_busy),
    .bist_addr     (bist_addr),
    .bist_write    (bist_write),
    .bist_read     (bist_read),
    .bist_pattern  (bist_pattern),
    .bist_clearing (bist_clearing),
    .clear_value   (64'd0),
    .bist_fail     (fail[2])
  );

  // window buffer: an assembly write takes the cycle, the stream reads in the others
  sram_256x128 u_window_buffer (
    .clk           (clk),
    .rst_n         (rst_n),
    .ce            (window_write || window_read),
    .we            (window_write),
    .addr          (window_write ? window_write_addr : window_read_addr),
    .wdata         (window_wdata),
    .rdata         (window_rdata),
    .bist_busy     (bist_busy),
    .bist_addr     (bist_addr),
    .bist_write    (bist_write),
    .bist_read     (bist_read),
    .bist_pattern  (bist_pattern),
    .bist_clearing (bist_clearing),
    .clear_value   (128'd0),
    .bist_fail     (fail[3])
  );

  assign bist_fail = |fail;

endmodule
