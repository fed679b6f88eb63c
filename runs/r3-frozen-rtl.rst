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
because it would not have ended within the session. The slice's detailed
routing went on::

  ha_slice  9994 1681 1317 ...
