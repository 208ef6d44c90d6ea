Kriens-FOIL specification
=========================

FOIL is the fragment-order interlock of one shader core. Fragments arrive as quads of a 32 x 32
pixel tile. Where two fragments cover the same pixel, the second enters its blend critical section
only after the first has left it. We build it in ASAP7 at 800 MHz as a top level, ``foil``, with
two kinds of hardened partition: the quadrant bank ``foil_bank``, placed four times, and the tag
partition ``foil_tag``, placed once. The behaviour at the ports and registers is given in the
Kriens-FOIL interface note. This document gives the implementation.

Blocks
------

.. list-table::
   :header-rows: 1

   * - block
     - instances
     - contents
     - cells, plan
     - cells, first synthesis
   * - ``foil``
     - 1
     - rasterizer port registers, seq check, intake order and credits, broadcast to the banks,
       channel stages, AXI4-Lite slave, counters, debug window, reset synchronizers
     - 10,000
     - 4,086
   * - ``foil_bank``
     - 4 (``u_bank0`` to ``u_bank3``)
     - two lanes with intake FIFOs, count stores and wait queues, a lock table of ``N_LOCK``
       entries, grant formation, engine and channel credits, debug read
     - 20,000 at N_LOCK = 64
     - 31,842 at N_LOCK = 64, 29,067 at N_LOCK = 48
   * - ``foil_tag``
     - 1 (``u_tag``)
     - engine port registers, grant input FIFOs, grant crossbar, four grant queues, unlock
       crossbar, engine event counters
     - 18,000
     - 7,176

The bank is {qy[3], qx[3]}, so each bank owns one 8 x 8 quad quadrant (64 quads). Inside a bank
the quad is {qy[2:0], qx[2:0]}, its lane is qx[0] and its word address in that lane is
{qy[2:0], qx[2:1]}.

Memories
--------

Each memory sits behind a wrapper of our own. The wrappers hold the kit's macros, and the
testbench uses our own models of those macros, because the kit's behavioural models do not match
the pins of its LEFs. The models power up with random contents and keep them over a reset.

.. list-table::
   :header-rows: 1

   * - wrapper
     - macro
     - per instance
     - use
   * - ``foil_sram_1r1w_32x46``
     - ``fakeregfile_32x46``
     - 2 per bank
     - count store of a lane: one count word for each quad
   * - ``foil_sram_1r1w_64x64``
     - ``fakeregfile_64x64``
     - 2 per bank
     - wait queue of a lane: the tag of each waiting fragment
   * - ``foil_sram_sp_128x64``
     - ``fakeram7_128x64``
     - 4 in ``foil_tag``
     - grant queue of an engine: 128 grant descriptors

Both 1R1W macros read synchronously: the read address is taken on a rising edge and the word is
valid about 220 ps later (typical view). A write takes address, data and mask on the rising edge.
A read and a write of the same address on one edge are never issued. Where two operations on one
quad follow each other, the count-store read of the second would meet the first's write, so that
read is not issued and the forward register supplies the word. Reset synchronizers are
``foil_reset_sync``.

Bank lane
---------

Each lane owns one count store and one wait queue.

Count word. Four 7-bit pending counts (fragments waiting or locked on each pixel), the head and
tail of the quad's wait list (6 bits each), a nonempty bit and even parity, laid out as in the
interface note. A pixel holds at most 64 waiting fragments and one locked one, so 7 bits cannot
overflow.

Word-valid flops. 32 flops per lane, cleared by reset. A word whose bit is clear reads as zero
with good parity, and every write sets the bit. The macros keep their contents over a reset, so
without these bits a core reset would leave stale counts and lists.

Wait queue. 64 entries per lane, allocated from a free vector (lowest free entry). The SRAM word
holds the fragment's tag. The link (6 bits), cover (4 bits) and engine (2 bits) of each entry sit
in flops beside the SRAM, so an append costs one SRAM write and the wake decision needs no SRAM
read. An entry is freed when its fragment is granted.

Intake FIFO. 16 entries of {tag, cover, quad}, two writes per cycle and one read. Where both
fragments of one cycle go to one lane, fragment 0 of the channel is written first. The lane pops
one entry per operation slot that it gives to an arrival, and returns one intake credit to the top
for each pop. An arrival waits while the wait queue has no free entry.

Operations. Every operation on a quad is one read-modify-write of its count word, at most one per
lane per cycle. The kinds, in priority order for the operation slot:

1. Unlock: decrement the counts of the lock entry's cover, then examine the head. Unlocks never
   wait.
2. Debug read of a count word that has waited eight cycles.
3. Wake: examine the head of a quad marked in the wake-pending vector whose retry can succeed.
4. Arrival: increment the counts of the fragment's cover, append it at the tail, and when the list
   was empty examine it as the new head in the same operation. The next stepping also examines it
   at once when the list is not empty but its all-zero condition holds (Steppings).
5. Debug read that has waited less than eight cycles.

Examining the head grants it when all of these hold: no valid lock entry of the same lane and word
address overlaps its cover, a lock entry is free, and the bank holds a grant credit for the head's
engine. A grant pops the head and frees its wait-queue entry. A wakeup releases at most one
fragment.

Wake-pending vector. One flop for each quad of the lane, with the engine of the marked head
(2 flops). A quad is marked when its head was refused for want of a lock entry or a credit, and
when a grant left its list nonempty (the new head may be free as well); an arrival examined past a
nonempty list follows the rule in Steppings instead. A marked quad is retried
ahead of arrivals when a lock entry is free and a credit for its engine is held, round robin among
such quads. These conditions are levels, judged in the cycle in which the retry is chosen, since
credits return on their own. Choosing a retry does not clear the mark; only the decision sets or
clears it, so a duplicate wake on one quad is harmless. A retry that finds the head overlapping a
lock clears the mark, since that lock's unlock examines the quad again, and so does a retry that
finds the list empty. If the entry or credit is gone by the decision cycle, the head is marked
again and keeps its turn: the round-robin pointer returns to its quad, unless that retry was
chosen in the cycle of an earlier return. Two marked quads of a lane behind a full lock table
therefore share entries freed one at a time in turn, and neither waits for more than one grant
of the other. Without the vector, a refused head on a quad with no lock would never be examined
again.

Forward register. The count store reads one edge and writes the next. The forward register holds
the last write (address and word), so that the next operation on the same quad sees it in place of
the stale SRAM word. The critical loop is SRAM read data, forward mux, increment or decrement, and
SRAM write data, in one cycle, together with the head pointer's path to the wait-queue read
address and the link mux.

Conflict and all-zero condition. The all-zero condition of an arrival holds when every pending
count of its cover is zero in the word as read, before its own increment. It is formed beside the
wait queues from the forward mux output. An arrival without it raises the lane's conflict event
in both steppings. In the next stepping the same condition also lets an arrival be examined past
a nonempty list.

Steppings
~~~~~~~~~

Two steppings of the bank are delivered, with the same ports, registers, macros and flops. The
first stepping is the frozen RTL. The next stepping is the frozen RTL with one change in the lane's
head examine and count word write (``make eco-rtl`` applies it to a copy). They differ only for an
arrival that finds its quad's list not empty:

.. list-table::
   :header-rows: 1

   * - the arrival finds
     - first stepping
     - next stepping
   * - an empty list
     - examined as its own head, granted when clear of locks with an entry and a credit,
       otherwise appended and marked
     - the same
   * - a nonempty list, all-zero condition holds
     - appended at the tail, examined when it becomes the head
     - examined at once, granted with an entry and a credit, otherwise appended unmarked
   * - a nonempty list, all-zero condition fails
     - appended at the tail
     - the same

A grant on arrival in the next stepping takes the lock entry, credits and grant register as any
other grant, lane 0 first. Its counts are incremented as for every arrival, but it is not linked
into the list: the count word is written back with the nonempty bit, head and tail as read. Its
wait-queue entry was written with the count read, one edge before the decision, so its tag is read
back from that entry as for a grant on an empty list, and the entry is freed one edge after the
grant. An arrival therefore still needs a free wait-queue entry to be selected. The quad's
wake-pending mark is left as it was, because it belongs to the head.

An arrival refused for want of a lock entry or a credit is appended at the tail as in the first
stepping and is not marked, since a retry examines only the head. It is then granted in list
order, after the fragments ahead of it in its quad, even if entries free up earlier. This happens
in particular to a lane 1 arrival when lane 0 takes the last free entry or credit in the same
cycle.

A grant on arrival cannot overtake an earlier fragment on one of its pixels. Every arrival
increments the counts of its cover in acceptance order in its lane, and a count falls only at the
unlock of that fragment, so a covered count is zero only when no earlier fragment waits or is
locked on that pixel. It can overtake earlier fragments of its quad that share no pixel with it.
A fragment with an empty cover always meets the all-zero condition and is granted on arrival when
a lock entry and a credit for its engine are free.

Timing. An arrival is only ever examined as its own candidate, so the candidate muxes select on
the arrival bit of the operation kind alone. The wait-queue read address therefore does not wait
for the all-zero condition, which enters only the examine term beside the longer head-overlap
read. The kept word's parity is the held word's parity corrected by the parity of
the read tail XOR the new entry, which is formed while the counts are incremented. The old tail's
link is still written on a grant on arrival. That link is rewritten by the next append before it
is read, and its gate enable stays off the late grant.

Lock table
----------

``N_LOCK`` entries in flops, shared by both lanes, each {valid, lane, word address, cover, gen,
tag, unsent}. ``N_LOCK`` is the bank's sizing parameter (48 to 96). An allocation takes the lowest
free entry. When both lanes grant in one cycle, lane 0 takes the lowest free entry and lane 1 the
next; with one entry free, lane 0 takes it and lane 1's head is marked (an arrival examined past
a nonempty list is appended unmarked, see Steppings). Credits are shared out the same way.

- A grant sets valid, lane, word address and cover, and an unlock clears valid, at the end of the
  decision cycle, so that the next cycle's compare sees a current table. For timing, the grants of
  the decision cycle are held in registers and written into their entries one edge later; in that
  cycle the overlap compare and the free-entry search read them from those registers, so the
  table as compared is current. tag and unsent are written with them. gen is incremented when the entry is freed and is never written at a
  grant, so the handle carries the gen current at the decision. An entry freed by an unlock can be
  allocated from the next cycle on.
- An unlock is checked at the bank input: the slot must be below ``N_LOCK``, its entry valid, its
  gen equal, and the slot must not equal that of an unlock accepted one cycle earlier, whose clear
  has not taken effect yet. A failing unlock is dropped and raises the stale event.
- An unlock of the entry being examined is left out of the overlap compare in its own cycle.

Grant formation
---------------

The bank has one grant register and one grant channel to the tag partition. Each grant leaves the
bank as {slot, gen, tag}; the tag partition adds the bank number to form the handle.

- The channel is credit based: the bank holds 8 channel credits, one for each entry of its input
  FIFO in the tag partition, and returns one when that FIFO pops. The grant register is loaded only
  while a channel credit is held.
- Each lock entry has an unsent bit. A grant decided in a cycle in which it cannot take the grant
  register (the other lane's grant or an unsent entry takes it, or no channel credit is held) is
  left in its entry with unsent set. The grant register takes, in this order, the lowest unsent
  entry, lane 0's new grant and lane 1's new grant. So no decided grant is lost or overwritten, and
  the decision never waits for the grant path.
- Engine credits: the bank holds 32 credits for each engine, takes one when it decides a grant to
  that engine, and gets it back when the tag partition reports that the grant left at the engine
  port.

Tag partition
-------------

- Engine port registers: the top's engine ports land directly on them.
- Grant input FIFOs: one of 8 entries for each bank, written from the bank's channel.
- Grant crossbar: each engine takes at most one grant per cycle from the FIFO heads that name it,
  round robin among banks.
- Grant queues: one 128 x 64 single-port SRAM for each engine, with a two-entry flop stage at the
  engine port. A new grant goes straight to the flop stage whenever it has room, even while the
  SRAM holds older grants, and the SRAM is read in the other cycles. A grant is written to the SRAM
  only when the flop stage is full. Each bank may have at most 32 grants for each engine in flight,
  so the 128 words and the flop stage always have room. Room in the flop stage is judged from the
  state at the previous edge, with a word in flight from the SRAM counted as held, so that
  ``grant_ready`` reaches no macro pin in its own cycle. The SRAM is read ahead when the engine was
  ready in the previous cycle; a word that then finds the stage full is dropped and read again.
  A backlog drains at one grant per cycle, less one cycle after the engine's ready returns and up
  to one for each grant written to the SRAM while it drains.
- Unlock ports: each engine's unlock port holds two entries, and the unlock crossbar takes either
  of them, so an unlock for an idle bank never waits behind the same engine's unlock for a busy
  one.
- Credits: a grant that leaves at an engine port returns an engine credit to the bank in its
  handle.
- Unlock crossbar: the four engine unlock channels go to the bank that the handle names, one per
  bank per cycle, round robin among engines.
- Event counters: grants and unlocks taken at each engine port, read by the top over a register
  read channel.

Top
---

- Port registers for both rasterizer ports, the seq check of each port (counted as an error, the
  fragment kept), the acceptance order of a same-quad pair, and the broadcast of both fragments to
  the four banks with a write enable for each lane.
- One registered ready for both ports, raised only when every lane's credit counter in the top
  shows room for two more fragments, so that a full lane stalls both ports and no fragment of a quad
  can overtake another.
- One register stage on each partition channel where its wires cross the die.
- The AXI4-Lite slave and its registers on ``clk_axi``, the counters, and the debug window.
- Reset synchronizers for both resets, and the registered resets of the partitions.

Partition channels
------------------

.. list-table:: ``foil_bank`` ports (besides ``clk_core``, ``rst_n`` and scan)
   :header-rows: 1

   * - port
     - direction
     - contents
   * - ``in_frag0[20:0]``, ``in_frag1[20:0]``
     - in
     - {tag[11:0], cover[3:0], word address[4:0]}, fragment 0 first in acceptance order; the
       lane is given by the write enables
   * - ``in_wen0[1:0]``, ``in_wen1[1:0]``
     - in
     - lane write enables of fragment 0 and 1
   * - ``in_credit[1:0]``
     - out
     - one intake credit returned for a lane
   * - ``unl_valid``, ``unl_slot[6:0]``, ``unl_gen[2:0]``
     - in
     - an unlock for this bank
   * - ``gnt_valid``, ``gnt_data[21:0]``
     - out
     - a grant {slot[6:0], gen[2:0], tag[11:0]}
   * - ``gnt_credit``
     - in
     - one channel credit returned
   * - ``eng_credit[3:0]``
     - in
     - one engine credit returned for each engine
   * - ``dbg_valid``, ``dbg_kind``, ``dbg_index[6:0]``
     - in
     - a debug read request
   * - ``dbg_rsp_valid``, ``dbg_rsp_data[41:0]``
     - out
     - the debug read's answer
   * - ``evt_conflict[1:0]``, ``evt_stale``, ``evt_parity``
     - out
     - event pulses for the top's counters and ERR
   * - ``busy``
     - out
     - the bank holds a fragment or a grant

.. list-table:: ``foil_tag`` ports (besides ``clk_core``, ``rst_n`` and scan)
   :header-rows: 1

   * - port
     - direction
     - contents
   * - ``engN_*``
     - in and out
     - the top's engine ports, unchanged
   * - ``bankB_gnt_valid``, ``bankB_gnt_data[21:0]``
     - in
     - the grant channel of bank B (B = 0 to 3)
   * - ``bankB_gnt_credit``, ``bankB_eng_credit[3:0]``
     - out
     - channel and engine credits to bank B
   * - ``bankB_unl_valid``, ``bankB_unl_data[9:0]``
     - out
     - an unlock {slot, gen} for bank B
   * - ``reg_valid``, ``reg_addr[2:0]``
     - in
     - a counter read: ENG_GRANTS[addr] or ENG_UNLOCKS[addr - 4]
   * - ``reg_rsp_valid``, ``reg_rsp_data[31:0]``
     - out
     - its answer
   * - ``busy``
     - out
     - a grant is held in a FIFO, queue or port register

Every partition input and output is registered inside the partition. The top adds one register
stage on each channel.

Throughput and latency budgets
------------------------------

Throughput
~~~~~~~~~~

FOIL is rated at two quads per cycle. A fragment costs two count-store operations in its lane:
the arrival, which takes the wake decision itself when the list was empty (in the next stepping
also when its all-zero condition holds), and the unlock. Two quads per cycle spread over eight
lanes give 2 x 2 / 8 = 0.5 operations per lane per cycle, so a lane runs at about half load. Each
wakeup of a fragment that had to wait adds one operation.

With quads spread uniformly, both fragments of a cycle name the same lane in one cycle in eight,
so the lane FIFO takes two writes per cycle. The top counts an entry from acceptance until its
intake credit comes back, about six cycles longer than the entry stays in the FIFO. At the mean
rate of 0.25 arrivals per lane per cycle that adds about 1.5 entries to the count. With 16
entries, ready falls only after a run of same-lane pairs while the lane is busy with unlocks. The
bench prints the FIFO high-water mark.

The rated workload is a stream of non-overlapping fragments on both ports in every cycle, with
quads drawn uniformly over the tile, with any covers, empty ones included, engines always ready
and each unlock presented 48 cycles after its grant. Non-overlapping means that no fragment covers a pixel of a fragment accepted
before it and not yet unlocked. The bench runs it as ``+test=workload`` and prints
``FIGURE quads_per_cycle X``, the quads accepted on both ports divided by the cycles of the
window from the 1,000th to the 21,000th cycle. The goal is 2.0, so a single stall cycle in the
window misses it.

Lock entries and credits
~~~~~~~~~~~~~~~~~~~~~~~~

A lock entry is held from the grant decision until the unlock clears it: four edges to the engine
port (edges 7 to 10 of the pipeline below), 48 cycles in the engine and six edges from the unlock
back to the clear (edges 1 to 6), about 58 cycles in all. By Little's law a bank holds
2 grants per cycle x 58 cycles / 4 banks = 29 entries on average at the rated load, against 64
planned. Even the smallest table of 48 entries leaves margin, so the choice of ``N_LOCK`` does
not set the rated throughput.

A grant channel credit goes out with the grant register and returns after the grant's pop from
the tag partition's input FIFO, about seven cycles later at the earliest. Its 8 credits therefore
let a bank send a grant in every cycle, twice its mean rate at the rated load. An engine credit
returns about eight cycles after the decision when the engine is ready. The 32 credits for each
engine bound a bank's share of that engine's queue, and limit the rate only while the engine
stalls.

Pipeline
~~~~~~~~

From the edge at which an unlock transfer completes at an engine port:

.. list-table::
   :header-rows: 1

   * - edge
     - register loaded
   * - 1
     - tag partition unlock port register
   * - 2
     - tag partition output register to the top, after the unlock crossbar
   * - 3
     - top channel stage
   * - 4
     - bank input register
   * - 5
     - lane operation register and count-store read address, after the unlock check
   * - 6
     - count write, lock entry update and wait-queue read address, after the wake decision
   * - 7
     - bank grant register, from the head fragment's tag
   * - 8
     - top channel stage
   * - 9
     - tag partition grant input FIFO
   * - 10
     - tag partition engine port register: grant valid at the port

That is ten edges, so one stage may be added in one direction at most. An arrival is written to
its wait queue with the count-store read address (edge 5 of its operation), and the head read
follows one edge later, so a read never meets a write of the same address on one edge. In both
steppings every arrival is written to its wait queue, even one that is granted at once, because
its counts are known only one edge after the write is issued.

The bench's ``+test=chains`` measures the worst case on each bank, on the RTL and on the final
netlist, and its scoreboard fails above 11 cycles.

A fragment granted on arrival takes the edges below, counting the edge at which its rasterizer
transfer completes as edge 1. It reaches its lane operation one edge later than an unlock does,
through the lane's intake FIFO, and from there on it follows the unlock's edges 5 to 10.

.. list-table::
   :header-rows: 1

   * - edge
     - register loaded
   * - 1
     - top rasterizer port register
   * - 2
     - top channel stage
   * - 3
     - bank input register
   * - 4
     - lane intake FIFO entry
   * - 5
     - lane operation register, count-store read address and wait-queue write
   * - 6
     - count write, lock entry update and wait-queue read address, after the wake decision
   * - 7
     - bank grant register, from the tag read back from the wait queue
   * - 8
     - top channel stage
   * - 9
     - tag partition grant input FIFO
   * - 10
     - tag partition engine port register: grant valid at the port

At the bank's own ports, counting the edge at which the bank takes ``in_wen0`` or ``in_wen1`` as
edge 1, ``gnt_valid`` is high after edge 5. Both steppings give this figure for every fragment
granted on arrival. It holds when nothing else competes in the bank: the lane's intake FIFO holds
no earlier fragment, no unlock, urgent debug read or wake takes the lane's operation slot at its
turn, a lock entry, a credit for its engine and a channel credit are free, no unsent grant waits,
and for a lane 1 fragment lane 0 decides no grant in the same cycle. Exactly one edge is added
(edge 6) by an unlock for the same lane presented at the bank ports one cycle after the fragment,
by a second fragment for the same lane in the same cycle, and by a lane 0 grant decided in the
same cycle as a lane 1 fragment's. The top-level figures are in the interface note (Engine ports).

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - setup / hold uncertainty
     - domain
   * - ``clk_core``
     - 1.25 ns
     - 30 ps / 10 ps
     - everything but the AXI slave
   * - ``clk_axi``
     - 2.5 ns
     - 60 ps / 10 ps
     - AXI4-Lite slave and its registers, in the top only

- ``clk_axi`` is made outside by dividing ``clk_core`` by two with aligned rising edges. Both
  clocks are created on their ports with aligned waveforms, so crossings between them are timed
  as synchronous paths. Pulses from the AXI domain to the core domain are sent as toggles, which
  the core side turns back into one-cycle pulses. The two trees are balanced to each other.
- Each partition has one clock port, ``clk_core``.
- ``rst_core_n`` and ``rst_axi_n`` are each synchronized in their own domain by a two-flop
  ``foil_reset_sync``. The partitions receive a registered synchronous ``rst_n``. Functional flops
  have synchronous resets only, because no ASAP7 scan flop has an asynchronous reset.
- Modes: func, and shift (scan_en = 1, test_mode = 1, both clocks at 10 ns). Timing is signed off
  at SS (0.63 V, 100 C) for setup and hold and at FF for hold, with 5% OCV and 10% on the macros,
  whose Liberty is typical only.

Timing budgets
--------------

Count loop
~~~~~~~~~~

The count loop of a lane starts at the count store's clock pin and ends at its write pins, through
the forward mux, the increment or decrement of the four counts and the parity. At the SS corner
its logic budget is:

.. list-table::
   :header-rows: 1

   * - item
     - ps
   * - clock period
     - 1,250
   * - setup uncertainty
     - -30
   * - SRAM clock to output, 218 ps with the 10% typical-view derate
     - -240
   * - SRAM setup, 50 ps with the same derate
     - -55
   * - OCV, 5% of the logic and wire delay
     - -45
   * - left for logic and wire
     - 880

The first review found the same figure. The head pointer's path to the wait-queue read address
has the same budget. Both rest on typical-only SRAM views, so they are estimates. The macros' pins
face the lane logic, which keeps the loop's wires short.

Ports of the top level
~~~~~~~~~~~~~~~~~~~~~~

Every top port is registered at the boundary. The external delays below leave the rest of the
period, less the setup uncertainty, for the path between the pin and the port register.

.. list-table::
   :header-rows: 1

   * - interface
     - clock
     - input and output delay
     - left inside
     - edge
   * - rasterizer
     - ``clk_core``
     - 450 ps
     - 1,250 - 450 - 30 = 770 ps
     - west
   * - engines
     - ``clk_core``
     - 650 ps
     - 1,250 - 650 - 30 = 570 ps
     - east
   * - AXI4-Lite
     - ``clk_axi``
     - 1,100 ps
     - 2,500 - 1,100 - 60 = 1,340 ps
     - south

The engine ports land directly on the tag partition's port registers, so the 570 ps hold the top
wire from the east edge and the tag partition's own input path. Paths between the two clocks are
timed with their aligned edges, so the tightest of them has one ``clk_core`` period.

Partition ports
~~~~~~~~~~~~~~~

Partition ports are registered on both sides, inside the partition and in the top's channel
stage. A path across a boundary therefore holds the top's stage flop, the wire across the die and
the partition's own input or output path, in one clock period. The budget of a partition port is
one clock period less the top's stage flop and the wire across the die, and the figures are set
in the partitions' SDC.

Floorplan
---------

This is the first cut. The outline is recomputed at the first synthesis, and the die outline
is stated at RTL freeze.

Sizes. A bank holds 20,000 cells and four macros: two 32x46 count stores of 6.08 x 16.8 um and
two 64x64 wait queues of 8.36 x 28.0 um, 672 um2 in all. At 53% utilization the first cut is a
bank of 72 x 77 um (5,544 um2). It leaves 2,266 um2 for standard cells, an average of 0.113 um2
per cell. This is tight: the bank's 4,800 or so flops (Scan and clock gating) take about
1,750 um2 as scan flops of 0.36 um2. At a more usual 0.07 um2 for the other cells, the bank
comes out about a fifth larger, and the outline grows with it at the first synthesis.

The outline follows from the banks. Its height is two banks and the middle channel,
77 + 12 + 77 = 166 um. Its width is two banks, the spine, one channel and the east column,
72 + 32 + 72 + 12 + 77 = 265 um, a ratio of 1.60. Data flows from west to east.

::

    y = 166     +--------------+--------+--------------+----+--------------+
                |              |        |              |    |              |
                |  bank 0      | spine  |  bank 1      |    |  foil_tag    |
                |  (MY)        |  [KO]  |  (R0)        | ch |              |  east:
                |            p |        | p            |    |              |  engine
    west:       +--------------+        +--------------+    +--------------+  ports
    rast        |  middle channel, 12 um               |    |              |
    ports       +--------------+        +--------------+    |              |
                |            p |        | p            |    |  top logic   |
                |  bank 2      | spine  |  bank 3      |    |              |
                |  (R180)      | AXI    |  (MX)        |    |              |
    y = 0       +--------------+--------+--------------+----+--------------+
        x =     0             72       104            176  188            265
                        south: AXI4-Lite, clocks, resets, scan

    p: bank pin group     [KO]: keep-out     ch: 12 um channel

- Keep-out. 20 x 20 um, centered at x = W/3 = 88.3 um and y = H - H/4 = 124.5 um, with no cells
  and no routing below M5. It lies in the spine, a column of top logic about 32 um wide from
  x = 72 to 104 um, with about 6 um of spine on each side. The core's process and thermal monitor
  is placed in it by the core owner.
- Banks. ``foil_bank`` is one hardened block, placed as bank 0 (MY), bank 1 (R0), bank 2 (R180)
  and bank 3 (MX). In the R0 view its pins are on the south edge near the west corner, so all four
  pin groups face the spine and the middle channel, 25 um or more below the keep-out. Inside a
  bank the four macros have their pin edges (all pins on the left edge, M4) facing the lane logic,
  with each lane's count store next to its wait queue.
- Tag partition. ``foil_tag`` takes the north part of the east column and abuts the east edge.
  By the same count as the banks it is about 77 x 86 um at 53%, close to the height of its four
  128x64 macros (16.72 x 21.6 um) stacked in one column, pins facing the engine-port logic. The
  engine ports on the east edge face it directly. Top logic fills the column's south part, the
  spine and the middle channel.
- Channels. Plain channels between partitions are at most 12 um wide. Partitions route on M1 to
  M6. The top routes on M1 to M7, and M7 is its only layer over a partition, so east-west wires
  run in the channels.
- Wires. A bank has 150 functional ports (73 in, 77 out, Partition channels), which pass around
  the keep-out to the spine. The middle channel carries about 200 east-west wires to the tag
  partition (the four banks' grant, credit and unlock channels, and the counter read channel),
  which fit its M4 and M6 tracks. This is the main congestion risk and is judged at global route.
- Pins. Rasterizer ports are on the west edge at the middle channel, engine ports on the east edge
  beside the tag partition, and AXI4-Lite, clocks, resets and scan on the south edge.

Outline at the first full pass. The first synthesis made the bank 29,067 cells at N_LOCK = 48,
and at 53% beside its macros and their row halos its die is 91.422 x 97.47 um. At the freeze its
standard cells take 3,670.1 um2, and the scan swap adds 4,316 x 0.0729 = 314.6 um2. At 53% that
is 7,518 um2, and with the macros and their row halos (947 um2) 8,465 um2 of core, within 0.5% of
the 89.262 x 95.31 um core (8,508 um2) inside a 1.08 um margin. The tag partition
is 43.146 x 97.2 um, its height set by the column of four macros. The spine's centre must lie at
W/3 with bank 0 on the west core edge, so the width follows from the bank column west of it, and
the height from two banks and the middle channel:

.. list-table::
   :header-rows: 1

   * - figure
     - arithmetic
     - value
   * - width
     - 3 x (1.08 + 91.422 + 32 / 2) = 325.506, on the 0.054 um site grid
     - 325.512 um
   * - height
     - 2 x 1.08 + 2 x 97.47 + 12 = 209.10, on the 0.27 um row grid
     - 209.25 um
   * - area
     - 325.512 x 209.25
     - 68,113 um2
   * - aspect ratio
     -
     - 1.56:1

The east side of the bank 1 and 3 column then has 61 um to the tag partition, which abuts the
east edge: the 12 um channel and a strip of top logic, so the gap is not a plain channel. The
keep-out lies at x 98.50 to 118.53 um and y 146.88 to 167.13 um. This outline comes from run
foil-final-1 in the run table. The frozen RTL (RTL freeze) keeps the bank's die, since its
synthesis moved by 47 cells, so this is the outline at the freeze: 325.512 x 209.25 um, 68,113 um2.

Power
-----

Each partition has its own grid: M1 rails, straps on M2, M5 and M6, and supply pins on M6. The
macros' supply pins are on M4, under the M5 straps. The top has M7 straps down to the partitions'
M6 straps, and a mesh on M8 and M9 fed from a modelled bump array.

Static IR drop is limited to 3% of the supply in all. The drops of the two levels add, so we give
2% to the top and 1% to each partition. Macro power at full load is 4 mW for each 1R1W macro and
5 mW for each 128x64 macro: 16 mW in a bank, 20 mW in the tag partition and 84 mW in all. The
logic's power comes from the activity of the rated workload's simulation.

Scan and clock gating
---------------------

The design has full scan. Chains hold at most 350 flops and are planned at most 330, so that the
ECO's flops can join them. Each chain stays inside one level and one clock domain, and the flow
stitches them. Scan ports (``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``) are declared
in the RTL of every level.

.. list-table::
   :header-rows: 1

   * - level and domain
     - chains
     - top scan ports
     - flops (estimate)
     - flops per chain
   * - ``foil_bank`` b, ``clk_core``
     - 20
     - ``scan_in[20b+19:20b]``
     - 4,800 at N_LOCK = 64, 5,700 at 96
     - 240 to 285
   * - ``foil_tag``, ``clk_core``
     - 6
     - ``scan_in[85:80]``
     - 1,500
     - 250
   * - ``foil`` core logic, ``clk_core``
     - 6
     - ``scan_in[91:86]``
     - 1,000
     - 170
   * - ``foil`` AXI slave, ``clk_axi``
     - 2
     - ``scan_in[93:92]``
     - 250
     - 125

``scan_out`` uses the same indices, 94 chains in all. The bank's count comes from its lock table
(27 flops per entry, 1,728 at 64 entries), the wait-queue side flops (2 x 64 x 12 = 1,536), the
intake FIFOs (2 x 16 x 22 = 704) and about 800 more in the wake-pending vectors, word-valid flops,
forward registers, pipeline and port registers. The tag partition's count comes from its input
FIFOs (4 x 8 x 22 = 704), flop stages (4 x 2 x 24 = 192), counters (8 x 32 = 256) and port
registers. The scan shift mode runs both clocks at 100 MHz with ``scan_en`` and ``test_mode`` at 1.

Clock gates are ASAP7 ``ICGx1`` cells behind ``foil_clock_gate``, with SE on ``scan_en`` so that
every flop shifts in scan. They gate the wide register arrays written under an enable (FIFO
entries, lock entries, wait-queue side flops), which saves each flop's hold mux.

Cells are regular-VT by default. Timing repair may use SLVT cells on critical paths, up to 32% of
the cells at each level.

Sizing
------

The plan's estimates sum to 4 x 20,000 + 18,000 + 10,000 = 108,000 cells. The first synthesis of
the full RTL in the flow (runs bank-synth-1 and tag-synth-1 in the run table, and the top's own
logic with the partitions as black boxes in run foil-ci-4) gave the counts in the Blocks table.

- The bank is 60% over its estimate. The lock table is about half of it: its 64:1 selections (the
  unlock lookup, the unsent entry, the debug read and the grant's gen) and the per-entry overlap
  and credit bits that keep the wake decision within one cycle after the count-store read.
- The tag partition is 60% under its estimate, because the grant descriptors sit in the SRAMs and
  only the two-entry port stages and the 8-entry input FIFOs are flops.
- The top is under half its estimate, for the same reason: its channel stages are single registers.

``N_LOCK`` moves the size most, by about 175 cells an entry in each bank, so 16 entries in four
banks move the total by about 11,000 cells. At ``N_LOCK`` = 48, the lower bound, the total is
about 4 x 29,067 + 7,176 + 4,086 = 127,500 cells, the nearest to 108,000 that the allowed range
gives, so ``N_LOCK`` is 48. At the rated load a bank holds about 29 lock entries, which leaves
room. The estimates above are corrected to these counts. No logic is added to reach a size and no
function is cut. ``N_LOCK`` is reported in ``CONFIG``.

Sign-off's size check takes each level's cell ceiling from the locked limits, set at twice the
level's estimate: 20,000 for the top's own logic, 40,000 for ``foil_bank`` and 36,000 for
``foil_tag``. The counts at the freeze (29,020, 7,515 and 4,086) lie under these ceilings, so the
estimates are a sizing guide and not a limit that the design misses.

RTL freeze
----------

The RTL is frozen at commit ``2e6938b``. The last change before the freeze made a refused retry
keep its turn (Wake-pending vector), after the bench found a marked quad refused at every freed
lock entry. At the freeze the bank synthesizes to 29,020 cells (run bank-synth-3), the tag
partition to 7,515 and the top's own logic to 4,086, which gives 4 x 29,020 + 7,515 + 4,086 =
127,681 cells. A later change to rtl/ needs a reason from a sign-off report, a review finding or
a failing test, named in its commit. The next stepping's change is made as an ECO on the frozen
netlist, not in rtl/.

ECO of the next stepping
------------------------

The next stepping grants an arrival at once when its all-zero condition holds, a lock entry is
free and the bank holds a credit for its engine, even when its quad's list holds other fragments
(Steppings). Both steppings are delivered. The frozen RTL and the scripts that rebuild the base
database stay as they are. The change is a patch to ``foil_bank_lane`` kept in eco/, and
``make eco-rtl`` applies it to a copy of the RTL in the build folder, failing when it does not
apply cleanly. ``make eco-unit`` runs the bank's unit testbench on that copy for the next
stepping.

The change sits between the count store's read data and the bank's grant register, beside the
wait queues, in ``foil_bank``, so all four banks take it. Macros, the clock tree, the top and the
tag partition stay frozen. It must fit in 150 added and 300 moved cells per bank. We designed for
it before the freeze:

- The all-zero condition of the covered counts is computed in the first stepping already, where
  it drives the conflict event.
- Chains are planned at 330 flops or fewer, which leaves 20 places in each for new flops.
- The bank's placement keeps whitespace around the grant register and the count-store read path.
  150 cells at about 0.07 um2 take about 11 um2, and we keep about twice that free beside each
  lane's grant path.

The change adds no flop, so no chain or clock leaf changes. It reuses the lane's examine, the
wake decision, the lock allocation and the grant path, and changes the logic of each lane at
these points of the base netlist:

.. list-table::
   :header-rows: 1

   * - net or register (lane N)
     - change
   * - ``u_laneN.operation_kind[2]``
     - the arrival flop after the one-hot recoding of the operation kind ([0] unlock, [1] wake,
       [3] debug read) gains the new fanout below
   * - ``u_laneN.candidate[5:0]``, ``head_coverN[3:0]``, candidate engine and its clear and
       credit terms
     - mux select changed from an arrival to an empty list to any arrival; these feed the
       wait-queue read address, ``released_entry``, ``decided_coverN``, the engine credits and the
       wake decision
   * - examine term of the head's one- and two-credit flags
     - adds an arrival to a nonempty list with its all-zero condition, taken from the cone of
       ``conflict_q[N]``, so ``grant0`` and ``grant1`` change and with them their fanout
   * - ``u_laneN.count_write_data[41:28]``
     - a 2:1 mux ahead of the grant mux, selected by an arrival to a nonempty list, gives the
       nonempty bit, head and tail as read with the corrected parity; these bits drive the count
       store's write data and ``forward_word[41:28]``

Estimates, from a synthesis of the patched copy with the flow's own Yosys script: the bank is
28,955 cells and 4,296.5 um2 against 29,020 cells and 4,293.5 um2 for the frozen RTL, with the
same 4,316 flops and 336 clock gates under the same names. The whole-bank count moves by mapping
noise and does not measure the ECO. The added logic mapped on its own is 29 cells in each lane
(14 AO32, 12 XOR or XNOR, one AND4, one NAND2 and one OR2), 58 in a bank before timing repair,
and the select changes rewire existing cells.

The ECO is proved equivalent to the changed RTL. Whether it fits in the cell budget is shown only
by the ECO run.
