R3 frozen RTL at the new outlines
=================================

Both partitions were built again from the frozen RTL (commit ``bddf73f``)
with the flow of commit ``f937c4e``: the outlines widened to 138 by 74 um and
108 by 160 um for 52% once routed, and the SRAM macro grids with M5 straps of
their own. The run was made on six threads a partition.

.. list-table::
   :header-rows: 1

   * - level, stage
     - slow setup WNS / TNS (ps)
     - slow hold (ps)
     - fast setup (ps)
     - fast hold (ps)
   * - ``ha_slice``, placed
     - +15.7 / 0
     -
     -
     -
   * - ``ha_slice``, clock tree
     - +1.0 / 0
     - +38.5
     - +324.1
     - +15.0
   * - ``ha_slice``, global route
     - +17.1 / 0
     - +39.1
     - +323.5
     - +14.6
   * - ``ha_order``, placed
     - +25.4 / 0
     -
     -
     -
   * - ``ha_order``, clock tree
     - +10.7 / 0
     - +25.8
     - +294.1
     - +14.9
   * - ``ha_order``, global route
     - +0.5 / 0
     - +26.3
     - +282.3
     - +15.0

Synthesis gave 25,527 cells for the slice and 34,080 for ``u_order``, and
placement filled 49.5% and 47.7% of their cores. Global routing ended with no
overflow on either. ``u_order`` used M2 42%, M3 54%, M4 33%, M5 47% and M6
19% of its derated tracks. SLVT cells were 18.2% and 16.4% of the placed
cells.

The detailed routing of ``u_order`` was stopped 28 minutes in by the
machine's out-of-memory handler, which took its 13 GB process while the
slice, the top and a simulation ran beside it. It was not started again,
because it would not have ended within the session.

The slice's detailed routing converged in nine iterations and 73 minutes::

  ha_slice  9994 1681 1317 57 12 6 5 5 0

.. image:: r3/ha_slice_routed.png
   :width: 600

.. list-table::
   :header-rows: 1

   * - ``ha_slice``
     - run R2 (131.4 um, ``fba6b6e``)
     - run R3 (138 um, frozen RTL)
   * - setup at SS
     - +17.9 ps
     - +16.8 ps
   * - hold, worst corner
     - +10.4 ps
     - +5.3 ps
   * - pins over the slew limit
     - 3
     - 0
   * - IR drop, worst rail
     - 2.34%
     - 0.55%
   * - utilization, routed
     - 55.7%
     - 52.0%
   * - clock latency and skew at SS
     - 232 and 38.6 ps
     - 205 and 38.1 ps
   * - clock pins over 60 ps of slew at TT
     - 0
     - 7, worst 78.5 ps
   * - power on the bench workload
     - 21.4 mW
     - 20.9 mW
   * - DRC, LVS, equivalence, mutants
     - pass
     - pass

The first sign-off run of the slice failed on clock slew and on two pending
rows that R2 had needed and that nothing failed under any more. With the
pending rows set to this run, the run with ``--record``
(``r3/ha_slice_signoff.txt``) ended::

  SIGNOFF OPEN ha_slice (not signed off): 26 passed; open: clocks

Its worst setup path at SS (``r3/ha_slice_setup_ss.txt``) again runs through
the kept issue select into the entry address registers. The seven slow clock pins are on leaf nets that also took
the payload macro's two clock pins and a spare clock gate after the tree was
built, for example ``clknet_leaf_270_clk`` with 14 flops, ``rclk``, ``wclk``
and ``spare_96_clock_gate``. Those pins need a leaf of their own, or a
repair of the leaf after they join. The pending rows follow this run, and it
gave ``runs/signoff.csv`` its slice figures.
