module bank_arbiter (
  input  logic         readout_read,
  input  logic [7:0]   readout_addr,
  input  logic         event_read,
  input  logic [7:0]   event_addr,
  input  logic         buffer_full,
  input  logic         buffer_empty,
  input  logic [7:0]   buffer_addr,
  input  logic [127:0] buffer_data,
  input  logic         post,
  input  logic         scrub_read_request,
  input  logic         scrub_write_request,
  input  logic         scrub_forced,
  input  logic         scrub_event_hit,
  input  logic [7:0]   scrub_addr,
  input  logic [127:0] scrub_data,
  output logic         event_blocked,
  output logic         drain,
  output logic         scrub_grant,
  output logic         ram_ce,
  output logic         ram_we,
  output logic [7:0]   ram_addr,
  output logic [127:0] ram_wdata
);

  logic scrub_request;
  logic forced_take;
  logic free_slot;

  assign scrub_request = scrub_read_request || scrub_write_request;

  // readout, full buffer, forced scrub, event, posted write, scrub
  // a forced scrub access never meets a post, so the buffer cannot overflow behind it
  assign forced_take = !readout_read && !buffer_full && scrub_forced && scrub_request && !post;

  // a forced scrub also holds back events on its word until it is done
  assign event_blocked = readout_read || buffer_full || forced_take || (scrub_forced && scrub_event_hit);

  assign drain = !readout_read && !buffer_empty && (buffer_full || (!event_read && !forced_take));
  assign free_slot = !readout_read && !event_read && buffer_empty;
  assign scrub_grant = forced_take || (free_slot && scrub_request);

  // port
  assign ram_ce = readout_read || event_read || drain || scrub_grant;
  assign ram_we = drain || (scrub_grant && scrub_write_request);

  always_comb begin
    if (readout_read) begin
      ram_addr = readout_addr;
    end else if (event_read) begin
      ram_addr = event_addr;
    end else if (drain) begin
      ram_addr = buffer_addr;
    end else begin
      ram_addr = scrub_addr;
    end
  end

  assign ram_wdata = drain ? buffer_data : scrub_data;

endmodule
