R11 closing run from an empty build folder
==========================================

The machine that held run R10's build folder was replaced, so run R11
started ``make -k signoff`` from an empty build folder at commit
``1ec0333`` (20:22:55 UTC). Three commits that change the top's flow and
the A1 top's route went in before the stages that read them began, and
make was started again twice, each time after a stage had ended:

.. list-table::
   :header-rows: 1

   * - start (UTC)
     - commit
     - why
   * - 20:22:55
     - ``1ec0333``
     - the closing run, with the finish stage's buffer resizes on flat
       timing (not yet run end to end)
   * - (no restart)
     - ``540ed84``
     - the top's setup repair at global route to a 40 ps margin, committed
       before the top's floorplan stage (21:18) began, so every top
       OpenROAD stage read it
   * - (no restart)
     - ``542a49d``
     - the A1 top's incremental route mode; the running make still held
       the rules it had read at its start
   * - 23:03:01
     - ``95153c7``
     - once the top's finish stage had ended, so that the A1 rules of
       ``542a49d`` took effect, with ``A1_TOP_CORES=10 SIGNOFF_CORES=6`` on
       the command line
   * - 23:22:52
     - ``96631fb``
     - the finish stage's flat hold repair (``e76be8f``), and the thread
       counts of the restart pinned in the makefiles

Each stage read its scripts as they stood when it began; the stage records
hold the sha256 of every file read. Every sign-off run of the partitions ran
again after the last restart, since it reads every tracked file.

This machine ran the partitions' flows as fast as R10's: the slice's
detailed route took 1,243 s, ``ha_order``'s 1,709 s.

Partitions and the A1 slice
---------------------------

Both partitions and the A1 slice came out with the figures of R10 to the
last digit, and every sign-off run passes, after the last restart too
(``r11/partitions_signoff.txt``): ``ha_slice`` +24.3 ps setup at SS,
+11.9 ps hold, **SIGNOFF PASS** (29 checks); ``ha_order`` +6.2 ps and
+4.9 ps, **SIGNOFF PASS** (29); the A1 slice +4.8 ps and +11.9 ps,
**SIGNOFF PASS** (30). Their own checks pass on the final databases (SLVT
17.9% and 16.0%, spares 2.41% and 2.28%, floorplan and scan targets, scan
shift through four chains each), the A1 slice's base layers match A0's
(``GDS XOR PASS``, 17 layers), and the hand-off of both partitions (A0)
and of the A1 slice passes. The A1 slice's route and final stages ran a
second time after the A1 rules changed the route stage's recorded settings;
its GDS and views came out the same, so the stages after them were kept.
``signoff run --release`` passes on ``ha_slice`` (29 checks).

Layouts: ``r11/ha_slice_routed.png``, ``r11/ha_order_routed.png``,
``r11/ha_slice_a1_routed.png``.

The top
-------

Setup margin at global route
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

R10's flat timing of the whole agent read -7.8 ps at SS on 14 endpoints,
all from ``u_intake.u_intake.out_data[106]`` through a NOR2 and the chain of
wire buffers ``wire1674`` to ``wire1667`` and ``branch_1502`` into
``u_slice3``'s request skid enables, where the top's own timing through the
slices' views read +24.5 ps. Every top cell on the path was SLVT already, so
the finish stage's Vt swaps could not mend it; the launch clock arrived
476 ps after the edge at ``u_intake`` and the capture 422.7 ps at
``u_slice3``'s leaf, and the views read the path about 32 ps better than
flat timing. ``sta`` on R10's parasitics gave +6.2 ps for ``wire1673`` as
``BUFx6f``, which had no room in the packed intake band.

The fix at its cause is a margin on the top's own setup repair while its
cells can still move: ``route_setup_margin`` 40 ps (``540ed84``). At global
route, after the slew repair's 673 new buffers, repair found 1,403
endpoints within the margin (worst -232.9 ps as it counts them), resized
1,343 cells (816 up, 527 to a faster Vt) and added 73 buffers, with area
+0.0% by its count; setup at SS came to +31.5 ps
(R10: -1.6 ps), hold at FF +24.4 ps, with the same overflow of 20 that the
detailed router takes (R10: 20).

Route, ECO stage and finish
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The detailed route at twelve threads took 2,502 s and left 2 markers, both
on ``net3804`` (R10: 5 on ``net3804`` and ``net3067``). The ECO stage
split four routed wires over the slew limit (358.3, 347.2, 332.6 and
327.5 ps), and its reroute stopped with DRT-1231 at
``u_memory_request.hold_data[172]``'s scan enable pin, as in R10; the second
session routed that pin's net again too and went from 584 markers to 2 in
46 passes. One Vt swap took setup at SS from +22.5 to +27.8 ps, hold at FF
+1.9 ps (``r11/ha_top_route_eco.txt``).

The finish stage at ``1ec0333``'s scripts routed ``net3804`` again in its
scratch session with no marker. Flat timing read -4.5 ps at SS, and no top
cell on the failing paths had a faster Vt left; the new resize step gave
``wire1669`` (a ``BUFx3`` of the same chain, with 8 um free beside it) a
``BUFx12f`` placed 0.65 um west and one row lower, which flat timing on the finish's
parasitics put at +5.4 ps, and routed its two nets in a scratch session of
their own with no marker. On that final database ``make flat-timing`` (run
in a trial folder) read setup +6.2 ps at SS in func, worst inside
``ha_order`` as in R9b, and hold -0.3 ps at FF in func on one endpoint:
``mem_req_ready`` into ``u_memory_request.g_skid.u_output.spare_data[5]``,
through ``BUFx5``, ``OR2x6``, ``NOR2x2`` and ``BUFx2`` cells that the setup
repair had made SLVT; the top's own run read that path at +1.9 ps.

The finish stage's flat check steps now repair hold below a 1 ps target
with Vt swaps to a slower flavor of the same footprint, and a verify step
at SS takes back any such swap on a path that misses setup (``e76be8f``).
After the last restart the finish stage ran again: ``_19512_`` (``OR2x6``)
went from SLVT to RVT, which took flat hold at FF to +1.9 ps in both modes
with flat setup at SS unchanged on the finish's parasitics, and the resize
of ``wire1669`` was made as before.

Sign-off of the top
~~~~~~~~~~~~~~~~~~~

The top's complete ``signoff run`` on that final database ends
**SIGNOFF PASS** (30 checks; ``r11/ha_top_signoff.txt``): setup +35.1 ps at
SS, hold +1.9 ps at FF, IR drop 2.13% (VDD) and 2.33% (VSS) against 2.4%,
DRC clean on the 181 of 903 windows that the run drew, LVS by tracing clean,
equivalence, RTL comparison, gate-level simulation (24 items) and mutants
pass, power 178.5 mW. Its own checks pass: SLVT share 5.1%, spares 756 of
34,202 instances (2.21%), floorplan and scan targets with the reserved M7
tracks, and scan shift through all eight chains (4,664 cycles). Layout:
``r11/ha_top_routed.png``.

PLACEHOLDER_FLAT

The A1 top
----------

The A1 top's ECO ran on this final database. The patch is that of R10:
4 targets (``u_csr.axi_rdata[7:4]``), 44 gates and 8 flops of the CSR
bank, checked on 4,096 random words; 208 edits changed 83 nets. Its route
ran in the incremental mode of ``542a49d`` at ten threads: the edits inside
an incremental global route in the A0 database, with the detailed router
free to move other wires. There was no DRT-1231 stop; the first pass left
2,528 markers, and 14 passes took them to none in 2,889 s::

  2528 589 509 152 97 35 19 16 15 9 7 4 4 0

The route changed the wiring of 633 of the 36,259 nets outside the patch,
which a metal-only respin allows; the held route of R9 and R10 had kept
every other wire and left 97 and 306 markers. The A1 top's base layers
match A0's (``GDS XOR PASS``, 17 layers).

PLACEHOLDER_A1

Stage times
-----------

Seconds, from the stage records.

.. list-table::
   :header-rows: 1

   * - stage
     - ``ha_slice``
     - ``ha_order``
     - ``ha_top``
   * - ``synth``
     - 45
     - 32
     - 22
   * - ``floorplan``
     - 10
     - 10
     - 10
   * - ``scan_swap``
     - 10
     - 10
     - 10
   * - ``pdn``
     - 10
     - 10
     - 57
   * - ``global_place``
     - 17
     - 18
     - 27
   * - ``detail_place``
     - 41
     - 56
     - 226
   * - ``cts``
     - 50
     - 82
     - 564
   * - ``route_global``
     - 151
     - 272
     - 614
   * - ``route_detail``
     - 1,243
     - 1,709
     - 2,502 (twelve threads)
   * - ``eco``
     - 57
     - 996
     - 1,854 (two reroute sessions)
   * - ``finish``
     - 39
     - 50
     - 384 (first), 477 (again)
   * - ``gds``
     - 4
     - 6
     - 20
   * - ``views``
     - 53
     - 79
     -
   * - ``signoff``
     - 560
     - 745
     - 2,600 (six jobs; DRC 2,592)

The A1 top's stages took 20 s (synthesis), 40 s (dump), 2,889 s (patch and
route), 46 s (final), 21 s (GDS) and 81 s (views).

Scheduling
----------

Make held the rules it had read at its start, so the A1 rules committed
during the run took effect only after a restart; a script read once the
run was under way, ``watch_restart`` outside the checkout, stopped make when
the top's finish stage was recorded and started it again. After the last
restart make filled its three slots with the partitions' sign-off runs
again, whose stamps the commits had changed, and the top's finish stage
waited 11 minutes for a slot, as in R10.
