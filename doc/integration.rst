Kriens-FOIL integration notes
=============================

FOIL is placed once in each shader core, between the rasterizer on its west side and the four
execution engines on its east side. It is delivered as the hardened block ``foil``, which holds
four ``foil_bank`` partitions and one ``foil_tag`` partition. These notes are for the shader core
team. They say what the core must provide and what the block hands over. The behaviour at the
ports and registers is given in the Kriens-FOIL interface, and the implementation in the
Kriens-FOIL specification.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - frequency
     - source
     - drives
   * - ``clk_core``
     - 800 MHz
     - the core clock
     - everything but the AXI4-Lite slave
   * - ``clk_axi``
     - 400 MHz
     - ``clk_core`` divided by two outside the block, rising edges aligned
     - the AXI4-Lite slave and its registers

The two clocks are synchronous. The block's constraints create both on their ports with aligned
waveforms and time the paths between them as ordinary synchronous paths. The core must therefore
deliver both clocks to the block's pins with their rising edges aligned, and balance its own trees
to the insertion delays given in the block's Liberty model. The rising edges of both clocks must
reach the pins within 10 ps of each other at every corner, which the 10 ps hold uncertainty of the
paths between them covers (their setup uncertainty is 30 ps into ``clk_core`` and 60 ps into
``clk_axi``). Both clocks must run whenever a reset is asserted or released. In scan shift both
run at 100 MHz.

Resets
------

Both resets are active low and may be asserted asynchronously. Each is synchronized inside the
block in its own clock domain, so the core needs no synchronizer of its own.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum low time
     - effect in short
   * - ``rst_core_n``
     - 8 ``clk_core`` cycles
     - drops every fragment, grant and unlock in flight and clears the block's state, except the
       AXI registers
   * - ``rst_axi_n``
     - 4 ``clk_axi`` cycles
     - returns the AXI registers to their reset values, while traffic goes on

The resets may be asserted in any order and overlap in any way. After ``rst_core_n`` rises the
rasterizer ports stay not ready for at least 8 ``clk_core`` cycles. The full effects are given in
the Kriens-FOIL interface, Resets.

Rasterizer
----------

The two rasterizer ports, ``rast0_*`` and ``rast1_*``, are valid/ready ports on ``clk_core``. The
rasterizer must:

- present the fragments of each port in primitive order, in the modulo-2^24 compare of seq,
- present the fragments of one quad in primitive order across both ports,
- hold ``data`` from the cycle in which ``valid`` rises until the transfer.

Both readies are always equal and drop together. They are low while a lane of a bank has fewer than
two free intake entries, while intake is disabled or draining, and during and after a core reset. A
fragment whose seq goes backwards on its port is counted as an error and processed. Where both
ports present the same quad on one edge, the older seq is taken first.

Execution engines
-----------------

Each engine has a grant channel (``engN_grant_*``, out) and an unlock channel
(``engN_unlock_*``, in), both valid/ready on ``clk_core``. A grant carries the fragment's tag and
a 12-bit handle. The engine treats the handle as an opaque value and returns it in the unlock.
The engines must:

- unlock every fragment they were granted, exactly once, without waiting for any other grant,
- reset their grant state with ``rst_core_n``, so that no handle granted before a core reset is
  unlocked after it.

An engine may hold ``grant_ready`` low for any time, also until it has sent its own unlocks.
Grants to one engine may arrive in any order, since no two fragments that hold a grant at the same
time share a pixel. ``unlock_ready`` can be low for a few cycles while another engine's unlock to
the same bank is taken. An unlock of a handle that is not locked is dropped and counted as stale.

Registers
---------

The AXI4-Lite slave has 32-bit data and a 12-bit address on ``clk_axi``. Its register map is
given in the Kriens-FOIL interface, AXI4-Lite slave. No set-up is needed after reset, since
``CTRL.INTAKE_EN`` resets to 1. To empty the block, for example before a context switch, software
sets ``CTRL.DRAIN`` and waits for ``STATUS.DRAINED``. Counters and ``ERR`` are cleared by a core
reset only. Reads of the engine counters and of the debug window answer SLVERR when they meet a
core reset.

Placement and ports
-------------------

The block is a rectangle of about 1.6:1, first estimated at 265 x 166 um. Its outline is fixed at
RTL freeze (Kriens-FOIL specification, Floorplan).

- Rasterizer ports are on the west edge, engine ports on the east edge, and AXI4-Lite, clocks,
  resets and scan on the south edge.
- Port timing assumes 450 ps of external input and output delay on the rasterizer ports, 650 ps on
  the engine ports and 1,100 ps on the AXI4-Lite ports. The core's own paths to and from the block
  must fit in those budgets.
- The block leaves a 20 x 20 um keep-out for the core's process and thermal monitor, centered a
  third of the width from the west edge and a quarter of the height from the north edge. It has
  no cells and no routing below M5 there. The core owner places the monitor in it.
- The block routes on M1 to M7. Its supply mesh is on M8 and M9 and is analysed as fed from a
  modelled bump array, so the core's grid must feed the M9 mesh at least as densely. The block's
  static IR drop stays within 3% of the supply, and the core's own drop comes on top.

Scan
----

The block has full scan with 94 chains of at most 350 flops, each inside one level and one clock
domain. Scan ports are ``scan_en``, ``test_mode``, ``scan_in[93:0]`` and ``scan_out[93:0]``.

.. list-table::
   :header-rows: 1

   * - chains
     - level
     - shift clock
   * - ``[20b+19:20b]``
     - bank b (b = 0 to 3), 20 chains each
     - ``clk_core``
   * - ``[85:80]``
     - tag partition
     - ``clk_core``
   * - ``[91:86]``
     - top core logic
     - ``clk_core``
   * - ``[93:92]``
     - top AXI4-Lite slave
     - ``clk_axi``

In scan shift ``scan_en`` and ``test_mode`` are 1 and both clocks run at 100 MHz. Clock gates
pass the clock while ``scan_en`` is high.

Hand-off
--------

``make handoff-base`` writes the views of the base revision into ``build/handoff/base``, and
``make handoff-eco`` those of the next stepping into ``build/handoff/eco``. Both need the top's
sign-off run of that revision first, because the parasitics and timing models are taken from
its extraction. ``MANIFEST`` lists every file with its SHA-1.

.. list-table::
   :header-rows: 1

   * - file
     - contents
     - use in the shader core
   * - ``foil.gds``
     - the layout of ``foil`` with the partitions' layouts merged in
     - stream-in at the core's GDS merge, DRC and LVS of the core
   * - ``foil.lef``
     - the abstract of ``foil``: outline, pins and the blockages of its routing layers
     - the core's floorplan, placement and routing
   * - ``foil_slow.lib``, ``foil_typical.lib``, ``foil_fast.lib``
     - timing models of ``foil`` in functional mode at SS, TT and FF, with the clock insertion
       delays of both clocks; no driving cell on the inputs, so that every arc starts at the
       port and the core's own drivers add their delay
     - the core's timing at each corner and the balance of its clock trees
   * - ``foil.v``
     - the final netlist of the top, with the partitions as instances
     - the core's netlist and its equivalence and gate-level runs
   * - ``foil_bank/foil_bank.v``, ``foil_tag/foil_tag.v``
     - the partitions' final netlists
     - flat gate-level simulation and flat timing of the core
   * - ``foil_slow.spef``, ``foil_typical.spef``, ``foil_fast.spef``
     - the top's parasitics from sign-off's extraction at each corner (the three are equal,
       since one set of RC rules serves every corner of the kit)
     - flat timing of the core with the partitions' own views or netlists
   * - ``foil.func.sdc``, ``foil.shift.sdc``
     - the constraints of each mode as the timer holds them, with the input and output
       delays referenced to a register clock pin of mean insertion delay
     - the budgets of the core's paths to and from the block
   * - ``foil_bank/``, ``foil_tag/``
     - each partition's abstract (LEF) and timing models at SS, TT and FF, also without
       driving cells
     - flat timing of the core with the partitions as models

Two revisions are delivered: the base stepping and the next stepping, made by an ECO inside the
banks. Both keep every rule of the Kriens-FOIL interface. The next stepping may grant a fragment
of a quad before an earlier fragment of that quad that shares no pixel with it. The two
revisions have the same outline, pins, top-level netlist and partition abstracts of
``foil_tag``, so the core needs no change in its floorplan to take either.

The SRAM macros have typical-only timing views. The block is timed with a 10% derate on them, and
every figure that rests on their timing is an estimate: the slow and fast Liberty models of
``foil`` and of both partitions, and every slack in the run records.
