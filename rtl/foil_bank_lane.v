// Bank lane: intake FIFO, count store, wait queue and wake-pending vector of one qx[0] column.
module foil_bank_lane (
  input         clk,
  input         rst_n,
  input         scan_en,

  // Intake, {tag, cover, word}
  input         push0,
  input  [20:0] fragment0,
  input         push1,
  input  [20:0] fragment1,
  output        intake_pop,

  // Operation requests
  input         unlock_request,
  input         unlock_valid,
  input  [4:0]  unlock_word,
  input  [3:0]  unlock_cover,
  input  [6:0]  unlock_slot,
  input         debug_valid,
  input         debug_urgent,
  input  [4:0]  debug_word,
  output        debug_taken,
  input         lock_free,
  input  [3:0]  credit_ready,
  input  [3:0]  credit_plenty,

  // Wake decision
  output [4:0]  operation_address,
  input  [3:0]  lock_mask,
  output        head_credit_one,
  output        head_credit_two,
  output [1:0]  head_engine,
  output [3:0]  head_cover,
  input         grant,
  output        unlock_done,
  output [6:0]  unlock_done_slot,
  output [11:0] grant_tag,

  // Debug answer and events
  output        debug_done,
  output [41:0] debug_data,
  output        conflict,
  output        parity_error,
  output        holding
);

  localparam [1:0] KIND_UNLOCK  = 2'd0;
  localparam [1:0] KIND_ARRIVAL = 2'd1;
  localparam [1:0] KIND_WAKE    = 2'd2;
  localparam [1:0] KIND_DEBUG   = 2'd3;

  // OPERATION REGISTER
  reg        operation_valid;
  reg  [1:0] operation_kind;
  reg  [4:0] operation_word;
  reg  [3:0] operation_cover;
  reg  [6:0] operation_slot;
  reg  [5:0] operation_entry;
  reg  [1:0] operation_engine;
  reg        operation_behind;
  wire       head_ready;

  // INTAKE FIFO
  wire        fifo_ready;
  wire [20:0] fifo_head;
  wire        take_arrival;

  foil_bank_fifo #(.WIDTH(21)) u_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push0     (push0),
    .data0     (fragment0),
    .push1     (push1),
    .data1     (fragment1),
    .pop       (take_arrival),
    .not_empty (fifo_ready),
    .head      (fifo_head)
  );

  wire [11:0] fifo_tag   = fifo_head[20:9];
  wire [3:0]  fifo_cover = fifo_head[8:5];
  wire [4:0]  fifo_word  = fifo_head[4:0];

  // WAIT-QUEUE FREE VECTOR
  reg  [63:0] entry_free;
  wire        entry_free_any;
  wire [5:0]  entry_new;

  foil_find_first #(.WIDTH(64), .INDEX_BITS(6)) u_entry_first (
    .request (entry_free),
    .found   (entry_free_any),
    .index   (entry_new)
  );

  // RETRY CHOICE
  // The quad in the operation register is left out, since its mark is about to change.
  reg         engine_pending;
  reg  [4:0]  engine_pending_word;
  reg  [31:0] wake_mark;
  reg  [63:0] wake_engine;
  reg  [4:0]  retry_pointer;
  wire [31:0] retry_eligible;
  wire [31:0] retry_upper;

  genvar q;
  generate
    for (q = 0; q < 32; q = q + 1) begin : quad
      localparam [4:0] WORD = q;

      assign retry_eligible[q] = wake_mark[q]
                               & credit_ready[wake_engine[2*q +: 2]]
                               & ~(operation_valid & (operation_word == WORD))
                               & ~(engine_pending & (engine_pending_word == WORD));
    end
  endgenerate

  assign retry_upper = retry_eligible & ({32{1'b1}} << retry_pointer);

  wire       retry_upper_found;
  wire [4:0] retry_upper_word;
  wire       retry_found;
  wire [4:0] retry_lowest_word;

  foil_find_first #(.WIDTH(32), .INDEX_BITS(5)) u_retry_upper (
    .request (retry_upper),
    .found   (retry_upper_found),
    .index   (retry_upper_word)
  );

  foil_find_first #(.WIDTH(32), .INDEX_BITS(5)) u_retry_lowest (
    .request (retry_eligible),
    .found   (retry_found),
    .index   (retry_lowest_word)
  );

  wire       retry_ready = lock_free & retry_found;
  wire [4:0] retry_word  = retry_upper_found ? retry_upper_word : retry_lowest_word;

  // OPERATION SELECT
  // An unlock takes the slot before its check completes, so the check stays off the read
  // address. A stale unlock leaves the slot empty.
  wire arrival_ready = fifo_ready & entry_free_any;
  wire urgent        = debug_valid & debug_urgent;
  wire take_unlock   = unlock_request;
  wire take_urgent   = ~unlock_request & urgent;
  wire take_retry    = ~unlock_request & ~urgent & retry_ready;
  wire take_late     = ~unlock_request & ~urgent & ~retry_ready & ~arrival_ready & debug_valid;
  wire select_valid  = unlock_request | debug_valid | retry_ready | arrival_ready;

  assign take_arrival = ~unlock_request & ~urgent & ~retry_ready & arrival_ready;
  assign intake_pop   = take_arrival;
  assign debug_taken  = take_urgent | take_late;

  reg [1:0] select_kind;
  reg [4:0] select_word;

  always @(*) begin
    if (take_unlock) begin
      select_kind = KIND_UNLOCK;
      select_word = unlock_word;
    end else if (take_retry) begin
      select_kind = KIND_WAKE;
      select_word = retry_word;
    end else if (take_arrival) begin
      select_kind = KIND_ARRIVAL;
      select_word = fifo_word;
    end else begin
      select_kind = KIND_DEBUG;
      select_word = debug_word;
    end
  end

  // A retry refused for want of a lock entry or a credit keeps its turn, so the pointer goes back
  // to its word. A retry chosen in the cycle of that return is behind it and does not return it.
  wire retry_refused = operation_valid & (operation_kind == KIND_WAKE) & head_ready & ~grant;
  wire retry_return  = retry_refused & ~operation_behind;

  always @(posedge clk) begin
    if (!rst_n) begin
      operation_valid  <= 1'b0;
      operation_behind <= 1'b0;
      retry_pointer    <= 5'd0;
    end else begin
      operation_valid  <= select_valid & ~(unlock_request & ~unlock_valid);
      operation_behind <= retry_return;
      if (retry_return) begin
        retry_pointer <= operation_word;
      end else if (take_retry) begin
        retry_pointer <= retry_word + 5'd1;
      end
    end
    operation_kind   <= select_kind;
    operation_word   <= select_word;
    operation_cover  <= take_unlock ? unlock_cover : fifo_cover;
    operation_slot   <= unlock_slot;
    operation_entry  <= entry_new;
    operation_engine <= fifo_tag[11:10];
  end

  // COUNT STORE
  // The word under write on this edge is not read; the forward register supplies it next cycle.
  // Each source is compared on its own, and a retry never names the word in the operation register.
  wire        unlock_collides   = (unlock_word == operation_word);
  wire        arrival_collides  = (fifo_word == operation_word);
  wire        debug_collides    = (debug_word == operation_word);
  wire        collides          = take_unlock ? unlock_collides
                                : take_retry ? 1'b0
                                : take_arrival ? arrival_collides
                                : debug_collides;
  wire        count_read_enable = select_valid & ~(operation_valid & collides);
  wire [45:0] count_read_data;
  wire [41:0] count_write_data;

  foil_sram_1r1w_32x46 u_count_store (
    .clk           (clk),
    .read_enable   (count_read_enable),
    .read_address  (select_word),
    .read_data     (count_read_data),
    .write_enable  (operation_valid),
    .write_address (operation_word),
    .write_data    ({4'd0, count_write_data})
  );

  // WORD VALID AND FORWARD REGISTER
  reg  [31:0] word_valid;
  reg  [41:0] forward_word;

  // Forward hit and word valid are settled at select time, so the SRAM data meets one mux.
  reg         forward_hit;
  reg         stored_valid;

  always @(posedge clk) begin
    forward_hit  <= operation_valid & collides;
    stored_valid <= take_unlock ? word_valid[unlock_word]
                  : take_retry ? word_valid[retry_word]
                  : take_arrival ? word_valid[fifo_word]
                  : word_valid[debug_word];
  end

  wire [41:0] stored_word  = count_read_data[41:0] & {42{stored_valid}};
  wire [41:0] current      = forward_hit ? forward_word : stored_word;

  assign parity_error = operation_valid & ~forward_hit & stored_valid & (^count_read_data[41:0]);

  // Pointers for the side-flop muxes skip the word-valid gate, since an invalid word is never listed.
  wire [5:0] head_pointer = forward_hit ? forward_word[33:28] : count_read_data[33:28];
  wire [5:0] tail_pointer = forward_hit ? forward_word[39:34] : count_read_data[39:34];

  wire [6:0] count0 = current[6:0];
  wire [6:0] count1 = current[13:7];
  wire [6:0] count2 = current[20:14];
  wire [6:0] count3 = current[27:21];
  wire [5:0] head   = current[33:28];
  wire [5:0] tail   = current[39:34];
  wire       listed = current[40];

  // PENDING COUNTS
  wire arrive = operation_kind == KIND_ARRIVAL;
  wire leave  = operation_kind == KIND_UNLOCK;
  wire wake   = operation_kind == KIND_WAKE;

  wire [3:0] count_up   = operation_cover & {4{arrive}};
  wire [3:0] count_down = operation_cover & {4{leave}};

  wire [6:0] next_count0 = count_up[0] ? count0 + 7'd1 : count_down[0] ? count0 - 7'd1 : count0;
  wire [6:0] next_count1 = count_up[1] ? count1 + 7'd1 : count_down[1] ? count1 - 7'd1 : count1;
  wire [6:0] next_count2 = count_up[2] ? count2 + 7'd1 : count_down[2] ? count2 - 7'd1 : count2;
  wire [6:0] next_count3 = count_up[3] ? count3 + 7'd1 : count_down[3] ? count3 - 7'd1 : count3;
  wire [27:0] next_counts = {next_count3, next_count2, next_count1, next_count0};

  // All-zero condition of the covered pending counts, ahead of the arrival's own increment
  wire [3:0] pixel_idle = {count3 == 7'd0, count2 == 7'd0, count1 == 7'd0, count0 == 7'd0};
  wire       cover_counts_zero = &(pixel_idle | ~operation_cover);

  assign conflict = operation_valid & arrive & ~cover_counts_zero;

  // WAIT-QUEUE SIDE FLOPS
  // The lock being released by this unlock is left out; locks of one quad never share a pixel.
  wire [3:0]   live_mask = lock_mask & ~count_down;
  wire [63:0]  entry_clear;
  wire [63:0]  entry_one;
  wire [63:0]  entry_two;
  wire [63:0]  cover_bits  [0:3];
  wire [63:0]  engine_bits [0:1];
  wire [63:0]  link_bits   [0:5];
  wire         link_write = operation_valid & arrive & listed;

  genvar e;
  generate
    for (e = 0; e < 64; e = e + 1) begin : entry
      localparam [5:0] ENTRY = e;

      wire       fill_clk;
      wire       link_clk;
      reg  [3:0] coverage;
      reg  [1:0] engine;
      reg  [5:0] link;

      foil_clock_gate u_fill_gate (
        .clk       (clk),
        .enable    (take_arrival & (entry_new == ENTRY)),
        .scan_en   (scan_en),
        .gated_clk (fill_clk)
      );

      always @(posedge fill_clk) begin
        coverage <= fifo_cover;
        engine   <= fifo_tag[11:10];
      end

      foil_clock_gate u_link_gate (
        .clk       (clk),
        .enable    (link_write & (tail_pointer == ENTRY)),
        .scan_en   (scan_en),
        .gated_clk (link_clk)
      );

      always @(posedge link_clk) begin
        link <= operation_entry;
      end

      // Overlap and credit of every entry are formed from flops, beside the count-store read.
      assign entry_clear[e] = ~|(coverage & live_mask);
      assign entry_one[e]   = entry_clear[e] & credit_ready[engine];
      assign entry_two[e]   = entry_clear[e] & credit_plenty[engine];

      assign cover_bits[0][e]  = coverage[0];
      assign cover_bits[1][e]  = coverage[1];
      assign cover_bits[2][e]  = coverage[2];
      assign cover_bits[3][e]  = coverage[3];
      assign engine_bits[0][e] = engine[0];
      assign engine_bits[1][e] = engine[1];
      assign link_bits[0][e]   = link[0];
      assign link_bits[1][e]   = link[1];
      assign link_bits[2][e]   = link[2];
      assign link_bits[3][e]   = link[3];
      assign link_bits[4][e]   = link[4];
      assign link_bits[5][e]   = link[5];
    end
  endgenerate

  // HEAD EXAMINE
  // An arrival to an empty list is examined as its own head; unlocks and wakes examine the list head.
  wire       examine_arrival = arrive & ~listed;
  wire       examine_head    = (leave | wake) & listed;
  wire       examine         = operation_valid & (examine_arrival | examine_head);

  // The side flops are read by a decoded pointer and an AND-OR, which is shallower than a mux tree.
  wire [63:0] head_select = 64'd1 << head_pointer;
  wire [3:0]  head_cover_read;
  wire [1:0]  head_engine_read;
  wire [5:0]  next_head;

  genvar b;
  generate
    for (b = 0; b < 4; b = b + 1) begin : cover_plane
      assign head_cover_read[b] = |(head_select & cover_bits[b]);
    end
    for (b = 0; b < 2; b = b + 1) begin : engine_plane
      assign head_engine_read[b] = |(head_select & engine_bits[b]);
    end
    for (b = 0; b < 6; b = b + 1) begin : link_plane
      assign next_head[b] = |(head_select & link_bits[b]);
    end
  endgenerate

  wire [5:0] candidate        = examine_arrival ? operation_entry : head_pointer;
  wire [3:0] candidate_cover  = examine_arrival ? operation_cover : head_cover_read;
  wire [1:0] candidate_engine = examine_arrival ? operation_engine : head_engine_read;
  wire       last_in_list     = examine_arrival | (head_pointer == tail_pointer);

  // Grantable when clear of locks, and with one or two credits for its engine
  wire       head_clear      = |(head_select & entry_clear);
  wire       head_one        = |(head_select & entry_one);
  wire       head_two        = |(head_select & entry_two);
  wire       arrival_clear   = ~|(operation_cover & live_mask);
  wire       arrival_one     = arrival_clear & credit_ready[operation_engine];
  wire       arrival_two     = arrival_clear & credit_plenty[operation_engine];
  wire       candidate_clear = examine_arrival ? arrival_clear : head_clear;
  wire       candidate_one   = examine_arrival ? arrival_one : head_one;
  wire       candidate_two   = examine_arrival ? arrival_two : head_two;
  assign head_ready = examine & candidate_clear;

  assign operation_address = operation_word;
  assign head_credit_one   = examine & candidate_one;
  assign head_credit_two   = examine & candidate_two;
  assign head_engine       = candidate_engine;
  assign head_cover        = candidate_cover;
  assign unlock_done       = operation_valid & leave;
  assign unlock_done_slot  = operation_slot;

  // COUNT WORD WRITE
  // Both outcomes are formed with their parity ahead of the late grant, which only picks one.
  wire [5:0] hold_head   = (arrive & ~listed) ? operation_entry : head;
  wire [5:0] hold_tail   = arrive ? operation_entry : tail;
  wire       hold_listed = listed | arrive;
  wire [40:0] hold_word  = {hold_listed, hold_tail, hold_head, next_counts};

  // A list left empty writes head 0, since the last entry's link may never have been loaded and
  // would leave the word's parity unknown. An arrival examined as its own head is always last.
  wire [5:0] grant_head   = (operation_entry & {6{examine_arrival}}) | (next_head & {6{~last_in_list}});
  wire       grant_listed = ~last_in_list;
  wire [40:0] grant_word  = {grant_listed, hold_tail, grant_head, next_counts};

  wire [41:0] hold_write  = {^hold_word, hold_word};
  wire [41:0] grant_write = {^grant_word, grant_word};

  assign count_write_data = grant ? grant_write : hold_write;

  // The forward register only serves the operation right after a write, so it holds one cycle.
  always @(posedge clk) begin
    if (!rst_n) begin
      word_valid <= 32'd0;
    end else if (operation_valid) begin
      word_valid[operation_word] <= 1'b1;
    end
    forward_word <= count_write_data;
  end

  // WAIT QUEUE
  // An arrival is written with its count read; its head read follows one edge later.
  wire [63:0] queue_read_data;

  foil_sram_1r1w_64x64 u_wait_queue (
    .clk           (clk),
    .read_enable   (grant),
    .read_address  (candidate),
    .read_data     (queue_read_data),
    .write_enable  (take_arrival),
    .write_address (entry_new),
    .write_data    ({52'd0, fifo_tag})
  );

  assign grant_tag = queue_read_data[11:0];

  // A granted entry returns to the free vector one edge later, which keeps the grant's fanout low.
  reg       released;
  reg [5:0] released_entry;

  always @(posedge clk) begin
    if (!rst_n) begin
      entry_free <= {64{1'b1}};
      released   <= 1'b0;
    end else begin
      entry_free <= (entry_free & ~(take_arrival ? (64'd1 << entry_new) : 64'd0))
                  | (released ? (64'd1 << released_entry) : 64'd0);
      released   <= grant;
    end
    released_entry <= candidate;
  end

  // WAKE-PENDING VECTOR
  // A head refused for a lock entry or a credit is marked, and so is a list left nonempty by a
  // grant. An overlap clears the mark, because the overlapping lock's unlock examines the quad.
  // The engine of a new head is read one cycle later from the registered pointer, which keeps
  // two chained side-flop reads out of the decision cycle. The quad is not retried meanwhile.
  wire mark_write = operation_valid & (leave | wake | examine_arrival);
  wire mark_value = head_ready & ~(grant & last_in_list);
  wire mark_later = mark_write & grant & ~last_in_list;

  reg  [5:0]  engine_pending_head;
  wire [63:0] pending_select = 64'd1 << engine_pending_head;
  wire [1:0]  pending_engine;

  assign pending_engine[0] = |(pending_select & engine_bits[0]);
  assign pending_engine[1] = |(pending_select & engine_bits[1]);

  always @(posedge clk) begin
    if (!rst_n) begin
      wake_mark      <= 32'd0;
      engine_pending <= 1'b0;
    end else begin
      if (mark_write) begin
        wake_mark[operation_word] <= mark_value;
      end
      engine_pending <= mark_later;
    end
    engine_pending_word <= operation_word;
    engine_pending_head <= next_head;
    // The head's own engine is written at once and replaced by the new head's one edge later.
    if (engine_pending) begin
      wake_engine[2*engine_pending_word +: 2] <= pending_engine;
    end
    if (mark_write) begin
      wake_engine[2*operation_word +: 2] <= candidate_engine;
    end
  end

  // DEBUG ANSWER AND OCCUPANCY
  assign debug_done = operation_valid & (operation_kind == KIND_DEBUG);
  assign debug_data = current;
  assign holding    = fifo_ready | ~&entry_free | released;

endmodule
