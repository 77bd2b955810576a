module dispatcher (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             clear_done,
  input  logic             mbist_mode,
  input  logic [3:0]       head_valid,
  input  logic [3:0][28:0] head_data,
  output logic [3:0]       pop,
  input  logic [3:0]       credit_return,
  output logic [3:0]       evt_valid,
  output logic [3:0][26:0] evt_data
);

  logic [3:0][1:0]  destination;
  logic [3:0][26:0] local_event;
  logic [3:0]       has_credit;
  logic [3:0][3:0]  request;
  logic [3:0][3:0]  grant;
  logic [3:0][1:0]  grant_index;
  logic [3:0]       send;
  logic [3:0][26:0] selected;
  logic [3:0][1:0]  last;
  logic [3:0][2:0]  credits;
  logic             open;
  logic [3:0]       taken;

  // quadrant and local event of each lane head
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      destination[lane] = {head_data[lane][28], head_data[lane][20]};
      local_event[lane] = {head_data[lane][27:21], head_data[lane][19:16], head_data[lane][15:0]};
    end
  end

  // round-robin arbiters, one a quadrant
  // the lane after the last one granted has the highest priority
  always_comb begin
    for (int q = 0; q < 4; q++) begin
      has_credit[q] = credits[q] != 3'd0;
      grant[q] = 4'd0;
      grant_index[q] = 2'd0;
      for (int lane = 0; lane < 4; lane++) begin
        request[q][lane] = head_valid[lane] && !pop[lane] && destination[lane] == 2'(q)
                        && has_credit[q] && open;
      end
      for (int k = 3; k >= 0; k--) begin
        if (request[q][2'(last[q] + 2'(k + 1))]) begin
          grant_index[q] = 2'(last[q] + 2'(k + 1));
        end
      end
      send[q] = request[q] != 4'd0;
      if (send[q]) begin
        grant[q][grant_index[q]] = 1'b1;
      end
    end
  end

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      taken[lane] = grant[0][lane] || grant[1][lane] || grant[2][lane] || grant[3][lane];
    end
    for (int q = 0; q < 4; q++) begin
      selected[q] = '0;
      for (int lane = 0; lane < 4; lane++) begin
        selected[q] = selected[q] | (grant[q][lane] ? local_event[lane] : 27'd0);
      end
    end
  end

  // credits, pops and the event registers at the quadrant pins
  // pop is registered, so a head that was sent is masked while its fifo loads the next word.
  // A lane then gets at most one event in two cycles, and it needs one in four.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open <= 1'b0;
      pop <= 4'd0;
      evt_valid <= 4'd0;
      last <= '0;
      credits <= '0;
    end else begin
      open <= clear_done && !mbist_mode;
      pop <= taken;
      for (int q = 0; q < 4; q++) begin
        evt_valid[q] <= send[q];
        if (send[q]) begin
          last[q] <= grant_index[q];
        end
        credits[q] <= credits[q] + 3'(credit_return[q]) - 3'(send[q]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int q = 0; q < 4; q++) begin
      if (send[q]) begin
        evt_data[q] <= selected[q];
      end
    end
  end

endmodule
