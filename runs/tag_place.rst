Placement of the tag partition
==============================

``foil_tag`` was placed through detailed placement at 42.876 x 96.66 um, with the
four grant queues in one column, pins facing east to the engine-port logic, and a west strip for
the bank channels' input FIFOs. The scan swap and the stitch by location ran in the flow:
1,511 flops on 6 chains of 251 to 252 (1,519 after the RTL change below).

.. image:: images/foil_tag_place.png

First run: open supply pins
---------------------------

The placement check on ``3_place.odb`` failed::

    FLOW CHECK FAIL: supply pin place1218/VDD is not on a POWER net
    FLOW CHECK FAIL: 1258 more supply pins are open

The buffers that timing-driven placement and repair add (``place*``, ``input*``, ``output*``)
come with no supply connection. The flow runs ``global_connect`` only in its final report, so
every database between placement and the end had open supply pins. The flow now runs
``global_connect`` after global placement, after detailed placement and after the tree's repair.
The second run passed the check, and ``signoff run --early`` on ``3_place.odb`` gave
``SIGNOFF PARTIAL`` with lock, placement (taps), constrained, exceptions and sdc passing in both
modes.

The check was also fed two bad inputs. An SDC with ``eng*_unlock_vld`` in place of
``eng*_unlock_valid`` gave::

    FLOW CHECK FAIL: SDC: get_ports eng*_unlock_vld matches nothing
    FLOW CHECK FAIL: timing: check_setup reports unconstrained endpoints, unclocked registers, missing port delays or loops

and a database with one macro moved onto another, left PLACED, and with its neighbour's VDD pin
cut gave::

    FLOW CHECK FAIL: macro engine\[1\].u_queue.u_sram.u_macro is PLACED, not fixed
    FLOW CHECK FAIL: macro engine\[1\].u_queue.u_sram.u_macro overlaps engine\[0\].u_queue.u_sram.u_macro
    FLOW CHECK FAIL: supply pin engine\[0\].u_queue.u_sram.u_macro/VDD is not on a POWER net
    FLOW CHECK FAIL: supply net VDD: check_power_grid finds shapes or fixed cells off the grid

The last line comes from ``check_power_grid``, which the check runs with the movable cells
taken out (they are off their rails until legalization), so that it judges the macros, taps and
straps at any stage from the floorplan on.

Timing at placement
-------------------

Slow corner, ideal clocks, 5% OCV, 10% on the SRAMs, 30 ps setup uncertainty:

.. list-table::
   :header-rows: 1

   * - figure
     - run 1
     - run 2
   * - setup WNS
     - +13.1 ps
     - +13.1 ps
   * - setup TNS
     - 0
     - 0
   * - hold WNS (fast)
     - -4.4 ps
     - -4.4 ps
   * - cells
     - 7,446
     - 7,446
   * - cell area
     - 1,104.9 um2
     - 1,104.9 um2
   * - utilization (of the core left by macros and halos)
     - 53.8%
     - 53.8%
   * - SLVT share
     - 11.2%
     - 11.2%
   * - open supply pins
     - 1,268
     - 0

Register to register, the worst path has 309 ps of slack (a grant FIFO read pointer through the
grant crossbar's arbiter to another FIFO's pointer). The worst paths start at the engine unlock
ports, which reach the unlock event counters with no port register::

    eng0_unlock_valid (in)  700.0 external
    input276/Y (BUFx2)      728.3
    OR5x1 x4, OR4x1, OR3x1  1071.4   counter increment carry
    counter[156]/D          1178.4   slack +13.1

``unlock_taken = unlock_valid & unlock_ready`` enables a 32-bit increment of ``counter``
(ENG_UNLOCKS) in ``foil_tag``. ``grant_taken`` does the same with ``engN_grant_ready`` for
ENG_GRANTS and for the engine credits. These are the only input paths that are not a port
register. They pass at placement, but with no margin for the tree and routing. Counting the
registered handshake a cycle later would remove them.

The hold misses are pre-tree, at the SRAM address pins (50 ps hold time); the repair after the
tree covers them.

Third run: registered handshakes
--------------------------------

The RTL now registers the engine handshakes ahead of the event counters (RTL 2501693). The
counter paths are gone, and the worst path is now an engine grant port reaching a queue SRAM's
read address in the same cycle::

    eng2_grant_ready (in)                      700.0 external
    input291/Y (BUFx2)                         734.9
    OR2x2, MAJx2, INVx1, OAI21x1, INVx2        1013.9   pop and read decision
    AND2x2, AOI21x1                            1107.9
    engine[2].u_queue.u_sram.u_macro/addr_in[0]          slack +62.1

.. list-table::
   :header-rows: 1

   * - figure
     - run 2 (RTL fc17591)
     - run 3 (RTL 2501693)
   * - setup WNS
     - +13.1 ps
     - +62.1 ps
   * - setup TNS
     - 0
     - 0
   * - hold WNS (fast)
     - -4.4 ps
     - -6.5 ps
   * - cells
     - 7,446
     - 7,425
   * - flops
     - 1,511
     - 1,519
   * - cell area
     - 1,104.9 um2
     - 1,095.5 um2
   * - SLVT share
     - 11.2%
     - 12.8%

Register to register, the worst path keeps 350 ps. The placement check and ``signoff run
--early`` pass on the third run's database as well.
