`timescale 1ns/1ps

module ha_order_tb;

  localparam int MAX_TXN = 16384;
  localparam int K_MEMORY = 0;
  localparam int K_FORWARD = 1;
  localparam int K_NODATA = 2;

  logic         clk;
  logic         rst_n;
  logic         scan_en;
  logic [3:0]   scan_in;
  logic [3:0]   scan_out;
  logic         fwd_valid [4];
  logic         fwd_ready [4];
  logic [4:0]   fwd_line [4];
  logic         fwd_beat [4];
  logic [255:0] fwd_data [4];
  logic         rel_valid [4];
  logic         rel_ready [4];
  logic [4:0]   rel_line [4];
  logic [34:0]  rel_hdr [4];
  logic         ord_mem_valid [4];
  logic [4:0]   ord_mem_line [4];
  logic         ord_free_valid [4];
  logic [4:0]   ord_free_line [4];
  logic         mdat_valid;
  logic [6:0]   mdat_line;
  logic         mdat_beat;
  logic [255:0] mdat_data;
  logic         rsp_valid;
  logic         rsp_ready;
  logic [37:0]  rsp_hdr;
  logic [255:0] rsp_data;

  ha_order dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .fwd0_valid     (fwd_valid[0]),
    .fwd0_ready     (fwd_ready[0]),
    .fwd0_line      (fwd_line[0]),
    .fwd0_beat      (fwd_beat[0]),
    .fwd0_data      (fwd_data[0]),
    .fwd1_valid     (fwd_valid[1]),
    .fwd1_ready     (fwd_ready[1]),
    .fwd1_line      (fwd_line[1]),
    .fwd1_beat      (fwd_beat[1]),
    .fwd1_data      (fwd_data[1]),
    .fwd2_valid     (fwd_valid[2]),
    .fwd2_ready     (fwd_ready[2]),
    .fwd2_line      (fwd_line[2]),
    .fwd2_beat      (fwd_beat[2]),
    .fwd2_data      (fwd_data[2]),
    .fwd3_valid     (fwd_valid[3]),
    .fwd3_ready     (fwd_ready[3]),
    .fwd3_line      (fwd_line[3]),
    .fwd3_beat      (fwd_beat[3]),
    .fwd3_data      (fwd_data[3]),
    .rel0_valid     (rel_valid[0]),
    .rel0_ready     (rel_ready[0]),
    .rel0_line      (rel_line[0]),
    .rel0_hdr       (rel_hdr[0]),
    .rel1_valid     (rel_valid[1]),
    .rel1_ready     (rel_ready[1]),
    .rel1_line      (rel_line[1]),
    .rel1_hdr       (rel_hdr[1]),
    .rel2_valid     (rel_valid[2]),
    .rel2_ready     (rel_ready[2]),
    .rel2_line      (rel_line[2]),
    .rel2_hdr       (rel_hdr[2]),
    .rel3_valid     (rel_valid[3]),
    .rel3_ready     (rel_ready[3]),
    .rel3_line      (rel_line[3]),
    .rel3_hdr       (rel_hdr[3]),
    .ord0_mem_valid (ord_mem_valid[0]),
    .ord0_mem_line  (ord_mem_line[0]),
    .ord0_free_valid(ord_free_valid[0]),
    .ord0_free_line (ord_free_line[0]),
    .ord1_mem_valid (ord_mem_valid[1]),
    .ord1_mem_line  (ord_mem_line[1]),
    .ord1_free_valid(ord_free_valid[1]),
    .ord1_free_line (ord_free_line[1]),
    .ord2_mem_valid (ord_mem_valid[2]),
    .ord2_mem_line  (ord_mem_line[2]),
    .ord2_free_valid(ord_free_valid[2]),
    .ord2_free_line (ord_free_line[2]),
    .ord3_mem_valid (ord_mem_valid[3]),
    .ord3_mem_line  (ord_mem_line[3]),
    .ord3_free_valid(ord_free_valid[3]),
    .ord3_free_line (ord_free_line[3]),
    .mdat_valid     (mdat_valid),
    .mdat_line      (mdat_line),
    .mdat_beat      (mdat_beat),
    .mdat_data      (mdat_data),
    .rsp_valid      (rsp_valid),
    .rsp_ready      (rsp_ready),
    .rsp_hdr        (rsp_hdr),
    .rsp_data       (rsp_data)
  );

  typedef struct {
    int txn;
    bit beat;
    int due;
  } beat_t;

  // transaction table
  int           t_slice [MAX_TXN];
  int           t_line [MAX_TXN];
  int           t_kind [MAX_TXN];
  logic [34:0]  t_hdr [MAX_TXN];
  logic [255:0] t_mem [MAX_TXN][2];
  logic [255:0] t_fwd [MAX_TXN][2];
  int           t_mem_time [MAX_TXN][2];
  int           t_fwd_time [MAX_TXN][2];
  int           t_mem_event [MAX_TXN];
  int           t_fwd_offer [MAX_TXN];
  int           t_rel_due [MAX_TXN];
  int           t_rel_time [MAX_TXN];
  int           t_rsp_beats [MAX_TXN];
  int           t_rsp_time [MAX_TXN];
  int           t_free_time [MAX_TXN];
  bit           t_live [MAX_TXN];
  int           next_txn;

  // slice and memory model
  int           owner [4][32];
  int           last_owner [4][32];
  int           live_count [4];
  int           release_wait [4][$];
  int           expect_q [4][$];
  beat_t        mem_beats [$];
  beat_t        fwd_beats [4][$];
  int           held_mem [$];
  int           due_beats [$];

  // knobs
  string        test;
  int           seed;
  real          period_ns;
  bit           generate_on;
  int           gen_pct;
  int           live_limit;
  int           nodata_pct;
  int           forward_pct;
  int           mem_delay_max;
  int           fwd_delay_max;
  int           rel_delay_max;
  bit           release_at_beat0;
  bit           hold_mem_for_forward;
  bit           hold_release;
  int           rsp_ready_pct;
  bit           rsp_stop;
  int           watchdog_cycles;
  int           slice_mask;
  int           scan_en_pulse;

  // driver and monitor state
  int           cycle;
  bit           fwd_busy [4];
  beat_t        fwd_cur [4];
  bit           rel_busy [4];
  int           rel_cur [4];
  int           mdat_cur;
  bit           mdat_cur_beat;
  bit           rsp_seen;
  logic [293:0] rsp_hold;
  int           open_line;
  int           reset_count;
  bit           reset_started;
  int           reset_edges;
  int           reset_end_cycle;

  // loop bounds kept in variables so that the simulator does not unroll them
  int           slice_slots = 4;
  int           line_slots = 32;

  // statistics
  int           n_checked;
  int           n_lines;
  int           n_nodata;
  int           n_mem_events;
  int           n_early_releases;
  int           n_frees;
  int           rsp_transfers;
  int           latency_probe;
  bit           failed;

  function automatic string describe(int t);
    if (t < 0) return "no transaction";
    return $sformatf("txn %0d slice %0d line %0d kind %0d memory beats at %0d/%0d arrival %0d forward beats at %0d/%0d release %0d response beats %0d free %0d",
      t, t_slice[t], t_line[t], t_kind[t], t_mem_time[t][0], t_mem_time[t][1], t_mem_event[t], t_fwd_time[t][0], t_fwd_time[t][1], t_rel_time[t], t_rsp_beats[t], t_free_time[t]);
  endfunction

  function automatic void fail(string message);
    $display("BENCH FAIL cycle %0d test %s: %s", cycle, test, message);
    failed = 1'b1;
    $finish;
  endfunction

  function automatic int random_range(int low, int high);
    if (high <= low) return low;
    return low + int'($urandom % (high - low + 1));
  endfunction

  function automatic logic [255:0] random_data();
    logic [255:0] value;
    for (int i = 0; i < 8; i++) value[i*32 +: 32] = $urandom;
    return value;
  endfunction

  // a slice allocates a line, or makes a nodata release
  function automatic int allocate(int slice, int kind, int line = -1);
    int t;
    int free_lines [$];
    t = next_txn;
    if (t >= MAX_TXN) fail("transaction table full");
    if (kind != K_NODATA) begin
      for (int l = 0; l < line_slots; l++) if (owner[slice][l] < 0) free_lines.push_back(l);
      if (free_lines.size() == 0) return -1;
    end
    next_txn++;
    t_slice[t] = slice;
    t_kind[t] = kind;
    t_hdr[t] = {kind == K_NODATA, kind == K_FORWARD, 16'(t), 11'($urandom), 6'($urandom)};
    t_mem[t][0] = random_data();
    t_mem[t][1] = random_data();
    t_fwd[t][0] = random_data();
    t_fwd[t][1] = random_data();
    for (int b = 0; b < 2; b++) begin
      t_mem_time[t][b] = -1;
      t_fwd_time[t][b] = -1;
    end
    t_mem_event[t] = -1;
    t_fwd_offer[t] = -1;
    t_rel_time[t] = -1;
    t_rsp_beats[t] = 0;
    t_rsp_time[t] = -1;
    t_free_time[t] = -1;
    t_live[t] = 1'b1;
    live_count[slice]++;
    t_rel_due[t] = cycle + random_range(1, rel_delay_max);
    if (kind == K_NODATA) begin
      t_line[t] = -1;
      release_wait[slice].push_back(t);
      return t;
    end
    t_line[t] = line >= 0 ? line : free_lines[random_range(0, 2) == 0 ? 0 : random_range(0, free_lines.size() - 1)];
    owner[slice][t_line[t]] = t;
    if (kind == K_FORWARD && hold_mem_for_forward) held_mem.push_back(t);
    else begin
      mem_beats.push_back('{t, 1'b0, cycle + random_range(1, mem_delay_max)});
      mem_beats.push_back('{t, 1'b1, cycle + random_range(1, mem_delay_max)});
    end
    if (kind == K_FORWARD) begin
      int due;
      due = cycle + random_range(1, fwd_delay_max);
      fwd_beats[slice].push_back('{t, 1'b0, due});
      fwd_beats[slice].push_back('{t, 1'b1, due});
    end
    release_wait[slice].push_back(t);
    return t;
  endfunction

  function automatic void retire(int t);
    if (t_live[t] && t_rsp_beats[t] == (t_kind[t] == K_NODATA ? 1 : 2) && (t_kind[t] == K_NODATA || t_free_time[t] >= 0)) begin
      t_live[t] = 1'b0;
      live_count[t_slice[t]]--;
    end
  endfunction

  function automatic void clear_model();
    for (int t = 0; t < next_txn; t++) t_live[t] = 1'b0;
    for (int s = 0; s < slice_slots; s++) begin
      for (int l = 0; l < line_slots; l++) begin
        owner[s][l] = -1;
        last_owner[s][l] = -1;
      end
      live_count[s] = 0;
      release_wait[s].delete();
      expect_q[s].delete();
      fwd_beats[s].delete();
      fwd_busy[s] = 1'b0;
      rel_busy[s] = 1'b0;
    end
    mem_beats.delete();
    held_mem.delete();
    rsp_seen = 1'b0;
    open_line = -1;
  endfunction

  // transfers and events seen at this edge
  function automatic void monitor();
    int t;
    int s;
    int l;

    if (mdat_valid) begin
      if (t_mem_time[mdat_cur][mdat_cur_beat] >= 0) fail($sformatf("memory model sent beat %0d twice, %s", mdat_cur_beat, describe(mdat_cur)));
      t_mem_time[mdat_cur][mdat_cur_beat] = cycle;
    end

    for (s = 0; s < slice_slots; s++) begin
      if (fwd_valid[s] && fwd_ready[s]) begin
        t_fwd_time[fwd_cur[s].txn][fwd_cur[s].beat] = cycle;
        fwd_busy[s] = 1'b0;
      end

      if (rel_valid[s] && rel_ready[s]) begin
        t = rel_cur[s];
        t_rel_time[t] = cycle;
        if (t_kind[t] == K_FORWARD && (t_fwd_time[t][1] < 0 || t_fwd_time[t][1] == cycle)) n_early_releases++;
        expect_q[s].push_back(t);
        rel_busy[s] = 1'b0;
      end

      if (ord_mem_valid[s]) begin
        l = int'(ord_mem_line[s]);
        t = owner[s][l];
        if (t < 0) fail($sformatf("ord%0d_mem_valid for free line %0d, last %s", s, l, describe(last_owner[s][l])));
        else if (t_mem_event[t] >= 0) fail($sformatf("second ord%0d_mem_valid for line %0d, %s", s, l, describe(t)));
        else if (t_mem_time[t][0] < 0 || t_mem_time[t][1] < 0) fail($sformatf("ord%0d_mem_valid for line %0d before both memory beats, %s, last %s", s, l, describe(t), describe(last_owner[s][l])));
        t_mem_event[t] = cycle;
        n_mem_events++;
        n_checked++;
      end

      if (ord_free_valid[s]) begin
        l = int'(ord_free_line[s]);
        t = owner[s][l];
        if (t < 0) fail($sformatf("ord%0d_free_valid for free line %0d", s, l));
        if (t_rel_time[t] < 0) fail($sformatf("ord%0d_free_valid for line %0d before its release", s, l));
        if (t_mem_time[t][0] < 0 || t_mem_time[t][1] < 0) fail($sformatf("ord%0d_free_valid for line %0d before both memory beats", s, l));
        t_free_time[t] = cycle;
        owner[s][l] = -1;
        last_owner[s][l] = t;
        n_frees++;
        n_checked++;
        retire(t);
      end
    end

    // data response
    if (rsp_valid) begin
      if (!rsp_seen) begin
        rsp_seen = 1'b1;
        rsp_hold = {rsp_hdr, rsp_data};
      end else if ({rsp_hdr, rsp_data} !== rsp_hold) fail("rsp payload changed while rsp_valid waited");
      if (rsp_ready) begin
        logic [37:0] expected;
        logic [255:0] data;
        int beat;
        s = int'(rsp_hdr[7:6]);
        beat = int'(rsp_hdr[36]);
        if (open_line >= 0 && (t_slice[open_line] != s || beat != 1)) fail($sformatf("response beat of slice %0d beat %0d between the beats of txn %0d", s, beat, open_line));
        if (expect_q[s].size() == 0) fail($sformatf("response for slice %0d with no release queued (txn_id %0d)", s, rsp_hdr[34:19]));
        t = expect_q[s][0];
        expected = {t_hdr[t][34], 1'(t_rsp_beats[t]), t_hdr[t][33], t_hdr[t][32:17], t_hdr[t][16:6], 2'(s), t_hdr[t][5:0]};
        if (rsp_hdr !== expected) fail($sformatf("response header %h, expected %h (slice %0d txn %0d)", rsp_hdr, expected, s, t));
        if (t_kind[t] == K_NODATA) data = '0;
        else if (t_kind[t] == K_FORWARD) data = t_fwd[t][t_rsp_beats[t]];
        else data = t_mem[t][t_rsp_beats[t]];
        if (rsp_data !== data) fail($sformatf("response data of txn %0d beat %0d (slice %0d line %0d kind %0d) differs", t, t_rsp_beats[t], s, t_line[t], t_kind[t]));
        if (t_rsp_beats[t] == 0) t_rsp_time[t] = cycle;
        t_rsp_beats[t]++;
        rsp_transfers++;
        n_checked++;
        if (t_kind[t] == K_NODATA || t_rsp_beats[t] == 2) begin
          void'(expect_q[s].pop_front());
          open_line = -1;
          if (t_kind[t] == K_NODATA) n_nodata++;
          else n_lines++;
          retire(t);
          // a held memory read returns only after read-out
          foreach (held_mem[i]) if (held_mem[i] == t) begin
            held_mem.delete(i);
            mem_beats.push_back('{t, 1'b1, cycle + random_range(4, 12)});
            mem_beats.push_back('{t, 1'b0, cycle + random_range(4, 12)});
            break;
          end
        end else open_line = t;
        rsp_seen = 1'b0;
      end
    end else if (rsp_seen) fail("rsp_valid fell before rsp_ready");
  endfunction

  function automatic void check_reset_outputs();
    for (int s = 0; s < slice_slots; s++) begin
      if (fwd_ready[s] || rel_ready[s] || ord_mem_valid[s] || ord_free_valid[s]) fail($sformatf("slice %0d ready or event high in reset", s));
    end
    if (rsp_valid) fail("rsp_valid high in reset");
  endfunction

  // next values of the driven inputs
  function automatic void drive();
    int index;
    int t;
    if (reset_count > 0) begin
      if (!reset_started) clear_model();
      reset_started = 1'b1;
      reset_count--;
      rst_n <= 1'b0;

      // stray memory beats in reset must be ignored
      mdat_valid <= 1'($urandom);
      mdat_line <= 7'($urandom);
      mdat_beat <= 1'($urandom);
      mdat_data <= random_data();
      for (int s = 0; s < 4; s++) begin
        fwd_valid[s] <= 1'b0;
        rel_valid[s] <= 1'b0;
      end
      rsp_ready <= 1'b0;
      return;
    end
    if (reset_started) reset_end_cycle = cycle + 1;
    reset_started = 1'b0;
    rst_n <= 1'b1;

    // slices allocate
    for (int s = 0; s < slice_slots; s++) begin
      if (generate_on && slice_mask[s] && live_count[s] < live_limit && random_range(0, 99) < gen_pct) begin
        int kind;
        kind = random_range(0, 99) < nodata_pct ? K_NODATA : (random_range(0, 99) < forward_pct ? K_FORWARD : K_MEMORY);
        void'(allocate(s, kind));
      end
    end

    // memory beats, any order
    index = -1;
    due_beats.delete();
    // the partition leaves reset one edge after rst_n, through its local register
    foreach (mem_beats[i]) if (mem_beats[i].due <= cycle && cycle >= reset_end_cycle) due_beats.push_back(i);
    if (due_beats.size() > 0) index = random_range(0, 1) == 0 ? due_beats[0] : due_beats[random_range(0, due_beats.size() - 1)];
    if (index >= 0) begin
      mdat_cur = mem_beats[index].txn;
      mdat_cur_beat = mem_beats[index].beat;
      mdat_valid <= 1'b1;
      mdat_line <= {2'(t_slice[mdat_cur]), 5'(t_line[mdat_cur])};
      mdat_beat <= mdat_cur_beat;
      mdat_data <= t_mem[mdat_cur][mdat_cur_beat];
      mem_beats.delete(index);
    end else begin
      mdat_valid <= 1'b0;
      mdat_line <= 7'($urandom);
      mdat_beat <= 1'($urandom);
      mdat_data <= random_data();
    end

    for (int s = 0; s < slice_slots; s++) begin
      // forward beats
      if (!fwd_busy[s] && fwd_beats[s].size() > 0 && fwd_beats[s][0].due <= cycle) begin
        fwd_cur[s] = fwd_beats[s].pop_front();
        fwd_busy[s] = 1'b1;
      end
      if (fwd_busy[s]) begin
        t = fwd_cur[s].txn;
        if ((fwd_cur[s].beat || release_at_beat0) && t_fwd_offer[t] < 0) t_fwd_offer[t] = cycle;
        fwd_valid[s] <= 1'b1;
        fwd_line[s] <= 5'(t_line[t]);
        fwd_beat[s] <= fwd_cur[s].beat;
        fwd_data[s] <= t_fwd[t][fwd_cur[s].beat];
      end else begin
        fwd_valid[s] <= 1'b0;
        fwd_line[s] <= 5'($urandom);
        fwd_beat[s] <= 1'($urandom);
        fwd_data[s] <= random_data();
      end

      // releases once the memory data is in, or once the forward's beat 1 is on offer, or its
      // beat 0 with beat 1 behind it, which is as early as a slice sends them
      if (!rel_busy[s] && !hold_release) begin
        foreach (release_wait[s][i]) begin
          t = release_wait[s][i];
          if (t_rel_due[t] <= cycle && (t_kind[t] == K_NODATA || (t_kind[t] == K_FORWARD ? t_fwd_offer[t] >= 0 : t_mem_event[t] >= 0))) begin
            rel_cur[s] = t;
            rel_busy[s] = 1'b1;
            release_wait[s].delete(i);
            break;
          end
        end
      end
      if (rel_busy[s]) begin
        t = rel_cur[s];
        rel_valid[s] <= 1'b1;
        rel_line[s] <= t_kind[t] == K_NODATA ? 5'($urandom) : 5'(t_line[t]);
        rel_hdr[s] <= t_hdr[t];
      end else begin
        rel_valid[s] <= 1'b0;
        rel_line[s] <= 5'($urandom);
        rel_hdr[s] <= 35'({$urandom, $urandom});
      end
    end

    rsp_ready <= !rsp_stop && random_range(0, 99) < rsp_ready_pct;
  endfunction

  initial begin
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.111;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  always @(posedge clk) begin
    cycle = cycle + 1;
    if (cycle > watchdog_cycles) fail($sformatf("watchdog at %0d cycles", watchdog_cycles));
    if (!rst_n) begin
      reset_edges++;
      // rst_n reaches the reset tree through one local register
      if (reset_edges > 2) check_reset_outputs();
    end else begin
      reset_edges = 0;
      monitor();
    end
    drive();
  end

  // The functional constraints drop the setup check of scan data, which is safe
  // only while scan_en stays 0, so every run fails at the first edge where it is not.
  always @(posedge clk) begin : scan_en_low
    if (scan_en !== 1'b0) fail($sformatf("scan_en_low: scan_en is %b in a functional test", scan_en));
  end

  // bad input for the check above: scan_en high for one cycle
  always @(posedge clk) begin
    if (scan_en_pulse > 0) scan_en <= cycle == scan_en_pulse;
  end

  // control helpers
  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  function automatic int live_total();
    return live_count[0] + live_count[1] + live_count[2] + live_count[3];
  endfunction

  int command;
  int command_arg;

  task automatic drain_body(int limit);
    int start;
    start = cycle;
    generate_on = 0;
    hold_release = 0;
    rsp_stop = 0;
    while (held_mem.size() > 0) begin
      int t;
      t = held_mem.pop_front();
      mem_beats.push_back('{t, 1'b0, cycle + random_range(1, mem_delay_max)});
      mem_beats.push_back('{t, 1'b1, cycle + random_range(1, mem_delay_max)});
    end
    while (live_total() > 0 || mem_beats.size() > 0 || rsp_seen) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        for (int t = 0; t < next_txn; t++) begin
          if (t_live[t]) $display("%s", describe(t));
        end
        fail($sformatf("traffic not drained after %0d cycles", limit));
      end
    end
    wait_cycles(8);
    for (int s = 0; s < slice_slots; s++) begin
      for (int l = 0; l < line_slots; l++) if (owner[s][l] >= 0) fail($sformatf("line %0d of slice %0d not freed", l, s));
      if (expect_q[s].size() > 0) fail("release not read out");
    end
  endtask

  initial begin
    command = 0;
    forever begin
      @(posedge clk);
      if (command != 0) drain_body(command_arg);
      command = 0;
    end
  end

  task automatic drain(int limit = 20000);
    command_arg = limit;
    command = 1;
    while (command != 0) @(posedge clk);
  endtask

  task automatic calm();
    generate_on = 0;
    gen_pct = 50;
    live_limit = 8;
    nodata_pct = 15;
    forward_pct = 30;
    mem_delay_max = 10;
    fwd_delay_max = 10;
    rel_delay_max = 4;
    release_at_beat0 = 0;
    hold_mem_for_forward = 0;
    hold_release = 0;
    rsp_ready_pct = 100;
    rsp_stop = 0;
    slice_mask = 4'hf;
  endtask

  task automatic run_traffic(int cycles);
    generate_on = 1;
    wait_cycles(cycles);
    generate_on = 0;
    drain();
  endtask

  // tests
  task automatic test_memory();
    calm();

    // each line alone in its slice, so that no other line's return frees it
    for (int l = 0; l < 32; l++) begin
      for (int s = 0; s < 4; s++) void'(allocate(s, K_MEMORY, l));
      drain();
    end
    nodata_pct = 0;
    forward_pct = 0;
    run_traffic(1500);
    nodata_pct = 40;
    mem_delay_max = 60;
    live_limit = 20;
    run_traffic(1500);
  endtask

  // One slice allocates a line every two cycles, its forward comes 1 to 3 cycles later and the
  // memory beats 20 and 21 cycles later, so forward and memory beats arrive in every cycle.
  task automatic forward_stream();
    int slice;
    int t;
    int due;
    int window_start;
    int lines_start;
    int early_start;
    int lines;
    calm();
    release_at_beat0 = 1;
    slice = random_range(0, 3);
    for (int step = 0; step < 2800; step++) begin
      if (step % 2 == 0) begin
        t = allocate(slice, K_FORWARD);
        if (t >= 0) begin
          due = cycle + random_range(1, 3);
          fwd_beats[slice][$ - 1].due = due;
          fwd_beats[slice][$].due = due;
          mem_beats[$ - 1].due = cycle + 20;
          mem_beats[$].due = cycle + 21;
          t_rel_due[t] = cycle;
        end
      end
      if (step == 400) begin
        window_start = cycle;
        lines_start = n_lines;
        early_start = n_early_releases;
      end
      @(posedge clk);
    end
    lines = n_lines - lines_start;
    $display("forward stream on slice %0d: %0d lines in %0d cycles, %0d releases ahead of their forward's beat 1",
             slice, lines, cycle - window_start, n_early_releases - early_start);
    $display("FIGURE order_forward_line_per_kcycle %0.1f", lines * 1000.0 / (cycle - window_start));
    if (lines * 1000 < 500 * (cycle - window_start)) fail($sformatf("%0d lines in %0d cycles with forwards, limit 500 per 1000 cycles", lines, cycle - window_start));
    if (n_early_releases == early_start) fail("no release of the forward stream arrived ahead of its forward's beat 1");
    drain();
  endtask

  task automatic test_forward();
    forward_stream();
    calm();
    nodata_pct = 0;
    forward_pct = 100;
    // forward only, memory data after read-out
    hold_mem_for_forward = 1;
    run_traffic(1000);
    hold_mem_for_forward = 0;
    // forward before memory data
    mem_delay_max = 80;
    fwd_delay_max = 3;
    run_traffic(1000);
    // forward after memory data
    mem_delay_max = 3;
    fwd_delay_max = 60;
    run_traffic(1000);
    // mixed
    calm();
    forward_pct = 50;
    mem_delay_max = 30;
    fwd_delay_max = 30;
    run_traffic(1500);
  endtask

  task automatic test_skid();
    int flood [$];
    int probe;
    calm();
    for (int rep = 0; rep < 8; rep++) begin
      flood.delete();
      // memory beats keep one bank busy
      for (int i = 0; i < 24; i++) begin
        int t;
        t = allocate(0, K_MEMORY);
        flood.push_back(t);
      end
      mem_beats.delete();
      foreach (flood[i]) begin
        mem_beats.push_back('{flood[i], 1'(rep % 2), cycle + 2 + i});
        mem_beats.push_back('{flood[i], 1'(1 - rep % 2), cycle + 40 + i});
      end
      probe = allocate(1 + rep % 3, K_FORWARD);
      foreach (fwd_beats[1 + rep % 3][i]) fwd_beats[1 + rep % 3][i].due = cycle + 4 + rep;
      t_rel_due[probe] = cycle;
      drain();
    end

    // a release at the queue head whose beat 0 waits on fwd behind another line's forward
    release_at_beat0 = 1;
    for (int rep = 0; rep < 4; rep++) begin
      int slice;
      int other;
      slice = 1 + rep % 3;
      flood.delete();
      for (int i = 0; i < 24; i++) flood.push_back(allocate(0, K_MEMORY));
      other = allocate(slice, K_FORWARD);
      probe = allocate(slice, K_FORWARD);
      mem_beats.delete();
      foreach (flood[i]) begin
        mem_beats.push_back('{flood[i], 1'b0, cycle + 2 + i});
        mem_beats.push_back('{flood[i], 1'b1, cycle + 40 + i});
      end
      for (int b = 0; b < 2; b++) begin
        mem_beats.push_back('{other, 1'(b), cycle + 70 + rep});
        mem_beats.push_back('{probe, 1'(b), cycle + 70 + rep});
      end
      foreach (fwd_beats[slice][i]) fwd_beats[slice][i].due = cycle + 4 + rep;
      t_rel_due[other] = cycle + 50;
      t_rel_due[probe] = cycle;
      drain();
    end
    if (n_early_releases == 0) fail("no release of a forward arrived with or ahead of its beat 1");
  endtask

  task automatic test_order();
    int queued [4];
    int window_start;
    int transfers;
    calm();

    // read-out rate with full queues
    nodata_pct = 20;
    forward_pct = 30;
    live_limit = 24;
    gen_pct = 100;
    rsp_stop = 1;
    generate_on = 1;
    wait_cycles(300);
    generate_on = 0;
    wait_cycles(50);
    for (int s = 0; s < 4; s++) queued[s] = expect_q[s].size();
    foreach (queued[s]) begin
      if (queued[s] < 16) fail($sformatf("slice %0d queued %0d releases with the response stopped, expected at least 16", s, queued[s]));
      if (queued[s] > 20) fail($sformatf("slice %0d accepted %0d releases into a queue of 16", s, queued[s]));
      if (rel_valid[s] !== 1'b1 || rel_ready[s] !== 1'b0) fail($sformatf("rel%0d not held off with a full queue", s));
    end
    rsp_stop = 0;
    wait_cycles(6);
    window_start = rsp_transfers;
    wait_cycles(40);
    transfers = rsp_transfers - window_start;
    $display("FIGURE order_beats_per_40_cycles %0d", transfers);
    if (transfers < 40) fail($sformatf("%0d response beats in 40 cycles with full queues", transfers));
    drain();

    // each slice alone, a release after a nodata one read in the next cycle
    for (int s = 0; s < 4; s++) begin
      calm();
      slice_mask = 1 << s;
      nodata_pct = 40;
      forward_pct = 0;
      live_limit = 30;
      gen_pct = 100;
      rsp_stop = 1;
      generate_on = 1;
      wait_cycles(200);
      generate_on = 0;
      wait_cycles(50);
      rsp_stop = 0;
      wait_cycles(6);
      window_start = rsp_transfers;
      wait_cycles(30);
      transfers = rsp_transfers - window_start;
      if (transfers < 30) fail($sformatf("%0d response beats in 30 cycles with the queue of slice %0d full", transfers, s));
      drain();
    end

    // release to first beat with empty queues
    calm();
    wait_cycles(20);
    latency_probe = allocate(2, K_MEMORY);
    drain();
    $display("FIGURE order_release_to_data_cycles %0d", t_rsp_time[latency_probe] - t_rel_time[latency_probe]);

    // release queue, read address and data register are three steps of the ack-to-data pipeline
    if (t_rsp_time[latency_probe] - t_rel_time[latency_probe] > 3) fail("release to first data beat over 3 cycles with empty queues");

    // one slice at a time, then all with nodata
    for (int s = 0; s < 4; s++) begin
      calm();
      slice_mask = 1 << s;
      live_limit = 30;
      gen_pct = 80;
      rel_delay_max = 1;
      run_traffic(400);
    end
    calm();
    nodata_pct = 70;
    gen_pct = 100;
    run_traffic(800);
  endtask

  task automatic test_pressure();
    calm();
    live_limit = 20;
    gen_pct = 90;
    forward_pct = 50;
    generate_on = 1;
    for (int phase = 0; phase < 8; phase++) begin
      rsp_ready_pct = random_range(10, 100);
      rsp_stop = phase % 3 == 0;
      wait_cycles(random_range(100, 400));
    end
    generate_on = 0;
    rsp_ready_pct = 50;
    drain();
  endtask

  task automatic test_reset();
    int t;
    calm();
    for (int rep = 0; rep < 5; rep++) begin
      live_limit = 20;
      gen_pct = 80;
      rsp_ready_pct = random_range(30, 100);
      generate_on = 1;
      wait_cycles(random_range(80, 500));
      generate_on = 0;
      reset_count = random_range(3, 8);
      wait_cycles(2);

      // transfers in the first cycle after reset
      t = allocate(rep % 4, K_NODATA);
      t_rel_due[t] = cycle;
      t = allocate((rep + 1) % 4, K_FORWARD);
      foreach (fwd_beats[(rep + 1) % 4][i]) fwd_beats[(rep + 1) % 4][i].due = cycle;
      foreach (mem_beats[i]) if (mem_beats[i].txn == t) mem_beats[i].due = cycle + 20;
      t = allocate((rep + 2) % 4, K_MEMORY);
      mem_beats[$].due = cycle;
      mem_beats[$ - 1].due = cycle + 1;
      while (reset_count > 0) @(posedge clk);
      wait_cycles(3);
      if (t_mem_time[t][1] != reset_end_cycle + 1 && t_mem_time[t][0] != reset_end_cycle + 1) fail("memory beat not driven in the first cycle after the partition's reset");
      run_traffic(300);
    end
  endtask

  task automatic test_random();
    for (int phase = 0; phase < 6; phase++) begin
      calm();
      live_limit = random_range(2, 30);
      gen_pct = random_range(20, 100);
      nodata_pct = random_range(0, 40);
      forward_pct = random_range(0, 80);
      mem_delay_max = random_range(1, 60);
      fwd_delay_max = random_range(1, 60);
      rel_delay_max = random_range(1, 30);
      rsp_ready_pct = random_range(30, 100);
      hold_mem_for_forward = random_range(0, 3) == 0;
      release_at_beat0 = random_range(0, 1) == 1;
      run_traffic(random_range(500, 1200));
    end
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test)) test = "random";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    if (!$value$plusargs("scan_en_pulse=%d", scan_en_pulse)) scan_en_pulse = 0;
    failed = 0;
    cycle = 0;
    next_txn = 0;
    watchdog_cycles = 100000;
    scan_en = 0;
    scan_in = 0;
    rst_n = 0;
    mdat_valid = 0;
    mdat_line = 0;
    mdat_beat = 0;
    mdat_data = 0;
    rsp_ready = 0;
    for (int s = 0; s < 4; s++) begin
      fwd_valid[s] = 0;
      fwd_line[s] = 0;
      fwd_beat[s] = 0;
      fwd_data[s] = 0;
      rel_valid[s] = 0;
      rel_line[s] = 0;
      rel_hdr[s] = 0;
    end
    calm();
    clear_model();
    reset_count = 6;
    reset_started = 0;
    reset_edges = 0;
    while (reset_count > 0) @(posedge clk);
    wait_cycles(2);

    case (test)
      "memory": test_memory();
      "forward": test_forward();
      "skid": test_skid();
      "order": test_order();
      "pressure": test_pressure();
      "reset": test_reset();
      "random": test_random();
      default: fail($sformatf("unknown test %s", test));
    endcase

    drain();
    $display("lines %0d nodata %0d memory arrivals %0d frees %0d releases with or ahead of forward beat 1 %0d", n_lines, n_nodata, n_mem_events, n_frees, n_early_releases);
    $display("FIGURE cycles %0d", cycle);
    if (n_checked == 0 || n_lines == 0) fail("no transaction checked");
    if (!failed) $display("BENCH PASS");
    $finish;
  end

endmodule
