// Unit testbench of foil_bank: directed cases, then random traffic against a per-pixel scoreboard.
`timescale 1ns / 1ps

module bank_tb;

  parameter  N_LOCK    = 64;
  parameter  STEPPING  = 0;              // 1 for the next stepping's RTL
  localparam MAX_FRAGS = 16384;

  // DUT PORTS
  reg         clk = 1'b0;
  reg         rst_n = 1'b0;
  reg  [20:0] in_frag0 = 21'd0;
  reg  [20:0] in_frag1 = 21'd0;
  reg  [1:0]  in_wen0 = 2'd0;
  reg  [1:0]  in_wen1 = 2'd0;
  wire [1:0]  in_credit;
  reg         unl_valid = 1'b0;
  reg  [6:0]  unl_slot = 7'd0;
  reg  [2:0]  unl_gen = 3'd0;
  wire        gnt_valid;
  wire [21:0] gnt_data;
  reg         gnt_credit = 1'b0;
  reg  [3:0]  eng_credit = 4'd0;
  reg         dbg_valid = 1'b0;
  reg         dbg_kind = 1'b0;
  reg  [6:0]  dbg_index = 7'd0;
  wire        dbg_rsp_valid;
  wire [45:0] dbg_rsp_data;
  wire [1:0]  evt_conflict;
  wire        evt_stale;
  wire        evt_parity;
  wire        busy;
  wire [19:0] scan_out;

  always #0.625 clk = ~clk;

  foil_bank #(.N_LOCK(N_LOCK)) dut (
    .clk_core      (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (20'd0),
    .scan_out      (scan_out),
    .in_frag0      (in_frag0),
    .in_frag1      (in_frag1),
    .in_wen0       (in_wen0),
    .in_wen1       (in_wen1),
    .in_credit     (in_credit),
    .unl_valid     (unl_valid),
    .unl_slot      (unl_slot),
    .unl_gen       (unl_gen),
    .gnt_valid     (gnt_valid),
    .gnt_data      (gnt_data),
    .gnt_credit    (gnt_credit),
    .eng_credit    (eng_credit),
    .dbg_valid     (dbg_valid),
    .dbg_kind      (dbg_kind),
    .dbg_index     (dbg_index),
    .dbg_rsp_valid (dbg_rsp_valid),
    .dbg_rsp_data  (dbg_rsp_data),
    .evt_conflict  (evt_conflict),
    .evt_stale     (evt_stale),
    .evt_parity    (evt_parity),
    .busy          (busy)
  );

  // SCOREBOARD STATE
  int       cycle = 0;
  int       errors = 0;
  int       frag_count = 0;
  int       frag_quad   [MAX_FRAGS];
  int       frag_cover  [MAX_FRAGS];
  int       frag_tag    [MAX_FRAGS];
  int       frag_slot   [MAX_FRAGS];
  int       frag_gen    [MAX_FRAGS];
  bit       frag_granted[MAX_FRAGS];
  bit       frag_done   [MAX_FRAGS];
  int       tag_owner   [4096];
  int       pixel_list  [256][$];
  int       slot_owner  [128];
  int       lane_credit [2];
  int       grants = 0;
  int       stale_seen = 0;
  int       conflict_seen = 0;
  int       last_grant_cycle = 0;
  int       granted_ids[$];
  int       test_base = 0;
  bit       release_while_blocked = 1'b0;

  // Automatic engine: channel credit after 3 cycles, engine credit after a random delay
  bit       auto_credit = 1'b1;
  bit       auto_engine = 1'b1;
  bit [3:0] engine_stall = 4'd0;
  int       channel_return[$];
  int       engine_return [4][$];

  task automatic fail(input string message);
    $display("BENCH FAIL cycle %0d: %s", cycle, message);
    errors = errors + 1;
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // GRANT MONITOR
  always @(posedge clk) begin
    if (rst_n && gnt_valid) begin
      int slot;
      int gen;
      int tag;
      int id;
      slot = gnt_data[21:15];
      gen  = gnt_data[14:12];
      tag  = gnt_data[11:0];
      id   = tag_owner[tag];
      grants = grants + 1;
      last_grant_cycle = cycle;
      if (id < 0) begin
        fail($sformatf("grant of unknown tag %03x", tag));
      end else if (frag_granted[id]) begin
        fail($sformatf("fragment %0d granted twice", id));
      end else begin
        frag_granted[id] = 1'b1;
        frag_slot[id]    = slot;
        frag_gen[id]     = gen;
        granted_ids.push_back(id);
        if (slot >= N_LOCK || slot_owner[slot] >= 0) begin
          fail($sformatf("fragment %0d granted in busy or bad slot %0d", id, slot));
        end else begin
          slot_owner[slot] = id;
        end
        for (int p = 0; p < 4; p++) begin
          if (frag_cover[id][p] && pixel_list[frag_quad[id]*4+p][0] != id) begin
            fail($sformatf("fragment %0d granted while pixel %0d of quad %0d is held by %0d",
                           id, p, frag_quad[id], pixel_list[frag_quad[id]*4+p][0]));
          end
        end
        engine_return[tag >> 10].push_back(cycle + 2 + $urandom_range(0, 8));
      end
      channel_return.push_back(cycle + 3);
    end
    if (rst_n) begin
      if (evt_stale) stale_seen = stale_seen + 1;
      if (evt_conflict[0]) conflict_seen = conflict_seen + 1;
      if (evt_conflict[1]) conflict_seen = conflict_seen + 1;
      if (evt_parity) fail("parity event");
      lane_credit[0] = lane_credit[0] + in_credit[0];
      lane_credit[1] = lane_credit[1] + in_credit[1];
    end
  end

  // CREDIT RETURN
  always @(negedge clk) begin
    gnt_credit <= 1'b0;
    eng_credit <= 4'd0;
    if (auto_credit) begin
      if (channel_return.size() > 0 && channel_return[0] <= cycle) begin
        void'(channel_return.pop_front());
        gnt_credit <= 1'b1;
      end
      for (int e = 0; e < 4; e++) begin
        if (auto_engine && !engine_stall[e] && engine_return[e].size() > 0 && engine_return[e][0] <= cycle) begin
          void'(engine_return[e].pop_front());
          eng_credit[e] <= 1'b1;
        end
      end
    end
  end

  // STIMULUS HELPERS
  function automatic int new_fragment(input int quad, input int pixels, input int engine);
    int id;
    int tag;
    id = frag_count;
    frag_count = frag_count + 1;
    tag = engine * 1024 + (id % 1024);
    if (tag_owner[tag] >= 0) begin
      $display("BENCH FAIL bench ran out of tags");
      $finish;
    end
    tag_owner[tag]   = id;
    frag_quad[id]    = quad;
    frag_cover[id]   = pixels;
    frag_tag[id]     = tag;
    frag_granted[id] = 1'b0;
    frag_done[id]    = 1'b0;
    for (int p = 0; p < 4; p++) begin
      if (pixels[p]) pixel_list[quad*4+p].push_back(id);
    end
    return id;
  endfunction

  // Presents up to two fragments in one cycle, waiting for lane credits as the top does.
  task automatic send(input int id0, input int id1);
    int lane0;
    int lane1;
    lane0 = (id0 >= 0) ? frag_quad[id0] % 2 : -1;
    lane1 = (id1 >= 0) ? frag_quad[id1] % 2 : -1;
    while ((lane0 >= 0 && lane_credit[lane0] < 2) || (lane1 >= 0 && lane_credit[lane1] < 2)) begin
      if (release_while_blocked && granted_ids.size() > 0) begin
        unlock(granted_ids[0]);
      end else if (release_while_blocked && engine_stall != 0) begin
        engine_stall = 4'd0;
      end else begin
        @(negedge clk);
      end
    end
    in_wen0 <= 2'd0;
    in_wen1 <= 2'd0;
    if (id0 >= 0) begin
      in_frag0 <= {frag_tag[id0][11:0], frag_cover[id0][3:0], frag_quad[id0][5:1]};
      in_wen0  <= 2'd1 << lane0;
      lane_credit[lane0] = lane_credit[lane0] - 1;
    end
    if (id1 >= 0) begin
      in_frag1 <= {frag_tag[id1][11:0], frag_cover[id1][3:0], frag_quad[id1][5:1]};
      in_wen1  <= 2'd1 << lane1;
      lane_credit[lane1] = lane_credit[lane1] - 1;
    end
    @(negedge clk);
    in_wen0 <= 2'd0;
    in_wen1 <= 2'd0;
  endtask

  task automatic unlock_raw(input int slot, input int gen);
    unl_valid <= 1'b1;
    unl_slot  <= slot[6:0];
    unl_gen   <= gen[2:0];
    @(negedge clk);
    unl_valid <= 1'b0;
  endtask

  // Unlocks a granted fragment and retires it from the scoreboard.
  task automatic unlock(input int id);
    if (!frag_granted[id] || frag_done[id]) begin
      fail($sformatf("bench unlock of fragment %0d that is not locked", id));
    end
    frag_done[id] = 1'b1;
    foreach (granted_ids[k]) begin
      if (granted_ids[k] == id) begin
        granted_ids.delete(k);
        break;
      end
    end
    slot_owner[frag_slot[id]] = -1;
    tag_owner[frag_tag[id]] = -1;
    for (int p = 0; p < 4; p++) begin
      if (frag_cover[id][p]) begin
        if (pixel_list[frag_quad[id]*4+p][0] != id) fail("unlock order in pixel list");
        void'(pixel_list[frag_quad[id]*4+p].pop_front());
      end
    end
    unlock_raw(frag_slot[id], frag_gen[id]);
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic debug_read(input int kind, input int index, output logic [45:0] data);
    int waited;
    dbg_valid <= 1'b1;
    dbg_kind  <= kind[0];
    dbg_index <= index[6:0];
    @(negedge clk);
    dbg_valid <= 1'b0;
    waited = 0;
    while (!dbg_rsp_valid) begin
      @(negedge clk);
      waited = waited + 1;
      if (waited > 40) begin
        fail("debug read not answered");
        break;
      end
    end
    data = dbg_rsp_data;
  endtask

  // Checks that all fragments are granted and unlocked and the bank is idle.
  task automatic drain_and_check(input string name);
    int guard;
    guard = 0;
    while (granted_ids.size() > 0 || busy) begin
      if (granted_ids.size() > 0) begin
        unlock(granted_ids.pop_front());
      end else begin
        @(negedge clk);
      end
      guard = guard + 1;
      if (guard > 20000) begin
        fail($sformatf("%s: bank does not drain", name));
        $display("marks %h %h credits %0d %0d %0d %0d free %b holding %b %b lockvalid %b", dut.u_lane0.wake_mark, dut.u_lane1.wake_mark,
                 dut.engine_credit[0], dut.engine_credit[1], dut.engine_credit[2], dut.engine_credit[3], dut.lock_free_any,
                 dut.holding0, dut.holding1, dut.lock_any_valid);
        break;
      end
    end
    wait_cycles(10);
    for (int i = test_base; i < frag_count; i++) begin
      if (!frag_done[i]) fail($sformatf("%s: fragment %0d never granted", name, i));
    end
    if (busy) fail($sformatf("%s: busy after drain", name));
    $display("%s: %0d fragments, %0d grants, errors %0d", name, frag_count - test_base, grants, errors);
    test_base = frag_count;
    grants = 0;
  endtask

  task automatic reset_bank();
    rst_n <= 1'b0;
    wait_cycles(8);
    rst_n <= 1'b1;
    lane_credit[0] = 16;
    lane_credit[1] = 16;
    channel_return.delete();
    for (int e = 0; e < 4; e++) engine_return[e].delete();
    for (int i = 0; i < 4096; i++) tag_owner[i] = -1;
    for (int i = 0; i < 128; i++) slot_owner[i] = -1;
    for (int i = 0; i < 256; i++) pixel_list[i].delete();
    granted_ids.delete();
    frag_count = 0;
    test_base = 0;
    grants = 0;
    wait_cycles(3);
  endtask

  // DIRECTED AND RANDOM CASES
  logic [45:0] answer;
  int a;
  int b;
  int c;
  int start;
  int latency;
  int stale_before;

  initial begin
    lane_credit[0] = 16;
    lane_credit[1] = 16;
    reset_bank();

    // Single arrival on an idle quad, then a lock-entry and a count-word read
    a = new_fragment(9, 4'b0101, 1);
    send(a, -1);
    wait_cycles(12);
    if (!frag_granted[a]) fail("single arrival not granted");
    if (frag_slot[a] != 0 || frag_gen[a] != 0) fail("first grant not in slot 0 with gen 0");
    debug_read(1, 0, answer);
    if (answer[0] != 1'b1 || answer[1] != 1'b1 || answer[6:2] != 5'd4 || answer[10:7] != 4'b0101
        || answer[25:14] != frag_tag[a] || answer[26] != 1'b0)
      fail($sformatf("lock entry read %h", answer));
    debug_read(0, {1'b1, 5'd4}, answer);
    if (answer[6:0] != 7'd1 || answer[13:7] != 7'd0 || answer[20:14] != 7'd1 || answer[40] != 1'b0
        || answer[41] != ^answer[40:0])
      fail($sformatf("count word read %h", answer));
    debug_read(0, 7'd100, answer);
    if (answer != 46'd0) fail("out-of-range count word does not read 0");
    debug_read(1, 7'd70, answer);
    if (answer != 46'd0) fail("out-of-range lock entry does not read 0");
    drain_and_check("single");

    // Chain on one pixel: one grant per unlock, latency from the bank input edge
    a = new_fragment(20, 4'b0001, 0);
    b = new_fragment(20, 4'b0011, 0);
    c = new_fragment(20, 4'b0001, 2);
    send(a, b);
    send(c, -1);
    wait_cycles(15);
    if (!frag_granted[a] || frag_granted[b] || frag_granted[c]) fail("chain: wrong first grant");
    stale_before = conflict_seen;
    start = cycle;
    unlock(a);
    while (!frag_granted[b] && cycle < start + 20) @(negedge clk);
    latency = last_grant_cycle - start;
    // Edge 4 (bank input register) to edge 8 (top channel stage) is four edges.
    $display("chain: bank input register to top channel stage: %0d edges", latency);
    if (latency != 4) fail($sformatf("chain: unlock to grant took %0d edges, 4 expected", latency));
    wait_cycles(6);
    if (frag_granted[c]) fail("chain: two grants from one unlock");
    start = cycle;
    unlock(b);
    while (!frag_granted[c] && cycle < start + 20) @(negedge clk);
    if (last_grant_cycle - start != 4) fail("chain: second wakeup latency");
    drain_and_check("chain");

    // Both lanes decide in one cycle: lane 0 takes slot 0 and is sent first
    a = new_fragment(2, 4'b1111, 0);
    b = new_fragment(3, 4'b1111, 0);
    send(b, a);
    wait_cycles(12);
    if (!frag_granted[a] || !frag_granted[b]) fail("both lanes: missing grant");
    if (frag_slot[a] != 0 || frag_slot[b] != 1) fail("both lanes: slot order");
    drain_and_check("both lanes");

    // Repeated unlock one, two and three cycles apart
    a = new_fragment(5, 4'b1000, 3);
    send(a, -1);
    wait_cycles(12);
    stale_before = stale_seen;
    unlock(a);
    unlock_raw(frag_slot[a], frag_gen[a]);
    unlock_raw(frag_slot[a], frag_gen[a]);
    wait_cycles(1);
    unlock_raw(frag_slot[a], frag_gen[a]);
    wait_cycles(5);
    if (stale_seen - stale_before != 3) fail($sformatf("repeat unlocks: %0d stale events, 3 expected",
                                                       stale_seen - stale_before));
    unlock_raw(100, 0);
    unlock_raw(7, 0);
    wait_cycles(4);
    if (stale_seen - stale_before != 5) fail("out-of-range or free-slot unlock not stale");
    drain_and_check("stale");

    // Lock table full: the next head waits and is granted by a wake when an entry frees
    for (int i = 0; i < N_LOCK; i++) begin
      a = new_fragment(i % 64, 4'b0001 << (i / 64), i % 4);
      send(a, -1);
    end
    a = new_fragment(63, 4'b0010, 0);
    b = new_fragment(63, 4'b0100, 1);
    send(a, b);
    wait_cycles(30);
    if (frag_granted[a] || frag_granted[b]) fail("table full: grant beyond the table");
    if (grants != N_LOCK) fail($sformatf("table full: %0d grants, %0d expected", grants, N_LOCK));
    unlock(granted_ids.pop_front());
    wait_cycles(12);
    if (!frag_granted[a] || frag_granted[b]) fail("table full: freed entry not taken by the waiting head");
    unlock(granted_ids.pop_front());
    wait_cycles(12);
    if (!frag_granted[b]) fail("table full: second waiting head not granted");
    drain_and_check("table full");

    // Engine credits: 32 grants to engine 2 without returns, then the rest after returns
    auto_credit = 1'b0;
    auto_engine = 1'b0;
    for (int i = 0; i < 40; i++) begin
      a = new_fragment(i, 4'b0010, 2);
      send(a, -1);
    end
    wait_cycles(40);
    if (grants != 8) fail($sformatf("channel credits: %0d grants with 8 credits", grants));
    auto_credit = 1'b1;
    wait_cycles(60);
    if (grants != 32) fail($sformatf("engine credits: %0d grants with 32 credits", grants));
    auto_engine = 1'b1;
    wait_cycles(40);
    if (grants != 40) fail($sformatf("engine credits: %0d grants after returns", grants));
    drain_and_check("credits");

    // Mark after a grant takes the new head's engine: engine 0 has no credit, the new head is for
    // engine 1 and must be retried at once. The first fragment holds both pixels, so the third
    // waits in the list in both steppings.
    engine_stall = 4'b0001;
    for (int i = 0; i < 32; i++) begin
      a = new_fragment(i, 4'b1000, 0);
      send(a, -1);
    end
    a = new_fragment(40, 4'b0011, 1);
    b = new_fragment(40, 4'b0001, 1);
    c = new_fragment(40, 4'b0010, 1);
    send(a, -1);
    send(b, -1);
    send(c, -1);
    wait_cycles(20);
    if (!frag_granted[a] || frag_granted[b] || frag_granted[c]) fail("wake engine: wrong first grants");
    unlock(a);
    wait_cycles(15);
    if (!frag_granted[b] || !frag_granted[c]) fail("wake engine: new head not retried for its own engine");
    engine_stall = 4'd0;
    drain_and_check("wake engine");

    // Arrival on free pixels of a quad whose list holds a waiting fragment: the next stepping
    // grants it at once without joining the list, and the first stepping queues it
    a = new_fragment(30, 4'b0001, 0);
    b = new_fragment(30, 4'b0001, 1);
    send(a, b);
    wait_cycles(12);
    c = new_fragment(30, 4'b0100, 2);
    start = cycle;
    send(c, -1);
    while (!frag_granted[c] && cycle < start + 20) @(negedge clk);
    latency = last_grant_cycle - start;
    if (STEPPING == 1) begin
      $display("on arrival: bank input register to top channel stage: %0d edges", latency);
      if (!frag_granted[c] || latency != 5) fail($sformatf("on arrival: granted %0d after %0d edges, 5 expected",
                                                           frag_granted[c], latency));
    end else if (frag_granted[c]) begin
      fail("on arrival: granted past the list in the first stepping");
    end
    debug_read(0, {1'b0, 5'd15}, answer);
    if (answer[6:0] != 7'd2 || answer[20:14] != 7'd1 || answer[40] != 1'b1 || answer[41] != ^answer[40:0]
        || (answer[33:28] == answer[39:34]) != (STEPPING == 1))
      fail($sformatf("on arrival: count word %h", answer));
    unlock(a);
    wait_cycles(12);
    if (!frag_granted[b] || !frag_granted[c]) fail("on arrival: list not granted after the unlock");
    drain_and_check("on arrival");

    // An arrival granted past a head that waits for an engine credit leaves the head's mark, so
    // the head is retried when the credits return
    engine_stall = 4'b0001;
    for (int i = 0; i < 32; i++) begin
      a = new_fragment(i, 4'b1000, 0);
      send(a, -1);
    end
    a = new_fragment(44, 4'b0001, 0);
    b = new_fragment(44, 4'b0100, 1);
    send(a, -1);
    wait_cycles(12);
    send(b, -1);
    wait_cycles(12);
    if (frag_granted[a] || frag_granted[b] != (STEPPING == 1)) fail("head mark: wrong first grants");
    engine_stall = 4'd0;
    wait_cycles(30);
    if (!frag_granted[a] || !frag_granted[b]) fail("head mark: head not retried when credits return");
    drain_and_check("head mark");

    // Last engine credit and last lock entry with both lanes deciding in one cycle: lane 0 wins
    engine_stall = 4'b1000;
    for (int i = 0; i < 31; i++) begin
      a = new_fragment(i, 4'b0100, 3);
      send(a, -1);
    end
    a = new_fragment(50, 4'b0001, 3);
    b = new_fragment(51, 4'b0001, 3);
    send(b, a);
    wait_cycles(40);
    if (!frag_granted[a] || frag_granted[b]) fail("last credit: lane 0 must take it and lane 1 wait");
    engine_stall = 4'd0;
    wait_cycles(20);
    if (!frag_granted[b]) fail("last credit: lane 1 not granted after credits return");
    drain_and_check("last credit");

    for (int i = 0; i < N_LOCK - 1; i++) begin
      a = new_fragment(i % 64, 4'b0001 << (i / 64), i % 4);
      send(a, -1);
    end
    a = new_fragment(52, 4'b0010, 0);
    b = new_fragment(53, 4'b0010, 1);
    send(b, a);
    wait_cycles(40);
    if (!frag_granted[a] || frag_granted[b]) fail("last entry: lane 0 must take it and lane 1 wait");
    unlock(granted_ids[0]);
    wait_cycles(15);
    if (!frag_granted[b]) fail("last entry: lane 1 not granted after an entry frees");
    drain_and_check("last entry");

    // Random traffic on few quads, with random unlock order and debug reads
    release_while_blocked = 1'b1;
    // Engine credits stop returning in some stretches, so refused heads are marked and retried.
    for (int round = 0; round < 3000; round++) begin
      int q0;
      int q1;
      engine_stall = ((round % 600) < 400) ? 4'd0 : (4'd1 << ((round / 600) % 4));
      q0 = $urandom_range(0, 7) * 9 % 64;
      q1 = $urandom_range(0, 7) * 9 % 64;
      a = ($urandom_range(0, 3) != 0) ? new_fragment(q0, $urandom_range(0, 15), $urandom_range(0, 3)) : -1;
      b = ($urandom_range(0, 3) != 0) ? new_fragment(q1, $urandom_range(1, 15), $urandom_range(0, 3)) : -1;
      send(a, b);
      if (granted_ids.size() > 0 && $urandom_range(0, 2) != 0) begin
        int pick;
        pick = $urandom_range(0, granted_ids.size() - 1);
        c = granted_ids[pick];
        granted_ids.delete(pick);
        unlock(c);
      end
      if ($urandom_range(0, 200) == 0) begin
        debug_read($urandom_range(0, 1), $urandom_range(0, 127), answer);
      end
    end
    engine_stall = 4'd0;
    drain_and_check("random");

    // Reset in mid-traffic, then an arrival on a quad that was busy
    for (int i = 0; i < 20; i++) begin
      a = new_fragment(12, 4'b1111, 0);
      send(a, -1);
    end
    wait_cycles(5);
    reset_bank();
    a = new_fragment(12, 4'b1111, 0);
    send(a, -1);
    wait_cycles(12);
    if (!frag_granted[a]) fail("arrival after reset not granted");
    debug_read(0, 7'd6, answer);
    if (answer[6:0] != 7'd1 || answer[27:21] != 7'd1) fail($sformatf("count word after reset %h", answer));
    drain_and_check("reset");

    if (errors == 0) begin
      $display("BENCH PASS foil_bank unit");
    end else begin
      $display("BENCH FAIL foil_bank unit: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #200000;
    $display("BENCH FAIL time-out");
    $finish;
  end

endmodule
