  // ----------------------------------------------------------------------
  // RATED WORKLOAD
  // ----------------------------------------------------------------------

  // AXI polling during the rated window, with an AXI reset between reads and one during a read.
  task automatic workload_axi_activity();
    logic [31:0] data;
    logic [1:0] resp;
    int latency;
    bit aborted;
    int count_before;
    for (int i = 0; i < 60 && cyc < window_end - 400; i++) begin
      int which;
      which = $urandom_range(4);
      count_before = model.quads;
      case (which)
        0: begin
          reg_read(A_QUADS, data);
          if (data < count_before - 64 || data > model.quads)
            fail($sformatf("QUADS %0d under traffic outside %0d to %0d", data, count_before - 64, model.quads));
        end
        1: begin
          int e;
          int g;
          e = $urandom_range(3);
          g = model.eng_grants[e];
          reg_read(A_ENG_GRANTS + 4 * e, data);
          if (data < g - 64 || data > model.eng_grants[e])
            fail($sformatf("ENG_GRANTS[%0d] %0d under traffic outside %0d to %0d", e, data, g - 64, model.eng_grants[e]));
        end
        2: begin
          reg_read(A_STATUS, data);
          if (data[0] !== 1'b0) fail($sformatf("STATUS 0x%08h shows IDLE under the rated stream", data));
        end
        3: begin
          logic [63:0] word;
          dbg_read($urandom_range(1), $urandom_range(3), $urandom_range(63), word);
        end
        default: begin
          reg_write(A_DBG_SEL, $urandom_range(16'h13FF) & 16'h13FF);
        end
      endcase
      if (i == 20 || i == 40) begin
        // AXI reset alone, minimum length; traffic must not notice
        int low_before;
        low_before = ready_low_cycles;
        axi_drive_point();
        rst_axi_n = 0;
        repeat (4) @(posedge clk_axi);
        #(period_ns * 0.3);
        rst_axi_n = 1;
        expect_reg(A_CTRL, 1, "CTRL after an AXI reset");
        expect_reg(A_DBG_SEL, 0, "DBG_SEL after an AXI reset");
        expect_reg(A_DBG_DATA1, 0, "DBG_DATA1 after an AXI reset");
        if (ready_low_cycles != low_before) fail("rasterizer stalled during an AXI reset");
      end
      if (i == 30) begin
        // AXI reset during an outstanding debug read
        fork
          begin
            logic [31:0] d;
            axi_read(A_DBG_DATA0, d, resp, latency, aborted);
          end
          begin
            @(posedge clk_axi);
            @(posedge clk_axi);
            #(period_ns * 0.7);
            rst_axi_n = 0;
            repeat (5) @(posedge clk_axi);
            #(period_ns * 0.2);
            rst_axi_n = 1;
          end
        join
        expect_reg(A_DBG_DATA1, 0, "DBG_DATA1 after an AXI reset during a debug read");
      end
      wait_cycles($urandom_range(120, 40));
    end
  endtask

  task automatic test_workload();
    real figure;
    max_cycles = 32000;
    engines_default();
    window_start = core_rise_cyc + 1000;
    window_end = core_rise_cyc + 21000;
    gen_mode = GEN_RATED;
    if (seed % 2 == 0) begin
      wait_cycles(1200);
      workload_axi_activity();
    end
    while (cyc < window_end) @(tick);
    gen_mode = GEN_NONE;
    wait_drain(4000, "workload");
    figure = window_count / 20000.0;
    $display("FIGURE quads_per_cycle %0.3f", figure);
    $display("lane FIFO high-water mark: not visible at the ports");
    $display("rasterizer ready low in %0d presented cycles", ready_low_cycles);
    check_counters("workload");
    if (figure < 2.0) fail($sformatf("rated workload reached %0.3f quads per cycle, below 2.0", figure));
  endtask

  // ----------------------------------------------------------------------
  // OVERLAP CHAINS
  // ----------------------------------------------------------------------

  task automatic gen_random_setup(input int count, input int p_valid, input int p_same, input int p_swap, input int p_empty,
                                  input int p_full);
    gen_count = count;
    gen_p_valid = p_valid;
    gen_p_same = p_same;
    gen_p_swap = p_swap;
    gen_p_empty = p_empty;
    gen_p_full = p_full;
    gen_mode = GEN_RANDOM;
  endtask

  task automatic run_generator(input int timeout, input string what);
    int start;
    start = cyc;
    while (gen_count != 0) begin
      if (cyc - start > timeout) fail($sformatf("%s: generator not done after %0d cycles", what, timeout));
      @(tick);
    end
    gen_mode = GEN_NONE;
    wait_drain(timeout, what);
  endtask

  function automatic void engines_random(input int delay_min, input int delay_max, input int ready_pct);
    for (int e = 0; e < 4; e++) begin
      eng_delay_min[e] = delay_min;
      eng_delay_max[e] = delay_max;
      eng_ready_pct[e] = ready_pct;
      eng_stall_until[e] = 0;
      eng_own_limit[e] = 0;
      eng_hold[e] = 0;
    end
  endfunction

  task automatic test_chains();
    int quad;
    int used[$];
    max_cycles = 40000;
    next_seq = 24'hFFFF80 + $urandom_range(63);

    // one pixel, a long chain that fills the lane's wait queue
    quad = $urandom_range(255);
    used.push_back(quad);
    gen_quads.delete();
    gen_quads.push_back(quad);
    engines_random(0, 6, 90);
    begin
      int pixel;
      pixel = $urandom_range(3);
      for (int i = 0; i < 110; i++) begin
        int c0;
        int c1;
        c0 = (1 << pixel) | $urandom_range(15);
        c1 = (1 << pixel) | $urandom_range(15);
        if (i % 3 == 0) begin
          int s;
          s = (next_seq + 1) & 24'hFFFFFF;
          next_seq = (next_seq + 2) & 24'hFFFFFF;
          push_pair(1, make_frag_seq(quad, c0, $urandom_range(3), next_seq), 1, make_frag_seq(quad, c1, $urandom_range(3), s));
        end else begin
          push_pair(1, make_frag(quad, c0, $urandom_range(3)), 1, make_frag(quad, c1, $urandom_range(3)));
        end
      end
    end
    wait_drain(12000, "single-pixel chain");
    check_count_word(quad);

    // few quads, random covers, same-quad pairs
    gen_quads.delete();
    for (int i = 0; i < 6; i++) begin
      quad = $urandom_range(255);
      gen_quads.push_back(quad);
      used.push_back(quad);
    end
    gen_quads.push_back(gen_quads[0] ^ 8'h20);
    used.push_back(gen_quads[0] ^ 8'h20);
    engines_random(0, 20, 80);
    gen_random_setup(500, 80, 30, 40, 5, 20);
    run_generator(12000, "few quads");

    // two quads of one lane, full covers, fast engines
    gen_quads.delete();
    quad = $urandom_range(255);
    gen_quads.push_back(quad);
    gen_quads.push_back(quad ^ 8'h02);
    engines_random(0, 3, 100);
    gen_random_setup(160, 100, 50, 50, 0, 100);
    run_generator(8000, "two quads of one lane");

    // every lane's wait queue turned over with one engine out of credit
    for (int b = 0; b < 4; b++)
      for (int lane = 0; lane < 2; lane++) wait_queue_turnover(b, lane);

    foreach (used[i]) check_count_word(used[i]);
    check_counters("chains");
  endtask

  // ----------------------------------------------------------------------
  // ENGINE STALLS
  // ----------------------------------------------------------------------

  task automatic test_stalls();
    int stalled;
    int t0;
    real figure;
    max_cycles = 30000;
    stalled = seed % 4;
    engines_default();

    // rated stream skewed 30% to one engine, with 20- and 200-cycle stalls on it
    gen_skew_engine = stalled;
    gen_skew_pct = 30;
    gen_mode = GEN_RATED;
    t0 = cyc;
    wait_cycles(500);
    eng_stall_until[stalled] = cyc + 20;
    wait_cycles(400);
    eng_stall_until[stalled] = cyc + 200;
    wait_cycles(700);
    eng_stall_until[stalled] = cyc + 20;
    wait_cycles(300);
    eng_stall_until[stalled] = cyc + 200;
    wait_cycles(200);
    $display("[%0d] stalls: last stall ends, %0d fragments outstanding", cyc, model.n_out);

    // after recovery the stream must run at two quads per cycle again
    window_count = 0;
    window_start = cyc + 1500;
    window_end = cyc + 2500;
    while (cyc < window_end) @(tick);
    figure = window_count / 1000.0;
    $display("stalls: quads per cycle after recovery %0.3f", figure);
    if (figure < 2.0) fail($sformatf("rated stream after engine stalls recovered to %0.3f quads per cycle only", figure));
    gen_mode = GEN_NONE;
    gen_skew_engine = -1;
    wait_drain(4000, "stalls, rated phase");

    // engines whose grant_ready waits on their own unlocks
    engines_random(0, 30, 100);
    for (int e = 0; e < 4; e++) eng_own_limit[e] = 1 + $urandom_range(2);
    gen_quads.delete();
    for (int i = 0; i < 16; i++) gen_quads.push_back($urandom_range(255));
    gen_skew_engine = stalled;
    gen_skew_pct = 30;
    gen_random_setup(300, 70, 20, 30, 5, 30);
    run_generator(10000, "engines waiting on their own unlocks");

    // random ready on all engines, long stalls on the skewed one
    engines_random(0, 60, 60);
    gen_quads.delete();
    gen_random_setup(300, 80, 10, 20, 0, 40);
    fork
      begin
        for (int i = 0; i < 3; i++) begin
          wait_cycles(150);
          eng_stall_until[stalled] = cyc + 200;
        end
      end
    join_none
    run_generator(10000, "random stalls");
    gen_skew_engine = -1;

    // the rated stream for one engine alone, in turn: four banks' grants queue for one crossbar port
    // and the input FIFOs fill
    engines_random(1, 20, 100);
    for (int e = 0; e < 4; e++) begin
      gen_engine = e;
      gen_mode = GEN_RATED;
      gen_count = -1;
      wait_cycles(300);
      gen_mode = GEN_NONE;
      wait_drain(4000, "one engine at the rated stream");
    end
    gen_engine = -1;
    check_counters("stalls");
  endtask

  // ----------------------------------------------------------------------
  // LOCK TABLE FULL AND NO CREDIT
  // ----------------------------------------------------------------------

  task automatic test_tablefull();
    int bank;
    int pixels[$];
    int ids[$];
    int id;
    int quad;
    int spare_quad;
    int start;
    max_cycles = 40000;
    progress_exempt = 1;
    bank = seed % 4;
    engines_default();
    for (int e = 0; e < 4; e++) eng_hold[e] = 1;

    // one pixel each, all distinct, in 63 quads of the bank; the 64th quad stays untouched
    spare_quad = quad_of(bank, 1, 31);
    for (int lane = 0; lane < 2; lane++)
      for (int w = 0; w < 32; w++)
        for (int p = 0; p < 4; p++)
          if (quad_of(bank, lane, w) != spare_quad) pixels.push_back(quad_of(bank, lane, w) * 4 + p);
    pixels.shuffle();

    // exactly N_LOCK fragments fill the table
    for (int i = 0; i < n_lock; i += 2)
      push_pair(1, make_frag(pixels[i] / 4, 1 << (pixels[i] % 4), $urandom_range(3)),
                1, make_frag(pixels[i + 1] / 4, 1 << (pixels[i + 1] % 4), $urandom_range(3)));
    start = cyc;
    while (model.held_count[bank] < n_lock) begin
      if (cyc - start > 2000) fail($sformatf("table fill: only %0d of %0d entries granted", model.held_count[bank], n_lock));
      @(tick);
    end
    wait_cycles(50);
    check_lock_entry(bank, 0);
    check_lock_entry(bank, n_lock - 1);
    check_lock_entry(bank, n_lock);
    check_lock_entry(bank, 127);

    // a head on a quad with no lock, refused for want of an entry, granted when one is freed
    send_one(make_frag(spare_quad, 15, 2), id);
    wait_cycles(150);
    if (model.f_state[id] != ST_WAIT) fail("fragment granted with the lock table full");
    check_count_word(spare_quad);
    begin
      int victim;
      victim = model.held[bank][$urandom_range(n_lock - 1)];
      if (!release_frag(victim, cyc + 2)) fail("bench: no held unlock to release");
      start = cyc;
      while (model.f_state[id] == ST_WAIT) begin
        if (cyc - start > 200) fail("DR-2: head on a quad with no lock not granted after a lock entry was freed");
        @(tick);
      end
      $display("[%0d] table full: refused head granted %0d cycles after an entry was freed", cyc, cyc - start);
    end
    if (model.held_count[bank] != n_lock) fail($sformatf("table holds %0d fragments, expected %0d", model.held_count[bank], n_lock));

    // more than N_LOCK: the rest wait until unlocks free entries
    for (int i = n_lock; i < n_lock + 40; i += 2)
      push_pair(1, make_frag(pixels[i] / 4, 1 << (pixels[i] % 4), $urandom_range(3)),
                1, make_frag(pixels[i + 1] / 4, 1 << (pixels[i + 1] % 4), $urandom_range(3)));
    wait_rast_idle(2000);
    wait_cycles(200);
    if (model.held_count[bank] != n_lock) fail($sformatf("table holds %0d fragments, expected %0d", model.held_count[bank], n_lock));
    if (model.n_wait != 40) fail($sformatf("%0d fragments waiting, expected 40", model.n_wait));
    begin
      logic [31:0] data;
      reg_read(A_STATUS, data);
      if (data[0] !== 1'b0) fail($sformatf("STATUS 0x%08h shows IDLE with the lock table full", data));
    end
    release_all();
    wait_drain(3000, "table full release");

    // no engine credit: one engine stalled with more than 32 grants of one bank
    for (int e = 0; e < 4; e++) eng_hold[e] = 0;
    eng_stall_until[0] = 1 << 30;
    pixels.delete();
    for (int lane = 0; lane < 2; lane++)
      for (int w = 0; w < 32; w++)
        if (quad_of(bank, lane, w) != spare_quad) pixels.push_back(quad_of(bank, lane, w));
    pixels.shuffle();
    for (int i = 0; i < 40; i += 2)
      push_pair(1, make_frag(pixels[i], 15, 0), 1, make_frag(pixels[i + 1], 15, 0));
    wait_rast_idle(2000);
    wait_cycles(200);

    // another engine's grants from the same bank go on
    send_one(make_frag(pixels[41], 15, 1), id);
    wait_state(id, ST_GRANT, 200, "grant to a ready engine while another has no credit");

    // a head for the stalled engine on an unlocked quad waits for a credit
    send_one(make_frag(spare_quad, 15, 0), id);
    wait_cycles(200);
    if (model.f_taken[id] >= 0) fail("grant taken by a stalled engine");
    eng_stall_until[0] = 0;
    wait_state(id, ST_GRANT, 1000, "DR-2: head refused for want of a credit");
    wait_drain(3000, "no-credit release");

    // wait queues fill and intake stalls
    for (int e = 0; e < 4; e++) eng_hold[e] = 1;
    quad = quad_of(bank, 0, $urandom_range(31));
    for (int i = 0; i < 60; i++)
      push_pair(1, make_frag(quad, 15, $urandom_range(3)), 1, make_frag(quad, 15, $urandom_range(3)));
    start = cyc;
    wait_cycles(400);
    if (model.quads - 0 > 0 && rast_ready !== 2'b00) fail("intake still ready with the lane's wait queue full");
    $display("[%0d] wait queue full: %0d fragments of one quad accepted, intake stalled", cyc, model.n_wait + 1);
    // one locked and 64 waiting in the count word, the rest in the lane's intake FIFO
    if (model.n_out < 78 || model.n_out > 81) fail($sformatf("intake stalled with %0d fragments of the lane accepted", model.n_out));
    begin
      logic [63:0] word;
      dbg_read(0, bank, 0 * 32 + foil_model::waddr_of(quad), word);
      for (int p = 0; p < 4; p++)
        if (((word >> (7 * p)) & 7'h7F) != 65) fail($sformatf("full wait queue: pixel %0d count %0d, expected 65", p, (word >> (7 * p)) & 7'h7F));
    end
    release_all();
    for (int e = 0; e < 4; e++) eng_hold[e] = 0;
    wait_drain(8000, "full wait queue release");

    // protocol model counterexample: no wake mark on a head refused for want of a credit
    engines_random(1, 10, 100);
    for (int offset = 0; offset <= 10; offset++) cex_retry((bank + offset) % 4, offset % 2, offset);
    for (int b = 0; b < 4; b++)
      for (int lane = 0; lane < 2; lane++) cex_retry(b, lane, 40);
    engines_default();

    // round robin among marked quads and among engines' unlocks, in every lane and bank
    retry_turns_all(bank, 1, 1);
    for (int b = 0; b < 4; b++)
      for (int lane = 0; lane < 2; lane++) begin
        int words[4];
        rotation_words(((b - bank + 4) % 4) * 2 + lane, words);
        retry_rotation(b, lane, words);
      end
    for (int b = 0; b < 4; b++) unlock_round_robin(b);

    // the credit limit of each engine in every bank
    engines_random(1, 10, 100);
    for (int e = 0; e < 4; e++) credit_limit(e);
    engines_default();

    // every lane's marked heads retried on their own engine's credit
    for (int b = 0; b < 4; b++)
      for (int lane = 0; lane < 2; lane++) retry_own_credit(b, lane);

    progress_exempt = 0;
    check_counters("tablefull");
  endtask

  // ----------------------------------------------------------------------
  // STALE AND REPEATED UNLOCKS
  // ----------------------------------------------------------------------

  function automatic logic [11:0] handle_of(input int id);
    return model.f_handle[id];
  endfunction

  function automatic int engine_of(input int id);
    return model.f_tag[id] / 1024;
  endfunction

  // An unlock repeated k cycles later on a pixel with a locked and a waiting fragment.
  task automatic repeat_on_busy_pixel(input int bank, input int gap);
    int quad;
    int l;
    int w;
    int n;
    int t;
    int el;
    int ew;
    logic [11:0] lh;
    quad = quad_of(bank, $urandom_range(1), $urandom_range(31));
    el = $urandom_range(3);
    ew = $urandom_range(3);
    eng_hold[el] = 1;
    send_one(make_frag(quad, 1, el), l);
    wait_state(l, ST_GRANT, 200, "repeat: locked fragment");
    eng_hold[el] = 0;
    lh = handle_of(l);
    eng_hold[ew] = 1;
    send_one(make_frag(quad, 1, ew), w);
    wait_cycles(60);
    t = cyc + 2;
    void'(release_frag(l, t));
    inject_unlock(el, lh, t + gap);
    wait_state(w, ST_GRANT, 200, "repeat: waiting fragment");
    eng_hold[ew] = 0;
    if (model.f_unlock[l] < 0) fail("repeat: first unlock not taken");
    $display("[%0d] repeat +%0d: locked slot %0d gen %0d, waiting fragment took slot %0d gen %0d", cyc, gap,
             lh[9:3], lh[2:0], handle_of(w) >> 3 & 7'h7F, handle_of(w) & 7);
    send_one(make_frag(quad, 1, $urandom_range(3)), n);
    wait_cycles(60);
    if (model.f_state[n] != ST_WAIT) fail("repeat: new fragment granted beside the waiting one");
    check_count_word(quad);
    check_lock_entry(bank, handle_of(w) >> 3 & 7'h7F);
    void'(release_frag(w, cyc + 2));
    wait_drain(2000, "repeat on a busy pixel");
  endtask

  // The same with the bank's table full, so that the waiting fragment is refused once and then takes
  // the entry that the first unlock freed, with the next gen.
  task automatic repeat_with_table_full(input int bank, input int gap);
    int fill[$];
    int quad;
    int l;
    int w;
    int n;
    int t;
    int id;
    logic [11:0] lh;
    for (int e = 0; e < 4; e++) eng_hold[e] = 1;
    quad = quad_of(bank, 0, 9);
    for (int i = 0; i < n_lock - 1; i++) begin
      int other;
      other = quad_of(bank, i % 2, (i / 2) % 32);
      if (other == quad) other = quad_of(bank, 1, 31);
      push_one(make_frag(other, 1 << ((i / 64) % 4), $urandom_range(3)));
    end
    wait_rast_idle(1000);
    send_one(make_frag(quad, 2, 1), l);
    wait_state(l, ST_GRANT, 500, "full-table repeat: locked fragment");
    if (model.held_count[bank] != n_lock) fail($sformatf("full-table repeat: %0d entries held", model.held_count[bank]));
    lh = handle_of(l);
    send_one(make_frag(quad, 2, 2), w);
    wait_cycles(60);
    t = cyc + 2;
    void'(release_frag(l, t));
    inject_unlock(1, lh, t + gap);
    wait_state(w, ST_GRANT, 200, "full-table repeat: waiting fragment");
    $display("[%0d] full-table repeat +%0d: locked slot %0d gen %0d, waiting fragment took slot %0d gen %0d", cyc, gap,
             lh[9:3], lh[2:0], handle_of(w) >> 3 & 7'h7F, handle_of(w) & 7);
    send_one(make_frag(quad, 3, 3), n);
    wait_cycles(60);
    if (model.f_state[n] != ST_WAIT) fail("full-table repeat: new fragment granted beside the waiting one");
    check_count_word(quad);
    check_lock_entry(bank, handle_of(w) >> 3 & 7'h7F);
    release_all();
    wait_drain(3000, "full-table repeat");
  endtask

  task automatic test_stale();
    int bank;
    int f[6];
    int quads[6];
    int free_slot;
    logic [63:0] word;
    logic [31:0] data;
    int t;
    max_cycles = 30000;
    progress_exempt = 1;
    bank = seed % 4;
    engines_default();
    for (int e = 0; e < 4; e++) eng_hold[e] = 1;

    // six held fragments in one bank
    for (int i = 0; i < 6; i++) begin
      quads[i] = quad_of(bank, i % 2, i * 5);
      send_one(make_frag(quads[i], $urandom_range(15, 1), $urandom_range(3)), f[i]);
    end
    for (int i = 0; i < 6; i++) wait_state(f[i], ST_GRANT, 300, "stale: held fragment");
    for (int e = 0; e < 4; e++) eng_hold[e] = 0;
    wait_cycles(20);

    free_slot = n_lock - 1;
    if (model.held[bank][free_slot] >= 0) fail("bench: chosen free slot is held");
    dbg_read(1, bank, free_slot, word);
    if (word[0]) fail("stale: free lock entry reads valid");

    // wrong gen, free slot, slot at and above N_LOCK, wrong bank
    t = cyc + 3;
    inject_unlock(3, {bank[1:0], handle_of(f[0])[9:3], handle_of(f[0])[2:0] + 3'd1}, t);
    inject_unlock(3, {bank[1:0], free_slot[6:0], word[13:11]}, t + 1);
    inject_unlock(3, {bank[1:0], n_lock[6:0], 3'd0}, t + 2);
    inject_unlock(2, {bank[1:0], 7'd127, 3'd5}, t + 2);
    inject_unlock(1, {bank[1:0] ^ 2'd1, handle_of(f[1])[9:0]}, t + 3);
    wait_cycles(40);
    if (model.stale != 5) fail($sformatf("bench: model counts %0d stale unlocks, expected 5", model.stale));
    expect_reg(A_STALE, model.stale, "STALE_UNLOCKS after stale unlocks");
    reg_read(A_ERR, data);
    if (data[2] !== 1'b1) fail($sformatf("ERR 0x%08h without STALE_UNLOCK after stale unlocks", data));
    for (int i = 0; i < 6; i++) check_count_word(quads[i]);
    check_lock_entry(bank, handle_of(f[0]) >> 3 & 7'h7F);
    check_lock_entry(bank, free_slot);

    // repeats one, two and three cycles after the first, and from another engine
    t = cyc + 3;
    void'(release_frag(f[1], t));
    inject_unlock(engine_of(f[1]), handle_of(f[1]), t + 1);
    void'(release_frag(f[2], t + 10));
    inject_unlock(engine_of(f[2]), handle_of(f[2]), t + 12);
    void'(release_frag(f[3], t + 20));
    inject_unlock(engine_of(f[3]), handle_of(f[3]), t + 23);
    void'(release_frag(f[4], t + 30));
    inject_unlock((engine_of(f[4]) + 1) % 4, handle_of(f[4]), t + 31);
    wait_cycles(80);
    if (model.f_unlock[f[1]] < 0 || model.f_unlock[f[4]] < 0) fail("stale: released unlock not taken");
    $display("[%0d] repeats taken at edges %0d/%0d apart", cyc, model.f_unlock[f[2]], model.f_unlock[f[3]]);
    if (model.stale != 9) fail($sformatf("bench: model counts %0d stale unlocks, expected 9", model.stale));
    expect_reg(A_STALE, model.stale, "STALE_UNLOCKS after repeated unlocks");
    for (int i = 0; i < 6; i++) check_count_word(quads[i]);
    for (int i = 0; i < 6; i++) check_lock_entry(bank, handle_of(f[i]) >> 3 & 7'h7F);

    // ERR.STALE_UNLOCK clears by writing 1
    reg_write(A_ERR, 32'h0000_0004);
    model.err_stale = 0;
    expect_reg(A_ERR, 0, "ERR after clearing STALE_UNLOCK");
    void'(release_frag(f[0], cyc + 2));
    void'(release_frag(f[5], cyc + 2));
    wait_drain(2000, "stale");
    expect_reg(A_ERR, 0, "ERR after valid unlocks");

    // repeat on a pixel with a locked and a waiting fragment
    for (int gap = 1; gap <= 3; gap++) repeat_on_busy_pixel((bank + 1) % 4, gap);
    for (int gap = 1; gap <= 2; gap++) repeat_on_busy_pixel(bank, gap);
    for (int gap = 1; gap <= 3; gap++) repeat_with_table_full((bank + 2) % 4, gap);

    // protocol model counterexamples: no compare with the previous unlock, no gen check
    for (int mode = 0; mode < 3; mode++) begin
      cex_stale_repeat(bank, mode);
      cex_stale_repeat((bank + 3) % 4, mode);
    end
    cex_gen_reuse((bank + 1) % 4, 0);
    cex_gen_reuse((bank + 2) % 4, 1);

    progress_exempt = 0;
    check_counters("stale");
  endtask

  // ----------------------------------------------------------------------
  // AXI4-LITE REGISTERS
  // ----------------------------------------------------------------------

  task automatic test_axi();
    logic [31:0] data;
    logic [31:0] config_word;
    logic [63:0] word;
    logic [1:0] resp;
    int latency;
    int worst;
    bit aborted;
    int count_before;
    logic [11:0] unmapped[$] = '{12'h014, 12'h018, 12'h01C, 12'h030, 12'h034, 12'h03C, 12'h06C, 12'h070, 12'h07C,
                                  12'h080, 12'h100, 12'h400, 12'h800, 12'hFFC};
    logic [11:0] readonly[$] = '{A_ID, A_CONFIG, A_STATUS, A_QUADS, A_CONFLICTS, A_STALE, A_SEQERR, A_ENG_GRANTS,
                                  A_ENG_GRANTS + 12, A_ENG_UNLOCKS, A_ENG_UNLOCKS + 8, A_DBG_DATA1};
    max_cycles = 60000;
    engines_default();

    // reset values
    expect_reg(A_ID, 32'h464F494C, "ID");
    expect_reg(12'h003, 32'h464F494C, "ID at a byte address");
    reg_read(A_CONFIG, config_word);
    expect_reg(A_CTRL, 1, "CTRL reset value");
    expect_reg(A_STATUS, 1, "STATUS reset value");
    expect_reg(A_ERR, 0, "ERR reset value");
    for (int a = 12'h020; a <= 12'h02C; a += 4) expect_reg(a, 0, "counter reset value");
    for (int a = 12'h040; a <= 12'h05C; a += 4) expect_reg(a, 0, "engine counter reset value");
    expect_reg(A_DBG_SEL, 0, "DBG_SEL reset value");
    expect_reg(A_DBG_DATA1, 0, "DBG_DATA1 reset value");
    expect_reg(A_DBG_DATA0, 0, "DBG_DATA0 of a word never written");
    foreach (unmapped[i]) expect_reg(unmapped[i], 0, "unmapped address");

    // writes to read-only and unmapped addresses are ignored
    foreach (readonly[i]) reg_write(readonly[i], 32'hFFFF_FFFF);
    foreach (unmapped[i]) reg_write(unmapped[i], 32'hFFFF_FFFF);
    reg_write(A_DBG_DATA0, 32'hFFFF_FFFF);
    expect_reg(A_ID, 32'h464F494C, "ID after writes");
    expect_reg(A_CONFIG, config_word, "CONFIG after writes");
    expect_reg(A_CTRL, 1, "CTRL after writes elsewhere");
    expect_reg(A_DBG_SEL, 0, "DBG_SEL after writes elsewhere");
    expect_reg(A_DBG_DATA1, 0, "DBG_DATA1 after writes");
    for (int a = 12'h020; a <= 12'h05C; a += 4) if (a < 12'h030 || a >= 12'h040) expect_reg(a, 0, "counter after writes");
    foreach (unmapped[i]) expect_reg(unmapped[i], 0, "unmapped address after writes");

    // byte strobes on RW registers; undefined bits read 0
    reg_write(A_CTRL, 32'h0000_0000, 4'b1110);
    expect_reg(A_CTRL, 1, "CTRL after a write without byte 0");
    reg_write(A_CTRL, 32'hFFFF_FFF1);
    expect_reg(A_CTRL, 1, "CTRL with undefined bits written");
    reg_write(A_DBG_SEL, 32'hFFFF_FFFF);
    expect_reg(A_DBG_SEL, 32'h0000_13FF, "DBG_SEL all ones");
    reg_write(A_DBG_SEL, 32'h0000_0000, 4'b0001);
    expect_reg(A_DBG_SEL, 32'h0000_1300, "DBG_SEL byte 0 cleared");
    reg_write(A_DBG_SEL, 32'h0000_02AB, 4'b0011);
    expect_reg(A_DBG_SEL, 32'h0000_02AB, "DBG_SEL bytes 0 and 1");
    reg_write(A_DBG_SEL, 32'h0000_0000, 4'b1100);
    expect_reg(A_DBG_SEL, 32'h0000_02AB, "DBG_SEL after a write of bytes 2 and 3");
    reg_write(12'h062, 32'h0000_0000);
    expect_reg(A_DBG_SEL, 0, "DBG_SEL written at a byte address");

    // a write and a read of one register together
    for (int i = 0; i < 6; i++) begin
      logic [31:0] old_value;
      logic [31:0] new_value;
      old_value = (i == 0) ? 0 : ((i - 1) * 37) & 12'h3FF;
      new_value = (i * 37) & 12'h3FF;
      fork
        reg_write(A_DBG_SEL, new_value);
        begin
          repeat (i % 3) axi_drive_point();
          reg_read(A_DBG_SEL, data);
        end
      join
      if (data != old_value && data != new_value)
        fail($sformatf("DBG_SEL read during a write returns 0x%08h, neither 0x%08h nor 0x%08h", data, old_value, new_value));
    end

    // intake enable and drain
    engines_random(0, 40, 100);
    gen_quads.delete();
    gen_random_setup(-1, 60, 10, 20, 5, 30);
    wait_cycles(200);
    reg_write(A_CTRL, 0);
    wait_cycles(16);
    count_before = model.quads;
    wait_cycles(200);
    if (model.quads != count_before) fail("fragments accepted with CTRL.INTAKE_EN = 0");
    reg_read(A_STATUS, data);
    if (data[0] !== 1'b1) fail($sformatf("STATUS 0x%08h not idle with intake disabled and the queue drained", data));
    if (data[2] !== 1'b0) fail("STATUS.DRAINED set without CTRL.DRAIN");
    reg_write(A_CTRL, 1);
    wait_cycles(40);
    if (model.quads == count_before) fail("intake did not resume after CTRL.INTAKE_EN = 1");
    reg_read(A_STATUS, data);
    if (data[0] !== 1'b0) fail($sformatf("STATUS 0x%08h idle under traffic", data));
    reg_write(A_CTRL, 3);
    wait_cycles(16);
    count_before = model.quads;
    wait_cycles(200);
    if (model.quads != count_before) fail("fragments accepted with CTRL.DRAIN = 1");
    gen_mode = GEN_NONE;
    count_before = cyc;
    while (model.n_out != 0 || engines_pending() != 0) begin
      if (cyc - count_before > 3000) fail("not drained with CTRL.DRAIN set");
      @(tick);
    end
    wait_cycles(40);
    expect_reg(A_STATUS, 32'h5, "STATUS with CTRL.DRAIN and the design drained");
    reg_write(A_CTRL, 1);
    wait_drain(3000, "intake control");
    expect_reg(A_STATUS, 32'h1, "STATUS after CTRL.DRAIN cleared");
    check_counters("intake control");

    // seq going backwards on each port, and a stale unlock
    begin
      int id;
      int s;
      s = next_seq;
      push_pair(1, make_frag_seq($urandom_range(255), 15, 0, s + 10), 0, '0);
      push_pair(1, make_frag_seq($urandom_range(255), 15, 1, s + 5), 0, '0);
      push_pair(0, '0, 1, make_frag_seq($urandom_range(255), 15, 2, s + 20));
      push_pair(0, '0, 1, make_frag_seq($urandom_range(255), 3, 3, s + 19));
      next_seq = s + 30;
      inject_unlock(2, {2'd3, 7'd127, 3'd0}, cyc + 4);
      wait_drain(2000, "seq errors");
      if (model.seq_errors != 2) fail($sformatf("bench: model counts %0d seq errors, expected 2", model.seq_errors));
      expect_reg(A_ERR, 32'h7, "ERR after seq errors on both ports and a stale unlock");
      expect_reg(A_SEQERR, 2, "SEQ_ERRORS");
      expect_reg(A_STALE, 1, "STALE_UNLOCKS");
      reg_write(A_ERR, 32'hFFFF_FFFF, 4'b1110);
      expect_reg(A_ERR, 32'h7, "ERR after a write without byte 0");
      reg_write(A_ERR, 32'h1, 4'b0001);
      model.err_seq0 = 0;
      expect_reg(A_ERR, 32'h6, "ERR after clearing SEQ0");
      reg_write(A_ERR, 32'h6);
      model.err_seq1 = 0;
      model.err_stale = 0;
      expect_reg(A_ERR, 32'h0, "ERR after clearing SEQ1 and STALE_UNLOCK");
    end

    // W1C while stale events keep coming: the bit stays set
    for (int i = 0; i < 40; i++) inject_unlock(1, {2'd2, 7'd126, 3'd1}, cyc + 2 + i);
    wait_cycles(4);
    for (int i = 0; i < 3; i++) begin
      reg_write(A_ERR, 32'h4);
      reg_read(A_ERR, data);
      if (data[2] !== 1'b1 && engines_pending() != 0) fail("ERR.STALE_UNLOCK cleared while stale unlocks continue");
    end
    wait_cycles(60);
    clear_err();
    expect_reg(A_ERR, 0, "ERR after the stale stream");

    // debug window and engine counters under a saturated lane
    begin
      int lane_quads[$];
      for (int w = 0; w < 32; w++) lane_quads.push_back(quad_of(0, 0, w));
      gen_quads = lane_quads;
      engines_random(2, 8, 100);
      gen_random_setup(-1, 100, 0, 0, 0, 100);
      wait_cycles(100);
      worst = 0;
      for (int i = 0; i < 24; i++) begin
        int e;
        int g0;
        if (i % 3 == 2) begin
          e = $urandom_range(3);
          g0 = model.eng_grants[e];
          axi_read(A_ENG_GRANTS + 4 * e, data, resp, latency, aborted);
          if (resp != 0 || data < g0 - 64 || data > model.eng_grants[e])
            fail($sformatf("ENG_GRANTS[%0d] under traffic: resp %0d value %0d outside %0d to %0d", e, resp, data, g0 - 64,
                           model.eng_grants[e]));
        end else begin
          reg_write(A_DBG_SEL, (i % 3 == 1) ? (32'h1000 | $urandom_range(n_lock - 1)) : $urandom_range(31));
          axi_read(A_DBG_DATA0, data, resp, latency, aborted);
          if (resp != 0) fail("debug read under traffic answered with an error");
          reg_read(A_DBG_DATA1, word[63:32]);
          word[31:0] = data;
          if (i % 3 == 0 && (word[63:42] != 0 || ^word[41:0] !== 1'b0))
            fail($sformatf("count word under traffic malformed: 0x%016h", word));
          if (i % 3 == 1 && word[63:27] != 0) fail($sformatf("lock entry under traffic malformed: 0x%016h", word));
        end
        if (latency > worst) worst = latency;
      end
      $display("saturated lane: worst read latency %0d clk_axi cycles", worst);
      reg_read(A_STATUS, data);
      if (data[0] !== 1'b0) fail("STATUS.IDLE under a saturated lane");
      gen_mode = GEN_NONE;
      gen_quads.delete();
      wait_drain(6000, "saturated lane");
      check_counters("saturated lane");
    end

    // exact debug window with held and waiting fragments
    begin
      int quads[$];
      int last;
      engines_default();
      for (int e = 0; e < 4; e++) eng_hold[e] = 1;
      progress_exempt = 1;
      for (int i = 0; i < 5; i++) quads.push_back($urandom_range(255));
      quads.push_back(quads[0] ^ 8'h01);
      for (int i = 0; i < 16; i++)
        push_one(make_frag(quads[$urandom_range(quads.size() - 1)], $urandom_range(15), $urandom_range(3)));
      wait_rast_idle(500);
      last = grants_seen;
      do begin
        last = grants_seen;
        wait_cycles(60);
      end while (grants_seen != last);
      foreach (quads[i]) check_count_word(quads[i]);
      for (int b = 0; b < 4; b++) begin
        for (int s = 0; s < 6; s++) check_lock_entry(b, s);
      end
      check_lock_entry(0, n_lock - 1);
      check_lock_entry(1, n_lock);
      check_lock_entry(2, 127);
      dbg_read(1, 3, 8'h80, word);
      if (word != 0) fail($sformatf("lock entry index 0x80 reads 0x%016h", word));
      dbg_read(0, 3, 8'h40, word);
      if (word != 0) fail($sformatf("count word index 0x40 reads 0x%016h", word));
      dbg_read(0, 1, 8'hFF, word);
      if (word != 0) fail($sformatf("count word index 0xFF reads 0x%016h", word));

      // DBG_DATA1 holds until the next DBG_DATA0 read
      begin
        int quad;
        quad = quads[0];
        dbg_read(0, foil_model::bank_of(quad), foil_model::lane_of(quad) * 32 + foil_model::waddr_of(quad), word);
        reg_write(A_DBG_SEL, 32'h1000);
        expect_reg(A_DBG_DATA1, word[63:32], "DBG_DATA1 after a DBG_SEL write");
        expect_reg(A_DBG_DATA1, word[63:32], "DBG_DATA1 read twice");
      end
      release_all();
      progress_exempt = 0;
      wait_drain(3000, "debug window");
    end

    // every field of every lock entry
    progress_exempt = 1;
    for (int b = 0; b < 4; b++)
      for (int fill = 0; fill < 4; fill++) lock_entry_fields(b, fill[0], fill[1]);
    progress_exempt = 0;
    check_counters("axi");
  endtask

  // ----------------------------------------------------------------------
  // RESETS
  // ----------------------------------------------------------------------

  function automatic void busy_quads(output int list[$]);
    list.delete();
    for (int q = 0; q < 256; q++)
      if (model.pixel_count(q, 0) + model.pixel_count(q, 1) + model.pixel_count(q, 2) + model.pixel_count(q, 3) != 0)
        list.push_back(q);
  endfunction

  // Drop what the rasterizer has queued but not presented.
  function automatic void flush_pairs();
    foreach (pairq[i]) begin
      if (pairq[i].v0) drop_unsent(pairq[i].d0);
      if (pairq[i].v1) drop_unsent(pairq[i].d1);
    end
    pairq.delete();
  endfunction

  task automatic random_traffic_state();
    engines_random(0, $urandom_range(80), 50 + $urandom_range(50));
    for (int e = 0; e < 4; e++) eng_hold[e] = ($urandom_range(3) == 0);
    gen_quads.delete();
    if ($urandom_range(1)) for (int i = 0; i < 20; i++) gen_quads.push_back($urandom_range(255));
    gen_random_setup(-1, 50 + $urandom_range(50), 20, 20, 5, 30);
  endtask

  task automatic check_after_core_reset(input int list[$], input logic [31:0] ctrl, input string what);
    logic [31:0] data;
    expect_reg(A_CTRL, ctrl, {what, ": CTRL kept over a core reset"});
    for (int i = 0; i < list.size() && i < 4; i++) check_count_word(list[i]);
    check_lock_entry(foil_model::bank_of(list.size() != 0 ? list[0] : 0), 0);
  endtask

  task automatic test_resets();
    int list[$];
    logic [31:0] data;
    int start;
    int id0;
    int id1;
    max_cycles = 40000;

    // core reset alone in mid-traffic, an arrival on a busy quad in the first cycle after it
    random_traffic_state();
    progress_exempt = 1;
    wait_cycles(600);
    gen_mode = GEN_NONE;
    flush_pairs();
    busy_quads(list);
    if (list.size() < 2) fail("bench: traffic left fewer than two busy quads");
    reg_write(A_DBG_SEL, 32'h0000_0155);
    rst_core_n = 0;
    // presented once the ports are quiet, so it is taken in the first cycle the intake opens
    wait_cycles(CORE_SETTLE + 1);
    push_pair(1, make_frag(list[0], 15, 0), 1, make_frag(list[1], 15, 1));
    wait_cycles(8 - CORE_SETTLE - 1);
    reg_read(A_STATUS, data);
    if (data[2:0] != 3'b010) fail($sformatf("STATUS 0x%08h during a core reset", data));
    expect_reg(A_QUADS, 0, "QUADS during a core reset");
    reg_write(A_ERR, 32'hF);
    rst_core_n = 1;
    engines_default();
    start = cyc;
    while (!rast_idle()) begin
      if (cyc - start > 40) fail("arrival on a busy quad not accepted 40 cycles after a core reset");
      @(tick);
    end
    $display("[%0d] core reset: first arrival accepted %0d cycles after rst_core_n rose", cyc, cyc - start);
    id0 = model.epoch_start;
    wait_state(id0, ST_GRANT, 100, "DR-6: arrival on a busy quad after a core reset");
    wait_state(id0 + 1, ST_GRANT, 100, "DR-6: arrival on a busy quad after a core reset");
    wait_drain(2000, "core reset in mid-traffic");
    expect_reg(A_DBG_SEL, 32'h0000_0155, "DBG_SEL kept over a core reset");
    for (int i = 2; i < list.size() && i < 6; i++) check_count_word(list[i]);
    check_count_word(list[0]);
    for (int s = 0; s < 4; s++) check_lock_entry(foil_model::bank_of(list[0]), s);
    check_counters("core reset in mid-traffic");
    progress_exempt = 0;

    // AXI reset alone under the rated stream: no effect on traffic
    engines_default();
    gen_mode = GEN_RATED;
    gen_count = -1;
    wait_cycles(300);
    reg_write(A_DBG_SEL, 32'h0000_1203);
    reg_read(A_DBG_DATA0, data);
    begin
      int low_before;
      logic [1:0] resp;
      bit aborted;
      low_before = ready_low_cycles;
      // a write abandoned halfway
      fork
        axi_write(A_DBG_SEL, 32'h0000_1001, 4'hF, 1, resp, aborted);
        begin
          @(posedge clk_axi);
          #(period_ns * 0.6);
          rst_axi_n = 0;
          repeat (4) @(posedge clk_axi);
          #(period_ns * 0.4);
          rst_axi_n = 1;
        end
      join
      // the first AXI cycle after the reset
      expect_reg(A_ID, 32'h464F494C, "ID in the first cycle after an AXI reset");
      expect_reg(A_DBG_SEL, 0, "DBG_SEL after an AXI reset");
      expect_reg(A_DBG_DATA1, 0, "DBG_DATA1 after an AXI reset");
      expect_reg(A_CTRL, 1, "CTRL after an AXI reset");
      if (ready_low_cycles != low_before) fail("rasterizer stalled during an AXI reset");
      // intake disabled, then an AXI reset enables it again
      reg_write(A_CTRL, 0);
      wait_cycles(30);
      axi_drive_point();
      rst_axi_n = 0;
      repeat (10) @(posedge clk_axi);
      #(period_ns * 0.3);
      rst_axi_n = 1;
      start = model.quads;
      wait_cycles(30);
      if (model.quads == start) fail("intake not enabled again by an AXI reset");
    end
    gen_mode = GEN_NONE;
    wait_drain(3000, "AXI reset");
    check_counters("AXI reset");

    // both resets at their minimum length, from random start states
    for (int iter = 0; iter < 6; iter++) begin
      int offset;
      int t0;
      logic [31:0] ctrl;
      logic [1:0] resp;
      int latency;
      bit aborted;
      bit read_pending;
      random_traffic_state();
      progress_exempt = 1;
      ctrl = $urandom_range(1) ? 32'h1 : 32'h1;
      reg_write(A_DBG_SEL, 32'h0000_1000 | iter);
      wait_cycles(200 + $urandom_range(300));
      busy_quads(list);
      offset = $urandom_range(16) - 8;
      $display("[%0d] resets together, iteration %0d, AXI reset offset %0d core cycles", cyc, iter, offset);
      fork
        begin
          logic [31:0] d;
          axi_read(A_DBG_DATA0, d, resp, latency, aborted);
        end
        begin
          if (offset < 0) begin
            rst_axi_n = 0;
            wait_cycles(-offset);
            rst_core_n = 0;
            wait_cycles(8 + offset);
            rst_axi_n = 1;
            wait_cycles(-offset);
            rst_core_n = 1;
          end else begin
            rst_core_n = 0;
            wait_cycles(offset);
            rst_axi_n = 0;
            wait_cycles(8 - offset);
            rst_core_n = 1;
            wait_cycles(offset);
            rst_axi_n = 1;
          end
        end
        begin
          // an unlock presented in the first cycle after the core reset ends
          @(posedge rst_core_n);
          inject_unlock(iter % 4, {2'(iter), 7'd3, 3'd1}, cyc + 1);
        end
      join
      gen_mode = GEN_NONE;
      engines_default();
      flush_pairs();
      // the first AXI cycle after both resets end
      expect_reg(A_CTRL, 1, "CTRL after both resets");
      expect_reg(A_DBG_SEL, offset == 0 && 0 ? 0 : 0, "DBG_SEL after both resets");
      expect_reg(A_DBG_DATA1, 0, "DBG_DATA1 after both resets");
      wait_drain(3000, "both resets");
      for (int i = 0; i < list.size() && i < 3; i++) check_count_word(list[i]);
      check_counters("both resets");
      progress_exempt = 0;
    end

    // a long core reset with the rasterizer holding a busy quad
    random_traffic_state();
    progress_exempt = 1;
    wait_cycles(400);
    gen_mode = GEN_NONE;
    rst_core_n = 0;
    wait_cycles(100);
    rst_core_n = 1;
    engines_default();
    flush_pairs();
    wait_drain(3000, "long core reset");
    check_counters("long core reset");
    progress_exempt = 0;
  endtask

  // ----------------------------------------------------------------------
  // RESETS DURING TRANSFERS BETWEEN THE CLOCKS
  // ----------------------------------------------------------------------

  // One held fragment in bank 0 on engine 1; DBG_SEL points at its lock entry.
  task automatic cross_setup(output int id, output logic [31:0] expected);
    logic [63:0] word;
    engines_default();
    eng_hold[1] = 1;
    send_one(make_frag(quad_of(0, 0, 5), 5, 1), id);
    wait_state(id, ST_GRANT, 200, "cross setup");
    eng_hold[1] = 0;
    wait_cycles(10);
    dbg_read(1, 0, handle_of(id) >> 3 & 7'h7F, word);
    if (model.check_lock_entry(0, handle_of(id) >> 3 & 7'h7F, word) != "") fail(model.check_lock_entry(0, handle_of(id) >> 3 & 7'h7F, word));
    expected = word[31:0];
  endtask

  // A read of addr with rst_core_n asserted k core cycles after its AR transfer.
  task automatic read_across_core_reset(input logic [11:0] addr, input logic [31:0] expected, input int k,
                                        output bit was_error);
    logic [31:0] data;
    logic [1:0] resp;
    int latency;
    bit aborted;
    int fall_axi;
    int ar_edge;
    bit reset_done;
    fall_axi = -1;
    reset_done = 0;
    if (k < 0) begin
      // the read arrives while the core domain is in reset
      rst_core_n = 0;
      fall_axi = axi_cyc;
      fork
        axi_read(addr, data, resp, latency, aborted);
        begin
          wait_cycles(8);
          rst_core_n = 1;
        end
      join
    end else begin
      fork
        axi_read(addr, data, resp, latency, aborted);
        begin
          int ar_seen;
          ar_seen = axi_ar_edge;
          while (axi_ar_edge == ar_seen) @(tick);
          wait_cycles(k);
          rst_core_n = 0;
          fall_axi = axi_cyc;
          wait_cycles(8);
          rst_core_n = 1;
          reset_done = 1;
        end
      join
    end
    while (!rst_core_n) @(tick);
    ar_edge = axi_ar_edge;
    if (aborted) fail("read aborted without an AXI reset");
    was_error = (resp == 2'b10);
    if (resp != 2'b00 && resp != 2'b10) fail($sformatf("read of 0x%03h across a core reset: response %0d", addr, resp));
    if (was_error && data != 0) fail($sformatf("SLVERR read of 0x%03h returns 0x%08h, not 0", addr, data));
    if (!was_error && data != expected)
      fail($sformatf("read of 0x%03h across a core reset %0d cycles after AR: 0x%08h, expected 0x%08h", addr, k, data, expected));
    // a read outstanding at a core reset is answered within 8 clk_axi cycles of it
    if (ar_edge + latency > fall_axi + SLVERR_BOUND + 1 && ar_edge <= fall_axi)
      fail($sformatf("read of 0x%03h outstanding at a core reset answered %0d clk_axi cycles after it (k %0d, %s)", addr,
                     ar_edge + latency - fall_axi, k, was_error ? "SLVERR" : "OKAY"));
    if (was_error && ar_edge > fall_axi && latency > SLVERR_BOUND + 1)
      fail($sformatf("read of 0x%03h arriving in a core reset answered after %0d clk_axi cycles", addr, latency));
  endtask

  task automatic test_resets_cross();
    int id;
    logic [31:0] expected;
    logic [31:0] data;
    logic [1:0] resp;
    int latency;
    bit aborted;
    int base;
    int slverr;
    int okay;
    bit was_error;
    max_cycles = 40000;
    progress_exempt = 1;

    // baseline latencies
    cross_setup(id, expected);
    axi_read(A_DBG_DATA0, data, resp, latency, aborted);
    if (resp != 0 || data != expected) fail("debug read of the held fragment's lock entry wrong");
    base = latency;
    axi_read(A_ENG_GRANTS + 4, data, resp, latency, aborted);
    if (resp != 0 || data != 1) fail($sformatf("ENG_GRANTS[1] reads %0d, expected 1", data));
    $display("cross: debug read %0d, engine counter read %0d clk_axi cycles", base, latency);
    if (latency > base) base = latency;

    // rst_core_n asserted in each successive core cycle of a DBG_DATA0 read, then of an ENG_GRANTS read
    for (int kind = 0; kind < 2; kind++) begin
      slverr = 0;
      okay = 0;
      for (int k = -2; k <= 2 * base + 4; k++) begin
        logic [11:0] addr;
        if (k != -2 || kind != 0) cross_setup(id, expected);
        addr = (kind == 0) ? A_DBG_DATA0 : A_ENG_GRANTS + 4;
        if (kind == 1) expected = model.eng_grants[1];
        read_across_core_reset(addr, expected, k, was_error);
        if (was_error) slverr++;
        else okay++;
        // an access in the first AXI cycle after the core reset ends
        axi_read(kind == 0 ? A_ENG_UNLOCKS + 4 : A_DBG_DATA0, data, resp, latency, aborted);
        if (resp == 2'b10 && (data != 0 || latency > SLVERR_BOUND + 1))
          fail($sformatf("read right after a core reset: SLVERR with 0x%08h after %0d cycles", data, latency));
        if (resp == 2'b00 && data != 0) fail($sformatf("read right after a core reset returns 0x%08h", data));
        wait_drain(2000, "cross reset");
      end
      $display("cross: %s read with a core reset at each cycle: %0d SLVERR, %0d OKAY", kind == 0 ? "DBG_DATA0" : "ENG_GRANTS",
               slverr, okay);
      if (slverr == 0 || okay == 0) fail("core reset sweep did not reach both outcomes");
    end

    // rst_axi_n during an outstanding read: the answer is discarded, DBG_DATA1 stays reset
    for (int k = 0; k <= base + 2; k++) begin
      cross_setup(id, expected);
      reg_write(A_DBG_SEL, 32'h0000_0000 | (foil_model::lane_of(quad_of(0, 0, 5)) * 32 + 5));
      fork
        axi_read(A_DBG_DATA0, data, resp, latency, aborted);
        begin
          int ar_seen;
          ar_seen = axi_ar_edge;
          while (axi_ar_edge == ar_seen) @(posedge clk_axi);
          repeat (k) @(posedge clk_axi);
          #(period_ns * 0.4);
          rst_axi_n = 0;
          repeat (4) @(posedge clk_axi);
          #(period_ns * 0.2);
          rst_axi_n = 1;
        end
      join
      if (!aborted && resp == 2'b00 && k > 0 && latency > k + 1) fail("read answered after an AXI reset abandoned it");
      expect_reg(A_DBG_DATA1, 0, "DBG_DATA1 after an AXI reset during a debug read");
      expect_reg(A_DBG_SEL, 0, "DBG_SEL after an AXI reset during a debug read");
      wait_cycles(base * 2 + 20);
      expect_reg(A_DBG_DATA1, 0, "DBG_DATA1 once the abandoned debug read has completed");
      // traffic in the core domain is untouched
      if (model.f_state[id] != ST_GRANT) fail("AXI reset disturbed a held fragment");
      check_lock_entry(0, handle_of(id) >> 3 & 7'h7F);
      void'(release_frag(id, cyc + 2));
      wait_drain(2000, "AXI reset during a read");
    end

    // a core reset with a debug read outstanding into a saturated lane
    for (int k = 0; k < 4; k++) begin
      int lane_quads[$];
      for (int w = 0; w < 32; w++) lane_quads.push_back(quad_of(1, 1, w));
      gen_quads = lane_quads;
      engines_random(1, 6, 100);
      gen_random_setup(-1, 100, 0, 0, 0, 100);
      wait_cycles(80);
      reg_write(A_DBG_SEL, 32'h0000_0020 | $urandom_range(31));
      read_across_core_reset(A_DBG_DATA0, 0, 2 + 3 * k, was_error);
      gen_mode = GEN_NONE;
      gen_quads.delete();
      engines_default();
      flush_pairs();
      wait_drain(3000, "core reset with a read into a saturated lane");
    end
    progress_exempt = 0;
    check_counters("resets_cross");
  endtask

  // ----------------------------------------------------------------------
  // PROTOCOL MODEL COUNTEREXAMPLES
  // ----------------------------------------------------------------------

  // Lock set late: two arrivals on one quad, covers 0011 and 0001, on one edge or on consecutive
  // edges. The first is granted in its decision cycle and stays locked; the second finds the list
  // empty and must see the first's lock in the very next cycle.
  task automatic cex_lock_late(input int bank, input int lane, input bit same_edge);
    int quad;
    int a;
    int b;
    int ea;
    logic [47:0] da;
    logic [47:0] db;
    quad = quad_of(bank, lane, $urandom_range(31));
    ea = $urandom_range(3);
    eng_hold[ea] = 1;
    da = make_frag(quad, 4'b0011, ea);
    db = make_frag(quad, 4'b0001, $urandom_range(3));
    if (same_edge) begin
      push_pair(1, da, 1, db);
    end else begin
      push_one(da);
      push_one(db);
    end
    wait_rast_idle(200);
    wait_cycles(2);
    a = frag_of_tag(da);
    b = frag_of_tag(db);
    if (!same_edge && model.f_accept[b] != model.f_accept[a] + 1) fail("lock-late case: arrivals not on consecutive edges");
    wait_state(a, ST_GRANT, 200, "lock-late case: first fragment");
    eng_hold[ea] = 0;
    wait_cycles(60);
    if (model.f_state[b] != ST_WAIT) fail("lock-late case: second fragment granted while the first holds pixel 0");
    check_count_word(quad);
    check_lock_entry(bank, handle_of(a) >> 3 & 7'h7F);
    void'(release_frag(a, cyc + 2));
    wait_state(b, ST_GRANT, 200, "lock-late case: second fragment after the unlock");
    wait_drain(500, "lock-late case");
    check_count_word(quad);
  endtask

  // An arrival X transferred offset edges after the unlock of L, whose decision grants the waiting
  // W. The sweep puts X's count-store operation on the cycles before, at and after that decision,
  // so that X and the unlock meet back to back on one word. Without the forward register X reads
  // the word as it was before the unlock, which shows in the counts and the list read below.
  task automatic cex_back_to_back(input int bank, input int lane, input int offset, input int x_cover);
    int quad;
    int l;
    int w;
    int x;
    int t;
    logic [47:0] dx;
    for (int e = 0; e < 4; e++) eng_hold[e] = 1;
    quad = quad_of(bank, lane, $urandom_range(31));
    send_one(make_frag(quad, 4'b0011, $urandom_range(3)), l);
    wait_state(l, ST_GRANT, 200, "back-to-back case: locked fragment");
    send_one(make_frag(quad, 4'b0011, $urandom_range(3)), w);
    wait_cycles(40);
    t = cyc + 12;
    void'(release_frag(l, t));
    while (cyc < t + offset - 2) @(tick);
    dx = make_frag(quad, x_cover, $urandom_range(3));
    push_one(dx);
    wait_rast_idle(100);
    x = frag_of_tag(dx);
    wait_state(w, ST_GRANT, 200, "back-to-back case: waiting fragment");
    wait_cycles(40);
    if (model.f_accept[x] != t + offset) fail($sformatf("back-to-back case: arrival taken at edge %0d, wanted %0d", model.f_accept[x], t + offset));
    if ((x_cover & 4'b0011) != 0 && model.f_state[x] != ST_WAIT) fail("back-to-back case: arrival granted beside the woken fragment");
    check_count_word(quad);
    release_all();
    for (int e = 0; e < 4; e++) eng_hold[e] = 0;
    wait_drain(500, "back-to-back case");
    check_count_word(quad);
  endtask

  // No compare with the previous unlock: A is unlocked on one edge and its handle again on the next
  // (mode 0 same engine, mode 1 another engine, mode 2 two engines on one edge, which the unlock
  // crossbar puts on consecutive cycles). B waits on A's pixel and C behind B. Only B may be
  // granted, with one stale unlock counted and the pixel's count at 2.
  task automatic cex_stale_repeat(input int bank, input int mode);
    int quad;
    int pixel;
    int a;
    int b;
    int c;
    int ea;
    int er;
    int t;
    int stale_before;
    logic [31:0] data;
    for (int e = 0; e < 4; e++) eng_hold[e] = 1;
    quad = quad_of(bank, $urandom_range(1), $urandom_range(31));
    pixel = $urandom_range(3);
    ea = (mode == 2) ? $urandom_range(2) : $urandom_range(3);
    // the model judges same-edge unlocks in engine order, so the repeat rides the higher engine
    if (mode == 0) er = ea;
    else if (mode == 1) er = (ea + 1 + $urandom_range(2)) % 4;
    else er = ea + 1 + $urandom_range(2 - ea);
    send_one(make_frag(quad, 1 << pixel, ea), a);
    wait_state(a, ST_GRANT, 200, "stale-compare case: first fragment");
    send_one(make_frag(quad, (1 << pixel) | $urandom_range(15), $urandom_range(3)), b);
    send_one(make_frag(quad, (1 << pixel) | $urandom_range(15), $urandom_range(3)), c);
    wait_cycles(40);
    clear_err();
    stale_before = model.stale;
    t = cyc + 2;
    void'(release_frag(a, t));
    inject_unlock(er, handle_of(a), mode == 2 ? t : t + 1);
    wait_state(b, ST_GRANT, 200, "stale-compare case: second fragment");
    wait_cycles(40);
    if (model.stale != stale_before + 1) fail($sformatf("bench: model counts %0d stale unlocks, expected %0d", model.stale, stale_before + 1));
    $display("[%0d] stale-compare mode %0d: unlock at edge %0d, repeat at edge %0d", cyc, mode, model.f_unlock[a], model.stale_cycle);
    if (model.stale_cycle - model.f_unlock[a] != (mode == 2 ? 0 : 1))
      fail($sformatf("stale-compare case: repeat taken %0d edges after the unlock at its port", model.stale_cycle - model.f_unlock[a]));
    if (model.f_state[c] != ST_WAIT) fail("stale-compare case: third fragment granted beside the second");
    expect_reg(A_STALE, model.stale, "STALE_UNLOCKS after a repeat on the next edge");
    reg_read(A_ERR, data);
    if (data[2] !== 1'b1) fail($sformatf("ERR 0x%08h without STALE_UNLOCK after a repeat on the next edge", data));
    check_count_word(quad);
    check_lock_entry(bank, handle_of(b) >> 3 & 7'h7F);
    check_lock_entry(bank, handle_of(a) >> 3 & 7'h7F);
    void'(release_frag(b, cyc + 2));
    wait_state(c, ST_GRANT, 200, "stale-compare case: third fragment");
    release_all();
    for (int e = 0; e < 4; e++) eng_hold[e] = 0;
    wait_drain(500, "stale-compare case");
    check_count_word(quad);
  endtask

  // No gen check: A on one quad takes slot s of an empty table and is unlocked; B on another quad
  // takes slot s with the next gen. A's handle presented again must be dropped, and B must keep
  // its lock, so C behind B on its quad waits.
  task automatic cex_gen_reuse(input int bank, input bit other_lane);
    int wa;
    int qa;
    int qb;
    int a;
    int b;
    int c;
    int ea;
    int stale_before;
    logic [11:0] ha;
    if (model.held_count[bank] != 0) fail("bench: gen case needs an empty lock table");
    for (int e = 0; e < 4; e++) eng_hold[e] = 1;
    wa = $urandom_range(31);
    qa = quad_of(bank, 0, wa);
    qb = other_lane ? quad_of(bank, 1, $urandom_range(31)) : quad_of(bank, 0, (wa + 1 + $urandom_range(30)) % 32);
    ea = $urandom_range(3);
    send_one(make_frag(qa, 15, ea), a);
    wait_state(a, ST_GRANT, 200, "gen case: first fragment");
    ha = handle_of(a);
    void'(release_frag(a, cyc + 2));
    wait_state(a, ST_DONE, 100, "gen case: first unlock");
    wait_cycles(10);
    send_one(make_frag(qb, 15, $urandom_range(3)), b);
    wait_state(b, ST_GRANT, 200, "gen case: second fragment");
    if (handle_of(b) >> 3 != ha >> 3)
      fail($sformatf("gen case: second grant took slot %0d, not the lowest free slot %0d", handle_of(b) >> 3 & 7'h7F, ha[9:3]));
    stale_before = model.stale;
    inject_unlock((ea + $urandom_range(1)) % 4, ha, cyc + 2);
    wait_cycles(30);
    if (model.stale != stale_before + 1) fail("bench: model did not judge the old handle stale");
    expect_reg(A_STALE, model.stale, "STALE_UNLOCKS after an old gen");
    send_one(make_frag(qb, 4'b0001 << $urandom_range(3), $urandom_range(3)), c);
    wait_cycles(40);
    if (model.f_state[c] != ST_WAIT) fail("gen case: fragment granted on a quad whose lock an old handle released");
    check_lock_entry(bank, ha[9:3]);
    check_count_word(qb);
    void'(release_frag(b, cyc + 2));
    wait_state(c, ST_GRANT, 200, "gen case: third fragment");
    release_all();
    for (int e = 0; e < 4; e++) eng_hold[e] = 0;
    wait_drain(500, "gen case");
  endtask

  // No wake mark: F1, F2 and F3 on one pixel, all for engine e. F1 is taken and held, then e's
  // grant port stays low while 32 more grants to e from the bank use up the bank's credits. F1's
  // unlock finds F2 with no credit. The port is released offset cycles after that unlock, and
  // every fragment must still be granted, since only the mark brings F2's quad back.
  task automatic cex_retry(input int bank, input int lane, input int offset);
    int e;
    int quad;
    int pixel;
    int f1;
    int f2;
    int f3;
    int t;
    int fillers[$];
    logic [63:0] word;
    e = $urandom_range(3);
    quad = quad_of(bank, lane, $urandom_range(31));
    pixel = $urandom_range(3);
    eng_hold[e] = 1;
    send_one(make_frag(quad, 1 << pixel, e), f1);
    wait_state(f1, ST_GRANT, 200, "retry case: first fragment");
    eng_hold[e] = 0;
    eng_stall_until[e] = 1 << 30;
    send_one(make_frag(quad, (1 << pixel) | $urandom_range(15), e), f2);
    send_one(make_frag(quad, (1 << pixel) | $urandom_range(15), e), f3);
    for (int l = 0; l < 2; l++)
      for (int w = 0; w < 32; w++)
        if (quad_of(bank, l, w) != quad) fillers.push_back(quad_of(bank, l, w));
    fillers.shuffle();
    for (int i = 0; i < 32; i += 2) push_pair(1, make_frag(fillers[i], 15, e), 1, make_frag(fillers[i + 1], 15, e));
    wait_rast_idle(500);
    wait_cycles(60);
    t = cyc + 2;
    void'(release_frag(f1, t));
    while (cyc < t + offset) @(tick);
    // An append and a debug read of the marked quad must leave its mark alone.
    if (offset > 20) begin
      int f4;
      if (model.f_state[f2] != ST_WAIT) fail("retry case: grant with no credit for its engine");
      send_one(make_frag(quad, $urandom_range(15), e), f4);
      wait_cycles(10);
      check_count_word(quad);
    end
    eng_stall_until[e] = 0;
    wait_state(f2, ST_GRANT, 1000, "retry case: head refused for want of a credit, after credits returned");
    wait_state(f3, ST_GRANT, 1000, "retry case: third fragment");
    wait_drain(2000, "retry case");
    check_count_word(quad);
  endtask

  // Every lock entry of a bank held, one pixel each, on quads other than those listed. Returns
  // the fragments in acceptance order.
  task automatic fill_lock_table(input int bank, input int keep[$], output int fill[$]);
    int pixels[$];
    logic [47:0] data[$];
    int start;
    for (int l = 0; l < 2; l++)
      for (int w = 0; w < 32; w++) begin
        bit kept;
        kept = 0;
        foreach (keep[i]) if (keep[i] == quad_of(bank, l, w)) kept = 1;
        if (!kept) for (int p = 0; p < 4; p++) pixels.push_back(quad_of(bank, l, w) * 4 + p);
      end
    pixels.shuffle();
    for (int i = 0; i < n_lock; i += 2) begin
      data.push_back(make_frag(pixels[i] / 4, 1 << (pixels[i] % 4), $urandom_range(3)));
      data.push_back(make_frag(pixels[i + 1] / 4, 1 << (pixels[i + 1] % 4), $urandom_range(3)));
      push_pair(1, data[i], 1, data[i + 1]);
    end
    start = cyc;
    while (model.held_count[bank] < n_lock) begin
      if (cyc - start > 1000) fail($sformatf("bench: lock table of bank %0d not filled", bank));
      @(tick);
    end
    fill.delete();
    foreach (data[i]) fill.push_back(frag_of_tag(data[i]));
  endtask

  // A stalled engine takes exactly one more grant, which returns one credit to that grant's bank.
  task automatic take_one_grant(input int e);
    int taken_before;
    int start;
    taken_before = eng_taken[e];
    eng_own_limit[e] = eng_outstanding[e] + 1;
    eng_stall_until[e] = 0;
    start = cyc;
    while (eng_taken[e] == taken_before) begin
      if (cyc - start > 200) fail($sformatf("bench: engine %0d has no grant to take", e));
      @(tick);
    end
    eng_stall_until[e] = 1 << 30;
    eng_own_limit[e] = 0;
  endtask

  function automatic int granted_of(input int ids[$]);
    int count;
    count = 0;
    foreach (ids[i]) count += (model.f_state[ids[i]] != ST_WAIT);
    return count;
  endfunction

  // Two marked quads of one lane, A on word wa and B on word wb, each with a list of three
  // empty-cover fragments, behind a full lock table (entries freed one at a time) or an engine
  // with no credit in the bank (credits returned one at a time). A is marked alone and takes the
  // first entry or credit alone. B is marked next, so round robin gives B the following one. The
  // retry chosen in the cycle after the winner's finds the entry or credit gone and keeps its
  // turn, so the four that follow go B A B A, and neither waits for more than one grant of the
  // other. A lane whose refused retry gives up its turn repeats B, and one whose pointer stays on
  // a quad it has just served repeats A.
  task automatic retry_turns(input int bank, input int lane, input int wa, input int wb, input bit by_credit);
    int qa;
    int qb;
    int s;
    int fill[$];
    int a[$];
    int b[$];
    int decided[$];
    int order[$];
    logic [47:0] data[$];
    string order_text;
    string what;
    string resource;
    qa = quad_of(bank, lane, wa);
    qb = quad_of(bank, lane, wb);
    // The stalled engine is 0 because sign-off's mutant netlist reads every wake-pending engine
    // but word 0's as engine 0, and the case must pass there too.
    s = 0;
    what = by_credit ? "credit turns" : "entry turns";
    resource = by_credit ? "credits" : "lock entries";
    if (model.held_count[bank] != 0) fail($sformatf("bench: %s need an empty lock table in bank %0d", what, bank));
    for (int e = 0; e < 4; e++) eng_hold[e] = 1;

    // the shared resource: a full table, or 32 grants queued at stalled engine s
    if (by_credit) begin
      int others[$];
      eng_stall_until[s] = 1 << 30;
      for (int l = 0; l < 2; l++)
        for (int w = 0; w < 32; w++)
          if (quad_of(bank, l, w) != qa && quad_of(bank, l, w) != qb) others.push_back(quad_of(bank, l, w));
      others.shuffle();
      for (int i = 0; i < 32; i += 2) push_pair(1, make_frag(others[i], 15, s), 1, make_frag(others[i + 1], 15, s));
      wait_rast_idle(500);
      wait_cycles(40);
    end else begin
      fill_lock_table(bank, '{qa, qb}, fill);
    end

    // A marked alone and served alone
    for (int i = 0; i < 3; i++) begin
      data.push_back(make_frag(qa, 0, by_credit ? s : $urandom_range(3)));
      push_one(data[i]);
    end
    wait_rast_idle(200);
    wait_cycles(20);
    foreach (data[i]) a.push_back(frag_of_tag(data[i]));
    if (granted_of(a) != 0) fail($sformatf("%s: fragment granted on word %0d of bank %0d lane %0d with no %s free", what, wa, bank,
                                            lane, resource));
    for (int k = 0; k < 5; k++) begin
      if (k == 1) begin
        data.delete();
        for (int i = 0; i < 3; i++) begin
          data.push_back(make_frag(qb, 0, by_credit ? s : $urandom_range(3)));
          push_one(data[i]);
        end
        wait_rast_idle(200);
        wait_cycles(20);
        foreach (data[i]) b.push_back(frag_of_tag(data[i]));
      end
      if (by_credit) begin
        take_one_grant(s);
        wait_cycles(24);
      end else begin
        int start;
        void'(release_frag(fill[k], cyc + 2));
        start = cyc;
        while (granted_of(a) + granted_of(b) < k + 1) begin
          if (cyc - start > 200) fail($sformatf("%s: no grant after lock entry %0d of 5 was freed", what, k + 1));
          @(tick);
        end
        wait_cycles(4);
      end
    end

    // decision order: by presentation behind a full table, by lock slot behind the credit
    // limit, since no entry is freed there until every listed fragment is granted
    if (by_credit) begin
      int start;
      eng_stall_until[s] = 0;
      start = cyc;
      while (granted_of(a) + granted_of(b) < 6) begin
        if (cyc - start > 500) fail($sformatf("%s: listed fragments not granted once engine %0d took its grants", what, s));
        @(tick);
      end
      foreach (a[i]) decided.push_back(a[i]);
      foreach (b[i]) decided.push_back(b[i]);
      decided.sort() with (model.f_handle[item][9:3]);
      for (int i = 0; i < 5; i++) order.push_back(model.f_quad[decided[i]] == qa ? 0 : 1);
    end else begin
      foreach (a[i]) if (model.f_state[a[i]] != ST_WAIT) decided.push_back(a[i]);
      foreach (b[i]) if (model.f_state[b[i]] != ST_WAIT) decided.push_back(b[i]);
      decided.sort() with (model.f_present[item]);
      foreach (decided[i]) order.push_back(model.f_quad[decided[i]] == qa ? 0 : 1);
    end
    order_text = "";
    foreach (order[i]) order_text = {order_text, $sformatf(" %0d", order[i] ? wb : wa)};
    $display("[%0d] %s: bank %0d lane %0d, words %0d and %0d took five %s freed one at a time in the order%s", cyc, what,
             bank, lane, wa, wb, resource, order_text);
    if (order.size() != 5) fail($sformatf("%s: %0d grants for five freed %s", what, order.size(), resource));
    if (order[0] != 0) fail($sformatf("%s: word %0d granted while word %0d was the only marked quad (order%s)", what, wb, wa, order_text));
    for (int i = 1; i < 5; i++)
      if (order[i] != (i % 2))
        fail($sformatf("%s: bank %0d lane %0d, word %0d took turn %0d of 5 in the order%s, expected %0d %0d %0d %0d %0d", what, bank, lane,
                       order[i] ? wb : wa, i + 1, order_text, wa, wb, wa, wb, wa));
    release_all();
    for (int e = 0; e < 4; e++) eng_hold[e] = 0;
    eng_stall_until[s] = 0;
    wait_drain(3000, what);
  endtask

  // Every quad of one lane marked behind a full lock table while engine s has no credit in the
  // bank. 32 grants queued at stalled engine s hold one pixel of each quad of the other lane,
  // and held grants for the other engines fill the rest of the table. Each quad of the lane gets
  // two empty-cover fragments, for engines s^1 and then s^2, which are refused and marked. As the
  // held entries are freed, every marked quad must be retried on a credit of its own head's
  // engine, whatever engine s holds.
  task automatic retry_own_credit(input int bank, input int lane);
    int s;
    int other;
    int ids[$];
    int start;
    logic [47:0] data[$];
    // Never engine 0, which sign-off's mutant netlist gives every marked head.
    s = 1 + (bank * 2 + lane + 2) % 3;
    other = 1 - lane;
    if (model.held_count[bank] != 0) fail($sformatf("bench: own-credit case needs an empty lock table in bank %0d", bank));
    engines_random(1, 5, 100);
    for (int e = 0; e < 4; e++) eng_hold[e] = 1;
    eng_stall_until[s] = 1 << 30;
    for (int w = 0; w < 32; w += 2) push_pair(1, make_frag(quad_of(bank, other, w), 1, s), 1, make_frag(quad_of(bank, other, w + 1), 1, s));
    for (int i = 0; i < n_lock - 32; i += 2)
      push_pair(1, make_frag(quad_of(bank, other, i % 32), 2 << (i / 32), (s + 1 + i % 3) % 4),
                1, make_frag(quad_of(bank, other, (i + 1) % 32), 2 << ((i + 1) / 32), (s + 1 + (i + 1) % 3) % 4));
    wait_rast_idle(500);
    start = cyc;
    while (model.held_count[bank] < n_lock - 32) begin
      if (cyc - start > 500) fail("bench: own-credit case, table not filled");
      @(tick);
    end
    wait_cycles(20);

    for (int w = 0; w < 32; w += 2) begin
      data.push_back(make_frag(quad_of(bank, lane, w), 0, s ^ 1));
      data.push_back(make_frag(quad_of(bank, lane, w + 1), 0, s ^ 1));
      push_pair(1, data[w], 1, data[w + 1]);
    end
    for (int w = 0; w < 32; w += 2) begin
      data.push_back(make_frag(quad_of(bank, lane, w), 0, s ^ 2));
      data.push_back(make_frag(quad_of(bank, lane, w + 1), 0, s ^ 2));
      push_pair(1, data[32 + w], 1, data[33 + w]);
    end
    wait_rast_idle(1000);
    wait_cycles(20);
    foreach (data[i]) ids.push_back(frag_of_tag(data[i]));
    if (granted_of(ids) != 0) fail("own-credit case: fragment granted with the lock table full");

    for (int e = 0; e < 4; e++) if (e != s) release_engine(e);
    start = cyc;
    foreach (ids[i])
      while (model.f_state[ids[i]] == ST_WAIT) begin
        if (cyc - start > 1500)
          fail($sformatf("own-credit case: word %0d of bank %0d lane %0d, head for engine %0d, not retried in %0d cycles while engine %0d has no credit",
                         foil_model::waddr_of(model.f_quad[ids[i]]), bank, lane, model.f_tag[ids[i]] / 1024, cyc - start, s));
        @(tick);
      end
    $display("[%0d] own-credit case: 64 marked heads of bank %0d lane %0d for engines %0d and %0d granted in %0d cycles, engine %0d without credit",
             cyc, bank, lane, s ^ 1, s ^ 2, cyc - start, s);
    eng_stall_until[s] = 0;
    release_engine(s);
    wait_drain(3000, "own-credit case");
    engines_default();
  endtask

  // Words of the two quads of retry_turns and of the four of retry_rotation, by lane. The first
  // words of the turn pairs are even, and the rotation sets together hold every word once.
  function automatic void turn_words(input int index, output int wa, output int wb);
    case (index)
      0: begin wa = 14; wb = 17; end
      1: begin wa = 24; wb = 3; end
      2: begin wa = 0; wb = 31; end
      3: begin wa = 8; wb = 9; end
      4: begin wa = 30; wb = 1; end
      5: begin wa = 6; wb = 22; end
      6: begin wa = 18; wb = 11; end
      default: begin wa = 2; wb = 28; end
    endcase
  endfunction

  function automatic void rotation_words(input int index, output int words[4]);
    case (index)
      0: words = '{3, 8, 17, 30};
      1: words = '{0, 1, 2, 31};
      2: words = '{12, 13, 26, 27};
      3: words = '{5, 14, 15, 22};
      4: words = '{4, 6, 7, 9};
      5: words = '{10, 11, 16, 18};
      6: words = '{19, 20, 21, 23};
      default: words = '{24, 25, 28, 29};
    endcase
  endfunction

  // Retry turns in every lane of every bank, behind a full table and behind the credit limit.
  // The first bank's lane 0 is the offset, so that seed 5 keeps bank 1 lane 0 on words 14 and 17.
  task automatic retry_turns_all(input int offset, input bit by_entry, input bit by_credit);
    for (int b = 0; b < 4; b++)
      for (int lane = 0; lane < 2; lane++) begin
        int wa;
        int wb;
        turn_words(((b - offset + 4) % 4) * 2 + lane, wa, wb);
        if (by_entry) retry_turns(b, lane, wa, wb, 0);
        if (by_credit) retry_turns(b, lane, wa, wb, 1);
      end
  endtask

  // Four quads of one lane, each with a locked fragment, a full-cover fragment behind it and a
  // list of empty-cover ones. Once the locks go, every grant leaves its list nonempty and marks
  // its quad again, with entries and credits to spare, so the retry round robin alone orders the
  // decisions. Each quad is out of the choice for two cycles after its own, so a fair pointer
  // ends the four lists within a few cycles of each other, and a pointer that favours low words
  // leaves the highest list until the others are done.
  task automatic retry_rotation(input int bank, input int lane, input int words[4]);
    int lockers[4];
    int last[4];
    int ids[4][$];
    int fill[$];
    int t;
    int spread;
    for (int e = 0; e < 4; e++) eng_hold[e] = 1;
    for (int i = 0; i < 4; i++) begin
      send_one(make_frag(quad_of(bank, lane, words[i]), 15, i), lockers[i]);
      wait_state(lockers[i], ST_GRANT, 200, "retry rotation: locker");
    end
    // The next stepping grants an empty cover on arrival past its list while an entry is free, so
    // there the lists are built behind a full table, which is emptied again before the lockers go.
    if (stepping == 1)
      fill_lock_table_to(bank, '{quad_of(bank, lane, words[0]), quad_of(bank, lane, words[1]), quad_of(bank, lane, words[2]),
                                 quad_of(bank, lane, words[3])}, 0, fill);
    for (int e = 0; e < 4; e++) eng_hold[e] = 0;
    for (int i = 0; i < 4; i++) begin
      int id;
      send_one(make_frag(quad_of(bank, lane, words[i]), 15, $urandom_range(3)), id);
      ids[i].push_back(id);
    end
    for (int k = 0; k < 9; k++)
      for (int i = 0; i < 4; i++) begin
        int id;
        send_one(make_frag(quad_of(bank, lane, words[i]), 0, $urandom_range(3)), id);
        ids[i].push_back(id);
      end
    wait_cycles(40);
    if (stepping == 1) begin
      int start;
      foreach (fill[i]) void'(release_frag(fill[i], cyc + 2));
      start = cyc;
      while (model.held_count[bank] > 4) begin
        if (cyc - start > 500) fail("retry rotation: table not emptied of its fillers");
        @(tick);
      end
      wait_cycles(20);
      for (int i = 0; i < 4; i++)
        foreach (ids[i][j])
          if (model.f_state[ids[i][j]] != ST_WAIT) fail($sformatf("retry rotation: %s granted beside its locker", model.describe(ids[i][j])));
    end
    t = cyc + 2;
    for (int i = 0; i < 4; i++) void'(release_frag(lockers[i], t));
    wait_drain(2000, "retry rotation");
    for (int i = 0; i < 4; i++) begin
      last[i] = 0;
      foreach (ids[i][j]) if (model.f_present[ids[i][j]] > last[i]) last[i] = model.f_present[ids[i][j]];
    end
    spread = 0;
    for (int i = 0; i < 4; i++)
      for (int j = 0; j < 4; j++)
        if (last[i] - last[j] > spread) spread = last[i] - last[j];
    $display("[%0d] retry rotation: words %0d %0d %0d %0d of lane %0d, lists end at edges %0d %0d %0d %0d", cyc, words[0],
             words[1], words[2], words[3], lane, last[0], last[1], last[2], last[3]);
    if (spread > 8) fail($sformatf("retry rotation: lists of four marked quads end %0d cycles apart", spread));
  endtask

  // Every engine unlocks a quarter of a full lock table into one bank, back to back from one edge.
  // Round robin among the four engines lets at most three others go ahead of each unlock.
  task automatic unlock_round_robin(input int bank);
    int ids[4][$];
    int start;
    int t;
    for (int e = 0; e < 4; e++) eng_hold[e] = 1;
    for (int i = 0; i < n_lock; i++) begin
      int id;
      int quad;
      quad = quad_of(bank, i % 2, (i / 2) % 32);
      send_one(make_frag(quad, 1 << (i / 64), i % 4), id);
      ids[i % 4].push_back(id);
    end
    start = cyc;
    while (model.held_count[bank] < n_lock) begin
      if (cyc - start > 1000) fail("unlock round robin: table not filled");
      @(tick);
    end
    wait_cycles(20);
    unl_wait_recent = 0;
    t = cyc + 2;
    for (int e = 0; e < 4; e++) foreach (ids[e][i]) void'(release_frag(ids[e][i], t));
    start = cyc;
    while (engines_pending() != 0) begin
      if (cyc - start > 1000) fail("unlock round robin: unlocks not taken");
      @(tick);
    end
    $display("[%0d] unlock round robin into bank %0d: longest wait at a port %0d cycles", cyc, bank, unl_wait_recent);
    if (unl_wait_recent > 3) fail($sformatf("unlock round robin: an unlock waited %0d cycles behind three other engines", unl_wait_recent));
    for (int e = 0; e < 4; e++) eng_hold[e] = 0;
    wait_drain(2000, "unlock round robin");
  endtask

  // A tag of the given engine with the given low bits, or -1 when it is in use.
  function automatic int tag_alloc_value(input int engine, input int low);
    foreach (tag_free[engine][i])
      if (tag_free[engine][i] == low) begin
        tag_free[engine].delete(i);
        tag_used[engine * 1024 + low] = 1;
        return engine * 1024 + low;
      end
    return -1;
  endfunction

  // Every lock entry of a bank filled in slot order and read back through the debug window. The
  // four fills swap the lanes and invert tag, engine, cover and word, so that each field bit of
  // each entry is seen at both values from both lanes' write paths.
  task automatic lock_entry_fields(input int bank, input bit lane_flip, input bit flip);
    int ids[$];
    logic [31:0] data;
    string msg;
    for (int e = 0; e < 4; e++) eng_hold[e] = 1;
    for (int i = 0; i < n_lock; i++) begin
      int lane;
      int word;
      int cov;
      int engine;
      int low;
      int tag;
      int id;
      lane = (i % 2) ^ lane_flip;
      word = ((i / 2) % 32) ^ (flip ? 31 : 0);
      if (n_lock <= 64) cov = flip ? (~(1 << (i % 4))) & 15 : 1 << (i % 4);
      else cov = 1 << ((i / 64) % 4);
      engine = flip ? 3 - i % 4 : i % 4;
      low = flip ? (~(i * 37 + 5)) & 10'h3FF : (i * 37 + 5) & 10'h3FF;
      tag = tag_alloc_value(engine, low);
      if (tag < 0) fail($sformatf("bench: tag 0x%03h in use", engine * 1024 + low));
      quad_busy[quad_of(bank, lane, word)]++;
      next_seq = (next_seq + 1) & 24'hFFFFFF;
      send_one(frag_data(quad_of(bank, lane, word), cov, next_seq, tag), id);
      wait_state(id, ST_GRANT, 200, "lock entry fields: fill");
      if (model.held[bank][i] != id) fail($sformatf("lock entry fields: grant %0d of an empty table not in slot %0d", i, i));
      ids.push_back(id);
    end
    for (int slot = 0; slot < n_lock; slot++) begin
      reg_write(A_DBG_SEL, 32'h1000 | (bank << 8) | slot);
      reg_read(A_DBG_DATA0, data);
      msg = model.check_lock_entry(bank, slot, {32'd0, data});
      if (msg != "") fail(msg);
    end
    release_all();
    for (int e = 0; e < 4; e++) eng_hold[e] = 0;
    wait_drain(2000, "lock entry fields");
  endtask

  // A lane's whole wait queue in use, turned over entry by entry. Engine s has no credit in the
  // bank throughout, held by 32 grants queued at its stalled port. A locked fragment heads a chain
  // of 64 full covers for the other engines in turn, but for entry 48, whose empty cover is what
  // the intake FIFO's head shows once the chain is in. Each side flop of an entry (cover, engine,
  // link) is loaded once and read when its entry heads the list, so a flop loaded again in between
  // frees a cover too early, hands a head to engine s's missing credit, or breaks the list.
  task automatic wait_queue_turnover(input int bank, input int lane);
    int s;
    int others[3];
    int offset;
    int quad;
    int l;
    int ids[$];
    int fillers[$];
    int start;
    s = (bank * 2 + lane) % 4;
    for (int i = 0; i < 3; i++) others[i] = (i < s) ? i : i + 1;
    offset = (bank * 2 + lane + 1) % 3;
    quad = quad_of(bank, lane, $urandom_range(31));
    engines_random(1, 5, 100);
    eng_stall_until[s] = 1 << 30;
    for (int ln = 0; ln < 2; ln++)
      for (int w = 0; w < 32; w++)
        if (quad_of(bank, ln, w) != quad) fillers.push_back(quad_of(bank, ln, w));
    fillers.shuffle();
    for (int i = 0; i < 32; i += 2) push_pair(1, make_frag(fillers[i], 15, s), 1, make_frag(fillers[i + 1], 15, s));
    wait_rast_idle(500);
    wait_cycles(60);
    for (int e = 0; e < 4; e++) eng_hold[e] = 1;
    send_one(make_frag(quad, 15, others[0]), l);
    wait_state(l, ST_GRANT, 200, "wait-queue turnover: locked fragment");
    for (int e = 0; e < 4; e++) eng_hold[e] = 0;
    for (int i = 0; i < 64; i++) begin
      logic [47:0] data;
      data = make_frag(quad, (i == 48) ? 0 : 15, others[(i + offset) % 3]);
      push_one(data);
    end
    wait_rast_idle(1000);
    wait_cycles(20);
    for (int i = model.n_frags - 64; i < model.n_frags; i++) ids.push_back(i);
    check_count_word(quad);
    void'(release_frag(l, cyc + 2));
    start = cyc;
    foreach (ids[i])
      while (model.f_state[ids[i]] == ST_WAIT) begin
        if (cyc - start > 3000)
          fail($sformatf("wait-queue turnover: fragment %0d of 64 (tag 0x%03h) not granted while engine %0d has no credit", i,
                         model.f_tag[ids[i]], s));
        @(tick);
      end
    eng_stall_until[s] = 0;
    wait_drain(2000, "wait-queue turnover");
    check_count_word(quad);
  endtask

  // Engine e stalled with 34 fragments for it in every bank. Each bank decides 32 grants into lock
  // entries 0 to 31 of its empty table and keeps the rest waiting until credits return.
  task automatic credit_limit(input int e);
    int quads[4][$];
    logic [63:0] word;
    for (int b = 0; b < 4; b++) begin
      if (model.held_count[b] != 0) fail("bench: credit limit needs empty lock tables");
      for (int l = 0; l < 2; l++)
        for (int w = 0; w < 32; w++) quads[b].push_back(quad_of(b, l, w));
      quads[b].shuffle();
    end
    eng_stall_until[e] = 1 << 30;
    for (int i = 0; i < 34; i++)
      for (int b = 0; b < 4; b += 2)
        push_pair(1, make_frag(quads[b][i], 15, e), 1, make_frag(quads[b + 1][i], 15, e));
    wait_rast_idle(1000);
    wait_cycles(80);
    for (int b = 0; b < 4; b++) begin
      dbg_read(1, b, 31, word);
      if (!word[0]) fail($sformatf("credit limit: bank %0d decided fewer than 32 grants for stalled engine %0d", b, e));
      dbg_read(1, b, 32, word);
      if (word[0]) fail($sformatf("credit limit: bank %0d decided more than 32 grants for stalled engine %0d", b, e));
    end

    // The 128 queued grants leave at one a cycle, less a cycle for each of the eight grants
    // still to be decided, which reach the queue while it drains.
    eng_stall_until[e] = 0;
    begin
      int start;
      int base;
      start = cyc;
      base = eng_taken[e];
      while (eng_taken[e] - base < 120) begin
        if (cyc - start > 400) fail($sformatf("credit limit: engine %0d took only %0d queued grants in 400 cycles", e, eng_taken[e] - base));
        @(tick);
      end
      $display("[%0d] credit limit: engine %0d took 120 queued grants in %0d cycles", cyc, e, cyc - start);
      if (cyc - start > 120 + 8 + 4)
        fail($sformatf("credit limit: engine %0d took 120 queued grants in %0d cycles, so its queue does not drain at one a cycle", e, cyc - start));
    end
    wait_drain(3000, "credit limit");
  endtask

  // All five counterexamples in one short run, for trying them against broken variants of the RTL
  // (make tb-broken). The sign-off runs reach them inside tablefull, stale and directed.
  task automatic test_murphi();
    int bank;
    max_cycles = 30000;
    progress_exempt = 1;
    bank = seed % 4;
    engines_random(1, 10, 100);
    cex_lock_late(bank, 0, 1);
    cex_lock_late(bank, 1, 0);
    for (int offset = -3; offset <= 6; offset++) cex_back_to_back(bank, offset % 2 != 0, offset, (offset % 2 != 0) ? 4'b0001 : 4'b0100);
    for (int mode = 0; mode < 3; mode++) cex_stale_repeat(bank, mode);
    cex_gen_reuse(bank, 0);
    cex_gen_reuse(bank, 1);
    for (int offset = 0; offset <= 4; offset++) cex_retry(bank, offset % 2, offset);
    cex_retry(bank, 0, 40);
    progress_exempt = 0;
    check_counters("murphi");
  endtask

  // The turn-taking cases alone, in every lane of every bank, for trying them against broken
  // variants of the lane (make tb-broken). +resource=entry or +resource=credit runs one kind.
  // The sign-off runs reach them inside tablefull.
  task automatic test_turns();
    string resource;
    if (!$value$plusargs("resource=%s", resource)) resource = "both";
    max_cycles = 30000;
    progress_exempt = 1;
    engines_default();
    retry_turns_all(seed % 4, resource != "credit", resource != "entry");
    progress_exempt = 0;
    check_counters("turns");
  endtask

  // ----------------------------------------------------------------------
  // DIRECTED CASES
  // ----------------------------------------------------------------------

  // Unlock-to-grant latency on one lane of one bank, nothing else running.
  task automatic latency_probe(input int bank, input int lane);
    int quad;
    int l;
    int w;
    int el;
    int ew;
    quad = quad_of(bank, lane, $urandom_range(31));
    el = $urandom_range(3);
    ew = $urandom_range(3);
    eng_hold[el] = 1;
    send_one(make_frag(quad, 1 << $urandom_range(3) | $urandom_range(15), el), l);
    wait_state(l, ST_GRANT, 200, "latency probe: first fragment");
    eng_hold[el] = 0;
    send_one(make_frag(quad, model.f_cover[l] | $urandom_range(15), ew), w);
    wait_cycles(60);
    void'(release_frag(l, cyc + 2));
    wait_state(w, ST_GRANT, 200, "latency probe: waiting fragment");
    $display("[%0d] latency probe bank %0d lane %0d: unlock at edge %0d, grant presented after edge %0d, %0d cycles", cyc, bank,
             lane, model.f_unlock[l], model.f_present[w], model.f_present[w] - model.f_unlock[l] + 1);
    if (model.f_present[w] - model.f_unlock[l] + 1 != PIPELINE_EDGES)
      fail($sformatf("latency probe bank %0d lane %0d: grant after %0d edges with nothing competing, the pipeline has %0d", bank,
                     lane, model.f_present[w] - model.f_unlock[l] + 1, PIPELINE_EDGES));
    wait_drain(500, "latency probe");
  endtask

  // An unlock to an idle bank right after the same engine's unlock to a bank that two other engines
  // unlock on the same edge. Nothing competes for the idle bank, so the Latency rule applies.
  task automatic latency_behind_busy_bank(input int bank, input int busy_bank);
    int quad;
    int l;
    int w;
    int m[3];
    int t;
    quad = quad_of(bank, $urandom_range(1), $urandom_range(31));
    for (int e = 0; e < 4; e++) eng_hold[e] = 1;
    send_one(make_frag(quad, 1, 2), l);
    for (int i = 0; i < 3; i++) send_one(make_frag(quad_of(busy_bank, i % 2, 10 + i), 15, i), m[i]);
    wait_state(l, ST_GRANT, 300, "busy-bank probe: blocker");
    for (int i = 0; i < 3; i++) wait_state(m[i], ST_GRANT, 300, "busy-bank probe: other bank");
    for (int e = 0; e < 4; e++) eng_hold[e] = 0;
    send_one(make_frag(quad, 1, 3), w);
    wait_cycles(60);
    t = cyc + 2;
    for (int i = 0; i < 3; i++) void'(release_frag(m[i], t));
    void'(release_frag(l, t + 1));
    wait_state(w, ST_GRANT, 200, "busy-bank probe: waiting fragment");
    $display("[%0d] latency behind a busy bank: bank %0d, unlock at edge %0d, grant after edge %0d, %0d cycles", cyc, bank,
             model.f_unlock[l], model.f_present[w], model.f_present[w] - model.f_unlock[l] + 1);
    wait_drain(500, "busy-bank probe");
  endtask

  // A debug read of a marked quad's count word while a lock entry is freed for that quad's
  // retry. A debug read that has waited less than eight cycles goes after wakes, so it may hold
  // the quad's operation slot for one cycle and no longer. The lock table is full of held
  // fragments and the quad has a list of empty covers; each trial frees one entry, the first
  // two with no debug read, the others with the read's AR transfer 0 to 14 cycles before the
  // unlock.
  task automatic debug_beside_wake(input int bank, input int lane);
    int quad;
    int fill[$];
    int x[$];
    int reference;
    logic [47:0] data[$];
    quad = quad_of(bank, lane, $urandom_range(31));
    for (int e = 0; e < 4; e++) eng_hold[e] = 1;
    fill_lock_table(bank, '{quad}, fill);
    for (int i = 0; i < 12; i++) begin
      data.push_back(make_frag(quad, 0, $urandom_range(3)));
      push_one(data[i]);
    end
    wait_rast_idle(200);
    wait_cycles(20);
    foreach (data[i]) x.push_back(frag_of_tag(data[i]));

    reference = 0;
    reg_write(A_DBG_SEL, (bank << 8) | (lane * 32 + foil_model::waddr_of(quad)));
    for (int k = 0; k < 10; k++) begin
      int latency;
      if (k < 2) begin
        void'(release_frag(fill[k], cyc + 2));
      end else begin
        logic [31:0] low;
        logic [31:0] high;
        logic [1:0] resp;
        int axi_latency;
        bit aborted;
        string msg;
        fork
          axi_read(A_DBG_DATA0, low, resp, axi_latency, aborted);
          begin
            int ar_seen;
            ar_seen = axi_ar_edge;
            while (axi_ar_edge == ar_seen) @(posedge clk_axi);
            void'(release_frag(fill[k], axi_ar_core + 2 * (k - 2)));
          end
        join
        if (resp != 2'b00) fail("debug beside a wake: debug read answered with an error");
        reg_read(A_DBG_DATA1, high);
        msg = model.check_count_word(quad, {high, low});
        if (msg != "") fail({"debug beside a wake: ", msg});
      end
      wait_state(x[k], ST_GRANT, 300, "debug beside a wake");
      latency = model.f_present[x[k]] - model.f_unlock[fill[k]];
      if (k < 2) begin
        if (latency > reference) reference = latency;
      end else if (latency > reference + 1) begin
        fail($sformatf("debug beside a wake: bank %0d lane %0d, retry granted %0d cycles after its entry was freed with a debug read of the quad pending, %0d without",
                       bank, lane, latency, reference));
      end
    end
    $display("[%0d] debug beside a wake: bank %0d lane %0d, retry granted %0d cycles after an entry was freed, no later with a debug read of the quad",
             cyc, bank, lane, reference);
    release_all();
    for (int e = 0; e < 4; e++) eng_hold[e] = 0;
    wait_drain(2000, "debug beside a wake");
  endtask

  // DR-1: two unlocks on one quad one cycle apart.
  task automatic dr1_case(input bit two_waiters, input bit a_first, input int engine_mode);
    int bank;
    int quad;
    int a;
    int b;
    int h1;
    int h2;
    int ea;
    int eb;
    int t;
    bank = $urandom_range(3);
    quad = quad_of(bank, $urandom_range(1), $urandom_range(31));
    ea = $urandom_range(3);
    eb = (engine_mode == 0) ? ea : (ea + 1 + $urandom_range(2)) % 4;
    eng_hold[ea] = 1;
    eng_hold[eb] = 1;
    push_pair(1, make_frag(quad, 4'b0101, ea), 1, make_frag(quad, 4'b1010, eb));
    wait_rast_idle(200);
    wait_cycles(2);
    a = model.n_frags - 2;
    b = model.n_frags - 1;
    wait_state(a, ST_GRANT, 200, "DR-1 first lock");
    wait_state(b, ST_GRANT, 200, "DR-1 second lock");
    eng_hold[ea] = 0;
    eng_hold[eb] = 0;
    if (two_waiters) begin
      send_one(make_frag(quad, 4'b0001, $urandom_range(3)), h1);
      send_one(make_frag(quad, 4'b0011, $urandom_range(3)), h2);
    end else begin
      send_one(make_frag(quad, 4'b1111, $urandom_range(3)), h1);
    end
    wait_cycles(50);
    t = cyc + 2;
    // engine_mode 2: both unlocks presented on one edge by two engines
    void'(release_frag(a_first ? a : b, t));
    void'(release_frag(a_first ? b : a, engine_mode == 2 ? t : t + 1));
    wait_drain(1000, "DR-1");
    $display("[%0d] DR-1 %s waiters, %s first, engines %0d/%0d: unlocks at edges %0d and %0d", cyc, two_waiters ? "two" : "one",
             a_first ? "A" : "B", ea, eb, model.f_unlock[a], model.f_unlock[b]);
    if (engine_mode == 0 && (model.f_unlock[a] - model.f_unlock[b] != (a_first ? -1 : 1)))
      fail("DR-1: unlocks from one engine not taken on consecutive edges");
  endtask

  task automatic test_directed();
    int quad;
    int ids[$];
    max_cycles = 40000;
    progress_exempt = 1;
    engines_default();
    for (int e = 0; e < 4; e++) begin
      eng_delay_min[e] = 5;
      eng_delay_max[e] = 20;
    end

    // DR-9: latency on every lane of every bank
    for (int b = 0; b < 4; b++)
      for (int lane = 0; lane < 2; lane++) latency_probe(b, lane);

    // DR-1: both traces, both orders, one engine, two engines on consecutive edges and on one edge
    for (int mode = 0; mode < 3; mode++)
      for (int order = 0; order < 2; order++) begin
        dr1_case(1, order, mode);
        dr1_case(0, order, mode);
      end

    // DR-3: same-quad pairs with port 1 older and with equal seq, behind a lock and free
    for (int blocked = 0; blocked < 2; blocked++) begin
      int blocker;
      int s;
      quad = $urandom_range(255);
      if (blocked) begin
        eng_hold[0] = 1;
        send_one(make_frag(quad, 15, 0), blocker);
        wait_state(blocker, ST_GRANT, 200, "DR-3 blocker");
        eng_hold[0] = 0;
      end
      for (int i = 0; i < 6; i++) begin
        s = (next_seq + 1) & 24'hFFFFFF;
        next_seq = (next_seq + 2) & 24'hFFFFFF;
        if (i % 2 == 0)
          push_pair(1, make_frag_seq(quad, 15, $urandom_range(3), next_seq), 1, make_frag_seq(quad, 15, $urandom_range(3), s));
        else
          push_pair(1, make_frag_seq(quad, 15, $urandom_range(3), next_seq), 1, make_frag_seq(quad, 15, $urandom_range(3), next_seq));
      end
      // a lane collision: two quads of one lane on both ports, alternating
      for (int i = 0; i < 6; i++)
        if (i % 2 == 0) push_pair(1, make_frag(quad, 15, $urandom_range(3)), 1, make_frag(quad ^ 8'h02, 15, $urandom_range(3)));
        else push_pair(1, make_frag(quad ^ 8'h02, 15, $urandom_range(3)), 1, make_frag(quad, 15, $urandom_range(3)));
      wait_rast_idle(500);
      wait_cycles(30);
      if (blocked) void'(release_frag(blocker, cyc + 2));
      wait_drain(3000, "DR-3");
    end

    // DR-3 stress: two quads of one lane, random seq relations on same-quad pairs
    gen_quads.delete();
    quad = $urandom_range(255);
    gen_quads.push_back(quad);
    gen_quads.push_back(quad ^ 8'h04);
    engines_random(0, 4, 100);
    gen_random_setup(150, 100, 60, 60, 5, 50);
    run_generator(6000, "DR-3 stress");
    engines_default();

    // both lanes of one idle bank granting in one cycle
    for (int b = 0; b < 4; b++) begin
      int w;
      w = $urandom_range(31);
      push_pair(1, make_frag(quad_of(b, 0, w), 15, 0), 1, make_frag(quad_of(b, 1, w), 15, 0));
      push_pair(1, make_frag(quad_of(b, 1, (w + 1) % 32), 15, 1), 1, make_frag(quad_of(b, 0, (w + 1) % 32), 15, 2));
    end
    wait_drain(1000, "both lanes granting together");

    // four banks granting to engine 0 on the same edges
    for (int stall = 0; stall < 2; stall++) begin
      int blockers[8];
      int t;
      for (int e = 0; e < 4; e++) eng_hold[e] = 1;
      for (int b = 0; b < 4; b++) begin
        send_one(make_frag(quad_of(b, 0, 7), 15, b), blockers[2 * b]);
        send_one(make_frag(quad_of(b, 1, 7), 15, b), blockers[2 * b + 1]);
      end
      for (int i = 0; i < 8; i++) wait_state(blockers[i], ST_GRANT, 300, "four-bank blocker");
      for (int e = 0; e < 4; e++) eng_hold[e] = 0;
      for (int b = 0; b < 4; b++) begin
        push_pair(1, make_frag(quad_of(b, 0, 7), 15, 0), 1, make_frag(quad_of(b, 1, 7), 15, 0));
        push_pair(1, make_frag(quad_of(b, 0, 7), 12, 0), 1, make_frag(quad_of(b, 1, 7), 3, 0));
      end
      wait_rast_idle(500);
      wait_cycles(50);
      if (stall) eng_stall_until[0] = cyc + 40;
      t = cyc + 2;
      for (int b = 0; b < 4; b++) begin
        void'(release_frag(blockers[2 * b], t));
        void'(release_frag(blockers[2 * b + 1], t + 1));
      end
      wait_drain(1000, "four banks to one engine");
    end

    // empty covers among overlapping fragments of one quad
    quad = $urandom_range(255);
    for (int i = 0; i < 8; i++)
      push_pair(1, make_frag(quad, (i % 3 == 0) ? 0 : 15, $urandom_range(3)), 1, make_frag(quad, (i % 2) ? 0 : 6, $urandom_range(3)));
    wait_drain(2000, "empty covers");
    check_count_word(quad);

    // protocol model counterexamples: lock set late, count read without the forward register
    for (int b = 0; b < 4; b++)
      for (int lane = 0; lane < 2; lane++) begin
        cex_lock_late(b, lane, 1);
        cex_lock_late(b, lane, 0);
      end
    for (int offset = -3; offset <= 6; offset++) begin
      cex_back_to_back($urandom_range(3), $urandom_range(1), offset, 4'b0001);
      cex_back_to_back($urandom_range(3), $urandom_range(1), offset, 4'b0100);
    end

    // DR-8: a debug read goes after a wake of its own quad
    for (int b = 0; b < 4; b++) debug_beside_wake(b, b % 2);

    progress_exempt = 0;
    for (int b = 0; b < 4; b++)
      if (model.lat_samples[b] < 2) fail($sformatf("bank %0d: only %0d latency samples", b, model.lat_samples[b]));
    check_counters("directed");

    // DR-9 once more, with the unlocking engine's previous unlock queued behind a busy bank
    for (int b = 0; b < 4; b++) latency_behind_busy_bank(b, (b + 1) % 4);
  endtask

  // ----------------------------------------------------------------------
  // MIXED RANDOM
  // ----------------------------------------------------------------------

  task automatic test_random();
    int list[$];
    max_cycles = 30000;
    for (int phase = 0; phase < 4; phase++) begin
      logic [63:0] word;
      random_traffic_state();
      for (int e = 0; e < 4; e++) eng_hold[e] = 0;
      if (phase == 1) for (int e = 0; e < 4; e++) eng_own_limit[e] = 1 + $urandom_range(3);
      gen_count = 300 + $urandom_range(200);
      if (phase == 2) begin
        fork
          begin
            wait_cycles(300);
            progress_exempt = 1;
            rst_core_n = 0;
            wait_cycles(8 + $urandom_range(8));
            rst_core_n = 1;
          end
        join_none
      end
      for (int i = 0; i < 12 && gen_count != 0; i++) begin
        logic [31:0] data;
        logic [1:0] resp;
        int latency;
        bit aborted;
        // a core reset may meet the read, which then ends in SLVERR
        reg_write(A_DBG_SEL, ($urandom_range(1) << 12) | ($urandom_range(3) << 8) | $urandom_range(63));
        axi_read(A_DBG_DATA0, data, resp, latency, aborted);
        if (resp == 2'b10 && (phase != 2 || data != 0)) fail("debug read answered with SLVERR without a core reset");
        if (resp != 2'b00 && resp != 2'b10) fail($sformatf("debug read answered with response %0d", resp));
        wait_cycles($urandom_range(100));
      end
      run_generator(12000, "random");
      progress_exempt = 0;
      busy_quads(list);
      for (int i = 0; i < 4; i++) check_count_word($urandom_range(255));
      check_counters("random");
    end
  endtask

  // ----------------------------------------------------------------------
  // STEPPINGS
  // ----------------------------------------------------------------------

  function automatic void hold_engines();
    for (int e = 0; e < 4; e++) eng_hold[e] = 1;
  endfunction

  // A ?: of two string literals pads the shorter one with spaces in Verilator.
  function automatic string text_of(input bit which, input string if_set, input string if_clear);
    if (which) return if_set;
    return if_clear;
  endfunction

  function automatic bit in_list(input int value, input int list[$]);
    foreach (list[i]) if (list[i] == value) return 1;
    return 0;
  endfunction

  // A fragment sent alone that must not be granted: it waits on a pixel or in its quad's list.
  task automatic send_waiting(input logic [47:0] data, input string what, output int id);
    send_one(data, id);
    wait_cycles(30);
    if (model.f_state[id] != ST_WAIT) fail($sformatf("%s: %s granted", what, model.describe(id)));
  endtask

  task automatic expect_waiting(input int id, input int cycles, input string what);
    int start;
    start = cyc;
    while (cyc - start < cycles) begin
      if (model.f_state[id] != ST_WAIT)
        fail($sformatf("%s: %s granted %0d cycles into a wait of %0d (stepping %0d)", what, model.describe(id), cyc - start, cycles,
                       stepping));
      @(tick);
    end
  endtask

  // An arrival that finds a lock entry and a credit for its engine free. When the model has it
  // examined at once, it must be presented exactly the given edges after its transfer, otherwise
  // it must wait.
  task automatic expect_arrival(input int id, input int edges, input string what);
    int start;
    start = cyc;
    if (model.examined_on_arrival(id)) begin
      int latency;
      while (model.f_state[id] == ST_WAIT) begin
        if (cyc - start > 60) fail($sformatf("%s: %s not granted on arrival (stepping %0d)", what, model.describe(id), stepping));
        @(tick);
      end
      latency = model.f_present[id] - model.f_accept[id] + 1;
      $display("[%0d] %s: granted on arrival, shown %0d edges after its transfer", cyc, what, latency);
      if (latency != edges)
        fail($sformatf("%s: grant on arrival shown %0d edges after its transfer, expected %0d", what, latency, edges));
    end else begin
      expect_waiting(id, 60, what);
      $display("[%0d] %s: waits", cyc, what);
    end
  endtask

  task automatic read_count_word(input int quad, output logic [63:0] word);
    string msg;
    dbg_read(0, foil_model::bank_of(quad), foil_model::lane_of(quad) * 32 + foil_model::waddr_of(quad), word);
    msg = model.check_count_word(quad, word);
    if (msg != "") fail(msg);
  endtask

  // Fragments on one pixel each of quads other than those listed, granted and held until the bank
  // has the given number of lock entries free.
  task automatic fill_lock_table_to(input int bank, input int keep[$], input int left_free, output int fill[$]);
    int pixels[$];
    int count;
    int start;
    for (int l = 0; l < 2; l++)
      for (int w = 0; w < 32; w++)
        if (!in_list(quad_of(bank, l, w), keep))
          for (int p = 0; p < 4; p++) pixels.push_back(quad_of(bank, l, w) * 4 + p);
    pixels.shuffle();
    fill.delete();
    count = n_lock - left_free - model.held_count[bank];
    for (int i = 0; i < count; i++) begin
      logic [47:0] data;
      data = make_frag(pixels[i] / 4, 1 << (pixels[i] % 4), $urandom_range(3));
      push_one(data);
      wait_rast_idle(100);
      fill.push_back(frag_of_tag(data));
    end
    start = cyc;
    while (model.held_count[bank] < n_lock - left_free) begin
      if (cyc - start > 500) fail($sformatf("bench: lock table of bank %0d not filled to %0d free entries", bank, left_free));
      @(tick);
    end
    wait_cycles(20);
  endtask

  // Engine e stalled with grants of the bank queued at its port until only the given number of
  // its credits is left, on quads other than those listed.
  task automatic use_credits(input int bank, input int e, input int keep[$], input int left);
    int quads[$];
    for (int l = 0; l < 2; l++)
      for (int w = 0; w < 32; w++)
        if (!in_list(quad_of(bank, l, w), keep)) quads.push_back(quad_of(bank, l, w));
    quads.shuffle();
    eng_stall_until[e] = 1 << 30;
    for (int i = 0; i < 32 - left; i++) push_one(make_frag(quads[i], 15, e));
    wait_rast_idle(500);
    wait_cycles(40);
  endtask

  // An arrival on an idle quad: granted on arrival in both steppings.
  task automatic arrival_alone(input int bank, input int lane);
    int a;
    send_one(make_frag(quad_of(bank, lane, $urandom_range(31)), $urandom_range(15), $urandom_range(3)), a);
    expect_arrival(a, ARRIVAL_EDGES, $sformatf("arrival to an empty list, bank %0d lane %0d", bank, lane));
    wait_drain(500, "arrival to an empty list");
  endtask

  // L holds pixel pa of a quad, W waits on it, and A arrives alone on pixel pb. The next stepping
  // grants A on arrival and leaves head, tail and bit 40 of the count word as W left them. The first
  // stepping appends A at the tail, where it waits until L's unlock lets W go.
  task automatic arrival_past_list(input int bank, input int lane);
    int quad;
    int pa;
    int pb;
    int l;
    int w;
    int a;
    string what;
    logic [63:0] old_word;
    logic [63:0] new_word;
    what = $sformatf("arrival past a list, bank %0d lane %0d", bank, lane);
    quad = quad_of(bank, lane, $urandom_range(31));
    pa = $urandom_range(3);
    pb = (pa + 1 + $urandom_range(2)) % 4;
    hold_engines();
    send_one(make_frag(quad, 1 << pa, $urandom_range(3)), l);
    wait_state(l, ST_GRANT, 200, what);
    send_waiting(make_frag(quad, 1 << pa, $urandom_range(3)), what, w);
    read_count_word(quad, old_word);
    send_one(make_frag(quad, 1 << pb, $urandom_range(3)), a);
    expect_arrival(a, ARRIVAL_EDGES, what);
    read_count_word(quad, new_word);
    if (stepping == 1) begin
      if (new_word[40:28] != old_word[40:28])
        fail($sformatf("%s: list bits [40:28] 0x%04h before and 0x%04h after a grant on arrival", what, old_word[40:28], new_word[40:28]));
      check_lock_entry(bank, handle_of(a) >> 3 & 7'h7F);
    end else begin
      if (new_word[33:28] != old_word[33:28] || new_word[39:34] == old_word[39:34])
        fail($sformatf("%s: head %0d tail %0d before, head %0d tail %0d after an append", what, old_word[33:28], old_word[39:34],
                       new_word[33:28], new_word[39:34]));
    end
    release_all();
    wait_drain(1000, what);
    read_count_word(quad, new_word);
  endtask

  // Two arrivals of one bank on one edge, each past a list with a waiting fragment, on engines that
  // are not blocked. In two lanes the lane 0 fragment goes first although port 0 carries the lane 1
  // one. In one lane the first in acceptance order goes first. The other is shown one edge later.
  task automatic arrival_pair(input int bank, input bit same_lane);
    int quads[2];
    int l[2];
    int w[2];
    int a[2];
    logic [47:0] data[2];
    string what;
    what = $sformatf("arrivals on one edge in %s, bank %0d", text_of(same_lane, "one lane", "two lanes"), bank);
    quads[0] = quad_of(bank, same_lane ? 0 : 1, 4);
    quads[1] = quad_of(bank, 0, same_lane ? 21 : 4);
    hold_engines();
    for (int i = 0; i < 2; i++) begin
      send_one(make_frag(quads[i], 1, i), l[i]);
      wait_state(l[i], ST_GRANT, 200, what);
      send_waiting(make_frag(quads[i], 1, i), what, w[i]);
    end
    data[0] = make_frag(quads[0], 6, 2);
    data[1] = make_frag(quads[1], 6, 3);
    push_pair(1, data[0], 1, data[1]);
    wait_rast_idle(100);
    for (int i = 0; i < 2; i++) a[i] = frag_of_tag(data[i]);
    if (model.f_accept[a[0]] != model.f_accept[a[1]]) fail({what, ": not accepted on one edge"});
    expect_arrival(a[same_lane ? 0 : 1], ARRIVAL_EDGES, {what, ", first"});
    expect_arrival(a[same_lane ? 1 : 0], ARRIVAL_EDGES + 1, {what, ", second"});
    release_all();
    wait_drain(1000, what);
  endtask

  // L1 holds pixel 1 of a quad and is A's only blocker. Its unlock is taken offset edges after A's
  // transfer. On A's own edge it takes effect first, so A is granted on arrival one edge later than
  // alone, where the list allows it. On the next edge A does not see it, waits, and is granted by
  // that unlock when it heads its quad's list. With listed set, W waits on pixel 0 behind L0 ahead
  // of A, so A is granted on arrival only in the next stepping, and otherwise waits behind W.
  task automatic arrival_beside_unlock(input int bank, input int lane, input int offset, input bit listed);
    int quad;
    int l0;
    int l1;
    int w;
    int a;
    int t;
    logic [47:0] data;
    string what;
    what = $sformatf("arrival with its blocker's unlock %0d edges later%s, bank %0d lane %0d", offset,
                     text_of(listed, " past a list", ""), bank, lane);
    quad = quad_of(bank, lane, $urandom_range(31));
    hold_engines();
    send_one(make_frag(quad, 1, 0), l0);
    wait_state(l0, ST_GRANT, 200, what);
    send_one(make_frag(quad, 2, 1), l1);
    wait_state(l1, ST_GRANT, 200, what);
    if (listed) send_waiting(make_frag(quad, 1, 2), what, w);
    wait_cycles(20);
    t = cyc + 12;
    void'(release_frag(l1, t + offset));
    while (cyc < t - 2) @(tick);
    data = make_frag(quad, 2, 3);
    push_one(data);
    wait_rast_idle(100);
    a = frag_of_tag(data);
    if (model.f_accept[a] != t) fail($sformatf("%s: arrival taken at edge %0d, wanted %0d", what, model.f_accept[a], t));
    if (offset == 0) begin
      expect_arrival(a, ARRIVAL_EDGES + 1, what);
    end else if (!listed) begin
      int latency;
      wait_state(a, ST_GRANT, 100, what);
      latency = model.f_present[a] - model.f_unlock[l1] + 1;
      $display("[%0d] %s: shown %0d edges after the unlock", cyc, what, latency);
      if (latency < PIPELINE_EDGES || latency > PIPELINE_EDGES + 1)
        fail($sformatf("%s: shown %0d edges after the unlock, outside %0d to %0d", what, latency, PIPELINE_EDGES, PIPELINE_EDGES + 1));
    end else begin
      expect_waiting(a, 100, what);
      $display("[%0d] %s: waits behind W", cyc, what);
    end
    release_all();
    wait_drain(1000, what);
  endtask

  // Every lock entry but the last holds one pixel of its own quad, the lanes taking turns by slot
  // from lane_first. An arrival on that pixel of each of these quads finds its list empty and is
  // examined at once in both steppings. One entry and the credits are free, so only the overlap
  // with the held lock keeps it waiting. The pixel and lane_first of eight passes give every entry
  // both lanes and every pixel, which the seen array records from the handles.
  task automatic arrival_on_held_pixel(input int bank, input int pixel, input int lane_first, inout bit [127:0][1:0][3:0] seen);
    int fill[$];
    int ids[$];
    string what;
    what = $sformatf("arrivals on held pixel %0d, bank %0d", pixel, bank);
    engines_default();
    hold_engines();
    for (int slot = 0; slot < n_lock - 1; slot++) begin
      logic [47:0] data;
      data = make_frag(quad_of(bank, (slot + lane_first) % 2, slot / 2), 1 << pixel, $urandom_range(3));
      push_one(data);
      wait_rast_idle(100);
      fill.push_back(frag_of_tag(data));
    end
    foreach (fill[i]) wait_state(fill[i], ST_GRANT, 200, {what, ": lock"});
    wait_cycles(20);
    foreach (fill[i]) seen[handle_of(fill[i]) >> 3 & 7'h7F][foil_model::lane_of(model.f_quad[fill[i]])][pixel] = 1;

    for (int i = 0; i < fill.size(); i += 2) begin
      logic [47:0] d0;
      logic [47:0] d1;
      d0 = make_frag(model.f_quad[fill[i]], 1 << pixel, $urandom_range(3));
      if (i + 1 < fill.size()) begin
        d1 = make_frag(model.f_quad[fill[i + 1]], 1 << pixel, $urandom_range(3));
        push_pair(1, d0, 1, d1);
      end else begin
        push_one(d0);
      end
      wait_rast_idle(100);
      ids.push_back(frag_of_tag(d0));
      if (i + 1 < fill.size()) ids.push_back(frag_of_tag(d1));
    end
    wait_cycles(60);
    foreach (ids[i])
      if (model.f_state[ids[i]] != ST_WAIT) fail($sformatf("%s: %s granted beside the lock on its pixel", what, model.describe(ids[i])));
    release_all();
    wait_drain(3000, what);
  endtask

  task automatic test_arrival_grant();
    int bank;
    bit [127:0][1:0][3:0] seen;
    int missed;
    max_cycles = 40000;
    progress_exempt = 1;
    bank = seed % 4;
    engines_default();
    for (int b = 0; b < 4; b++)
      for (int lane = 0; lane < 2; lane++) begin
        arrival_alone(b, lane);
        arrival_past_list(b, lane);
      end
    for (int b = 0; b < 4; b++) begin
      arrival_pair(b, 0);
      arrival_pair(b, 1);
    end
    for (int lane = 0; lane < 2; lane++)
      for (int offset = 0; offset < 2; offset++)
        for (int listed = 0; listed < 2; listed++) arrival_beside_unlock((bank + lane) % 4, lane, offset, listed);

    // few quads and sparse covers, so that grants pass waiting fragments of their quads in numbers
    gen_quads.delete();
    for (int i = 0; i < 6; i++) gen_quads.push_back($urandom_range(255));
    engines_random(0, 30, 90);
    gen_random_setup(600, 80, 30, 30, 10, 0);
    run_generator(10000, "sparse covers on few quads");
    engines_default();

    // an arrival blocked by the lock on its pixel alone, for every entry, lane and pixel
    for (int pass = 0; pass < 8; pass++) arrival_on_held_pixel(bank, pass / 2, pass % 2, seen);
    missed = 0;
    for (int slot = 0; slot < n_lock - 1; slot++)
      for (int lane = 0; lane < 2; lane++)
        for (int p = 0; p < 4; p++) missed += !seen[slot][lane][p];
    $display("arrivals on held pixels: %0d of %0d entry, lane and pixel cases", 8 * (n_lock - 1) - missed, 8 * (n_lock - 1));
    if (missed != 0) fail($sformatf("bench: %0d entry, lane and pixel cases of the held-pixel arrivals not reached", missed));
    engines_default();

    progress_exempt = 0;
    $display("grants past a waiting fragment of their quad: %0d", model.past_list);
    if (stepping == 1 && model.past_list < 16) fail($sformatf("only %0d grants past a waiting fragment of their quad", model.past_list));
    check_counters("arrival_grant");
  endtask

  // ECO-1. A lane's 64 wait-queue entries hold 63 fragments on pixel 0 of word 5 behind L5 and one on
  // pixel 0 of word 7 behind L7. A on pixel 1 of word 7 and B on the idle word 9 meet the all-zero
  // condition but wait in the intake FIFO, since an arrival needs a free entry. L5's unlock grants
  // one fragment of word 5 and frees its entry. The next stepping takes A into it and grants A on
  // arrival, which frees it again for B. The first stepping appends A there, and B waits until L7's
  // unlock lets word 7's list go.
  task automatic wait_queue_full(input int bank, input int lane);
    int quads[3];
    int l5;
    int l7;
    int chain[$];
    int w7;
    int a;
    int b;
    int t;
    logic [47:0] data;
    string what;
    what = $sformatf("full wait queue, bank %0d lane %0d", bank, lane);
    quads[0] = quad_of(bank, lane, 5);
    quads[1] = quad_of(bank, lane, 7);
    quads[2] = quad_of(bank, lane, 9);
    engines_random(1, 5, 100);
    hold_engines();
    send_one(make_frag(quads[0], 1, 0), l5);
    send_one(make_frag(quads[1], 1, 1), l7);
    wait_state(l5, ST_GRANT, 200, what);
    wait_state(l7, ST_GRANT, 200, what);
    for (int i = 0; i < 63; i++) push_one(make_frag(quads[0], 1, i % 4));
    data = make_frag(quads[1], 1, 2);
    push_one(data);
    wait_rast_idle(2000);
    wait_cycles(30);
    for (int i = model.n_frags - 64; i < model.n_frags - 1; i++) chain.push_back(i);
    w7 = frag_of_tag(data);
    if (model.n_wait != 64) fail($sformatf("%s: %0d fragments waiting, expected 64", what, model.n_wait));
    check_count_word(quads[0]);

    data = make_frag(quads[1], 2, 3);
    push_one(data);
    wait_rast_idle(100);
    a = frag_of_tag(data);
    data = make_frag(quads[2], 15, 3);
    push_one(data);
    wait_rast_idle(100);
    b = frag_of_tag(data);
    expect_waiting(a, 300, {what, ": A with no free entry"});
    if (model.f_state[b] != ST_WAIT) fail({what, ": B granted with no free entry"});

    t = cyc + 2;
    void'(release_frag(l5, t));
    wait_state(chain[0], ST_GRANT, 100, {what, ": first fragment of word 5"});
    if (stepping == 1) begin
      wait_state(a, ST_GRANT, 100, {what, ": A once an entry was freed"});
      wait_state(b, ST_GRANT, 100, {what, ": B once A's entry was freed"});
      if (model.f_state[w7] != ST_WAIT) fail({what, ": word 7's fragment granted beside L7"});
    end else begin
      expect_waiting(a, 200, {what, ": A behind word 7's fragment"});
      if (model.f_state[b] != ST_WAIT) fail({what, ": B granted with no free entry"});
      t = cyc + 2;
      void'(release_frag(l7, t));
      wait_state(w7, ST_GRANT, 100, {what, ": word 7's fragment"});
      wait_state(a, ST_GRANT, 100, {what, ": A after word 7's fragment"});
      wait_state(b, ST_GRANT, 100, {what, ": B once A's entry was freed"});
    end
    $display("[%0d] %s: word 5's first fragment shown at edge %0d, A at %0d, B at %0d (stepping %0d)", cyc, what,
             model.f_present[chain[0]], model.f_present[a], model.f_present[b], stepping);
    release_all();
    wait_drain(3000, what);
    check_count_word(quads[0]);
    engines_default();
  endtask

  task automatic test_eco_wait_queue_full();
    max_cycles = 30000;
    progress_exempt = 1;
    wait_queue_full(seed % 4, 0);
    wait_queue_full((seed + 1) % 4, 1);
    progress_exempt = 0;
    check_counters("eco_wait_queue_full");
  endtask

  // ECO-2 and ECO-4. Engine 2 has no credit in the bank, since 32 of the bank's grants wait at its
  // stalled port. Word 2 holds W on pixel 0 behind L. A for engine 2 is refused and appended in both
  // steppings, without a mark, so it is still waiting when the credits return and goes only after
  // W. C for engine 1 shows the steppings apart: granted on arrival in the next, waiting behind W
  // in the first.
  task automatic listed_without_credit(input int bank, input int lane, input int a_cover, input int c_cover, input string what);
    int quad;
    int l;
    int w;
    int a;
    int c;
    int t;
    quad = quad_of(bank, lane, 2);
    engines_random(1, 5, 100);
    use_credits(bank, 2, '{quad}, 0);
    eng_hold[0] = 1;
    send_one(make_frag(quad, 1, 0), l);
    wait_state(l, ST_GRANT, 200, what);
    eng_hold[0] = 0;
    send_waiting(make_frag(quad, 1, 3), what, w);
    // Engine 2's port is stalled, so a wrong grant of A shows only once its queue drains.
    send_one(make_frag(quad, a_cover, 2), a);
    wait_cycles(60);
    send_one(make_frag(quad, c_cover, 1), c);
    expect_arrival(c, ARRIVAL_EDGES, {what, ": C with a credit"});
    eng_stall_until[2] = 0;
    expect_waiting(a, 300, {what, ": A once the credits returned"});
    t = cyc + 2;
    void'(release_frag(l, t));
    wait_state(w, ST_GRANT, 100, {what, ": W"});
    wait_state(a, ST_GRANT, 100, {what, ": A after W"});
    $display("[%0d] %s: L unlocked at edge %0d, W shown at %0d, A at %0d, C at %0d", cyc, what, model.f_unlock[l], model.f_present[w],
             model.f_present[a], model.f_present[c]);
    wait_drain(3000, what);
    engines_default();
  endtask

  task automatic test_eco_no_credit();
    max_cycles = 30000;
    progress_exempt = 1;
    for (int lane = 0; lane < 2; lane++)
      listed_without_credit((seed + lane) % 4, lane, 2, 8, $sformatf("no credit, bank %0d lane %0d", (seed + lane) % 4, lane));
    progress_exempt = 0;
    check_counters("eco_no_credit");
  endtask

  // ECO-2 and ECO-5. Lane 0 takes the last free lock entry or the last credit of engine 3 in the
  // cycle in which lane 1 examines X1, an arrival on pixel 1 of a quad whose list holds W1 behind L1.
  // X1 is appended without a mark, so it is not retried when entries or credits free up and goes
  // only after W1. With one more entry or credit it is granted on arrival in the next stepping, one
  // edge after lane 0's grant.
  task automatic last_resource(input int bank, input bit by_credit, input int left);
    int q0;
    int q1;
    int l1;
    int w1;
    int x0;
    int x1;
    int fill[$];
    logic [47:0] d0;
    logic [47:0] d1;
    string what;
    what = $sformatf("last %s with %0d left, bank %0d", text_of(by_credit, "credit", "entry"), left, bank);
    q0 = quad_of(bank, 0, $urandom_range(31));
    q1 = quad_of(bank, 1, $urandom_range(31));
    engines_random(1, 5, 100);
    hold_engines();
    send_one(make_frag(q1, 1, 0), l1);
    wait_state(l1, ST_GRANT, 200, what);
    send_waiting(make_frag(q1, 1, 1), what, w1);
    if (by_credit) begin
      for (int e = 0; e < 4; e++) eng_hold[e] = 0;
      eng_hold[0] = 1;
      use_credits(bank, 3, '{q0, q1}, left);
    end else begin
      fill_lock_table_to(bank, '{q0, q1}, left, fill);
    end
    d0 = make_frag(q0, 15, by_credit ? 3 : 2);
    d1 = make_frag(q1, 2, 3);
    push_pair(1, d0, 1, d1);
    wait_rast_idle(100);
    x0 = frag_of_tag(d0);
    x1 = frag_of_tag(d1);
    if (model.f_accept[x0] != model.f_accept[x1]) fail({what, ": not accepted on one edge"});

    if (by_credit) begin
      // Engine 3 is stalled, so its grants are judged once it takes them again.
      wait_cycles(60);
      eng_stall_until[3] = 0;
      wait_state(x0, ST_GRANT, 200, {what, ": X0"});
      if (left == 1 || !model.examined_on_arrival(x1)) begin
        expect_waiting(x1, 300, {what, ": X1 once the credits returned"});
      end else begin
        wait_state(x1, ST_GRANT, 200, {what, ": X1 granted on arrival"});
        if (model.f_state[w1] != ST_WAIT) fail({what, ": W1 granted beside L1"});
      end
    end else begin
      expect_arrival(x0, ARRIVAL_EDGES, {what, ": X0"});
      if (left == 1) begin
        expect_waiting(x1, 60, {what, ": X1 behind lane 0's grant"});
        void'(release_frag(fill[0], cyc + 2));
        void'(release_frag(fill[1], cyc + 3));
        expect_waiting(x1, 300, {what, ": X1 once entries were freed"});
      end else begin
        expect_arrival(x1, ARRIVAL_EDGES + 1, {what, ": X1"});
      end
    end
    if (model.f_state[x1] == ST_WAIT) begin
      void'(release_frag(l1, cyc + 2));
      wait_state(w1, ST_GRANT, 100, {what, ": W1"});
      wait_state(x1, ST_GRANT, 100, {what, ": X1 after W1"});
    end
    $display("[%0d] %s: L1 unlocked at edge %0d, W1 shown at %0d, X0 at %0d, X1 at %0d (stepping %0d)", cyc, what, model.f_unlock[l1],
             model.f_present[w1], model.f_present[x0], model.f_present[x1], stepping);
    release_all();
    wait_drain(3000, what);
    engines_default();
  endtask

  task automatic test_eco_last_entry();
    max_cycles = 40000;
    progress_exempt = 1;
    for (int b = 0; b < 4; b++) begin
      last_resource(b, 0, 1);
      last_resource(b, 0, 2);
    end
    for (int i = 0; i < 2; i++) begin
      last_resource((seed + i) % 4, 1, 1);
      last_resource((seed + i) % 4, 1, 2);
    end
    progress_exempt = 0;
    check_counters("eco_last_entry");
  endtask

  // ECO-3. On one quad L holds pixel pa and W waits on it, while A holds pixel pb and B waits on pb
  // behind W in the quad's list. Nothing competes, so B is the next fragment waiting on pb and must
  // be presented within PIPELINE_EDGES + 1 edges of A's unlock. With w_first W arrives before A,
  // which the next stepping grants on arrival past W. Otherwise W arrives between A and B.
  // A late B is returned in miss rather than failed at once, so that the remaining cases still run.
  task automatic behind_head(input int bank, input int lane, input bit w_first, output string miss);
    int quad;
    int pa;
    int pb;
    int l;
    int w;
    int a;
    int b;
    int t;
    string what;
    miss = "";
    what = $sformatf("behind the head, W %s A, bank %0d lane %0d", text_of(w_first, "before", "after"), bank, lane);
    quad = quad_of(bank, lane, 3);
    pa = $urandom_range(3);
    pb = (pa + 1 + $urandom_range(2)) % 4;
    engines_default();
    hold_engines();
    send_one(make_frag(quad, 1 << pa, 0), l);
    wait_state(l, ST_GRANT, 200, what);
    if (w_first) send_waiting(make_frag(quad, 1 << pa, 1), what, w);
    send_one(make_frag(quad, 1 << pb, 2), a);
    expect_arrival(a, ARRIVAL_EDGES, {what, ": A"});
    if (!w_first) send_waiting(make_frag(quad, 1 << pa, 1), what, w);
    send_waiting(make_frag(quad, 1 << pb, 3), what, b);

    if (model.f_state[a] != ST_WAIT) begin
      // With W first, A is unlocked only after B has waited longer than an arrival takes to reach
      // its lane, so that a grant of B at A's unlock cannot pass for a grant on arrival.
      if (w_first) wait_cycles(100);
      void'(release_frag(a, cyc + 2));
      t = cyc;
      while (model.f_state[b] == ST_WAIT && cyc - t < 300) @(tick);

      // Release L after the wait, so that a late B is still presented and measured.
      void'(release_frag(l, cyc + 2));
      wait_state(w, ST_GRANT, 100, {what, ": W"});
      wait_state(b, ST_GRANT, 100, {what, ": B"});
      $display("[%0d] %s: A unlocked at edge %0d, L at %0d, B shown at %0d, %0d edges after A's unlock", cyc, what,
               model.f_unlock[a], model.f_unlock[l], model.f_present[b], model.f_present[b] - model.f_unlock[a] + 1);
      if (model.f_present[b] - model.f_unlock[a] + 1 > PIPELINE_EDGES + 1)
        miss = $sformatf("%s: B, next waiting fragment on pixel %0d, shown %0d edges after A's unlock, limit %0d %s",
                         what, pb, model.f_present[b] - model.f_unlock[a] + 1, PIPELINE_EDGES + 1,
                         $sformatf("(W shown at edge %0d, after L's unlock at %0d)", model.f_present[w], model.f_unlock[l]));
    end else begin
      // A waits behind W, and B behind A on pixel pb.
      expect_waiting(a, 200, {what, ": A behind W"});
      void'(release_frag(l, cyc + 2));
      wait_state(w, ST_GRANT, 100, {what, ": W"});
      wait_state(a, ST_GRANT, 100, {what, ": A after W"});
      expect_waiting(b, 100, {what, ": B behind A"});
      void'(release_frag(a, cyc + 2));
      wait_state(b, ST_GRANT, 100, {what, ": B after A"});
      $display("[%0d] %s: B shown %0d edges after A's unlock", cyc, what, model.f_present[b] - model.f_unlock[a] + 1);
      if (model.f_present[b] - model.f_unlock[a] + 1 > PIPELINE_EDGES + 1)
        fail($sformatf("%s: B, first waiting fragment of its quad, shown %0d edges after A's unlock", what,
                       model.f_present[b] - model.f_unlock[a] + 1));
    end
    release_all();
    wait_drain(1000, what);
  endtask

  task automatic test_eco_latency_behind_head();
    string miss;
    string first_miss;
    int misses;
    max_cycles = 30000;
    progress_exempt = 1;
    misses = 0;
    for (int i = 0; i < 8; i++) begin
      behind_head((seed + i / 2) % 4, ((seed + i / 2) % 4) % 2, (seed + i) % 2, miss);
      if (miss != "") begin
        $display("[%0d] %s", cyc, miss);
        if (misses == 0) first_miss = miss;
        misses++;
      end
    end
    progress_exempt = 0;
    check_counters("eco_latency_behind_head");
    if (misses != 0) fail($sformatf("%0d of 8 cases over the unlock-to-grant limit. First case: %s", misses, first_miss));
  endtask

  // ECO-4. An empty cover always meets the all-zero condition, and is granted on arrival past a list
  // only when a lock entry and a credit for its engine are free. Without a credit or with the lock
  // table full it is appended, and it goes after the fragment ahead of it.
  task automatic empty_cover_full_table(input int bank, input int lane);
    int quad;
    int l;
    int w;
    int e;
    int fill[$];
    string what;
    what = $sformatf("empty cover with the lock table full, bank %0d lane %0d", bank, lane);
    quad = quad_of(bank, lane, 2);
    engines_random(1, 5, 100);
    hold_engines();
    send_one(make_frag(quad, 1, 0), l);
    wait_state(l, ST_GRANT, 200, what);
    send_waiting(make_frag(quad, 1, 1), what, w);
    fill_lock_table_to(bank, '{quad}, 0, fill);
    send_waiting(make_frag(quad, 0, 2), what, e);
    void'(release_frag(fill[0], cyc + 2));
    void'(release_frag(fill[1], cyc + 3));
    expect_waiting(e, 300, {what, ": E once entries were freed"});
    void'(release_frag(l, cyc + 2));
    wait_state(w, ST_GRANT, 100, {what, ": W"});
    wait_state(e, ST_GRANT, 100, {what, ": E after W"});
    $display("[%0d] %s: W shown at edge %0d, E at %0d", cyc, what, model.f_present[w], model.f_present[e]);
    release_all();
    wait_drain(3000, what);
    engines_default();
  endtask

  task automatic test_eco_empty_cover();
    max_cycles = 30000;
    progress_exempt = 1;
    for (int lane = 0; lane < 2; lane++) begin
      int bank;
      bank = (seed + lane) % 4;
      empty_cover_full_table((bank + 2) % 4, lane);
      listed_without_credit(bank, lane, 0, 0, $sformatf("empty covers, bank %0d lane %0d", bank, lane));
    end
    progress_exempt = 0;
    check_counters("eco_empty_cover");
  endtask
