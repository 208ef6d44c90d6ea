`timescale 1ns/1ps

module foil_tb;

  import foil_model_pkg::*;

  // REGISTER MAP
  localparam logic [11:0] A_ID = 12'h000;
  localparam logic [11:0] A_CONFIG = 12'h004;
  localparam logic [11:0] A_CTRL = 12'h008;
  localparam logic [11:0] A_STATUS = 12'h00C;
  localparam logic [11:0] A_ERR = 12'h010;
  localparam logic [11:0] A_QUADS = 12'h020;
  localparam logic [11:0] A_CONFLICTS = 12'h024;
  localparam logic [11:0] A_STALE = 12'h028;
  localparam logic [11:0] A_SEQERR = 12'h02C;
  localparam logic [11:0] A_ENG_GRANTS = 12'h040;
  localparam logic [11:0] A_ENG_UNLOCKS = 12'h050;
  localparam logic [11:0] A_DBG_SEL = 12'h060;
  localparam logic [11:0] A_DBG_DATA0 = 12'h064;
  localparam logic [11:0] A_DBG_DATA1 = 12'h068;

  localparam int DBG_BOUND = 128;        // clk_axi cycles from AR to RVALID, any read
  localparam int SLVERR_BOUND = 8;       // clk_axi cycles from a core reset or AR to SLVERR
  localparam int CORE_SETTLE = 5;        // core edges for an asserted reset to reach the ports
  localparam int AXI_SETTLE = 4;         // clk_axi edges for an asserted reset to reach the ports
  localparam int UNLOCK_WAIT = 16;       // cycles an unlock may wait at its port, any traffic
  localparam int UNLOCK_CONTENTION = 8;  // cycles an engine may wait behind other engines' unlocks
  localparam int PIPELINE_EDGES = 10;    // unlock transfer to the next grant at its port, uncontended
  localparam int ARRIVAL_EDGES = 10;     // rasterizer transfer to a grant on arrival at its port, uncontended

  // GENERATOR MODES
  localparam int GEN_NONE = 0;
  localparam int GEN_RATED = 1;
  localparam int GEN_RANDOM = 2;

  // CLOCKS, RESETS AND SCAN
  real period_ns;
  logic clk_core;
  logic clk_axi;
  logic rst_core_n;
  logic rst_axi_n;
  logic scan_en;
  logic test_mode;
  logic [93:0] scan_in;
  wire [93:0] scan_out;

  // RASTERIZER PORTS
  logic [1:0] rast_valid;
  logic [1:0][47:0] rast_data;
  wire [1:0] rast_ready;

  // ENGINE PORTS
  wire [3:0] grant_valid;
  logic [3:0] grant_ready;
  wire [3:0][23:0] grant_data;
  logic [3:0] unlock_valid;
  logic [3:0][11:0] unlock_data;
  wire [3:0] unlock_ready;

  // AXI4-LITE
  logic [11:0] awaddr;
  logic awvalid;
  wire awready;
  logic [31:0] wdata;
  logic [3:0] wstrb;
  logic wvalid;
  wire wready;
  wire [1:0] bresp;
  wire bvalid;
  logic bready;
  logic [11:0] araddr;
  logic arvalid;
  wire arready;
  wire [31:0] rdata;
  wire [1:0] rresp;
  wire rvalid;
  logic rready;

  foil dut (
    .clk_core          (clk_core),
    .clk_axi           (clk_axi),
    .rst_core_n        (rst_core_n),
    .rst_axi_n         (rst_axi_n),
    .rast0_valid       (rast_valid[0]),
    .rast0_ready       (rast_ready[0]),
    .rast0_data        (rast_data[0]),
    .rast1_valid       (rast_valid[1]),
    .rast1_ready       (rast_ready[1]),
    .rast1_data        (rast_data[1]),
    .eng0_grant_valid  (grant_valid[0]),
    .eng0_grant_ready  (grant_ready[0]),
    .eng0_grant_data   (grant_data[0]),
    .eng0_unlock_valid (unlock_valid[0]),
    .eng0_unlock_ready (unlock_ready[0]),
    .eng0_unlock_data  (unlock_data[0]),
    .eng1_grant_valid  (grant_valid[1]),
    .eng1_grant_ready  (grant_ready[1]),
    .eng1_grant_data   (grant_data[1]),
    .eng1_unlock_valid (unlock_valid[1]),
    .eng1_unlock_ready (unlock_ready[1]),
    .eng1_unlock_data  (unlock_data[1]),
    .eng2_grant_valid  (grant_valid[2]),
    .eng2_grant_ready  (grant_ready[2]),
    .eng2_grant_data   (grant_data[2]),
    .eng2_unlock_valid (unlock_valid[2]),
    .eng2_unlock_ready (unlock_ready[2]),
    .eng2_unlock_data  (unlock_data[2]),
    .eng3_grant_valid  (grant_valid[3]),
    .eng3_grant_ready  (grant_ready[3]),
    .eng3_grant_data   (grant_data[3]),
    .eng3_unlock_valid (unlock_valid[3]),
    .eng3_unlock_ready (unlock_ready[3]),
    .eng3_unlock_data  (unlock_data[3]),
    .s_axi_awaddr      (awaddr),
    .s_axi_awvalid     (awvalid),
    .s_axi_awready     (awready),
    .s_axi_wdata       (wdata),
    .s_axi_wstrb       (wstrb),
    .s_axi_wvalid      (wvalid),
    .s_axi_wready      (wready),
    .s_axi_bresp       (bresp),
    .s_axi_bvalid      (bvalid),
    .s_axi_bready      (bready),
    .s_axi_araddr      (araddr),
    .s_axi_arvalid     (arvalid),
    .s_axi_arready     (arready),
    .s_axi_rdata       (rdata),
    .s_axi_rresp       (rresp),
    .s_axi_rvalid      (rvalid),
    .s_axi_rready      (rready),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );

  foil_model model;

  // RUN STATE
  string test_name;
  int seed;
  int stepping;                          // 0 the frozen RTL, 1 the next stepping
  int cyc;                               // core edges so far
  int axi_cyc;                           // clk_axi edges so far
  int max_cycles;
  int trace_from;
  int trace_to;
  bit finished = 0;
  event tick;
  int n_lock;

  // RESET TRACKING
  bit core_in_rst;
  int core_fall_cyc;
  int core_rise_cyc;
  bit axi_in_rst;
  int axi_fall_cyc;
  int axi_rise_cyc;
  int core_fall_axi;                     // clk_axi edge count when rst_core_n fell
  realtime core_fall_time;

  // RASTERIZER DRIVER
  typedef struct {
    bit v0;
    bit v1;
    logic [47:0] d0;
    logic [47:0] d1;
  } pair_t;

  pair_t pairq[$];
  bit [1:0] rast_xfer;
  int next_seq;
  int gen_mode;
  int gen_count;                         // fragments still to generate, -1 for no limit
  int gen_p_valid;
  int gen_p_same;
  int gen_p_swap;
  int gen_p_empty;
  int gen_p_full;
  int gen_quads[$];
  int gen_skew_engine;
  int gen_skew_pct;
  int gen_engine;                        // fixed engine, or -1
  int quad_busy[256];
  bit tag_used[4096];
  int tag_free[4][$];
  int accepted_total;
  int window_start;
  int window_end;
  int window_count;
  int ready_low_cycles;

  // ENGINE MODELS
  typedef struct {
    int due;
    logic [11:0] handle;
    int frag;                            // own grant, or -1 for an injected unlock
    bit hold;
  } unl_t;

  unl_t eng_out[4][$];
  bit [3:0] unl_xfer;
  int unl_cur_frag[4];
  int eng_stall_until[4];
  int eng_ready_pct[4];
  int eng_own_limit[4];
  int eng_outstanding[4];
  int eng_delay_min[4];
  int eng_delay_max[4];
  bit eng_hold[4];
  int last_unl_valid_cyc[4];
  int unl_wait[4];                        // cycles the presented unlock has waited
  int unl_wait_worst;
  int unl_wait_recent;                    // the same since a test last cleared it
  int last_unl_bank_cyc[4][4];            // last unlock transfer per engine and bank
  bit [3:0] g_prev_valid;
  bit [3:0] g_prev_xfer;
  logic [3:0][23:0] g_prev_data;
  int last_progress;
  bit progress_exempt;
  int grants_seen;
  int eng_taken[4];                       // grant transfers at each engine port

  // AXI MONITOR STATE
  bit axi_rd_busy;
  bit axi_wr_busy;
  int axi_ar_edge;
  int axi_ar_core;
  int ar_done_cyc;

  // ======================================================================
  // FAILURE AND FINISH
  // ======================================================================

  task automatic fail(input string reason);
    if (!finished) begin
      finished = 1;
      $display("[%0t] cycle %0d: %s", $realtime, cyc, reason);
      $display("BENCH FAIL %s: %s", test_name, reason);
      $finish;
    end
  endtask

  function automatic void fail_now(input string reason);
    if (!finished) begin
      finished = 1;
      $display("[%0t] cycle %0d: %s", $realtime, cyc, reason);
      $display("BENCH FAIL %s: %s", test_name, reason);
      $finish;
    end
  endfunction

  // ======================================================================
  // CLOCKS
  // ======================================================================

  initial begin
    period_ns = 1.25;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.25;
    clk_core = 0;
    clk_axi = 0;
    forever begin
      #(period_ns / 2.0);
      clk_core = 1;
      clk_axi = ~clk_axi;
      #(period_ns / 2.0);
      clk_core = 0;
    end
  end

  always @(posedge clk_axi) axi_cyc = axi_cyc + 1;

  // ======================================================================
  // TAGS AND FRAGMENTS
  // ======================================================================

  function automatic int tag_alloc(input int engine);
    int id;
    if (tag_free[engine].size() == 0) return -1;
    id = tag_free[engine].pop_front();
    tag_used[engine * 1024 + id] = 1;
    return engine * 1024 + id;
  endfunction

  function automatic void tag_release(input int tag);
    if (tag_used[tag]) begin
      tag_used[tag] = 0;
      tag_free[tag / 1024].push_back(tag % 1024);
    end
  endfunction

  function automatic int pick_engine();
    if (gen_engine >= 0) return gen_engine;
    if (gen_skew_engine >= 0) begin
      int other;
      if ($urandom_range(99) < gen_skew_pct) return gen_skew_engine;
      other = $urandom_range(2);
      return (gen_skew_engine + 1 + other) % 4;
    end
    return $urandom_range(3);
  endfunction

  function automatic logic [47:0] frag_data(input int quad, input int cov, input int seq, input int tag);
    logic [47:0] data;
    data[7:0] = quad[7:0];
    data[11:8] = cov[3:0];
    data[35:12] = seq[23:0];
    data[47:36] = tag[11:0];
    return data;
  endfunction

  // A new fragment with the next seq, or all ones when its engine has no free tag.
  function automatic logic [47:0] make_frag(input int quad, input int cov, input int engine);
    int tag;
    tag = tag_alloc(engine);
    if (tag < 0) return '1;
    quad_busy[quad]++;
    next_seq = (next_seq + 1) & 24'hFFFFFF;
    return frag_data(quad, cov, next_seq, tag);
  endfunction

  function automatic logic [47:0] make_frag_seq(input int quad, input int cov, input int engine, input int seq);
    int tag;
    tag = tag_alloc(engine);
    if (tag < 0) return '1;
    quad_busy[quad]++;
    return frag_data(quad, cov, seq, tag);
  endfunction

  function automatic int quad_of(input int bank, input int lane, input int waddr);
    // waddr is {qy[2:0], qx[2:1]}
    int qx;
    int qy;
    qx = (bank[0] << 3) | ((waddr & 3) << 1) | lane;
    qy = (bank[1] << 3) | ((waddr >> 2) & 7);
    return (qy << 4) | qx;
  endfunction

  function automatic int random_free_quad(input int exclude);
    for (int i = 0; i < 64; i++) begin
      int q;
      q = $urandom_range(255);
      if (quad_busy[q] == 0 && q != exclude) return q;
    end
    return -1;
  endfunction

  function automatic void push_pair(input bit v0, input logic [47:0] d0, input bit v1, input logic [47:0] d1);
    pair_t p;
    p.v0 = v0;
    p.v1 = v1;
    p.d0 = d0;
    p.d1 = d1;
    pairq.push_back(p);
  endfunction

  function automatic void push_one(input logic [47:0] d0);
    push_pair(1, d0, 0, '0);
  endfunction

  // ======================================================================
  // GENERATORS
  // ======================================================================

  function automatic void generate_pair();
    pair_t p;
    p.v0 = 0;
    p.v1 = 0;
    p.d0 = '0;
    p.d1 = '0;
    if (gen_count == 0) return;
    if (gen_mode == GEN_RATED) begin
      int q0;
      int q1;
      q0 = random_free_quad(-1);
      q1 = random_free_quad(q0);
      if (q0 < 0 || q1 < 0) return;
      p.d0 = make_frag(q0, 15, pick_engine());
      if (p.d0 === '1) return;
      p.d1 = make_frag(q1, 15, pick_engine());
      if (p.d1 === '1) begin
        drop_unsent(p.d0);
        return;
      end
      p.v0 = 1;
      p.v1 = 1;
    end else if (gen_mode == GEN_RANDOM) begin
      int q[2];
      int cov[2];
      for (int port = 0; port < 2; port++) begin
        if (gen_quads.size() != 0) q[port] = gen_quads[$urandom_range(gen_quads.size() - 1)];
        else q[port] = $urandom_range(255);
        if ($urandom_range(99) < gen_p_empty) cov[port] = 0;
        else if ($urandom_range(99) < gen_p_full) cov[port] = 15;
        else cov[port] = $urandom_range(15, 1);
      end
      if ($urandom_range(99) < gen_p_same) q[1] = q[0];
      p.v0 = $urandom_range(99) < gen_p_valid;
      p.v1 = $urandom_range(99) < gen_p_valid;
      if (p.v0 && p.v1 && q[0] == q[1] && $urandom_range(99) < gen_p_swap) begin
        // port 1 older, or equal seq
        int s;
        next_seq = (next_seq + 1) & 24'hFFFFFF;
        s = next_seq;
        if ($urandom_range(1) == 1) next_seq = (next_seq + 1) & 24'hFFFFFF;
        p.d1 = make_frag_seq(q[1], cov[1], pick_engine(), s);
        p.d0 = make_frag_seq(q[0], cov[0], pick_engine(), next_seq);
      end else begin
        if (p.v0) p.d0 = make_frag(q[0], cov[0], pick_engine());
        if (p.v1) p.d1 = make_frag(q[1], cov[1], pick_engine());
      end
      if (p.v0 && p.d0 === '1) p.v0 = 0;
      if (p.v1 && p.d1 === '1) p.v1 = 0;
      if (p.v0 == 0 && p.d0 !== '1 && p.d0 !== '0) drop_unsent(p.d0);
      if (p.v1 == 0 && p.d1 !== '1 && p.d1 !== '0) drop_unsent(p.d1);
      if (!p.v0 && !p.v1) return;
    end
    if (gen_count > 0) gen_count = gen_count - (p.v0 + p.v1 > 0 ? 1 : 0);
    pairq.push_back(p);
  endfunction

  function automatic void drop_unsent(input logic [47:0] data);
    tag_release(data[47:36]);
    if (quad_busy[data[7:0]] > 0) quad_busy[data[7:0]]--;
  endfunction

  // ======================================================================
  // CORE CYCLE: DRIVE AFTER EACH EDGE, SAMPLE BEFORE THE NEXT
  // ======================================================================

  function automatic bit engine_ready(input int e);
    if (!rst_core_n) return 0;
    if (cyc + 1 <= eng_stall_until[e]) return 0;
    if (eng_own_limit[e] > 0 && eng_outstanding[e] >= eng_own_limit[e]) return 0;
    if (eng_ready_pct[e] < 100 && $urandom_range(99) >= eng_ready_pct[e]) return 0;
    return 1;
  endfunction

  function automatic void engines_reset();
    for (int e = 0; e < 4; e++) begin
      eng_out[e].delete();
      eng_outstanding[e] = 0;
      unl_cur_frag[e] = -1;
    end
  endfunction

  function automatic void drive_phase();
    // rasterizer ports
    if (rast_xfer[0]) rast_valid[0] = 0;
    if (rast_xfer[1]) rast_valid[1] = 0;
    rast_xfer = 0;
    if (!rast_valid[0] && !rast_valid[1]) begin
      if (pairq.size() == 0 && gen_mode != GEN_NONE) generate_pair();
      if (pairq.size() != 0) begin
        pair_t p;
        p = pairq.pop_front();
        rast_valid[0] = p.v0;
        rast_valid[1] = p.v1;
        rast_data[0] = p.v0 ? p.d0 : '0;
        rast_data[1] = p.v1 ? p.d1 : '0;
      end
    end

    // engines
    for (int e = 0; e < 4; e++) begin
      if (unl_xfer[e]) unlock_valid[e] = 0;
      if (!rst_core_n) begin
        unlock_valid[e] = 0;
        grant_ready[e] = 0;
        continue;
      end
      grant_ready[e] = engine_ready(e);
      if (!unlock_valid[e]) begin
        int pick;
        pick = -1;
        for (int i = 0; i < eng_out[e].size(); i++) begin
          if (!eng_out[e][i].hold && eng_out[e][i].due <= cyc + 1) begin
            if (pick < 0 || eng_out[e][i].due < eng_out[e][pick].due) pick = i;
          end
        end
        if (pick >= 0) begin
          unlock_valid[e] = 1;
          unlock_data[e] = eng_out[e][pick].handle;
          unl_cur_frag[e] = eng_out[e][pick].frag;
          eng_out[e].delete(pick);
        end
      end
    end
    unl_xfer = 0;
  endfunction

  function automatic void schedule_unlock(input int e, input int id, input int edge_cyc);
    unl_t u;
    u.handle = model.f_handle[id];
    u.frag = id;
    u.hold = eng_hold[e];
    if (eng_delay_max[e] > eng_delay_min[e]) u.due = edge_cyc + $urandom_range(eng_delay_max[e], eng_delay_min[e]);
    else u.due = edge_cyc + eng_delay_min[e];
    eng_out[e].push_back(u);
  endfunction

  function automatic void free_fragment(input int id);
    tag_release(model.f_tag[id]);
    if (quad_busy[model.f_quad[id]] > 0) quad_busy[model.f_quad[id]]--;
  endfunction

  // A core reset drops every fragment that was accepted. Tags and quads held by fragments still
  // presented or queued at the rasterizer stay in use.
  function automatic void bench_core_reset();
    bit keep[4096];
    model.reset_epoch(cyc);
    engines_reset();
    for (int t = 0; t < 4096; t++) keep[t] = 0;
    for (int q = 0; q < 256; q++) quad_busy[q] = 0;
    for (int port = 0; port < 2; port++)
      if (rast_valid[port] && !rast_xfer[port]) begin
        keep[rast_data[port][47:36]] = 1;
        quad_busy[rast_data[port][7:0]]++;
      end
    foreach (pairq[i]) begin
      if (pairq[i].v0) begin
        keep[pairq[i].d0[47:36]] = 1;
        quad_busy[pairq[i].d0[7:0]]++;
      end
      if (pairq[i].v1) begin
        keep[pairq[i].d1[47:36]] = 1;
        quad_busy[pairq[i].d1[7:0]]++;
      end
    end
    for (int t = 0; t < 4096; t++)
      if (tag_used[t] && !keep[t]) tag_release(t);
  endfunction

  function automatic void sample_phase();
    bit in_core_reset;
    bit core_quiet;

    // reset edges
    if (!rst_core_n && !core_in_rst) begin
      core_in_rst = 1;
      core_fall_cyc = cyc;
      bench_core_reset();
    end else if (rst_core_n && core_in_rst) begin
      core_in_rst = 0;
      core_rise_cyc = cyc;
    end
    in_core_reset = core_in_rst;
    core_quiet = core_in_rst ? cyc >= core_fall_cyc + CORE_SETTLE : cyc <= core_rise_cyc + 1 && core_rise_cyc >= core_fall_cyc + 2;

    // port checks during and after a core reset
    if (rast_ready[0] !== rast_ready[1] && !(core_in_rst && !core_quiet))
      fail_now($sformatf("rast0_ready %b and rast1_ready %b differ", rast_ready[0], rast_ready[1]));
    if (core_quiet) begin
      if (rast_ready !== 2'b00) fail_now("rasterizer ready while the core domain is in reset");
      if (unlock_ready !== 4'b0000) fail_now($sformatf("unlock_ready %b while the core domain is in reset", unlock_ready));
      if (grant_valid !== 4'b0000) fail_now($sformatf("grant_valid %b while the core domain is in reset", grant_valid));
    end
    if (!core_in_rst && cyc <= core_rise_cyc + 6 && rast_ready !== 2'b00)
      fail_now($sformatf("rasterizer ready %0d cycles after rst_core_n rose", cyc - core_rise_cyc + 1));
    if (!core_in_rst && cyc > core_rise_cyc + 6 && (^rast_ready === 1'bx || ^grant_valid === 1'bx || ^unlock_ready === 1'bx))
      fail_now("unknown value on a core port after reset");

    // grants: presentation and transfer
    for (int e = 0; e < 4; e++) begin
      if (in_core_reset) begin
        g_prev_valid[e] = 0;
        g_prev_xfer[e] = 0;
        continue;
      end
      if (grant_valid[e]) begin
        if (!g_prev_valid[e] || g_prev_xfer[e]) begin
          if (!model.present(e, grant_data[e], cyc)) fail_now(model.error);
          last_progress = cyc;
          grants_seen++;
        end else if (grant_data[e] !== g_prev_data[e]) begin
          fail_now($sformatf("engine %0d: grant data changed from 0x%06h to 0x%06h before its transfer", e, g_prev_data[e], grant_data[e]));
        end
        if (grant_ready[e]) begin
          int id;
          if (!model.taken(e, grant_data[e], cyc + 1)) fail_now(model.error);
          id = model.tag_owner[grant_data[e][11:0]];
          eng_outstanding[e]++;
          eng_taken[e]++;
          schedule_unlock(e, id, cyc + 1);
        end
      end else if (g_prev_valid[e] && !g_prev_xfer[e] && cyc > core_rise_cyc + 1) begin
        fail_now($sformatf("engine %0d: grant_valid fell before its transfer", e));
      end
      if (!grant_ready[e]) model.note_ready_low(e);
      g_prev_valid[e] = grant_valid[e];
      g_prev_xfer[e] = grant_valid[e] && grant_ready[e];
      g_prev_data[e] = grant_data[e];
    end

    // unlocks
    if (cyc >= trace_from && cyc <= trace_to)
      $display("trace %0d: unlock valid %b ready %b data %03h %03h %03h %03h, grant valid %b ready %b, rast valid %b ready %b",
               cyc, unlock_valid, unlock_ready, unlock_data[0], unlock_data[1], unlock_data[2], unlock_data[3], grant_valid,
               grant_ready, rast_valid, rast_ready);
    for (int e = 0; e < 4; e++) begin
      if (unlock_valid[e]) last_unl_valid_cyc[e] = cyc;
      unl_wait[e] = (unlock_valid[e] && !unlock_ready[e] && !in_core_reset) ? unl_wait[e] + 1 : 0;
      if (unl_wait[e] > unl_wait_worst) unl_wait_worst = unl_wait[e];
      if (unl_wait[e] > unl_wait_recent) unl_wait_recent = unl_wait[e];
      if (unl_wait[e] > UNLOCK_WAIT)
        fail_now($sformatf("engine %0d: unlock 0x%03h not taken in %0d cycles", e, unlock_data[e], UNLOCK_WAIT));
    end
    for (int e = 0; e < 4; e++) begin
      if (in_core_reset) continue;
      if (unlock_valid[e] && unlock_ready[e]) begin
        int id;
        id = model.unlock(e, unlock_data[e], cyc + 1);
        if (model.error != "") fail_now(model.error);
        if (unl_cur_frag[e] >= 0) begin
          if (id != unl_cur_frag[e])
            fail_now($sformatf("engine %0d: own unlock of fragment %0d (handle 0x%03h) judged stale by the model", e, unl_cur_frag[e], unlock_data[e]));
          eng_outstanding[e]--;
        end
        if (id >= 0) free_fragment(id);
        last_unl_bank_cyc[e][unlock_data[e][11:10]] = cyc + 1;
        unl_xfer[e] = 1;
        last_progress = cyc;
      end else if (unlock_valid[e] && !unlock_ready[e] && cyc > core_rise_cyc + 8) begin
        // Low only while other engines' unlocks go ahead to a bank that this engine's current or
        // recent unlocks address, since a waiting unlock holds the port.
        bit contended;
        int bank;
        bank = unlock_data[e][11:10];
        contended = 0;
        for (int b = 0; b < 4; b++)
          if (b == bank || last_unl_bank_cyc[e][b] >= cyc - UNLOCK_CONTENTION)
            for (int o = 0; o < 4; o++)
              if (o != e && (last_unl_bank_cyc[o][b] >= cyc - UNLOCK_CONTENTION || (unlock_valid[o] && unlock_data[o][11:10] == b)))
                contended = 1;
        if (!contended)
          fail_now($sformatf("engine %0d: unlock_ready low with no other engine's unlock to its banks in %0d cycles (bank %0d)", e,
                             UNLOCK_CONTENTION, bank));
      end
    end

    // rasterizer transfers, in acceptance order
    if (rast_valid[0] && rast_ready[0]) rast_xfer[0] = 1;
    if (rast_valid[1] && rast_ready[1]) rast_xfer[1] = 1;
    if (rast_valid != 0 && rast_ready[0] !== 1'b1 && !in_core_reset) ready_low_cycles++;
    if (rast_xfer != 0) begin
      int order[2];
      int n;
      n = 0;
      if (rast_xfer == 2'b11 && rast_data[0][7:0] == rast_data[1][7:0] &&
          foil_model::seq_older(rast_data[1][35:12], rast_data[0][35:12])) begin
        order[0] = 1;
        order[1] = 0;
        n = 2;
      end else begin
        if (rast_xfer[0]) order[n++] = 0;
        if (rast_xfer[1]) order[n++] = 1;
      end
      for (int i = 0; i < n; i++) begin
        int port;
        port = order[i];
        accepted_total++;
        if (cyc + 1 > window_start && cyc + 1 <= window_end) window_count++;
        if (in_core_reset) begin
          drop_unsent(rast_data[port]);
        end else begin
          if (model.accept(port, rast_data[port], cyc + 1) < 0) fail_now(model.error);
        end
      end
      last_progress = cyc;
    end

    // watchdogs
    if (cyc >= max_cycles) fail_now($sformatf("watchdog: %0d cycles", cyc));
    if (!progress_exempt && model.n_out > 0 && cyc - last_progress > 3000)
      fail_now($sformatf("no grant, unlock or acceptance for 3000 cycles with %0d fragments outstanding (%0d waiting)",
                         model.n_out, model.n_wait));
  endfunction

  initial begin
    cyc = 0;
    axi_cyc = 0;
    forever begin
      @(posedge clk_core);
      cyc = cyc + 1;
      #(period_ns * 0.25);
      drive_phase();
      #(period_ns * 0.5);
      sample_phase();
      -> tick;
    end
  end

  task automatic wait_cycles(input int n);
    repeat (n) @(tick);
  endtask

  // ======================================================================
  // AXI4-LITE MASTER
  // ======================================================================

  task automatic axi_drive_point();
    @(posedge clk_axi);
    #(period_ns * 0.5);
  endtask

  task automatic axi_sample_point();
    #(period_ns);
  endtask

  // AXI monitor: readies low in reset, responses only when asked for.
  always @(posedge clk_axi) begin
    #(period_ns * 1.5);
    if (!rst_axi_n && !axi_in_rst) begin
      axi_in_rst = 1;
      axi_fall_cyc = axi_cyc;
    end else if (rst_axi_n && axi_in_rst) begin
      axi_in_rst = 0;
      axi_rise_cyc = axi_cyc;
    end
    if (axi_in_rst ? axi_cyc >= axi_fall_cyc + AXI_SETTLE : axi_cyc <= axi_rise_cyc + 1 && axi_rise_cyc >= axi_fall_cyc + 2) begin
      if (awready !== 0 || wready !== 0 || arready !== 0 || bvalid !== 0 || rvalid !== 0)
        fail_now($sformatf("AXI ready or response valid while the AXI domain is in reset (%0d clk_axi edges after rst_axi_n fell): awready %b wready %b arready %b bvalid %b rvalid %b",
                           axi_cyc - axi_fall_cyc, awready, wready, arready, bvalid, rvalid));
    end
    if (!axi_in_rst && axi_cyc > axi_rise_cyc + 1) begin
      if (rvalid === 1'b1 && !axi_rd_busy) fail_now("RVALID with no read outstanding");
      if (bvalid === 1'b1 && !axi_wr_busy) fail_now("BVALID with no write outstanding");
      if (^{awready, wready, arready, bvalid, rvalid} === 1'bx) fail_now("unknown value on an AXI handshake after reset");
    end
  end

  task automatic axi_read_body(input logic [11:0] addr, output logic [31:0] data, output logic [1:0] resp,
                               output int latency, output bit aborted);
    int ar_edge;
    bit seen;
    int rready_pct;
    aborted = 0;
    data = 0;
    resp = 0;
    latency = 0;
    seen = 0;
    rready_pct = ($urandom_range(3) == 0) ? 60 : 100;
    axi_drive_point();
    araddr = addr;
    arvalid = 1;
    rready = 0;
    forever begin
      axi_sample_point();
      if (!rst_axi_n) begin
        aborted = 1;
        break;
      end
      if (arready === 1'b1) begin
        ar_edge = axi_cyc + 1;
        axi_ar_edge = ar_edge;
        axi_ar_core = cyc + 1;
        axi_rd_busy = 1;
        break;
      end
      if (axi_cyc > axi_rise_cyc + 64 && rst_core_n === 1'b1 && axi_cyc > 200)
        ;
      axi_drive_point();
    end
    axi_drive_point();
    arvalid = 0;
    if (aborted) begin
      axi_rd_busy = 0;
      return;
    end
    forever begin
      rready = ($urandom_range(99) < rready_pct);
      axi_sample_point();
      if (!rst_axi_n) begin
        aborted = 1;
        break;
      end
      if (rvalid === 1'b1 && !seen) begin
        seen = 1;
        latency = axi_cyc - ar_edge;
      end
      if (rvalid === 1'b1 && rready) begin
        data = rdata;
        resp = rresp;
        break;
      end
      if (!seen && axi_cyc - ar_edge > DBG_BOUND)
        fail($sformatf("read of 0x%03h: no RVALID within %0d clk_axi cycles of AR", addr, DBG_BOUND));
      axi_drive_point();
    end
    axi_drive_point();
    rready = 0;
    axi_rd_busy = 0;
  endtask

  // order: 0 AW and W together, 1 AW first, 2 W first
  task automatic axi_write_body(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb, input int order,
                                output logic [1:0] resp, output bit aborted);
    bit aw_done;
    bit w_done;
    int gap;
    int start;
    aborted = 0;
    resp = 0;
    aw_done = 0;
    w_done = 0;
    gap = $urandom_range(3);
    axi_drive_point();
    start = axi_cyc;
    axi_wr_busy = 1;
    bready = 0;
    if (order != 2) begin
      awaddr = addr;
      awvalid = 1;
    end
    if (order != 1) begin
      wdata = data;
      wstrb = strb;
      wvalid = 1;
    end
    forever begin
      axi_sample_point();
      if (!rst_axi_n) begin
        aborted = 1;
        break;
      end
      if (awvalid && awready === 1'b1) aw_done = 1;
      if (wvalid && wready === 1'b1) w_done = 1;
      if (bvalid === 1'b1 && !(aw_done && w_done) && !(awvalid && awready === 1'b1) && !(wvalid && wready === 1'b1))
        fail($sformatf("write of 0x%03h: BVALID before AW and W were taken", addr));
      if (aw_done && w_done) break;
      if (axi_cyc - start > DBG_BOUND) fail($sformatf("write of 0x%03h: AW or W not taken within %0d cycles", addr, DBG_BOUND));
      axi_drive_point();
      if (aw_done) awvalid = 0;
      if (w_done) wvalid = 0;
      if (order == 1 && aw_done && !w_done && !wvalid && axi_cyc - start > gap) begin
        wdata = data;
        wstrb = strb;
        wvalid = 1;
      end
      if (order == 2 && !aw_done && !awvalid && (w_done || axi_cyc - start > gap + 2)) begin
        awaddr = addr;
        awvalid = 1;
      end
    end
    axi_drive_point();
    awvalid = 0;
    wvalid = 0;
    if (!aborted) begin
      forever begin
        bready = ($urandom_range(3) != 0);
        axi_sample_point();
        if (!rst_axi_n) begin
          aborted = 1;
          break;
        end
        if (bvalid === 1'b1 && bready) begin
          resp = bresp;
          break;
        end
        if (axi_cyc - start > DBG_BOUND) fail($sformatf("write of 0x%03h: no BVALID within %0d cycles", addr, DBG_BOUND));
        axi_drive_point();
      end
      axi_drive_point();
    end
    bready = 0;
    axi_wr_busy = 0;
  endtask

  // One process runs each AXI channel, so that the protocol code exists once and callers only post
  // a request and wait for its answer.
  bit rd_go = 0;
  logic [11:0] rd_addr;
  logic [31:0] rd_data;
  logic [1:0] rd_resp;
  int rd_latency;
  bit rd_aborted;
  bit wr_go = 0;
  int write_order = 0;                   // AW with W, AW first, W first, in turn
  logic [11:0] wr_addr;
  logic [31:0] wr_data;
  logic [3:0] wr_strb;
  int wr_order;
  logic [1:0] wr_resp;
  bit wr_aborted;

  initial begin
    forever begin
      wait (rd_go === 1'b1);
      axi_read_body(rd_addr, rd_data, rd_resp, rd_latency, rd_aborted);
      rd_go = 0;
    end
  end

  initial begin
    forever begin
      wait (wr_go === 1'b1);
      axi_write_body(wr_addr, wr_data, wr_strb, wr_order, wr_resp, wr_aborted);
      wr_go = 0;
    end
  end

  task automatic axi_read(input logic [11:0] addr, output logic [31:0] data, output logic [1:0] resp,
                          output int latency, output bit aborted);
    rd_addr = addr;
    rd_go = 1;
    wait (rd_go === 1'b0);
    data = rd_data;
    resp = rd_resp;
    latency = rd_latency;
    aborted = rd_aborted;
  endtask

  task automatic axi_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb, input int order,
                           output logic [1:0] resp, output bit aborted);
    wr_addr = addr;
    wr_data = data;
    wr_strb = strb;
    wr_order = order;
    wr_go = 1;
    wait (wr_go === 1'b0);
    resp = wr_resp;
    aborted = wr_aborted;
  endtask

  task automatic reg_read(input logic [11:0] addr, output logic [31:0] data);
    logic [1:0] resp;
    int latency;
    bit aborted;
    axi_read(addr, data, resp, latency, aborted);
    if (aborted) fail($sformatf("read of 0x%03h aborted by an AXI reset", addr));
    if (resp != 2'b00) fail($sformatf("read of 0x%03h answered with response %0d", addr, resp));
  endtask

  task automatic reg_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb = 4'hF);
    logic [1:0] resp;
    bit aborted;
    axi_write(addr, data, strb, write_order, resp, aborted);
    write_order = (write_order + 1) % 3;
    if (aborted) fail($sformatf("write of 0x%03h aborted by an AXI reset", addr));
    if (resp != 2'b00) fail($sformatf("write of 0x%03h answered with response %0d", addr, resp));
  endtask

  task automatic expect_reg(input logic [11:0] addr, input logic [31:0] expected, input string what);
    logic [31:0] data;
    reg_read(addr, data);
    if (data !== expected) fail($sformatf("%s: register 0x%03h reads 0x%08h, expected 0x%08h", what, addr, data, expected));
  endtask

  task automatic dbg_read(input int kind, input int bank, input int index, output logic [63:0] word);
    logic [31:0] low;
    logic [31:0] high;
    reg_write(A_DBG_SEL, (kind << 12) | (bank << 8) | index);
    reg_read(A_DBG_DATA0, low);
    reg_read(A_DBG_DATA1, high);
    word = {high, low};
  endtask

  task automatic check_count_word(input int quad);
    logic [63:0] word;
    string msg;
    dbg_read(0, foil_model::bank_of(quad), foil_model::lane_of(quad) * 32 + foil_model::waddr_of(quad), word);
    msg = model.check_count_word(quad, word);
    if (msg != "") fail(msg);
  endtask

  task automatic check_lock_entry(input int bank, input int slot);
    logic [63:0] word;
    string msg;
    dbg_read(1, bank, slot, word);
    msg = model.check_lock_entry(bank, slot, word);
    if (msg != "") fail(msg);
  endtask

  // ======================================================================
  // SEQUENCING HELPERS
  // ======================================================================

  task automatic core_reset_pulse(input int cycles);
    rst_core_n = 0;
    wait_cycles(cycles);
    rst_core_n = 1;
  endtask

  task automatic read_config();
    logic [31:0] data;
    reg_read(A_CONFIG, data);
    n_lock = data[7:0];
    if (n_lock < 48 || n_lock > 96) fail($sformatf("CONFIG.N_LOCK %0d outside 48 to 96", n_lock));
    if (data[15:8] != 4) fail($sformatf("CONFIG banks %0d, expected 4", data[15:8]));
    if (data[23:16] != 0) fail($sformatf("CONFIG bits [23:16] = 0x%02h", data[23:16]));
    if (data[31:24] != 0) fail($sformatf("CONFIG bits [31:24] = 0x%02h", data[31:24]));
    model.n_lock = n_lock;
  endtask

  function automatic bit rast_idle();
    return pairq.size() == 0 && rast_valid == 0;
  endfunction

  function automatic int engines_pending();
    int count;
    count = 0;
    for (int e = 0; e < 4; e++) count += eng_out[e].size() + unlock_valid[e];
    return count;
  endfunction

  // Every accepted fragment granted and unlocked, then a few cycles for the pipelines to empty.
  task automatic wait_drain(input int timeout, input string what);
    int start;
    start = cyc;
    while (!(rast_idle() && model.n_out == 0 && engines_pending() == 0)) begin
      if (cyc - start > timeout) begin
        string msg;
        msg = model.check_drained();
        fail($sformatf("%s: not drained after %0d cycles (%0d outstanding, %0d waiting): %s", what, timeout,
                       model.n_out, model.n_wait, msg));
      end
      @(tick);
    end
    wait_cycles(40);
    begin
      string msg;
      msg = model.check_drained();
      if (msg != "") fail({what, ": ", msg});
    end
  endtask

  task automatic wait_presented(input int count_target, input int timeout, input string what);
    int start;
    start = cyc;
    while (grants_seen < count_target) begin
      if (cyc - start > timeout) fail($sformatf("%s: only %0d of %0d grants after %0d cycles", what, grants_seen, count_target, timeout));
      @(tick);
    end
  endtask

  task automatic wait_rast_idle(input int timeout);
    int start;
    start = cyc;
    while (!rast_idle()) begin
      if (cyc - start > timeout) fail($sformatf("rasterizer not idle after %0d cycles", timeout));
      @(tick);
    end
  endtask

  function automatic void engines_default();
    for (int e = 0; e < 4; e++) begin
      eng_stall_until[e] = 0;
      eng_ready_pct[e] = 100;
      eng_own_limit[e] = 0;
      eng_delay_min[e] = 48;
      eng_delay_max[e] = 48;
      eng_hold[e] = 0;
    end
  endfunction

  function automatic void release_engine(input int e);
    eng_hold[e] = 0;
    foreach (eng_out[e][i]) begin
      if (eng_out[e][i].hold) begin
        eng_out[e][i].hold = 0;
        eng_out[e][i].due = cyc + 1;
      end
    end
  endfunction

  function automatic void release_all();
    for (int e = 0; e < 4; e++) release_engine(e);
  endfunction

  // Release the held unlock of one fragment at a given edge.
  function automatic bit release_frag(input int id, input int due);
    for (int e = 0; e < 4; e++)
      foreach (eng_out[e][i])
        if (eng_out[e][i].frag == id) begin
          eng_out[e][i].hold = 0;
          eng_out[e][i].due = due;
          return 1;
        end
    return 0;
  endfunction

  function automatic void inject_unlock(input int e, input logic [11:0] handle, input int due);
    unl_t u;
    u.due = due;
    u.handle = handle;
    u.frag = -1;
    u.hold = 0;
    eng_out[e].push_back(u);
  endfunction

  function automatic int frag_of_tag(input logic [47:0] data);
    return model.tag_owner[data[47:36]];
  endfunction

  // Send one fragment on port 0 and return the model's id once accepted.
  task automatic send_one(input logic [47:0] data, output int id);
    int start;
    push_one(data);
    start = cyc;
    id = -1;
    while (id < 0) begin
      @(tick);
      if (model.tag_owner[data[47:36]] >= 0 && model.f_tag[model.tag_owner[data[47:36]]] == data[47:36] &&
          model.f_state[model.tag_owner[data[47:36]]] != ST_DONE)
        id = model.tag_owner[data[47:36]];
      if (cyc - start > 2000) fail("fragment not accepted within 2000 cycles");
    end
  endtask

  task automatic wait_state(input int id, input int state, input int timeout, input string what);
    int start;
    start = cyc;
    while (model.f_state[id] != state || (state == ST_GRANT && model.f_taken[id] < 0)) begin
      if (cyc - start > timeout) fail($sformatf("%s: fragment %0d (tag 0x%03h) still in state %0d after %0d cycles",
                                                what, id, model.f_tag[id], model.f_state[id], timeout));
      @(tick);
    end
  endtask

  // Counters and ERR against the model, with the design drained.
  task automatic check_counters(input string what);
    logic [31:0] data;
    logic [31:0] conflicts;
    int lo;
    int hi;
    expect_reg(A_QUADS, model.quads, {what, " QUADS"});
    expect_reg(A_STALE, model.stale, {what, " STALE_UNLOCKS"});
    expect_reg(A_SEQERR, model.seq_errors, {what, " SEQ_ERRORS"});
    for (int e = 0; e < 4; e++) begin
      expect_reg(A_ENG_GRANTS + 4 * e, model.eng_grants[e], $sformatf("%s ENG_GRANTS[%0d]", what, e));
      expect_reg(A_ENG_UNLOCKS + 4 * e, model.eng_unlocks[e], $sformatf("%s ENG_UNLOCKS[%0d]", what, e));
    end
    model.conflict_bounds(lo, hi);
    reg_read(A_CONFLICTS, conflicts);
    if (conflicts < lo || conflicts > hi) fail($sformatf("%s: CONFLICTS %0d outside %0d to %0d", what, conflicts, lo, hi));
    expect_reg(A_ERR, {28'd0, 1'b0, model.err_stale, model.err_seq1, model.err_seq0}, {what, " ERR"});
    reg_read(A_STATUS, data);
    if (data[0] !== 1'b1 || data[1] !== 1'b0) fail($sformatf("%s: STATUS 0x%08h with the design drained", what, data));
    $display("[%0d] %s: QUADS %0d CONFLICTS %0d (%0d to %0d) STALE %0d", cyc, what, model.quads, conflicts, lo, hi, model.stale);
  endtask

  task automatic clear_err();
    reg_write(A_ERR, 32'hF);
    model.err_seq0 = 0;
    model.err_seq1 = 0;
    model.err_stale = 0;
  endtask

  function automatic void print_latency();
    for (int b = 0; b < 4; b++) begin
      if (model.lat_samples[b] != 0)
        $display("latency bank %0d: worst %0d cycles, best %0d, %0d uncontended samples (worst with contention %0d)",
                 b, model.lat_worst[b], model.lat_best[b], model.lat_samples[b], model.lat_worst_any[b]);
      else
        $display("latency bank %0d: no uncontended sample (worst with contention %0d)", b, model.lat_worst_any[b]);
    end
    for (int b = 0; b < 4; b++)
      $display("latency bank %0d: %0d samples behind a head of the quad, %0d uncontended, worst uncontended %0d (worst with contention %0d)",
               b, model.behind_samples[b], model.behind_uncontended[b], model.behind_worst[b], model.behind_worst_any[b]);
  endfunction

  // ======================================================================
  // TESTS
  // ======================================================================

  `include "foil_tb_tests.svh"

  // ======================================================================
  // MAIN
  // ======================================================================

  initial begin
    finished = 0;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    // No register tells the steppings apart, so the plusarg names the design under test.
    if (!$value$plusargs("stepping=%d", stepping)) stepping = 0;
    if (!$value$plusargs("trace_from=%d", trace_from)) trace_from = 1 << 30;
    if (!$value$plusargs("trace_to=%d", trace_to)) trace_to = 1 << 30;
    void'($urandom(seed));
    // The model waives its quad-order check in stepping 1 for a grant whose pixels were clear when
    // its arrival was examined, because that stepping grants such an arrival past its quad's list.
    model = new(stepping);
    max_cycles = 60000;
    rst_core_n = 0;
    rst_axi_n = 0;
    core_in_rst = 1;
    core_fall_cyc = 0;
    core_rise_cyc = 0;
    axi_in_rst = 1;
    axi_fall_cyc = 0;
    axi_rise_cyc = 0;
    scan_en = 0;
    test_mode = 0;
    scan_in = '0;
    rast_valid = 0;
    rast_data = '0;
    rast_xfer = 0;
    grant_ready = 0;
    unlock_valid = 0;
    unlock_data = '0;
    unl_xfer = 0;
    awaddr = 0;
    awvalid = 0;
    wdata = 0;
    wstrb = 0;
    wvalid = 0;
    bready = 0;
    araddr = 0;
    arvalid = 0;
    rready = 0;
    axi_rd_busy = 0;
    axi_wr_busy = 0;
    rd_go = 0;
    wr_go = 0;
    next_seq = $urandom_range(24'hFFFFFF);
    gen_mode = GEN_NONE;
    gen_count = -1;
    gen_p_valid = 100;
    gen_p_same = 0;
    gen_p_swap = 0;
    gen_p_empty = 0;
    gen_p_full = 30;
    gen_skew_engine = -1;
    gen_skew_pct = 0;
    gen_engine = -1;
    accepted_total = 0;
    window_start = 1 << 30;
    window_end = 1 << 30;
    window_count = 0;
    ready_low_cycles = 0;
    unl_wait_worst = 0;
    unl_wait_recent = 0;
    progress_exempt = 0;
    last_progress = 0;
    grants_seen = 0;
    for (int e = 0; e < 4; e++) eng_taken[e] = 0;
    n_lock = 64;
    for (int q = 0; q < 256; q++) quad_busy[q] = 0;
    for (int t = 0; t < 4096; t++) tag_used[t] = 0;
    for (int e = 0; e < 4; e++) begin
      tag_free[e].delete();
      for (int i = 0; i < 1024; i++) tag_free[e].push_back((i * 389 + seed) % 1024);
      last_unl_valid_cyc[e] = -100;
      unl_wait[e] = 0;
      for (int b = 0; b < 4; b++) last_unl_bank_cyc[e][b] = -100;
      unl_cur_frag[e] = -1;
      eng_outstanding[e] = 0;
    end
    g_prev_valid = 0;
    g_prev_xfer = 0;
    g_prev_data = '0;
    engines_default();
    $display("foil_tb: test %s seed %0d stepping %0d period %0.3f ns", test_name, seed, stepping, period_ns);
    if (stepping != 0 && stepping != 1) fail($sformatf("stepping %0d: only 0 and 1 exist", stepping));

    // power-on reset, both domains
    #(period_ns * 20.3);
    rst_axi_n = 1;
    rst_core_n = 1;
    wait_cycles(12);
    read_config();
    $display("N_LOCK %0d", n_lock);

    case (test_name)
      "workload": test_workload();
      "chains": test_chains();
      "stalls": test_stalls();
      "tablefull": test_tablefull();
      "stale": test_stale();
      "axi": test_axi();
      "resets": test_resets();
      "resets_cross": test_resets_cross();
      "directed": test_directed();
      "random": test_random();
      "murphi": test_murphi();
      "turns": test_turns();
      "arrival_grant": test_arrival_grant();
      "eco_wait_queue_full": test_eco_wait_queue_full();
      "eco_no_credit": test_eco_no_credit();
      "eco_last_entry": test_eco_last_entry();
      "eco_latency_behind_head": test_eco_latency_behind_head();
      "eco_empty_cover": test_eco_empty_cover();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    // A fail() in the last time step of a test returns here before its $finish takes effect, so
    // the pass verdict is printed only when there was no failure.
    if (!finished) begin
      print_latency();
      $display("FIGURE cycles %0d", cyc);
      $display("accepted %0d fragments, %0d grants, longest unlock wait at a port %0d cycles", accepted_total, grants_seen,
               unl_wait_worst);
      $display("grants shown ahead of an older blocked fragment of their quad: %0d", model.past_list);
      finished = 1;
      $display("BENCH PASS");
      $finish;
    end
  end

endmodule
