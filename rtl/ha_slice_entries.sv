module ha_slice_entries #(
  parameter int ENTRIES = 32
) (
  input  logic                     clk,
  input  logic                     rst_n,

  input  logic                     activate,
  input  logic                     activate_new,
  input  logic [5:0]               activate_entry,
  input  logic [45:0]              activate_address,
  input  logic [4:0]               activate_acks,
  input  logic                     activate_nodata,
  input  logic [4:0]               activate_line,
  input  logic [7:0]               activate_node,

  input  logic                     park,
  input  logic [ENTRIES-1:0]       park_select,
  input  logic [7:0]               park_node,
  output logic [7:0]               park_tail,

  input  logic                     snoop_take,
  input  logic [5:0]               snoop_entry,
  input  logic                     snoop_forward,
  input  logic                     snoop_beat,
  output logic                     forward_open,
  output logic [4:0]               forward_line,

  input  logic                     memory_event,
  input  logic [4:0]               memory_event_line,

  input  logic                     release_enable,
  output logic                     release_read,
  output logic [5:0]               release_index,
  output logic                     release_pending,
  output logic [5:0]               release_entry,
  output logic [4:0]               release_line,
  output logic                     release_forward,
  output logic                     release_nodata,

  output logic                     entry_freed,
  output logic [7:0]               freed_node,

  input  logic                     stage_busy,
  output logic                     wake_read,
  output logic [7:0]               wake_node,
  output logic                     wake_return,
  output logic [5:0]               wake_entry,
  output logic [45:0]              wake_address,
  input  logic [7:0]               wake_next,

  output logic [ENTRIES-1:0][45:0] entry_address,
  output logic [ENTRIES-1:0]       address_valid,
  output logic [ENTRIES-1:0]       matchable,
  output logic [ENTRIES-1:0]       entry_free
);

  localparam logic [1:0] STATE_FREE      = 2'd0;
  localparam logic [1:0] STATE_ACTIVE    = 2'd1;
  localparam logic [1:0] STATE_RELEASING = 2'd2;
  localparam logic [1:0] STATE_WAKE      = 2'd3;

  logic [ENTRIES-1:0][1:0] state;
  logic [ENTRIES-1:0][4:0] acks;
  logic [ENTRIES-1:0][4:0] line;
  logic [ENTRIES-1:0]      nodata;
  logic [ENTRIES-1:0]      forward_source;
  logic [ENTRIES-1:0]      memory_in;
  logic [ENTRIES-1:0][7:0] head;
  logic [ENTRIES-1:0][7:0] tail;
  logic [ENTRIES-1:0][7:0] count;
  logic [ENTRIES-1:0]      head_taken;

  logic [ENTRIES-1:0]      complete;
  logic [ENTRIES-1:0]      oldest;
  logic [ENTRIES-1:0]      release_select;
  logic [ENTRIES-1:0]      release_onehot;
  logic [ENTRIES-1:0]      wake_pending;
  logic [ENTRIES-1:0]      wake_onehot;
  logic [ENTRIES-1:0]      wake_pick_onehot;
  logic                    wake_found;
  logic [5:0]              wake_pick;
  logic                    wake_start;

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
    logic activate_here;
    logic ack_here;
    logic acks_done;
    logic source_forward;
    logic data_in;
    logic list_empty;

    assign activate_here  = activate && activate_entry == 6'(entry);
    assign list_empty     = count[entry] == 8'd0;

    // ack-to-release loop, one cycle
    assign ack_here       = snoop_take && snoop_entry == 6'(entry) && (!snoop_forward || snoop_beat)
                            && state[entry] == STATE_ACTIVE && acks[entry] != 5'd0;
    assign acks_done      = acks[entry] == 5'd0 || (ack_here && acks[entry] == 5'd1);
    assign source_forward = forward_source[entry] || (ack_here && snoop_forward);

    // a counted forward is its own data, because its beat 1 enters the fwd_* buffer in the same
    // cycle. The ordering partition holds the read-out until both beats are written.
    assign data_in        = nodata[entry] || source_forward || memory_in[entry];
    assign complete[entry] = state[entry] == STATE_ACTIVE && acks_done && data_in;

    assign address_valid[entry] = state[entry] != STATE_FREE;
    assign entry_free[entry]    = state[entry] == STATE_FREE;
    assign wake_pending[entry]  = state[entry] == STATE_WAKE && !head_taken[entry];

    // a releasing entry with an empty list is freed at the end of this cycle, so it takes no park
    assign matchable[entry] = state[entry] == STATE_ACTIVE || state[entry] == STATE_WAKE
                              || (state[entry] == STATE_RELEASING && !list_empty);

    // state
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        state[entry] <= STATE_FREE;
      end else if (activate_here) begin
        state[entry] <= STATE_ACTIVE;
      end else if (release_select[entry]) begin
        state[entry] <= STATE_RELEASING;
      end else if (state[entry] == STATE_RELEASING) begin
        state[entry] <= list_empty ? STATE_FREE : STATE_WAKE;
      end
    end

    // transaction
    always_ff @(posedge clk) begin
      if (activate_here) begin
        acks[entry]   <= activate_acks;
        nodata[entry] <= activate_nodata;
        line[entry]   <= activate_line;
      end else if (ack_here) begin
        acks[entry] <= acks[entry] - 5'd1;
      end
    end

    // source and arrival
    always_ff @(posedge clk) begin
      if (activate_here) begin
        forward_source[entry] <= 1'b0;
        memory_in[entry]      <= 1'b0;
      end else begin
        if (ack_here && snoop_forward) begin
          forward_source[entry] <= 1'b1;
        end
        if (memory_event && memory_event_line == line[entry]) begin
          memory_in[entry] <= 1'b1;
        end
      end
    end

    // line address
    always_ff @(posedge clk) begin
      if (activate_here && activate_new) begin
        entry_address[entry] <= activate_address;
      end
    end

    // wait list
    always_ff @(posedge clk) begin
      if (activate_here && activate_new) begin
        head[entry]  <= activate_node;
        tail[entry]  <= activate_node;
        count[entry] <= 8'd0;
      end else begin
        if (park && park_select[entry]) begin
          tail[entry]  <= park_node;
          count[entry] <= count[entry] + 8'd1;
        end else if (wake_read && wake_onehot[entry]) begin
          count[entry] <= count[entry] - 8'd1;
        end
        if (wake_return && wake_onehot[entry]) begin
          head[entry] <= wake_next;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (activate_here) begin
        head_taken[entry] <= 1'b0;
      end else if (wake_start && wake_pick_onehot[entry]) begin
        head_taken[entry] <= 1'b1;
      end
    end

    assign wake_pick_onehot[entry] = wake_pick == 6'(entry);
  end

  // oldest complete entry
  ha_slice_age #(
    .ENTRIES (ENTRIES)
  ) u_age (
    .clk            (clk),
    .allocate       (activate),
    .allocate_entry (activate_entry),
    .candidates     (complete),
    .oldest         (oldest)
  );

  assign release_read   = (|complete) && release_enable;
  assign release_select = oldest & {ENTRIES{release_enable}};

  always_comb begin
    release_index = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      release_index = release_index | ({6{oldest[entry]}} & 6'(entry));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_pending <= 1'b0;
    end else begin
      release_pending <= release_read;
    end
  end

  always_ff @(posedge clk) begin
    if (release_read) begin
      release_entry  <= release_index;
      release_onehot <= oldest;
    end
  end

  // fields of the releasing entry, stable while it is releasing
  always_comb begin
    release_line    = '0;
    release_forward = 1'b0;
    release_nodata  = 1'b0;
    entry_freed     = 1'b0;
    freed_node      = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      release_line    = release_line | ({5{release_onehot[entry]}} & line[entry]);
      release_forward = release_forward | (release_onehot[entry] && forward_source[entry] && !nodata[entry]);
      release_nodata  = release_nodata | (release_onehot[entry] && nodata[entry]);
      entry_freed     = entry_freed | (release_onehot[entry] && count[entry] == 8'd0);
      freed_node      = freed_node | ({8{release_onehot[entry]}} & tail[entry]);
    end
    entry_freed = entry_freed && release_pending;
  end

  // wake read of one head at a time
  ha_slice_lowest #(
    .WIDTH      (ENTRIES),
    .INDEX_BITS (6)
  ) u_wake_pick (
    .candidates (wake_pending),
    .found      (wake_found),
    .index      (wake_pick)
  );

  assign wake_start = wake_found && !stage_busy && !wake_read && !wake_return;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wake_read   <= 1'b0;
      wake_return <= 1'b0;
    end else begin
      wake_read   <= wake_start;
      wake_return <= wake_read;
    end
  end

  logic [7:0] wake_head;

  always_comb begin
    wake_head = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      wake_head = wake_head | ({8{wake_pick_onehot[entry]}} & head[entry]);
    end
  end

  always_ff @(posedge clk) begin
    if (wake_start) begin
      wake_entry  <= wake_pick;
      wake_onehot <= wake_pick_onehot;
      wake_node   <= wake_head;
    end
  end

  // lookups
  always_comb begin
    park_tail    = '0;
    forward_open = 1'b0;
    forward_line = '0;
    wake_address = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      park_tail    = park_tail | ({8{park_select[entry]}} & tail[entry]);
      forward_open = forward_open | (snoop_entry == 6'(entry) && state[entry] == STATE_ACTIVE
                                     && acks[entry] != 5'd0 && !nodata[entry]);
      forward_line = forward_line | ({5{snoop_entry == 6'(entry)}} & line[entry]);
      wake_address = wake_address | ({46{wake_onehot[entry]}} & entry_address[entry]);
    end
  end

endmodule
