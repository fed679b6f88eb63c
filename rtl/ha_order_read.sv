module ha_order_read (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [3:0]       head_valid,
  input  logic [19:0]      head_line,
  input  logic [139:0]     head_hdr,
  input  logic [19:0]      check_line,
  input  logic [3:0]       check_nodata,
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
  logic [3:0]  forward_pending;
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
  // beat offered in the last cycle is for the same line.
  for (genvar slice = 0; slice < 4; slice++) begin : g_pending
    assign forward_pending[slice] = !check_nodata[slice]
                                    && ((waiting_valid[slice] && waiting_line[slice*5 +: 5] == check_line[slice*5 +: 5])
                                        || (offered_valid[slice] && offered_line[slice*5 +: 5] == check_line[slice*5 +: 5]));
  end

  assign eligible = head_valid & ~forward_pending;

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
