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

Across levels
~~~~~~~~~~~~~

Once every sign-off run had ended, make ran the checks across levels
(``r11/across_levels.txt``): flat timing of the whole agent passes 8 of 8
checks, with setup +6.2 ps at SS in func (worst inside ``ha_order``, from
``u_write``'s skid into an SRAM's write data) and +335.5 ps in shift, and
hold +1.9 ps at FF in both modes (``g_partition_input[2]`` into
``u_memory_request.hold_data[185]``); the IR drop added across levels is
2.677% (VDD) and 2.839% (VSS) against 3%.

``make -n signoff`` in a second worktree at ``96631fb`` on R11's build
folder, after the run, found 54 of the 55 stages that it checks
unchanged; the other is the A1 top's sign-off run, which failed and so has no
record (``r11/dry_run_96631fb.txt``): every stage of A0 ran from that
commit's content.

The hand-off of the top in both steppings passes (``make handoff-a0-ha_top
handoff-a1-ha_top`` after ``make views-ha_top``; ``r11/ha_top_handoff.txt``):
each SDC of both modes stands alone and reads back on the hand-off netlist,
the abstract leaves the 2,240 reserved M7 tracks open, and the pin order is
as in ``doc/pins/ha_top.csv``. A1's is taken from the A1 top below, whose
sign-off run fails.

Release runs
~~~~~~~~~~~~

``make release-ha_slice release-ha_order release-ha_slice_a1 release-ha_top``
ran ``signoff run --release`` on each configuration after its sign-off run,
each in its own folder: **SIGNOFF PASS** for ``ha_slice`` (29 checks),
``ha_order`` (29), ``ha_slice_a1`` (30) and ``ha_top`` (30), each report
marked as a release run (``r11/release.txt``). The A1 top's has not run.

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

Its complete ``signoff run`` (``r11/ha_top_a1_signoff.txt``) passes 28
checks, among them equivalence with the A1 RTL, the A1 bench, mutants and
gate-level simulation, timing in both modes at every corner (setup
+37.2 ps at SS, hold +1.9 ps at FF), IR (the same drops as A0), DRC on the
181 windows drawn and LVS by tracing, and fails three:

* ``frozen``, item ``outline``: the core area was 424.998 um wide in A0 and
  424.980 um in A1. The A1 database is read from a DEF, which holds no core
  area, so ``read_def`` took it from the rows, and the top's rows end 18 nm
  short of A0's core. The final step now sets A0's core area again
  (``bbe9697``); the same lines, run by hand on R11's A1 DEF outside the
  build, gave a database on which ``signoff run --only frozen`` passes 7 of
  7 items (``r11/a1_top_frozen_trial.txt``). The A1 top has not been made
  again with it.
* ``electrical``: six pins over the 320 ps slew limit at SS, four of them
  the B1 pins of ``spare_101_ao22``, ``spare_102_ao22``, ``spare_105_ao22``
  and ``spare_106_ao22`` (514 to 680 ps) and two the ports
  ``axi_wdata[5]`` and ``axi_wdata[7]`` (364 and 341 ps), and the item
  ``port_buffers``: the four ports meet those gates with no buffer between.
  A0 leaves ``axi_wdata[7:4]`` unread, with no input buffer, at the west
  edge (x = 0, y = 78 to 82 um), and the patch joins each port straight to
  its spare gate in the CSR block, about 245 um away. The patch needs a tap
  through spare inverter pairs near each port and along the way; this has
  not been written.
* ``record``: ``runs/signoff.csv`` held no figures of ``ha_top_a1``. A run
  with ``--record`` and ``--only`` on the checks that give the main figures
  followed (below).

Flat timing of the A1 agent (the A1 top and slices with A0's ``ha_order``,
``make flat-timing-a1``) passes 8 of 8 checks: setup +6.2 ps at SS, hold
+4.2 ps at FF in func and +4.8 ps in shift; the IR drop added across the A1
levels is 2.68% (VDD) and 2.84% (VSS) (``make ir-total-a1``). Scan shift
passes through all eight chains of the A1 top (4,664 cycles).

``signoff run signoff/ha_top_a1.toml --only
bench,size,design,structure,placement,routing,power,slack,exceptions,constrained
--record`` then wrote the A1 top's 18 main figures to ``runs/signoff.csv``
(10 checks passed), so that the record check of the A1 top's next run
compares them. The core area among them (85,954 um2) comes from the
database whose outline fails; A0's is 85,958 um2, within the check's 2%.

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

Work lost to the restarts: the restart at 23:22 stopped the top's first
sign-off run, on the final database before the hold swap, after every check
up to ``ir`` had passed (732 s), and the A1 top's first route, on the same
database, before its first pass ended; both ran again on the new final
database. At 21:52 a separate ``make release-...`` checked the stamp of
``ha_order``'s sign-off run while an edit of ``mk/a1.mk`` lay uncommitted
in the checkout, and began that run again, which emptied its folder; it was
stopped, and the restarted ``make signoff`` ran it once more. After that,
tracked files changed in the checkout only once every running make had
passed the stamp checks that read them.
