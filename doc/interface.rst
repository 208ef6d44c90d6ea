Kriens-FOIL interface
=====================

FOIL orders the blend critical sections of one shader core. Fragments arrive as quads of a 32 x 32
pixel tile on two rasterizer ports. A fragment is granted to its execution engine only when every
earlier fragment (in primitive order) that covers one of its pixels has been unlocked. This note
gives what is seen at the ports and registers of the top level ``foil``. The implementation is in
the specification (Kriens-FOIL specification).

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - description
   * - ``clk_core``
     - in
     - core clock, 1.25 ns (800 MHz)
   * - ``clk_axi``
     - in
     - AXI4-Lite clock, 2.5 ns, made outside by dividing ``clk_core`` by two, rising edges aligned
   * - ``rst_core_n``
     - in
     - core-domain reset, active low, asynchronous to both clocks
   * - ``rst_axi_n``
     - in
     - AXI-domain reset, active low, asynchronous to both clocks
   * - ``scan_en``
     - in
     - scan shift enable, 0 in functional mode
   * - ``test_mode``
     - in
     - 1 in scan test, 0 in functional mode
   * - ``scan_in[SCAN_CHAINS-1:0]``
     - in
     - scan chain inputs
   * - ``scan_out[SCAN_CHAINS-1:0]``
     - out
     - scan chain outputs

Both clocks must run whenever a reset is asserted or released. Both clocks may stop together,
keeping their alignment, while no reset is asserted or released.

Rasterizer ports
----------------

Two identical ports, ``rast0_*`` and ``rast1_*``, with a valid/ready handshake. A transfer
takes place on a rising edge of ``clk_core`` at which both ``valid`` and ``ready`` are high.

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - description
   * - ``rastN_valid``
     - in
     - a fragment is presented
   * - ``rastN_ready``
     - out
     - the port accepts a fragment; ``rast0_ready`` and ``rast1_ready`` are always equal
   * - ``rastN_data[47:0]``
     - in
     - the fragment

.. list-table:: Fragment format
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - [7:0]
     - quad
     - tile-local quad, {qy[3:0], qx[3:0]}
   * - [11:8]
     - cover
     - covered pixels: bit 0 top left, 1 top right, 2 bottom left, 3 bottom right
   * - [35:12]
     - seq
     - primitive sequence number, modulo 2^24
   * - [47:36]
     - tag
     - the core's fragment tag; tag[11:10] names the execution engine

The rasterizer must keep these rules:

- Each port presents its fragments in primitive order. seq compares modulo 2^24: b is not older
  than a when (b - a) mod 2^24 < 2^23.
- Fragments of one quad are presented in primitive order across both ports.
- Once ``valid`` is high, ``data`` is held until the transfer.

A fragment with an empty cover (0000) is accepted, granted in its turn (in the next stepping on
arrival when a lock entry and a credit for its engine are free, see Steppings) and must be
unlocked like any other. A port whose seq goes backwards from the previous fragment on that port
(the first after a core reset is not checked) is counted (``ERR.SEQ0`` or ``ERR.SEQ1`` and
``SEQ_ERRORS``), and the fragment is kept and processed.

Acceptance order. The fragments accepted on one edge are ordered port 0 first, except where both
name the same quad and port 1's seq is older than port 0's, which puts port 1 first. Fragments
accepted on earlier edges come first. This acceptance order is the primitive order that FOIL
enforces for each pixel.

``rastN_ready`` is low while ``CTRL.INTAKE_EN`` is 0, while ``CTRL.DRAIN`` is 1, while the core
domain is in reset and for 8 ``clk_core`` cycles after its synchronized reset ends, and while any
lane of a bank has fewer than two free intake entries in the top's count. Intake is otherwise not
throttled: with non-overlapping fragments spread uniformly over the tile, with any covers, empty
ones included, engines always ready and each unlock 48 cycles after its grant, both ports accept
a fragment every cycle.

Engine ports
------------

Four engines, ``eng0_*`` to ``eng3_*``. Each has a grant channel (out) and an unlock channel (in),
both valid/ready on ``clk_core``.

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - description
   * - ``engN_grant_valid``
     - out
     - a grant is presented; once high it stays high until the transfer, with data held
   * - ``engN_grant_ready``
     - in
     - the engine takes the grant
   * - ``engN_grant_data[23:0]``
     - out
     - {handle[11:0], tag[11:0]}
   * - ``engN_unlock_valid``
     - in
     - an unlock is presented
   * - ``engN_unlock_ready``
     - out
     - the port accepts the unlock
   * - ``engN_unlock_data[11:0]``
     - in
     - the handle of the fragment that leaves its critical section

A handle names a fragment inside its critical section: {bank[1:0], slot[6:0], gen[2:0]}. slot
indexes the bank's lock table and gen counts that entry's reuse.

- A grant carries the fragment's tag and is sent on the port of engine tag[11:10].
- Grants to one engine can be delivered in any order. No two granted, not yet unlocked fragments
  share a pixel, and fragments that cover one pixel are granted in acceptance order.
- The engine must unlock every fragment it was granted, exactly once, without waiting for another
  grant. It may hold ``grant_ready`` low for any time, including until it has sent its own
  earlier unlocks.
- An unlock whose handle is not locked (slot at or above ``N_LOCK``, a free slot, a slot whose
  grant has not been sent yet, a wrong gen, or a repeat of an unlock already accepted) is dropped and counted (``ERR.STALE_UNLOCK`` and
  ``STALE_UNLOCKS``). This holds for a repeat in the very next cycle too. gen has 3 bits, so a
  repeat is recognised as long as its slot has been reused fewer than eight times since the first
  unlock; an engine that keeps to the rules never sends one.
- ``engN_unlock_ready`` can be low for up to three cycles in a row while other engines' unlocks
  to the same bank are taken. It never waits for a grant port.
- ``rst_core_n`` also resets the engines' grant state. No handle granted before or during a core
  reset may be unlocked after it. Grants and unlocks in flight at a core reset are dropped.
- ``engN_grant_valid`` and ``engN_unlock_ready`` are low while the core domain is in reset.

Latency. Counting the ``clk_core`` edge at which an unlock transfer completes as edge 1, the grant
of the next fragment waiting on that pixel must be presented at its engine port (``grant_valid``
high) after edge 11 at the latest, where nothing else competes for the same bank: no unlock of
another engine to that bank in the same cycles, no grant of another bank to the same engine at the
same time (each can add one edge), a free lock entry, a grant credit for the engine and its grant
port ready.

The design presents that grant after edge 10 at the earliest and after edge 11 at the latest
where the fragment is the first waiting fragment of its quad when the unlock takes effect. It
misses the bound for a fragment behind a waiting fragment of its quad that is blocked on another
pixel. Only the head of a quad's wait list is examined, so such a fragment waits for the head's
blocker to be unlocked, with no bound. For example, L on pixel 0 and A on pixel 1 of one quad are
granted, then W on pixel 0 and B on pixel 1 wait in that order. After A's unlock, B is granted
only once L has been unlocked and W granted.

A fragment is granted on arrival when, as its bank enters it, no earlier fragment waits or is
locked on any of its covered pixels and, in the first stepping only, no earlier fragment of its
quad waits. Counting the edge at which its rasterizer transfer completes as edge 1, it is
presented at its engine port after edge 10, in both steppings, where nothing else competes: no
other fragment and no unlock for its bank in the same cycles, no grant of another bank to the same
engine at the same time, a free lock entry, a grant credit for its engine and its grant port
ready. Each case below adds exactly one edge, so that the grant is presented after edge 11:

- Two fragments of one bank accepted on one edge: in different lanes (quad qx[0]) the fragment
  with qx[0] = 0 comes first, in one lane the first in acceptance order.
- An unlock for a quad of its lane taken at an engine port on the same edge. The unlock takes
  effect first, so a fragment whose only blocker it releases is granted on arrival.
- Grants of two banks to one engine at the same time: the tag partition's round robin passes one
  first.

An unlock for the same pixel taken on the edge after the arrival is not seen by it. The fragment
waits and is granted as the next fragment waiting on that pixel, with the unlock's latency above.

Steppings
---------

FOIL is delivered in two steppings with the same ports, registers and formats, and no register
tells them apart. They differ only for a fragment whose covered pixels have no pending fragment
while an earlier fragment of its quad waits on other pixels:

- In the first stepping it waits in its quad's list. The fragments of one quad are decided in
  acceptance order.
- In the next stepping it is granted on arrival when a lock entry and a grant credit for its
  engine are free, with the latency given under Engine ports.

A fragment granted on arrival in the next stepping is counted in the pending counts of its pixels
and takes a lock entry like any grant, but it never joins its quad's wait list. A count-word
debug read shows its counts, while the head, tail and bit 40 stay as the earlier fragments left
them. CONFLICTS follows the same rule in both steppings.

A fragment that meets the condition but finds no free lock entry or no grant credit (for
example a fragment with qx[0] = 1 when a fragment with qx[0] = 0 of its bank takes the last entry
in the same cycle) joins its quad's list as in the first stepping. It is then granted after the
earlier fragments of its quad have been granted, even if entries free up before.

The order rules of Engine ports hold in both steppings. A fragment granted on arrival cannot
overtake an earlier fragment on one of its pixels, since that pixel's pending count stays above
zero from the earlier fragment's arrival until its unlock. It can overtake earlier fragments of its
quad that share no pixel with it.

AXI4-Lite slave
---------------

AXI4-Lite on ``clk_axi``, 32-bit data, 12-bit byte address (``s_axi_awaddr``, ``s_axi_awvalid``,
``s_axi_awready``, ``s_axi_wdata``, ``s_axi_wstrb``, ``s_axi_wvalid``, ``s_axi_wready``,
``s_axi_bresp``, ``s_axi_bvalid``, ``s_axi_bready``, ``s_axi_araddr``, ``s_axi_arvalid``,
``s_axi_arready``, ``s_axi_rdata``, ``s_axi_rresp``, ``s_axi_rvalid``, ``s_axi_rready``).
``awprot`` and ``arprot`` are not used and have no port.

- The slave takes one write and one read at a time. AW and W can arrive in any order or together.
- Address bits [1:0] are ignored. ``WSTRB`` selects the bytes written in RW and W1C registers.
- Unmapped addresses read 0 with OKAY. Writes to read-only or unmapped addresses are ignored and
  answered OKAY.
- ``awready``, ``wready``, ``arready``, ``bvalid`` and ``rvalid`` are low while the AXI domain is
  in reset.

.. list-table:: Registers
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - contents
   * - 0x000
     - ID
     - RO
     - 0x464F494C
     - block identification
   * - 0x004
     - CONFIG
     - RO
     - see contents
     - [7:0] N_LOCK, [15:8] banks (4), other bits 0
   * - 0x008
     - CTRL
     - RW
     - 0x00000001
     - [0] INTAKE_EN, [1] DRAIN
   * - 0x00C
     - STATUS
     - RO
     - 0
     - [0] IDLE, [1] CORE_RESET, [2] DRAINED
   * - 0x010
     - ERR
     - W1C
     - 0
     - [0] SEQ0, [1] SEQ1, [2] STALE_UNLOCK, [3] PARITY
   * - 0x020
     - QUADS
     - RO
     - 0
     - fragments accepted on both rasterizer ports
   * - 0x024
     - CONFLICTS
     - RO
     - 0
     - accepted fragments that found a pending fragment on a covered pixel
   * - 0x028
     - STALE_UNLOCKS
     - RO
     - 0
     - unlocks dropped as stale
   * - 0x02C
     - SEQ_ERRORS
     - RO
     - 0
     - fragments whose seq went backwards on their port
   * - 0x040 + 4e
     - ENG_GRANTS[e]
     - RO
     - 0
     - grants taken at engine port e (e = 0 to 3)
   * - 0x050 + 4e
     - ENG_UNLOCKS[e]
     - RO
     - 0
     - unlocks taken at engine port e, stale ones included
   * - 0x060
     - DBG_SEL
     - RW
     - 0
     - [7:0] index, [9:8] bank, [12] kind (0 count word, 1 lock entry)
   * - 0x064
     - DBG_DATA0
     - RO
     - 0
     - a read performs the debug read selected by DBG_SEL and returns bits [31:0]
   * - 0x068
     - DBG_DATA1
     - RO
     - 0
     - bits [63:32] of the last debug read

Register notes:

- Bits not listed read 0 and ignore writes.
- CTRL, DBG_SEL and DBG_DATA1 are in the AXI domain. STATUS, ERR and the counters at 0x020 to
  0x02C are in the core domain and read directly. ENG_GRANTS, ENG_UNLOCKS and DBG_DATA0 are read
  from the core side by a request and a response.
- All counters are 32 bits, wrap at 2^32 and are cleared by a core reset only.
- ERR bits are set by their events and cleared by writing 1. A set and a clear on the same edge
  leave the bit set. ERR is cleared by a core reset. A write to ERR during a core reset is ignored.
- STATUS.IDLE is 1 when no fragment is held anywhere in the core domain: none in the port or
  channel registers, intake FIFOs, wait queues or lock tables, and no grant waiting in a bank or a
  grant queue. STATUS.CORE_RESET is 1 while the core domain is in reset. STATUS.DRAINED is
  CTRL.DRAIN and STATUS.IDLE. IDLE and DRAINED fall one ``clk_core`` cycle after CORE_RESET rises,
  and IDLE rises three cycles after CORE_RESET falls.
- INTAKE_EN = 0 or DRAIN = 1 stops intake at a fragment boundary. Intake stops before the write's
  B transfer. Fragments already accepted are granted and unlocked as usual.
- CONFLICTS counts an accepted fragment once when, as it is entered in its bank, the pending count
  of at least one of its covered pixels is not zero.
- PARITY is set when a count word is read with a parity error. The word is used as read.
- DBG_SEL.kind = 0 reads a count word: index[5] is the lane and index[4:0] the word address
  {qy[2:0], qx[2:1]} of bank DBG_SEL.bank. kind = 1 reads lock entry index[6:0] of that bank. An
  index outside the table (kind 0 with index[7:6] not 0, kind 1 at or above N_LOCK) reads 0.
- A DBG_DATA0 read is answered after the word has been read on the core side, within 128
  ``clk_axi`` cycles of the AR transfer at any traffic. DBG_DATA1 holds the upper bits until the
  next DBG_DATA0 read. A DBG_DATA0 read answered SLVERR leaves DBG_DATA1 as it was.

.. list-table:: Count word (debug kind 0)
   :header-rows: 1

   * - bits
     - field
   * - [6:0], [13:7], [20:14], [27:21]
     - pending count of pixel 0, 1, 2, 3 (fragments waiting or locked)
   * - [33:28]
     - head of the quad's wait list (wait-queue entry)
   * - [39:34]
     - tail of the wait list
   * - [40]
     - list not empty
   * - [41]
     - parity, even over bits [40:0]
   * - [45:42]
     - 0

A word that has not been written since the last core reset reads as zero. Head and tail have a
meaning only while the list is not empty. An emptied list shows head 0, except after an arrival
granted in its own operation, which leaves its entry as head and tail.

.. list-table:: Lock entry (debug kind 1)
   :header-rows: 1

   * - bits
     - field
   * - [0]
     - valid
   * - [1]
     - lane
   * - [6:2]
     - word address
   * - [10:7]
     - cover
   * - [13:11]
     - gen
   * - [25:14]
     - tag
   * - [26]
     - grant not yet sent
   * - [31:27]
     - 0

Reads that meet a core reset. A read of ENG_GRANTS, ENG_UNLOCKS or DBG_DATA0 that is outstanding
when the core domain enters reset, or that arrives while it is in reset, is answered with SLVERR
and RDATA 0, within 8 ``clk_axi`` cycles of the reset or of the AR transfer.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - minimum low time
     - effect
   * - ``rst_core_n``
     - 8 ``clk_core`` cycles
     - Every fragment, grant and unlock in flight is dropped. Lock tables, wait queues, counts,
       credits, counters, ERR and the tag partition's queues are emptied or cleared. The AXI
       registers (CTRL, DBG_SEL, DBG_DATA1) keep their values.
   * - ``rst_axi_n``
     - 4 ``clk_axi`` cycles
     - CTRL, DBG_SEL and DBG_DATA1 return to their reset values and any AXI transfer in progress is
       abandoned. Traffic on the rasterizer and engine ports goes on, since CTRL resets to
       INTAKE_EN = 1. A debug or tag-counter read outstanding on the core side completes there and
       its answer is discarded. No core-side read is started by the reset itself.

Both resets can be asserted in any order and overlap in any way. Both are synchronized inside the
block. Counting the first ``clk_core`` edge after ``rst_core_n`` falls as edge 1, ``rastN_ready``
is low from edge 4, ``engN_unlock_ready`` from edge 5 and ``engN_grant_valid`` from edge 6.
``awready``, ``wready``, ``arready``, ``bvalid`` and ``rvalid`` are low from the fourth
``clk_axi`` edge after ``rst_axi_n`` falls. Transfers before these edges are in flight and dropped.

After ``rst_core_n`` rises, the rasterizer ports stay not ready for at least 8 ``clk_core``
cycles, and an unlock may be presented in the first cycle after the reset ends (there is none to
present, since the engines reset too). A fragment held valid through a core reset is accepted
after it. After ``rst_axi_n`` rises, an AXI transfer can start in the first ``clk_axi`` cycle.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - both ports present the same quad on one edge
     - both are accepted, the older seq first, port 0 first on a tie
   * - a fragment arrives while an earlier fragment on one of its pixels is waiting or locked
     - it waits; it is granted after every earlier fragment on each of its pixels is unlocked
   * - two fragments of one quad that share no pixel
     - their grants can reach the engine ports in either order; the first stepping decides them in
       acceptance order, and the next stepping decides the later one first when it is granted on
       arrival while the earlier one waits
   * - an unlock and an arrival on one quad on one edge
     - both take effect; the unlock's lane operation goes first, so the arrival sees the unlock
   * - an arrival on free pixels of a quad whose list holds a waiting fragment
     - first stepping: waits for its turn in the list; next stepping: granted on arrival
   * - an arrival on free pixels when the other lane of its bank takes the last lock entry or
       grant credit in the same cycle
     - the fragment with qx[0] = 0 is granted; the other is retried when an entry or credit is
       free if it is alone in its quad's list, and otherwise waits until the earlier fragments of
       its quad are granted
   * - unlocks from several engines to one bank
     - taken one per cycle, round robin among engines; the others wait at their ports
   * - unlocks of one engine to different banks
     - can reach the banks in either order; those to one bank keep the order in which they were
       taken
   * - grants from several banks to one engine
     - queued in any order; order at one engine is free
   * - two unlocks of one handle, in consecutive cycles or later
     - the first takes effect, the second is dropped and counted as stale
   * - lock table full
     - no grant until an entry is freed; intake stalls once the wait queues fill
   * - no grant credit for an engine (32 of a bank's grants queued for it)
     - that engine's grants from the bank wait until credits return
   * - a debug read of a count word while its lane is busy
     - waits at most 8 cycles behind arrivals and wakes, then goes ahead of them; unlocks always
       go first
   * - a W1C write to ERR on the edge an event sets the same bit
     - the bit stays set
   * - an AXI write and read of one register together
     - the read returns the value before or after the write; order is free
