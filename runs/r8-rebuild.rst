R8 rebuild from an empty build folder
=====================================

The machine that held every earlier build was replaced, so run R8 builds
every level again by one ``make -k signoff`` from an empty build folder.
Make read its rules as committed at ``75f99d8``. Each stage read its
scripts as they stood when it began, and every one of them was committed
by then: the partitions' ECO stages ran with ``flow/eco.tcl`` of commit
``01e8415``, and the top's stages from its floorplan on with the scripts of
commit ``203f10e``. The stage records hold the sha256 of every file read.
Every flow stage ran at six threads and the top's detailed route at twelve.

Make signoff ran one stage at a time
------------------------------------

The first start ran the slice's synthesis, floorplan, scan swap, power grid
and global placement one after another and nothing else. The A1 sign-off
targets were prerequisites of ``signoff`` itself, which runs without
``-j``, so every level's flow ran serially ahead of the three-job
sub-make. They are now prerequisites of ``signoff-all``, inside the
sub-make. The same start also found no rule for the A1 sources, whose
prerequisites were absolute paths while the rule made relative ones, and
none for ``ha_order``'s LEF and GDS views, which only the slow Liberty's
rule made. Both have rules now, and the A1 sources are one target, so that
two jobs never write the copy at once. The make was stopped and started
again after two minutes, and the stages already done were kept.

Partitions
----------

Both partitions came out with the figures of their earlier builds, R4 for
the slice and R5 for ``ha_order``, and both sign-off runs pass.

.. list-table::
   :header-rows: 1

   * - level
     - setup at SS
     - hold
     - IR drop
     - utilization
     - router markers
     - ``signoff run``
   * - ``ha_slice``
     - +24.3 ps
     - +11.9 ps
     - 0.55%
     - 52.3%
     - 0
     - SIGNOFF PASS, 29 checks
   * - ``ha_order``
     - +6.2 ps
     - +4.9 ps
     - 0.45%
     - 51.6%
     - 0
     - SIGNOFF PASS, 29 checks
   * - ``ha_slice_a1``
     - +4.8 ps
     - +11.9 ps
     - 0.55%
     - 52.3%
     - 0
     - SIGNOFF PASS, 30 checks

``ha_order``'s ECO stage moved its eight SRAM clock buffers under strap
pairs and swapped 16 cells to SLVT, which took setup at SS from -14.3 to
+6.4 ps in the flow (``r8/ha_order_eco.txt``). The own checks of both
partitions pass on their final databases: SLVT share 17.9% and 16.0%,
spares 2.41% and 2.28%, the floorplan and scan targets, and scan shift
through four chains each (1,244 and 1,823 cycles). The A1 slice was made by
its ECO on this slice with 17 spare gates and 3 spare flops, its base
layers match A0's (``GDS XOR PASS``, 17 layers), and scan shift passes
through its four chains.

Stage times, in seconds, from the stage records:

.. list-table::
   :header-rows: 1

   * - stage
     - ``ha_slice``
     - ``ha_order``
     - ``ha_top``
   * - ``synth``
     - 126
     - 117
     - 58
   * - ``floorplan``
     - 29
     - 29
     - 23
   * - ``scan_swap``
     - 27
     - 28
     - 18
   * - ``pdn``
     - 28
     - 26
     - 107
   * - ``global_place``
     - 49
     - 52
     - 46
   * - ``detail_place``
     - 105
     - 136
     - 446
   * - ``cts``
     - 149
     - 238
     - 1,358
   * - ``route_global``
     - 360
     - 717
     - 1,492
   * - ``route_detail``
     - 3,399
     - 4,609
     - running
   * - ``eco``
     - 147
     - 2,589
     -
   * - ``finish``
     - 108
     - 101
     -
   * - ``gds``
     - 8
     - 11
     -
   * - ``views``
     - 135
     - 150
     -
   * - ``signoff``
     - 1,317
     - 1,638
     -

The top's grid
--------------

The grid stage now removes every M8 to M9 via with a cut that one strap of
its net on M8 and one on M9 do not both contain, and stops instead where the
via's M8 strap would keep no other via to M9 (design review DR-40). On this
grid it removed 28 VDD vias, all at x = 285.989 um on the M9 strap west of
the ``u_slice2`` column, one every 5.6 um from y = 18.08 to 174.88 um
(``r8/ha_top_grid.txt``). R7's DRC run, which drew 181 of the die's 903
windows, had found two of them (137 cuts, y = 168 to 176 um). The rule was
first tried on the slice's M5 to M6 grid, where it found no via out of
21,416, removed a via copied 0.2 um along its M5 strap and stopped on a via
whose strap below had no other via up.

The top's clock tree and global route
-------------------------------------

The top's clock tree and its hold session at the fast corner ended with
setup +0.9 ps at SS and hold +24.9 ps at FF. The global route ended as in
R7, with 19 cells of overflow and setup -2.0 ps at SS
(``r8/ha_top_global_route.txt``). The overflow lies in the global routing
cells at the east edge of the western slice column (x = 152.8 to 156.8 um,
y = 101 to 175 um) and at ``u_slice2``'s west edge, where the channel
traffic turns at the partition edges (design review DR-38), and the
detailed router is left to clear it, as it did in R7.
