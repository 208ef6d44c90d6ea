Kriens-FOIL test plan
=====================

The top-level testbench (``tb/foil_tb.sv`` with its tests in ``tb/foil_tb_tests.svh``) drives
both rasterizer ports, four engine models and an AXI4-Lite master, and checks every port against
the reference model (``model/foil_model_pkg.sv``). The model does not predict when a grant comes,
since order at one engine is free. It judges each grant as it is presented against the pixel and
quad queues in acceptance order, each unlock against the handles it has seen granted, and the
counters, ERR and the debug window against its own state. The same bench serves every sign-off
level. The partitions' configurations run it on the whole design with their own instance under
test.

Runs
----

Sign-off runs the twelve runs below, each selected with ``+test=NAME`` and a seed. Each run must
end in ``BENCH PASS`` within its watchdog.

.. list-table::
   :header-rows: 1

   * - run
     - covers
     - cycles
   * - ``workload`` seeds 1 and 2
     - the rated stream, ``FIGURE quads_per_cycle`` (2.0 required), AXI polling and AXI resets
       under traffic on seed 2
     - 21,303 each
   * - ``chains`` seed 3
     - a single-pixel chain that fills a wait queue, few quads with same-quad pairs, every lane's
       wait queue turned over with one engine out of credit
     - 17,189
   * - ``stalls`` seed 4
     - 20- and 200-cycle engine stalls, recovery to the rated stream, engines that wait on their
       own unlocks, one engine at the rated stream
     - 9,955
   * - ``tablefull`` seed 5
     - full lock table, refused heads, no credit, full wait queue, the wake-pending counterexample,
       retry turns and retry rotation in every lane, unlock round robin, credit limit and queue
       drain for every engine, retries on each head's own engine credit
     - 27,179
   * - ``stale`` seed 6
     - stale, repeated and wrong-gen unlocks, the next-cycle repeat and gen counterexamples
     - 6,517
   * - ``axi`` seed 7
     - register map, strobes, intake enable and drain, ERR, the debug window under a saturated
       lane, every field of every lock entry
     - 36,305
   * - ``resets`` seed 8
     - each reset alone in mid-traffic, both at their minimum length from random states, an
       access in the first cycle after each
     - 7,441
   * - ``resets_cross`` seed 9
     - a core reset in each cycle of a read between the clocks, an AXI reset during a read
     - 7,281
   * - ``directed`` seed 10
     - unlock-to-grant latency on every lane, DR-1, DR-3 and DR-10 traces, the lock-late and
       back-to-back counterexamples, a debug read beside a wake of its quad
     - 19,049
   * - ``random`` seeds 11 and 12
     - mixed random traffic with a core reset and debug reads
     - 8,251 and 3,881

Two more tests are not sign-off runs. ``+test=murphi`` runs the Murphi models' counterexamples
alone and ``+test=turns`` the retry turns alone (``+resource=entry`` or ``+resource=credit`` for
one kind). Of the six runs of the next stepping (Steppings), only ``arrival_grant`` and
``eco_wait_queue_full`` are sign-off runs, in the next stepping's bank configuration, since
sign-off takes twelve runs at most. ``make tb-broken`` builds each broken variant of the RTL into
a copy and requires each of its runs to fail.

.. list-table:: Broken variants (``make tb-broken``)
   :header-rows: 1

   * - variant
     - change
     - test
     - result
   * - ``lock_late``
     - the overlap compare misses the grants of the previous cycle
     - ``murphi``
     - fails
   * - ``stale_compare``
     - no compare with the previous unlock
     - ``murphi``
     - fails
   * - ``retry``
     - no wake mark on a refused head
     - ``murphi``
     - fails
   * - ``gen``
     - no gen check
     - ``murphi``
     - fails
   * - ``forward``
     - no forward register
     - ``murphi``
     - fails
   * - ``retry_turn``
     - a refused retry gives up its turn (the lane before the fix at the RTL freeze)
     - ``turns``, ``+resource=entry``
     - fails: bank 0 lane 0, words 18 and 11 in the order 18 11 11 11 18
   * - ``retry_turn_credit``
     - the same
     - ``turns``, ``+resource=credit``
     - fails: bank 0 lane 0, words 18 and 11 in the order 18 11 11 11 18

Steppings
---------

The bench runs every run on both steppings. ``+stepping=0``, the default, names the frozen RTL and
``+stepping=1`` the next stepping, whose RTL ``make eco-rtl`` writes into the build folder. No
register tells the two apart, so the plusarg must match the RTL that the bench was built with.
``make tb-all`` builds the bench on the frozen RTL and runs the eighteen runs of ``TB_RUNS`` with
``+stepping=0``, ``make tb-all-eco`` does the same on the patched copy with ``+stepping=1``, and
``make tb-steppings`` runs both. ``make check`` runs them in CI, in about four minutes with four
threads. Sign-off's bench check runs only the first twelve, on the frozen RTL.
``eco_latency_behind_head`` seed 17 fails on both steppings on a listed miss of the unlock
latency (below). ``TB_LISTED_MISSES`` in mk/bench.mk names it, and the targets report it as a
listed miss rather than fail on it. A listed run that passes fails them, so that the list stays
true.

The model is built with the stepping, and two of its rules depend on it:

- Grant on arrival. An arrival to an idle lane is examined at once when no earlier fragment is
  pending on a covered pixel, the unlocks taken on its own edge counted first, and in the first
  stepping only when no earlier fragment of its quad waits either (Kriens-FOIL specification,
  Steppings). The directed runs below expect such an arrival, with a lock entry and a credit for
  its engine free and nothing else competing, to be presented exactly 10 edges after its transfer
  (Kriens-FOIL interface, Engine ports), and every other arrival to wait.
- Quad order. In the first stepping no grant may be presented ahead of an older fragment of its
  quad that is still blocked on a pixel. The next stepping grants an arrival past its quad's
  list, so there a grant may pass such a fragment only when every earlier fragment on its own
  pixels can have been unlocked before its arrival was examined. An unlock reaches the lane
  operation at least 4 edges after its transfer, and the arrival's operation comes at least 5
  edges before its grant is presented and, while its lane has room, within 64 edges of its
  acceptance.

Every other check is the same in both steppings. After each unlock the model samples, for every
pixel that it frees, the next fragment waiting on that pixel once it has no other blocker, and
fails an uncontended sample above 11 cycles (Kriens-FOIL interface, Engine ports, Latency). It
prints the samples of the first waiting fragment of a quad and those behind a waiting fragment
of the quad apart. In the random runs every sample behind a waiting fragment falls under the
model's contention rules, so only ``eco_latency_behind_head`` checks that case.

One setup differs. The retry rotation case of ``tablefull`` lists empty-cover fragments behind
locked quads, and the next stepping grants an empty cover on arrival past its list while a lock
entry is free. With ``+stepping=1`` the case therefore fills the lock table before it sends them
and frees the table again before the lockers are unlocked. It then checks that every fragment of
the four lists is still waiting. Without this the lists held one fragment each in the next
stepping, and the check passed whatever order the retries took.

.. list-table:: Runs for the steppings
   :header-rows: 1

   * - run
     - case
     - first stepping
     - next stepping
   * - ``arrival_grant`` seed 13
     - on every lane an arrival to an empty list, and one on a free pixel while W waits in its
       quad's list (count word read before and after)
     - empty list: 10 edges. Past W: waits, its entry becomes the list's tail
     - 10 edges in both cases, head, tail and bit 40 of the count word unchanged
   * -
     - two arrivals of one bank on one edge past waiting fragments, in two lanes (port 0 carries
       the lane 1 one) and in one lane
     - both wait
     - lane 0 first, or the first in acceptance order: 10 edges, the other 11
   * -
     - the unlock of an arrival's only blocker taken on its own edge or on the next, with and
       without W waiting on another pixel, on two lanes
     - own edge: 11 edges without W, waits with W. Next edge: without W 10 or 11 edges after the
       unlock (10 measured), with W waits
     - own edge: 11 edges with and without W. Next edge: as in the first stepping
   * -
     - 600 random presentations with sparse covers on six quads
     - model checks only
     - model checks, and at least 16 grants pass a waiting fragment of their quad
   * -
     - every lock entry but the last holds one pixel of its own quad, the lanes taking turns by
       slot, and an arrival on that pixel of each of these quads finds its list empty, with one
       entry and the credits free. Eight passes give every entry both lanes and every pixel
     - every arrival waits until its lock is unlocked, and all 376 entry, lane and pixel cases are
       reached
     - as in the first stepping
   * - ``eco_wait_queue_full`` seed 14 (ECO-1)
     - a lane's 64 wait-queue entries in use, A on a free pixel of word 7 and B on the idle word 9,
       then one entry freed by an unlock on word 5, in two lanes
     - A and B wait with no free entry. A then takes the entry behind word 7's fragment, and B
       goes once word 7's lock is unlocked
     - A and B wait with no free entry, then both are granted on the one entry freed
   * - ``eco_no_credit`` seed 15 (ECO-2)
     - engine 2 without a credit, 32 of the bank's grants queued at its stalled port. W waits on
       pixel 0 of word 2 behind L, then A for engine 2 and C for engine 1 arrive on free pixels
     - C waits. A waits after the credits return, and goes after W once L is unlocked
     - C: 10 edges. A as in the first stepping
   * - ``eco_last_entry`` seed 16 (ECO-2, ECO-5)
     - lane 0 and lane 1 arrivals on one edge, lane 1's past W1 behind L1, with one or two lock
       entries left in every bank, and with one or two credits of engine 3 left in two banks
     - X0 (lane 0) is granted, 10 edges after its transfer for an entry. X1 waits, also once
       entries or credits are freed, and goes after W1
     - with one left as in the first stepping. With two left X1 is granted on arrival, 11 edges
       after its transfer for an entry
   * - ``eco_latency_behind_head`` seed 17 (ECO-3)
     - L on pixel a, W on a, A and B on pixel b, with W before A and with W between A and B, on a
       lane of every bank. With W before A, A is unlocked 100 cycles after B arrives, longer than
       an arrival takes to reach its lane
     - B is presented within 11 cycles of A's unlock in both orders (in the first stepping with W
       before A, A waits behind W and B behind A)
     - fails on both steppings, a listed miss: B is presented 313 edges after A's unlock, after L's
       unlock at 300 cycles and W's grant, in 4 of 8 cases on the first stepping (W between A and
       B) and 8 of 8 on the next
   * - ``eco_empty_cover`` seed 18 (ECO-4)
     - an empty cover past W with the lock table full, then as ``eco_no_credit`` with empty covers
     - the empty covers wait, also once entries or credits are freed, and go after W
     - with the table full or without a credit as in the first stepping, with both free 10 edges

Results, from ``make tb-steppings`` on the frozen RTL and on the patch of commit ``8c51dfe``
(3.7 minutes with four threads, builds included), and for ``eco_latency_behind_head`` from
bench-steppings-2, the same targets on the bench that checks the unlock latency as the
requirement words it. Sign-off's bench check on the frozen RTL passes
its 16 items with these bench sources:

.. list-table::
   :header-rows: 1

   * - run
     - first stepping
     - next stepping
     - grants past a waiting fragment of their quad, next stepping
   * - ``workload`` seeds 1 and 2
     - PASS, 21,303 cycles each
     - PASS, 21,303 cycles each, ``quads_per_cycle`` 2.000
     - 0 and 0
   * - ``chains`` seed 3
     - PASS, 17,189
     - PASS, 17,011
     - 56
   * - ``stalls`` seed 4
     - PASS, 9,955
     - PASS, 10,329
     - 22
   * - ``tablefull`` seed 5
     - PASS, 27,179
     - PASS, 28,625
     - 0
   * - ``stale`` seed 6
     - PASS, 6,517
     - PASS, 6,517
     - 0
   * - ``axi`` seed 7
     - PASS, 36,305
     - PASS, 36,307
     - 3
   * - ``resets`` seed 8
     - PASS, 7,441
     - PASS, 7,937
     - 93
   * - ``resets_cross`` seed 9
     - PASS, 7,281
     - PASS, 7,281
     - 0
   * - ``directed`` seed 10
     - PASS, 19,049
     - PASS, 19,099
     - 28
   * - ``random`` seeds 11 and 12
     - PASS, 8,251 and 3,881
     - PASS, 8,787 and 5,467
     - 26 and 39
   * - ``arrival_grant`` seed 13
     - PASS, 14,515
     - PASS, 12,977
     - 117
   * - ``eco_wait_queue_full`` seed 14
     - PASS, 3,329
     - PASS, 2,913
     - 2
   * - ``eco_no_credit`` seed 15
     - PASS, 1,409
     - PASS, 1,303
     - 2
   * - ``eco_last_entry`` seed 16
     - PASS, 6,361
     - PASS, 5,467
     - 6
   * - ``eco_latency_behind_head`` seed 17
     - FAIL (listed miss), 4 of 8 cases late
     - FAIL (listed miss), 8 of 8 cases late
     - 4
   * - ``eco_empty_cover`` seed 18
     - PASS, 2,605
     - PASS, 2,499
     - 2

The first stepping's cycle counts of the twelve sign-off runs are those of the Runs table, so the
stepping plusarg leaves the frozen RTL's runs as they were. Beyond ``TB_RUNS`` we ran ``random``
seeds 21 to 44 and ``chains``, ``stalls``, ``resets``, ``tablefull``, ``directed`` and
``arrival_grant`` seeds 45 to 48 on both steppings, 48 runs each, all PASS, with 2,606 grants
past a waiting fragment of their quad in the next stepping. The retry rotation's empty covers no
longer pass their lists there, which took 288 from each ``tablefull`` run.

Each check of these runs was seen to fail on a broken copy of the next stepping's RTL or with the
wrong stepping named (``make tb-broken``, seeds as in ``TB_RUNS``):

.. list-table::
   :header-rows: 1

   * - variant
     - change
     - runs
     - result
   * - ``eco_credit``
     - an arrival's grant needs no credit for its engine
     - ``eco_no_credit``
     - fails: A, wrongly granted without a credit, is presented 34 cycles into its wait once engine
       2's queue drains
   * - ``eco_list_write``
     - a grant on arrival past a list writes the count word as a grant of the head
     - ``arrival_grant``
     - fails: count word of quad 0x06, nonempty 0, expected 1
   * - ``eco_wait_entry``
     - an arrival is taken from the intake FIFO without a free wait-queue entry
     - ``eco_wait_queue_full``
     - fails: A granted 7 cycles into its wait with no free entry
   * - ``eco_refused_head``
     - an arrival to a nonempty list becomes its head, and one that is not granted is marked
     - ``arrival_grant``, ``eco_no_credit``, ``eco_last_entry``, ``eco_latency_behind_head``
       seeds 17 and 18, ``eco_empty_cover``
     - all fail: list bits [40:28] 0x1000 before and 0x1001 after a grant on arrival. A grant of a
       tag that no waiting fragment carries. W1 not granted after L1's unlock. B granted past W
       with its pixel pending when its arrival was examined (the model's rule of the next
       stepping). A grant of B ahead of its quad's older blocked fragment (quad order, seed 17).
       W not granted after L's unlock (seed 18)
   * - ``eco_all_zero``
     - the all-zero condition left out of the examine past a list
     - ``arrival_grant``
     - fails: a grant ahead of an older fragment on pixel 0, in the sparse-cover part
   * - ``eco_grant_late``
     - lane 0's new grant never loads the grant register directly, as the bank's mutant 93
     - ``arrival_grant``
     - fails: arrival to an empty list on bank 0 lane 0 presented 11 edges after its transfer,
       expected 10
   * - ``eco_pixel_hit``
     - pixel 3 of lock entry 25 left out of lane 0's overlap mask, as the next stepping's mutant 29
     - ``arrival_grant``
     - fails: on bank 1 an arrival on pixel 3 of quad 0x38 granted while the lock in entry 25
       holds that pixel
   * - ``eco_retry_word``
     - word 24 left out of the retry choice whenever a new head's engine is pending, in both
       lanes, as the next stepping's mutant 102 in lane 1
     - ``tablefull``
     - fails: retry rotation on words 24, 25, 28 and 29 of bank 0 lane 1, lists end 27 cycles
       apart
   * - ``stepping_0_as_1``
     - the frozen RTL run with ``+stepping=1``
     - the six runs of the next stepping
     - all fail: the fragment expected to be granted on arrival is not (A or C or X1), and in
       ``eco_wait_queue_full`` A is not granted once an entry is freed
   * - ``stepping_1_as_0``
     - the next stepping's RTL run with ``+stepping=0``
     - the six runs of the next stepping, and ``random`` seed 11
     - all fail on the model's first-stepping quad order: a grant ahead of an older fragment of
       its quad that is blocked on a pixel

Checks that these variants do not reach on their own:

- The first stepping's waits in the directed runs, and the waits of X1 and E once entries are
  freed (``eco_last_entry``, ``eco_empty_cover``). With ``stepping_1_as_0`` the model's quad order
  fails first, and with ``eco_refused_head`` the fragment ahead is lost first. They use the same
  wait check that fails in ``eco_credit``, ``eco_wait_entry`` and ``eco_refused_head``.
- The range of 10 to 11 edges from an unlock taken one edge after the arrival (``arrival_grant``).
  The same figure is checked exactly by ``directed``'s latency probe, which the bank's mutant 93
  fails.

Retry turns
-----------

The turn-taking rule (Kriens-FOIL specification, Bank lane, Wake-pending vector) is checked in
every lane of every bank, once behind a full lock table and once behind the credit limit. Each
case has two marked quads A and B of one lane with three empty-cover fragments each.

- Behind a full table, every entry holds a fragment on one pixel of another quad, and the entries
  are freed one at a time by unlocks. The order is read from the presented grants.
- Behind the credit limit, engine 0 is stalled with 32 grants of the bank in its queue, and A and
  B list fragments for engine 0 only. The engine then takes one grant at a time, which returns one
  credit. No entry is freed until the end, so the lock slots that A and B were given show the
  order of the decisions.

A is marked first and takes the first entry or credit alone. B is marked next. Round robin then
gives B the next one, and the rule gives the order B A B A for the following four, so the check
expects A B A B A. A lane whose refused retry gives up its turn repeats B, and a lane whose
pointer stays on the quad it has just served repeats A.

The word pairs are, by the lane's place after bank ``seed % 4`` lane 0 (14 and 17, the pair on
which the fix was found): 14/17, 24/3, 0/31, 8/9, 30/1, 6/22, 18/11 and 2/28. The first word is
even in every pair. The looser retry rotation case (four quads, lists ending within 8 cycles of
each other) stays, with eight sets of four words that together hold every word of a lane once.

Mutant survivors
----------------

Sign-off draws 30 mutants over all modules and 20 in control logic at each level. The table gives
each survivor of the draw at the RTL freeze and what kills it now. The numbers are sign-off's, and
the draw is fixed by the text of each expression.

.. list-table::
   :header-rows: 1

   * - level, number
     - change
     - killed by
   * - ``foil_bank`` 7 (all)
     - clock inverted at the link clock gate of lane 1 wait-queue entry 29
     - equivalent, see below
   * - ``foil_bank`` 16 (all)
     - lane 1 retry pointer after a retry of an even word stays on that word
     - ``tablefull``, retry turns behind a full table: bank 0 lane 1 gives 2 2 28 2 28
   * - ``foil_bank`` 93 (control)
     - lane 0's new grant never loads the grant register directly, so it leaves from its lock entry
       a cycle later
     - ``directed``, latency probe: 11 edges on bank 0 lane 0 where the pipeline has 10
       (Kriens-FOIL specification, Pipeline)
   * - ``foil_bank`` 97 (control)
     - lane 0 never takes a debug read late, so an idle lane repeats the read until it is urgent
     - ``directed``, debug read beside a wake: the retry granted 19 cycles after its entry was
       freed, against 11 without the read
   * - ``foil_bank`` 102 (control)
     - lane 1 word 24 left out of the retry choice whenever any new head's engine is pending
     - ``tablefull``, retry rotation on words 24, 25, 28 and 29 of bank 0 lane 1: lists end 27
       cycles apart
   * - ``foil_bank`` 103 (control)
     - lane 1 word 28's retry judged on the credit of engine ``e | 1`` for a head of engine ``e``
     - ``tablefull``, retry turns behind the credit limit on bank 0 lane 1: 2 28 28 28 2. The
       own-credit case covers it as well
   * - ``foil_tag`` 7 (all)
     - engine 2's grant queue never reads ahead on a ready engine
     - ``tablefull``, credit limit: engine 2 took 120 queued grants in 179 cycles
   * - ``foil_tag`` 17 (all)
     - entry 7 of bank 1's grant input FIFO written in every cycle the write pointer is at 7
     - equivalent, see below
   * - ``foil_tag`` 104 and 106 (control)
     - bit 29 and bit 21 of an engine event counter's increment stuck at 0
     - not caught, see below
   * - ``foil`` 1 (all)
     - ``u_bank2.parity_q`` loaded in reset and held at 0 out of it
     - equivalent, see below
   * - ``foil_bank_eco`` 7 (all)
     - the clock gate of ``foil_bank`` 7
     - equivalent, see ``foil_bank`` 7 below
   * - ``foil_bank_eco`` 29 (all)
     - pixel 3 of lock entry 25 left out of lane 0's overlap mask
     - ``arrival_grant``, arrivals on held pixels: on bank 1 an arrival on pixel 3 of quad 0x38,
       whose lane 0 lock holds entry 25, is granted beside that lock
   * - ``foil_bank_eco`` 102 (control)
     - as ``foil_bank`` 102, on the next stepping's RTL
     - ``tablefull``, retry rotation with its lists built behind a full table: lists on words 24,
       25, 28 and 29 of bank 0 lane 1 end 27 cycles apart. Before, the empty covers were granted
       on arrival and the lists held one fragment each

The ``foil_bank_eco`` rows are the survivors of the next stepping's bank. Its configuration runs
the ten runs of the bank's own at the bench's default seed 1, and ``arrival_grant`` seed 13 and
``eco_wait_queue_full`` seed 14, all with ``+stepping=1``.

With these checks sign-off's mutant runs give:

.. list-table::
   :header-rows: 1

   * - level
     - caught of 30, all modules
     - caught of 20, control logic
     - survivors left
   * - ``foil``
     - 29 (29 before)
     - 20 (20 before)
     - 1, equivalent
   * - ``foil_bank``
     - 29 (28 before)
     - 20 (16 before)
     - 7, equivalent
   * - ``foil_tag``
     - 29 (28 before)
     - 18 (18 before)
     - 17, equivalent, and 104 and 106, long counters
   * - ``foil_bank_eco``
     - 29 (28 before)
     - 20 (19 before)
     - 7, equivalent

The checks that kill them:

- Latency probe (``directed``). With nothing competing, the grant of the fragment waiting on a
  pixel is presented exactly ``PIPELINE_EDGES`` (10) edges after the unlock transfer, on every
  lane of every bank.
- Debug read beside a wake (``directed``, one lane in each bank). A quad is marked behind a full
  table with twelve empty-cover fragments. Two entries are freed without a debug read to give the
  reference delay from unlock to grant. Eight more are freed with a debug read of the quad's count
  word whose AR transfer comes 0 to 14 cycles before the unlock. A debug read that has waited less
  than eight cycles goes after wakes, so each delay may exceed the reference by one cycle at most.
  The count word read is checked against the model.
- Retry turns (``tablefull``), described above.
- Retry rotation (``tablefull``), with the word sets above. In the next stepping its lists are
  built behind a full table (Steppings).
- Arrivals on held pixels (``arrival_grant``, the bank of ``seed % 4``). In eight passes every lock
  entry but the last holds one pixel of its own quad, and an arrival on that pixel finds its list
  empty while one entry is free. It must wait in both steppings, and the passes reach every entry
  in both lanes on every pixel.
- Queue drain (``tablefull``, inside the credit limit case of each engine). After the engine's
  stall, 128 grants of the four banks wait in its queue. A backlog drains at one grant per cycle
  (Kriens-FOIL specification, Tag partition), less a cycle for each of the eight grants still to be
  decided that reach the queue meanwhile, so 120 grants must leave within 132 cycles. The RTL
  takes 121 to 123.
- Own-credit retries (``tablefull``, every lane). Engine ``s`` (1 to 3) is stalled with 32 grants
  that hold one pixel of every quad of the other lane, and held grants fill the rest of the table.
  Every quad of the lane under test gets two empty-cover fragments, for engines ``s ^ 1`` and
  ``s ^ 2``. As the held entries are freed, all 64 must be granted within 1,500 cycles while engine
  ``s`` still has no credit. Across the lanes each bit of a head's engine is tried against a
  stalled engine that differs in that bit, at both values.

Equivalent and unreachable mutants
----------------------------------

``foil_bank`` 7. The inverted clock loads entry 29's link at the falling edge of the cycle in
which it is written, instead of at the next rising edge. Its data (``operation_entry``) is a
register and does not change in between, so the link holds the same value from the next edge on.
The link is read in the second half of that cycle only through ``next_head``. That cycle is an
arrival to a nonempty list (``link_write``), which is never examined, so ``grant`` is low and the
count word takes the hold word, which does not use ``next_head``. ``engine_pending_head`` does
load ``next_head``, but it is used only in a cycle after ``mark_later``, which is low in that
cycle. No port can see the half cycle. In the next stepping (``foil_bank_eco`` 7) such an arrival
can also be granted on arrival, and its count word then takes the hold word with the old tail,
which does not use ``next_head`` either, while the mark is not written.

``foil_tag`` 17. Entry 7 is written with the channel's data in cycles without a push only while
the write pointer is at 7, and such a write can only damage it while the FIFO holds eight entries.
It never does. The crossbar serves every FIFO head within four cycles (a round robin among four
banks, and the grant queues always have room), and a credit returned by a pop comes back as a
push no sooner than six cycles later (tag credit register, top stage, bank input register, credit
counter, grant register, top stage). If the FIFO was nonempty in each of the last four cycles it
popped in one of them, and that credit is still on its way, so it holds seven at most. If it was
empty in one of them it holds four at most, since a bank pushes one grant per cycle.

``foil_tag`` 104 and 106. They change ENG_GRANTS or ENG_UNLOCKS only after 2^29 and 2^21 events.
The counters are cleared only by a core reset and cannot be loaded, and the bench must not reach
inside the design, so no run of sign-off's length gets there. They are not equivalent and stay as
survivors, within the bar of 14 of 20.

``foil`` 1. The inverted reset holds ``parity_q`` at 0 outside reset and loads it from the
lanes' parity error in reset. Out of reset the lanes never raise a parity error: every count word
is written by its lane with its own even parity, a read never meets a write of the same address
on one edge, and a word not written since the reset reads as zero with good parity. In reset the
lanes' operation registers clear on the first edge, so the parity error is low from then on. The
bank's reset is a registered copy of the top's and outlasts it, so no pulse reaches the top's
event register once the top has left reset. Only a memory that flips a bit could show the
difference, and the bench's memory models cannot.

Mutant simulation of the bank
-----------------------------

Sign-off simulates its mutants on a netlist that Yosys writes from the RTL. In that netlist the two
variable part-select writes of each lane's ``wake_engine`` become reads of a two-bit value at a
negative start index, which Verilator evaluates as if the start were 0. In the mutant runs every
marked quad but word 0 therefore keeps engine 0 as its head's engine. The RTL runs are not affected,
and the synthesized netlist, which is mapped to cells, has no such select. The engine choices in the
checks above allow for it. Retry turns behind the credit limit use engine 0, whose value the netlist
keeps, and the own-credit case never stalls engine 0, so every run passes on both and the mutants
still change the result.

Not checked
-----------

- The random runs sample fragments behind a waiting fragment of their quad (420 samples over the
  runs of the first stepping, 418 on the next), but the model's contention rules class every one
  as contended, so the unlock latency of that case is checked by ``eco_latency_behind_head``
  alone. A copy of the model that ignored grants and arrivals after the 11-cycle deadline still
  found none of them uncontended.
- The contention rules have no time limit: a later grant of the bank, a grant to the same
  engine, an arrival to the bank or the engine's ``grant_ready`` low excuse a sample at any time
  after the unlock, and the head's own grant always excuses a fragment waiting behind it. In the
  first stepping's form of ``eco_latency_behind_head`` the model also excuses B by its minimum age
  (B is about 32 cycles old at A's unlock, against 40), so only that test's direct check fails.
- A latency sample is judged only when its fragment is granted. One dropped by a core reset or
  left at a failure is not judged.
- The model's quad-order rule rejects a grant ahead of an older blocked fragment of the same quad
  in the first stepping. A design that met the unlock latency as worded would break that rule,
  so ``eco_latency_behind_head`` can pass only with both changed.
- The bound that holds (10 cycles for the first waiting fragment of a quad) rests on 215
  uncontended samples on the first stepping and 204 on the next, mostly from ``directed`` and the
  ``eco_*`` runs. The workload runs take none.
- ``eco_latency_behind_head`` fails on both steppings, so among the broken variants'
  runs (``eco_refused_head``, and the swapped steppings) it no longer tells a variant apart. Their
  other runs still must fail, and all six runs of ``eco_refused_head`` still fail.
- The lane FIFO high-water mark and the count-store operations per fragment are not visible at
  the ports and are not measured.
- The two long-counter mutants above stay survivors.
