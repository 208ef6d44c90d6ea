-- Cycle model of one Kriens-FOIL bank: two lanes, lock table and grant formation

const
  N_LANE: 2;
  N_WORD: 2;                -- quads of a lane
  N_PIXEL: 2;
  N_LOCK: 2;
  N_WAIT: 2;                -- wait-queue entries of a lane
  N_ENGINE: 1;
  N_FRAG: 3;
  INTAKE_DEPTH: 2;
  ENGINE_CREDITS: 2;
  CHANNEL_CREDITS: 1;
  STALE_BUDGET: 1;
  GEN_MAX: 7;

  -- Stepping: 0 is the first, 1 the next, which examines an arrival whose covered
  -- pending counts are all zero at once, past a nonempty list.
  NEXT_STEPPING: 0;

  -- Broken variants, 0 in the checked model. BROKEN_LOCK_LATE sets lock entries
  -- one cycle after the decision, BROKEN_STALE_COMPARE leaves out the compare
  -- with the unlock accepted one cycle earlier, BROKEN_FORWARD uses the count
  -- store's read data without the forward register. BROKEN_ARRIVAL_READ, for the
  -- next stepping, takes the all-zero test of the grant on arrival from the
  -- count store's read data without the forward register.
  BROKEN_LOCK_LATE: 0;
  BROKEN_STALE_COMPARE: 0;
  BROKEN_FORWARD: 0;
  BROKEN_ARRIVAL_READ: 0;

type
  Lane: 0..N_LANE-1;
  Word: 0..N_WORD-1;
  Pixel: 0..N_PIXEL-1;
  PixelSet: array [Pixel] of boolean;
  Slot: 0..N_LOCK-1;
  SlotIndex: 0..N_LOCK;
  Entry: 0..N_WAIT-1;
  Engine: 0..N_ENGINE-1;
  FragId: 0..N_FRAG-1;
  FragCount: 0..N_FRAG;
  Gen: 0..GEN_MAX;
  Count: 0..N_FRAG;

  ArrivalChoice: 0..N_LANE * N_WORD * 3 * N_ENGINE;
  UnlockChoice: 0..N_FRAG + 2;

  FragState: enum {
    F_NEW, F_INTAKE, F_ARRIVING, F_WAITING, F_DECIDED, F_UNSENT, F_GRANT_REG,
    F_CHANNEL, F_HELD, F_UNLOCKING, F_DONE
  };

  Fragment: record
    state: FragState;
    lane: Lane;
    word: Word;
    pixels: PixelSet;
    engine: Engine;
    counted: boolean;       -- its counts are in the count word
    slot: Slot;
    gen: Gen;
  end;

  CountWord: record
    count: array [Pixel] of Count;
    nonempty: boolean;
    head: Entry;
    tail: Entry;
  end;

  OpKind: enum {OP_NONE, OP_UNLOCK, OP_WAKE, OP_ARRIVAL};

  Operation: record
    kind: OpKind;
    word: Word;
    pixels: PixelSet;       -- unlock: the lock entry's cover
    slot: Slot;             -- unlock
    entry: Entry;           -- arrival: its wait-queue entry
  end;

  WaitEntry: record
    tag: FragId;            -- in the SRAM
    link: Entry;
    pixels: PixelSet;
    engine: Engine;
  end;

  LockEntry: record
    valid: boolean;
    armed: boolean;         -- broken variant only: set next cycle
    lane: Lane;
    word: Word;
    pixels: PixelSet;
    gen: Gen;
    tag: FragId;
    unsent: boolean;
  end;

  NewGrant: record
    valid: boolean;
    slot: Slot;
    tag: FragId;
  end;

  Unlock: record
    valid: boolean;
    slot: SlotIndex;
    gen: Gen;
    genuine: boolean;
    frag: FragId;
  end;

var
  frag: array [FragId] of Fragment;
  sent: FragCount;

  -- LANES
  intake: array [Lane] of record count: 0..INTAKE_DEPTH; entry: array [0..INTAKE_DEPTH-1] of FragId; end;
  op: array [Lane] of Operation;
  read_data: array [Lane] of CountWord;
  read_clash: array [Lane] of boolean;     -- read met a write of the same word
  store: array [Lane] of array [Word] of CountWord;
  forward: array [Lane] of record valid: boolean; word: Word; data: CountWord; end;
  wait: array [Lane] of array [Entry] of WaitEntry;
  busy: array [Lane] of array [Entry] of boolean;
  mark: array [Lane] of array [Word] of boolean;
  mark_engine: array [Lane] of array [Word] of Engine;
  pointer: array [Lane] of Word;
  new_grant: array [Lane] of NewGrant;

  -- LOCK TABLE AND GRANT PATH
  lock: array [Slot] of LockEntry;
  grant_reg: record valid: boolean; slot: Slot; gen: Gen; tag: FragId; end;
  channel_credit: 0..CHANNEL_CREDITS;
  engine_credit: array [Engine] of 0..ENGINE_CREDITS;
  channel: record count: 0..CHANNEL_CREDITS; tag: FragId; end;

  -- UNLOCK INPUT
  unlock_in: Unlock;
  last_unlock: Unlock;
  stale_sent: 0..STALE_BUDGET;
  stale_count: 0..STALE_BUDGET;

  -- SCENARIO FLAGS FOR COVER PROPERTIES
  seen_back_to_back: boolean;
  seen_repeat_next: boolean;
  seen_two_grants: boolean;

function overlaps(a: PixelSet; b: PixelSet): boolean;
begin
  return exists p: Pixel do a[p] & b[p] end;
end;

function free_slot(): boolean;
begin
  return exists s: Slot do !lock[s].valid & !lock[s].armed end;
end;

function all_done(): boolean;
begin
  return sent = N_FRAG & forall f: FragId do frag[f].state = F_DONE end;
end;

function counted_on(l: Lane; w: Word; p: Pixel): Count;
var n: Count;
begin
  n := 0;
  for f: FragId do
    if f < sent & frag[f].counted & frag[f].lane = l & frag[f].word = w & frag[f].pixels[p] then
      n := n + 1;
    end;
  end;
  return n;
end;

procedure clear_operation(var o: Operation);
begin
  o.kind := OP_NONE;
  undefine o.word;
  undefine o.pixels;
  undefine o.slot;
  undefine o.entry;
end;

procedure clear_unlock(var u: Unlock);
begin
  u.valid := false;
  undefine u.slot;
  undefine u.gen;
  undefine u.genuine;
  undefine u.frag;
end;

procedure empty_word(var c: CountWord);
begin
  for p: Pixel do
    c.count[p] := 0;
  end;
  c.nonempty := false;
  undefine c.head;
  undefine c.tail;
end;

startstate "reset"
begin
  for f: FragId do
    frag[f].state := F_NEW;
    undefine frag[f].lane;
    undefine frag[f].word;
    undefine frag[f].pixels;
    undefine frag[f].engine;
    frag[f].counted := false;
    undefine frag[f].slot;
    undefine frag[f].gen;
  end;
  sent := 0;
  for l: Lane do
    intake[l].count := 0;
    undefine intake[l].entry;
    clear_operation(op[l]);
    undefine read_data[l];
    read_clash[l] := false;
    for w: Word do
      empty_word(store[l][w]);
      mark[l][w] := false;
      undefine mark_engine[l][w];
    end;
    forward[l].valid := false;
    undefine forward[l].word;
    undefine forward[l].data;
    undefine wait[l];
    for e: Entry do
      busy[l][e] := false;
    end;
    pointer[l] := 0;
    new_grant[l].valid := false;
    undefine new_grant[l].slot;
    undefine new_grant[l].tag;
  end;
  for s: Slot do
    lock[s].valid := false;
    lock[s].armed := false;
    undefine lock[s].lane;
    undefine lock[s].word;
    undefine lock[s].pixels;
    lock[s].gen := 0;
    undefine lock[s].tag;
    lock[s].unsent := false;
  end;
  grant_reg.valid := false;
  undefine grant_reg.slot;
  undefine grant_reg.gen;
  undefine grant_reg.tag;
  channel_credit := CHANNEL_CREDITS;
  for e: Engine do
    engine_credit[e] := ENGINE_CREDITS;
  end;
  channel.count := 0;
  undefine channel.tag;
  clear_unlock(unlock_in);
  clear_unlock(last_unlock);
  stale_sent := 0;
  stale_count := 0;
  seen_back_to_back := false;
  seen_repeat_next := false;
  seen_two_grants := false;
end;

-- One clock edge. The environment's choices for the cycle are the rule's
-- parameters: a fragment presented to the intake, an unlock loaded into the bank
-- input register, and whether the tag partition passes the channel's grant to
-- its engine, which returns the channel credit and the engine credit.
ruleset arrival: ArrivalChoice; unlock: UnlockChoice; deliver: boolean do
rule "clock"
  (arrival = 0 | (sent < N_FRAG
                  & intake[((arrival - 1) / (N_WORD * 3 * N_ENGINE))].count < INTAKE_DEPTH))
  & (unlock = 0
     | (unlock <= N_FRAG & frag[unlock - 1].state = F_HELD)
     | (unlock = N_FRAG + 1 & unlock_in.valid & stale_sent < STALE_BUDGET)
     | (unlock = N_FRAG + 2 & last_unlock.valid & stale_sent < STALE_BUDGET))
  & (!deliver | channel.count > 0)
==>
var next_op: array [Lane] of Operation;
var next_read: array [Lane] of CountWord;
var next_clash: array [Lane] of boolean;
var next_grant: array [Lane] of NewGrant;
var written: array [Lane] of boolean;
var write_word: array [Lane] of Word;
var data: CountWord;
var taken_slot: SlotIndex;
var taken_engine: array [Engine] of 0..N_LANE;
var s: SlotIndex;
var h: Entry;
var f: FragId;
var past_list: boolean;
var examine: boolean;
var kept_tail: Entry;
var zero_test: CountWord;
var open_slot: SlotIndex;
var overlap: boolean;
var accepted: boolean;
var unlock_lane: 0..N_LANE;
var chosen: 0..N_WORD;
var w: Word;
var e: Entry;
var code: 0..N_LANE * N_WORD * 3 * N_ENGINE;
var head_read: array [Lane] of 0..N_WAIT;
var grants_now: 0..N_LANE;
var granted_in: array [Lane] of boolean;
var delivered: FragId;
var old_lock: array [Slot] of LockEntry;
var old_mark: array [Lane] of array [Word] of boolean;
var old_mark_engine: array [Lane] of array [Word] of Engine;
var old_busy: array [Lane] of array [Entry] of boolean;
var old_credit: array [Engine] of 0..ENGINE_CREDITS;
var next_unlock: Unlock;
begin
  -- Registers as they stand in this cycle
  old_lock := lock;
  old_mark := mark;
  old_mark_engine := mark_engine;
  old_busy := busy;
  old_credit := engine_credit;
  taken_slot := N_LOCK;
  for g: Engine do
    taken_engine[g] := 0;
  end;
  grants_now := 0;

  -- ENVIRONMENT: CHANNEL TO ENGINE
  -- Credits come back at this edge and count from the next cycle.
  undefine delivered;
  if deliver then
    f := channel.tag;
    delivered := f;
    assert frag[f].state = F_CHANNEL "channel delivered a grant it did not hold";
    frag[f].state := F_HELD;
    channel.count := 0;
    undefine channel.tag;
  end;

  -- WAIT-QUEUE FREE VECTOR
  -- A granted entry is freed one edge after its decision and allocated from the next edge on.
  for l: Lane do
    for q: Entry do
      if busy[l][q] & frag[wait[l][q].tag].state = F_DECIDED then
        busy[l][q] := false;
      end;
    end;
  end;

  -- DECISION CYCLE, LANE 0 FIRST
  for l: Lane do
    written[l] := false;
    granted_in[l] := false;
    undefine write_word[l];
    undefine next_read[l];
    head_read[l] := N_WAIT;
    next_grant[l].valid := false;
    undefine next_grant[l].slot;
    undefine next_grant[l].tag;
    if op[l].kind != OP_NONE then
      w := op[l].word;
      if forward[l].valid & forward[l].word = w & BROKEN_FORWARD = 0 then
        data := forward[l].data;
      else
        assert !read_clash[l] | BROKEN_FORWARD = 1 "count read met a write of the same word without a forward";
        data := read_data[l];
      end;
      for p: Pixel do
        assert data.count[p] = counted_on(l, w, p) "pending count read does not match the fragments counted";
      end;
      past_list := false;

      -- Free lock entry: an entry cleared in this cycle is free from the next
      open_slot := N_LOCK;
      for t: Slot do
        if open_slot = N_LOCK & !old_lock[t].valid & !old_lock[t].armed & t != taken_slot then
          open_slot := t;
        end;
      end;

      if op[l].kind = OP_UNLOCK then
        s := op[l].slot;
        f := lock[s].tag;
        assert frag[f].state = F_UNLOCKING "unlock operation for a fragment not unlocking";
        for p: Pixel do
          if op[l].pixels[p] then
            assert data.count[p] > 0 "pending count underflow";
            data.count[p] := data.count[p] - 1;
          end;
        end;
        frag[f].counted := false;
        frag[f].state := F_DONE;
      elsif op[l].kind = OP_ARRIVAL then
        e := op[l].entry;
        f := wait[l][e].tag;

        -- All-zero condition, before the arrival's own increment
        if NEXT_STEPPING = 1 & data.nonempty then
          if BROKEN_ARRIVAL_READ = 1 then
            zero_test := read_data[l];
          else
            zero_test := data;
          end;
          past_list := forall p: Pixel do !wait[l][e].pixels[p] | zero_test.count[p] = 0 end;
        end;

        for p: Pixel do
          if wait[l][e].pixels[p] then
            data.count[p] := data.count[p] + 1;
          end;
        end;
        frag[f].counted := true;
        frag[f].state := F_WAITING;
        if data.nonempty then
          wait[l][data.tail].link := e;
          kept_tail := data.tail;
          data.tail := e;
        else
          data.nonempty := true;
          data.head := e;
          data.tail := e;
        end;
      end;

      -- Examine the head, or the arrival itself when its list was empty or it passes the list
      examine := past_list | (data.nonempty & (op[l].kind != OP_ARRIVAL | data.head = op[l].entry));
      if examine then
        if past_list then
          h := op[l].entry;
        else
          h := data.head;
        end;
        f := wait[l][h].tag;
        assert frag[f].state = F_WAITING "examined entry holds no waiting fragment";
        if !past_list then
          for g: FragId do
            if g < f & frag[g].lane = l & frag[g].word = w then
              assert frag[g].state != F_ARRIVING & frag[g].state != F_WAITING & frag[g].state != F_INTAKE
                "head is not the oldest waiting fragment of its quad";
            end;
          end;
        end;
        overlap := exists t: Slot do
          lock[t].valid & lock[t].lane = l & lock[t].word = w & overlaps(lock[t].pixels, wait[l][h].pixels)
          & !(op[l].kind = OP_UNLOCK & t = op[l].slot)
        end;

        -- A refused arrival past the list stays appended, and the mark belongs to the head.
        if overlap then
          if !past_list then
            mark[l][w] := false;
            undefine mark_engine[l][w];
          end;
        elsif open_slot = N_LOCK | engine_credit[wait[l][h].engine] <= taken_engine[wait[l][h].engine] then
          if !past_list then
            mark[l][w] := true;
            mark_engine[l][w] := wait[l][h].engine;
          end;
        else
          -- Grant: order and ownership against every earlier fragment
          for g: FragId do
            if g < f & frag[g].lane = l & frag[g].word = w & overlaps(frag[g].pixels, frag[f].pixels) then
              assert frag[g].state = F_DONE "fragment granted before an earlier one on its pixel was unlocked";
            end;
          end;
          s := open_slot;
          grants_now := grants_now + 1;
          taken_slot := s;
          taken_engine[wait[l][h].engine] := taken_engine[wait[l][h].engine] + 1;
          if BROKEN_LOCK_LATE = 1 then
            lock[s].armed := true;
          else
            lock[s].valid := true;
          end;
          lock[s].lane := l;
          lock[s].word := w;
          lock[s].pixels := wait[l][h].pixels;
          frag[f].state := F_DECIDED;
          frag[f].slot := s;
          frag[f].gen := lock[s].gen;
          next_grant[l].valid := true;
          next_grant[l].slot := s;
          next_grant[l].tag := f;
          granted_in[l] := true;
          head_read[l] := h;

          -- An arrival granted past the list leaves the list and the mark as they were.
          if past_list then
            data.tail := kept_tail;
          elsif data.tail = h then
            data.nonempty := false;
            undefine data.head;
            undefine data.tail;
            mark[l][w] := false;
            undefine mark_engine[l][w];
          else
            data.head := wait[l][h].link;
            mark[l][w] := true;
            mark_engine[l][w] := wait[l][data.head].engine;
          end;
        end;
      elsif !data.nonempty then
        mark[l][w] := false;
        undefine mark_engine[l][w];
      end;

      if op[l].kind = OP_UNLOCK then
        s := op[l].slot;
        lock[s].valid := false;
        undefine lock[s].lane;
        undefine lock[s].word;
        undefine lock[s].pixels;
        undefine lock[s].tag;
        lock[s].unsent := false;
        lock[s].gen := (lock[s].gen + 1) % (GEN_MAX + 1);
      end;

      written[l] := true;
      write_word[l] := w;
      next_read[l] := data;
    end;
  end;
  if grants_now = N_LANE then
    seen_two_grants := true;
  end;
  for g: Engine do
    engine_credit[g] := engine_credit[g] - taken_engine[g];
  end;

  -- GRANT REGISTER: lowest unsent entry, then lane 0's and lane 1's new grant
  if grant_reg.valid then
    f := grant_reg.tag;
    assert channel.count < CHANNEL_CREDITS "grant sent without room in the tag partition";
    assert frag[f].state = F_GRANT_REG "grant register held a fragment twice";
    channel.count := channel.count + 1;
    channel.tag := f;
    frag[f].state := F_CHANNEL;
  end;
  grant_reg.valid := false;
  undefine grant_reg.slot;
  undefine grant_reg.gen;
  undefine grant_reg.tag;
  for t: Slot do
    if !grant_reg.valid & channel_credit > 0 & old_lock[t].valid & old_lock[t].unsent then
      grant_reg.valid := true;
      grant_reg.slot := t;
      grant_reg.gen := lock[t].gen;
      grant_reg.tag := lock[t].tag;
      lock[t].unsent := false;
    end;
  end;
  for l: Lane do
    if new_grant[l].valid then
      s := new_grant[l].slot;
      f := new_grant[l].tag;
      assert frag[f].state = F_DECIDED "new grant for a fragment not decided";
      lock[s].tag := f;
      if !grant_reg.valid & channel_credit > 0 then
        grant_reg.valid := true;
        grant_reg.slot := s;
        grant_reg.gen := lock[s].gen;
        grant_reg.tag := f;
        frag[f].state := F_GRANT_REG;
      else
        lock[s].unsent := true;
        frag[f].state := F_UNSENT;
      end;
    end;
  end;
  if grant_reg.valid then
    frag[grant_reg.tag].state := F_GRANT_REG;
    channel_credit := channel_credit - 1;
  end;
  if deliver then
    channel_credit := channel_credit + 1;
    engine_credit[frag[delivered].engine] := engine_credit[frag[delivered].engine] + 1;
  end;

  -- LAUNCH: UNLOCK CHECK AT THE BANK INPUT
  for l: Lane do
    clear_operation(next_op[l]);
  end;
  accepted := false;
  unlock_lane := N_LANE;
  if unlock_in.valid then
    accepted := unlock_in.slot < N_LOCK;
    if accepted then
      accepted := old_lock[unlock_in.slot].valid & old_lock[unlock_in.slot].gen = unlock_in.gen;
      if BROKEN_STALE_COMPARE = 0 then
        accepted := accepted & !exists l: Lane do op[l].kind = OP_UNLOCK & op[l].slot = unlock_in.slot end;
      end;
    end;
    if accepted then
      assert unlock_in.genuine "stale unlock accepted";
      unlock_lane := old_lock[unlock_in.slot].lane;
      next_op[unlock_lane].kind := OP_UNLOCK;
      next_op[unlock_lane].word := old_lock[unlock_in.slot].word;
      next_op[unlock_lane].pixels := old_lock[unlock_in.slot].pixels;
      next_op[unlock_lane].slot := unlock_in.slot;
      undefine next_op[unlock_lane].entry;
    else
      assert !unlock_in.genuine "genuine unlock dropped";
      stale_count := stale_count + 1;
    end;
  end;

  -- LAUNCH: WAKE, THEN ARRIVAL, IN LANES THAT THE UNLOCK LEFT FREE
  for l: Lane do
    if l != unlock_lane then
      chosen := N_WORD;
      for i: Word do
        w := (pointer[l] + i) % N_WORD;
        if chosen = N_WORD & old_mark[l][w]
           & (exists t: Slot do !old_lock[t].valid & !old_lock[t].armed end)
           & old_credit[old_mark_engine[l][w]] > 0 then
          chosen := w;
        end;
      end;
      if chosen < N_WORD then
        next_op[l].kind := OP_WAKE;
        next_op[l].word := chosen;
        pointer[l] := (chosen + 1) % N_WORD;
      elsif intake[l].count > 0 & exists t: Entry do !old_busy[l][t] end then
        e := N_WAIT - 1;
        for t: Entry do
          if !old_busy[l][N_WAIT - 1 - t] then
            e := N_WAIT - 1 - t;
          end;
        end;
        assert e != head_read[l] "wait-queue write met the head read of the same entry";
        f := intake[l].entry[0];
        wait[l][e].tag := f;
        undefine wait[l][e].link;
        wait[l][e].pixels := frag[f].pixels;
        wait[l][e].engine := frag[f].engine;
        busy[l][e] := true;
        frag[f].state := F_ARRIVING;
        for i: 0..INTAKE_DEPTH-2 do
          if i + 1 < intake[l].count then
            intake[l].entry[i] := intake[l].entry[i + 1];
          end;
        end;
        undefine intake[l].entry[intake[l].count - 1];
        intake[l].count := intake[l].count - 1;
        next_op[l].kind := OP_ARRIVAL;
        next_op[l].word := frag[f].word;
        next_op[l].entry := e;
      end;
    end;
  end;

  -- COUNT STORE: READ AT THIS EDGE, THEN WRITE
  for l: Lane do
    if next_op[l].kind != OP_NONE then
      w := next_op[l].word;
      if written[l] & write_word[l] = w & granted_in[l] then
        seen_back_to_back := true;
      end;
      read_data[l] := store[l][w];
      read_clash[l] := written[l] & write_word[l] = w;
    else
      undefine read_data[l];
      read_clash[l] := false;
    end;
    if written[l] then
      store[l][write_word[l]] := next_read[l];
      forward[l].valid := true;
      forward[l].word := write_word[l];
      forward[l].data := next_read[l];
    else
      forward[l].valid := false;
      undefine forward[l].word;
      undefine forward[l].data;
    end;
    op[l] := next_op[l];
    new_grant[l] := next_grant[l];
  end;

  -- BROKEN VARIANT: LOCK SET ONE CYCLE LATE
  for t: Slot do
    if old_lock[t].armed then
      lock[t].armed := false;
      lock[t].valid := true;
    end;
  end;

  -- ENVIRONMENT: BANK INPUT REGISTER
  clear_unlock(next_unlock);
  if unlock >= 1 & unlock <= N_FRAG then
    f := unlock - 1;
    next_unlock.valid := true;
    next_unlock.slot := frag[f].slot;
    next_unlock.gen := frag[f].gen;
    next_unlock.genuine := true;
    next_unlock.frag := f;
    frag[f].state := F_UNLOCKING;
    last_unlock := next_unlock;
  elsif unlock = N_FRAG + 1 then
    next_unlock := unlock_in;
    next_unlock.genuine := false;
    stale_sent := stale_sent + 1;
    if accepted then
      seen_repeat_next := true;
    end;
  elsif unlock = N_FRAG + 2 then
    next_unlock := last_unlock;
    next_unlock.genuine := false;
    stale_sent := stale_sent + 1;
  end;
  unlock_in := next_unlock;

  -- ENVIRONMENT: INTAKE
  if arrival > 0 then
    code := arrival - 1;
    f := sent;
    frag[f].engine := code % N_ENGINE;
    code := code / N_ENGINE;
    for p: Pixel do
      frag[f].pixels[p] := ((((code % 3) + 1) >> p) & 1) = 1;
    end;
    code := code / 3;
    frag[f].word := code % N_WORD;
    frag[f].lane := code / N_WORD;
    frag[f].state := F_INTAKE;
    intake[frag[f].lane].entry[intake[frag[f].lane].count] := f;
    intake[frag[f].lane].count := intake[frag[f].lane].count + 1;
    sent := sent + 1;
  end;
end;
end;

rule "every fragment unlocked"
  all_done()
==>
begin
end;

-- PROPERTIES

function locked(f: FragId): boolean;
begin
  return frag[f].state = F_DECIDED | frag[f].state = F_UNSENT | frag[f].state = F_GRANT_REG
       | frag[f].state = F_CHANNEL | frag[f].state = F_HELD | frag[f].state = F_UNLOCKING;
end;

invariant "one lock per pixel"
  forall f: FragId do forall g: FragId do
    (f < g & locked(f) & locked(g))
    -> (frag[f].lane != frag[g].lane | frag[f].word != frag[g].word | !overlaps(frag[f].pixels, frag[g].pixels))
  end end;

invariant "lock entries match the granted fragments"
  forall t: Slot do
    (lock[t].valid | lock[t].armed) = exists f: FragId do locked(f) & frag[f].slot = t end
  end;

invariant "every decided grant is held exactly once"
  forall f: FragId do
    (frag[f].state = F_UNSENT -> lock[frag[f].slot].unsent & lock[frag[f].slot].tag = f)
    & (frag[f].state = F_GRANT_REG -> grant_reg.valid & grant_reg.tag = f & !lock[frag[f].slot].unsent)
    & (frag[f].state = F_CHANNEL -> channel.count = 1 & channel.tag = f)
  end;

function undelivered(g: Engine): FragCount;
var n: FragCount;
begin
  n := 0;
  for f: FragId do
    if (frag[f].state = F_DECIDED | frag[f].state = F_UNSENT | frag[f].state = F_GRANT_REG
        | frag[f].state = F_CHANNEL) & frag[f].engine = g then
      n := n + 1;
    end;
  end;
  return n;
end;

invariant "engine credits conserved"
  forall g: Engine do engine_credit[g] + undelivered(g) = ENGINE_CREDITS end;

function in_queue(f: FragId): boolean;
begin
  return frag[f].state = F_ARRIVING | frag[f].state = F_WAITING | frag[f].state = F_DECIDED;
end;

function queued(l: Lane): FragCount;
var n: FragCount;
begin
  n := 0;
  for f: FragId do
    if in_queue(f) & frag[f].lane = l then
      n := n + 1;
    end;
  end;
  return n;
end;

function allocated(l: Lane): 0..N_WAIT;
var n: 0..N_WAIT;
begin
  n := 0;
  for e: Entry do
    if busy[l][e] then
      n := n + 1;
    end;
  end;
  return n;
end;

invariant "wait-queue entries match the queued fragments"
  forall l: Lane do
    (forall e: Entry do
       busy[l][e] -> (in_queue(wait[l][e].tag) & frag[wait[l][e].tag].lane = l)
     end)
    & queued(l) = allocated(l)
  end;

function passed_waiting(): boolean;
begin
  return exists f: FragId do exists g: FragId do
    g < f & frag[g].state = F_WAITING & locked(f)
    & frag[g].lane = frag[f].lane & frag[g].word = frag[f].word
  end end;
end;

invariant "first stepping decides the fragments of a quad in order"
  NEXT_STEPPING = 1 | !passed_waiting();

liveness "every fragment is granted and unlocked"
  all_done();

cover "back-to-back operations on one quad after a grant"
  seen_back_to_back;

cover "unlock repeated in the next cycle"
  seen_repeat_next;

cover "both lanes grant in one cycle"
  seen_two_grants;

cover "decided grant waits as unsent"
  exists t: Slot do lock[t].unsent end;

cover "head refused and marked"
  exists l: Lane do exists w: Word do mark[l][w] & !free_slot() end end;

-- True by definition in the first stepping
cover "arrival granted past a waiting fragment of its quad"
  NEXT_STEPPING = 0 | passed_waiting();
