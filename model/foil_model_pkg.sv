package foil_model_pkg;

  localparam int MAX_FRAGS = 1 << 17;
  localparam int LAT_AGE = 40;           // a waiting fragment must be this old to count
  localparam int LANE_BACKLOG = 56;      // lane backlog above which its intake may stall
  localparam int CONFLICT_MARGIN = 12;   // edges from an unlock to its count decrement, upper bound
  localparam int ENTRY_BOUND = 64;       // edges from acceptance to the count word, lane not backlogged
  localparam int QUAD_MARGIN = 3;
  localparam int UNLOCK_BACKLOG = 8;     // edges another engine's unlock may stay ahead in the crossbar
  localparam int ARRIVAL_WINDOW = 30;    // edges before an unlock in which an arrival may still reach its bank
  localparam int UNLOCK_TO_OPERATION = 4; // edges from an unlock transfer to its lane operation, lower bound
  localparam int OPERATION_TO_GRANT = 5;  // edges from a lane operation to the grant it decides at the port, lower bound

  // FRAGMENT STATES
  localparam int ST_WAIT = 1;            // accepted, not yet granted
  localparam int ST_GRANT = 2;           // grant presented at its engine port
  localparam int ST_DONE = 3;            // unlocked
  localparam int ST_DROP = 4;            // dropped by a core reset

  // Order at one engine is free, so the model does not predict when a grant comes. It judges each
  // grant against the pixel and quad queues (acceptance order) and each unlock against the handles
  // it has seen granted.
  class foil_model;

    int n_lock;
    int stepping;                        // 0 first stepping, 1 next stepping
    int n_frags;
    int n_out;                           // accepted, not yet unlocked
    int n_wait;                          // accepted, not yet granted
    int epoch_start;                     // first fragment of the current core-reset epoch
    string error;

    // FRAGMENT RECORDS
    int f_quad[MAX_FRAGS];
    int f_cover[MAX_FRAGS];
    int f_seq[MAX_FRAGS];
    int f_tag[MAX_FRAGS];
    int f_state[MAX_FRAGS];
    int f_accept[MAX_FRAGS];
    int f_present[MAX_FRAGS];
    int f_taken[MAX_FRAGS];
    int f_unlock[MAX_FRAGS];
    int f_handle[MAX_FRAGS];
    int f_port[MAX_FRAGS];
    int f_pred[MAX_FRAGS][4];            // last pending fragment on each covered pixel at acceptance
    bit f_conflict_hi[MAX_FRAGS];
    int f_entered_by[MAX_FRAGS];         // edge by which the fragment surely sits in its count word
    int f_quad_ahead[MAX_FRAGS];         // fragments of its quad not yet granted at acceptance

    // ORDER QUEUES
    int pix_q[1024][$];                  // pending fragments of each pixel, acceptance order
    int quad_q[256][$];                  // fragments of each quad not yet granted
    int last_unlock_pix[1024];
    bit touched[256];

    // HANDLES AND TAGS
    int tag_owner[4096];
    int held[4][128];
    int last_gen[4][128];
    int held_count[4];

    // COUNTERS AND ERROR BITS
    int quads;
    int stale;
    int stale_cycle;                     // edge of the last unlock judged stale
    int seq_errors;
    int past_list;                       // grants shown ahead of an older, blocked fragment of their quad
    int eng_grants[4];
    int eng_unlocks[4];
    bit err_seq0;
    bit err_seq1;
    bit err_stale;
    bit port_seq_valid[2];
    int port_seq[2];

    // LANE BACKLOG
    int lane_waiting[8];
    int lane_busy_last[8];

    // LATENCY
    int cand_u[MAX_FRAGS];
    int cand_engine[MAX_FRAGS];
    bit cand_contended[MAX_FRAGS];
    int cand_head[MAX_FRAGS];            // head of its quad's list at the unlock, -1 when it is the head
    int cand_list[4][$];
    int last_unlock_be[4][4];            // last unlock edge per bank and engine
    int lat_worst[4];
    int lat_best[4];
    int lat_samples[4];
    int lat_worst_any[4];
    int lat_limit;

    // LATENCY BEHIND A QUAD HEAD
    int behind_samples[4];
    int behind_uncontended[4];
    int behind_worst[4];
    int behind_worst_any[4];

    function new(int stepping_of_design = 0);
      n_lock = 64;
      stepping = stepping_of_design;
      n_frags = 0;
      past_list = 0;
      lat_limit = 11;
      for (int t = 0; t < 4096; t++) tag_owner[t] = -1;
      for (int b = 0; b < 4; b++) begin
        lat_worst[b] = 0;
        lat_best[b] = 1 << 30;
        lat_samples[b] = 0;
        lat_worst_any[b] = 0;
        behind_samples[b] = 0;
        behind_uncontended[b] = 0;
        behind_worst[b] = 0;
        behind_worst_any[b] = 0;
      end
      reset_epoch(0);
    endfunction

    // FIELD HELPERS
    static function int bank_of(int quad);
      return {quad[7], quad[3]};
    endfunction

    static function int lane_of(int quad);
      return quad[0];
    endfunction

    static function int waddr_of(int quad);
      return {quad[6:4], quad[2:1]};
    endfunction

    static function int lane_index(int quad);
      return bank_of(quad) * 2 + lane_of(quad);
    endfunction

    static function bit seq_older(int a, int b);
      // a is older than b
      int diff;
      diff = (b - a) & 32'hFFFFFF;
      return diff != 0 && diff < 32'h800000;
    endfunction

    // CORE RESET
    // Every fragment in flight is dropped, counters and ERR clear, AXI registers stay.
    function void reset_epoch(int cycle);
      for (int i = epoch_start; i < n_frags; i++) begin
        if (f_state[i] == ST_WAIT || f_state[i] == ST_GRANT) begin
          f_state[i] = ST_DROP;
          if (tag_owner[f_tag[i]] == i) tag_owner[f_tag[i]] = -1;
        end
      end
      epoch_start = n_frags;
      n_out = 0;
      n_wait = 0;
      for (int p = 0; p < 1024; p++) begin
        pix_q[p].delete();
        last_unlock_pix[p] = -1000000;
      end
      for (int q = 0; q < 256; q++) begin
        quad_q[q].delete();
        touched[q] = 0;
      end
      for (int b = 0; b < 4; b++) begin
        held_count[b] = 0;
        cand_list[b].delete();
        for (int s = 0; s < 128; s++) begin
          held[b][s] = -1;
          last_gen[b][s] = -1;
        end
        for (int e = 0; e < 4; e++) last_unlock_be[b][e] = -1000000;
      end
      for (int l = 0; l < 8; l++) begin
        lane_waiting[l] = 0;
        lane_busy_last[l] = -1000000;
      end
      quads = 0;
      stale = 0;
      stale_cycle = -1;
      seq_errors = 0;
      for (int e = 0; e < 4; e++) begin
        eng_grants[e] = 0;
        eng_unlocks[e] = 0;
      end
      err_seq0 = 0;
      err_seq1 = 0;
      err_stale = 0;
      port_seq_valid[0] = 0;
      port_seq_valid[1] = 0;
    endfunction

    // ACCEPTANCE
    // Called in acceptance order. The first fragment on a port after a core reset is not compared.
    function int accept(int port, bit [47:0] data, int cycle);
      int id;
      int quad;
      int cov;
      int seq;
      int tag;
      id = n_frags;
      if (id >= MAX_FRAGS) begin
        error = "model fragment table overflow";
        return -1;
      end
      n_frags++;
      quad = data[7:0];
      cov = data[11:8];
      seq = data[35:12];
      tag = data[47:36];
      f_quad[id] = quad;
      f_cover[id] = cov;
      f_seq[id] = seq;
      f_tag[id] = tag;
      f_state[id] = ST_WAIT;
      f_accept[id] = cycle;
      f_present[id] = -1;
      f_taken[id] = -1;
      f_unlock[id] = -1;
      f_handle[id] = -1;
      f_port[id] = port;
      cand_u[id] = -1;
      if (tag_owner[tag] != -1) begin
        error = $sformatf("bench fault: tag 0x%03h reused while outstanding", tag);
        return -1;
      end
      tag_owner[tag] = id;

      if (port_seq_valid[port] && seq_older(seq, port_seq[port])) begin
        seq_errors++;
        if (port == 0) err_seq0 = 1;
        else err_seq1 = 1;
      end
      port_seq_valid[port] = 1;
      port_seq[port] = seq;

      // With room in the lane, an arrival reaches its count word well within ENTRY_BOUND edges.
      f_entered_by[id] = (lane_waiting[lane_index(quad)] < LANE_BACKLOG - 16) ? cycle + ENTRY_BOUND : 1 << 30;
      f_conflict_hi[id] = 0;
      f_quad_ahead[id] = quad_q[quad].size();
      for (int p = 0; p < 4; p++) begin
        int pix;
        pix = quad * 4 + p;
        f_pred[id][p] = -1;
        if (cov[p]) begin
          if (pix_q[pix].size() != 0) f_pred[id][p] = pix_q[pix][$];
          if (pix_q[pix].size() != 0 || last_unlock_pix[pix] >= cycle - CONFLICT_MARGIN)
            f_conflict_hi[id] = 1;
          pix_q[pix].push_back(id);
        end
      end
      quad_q[quad].push_back(id);
      touched[quad] = 1;
      lane_waiting[lane_index(quad)]++;
      quads++;
      n_out++;
      n_wait++;
      return id;
    endfunction

    function string describe(int id);
      return $sformatf("fragment %0d (tag 0x%03h, quad 0x%02h, cover 0x%0h, seq 0x%06h, port %0d, accepted at edge %0d)",
                       id, f_tag[id], f_quad[id], f_cover[id], f_seq[id], f_port[id], f_accept[id]);
    endfunction

    // GRANT ON ARRIVAL
    // An arrival to an idle lane is examined at once when no earlier fragment is pending on a covered
    // pixel after the unlocks of its own edge, and in the first stepping only when no earlier fragment
    // of its quad waits. It is then granted if a lock entry and a credit for its engine are free.
    function bit examined_on_arrival(int id);
      for (int p = 0; p < 4; p++)
        if (f_cover[id][p] && f_pred[id][p] >= 0) return 0;
      return stepping == 1 || f_quad_ahead[id] == 0;
    endfunction

    // Whether the lane operation of an arrival granted at the given edge can have found every
    // covered count at zero. That operation comes by f_entered_by, and OPERATION_TO_GRANT edges
    // before the grant at the latest. It sees an unlock UNLOCK_TO_OPERATION edges after its
    // transfer at the earliest.
    function bit clear_at_examine(int id, int cycle);
      int operation_by;
      operation_by = cycle - OPERATION_TO_GRANT;
      if (f_entered_by[id] < operation_by) operation_by = f_entered_by[id];
      for (int p = 0; p < 4; p++) begin
        int pred;
        pred = f_pred[id][p];
        if (f_cover[id][p] && pred >= 0 && (f_unlock[pred] < 0 || f_unlock[pred] + UNLOCK_TO_OPERATION > operation_by)) return 0;
      end
      return 1;
    endfunction

    // ELIGIBILITY
    function bit pixels_clear(int id);
      int quad;
      quad = f_quad[id];
      if (f_state[id] != ST_WAIT) return 0;
      for (int p = 0; p < 4; p++)
        if (f_cover[id][p] && pix_q[quad * 4 + p][0] != id) return 0;
      return 1;
    endfunction

    // A fragment may be granted when it heads its quad's list and every covered pixel's queue.
    function bit eligible(int id);
      int quad;
      quad = f_quad[id];
      if (quad_q[quad].size() == 0 || quad_q[quad][0] != id) return 0;
      return pixels_clear(id);
    endfunction

    function int bank_eligible(int bank, int engine, int skip);
      int count;
      count = 0;
      for (int q = 0; q < 256; q++) begin
        if (bank_of(q) == bank && quad_q[q].size() != 0) begin
          int id;
          id = quad_q[q][0];
          if (id != skip && (engine < 0 || f_tag[id][11:10] == engine) && eligible(id)) count++;
        end
      end
      return count;
    endfunction

    function int bank_untaken(int bank, int engine);
      int count;
      count = 0;
      for (int s = 0; s < 128; s++) begin
        int id;
        id = held[bank][s];
        if (id >= 0 && f_taken[id] < 0 && (engine < 0 || f_tag[id][11:10] == engine)) count++;
      end
      return count;
    endfunction

    function int outstanding();
      int count;
      count = 0;
      for (int i = epoch_start; i < n_frags; i++)
        if (f_state[i] == ST_WAIT || f_state[i] == ST_GRANT) count++;
      return count;
    endfunction

    function int waiting();
      int count;
      count = 0;
      for (int i = epoch_start; i < n_frags; i++)
        if (f_state[i] == ST_WAIT) count++;
      return count;
    endfunction

    function int granted_in_bank(int bank);
      return held_count[bank];
    endfunction

    // GRANT PRESENTED
    // The first cycle a grant shows at an engine port. All legality checks are made here.
    function bit present(int engine, bit [23:0] data, int cycle);
      int tag;
      int id;
      int bank;
      int slot;
      int gen;
      int quad;
      tag = data[11:0];
      bank = data[23:22];
      slot = data[21:15];
      gen = data[14:12];
      id = tag_owner[tag];
      if (id < 0) begin
        error = $sformatf("engine %0d: grant of tag 0x%03h that no waiting fragment carries", engine, tag);
        return 0;
      end
      quad = f_quad[id];
      if (f_state[id] != ST_WAIT) begin
        error = $sformatf("engine %0d: fragment %0d (tag 0x%03h) granted a second time", engine, id, tag);
        return 0;
      end
      if (tag[11:10] != engine) begin
        error = $sformatf("grant of tag 0x%03h sent on engine port %0d", tag, engine);
        return 0;
      end
      if (bank != bank_of(quad)) begin
        error = $sformatf("grant of tag 0x%03h (quad 0x%02h, bank %0d) carries bank %0d", tag, quad, bank_of(quad), bank);
        return 0;
      end
      if (slot >= n_lock) begin
        error = $sformatf("grant of tag 0x%03h carries slot %0d, N_LOCK is %0d", tag, slot, n_lock);
        return 0;
      end
      if (held[bank][slot] >= 0) begin
        error = $sformatf("grant of tag 0x%03h reuses handle bank %0d slot %0d held by fragment %0d (tag 0x%03h)",
                          tag, bank, slot, held[bank][slot], f_tag[held[bank][slot]]);
        return 0;
      end
      if (last_gen[bank][slot] >= 0 && gen != ((last_gen[bank][slot] + 1) & 7)) begin
        error = $sformatf("grant of tag 0x%03h: bank %0d slot %0d gen %0d follows gen %0d", tag, bank, slot, gen,
                          last_gen[bank][slot]);
        return 0;
      end
      for (int p = 0; p < 4; p++) begin
        if (f_cover[id][p]) begin
          int front;
          front = pix_q[quad * 4 + p][0];
          if (front != id) begin
            if (f_state[front] == ST_GRANT)
              error = $sformatf("grant of fragment %0d (tag 0x%03h, quad 0x%02h) while fragment %0d (tag 0x%03h) holds pixel %0d",
                                id, tag, quad, front, f_tag[front], p);
            else
              error = $sformatf("grant of fragment %0d (tag 0x%03h, quad 0x%02h) ahead of older fragment %0d on pixel %0d",
                                id, tag, quad, front, p);
            return 0;
          end
        end
      end
      // One list per quad: every older fragment of the quad was decided first. Grants of one quad can
      // still show at the engine ports in any order, so an older fragment not yet shown must at least
      // have been free of pixel blockers for a few edges. The next stepping grants an arrival with all
      // covered counts at zero past its quad's list, so there the rule is waived for a fragment whose
      // pixels can have been clear when its arrival was examined.
      begin
        int index;
        bit passed;
        index = -1;
        passed = 0;
        for (int i = 0; i < quad_q[quad].size(); i++)
          if (quad_q[quad][i] == id) begin
            index = i;
            break;
          end
        for (int i = 0; i < index && !passed; i++) begin
          int older;
          older = quad_q[quad][i];
          for (int p = 0; p < 4; p++) begin
            if (f_cover[older][p] && (pix_q[quad * 4 + p][0] != older || last_unlock_pix[quad * 4 + p] > cycle - QUAD_MARGIN)) begin
              if (stepping == 1 && clear_at_examine(id, cycle)) begin
                passed = 1;
                break;
              end
              error = $sformatf("grant of %s ahead of older %s of its quad, blocked on pixel %0d", describe(id), describe(older), p);
              if (stepping == 1) error = {error, ", with a covered pixel of the later one pending when its arrival was examined"};
              return 0;
            end
          end
        end
        if (passed) past_list++;
        quad_q[quad].delete(index);
      end

      n_wait--;
      f_state[id] = ST_GRANT;
      f_present[id] = cycle;
      f_handle[id] = data[23:12];
      held[bank][slot] = id;
      held_count[bank]++;
      last_gen[bank][slot] = gen;
      lane_waiting[lane_index(quad)]--;
      if (lane_waiting[lane_index(quad)] == LANE_BACKLOG - 1) lane_busy_last[lane_index(quad)] = cycle;

      // latency bookkeeping
      for (int i = 0; i < cand_list[bank].size(); i++) begin
        int w;
        w = cand_list[bank][i];
        if (w != id && cycle >= cand_u[w] + 5) cand_contended[w] = 1;
      end
      for (int b = 0; b < 4; b++)
        for (int i = 0; i < cand_list[b].size(); i++) begin
          int w;
          w = cand_list[b][i];
          if (w != id && f_tag[w][11:10] == engine && cycle >= cand_u[w] + 5) cand_contended[w] = 1;
        end
      if (cand_u[id] >= 0) begin
        int latency;
        latency = cycle - cand_u[id] + 1;
        // an arrival of this bank near the decision may have been granted in the same cycle
        for (int i = n_frags - 1; i >= epoch_start && f_accept[i] >= cand_u[id] - ARRIVAL_WINDOW; i--)
          if (i != id && bank_of(f_quad[i]) == bank && f_accept[i] <= cycle && (f_present[i] < 0 || f_present[i] >= cand_u[id] + 5))
            cand_contended[id] = 1;
        for (int i = 0; i < cand_list[bank].size(); i++)
          if (cand_list[bank][i] == id) begin
            cand_list[bank].delete(i);
            break;
          end
        if (cand_head[id] < 0) begin
          if (latency > lat_worst_any[bank]) lat_worst_any[bank] = latency;
          if (!cand_contended[id]) begin
            lat_samples[bank]++;
            if (latency > lat_worst[bank]) lat_worst[bank] = latency;
            if (latency < lat_best[bank]) lat_best[bank] = latency;
          end
        end else begin
          behind_samples[bank]++;
          if (latency > behind_worst_any[bank]) behind_worst_any[bank] = latency;
          if (!cand_contended[id]) begin
            behind_uncontended[bank]++;
            if (latency > behind_worst[bank]) behind_worst[bank] = latency;
          end
        end
        if (!cand_contended[id] && latency > lat_limit) begin
          error = $sformatf("bank %0d: unlock at edge %0d to grant of fragment %0d (tag 0x%03h) at edge %0d takes %0d cycles, limit %0d",
                            bank, cand_u[id], id, tag, cycle, latency, lat_limit);
          if (cand_head[id] >= 0)
            error = {error, $sformatf(", behind %s at the head of its quad", describe(cand_head[id]))};
          return 0;
        end
        cand_u[id] = -1;
      end
      return 1;
    endfunction

    // GRANT TAKEN
    function bit taken(int engine, bit [23:0] data, int cycle);
      int id;
      id = tag_owner[data[11:0]];
      if (id < 0 || f_state[id] != ST_GRANT || f_handle[id] != data[23:12] || f_taken[id] >= 0) begin
        error = $sformatf("engine %0d: grant 0x%06h taken that was not presented as such", engine, data);
        return 0;
      end
      f_taken[id] = cycle;
      eng_grants[engine]++;
      return 1;
    endfunction

    function void note_ready_low(int engine);
      for (int b = 0; b < 4; b++)
        for (int i = 0; i < cand_list[b].size(); i++)
          if (f_tag[cand_list[b][i]][11:10] == engine) cand_contended[cand_list[b][i]] = 1;
    endfunction

    // UNLOCK
    // Returns the fragment released, or -1 when the unlock is stale.
    function int unlock(int engine, bit [11:0] handle, int cycle);
      int bank;
      int slot;
      int gen;
      int id;
      int quad;
      bank = handle[11:10];
      slot = handle[9:3];
      gen = handle[2:0];
      eng_unlocks[engine]++;

      for (int i = 0; i < cand_list[bank].size(); i++) begin
        int w;
        w = cand_list[bank][i];
        if (cand_engine[w] != engine && cycle <= cand_u[w] + 2) cand_contended[w] = 1;
      end
      last_unlock_be[bank][engine] = cycle;

      id = (slot < n_lock) ? held[bank][slot] : -1;
      if (id < 0 || f_handle[id][2:0] != gen) begin
        stale++;
        stale_cycle = cycle;
        err_stale = 1;
        return -1;
      end

      quad = f_quad[id];
      n_out--;
      f_state[id] = ST_DONE;
      f_unlock[id] = cycle;
      held[bank][slot] = -1;
      held_count[bank]--;
      tag_owner[f_tag[id]] = -1;
      for (int p = 0; p < 4; p++) begin
        if (f_cover[id][p]) begin
          int pix;
          pix = quad * 4 + p;
          if (pix_q[pix][0] != id) begin
            error = $sformatf("model fault: unlocked fragment %0d not at the front of pixel %0d", id, pix);
            return -1;
          end
          void'(pix_q[pix].pop_front());
          last_unlock_pix[pix] = cycle;
        end
      end

      // the next fragment waiting on each freed pixel, when this unlock was its last pixel blocker
      for (int p = 0; p < 4; p++) begin
        int w;
        if (!f_cover[id][p] || pix_q[quad * 4 + p].size() == 0) continue;
        w = pix_q[quad * 4 + p][0];
        if (cand_u[w] < 0 && pixels_clear(w)) begin
          int lane;
          bit contended;
          lane = lane_index(quad);
          contended = 0;
          if (f_accept[w] > cycle - LAT_AGE) contended = 1;
          if (lane_waiting[lane] >= LANE_BACKLOG || lane_busy_last[lane] >= f_accept[w] - LAT_AGE) contended = 1;
          // another grant of this bank may take the grant register first, even one queued for a
          // stalled engine and never shown in the window
          if (bank_eligible(bank, -1, w) != 0 || bank_untaken(bank, -1) != 0) contended = 1;
          if (held_count[bank] + bank_eligible(bank, -1, w) > n_lock - 2) contended = 1;
          if (bank_eligible(bank, f_tag[w][11:10], w) + bank_untaken(bank, f_tag[w][11:10]) > 30) contended = 1;
          // other engines' unlocks to this bank may still be queued ahead in the unlock crossbar
          for (int e = 0; e < 4; e++)
            if (e != engine && last_unlock_be[bank][e] >= cycle - UNLOCK_BACKLOG) contended = 1;
          cand_u[w] = cycle;
          cand_engine[w] = engine;
          cand_contended[w] = contended;
          cand_head[w] = (quad_q[quad][0] == w) ? -1 : quad_q[quad][0];
          cand_list[bank].push_back(w);
        end
      end
      return id;
    endfunction

    // CONFLICT BOUNDS
    // hi: a covered pixel had a pending fragment, or one unlocked just before, at acceptance.
    // lo: a predecessor stayed pending until the lane had granted a fragment accepted at or
    // after this one, or until well after this one's acceptance, so it was still counted when this
    // one was entered.
    function void conflict_bounds(output int lo, output int hi);
      int lane_min[8];
      lo = 0;
      hi = 0;
      for (int l = 0; l < 8; l++) lane_min[l] = 1 << 30;
      for (int i = n_frags - 1; i >= epoch_start; i--) begin
        int lane;
        bit sure;
        lane = lane_index(f_quad[i]);
        if (f_present[i] >= 0 && f_present[i] < lane_min[lane]) lane_min[lane] = f_present[i];
        if (f_conflict_hi[i]) hi++;
        sure = 0;
        for (int p = 0; p < 4; p++) begin
          int pred;
          pred = f_pred[i][p];
          if (pred >= 0) begin
            if (f_unlock[pred] < 0 || f_unlock[pred] >= lane_min[lane] - 3 || f_unlock[pred] >= f_entered_by[i]) sure = 1;
          end
        end
        if (sure) lo++;
      end
    endfunction

    // DEBUG WINDOW EXPECTATIONS
    function int pixel_count(int quad, int p);
      return pix_q[quad * 4 + p].size();
    endfunction

    function string check_count_word(int quad, bit [63:0] word);
      if (word[63:42] != 0) return $sformatf("count word of quad 0x%02h: bits [63:42] = 0x%0h", quad, word[63:42]);
      if (^word[41:0] != 1'b0) return $sformatf("count word of quad 0x%02h: parity wrong (0x%011h)", quad, word[41:0]);
      for (int p = 0; p < 4; p++) begin
        int count;
        count = (word >> (7 * p)) & 7'h7F;
        if (count != pixel_count(quad, p))
          return $sformatf("count word of quad 0x%02h: pixel %0d count %0d, expected %0d", quad, p, count, pixel_count(quad, p));
      end
      if (word[40] != (quad_q[quad].size() != 0))
        return $sformatf("count word of quad 0x%02h: nonempty %0d, expected %0d", quad, word[40], quad_q[quad].size() != 0);
      if (!touched[quad] && word != 0) return $sformatf("count word of quad 0x%02h not written since reset reads 0x%011h", quad, word);
      return "";
    endfunction

    function string check_lock_entry(int bank, int slot, bit [63:0] word);
      int id;
      if (word[63:27] != 0) return $sformatf("lock entry %0d of bank %0d: bits [63:27] = 0x%0h", slot, bank, word[63:27]);
      if (slot >= n_lock) begin
        if (word != 0) return $sformatf("lock entry %0d of bank %0d beyond N_LOCK reads 0x%08h", slot, bank, word[31:0]);
        return "";
      end
      id = held[bank][slot];
      if (id < 0) begin
        if (word[0]) return $sformatf("lock entry %0d of bank %0d valid, expected free", slot, bank);
        return "";
      end
      if (word[0] != 1) return $sformatf("lock entry %0d of bank %0d free, expected fragment tag 0x%03h", slot, bank, f_tag[id]);
      if (word[1] != lane_of(f_quad[id])) return $sformatf("lock entry %0d of bank %0d: lane %0d", slot, bank, word[1]);
      if (word[6:2] != waddr_of(f_quad[id])) return $sformatf("lock entry %0d of bank %0d: word address %0d, expected %0d", slot, bank, word[6:2], waddr_of(f_quad[id]));
      if (word[10:7] != f_cover[id]) return $sformatf("lock entry %0d of bank %0d: cov 0x%0h, expected 0x%0h", slot, bank, word[10:7], f_cover[id]);
      if (word[13:11] != f_handle[id][2:0]) return $sformatf("lock entry %0d of bank %0d: gen %0d, expected %0d", slot, bank, word[13:11], f_handle[id][2:0]);
      if (word[25:14] != f_tag[id]) return $sformatf("lock entry %0d of bank %0d: tag 0x%03h, expected 0x%03h", slot, bank, word[25:14], f_tag[id]);
      if (word[26] != 0) return $sformatf("lock entry %0d of bank %0d: unsent set after its grant was presented", slot, bank);
      return "";
    endfunction

    // DRAIN CHECK
    function string check_drained();
      for (int i = epoch_start; i < n_frags; i++) begin
        if (f_state[i] != ST_DONE)
          return $sformatf("fragment %0d (tag 0x%03h, quad 0x%02h, cov 0x%0h, accepted at %0d) is %s", i, f_tag[i], f_quad[i],
                           f_cover[i], f_accept[i], f_state[i] == ST_WAIT ? "never granted" : "never unlocked");
      end
      return "";
    endfunction

  endclass

endpackage
