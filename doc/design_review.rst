Kriens-FOIL design review
=========================

Before design work, the plan of FOIL was reviewed with only the requirements and the plan at
hand, apart from its writing. Concrete cases were worked through it step by step, its budgets were
recomputed, and only faults that could be shown with a failing case were reported. Each fault was
then fixed in the plan, and the fixes are part of the Kriens-FOIL specification. A second review
of the revised plan, on the grant path and the unlock check, found DR-10 and DR-11.

Every finding is covered by a run of the top-level testbench, an assertion of its scoreboard or a
Murphi model run by ``make model``. The bench runs are selected with ``+test=NAME``, and the status
column gives the result of the named runs, with their seeds as sign-off runs them.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 5 32 7 26 22 8

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - DR-1
     - Two unlocks reach one quad in consecutive cycles. The first grants head H1, but H1's lock
       entry was written a cycle late, so the second operation's overlap compare missed it and
       granted H2 on a pixel that H1 held. In the mirror case a head was refused for an entry
       that had just been freed, and no later operation examined its quad.
     - high
     - Valid, lane, word address and cover of a lock entry are set and cleared at the end of
       the decision cycle. tag, gen and unsent follow a cycle later (Kriens-FOIL specification,
       Lock table).
     - ``+test=directed`` (both traces, and the lock-late and back-to-back operation cases from
       the Murphi pipeline model's counterexamples). Scoreboard assertion that no two granted,
       not yet unlocked fragments share a pixel. Murphi pipeline model.
     - ``directed`` seed 10: PASS, 12 DR-1 traces, 16 lock-late and 20 back-to-back cases
   * - DR-2
     - A head on a quad with no lock became grantable while the lock table was full, or while
       the bank had no credit for its engine. Unlocks examine only their own quads, so nothing
       examined this head again. Later fragments of the quad filled the wait queue and intake
       stopped for good.
     - high
     - A wake-pending vector in each lane marks refused heads. A marked quad is retried ahead
       of arrivals once a lock entry is free and a credit for its engine is held.
     - ``+test=tablefull``, with the no-mark case from the Murphi message model's counterexample.
       ``+test=stalls`` with the scoreboard's check that every fragment is granted exactly once.
       Murphi message model at N_LOCK = 2 with three quads, checked for deadlock.
     - ``tablefull`` seed 5: PASS, refused head granted 13 cycles after an entry was freed, 19
       no-mark cases. ``stalls`` seed 4: PASS
   * - DR-3
     - Each lane arbitrated its own intake. Port 0's older fragment of a quad waited on a lane
       collision while port 1's newer fragment of the same quad went through, so the quad was
       granted out of order. The same collisions, one cycle in eight, held the rated stream to
       about 1.875 quads per cycle.
     - high
     - Both ports are accepted together under one registered ready. Each lane FIFO takes two
       writes per cycle and is 16 deep, and the top keeps a credit counter for each lane.
     - ``+test=directed`` (reorder trace). Scoreboard assertion of per-pixel order.
       ``+test=workload`` on two seeds, printing ``FIGURE quads_per_cycle`` and the FIFO
       high-water mark.
     - ``workload`` seeds 1 and 2: PASS, 2.000 quads per cycle on both. ``directed`` seed 10: PASS.
       The FIFO high-water mark is not visible at the ports and is not printed
   * - DR-4
     - An arrival to an empty list did not take the wake decision itself, so a fragment cost
       three count-store operations. Lane load rose to about 0.75 and the rated run stalled on
       every seed.
     - high
     - The arrival's own read-modify-write takes the wake decision. Its wait-queue write is
       issued with the count-store read address, so a read never meets a write on one edge.
     - ``+test=workload``, with the bench's count of count-store operations per fragment (two
       expected).
     - ``workload`` seeds 1 and 2: PASS, 2.000 quads per cycle. The count of count-store operations
       per fragment is not visible at the ports and is not measured
   * - DR-5
     - An engine held its grant port low. Its single-port grant queue, once it held a grant,
       needed a write and a read for every new grant and never emptied. When full it blocked a
       bank's grant register, then that bank's unlocks, then the engine's own unlock, and every
       engine stopped.
     - high
     - A new grant goes straight to the engine's two-entry flop stage when it has room, since
       order at one engine is free, and the SRAM is read in the other cycles. Each bank holds
       32 credits for each engine's queue, so the tag partition always accepts a grant and
       unlocks always complete.
     - ``+test=stalls``: 20-cycle and 200-cycle stalls on one engine with 30% of the traffic
       sent to it, and engine models whose grant ready waits on their own unlocks. The queue
       must return to bypass.
     - ``stalls`` seed 4: PASS, 2.000 quads per cycle after the last stall
   * - DR-6
     - After a core reset in mid-traffic the macros still held their words. The first arrival
       on a busy quad read old counts and was linked behind a dropped fragment, which was then
       granted.
     - high
     - 32 word-valid flops per lane, cleared by reset. A word whose bit is clear reads as zero.
     - SRAM models that power up random and keep their contents over reset. ``+test=resets``
       (core reset in mid-traffic, arrival on the busy quad in the first cycle after it).
     - ``resets`` seed 8: PASS
   * - DR-7
     - After a core reset alone, an engine unlocked a handle granted before the reset. The
       handle matched a new fragment's slot and gen and released it early.
     - medium
     - Interface rule: ``rst_core_n`` resets the engines' grant state together with FOIL
       (Kriens-FOIL interface, Engine ports).
     - The bench's engine models are reset by ``rst_core_n``. ``+test=resets``.
     - rule stated; ``resets`` seed 8: PASS
   * - DR-8
     - A debug-window read was outstanding when ``rst_core_n`` alone was asserted, and RVALID
       never rose. Separately, a debug read into a lane busy in every cycle never got an
       operation slot.
     - medium
     - A debug read goes ahead of arrivals and wakes after waiting eight cycles. The AXI side
       sees the synchronized core reset and answers SLVERR to a core-side read outstanding at
       the reset or arriving during it.
     - ``+test=axi`` (debug read into a saturated lane, answered within the interface's bound).
       ``+test=resets_cross`` (core reset with a read outstanding, in each cycle of the
       transfer).
     - ``axi`` seed 7: PASS, debug read into a saturated lane answered within 13 ``clk_axi`` cycles.
       ``resets_cross`` seed 9: PASS, 11 SLVERR and 6 OKAY answers over the reset sweep of each read
   * - DR-9
     - The latency table left out the engine port registers and the tag partition's input
       register. Counting every register the plan required gave 11 to 12 cycles, not 8.
     - medium
     - Engine ports land on the tag partition's port registers. The full table has ten edges,
       which leaves room for one added stage in one direction (Kriens-FOIL specification,
       Pipeline).
     - ``+test=chains``. Scoreboard assertion of at most 11 cycles from unlock to next grant on
       each bank, on the RTL and on the final netlist.
     - ``directed`` seed 10: PASS, 10 cycles on every lane and behind a busy bank (limit 11).
       ``chains`` seed 3: PASS. Not yet run on the final netlist
   * - DR-10
     - Grants can be decided faster than the grant path carries them. Both lanes of an idle
       bank decide a grant in one cycle, but the bank has one grant register. Four banks can
       each send a grant for engine 0 in every cycle, while its queue takes one. Engine credits
       reserve queue space, not bandwidth. Without a ready, a later grant overwrote a waiting
       one, whose fragment then stayed locked for ever. Refusing the head instead did not set
       its wake-pending bit.
     - high
     - The bank-to-tag grant channel is credit based, with 8 credits, one for each entry of the
       tag partition's input FIFO for that bank. Each lock entry has an unsent bit, so a grant
       that cannot leave at once is sent later from its entry. The decision never waits
       (Kriens-FOIL specification, Grant formation).
     - ``+test=directed`` (both lanes granting in one cycle, and four banks granting to engine
       0), with the scoreboard's check that every fragment is granted exactly once. Murphi
       pipeline model.
     - ``directed`` seed 10: PASS
   * - DR-11
     - An unlock repeated in the next cycle passed the gen check, because the first had not yet
       cleared valid. It took the pending counts one too low, so a later fragment could be
       granted beside a waiting one, and it could clear a slot that had just been allocated
       again.
     - high
     - Each unlock is compared with the slot of the unlock accepted one cycle earlier and is
       dropped as stale on a match. gen is incremented when the entry is freed, so a repeat two
       or more cycles later fails the valid or the gen check.
     - ``+test=stale`` (repeats one, two and three cycles apart, and the next-cycle repeat and
       gen cases from the Murphi models' counterexamples). Murphi pipeline model.
     - ``stale`` seed 6: PASS, repeats one, two and three cycles apart and six next-cycle repeats
       with two fragments waiting

Found sound
-----------

The first review checked these points and found no fault:

- The count word fits in 42 of the macro's 46 bits, and a 7-bit count cannot overflow.
- Each lane's macros get at most one read and one write per cycle.
- The count loop leaves about 880 ps for logic after the derated SRAM clock-to-output, setup,
  OCV and clock uncertainty.
- The rated load holds about 29 of the 64 lock entries of a bank.
- The 265 x 166 um outline tiles as drawn, with the keep-out inside the spine.
- About 200 east-west wires fit the M4 and M6 tracks of the middle channel.

Left open
---------

The review did not settle whether the next stepping's change fits in 150 added and 300 moved
cells per bank. Only the ECO run itself shows it.

Review of the next stepping
---------------------------

The next stepping's change (Kriens-FOIL specification, Steppings, and the patch to
``foil_bank_lane`` in eco/) was reviewed in the same way, with only the requirements, the
specification, the interface note and the patch at hand. Each case was worked through the patch
cycle by cycle, from the lane's operation select to the count write, the wake-pending vector and
the wait-queue read. The patch was also held against the requirement as written, which has the
next stepping grant a fragment "on arrival, without writing it to the wait queue, when its covered
pixels show no pending fragment and the lock table has room".

No fault of the patch's logic was found. ECO-1 and ECO-2 are places where the patch departs from
the requirement's text, ECO-3 is a miss of the unlock latency requirement that the next stepping
makes common, and ECO-4 and ECO-5 are wording. Each finding names a proposed directed run of the
top-level testbench on the next stepping (stepping 1), and each stays open until that run exists.

.. list-table::
   :header-rows: 1
   :widths: 5 32 7 26 22 8

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - ECO-1
     - A lane holds 64 waiting fragments, 63 on one pixel of word 5 behind one lock and one on
       word 7. 46 lock entries are free and every engine has credits. A fragment then arrives on
       free pixels of word 7, and another on the idle word 9. Both meet the requirement's
       condition, but neither is selected, because an arrival needs a free wait-queue entry. They
       stay in the intake FIFO until an unlock lets a waiting fragment go, and both rasterizer
       ports stall once the lane's FIFO fills. The patch writes every arrival's tag to the
       wait-queue SRAM and frees the entry of a fragment granted on arrival one edge after the
       grant. The fragment is therefore written to the wait queue and only kept out of its quad's
       wait list.
     - medium
     - None in the patch. The counts are known only one edge after the wait-queue write must be
       issued, and a refused arrival must still be appended, so the entry cannot be left out
       within the ECO's limits. The specification is to state that the requirement's wait queue
       is read as the quad's wait list, and the interface note that an arrival waits for a free
       wait-queue entry in both steppings. The reading must be accepted before the ECO revision
       is handed over.
     - ``+test=eco_wait_queue_full`` seed 14 on both steppings. A and B wait while the lane's 64
       entries are in use. In the next stepping both are granted on the one entry that an unlock
       on word 5 frees, and none is lost.
     - ``eco_wait_queue_full`` seed 14: PASS on both steppings. In the next stepping A and B are
       presented 4 and 7 cycles after word 5's first fragment. The reading of the requirement is
       still to be accepted before hand-over.
   * - ECO-2
     - Engine 2 has no grant credit, since 32 of the bank's grants wait in its queue. Word 2 holds
       W on pixel 0 behind a lock, and A for engine 2 arrives on pixel 1. The lock table has room,
       so the requirement grants A, but the patch also needs a credit for A's engine. A is
       appended behind W without a mark. When the credits return it is still not granted, and it
       goes only after W's lock is unlocked and W is granted. The same happens when the other lane
       takes the last entry or credit in A's cycle, so room is judged after lane 0's claim.
     - low
     - None in the patch. The credit keeps the tag partition's grant queue within its 128 words
       (DR-5), and retrying an arrival that is not the head would need a second mark for each
       quad. The specification already gives both conditions and is to say that they go beyond
       the requirement's text.
     - ``+test=eco_no_credit`` seed 15 and ``+test=eco_last_entry`` seed 16 on both steppings. A
       still waits 300 cycles after the credits return and goes after W, and an arrival refused
       for lane 0's claim on the last entry or credit waits until its list's head goes.
     - ``eco_no_credit`` seed 15 and ``eco_last_entry`` seed 16: PASS on both steppings
   * - ECO-3
     - On word 3, L on pixel 0 is locked and W on pixel 0 waits. A on pixel 1 is granted on
       arrival, and B on pixel 1 then waits behind W. A's unlock examines the head W, which
       still overlaps L, so B stays behind W until L is unlocked, however long that takes. None of
       the competition listed in the interface note (Engine ports, Latency) is present, yet B, the
       next fragment waiting on pixel 1, is not granted within 11 cycles. The first stepping shows
       the same when a fragment blocked on another pixel arrives between A and B, but there the
       blocking fragment is always later than A.
     - medium
     - None. Waking a fragment behind the head would need a walk of the list, a change of the
       lane in both steppings. The interface note (Engine ports, Latency) gives the requirement's
       bound and this case, which misses it, and the miss is listed with its figure.
     - ``+test=eco_latency_behind_head`` seed 17 on both steppings, with W before A and with W
       between A and B, requires B within 11 cycles of A's unlock.
     - ``eco_latency_behind_head`` seed 17: FAIL on both steppings, a listed miss (B 313 edges
       after A's unlock)
   * - ECO-4
     - A fragment with an empty cover arrives for engine 2, which has no credit, on word 2, whose
       list holds a waiting fragment. The specification (Steppings) says that such a fragment
       always meets the condition and is granted on arrival, and the interface note (Rasterizer
       ports) that it is granted on arrival in the next stepping. It is appended and granted
       after the waiting fragment.
     - low
     - Both sentences now say that it is granted on arrival when a lock entry and a credit for its
       engine are free.
     - ``+test=eco_empty_cover`` seed 18 on both steppings, with the lock table full, without a
       credit, and with both free.
     - ``eco_empty_cover`` seed 18: PASS on both steppings
   * - ECO-5
     - Lane 0 takes the last lock entry in the cycle in which lane 1 examines an arrival past a
       nonempty list. The specification's Lock table section says that lane 1's head is then
       marked, and its Wake-pending vector section that a grant that leaves a list nonempty marks
       the quad. In the next stepping the arrival is appended without a mark, and a grant on
       arrival leaves the list nonempty with the mark untouched. Only the Steppings section gives
       this rule.
     - low
     - Both sections now refer to the Steppings section for an arrival examined past a nonempty
       list.
     - ``+test=eco_last_entry`` seed 16 on both steppings, with one and with two entries or
       credits left. With two left the next stepping grants lane 1's arrival at once.
     - ``eco_last_entry`` seed 16: PASS on both steppings

Found sound
~~~~~~~~~~~

These points of the next stepping were checked and found sound:

- An unlock and an arrival on one quad in one cycle. The unlock takes the slot, and the arrival
  follows one cycle later through the forward register with the decremented counts and the
  cleared lock, so it is granted on arrival when the unlock released its only blocker.
- Two fragments of one lane on one edge and one quad. The second reads the first's write from the
  forward register, so it is appended when it shares a pixel with the first and is granted on
  arrival otherwise. When both lanes examine arrivals at once, the bank sees each arrival's own
  cover, engine and credit flags, and lane 0 takes entries and credits first as before.
- A stale unlock between a grant on arrival and a later arrival on the same quad. It takes the slot
  and leaves it empty, and the later arrival reads the SRAM word that the grant wrote. A stale
  repeat of a freed entry's old handle fails the gen check whether or not a grant on arrival has
  taken the entry again.
- An arrival refused for a credit or an entry is appended with its link and leaves the head's mark
  and engine alone. The mark set by the grant of the head ahead of it retries it.
- An unlock that examines the head in the cycle after a grant on arrival. The tail was kept, so the
  unlock sees head equal to tail and empties the list with head 0. The link written into the old
  tail is rewritten by the next append before that entry can be a head that is not the tail, so
  it is not read.
- Parity. The held word's parity corrected by the parity of the read tail XOR the new entry equals
  the even parity of the word written. The forward register carries that word, and later SRAM
  reads raise no parity event.
- The wait-queue entry with one entry free. The tag is read at edge 6 and loaded at edge 7, and
  the entry can be allocated again only from the select after edge 7, so it is not overwritten
  before it is read. The lane then takes one arrival every three cycles, as the first stepping
  does for grants on an empty list.
- The debug read of the count word, at once through the forward register or later from the SRAM,
  shows the granted fragment's counts, the head, tail and bit 40 as read, and good parity.
- A grant on arrival cannot overtake an earlier fragment on a shared pixel, because that
  fragment's count stays above zero until its unlock. The patch adds no flop and leaves the
  conflict event as it was.

Left open in the next stepping
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The patch adds an XOR and a 2:1 mux after the parity tree on the count loop's parity bit.
  Their delay against the loop's 880 ps is shown only by the ECO run's timing.
- The bank's allocation of entries and credits lies outside the patch and was taken from the
  specification.
