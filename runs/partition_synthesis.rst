First synthesis of the partitions
=================================

Both partitions were synthesised at full size with the flow's Yosys script, set up for ASAP7 at
800 MHz: no adder map, ``-noabc`` in the generic pass, the speed script for ABC, LVT, RVT and
SLVT libraries with LVT first, the slow corner, and DFFHQx4 barred so that every flop maps to
DFFHQNx1, which has a scan twin. The clock gates are the RTL's own ICGx1 instances, which the
flow keeps.

Cell count
----------

.. list-table::
   :header-rows: 1

   * - level
     - RTL
     - cells
     - flops
     - clock gates
     - macros
     - cell area (um2)
     - SLVT
   * - foil_bank (N_LOCK = 64)
     - a8d3406
     - 31,842
     - 4,712
     - 416
     - 4
     - 3,990
     - 13.9%
   * - foil_bank (N_LOCK = 64)
     - c4128c8
     - 31,879
     - 4,724
     - 416
     - 4
     - 4,004
     - 14.1%
   * - foil_tag
     - fc17591
     - 7,176
     - 1,511
     - 32
     - 4
     - 976
     - 15.7%

The bank is 1.6 times the plan's 20,000 cells and the tag partition 0.4 times its 18,000. The
locked size bars (40,000 and 36,000 planned cells, 1.5 times that allowed) hold both. Four banks
and the tag partition come to about 135,000 cells before the top, against 108,000 for the whole
design, so N_LOCK is the figure to revisit. The yosys report gives the counts::

    31842 4.61E+03 cells
     4712 1.37E+03   DFFHQNx1_ASAP7_75t_L
      416  109.175   ICGx1_ASAP7_75t_R

Scan chains fit the plan of 330 flops at most: 20 chains of 236 in the bank and 6 of 252 in the
tag partition.

Partition size
--------------

The core holds the standard cells at 53% of the area that the macros and their 1.08 um row halos
leave. The scan swap adds 0.0729 um2 to each flop (SDFHx1 against DFFHQNx1), and the core margin
is 1.08 um on every side.

.. list-table::
   :header-rows: 1

   * - item
     - foil_bank
     - foil_tag
   * - cell area after the scan swap
     - 3,990 + 4,712 x 0.0729 = 4,334 um2
     - 976 + 1,511 x 0.0729 = 1,086 um2
   * - macros with halos
     - 2 x 8.24 x 18.96 + 2 x 10.52 x 30.16 = 947 um2
     - 4 x 18.88 x 23.76 = 1,794 um2
   * - core area needed
     - 4,334 / 0.53 + 947 = 9,124 um2
     - 1,086 / 0.53 + 1,794 = 3,844 um2
   * - core chosen
     - 92.448 x 98.55 um (9,111 um2), the first cut's 72:77 aspect
     - 40.716 x 94.5 um (3,848 um2), height set by the column of four macros
   * - die
     - 94.608 x 100.71 um
     - 42.876 x 96.66 um

Both sizes lie on the site (0.054 um) and row (0.27 um) grid. The bank is larger than the first
cut of 72 x 77 um, so the top's outline of about 265 x 166 um no longer holds two bank rows and
the middle channel: two banks and the channel need 2 x 100.71 + 12 = 213.4 um of height.
