module ha_slice #(
  parameter int ENTRIES = 24
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out,
  input  logic         req_valid,
  output logic         req_ready,
  input  logic [101:0] req_data,
  input  logic         req_bad,
  input  logic         snp_valid,
  output logic         snp_ready,
  input  logic [7:0]   snp_hdr,
  input  logic [255:0] snp_data,
  output logic         dec_valid,
  input  logic         dec_ready,
  output logic [37:0]  dec_hdr,
  output logic         mrq_valid,
  input  logic         mrq_ready,
  output logic [45:0]  mrq_addr,
  output logic [4:0]   mrq_line,
  output logic [15:0]  mrq_attr,
  output logic         fwd_valid,
  input  logic         fwd_ready,
  output logic [4:0]   fwd_line,
  output logic         fwd_beat,
  output logic [255:0] fwd_data,
  output logic         rel_valid,
  input  logic         rel_ready,
  output logic [4:0]   rel_line,
  output logic [34:0]  rel_hdr,
  input  logic         ord_mem_valid,
  input  logic [4:0]   ord_mem_line,
  input  logic         ord_free_valid,
  input  logic [4:0]   ord_free_line,
  input  logic         cfg_park_en,
  output logic [5:0]   sts_trk_occ,
  output logic         sts_trk_full,
  output logic [8:0]   sts_wq_occ,
  output logic         sts_wq_full,
  output logic         sts_nack
);

  localparam logic [1:0] KIND_ACCEPT          = 2'd0;
  localparam logic [1:0] KIND_PARK            = 2'd1;
  localparam logic [1:0] KIND_NACK            = 2'd2;
  localparam logic [2:0] CAUSE_NONE           = 3'd0;
  localparam logic [2:0] CAUSE_TRACKER_FULL   = 3'd1;
  localparam logic [2:0] CAUSE_NODES_FULL     = 3'd2;
  localparam logic [2:0] CAUSE_WQ_BUSY        = 3'd3;
  localparam logic [2:0] CAUSE_LINES_FULL     = 3'd4;
  localparam logic [2:0] CAUSE_MALFORMED      = 3'd5;
  localparam logic [2:0] CAUSE_CONFLICT       = 3'd6;
  localparam logic [3:0] OPCODE_CLEAN_UNIQUE  = 4'd2;

  if (ENTRIES < 24 || ENTRIES > 48) begin : g_entries_check
    $error("ha_slice: ENTRIES must be 24 to 48");
  end

  // chains are stitched in layout
  assign scan_out = '0;

  logic                     request_valid;
  logic                     request_ready;
  logic [102:0]             request_data;
  logic                     snoop_valid;
  logic                     snoop_ready;
  logic [263:0]             snoop_data;
  logic                     decision_ready;
  logic                     memory_ready;
  logic                     forward_ready;
  logic                     forward_push;

  logic                     issue_valid;
  logic [101:0]             issue_data;
  logic                     issue_bad;
  logic [ENTRIES-1:0]       issue_match;
  logic                     issue_advance;

  logic [ENTRIES-1:0][45:0] entry_address;
  logic [ENTRIES-1:0]       address_valid;
  logic [ENTRIES-1:0]       matchable;
  logic [ENTRIES-1:0]       entry_free;
  logic [ENTRIES-1:0]       table_match;
  logic                     same_line;

  logic [5:0]               entry_pick;
  logic                     entry_pick_valid;
  logic [7:0]               node_pick;
  logic                     node_pick_valid;
  logic [4:0]               line_pick;
  logic                     line_pick_valid;

  logic                     entry_offer_valid;
  logic [5:0]               entry_offer;
  logic [ENTRIES-1:0]       entry_taken_onehot;
  logic                     node_offer_valid;
  logic [7:0]               node_offer;
  logic [ENTRIES-1:0]       release_entry_onehot;
  logic                     entry_available;
  logic [5:0]               entry_choice;
  logic [ENTRIES-1:0]       entry_choice_onehot;
  logic                     node_available;
  logic [7:0]               node_choice;
  logic                     release_entry_taken;
  logic                     release_node_taken;

  logic [ENTRIES-1:0]       match_live;
  logic                     matched;
  logic [5:0]               match_index;
  logic                     issue_nodata;
  logic [1:0]               kind;
  logic [2:0]               cause;
  logic                     park_decision;
  logic                     accept_decision;
  logic                     outputs_ready;
  logic                     new_valid;
  logic                     head_eligible;
  logic                     select_new;
  logic                     grant_head;
  logic                     accept_new;
  logic                     park_new;
  logic                     nack_new;

  logic                     stage_valid;
  logic [55:0]              stage_data;
  logic [5:0]               stage_entry;
  logic [45:0]              stage_address;
  logic                     stage_nodata;

  logic                     activate;
  logic [5:0]               activate_entry;
  logic [55:0]              activate_data;
  logic                     activate_nodata;
  logic                     line_consume;
  logic                     node_consume;
  logic [7:0]               park_tail;

  logic                     forward_open;
  logic [4:0]               forward_line;
  logic                     snoop_take;
  logic [5:0]               snoop_entry;
  logic                     snoop_forward;
  logic                     snoop_beat;

  logic                     memory_event;
  logic [4:0]               memory_event_line;
  logic                     free_event;
  logic [4:0]               free_event_line;
  logic                     park_enable;

  logic                     release_ready;
  logic                     release_enable;
  logic                     release_read;
  logic [5:0]               release_index;
  logic                     release_pending;
  logic [5:0]               release_entry;
  logic [4:0]               release_line;
  logic                     release_forward;
  logic                     release_nodata;
  logic [45:0]              payload_read_data;

  logic                     entry_freed;
  logic [7:0]               freed_node;
  logic                     wake_read;
  logic [7:0]               wake_node;
  logic                     wake_return;
  logic [5:0]               wake_entry;
  logic [45:0]              wake_address;
  logic [63:0]              wait_read_data;

  logic [255:0]             node_release;
  logic [31:0]              line_release;
  logic [8:0]               node_occupancy_next;
  logic [5:0]               entry_occupancy_next;

  // request input, step 2
  ha_skid #(
    .WIDTH (103)
  ) u_request_skid (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (req_valid),
    .in_ready  (req_ready),
    .in_data   ({req_bad, req_data}),
    .out_valid (request_valid),
    .out_ready (request_ready),
    .out_data  (request_data)
  );

  // address match and bypass, step 3
  ha_slice_match #(
    .ENTRIES (ENTRIES)
  ) u_match (
    .entry_address (entry_address),
    .entry_valid   (address_valid),
    .address       (request_data[101:56]),
    .match         (table_match)
  );

  // The entry allocated in this cycle is not in the table yet, and it may still hold the line of
  // the release that freed it, so its match comes from the allocating request alone.
  assign same_line     = issue_data[101:56] == request_data[101:56];
  assign issue_advance = !issue_valid || select_new;
  assign request_ready = issue_advance;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
    end else if (issue_advance) begin
      issue_valid <= request_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_advance) begin
      issue_data  <= request_data[101:0];
      issue_bad   <= request_data[102];
      issue_match <= (table_match & ~({ENTRIES{accept_new}} & entry_choice_onehot))
                     | ({ENTRIES{same_line && accept_new}} & entry_choice_onehot);
    end
  end

  // free entry, node and line picks, registered
  ha_slice_pick #(
    .WIDTH      (ENTRIES),
    .INDEX_BITS (6)
  ) u_entry_pick (
    .clk          (clk),
    .rst_n        (rst_n),
    .free         (entry_free),
    .consume      (accept_new),
    .offer_valid  (entry_offer_valid),
    .offer        (entry_offer),
    .taken_onehot (entry_taken_onehot),
    .pick         (entry_pick),
    .pick_valid   (entry_pick_valid)
  );

  // a tail node taken in its release cycle never enters the free bitmap
  always_comb begin
    node_release = '0;
    for (int node = 0; node < 256; node++) begin
      node_release[node] = (wake_read && wake_node == 8'(node))
                           || (entry_freed && !release_node_taken && freed_node == 8'(node));
    end
  end

  ha_slice_pool #(
    .WIDTH      (256),
    .INDEX_BITS (8)
  ) u_node_pool (
    .clk          (clk),
    .rst_n        (rst_n),
    .consume      (node_consume),
    .offer_valid  (node_offer_valid),
    .offer        (node_offer),
    .release_mask (node_release),
    .pick         (node_pick),
    .pick_valid   (node_pick_valid)
  );

  always_comb begin
    line_release = '0;
    for (int line = 0; line < 32; line++) begin
      line_release[line] = free_event && free_event_line == 5'(line);
    end
  end

  ha_slice_pool #(
    .WIDTH      (32),
    .INDEX_BITS (5)
  ) u_line_pool (
    .clk          (clk),
    .rst_n        (rst_n),
    .consume      (line_consume),
    .offer_valid  (1'b0),
    .offer        (5'd0),
    .release_mask (line_release),
    .pick         (line_pick),
    .pick_valid   (line_pick_valid)
  );

  // freed entry and node offers
  // The picks hold an entry freed by a release, and its tail node, only two cycles after the
  // release cycle. Until then the decision takes them from the release itself and then from
  // these registers, whenever the pick is empty.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_offer_valid <= 1'b0;
      node_offer_valid  <= 1'b0;
    end else begin
      entry_offer_valid <= entry_freed && !release_entry_taken;
      node_offer_valid  <= entry_freed && !release_node_taken;
    end
  end

  always_ff @(posedge clk) begin
    entry_offer <= release_entry;
    node_offer  <= freed_node;
  end

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_release_decode
    assign release_entry_onehot[entry] = release_entry == 6'(entry);
  end

  assign entry_available     = entry_pick_valid || entry_offer_valid || entry_freed;
  assign entry_choice        = entry_pick_valid ? entry_pick
                                                : (entry_offer_valid ? entry_offer : release_entry);
  assign entry_choice_onehot = entry_pick_valid || entry_offer_valid ? entry_taken_onehot : release_entry_onehot;
  assign node_available      = node_pick_valid || node_offer_valid || entry_freed;
  assign node_choice         = node_pick_valid ? node_pick : (node_offer_valid ? node_offer : freed_node);
  assign release_entry_taken = accept_new && !entry_pick_valid && !entry_offer_valid;
  assign release_node_taken  = node_consume && !node_pick_valid && !node_offer_valid;

  // decision, step 4
  assign match_live   = issue_match & matchable;
  assign matched      = |match_live;
  assign issue_nodata = issue_data[3:0] == OPCODE_CLEAN_UNIQUE;

  always_comb begin
    match_index = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      match_index = match_index | ({6{match_live[entry]}} & 6'(entry));
    end
  end

  always_comb begin
    kind            = KIND_NACK;
    cause           = CAUSE_NONE;
    park_decision   = 1'b0;
    accept_decision = 1'b0;
    if (issue_bad) begin
      cause = CAUSE_MALFORMED;
    end else if (matched) begin
      if (!park_enable) begin
        cause = CAUSE_CONFLICT;
      end else if (!node_available) begin
        cause = CAUSE_NODES_FULL;
      end else if (wake_read) begin
        cause = CAUSE_WQ_BUSY;
      end else begin
        kind          = KIND_PARK;
        park_decision = 1'b1;
      end
    end else begin
      if (!entry_available) begin
        cause = CAUSE_TRACKER_FULL;
      end else if (!issue_nodata && !line_pick_valid) begin
        cause = CAUSE_LINES_FULL;
      end else if (!node_available) begin
        cause = CAUSE_NODES_FULL;
      end else begin
        kind            = KIND_ACCEPT;
        accept_decision = 1'b1;
      end
    end
  end

  // issue arbiter
  assign stage_nodata  = stage_data[3:0] == OPCODE_CLEAN_UNIQUE;
  assign outputs_ready = decision_ready && memory_ready;
  assign new_valid     = issue_valid && outputs_ready;
  assign head_eligible = stage_valid && (stage_nodata || line_pick_valid) && outputs_ready;

  // last gate of the issue select, kept for change 1, whose term is tied off in this stepping
  ha_keep_ao22 u_issue_select (
    .a1 (new_valid),
    .a2 (!head_eligible),
    .b1 (new_valid),
    .b2 (1'b0),
    .y  (select_new)
  );

  assign grant_head = head_eligible && !select_new;
  assign accept_new = select_new && accept_decision;
  assign park_new   = select_new && park_decision;
  assign nack_new   = select_new && kind == KIND_NACK;

  // woken head staging
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
    end else if (wake_return) begin
      stage_valid <= 1'b1;
    end else if (grant_head) begin
      stage_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (wake_return) begin
      stage_data    <= wait_read_data[55:0];
      stage_entry   <= wake_entry;
      stage_address <= wake_address;
    end
  end

  // commit
  assign activate        = accept_new || grant_head;
  assign activate_entry  = select_new ? entry_choice : stage_entry;
  assign activate_data   = select_new ? issue_data[55:0] : stage_data;
  assign activate_nodata = select_new ? issue_nodata : stage_nodata;
  assign line_consume    = activate && !activate_nodata;
  assign node_consume    = accept_new || park_new;

  ha_slice_entries #(
    .ENTRIES (ENTRIES)
  ) u_entries (
    .clk                (clk),
    .rst_n              (rst_n),
    .activate           (activate),
    .activate_new       (select_new),
    .activate_entry     (activate_entry),
    .activate_address   (issue_data[101:56]),
    .activate_acks      (activate_data[35:31]),
    .activate_nodata    (activate_nodata),
    .activate_line      (line_pick),
    .activate_node      (node_choice),
    .park               (park_new),
    .park_select        (match_live),
    .park_node          (node_choice),
    .park_tail          (park_tail),
    .snoop_take         (snoop_take),
    .snoop_entry        (snoop_entry),
    .snoop_forward      (snoop_forward),
    .snoop_beat         (snoop_beat),
    .forward_open       (forward_open),
    .forward_line       (forward_line),
    .memory_event       (memory_event),
    .memory_event_line  (memory_event_line),
    .release_enable     (release_enable),
    .release_read       (release_read),
    .release_index      (release_index),
    .release_pending    (release_pending),
    .release_entry      (release_entry),
    .release_line       (release_line),
    .release_forward    (release_forward),
    .release_nodata     (release_nodata),
    .entry_freed        (entry_freed),
    .freed_node         (freed_node),
    .stage_busy         (stage_valid),
    .wake_read          (wake_read),
    .wake_node          (wake_node),
    .wake_return        (wake_return),
    .wake_entry         (wake_entry),
    .wake_address       (wake_address),
    .wake_next          (wait_read_data[63:56]),
    .entry_address      (entry_address),
    .address_valid      (address_valid),
    .matchable          (matchable),
    .entry_free         (entry_free)
  );

  // payload row: requester, txn_id, opcode, ack_count, line, qos
  ha_slice_payload #(
    .ENTRIES (ENTRIES)
  ) u_payload (
    .clk           (clk),
    .write_enable  (activate),
    .write_address (activate_entry),
    .write_data    ({1'b0, activate_data[39:36], line_pick, activate_data[35:31], activate_data[3:0],
                     activate_data[30:15], activate_data[14:4]}),
    .read_enable   (release_read),
    .read_address  (release_index),
    .read_data     (payload_read_data)
  );

  // wait queue nodes
  // a wake read takes the single port, so a park in that cycle is refused
  ha_sram_wait u_wait (
    .clk          (clk),
    .enable       (wake_read || park_new),
    .write_enable (park_new),
    .address      (wake_read ? wake_node : park_tail),
    .write_data   ({node_choice, issue_data[55:0]}),
    .read_data    (wait_read_data)
  );

  // decision header, step 5
  ha_skid #(
    .WIDTH (38)
  ) u_decision_skid (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (select_new || grant_head),
    .in_ready  (decision_ready),
    .in_data   (select_new ? {issue_data[30:15], issue_data[14:4],
                              accept_decision ? entry_choice : (park_decision ? match_index : 6'd0),
                              cause, kind}
                           : {stage_data[30:15], stage_data[14:4], stage_entry, CAUSE_NONE, KIND_ACCEPT}),
    .out_valid (dec_valid),
    .out_ready (dec_ready),
    .out_data  (dec_hdr)
  );

  // memory read
  ha_skid #(
    .WIDTH (67)
  ) u_memory_skid (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (line_consume),
    .in_ready  (memory_ready),
    .in_data   ({activate_data[55:40], line_pick, select_new ? issue_data[101:56] : stage_address}),
    .out_valid (mrq_valid),
    .out_ready (mrq_ready),
    .out_data  ({mrq_attr, mrq_line, mrq_addr})
  );

  // snoop responses, acks and forward beats
  ha_skid #(
    .WIDTH (264)
  ) u_snoop_skid (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (snp_valid),
    .in_ready  (snp_ready),
    .in_data   ({snp_hdr, snp_data}),
    .out_valid (snoop_valid),
    .out_ready (snoop_ready),
    .out_data  (snoop_data)
  );

  assign snoop_entry   = snoop_data[261:256];
  assign snoop_forward = snoop_data[262];
  assign snoop_beat    = snoop_data[263];
  assign snoop_ready   = !snoop_forward || forward_ready;
  assign snoop_take    = snoop_valid && snoop_ready;
  assign forward_push  = snoop_take && snoop_forward && forward_open;

  ha_skid #(
    .WIDTH (262)
  ) u_forward_skid (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (forward_push),
    .in_ready  (forward_ready),
    .in_data   ({forward_line, snoop_beat, snoop_data[255:0]}),
    .out_valid (fwd_valid),
    .out_ready (fwd_ready),
    .out_data  ({fwd_line, fwd_beat, fwd_data})
  );

  // ordering events and configuration
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      memory_event  <= 1'b0;
      free_event    <= 1'b0;
    end else begin
      memory_event  <= ord_mem_valid;
      free_event    <= ord_free_valid;
    end
  end

  always_ff @(posedge clk) begin
    memory_event_line  <= ord_mem_line;
    free_event_line    <= ord_free_line;
    park_enable        <= cfg_park_en;
  end

  // release, step 4
  // a release starts only when the skid is sure to take it in the next cycle, because rel_ready is not looked at
  assign release_enable = release_ready && !(release_pending && rel_valid);

  ha_skid #(
    .WIDTH (40)
  ) u_release_skid (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (release_pending),
    .in_ready  (release_ready),
    .in_data   ({release_nodata, release_forward, payload_read_data[26:11], payload_read_data[10:0],
                 release_entry, release_line}),
    .out_valid (rel_valid),
    .out_ready (rel_ready),
    .out_data  ({rel_hdr, rel_line})
  );

  // status
  assign entry_occupancy_next = sts_trk_occ + {5'd0, accept_new} - {5'd0, entry_freed};
  assign node_occupancy_next  = sts_wq_occ + {8'd0, node_consume} - {8'd0, wake_read} - {8'd0, entry_freed};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sts_trk_occ  <= '0;
      sts_trk_full <= 1'b0;
      sts_wq_occ   <= '0;
      sts_wq_full  <= 1'b0;
      sts_nack     <= 1'b0;
    end else begin
      sts_trk_occ  <= entry_occupancy_next;
      sts_trk_full <= entry_occupancy_next == 6'(ENTRIES);
      sts_wq_occ   <= node_occupancy_next;
      sts_wq_full  <= node_occupancy_next == 9'd256;
      sts_nack     <= nack_new;
    end
  end

endmodule
