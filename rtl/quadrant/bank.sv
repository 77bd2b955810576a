module bank (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         enable,
  input  logic [6:0]   now,
  input  logic         event_read,
  input  logic [7:0]   event_addr,
  output logic         event_blocked,
  input  logic         readout_read,
  input  logic [7:0]   readout_addr,
  input  logic         post,
  input  logic [7:0]   post_addr,
  input  logic [127:0] post_data,
  output logic [127:0] read_data,
  input  logic         bist_busy,
  input  logic [7:0]   bist_addr,
  input  logic         bist_write,
  input  logic         bist_read,
  input  logic         bist_pattern,
  input  logic         bist_clearing,
  input  logic [127:0] clear_value,
  output logic         bist_fail
);

  logic         buffer_full;
  logic         buffer_empty;
  logic [7:0]   buffer_addr;
  logic [127:0] buffer_data;
  logic         buffer_hit;
  logic         drain;
  logic [7:0]   scrub_addr;
  logic         scrub_read_request;
  logic         scrub_write_request;
  logic         scrub_forced;
  logic         scrub_event_hit;
  logic [127:0] scrub_data;
  logic         scrub_grant;
  logic         ram_ce;
  logic         ram_we;
  logic [7:0]   ram_addr;
  logic [127:0] ram_wdata;
  logic [127:0] ram_rdata;
  logic [7:0]   read_addr;

  bank_arbiter u_arbiter (
    .readout_read        (readout_read),
    .readout_addr        (readout_addr),
    .event_read          (event_read),
    .event_addr          (event_addr),
    .buffer_full         (buffer_full),
    .buffer_empty        (buffer_empty),
    .buffer_addr         (buffer_addr),
    .buffer_data         (buffer_data),
    .post                (post),
    .scrub_read_request  (scrub_read_request),
    .scrub_write_request (scrub_write_request),
    .scrub_forced        (scrub_forced),
    .scrub_event_hit     (scrub_event_hit),
    .scrub_addr          (scrub_addr),
    .scrub_data          (scrub_data),
    .event_blocked       (event_blocked),
    .drain               (drain),
    .scrub_grant         (scrub_grant),
    .ram_ce              (ram_ce),
    .ram_we              (ram_we),
    .ram_addr            (ram_addr),
    .ram_wdata           (ram_wdata)
  );

  // address of this cycle's read, for forwarding when its data returns
  always_ff @(posedge clk) begin
    read_addr <= ram_addr;
  end

  write_buffer u_write_buffer (
    .clk        (clk),
    .rst_n      (rst_n),
    .post       (post),
    .post_addr  (post_addr),
    .post_data  (post_data),
    .drain      (drain),
    .full       (buffer_full),
    .empty      (buffer_empty),
    .head_addr  (buffer_addr),
    .head_data  (buffer_data),
    .read_addr  (read_addr),
    .ram_data   (ram_rdata),
    .read_data  (read_data),
    .probe_addr (scrub_addr),
    .probe_hit  (buffer_hit)
  );

  scrub u_scrub (
    .clk           (clk),
    .rst_n         (rst_n),
    .enable        (enable),
    .now           (now),
    .event_read    (event_read),
    .event_addr    (event_addr),
    .buffer_hit    (buffer_hit),
    .grant         (scrub_grant),
    .ram_data      (ram_rdata),
    .address       (scrub_addr),
    .read_request  (scrub_read_request),
    .write_request (scrub_write_request),
    .forced        (scrub_forced),
    .event_hit     (scrub_event_hit),
    .write_data    (scrub_data)
  );

  sram_256x128 u_sram (
    .clk           (clk),
    .rst_n         (rst_n),
    .ce            (ram_ce),
    .we            (ram_we),
    .addr          (ram_addr),
    .wdata         (ram_wdata),
    .rdata         (ram_rdata),
    .bist_busy     (bist_busy),
    .bist_addr     (bist_addr),
    .bist_write    (bist_write),
    .bist_read     (bist_read),
    .bist_pattern  (bist_pattern),
    .bist_clearing (bist_clearing),
    .clear_value   (clear_value),
    .bist_fail     (bist_fail)
  );

endmodule
