module ha_order_read (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [3:0]       head_valid,
  input  logic [19:0]      head_line,
  input  logic [139:0]     head_hdr,
  input  logic [3:0]       next_valid,
  input  logic [19:0]      next_line,
  input  logic [3:0]       next_nodata,
  output logic [3:0]       head_pop,
  input  logic [3:0]       waiting_valid,
  input  logic [19:0]      waiting_line,
  input  logic [3:0]       offered_valid,
  input  logic [19:0]      offered_line,
  input  logic             credit,
  output logic [1:0]       bank_read_enable,
  output logic [6:0]       bank_read_address,
  output logic             read_done_valid,
  output logic [6:0]       read_done_line,
  output logic             beat_valid,
  output logic [37:0]      beat_hdr,
  output logic             beat_bank,
  output logic             beat_zero
);

  logic        second_pending;
  logic [6:0]  second_line;
  logic [35:0] second_hdr;
  logic [1:0]  pointer;
  logic [3:0]  head_held;
  logic [3:0]  next_held;
  logic [3:0]  known;
  logic [3:0]  clear;
  logic [3:0]  eligible;
  logic [3:0]  grant;
  logic [1:0]  grant_slice;
  logic        grant_any;
  logic [1:0]  candidate;
  logic [34:0] picked_hdr;
  logic [4:0]  picked_line;
  logic        picked_nodata;
  logic        issue_first;
  logic        issue_second;

  // releases wait for forward beats of their own line
  // A release can arrive while beats of its forwards are still in the slice, on fwd_* or in the
  // skid buffer here. A slice sends them in order, the two beats of a forward together, and holds
  // at most one behind the beat on offer. So while one of them is unwritten, the skid head or the
  // beat offered in the last cycle is for the same line, and it was so in the cycle before too.
  // The compare is registered for the head of the next cycle to keep it off the read address. A
  // head not known a cycle ahead waits while the skid buffer holds any beat, as a beat on offer
  // keeps it occupied until written.
  for (genvar slice = 0; slice < 4; slice++) begin : g_held
    assign head_held[slice] = !head_hdr[slice*35 + 34]
                              && ((waiting_valid[slice] && waiting_line[slice*5 +: 5] == head_line[slice*5 +: 5])
                                  || (offered_valid[slice] && offered_line[slice*5 +: 5] == head_line[slice*5 +: 5]));
    assign next_held[slice] = !next_nodata[slice]
                              && ((waiting_valid[slice] && waiting_line[slice*5 +: 5] == next_line[slice*5 +: 5])
                                  || (offered_valid[slice] && offered_line[slice*5 +: 5] == next_line[slice*5 +: 5]));
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      known <= '0;
      clear <= '0;
    end else begin
      for (int slice = 0; slice < 4; slice++) begin
        known[slice] <= head_pop[slice] ? next_valid[slice] : head_valid[slice];
        clear[slice] <= head_pop[slice] ? next_valid[slice] && !next_held[slice] : head_valid[slice] && !head_held[slice];
      end
    end
  end

  assign eligible = clear | (~known & head_valid & ~waiting_valid);

  // round robin at line boundaries
  always_comb begin
    grant       = '0;
    grant_slice = '0;
    grant_any   = 1'b0;
    candidate   = '0;
    for (int offset = 0; offset < 4; offset++) begin
      candidate = pointer + offset[1:0];
      if (!grant_any && eligible[candidate]) begin
        grant[candidate] = 1'b1;
        grant_slice      = candidate;
        grant_any        = 1'b1;
      end
    end
  end

  assign picked_hdr    = head_hdr[grant_slice*35 +: 35];
  assign picked_line   = head_line[grant_slice*5 +: 5];
  assign picked_nodata = picked_hdr[34];

  assign issue_second = second_pending && credit;
  assign issue_first  = !second_pending && grant_any && credit;

  assign head_pop = issue_first ? grant : 4'd0;

  // line-buffer read address
  assign bank_read_enable[0] = issue_first && !picked_nodata;
  assign bank_read_enable[1] = issue_second;
  assign bank_read_address   = second_pending ? second_line : {grant_slice, picked_line};

  assign read_done_valid = issue_second;
  assign read_done_line  = second_line;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pointer        <= '0;
      second_pending <= 1'b0;
    end else begin
      if (issue_first) begin
        pointer        <= grant_slice + 2'd1;
        second_pending <= !picked_nodata;
      end else if (issue_second) begin
        second_pending <= 1'b0;
      end
    end
  end

  // source, txn_id, requester, tid
  always_ff @(posedge clk) begin
    if (issue_first) begin
      second_line <= {grant_slice, picked_line};
      second_hdr  <= {picked_hdr[33:6], grant_slice, picked_hdr[5:0]};
    end
  end

  // data response header of the beat in flight
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= issue_first || issue_second;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_second) begin
      beat_hdr  <= {1'b0, 1'b1, second_hdr};
      beat_bank <= 1'b1;
      beat_zero <= 1'b0;
    end else if (issue_first) begin
      beat_hdr  <= {picked_nodata, 1'b0, picked_hdr[33:6], grant_slice, picked_hdr[5:0]};
      beat_bank <= 1'b0;
      beat_zero <= picked_nodata;
    end
  end

endmodule
