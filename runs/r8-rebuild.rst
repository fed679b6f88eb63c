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
through its four chains. The partitions' layouts are drawn from their GDS
in ``r8/ha_slice_routed.png`` and ``r8/ha_order_routed.png``.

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
     - 5,052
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

The ECO's reroute session
-------------------------

The top's ECO stage now repairs slew and routes the nets shorted at a
partition edge in one router session (commit ``01e8415``). Before the top
reached it, the session was tried on a copy of the R8 slice, with one
marker made up at the payload SRAM's west edge on ``payload_read_data[0]``.
It found the marker and the net, repair_design changed no cell, and the
detailed route stopped eight minutes in::

  [ERROR DRT-1231] Pin u_entries.u_age.g_row\[3\].g_column\[20\].g_stored.row_older$_SDFFE_PP0P_/SE does not have access point

The pin belongs to a flop that the ECO did not touch, on a scan enable net
(``net1056``). A router session on a routed database can stop this way on
any net, so the top's reroute session now runs through
``flow/ha_top/eco_reroute.tcl``, which catches DRT-1231, takes the wire of
the pin's net away, routes that net globally again and starts the detailed
route over, at most five times. On the slice the second attempt passed the
point where the first had stopped, with 2,283 markers at 50% of its first
pass and 10,409 after it. The slice's own detailed route from nothing left
10,395 after its first pass, so a second ``detailed_route`` in the same
session appears to route every net again, not the one net that lost its
wire. The try was stopped there, 49 minutes after it began, to leave the
cores to the top. The retry gets past the stop, but at the cost of a whole
route. A retry in a new session, from a database written after the net's
wire is removed, should route that net alone, and has not been tried.
``flow/eco.tcl`` itself was left as the partitions' ECO stages of R8 read
it, since any change to it would send both partitions through their ECO
stage again.

The top's detailed route
------------------------

The top's detailed route took 1 h 24 min at twelve threads (R7: 1 h 52
min), from 11,706 markers after its first pass to 3 by its 27th, as in R7,
and left the same three markers on ``net1532`` (``r8/ha_top_route.txt``)::

  violation type: Short
          srcs: inst:u_slice1 net:net1532
          bbox = (154.4850, 22.7200) - (155.0280, 22.7520) on Layer M6

The 28 vias that the grid lost changed none of them. They are left to the
ECO stage's reroute session. Make then stopped at the top's ECO stage: it
had read its rules before commit ``01e8415``, which folded the edge
reroute script into the ECO script, and the stage's check found that
script missing (``STAGE HASH FAIL ha_top eco: flow/ha_top/edge_reroute.tcl``).
Nothing ran, and the own checks, flat timing and the IR drop added across
levels failed for want of the top's final database, as they must. The ECO
stage of the top was started again under the current rules by ``make
eco-ha_top``. Its reroute session found the three markers on ``net1532``
and no others, but repair_design added or resized no cell, although the
extracted parasitics of the same database give the two branch buffer inputs
of R7 the same slew at SS::

  branch_1529/A                         320.00  415.15  -95.15 (VIOLATED)
  branch_1551/A                         320.00  390.69  -70.69 (VIOLATED)

Each is a two-pin net from a ``BUFx24`` over the routed detour, and neither
cell nor net is held. repair_design likely judges a wire by its own
estimate of the net's route, which leaves out the detour, so the slew of a
routed detour needs a buffer placed on the routed wire itself, which the
stage does not do yet. The session's detailed route had reached 70% of its
first pass with 227 markers and no DRT-1231 when this record was written,
and the stop of the session ended it.

What did not run
----------------

The top's ECO stage, finish, GDS and views, its ``signoff run``, its own
checks, flat timing, the IR drop added across levels, the A1 top and the
hand-off of either stepping. R8 is therefore not the closing run: its rules
for the top's ECO stage changed after it began.
