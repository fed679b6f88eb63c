R12 release run from an empty build folder
==========================================

Run R12 is the release run of issue "A1 metal-only respin, hand-off views
and release 1.0": ``make -k signoff`` from an empty build folder, every
level of A0 and A1 to GDS, the ECOs included, ``signoff run`` on each
configuration and every project script, then ``signoff run --release`` on
each configuration.

The build folder of R11 was moved aside and an empty one put in its place.
Make started at commit ``eb8f146`` (02:08:06 UTC). The A1 top's port chains
(``8211cd1``, below) were committed at 02:25, before any stage that reads
``scripts/a1_patch.py`` and before any sign-off run had begun, and pulled
into the checkout then; the running make still held the A1 rules of
``eb8f146``, so a script outside the checkout stopped make once the A0
top's finish stage was recorded (05:08:32) and started it again at
``8211cd1`` (05:08:47), before the A1 top's route stage. After the restart
make found every recorded stage and sign-off run unchanged but the top's GDS
stage (stopped by the restart and run again), the A1 top's stages and the
top's sign-off run. Every stage and sign-off run of R12 therefore ran from
the content of ``8211cd1``, which is the commit of release 1.0; no tracked
file but the README and ``runs/`` changed after it during the run.

The A1 top's port chains
------------------------

R11's A1 top failed slew and ``port_buffers`` on ``axi_wdata[7:4]``: A0
leaves those four ports unread, with no input buffer, at the west edge
(x = 0, y = 78 to 82 um), and the patch joined each straight to a spare AO22
in the CSR block about 245 um away. ``scripts/a1_patch.py`` now takes each
port that the routed level leaves unread through a chain of an even number
of spares that serve as inverters, the first a real ``INVx1`` near the pin,
found as the shortest path through free spares at most 60 um apart (the
hardened partitions leave gaps without spares, so a straight line would
cross them); the pins' places come from ``doc/pins/ha_top.csv``, which the
hand-off checks against the routed DEF. On R11's A0 top each port took six
spares with hops of 17 to 60 um, and ``estimate_parasitics -placement`` on
the edited database gave at most 166 ps of slew at SS on the chains' pins
and 47 ps at the ports (a trial outside the build; its detailed route ran
out of memory beside R12 and was stopped). The slice's patch edits are
unchanged by the new code (compared byte for byte on R11's slice).

Partitions and the A1 slice
---------------------------

Both partitions came out byte for byte as in R11 (their GDS and DEF, the
slice's slow and ``ha_order``'s fast Liberty view compared by sha256), and
the A1 slice with R11's figures; every sign-off run passes
(``r12/partitions_signoff.txt``): ``ha_slice`` +24.3 ps setup at SS,
+11.9 ps hold, **SIGNOFF PASS** (29 checks); ``ha_order`` +6.2 ps and
+4.9 ps, **SIGNOFF PASS** (29); the A1 slice +4.8 ps and +11.9 ps,
**SIGNOFF PASS** (30). Their own checks pass (SLVT 17.9% and 16.0%, spares
2.41% and 2.28%, floorplan and scan targets, scan shift through four chains
each), the A1 slice's patch takes 17 gates and 3 flops, its base layers
match A0's (``GDS XOR PASS``, 17 layers), and the hand-off of both
partitions (A0) and of the A1 slice passes. Layouts:
``r12/ha_slice_routed.png``, ``r12/ha_order_routed.png``,
``r12/ha_slice_a1_routed.png``.

The top
-------

The top's stages repeated R11's steps: the detailed route left 2 markers,
the ECO stage's reroute stopped with DRT-1231 at
``u_memory_request.hold_data[172]``'s scan enable pin and its second
session routed that net too, and the finish stage resized ``wire1669`` from
``BUFx3`` to ``BUFx12f`` (flat setup at SS -4.5 to +5.4 ps on the finish's
parasitics) and swapped ``_19512_`` (``OR2x6``) from SLVT to RVT (flat hold
at FF -0.6 to +2.0 ps). Its final database differs from R11's by content
(R11's finish stage ran twice, from two commits).

The top's complete ``signoff run`` ends **SIGNOFF PASS** (30 checks;
``r12/ha_top_signoff.txt``): setup +36.2 ps at SS, hold +2.0 ps at FF, IR
drop 2.13% (VDD) and 2.33% (VSS) against 2.4%, worst slew 298.6 ps at SS,
clock slew 55.1 ps at TT, DRC clean on the 181 of 903 windows that the run
drew, LVS by tracing clean, power 178.5 mW. Its own checks pass: SLVT share
5.1%, spares 756 of 34,202 instances (2.21%), floorplan and scan targets
with the reserved M7 tracks, scan shift through all eight chains (4,664
cycles). The hand-off of the A0 top passes (both SDCs stand alone, pin
order as in ``doc/pins/ha_top.csv``). Layout: ``r12/ha_top_routed.png``.

The A1 top
----------

The patch is R11's, 4 targets, 44 gates and 8 flops, now with a chain of
six spares for each of ``axi_wdata[7:4]`` (24 more spares; 286 edits, 125
nets changed), checked on 4,096 random words. The incremental route at ten
threads took 3,475 s, beside the top's sign-off run: no DRT-1231 stop, and
13 passes took the markers to none::

  1351 430 376 133 111 84 65 65 6 6 3 3 0

The A1 top's base layers match A0's (``GDS XOR PASS``, 17 layers), and
scan shift passes through its eight chains (4,664 cycles).

Its complete ``signoff run`` (``r12/ha_top_a1_signoff.txt``) passes 29
checks, among them ``frozen`` (7 of 7, so the outline of R11 is mended),
equivalence with the A1 RTL, the A1 bench, mutants, gate-level simulation,
timing in both modes at every corner (setup +35.4 ps at SS, hold +2.0 ps at
FF), IR (2.13% and 2.33%), DRC on the 181 windows drawn and LVS by tracing;
in ``electrical``, ``port_buffers`` passes and no pin of the chains is over
the slew limit. It fails two checks:

* ``electrical``: five pins over the 320 ps slew limit at SS, in both modes.
  Four are on ``spare_101_flop_scan``, the output of ``spare_101_flop``
  (``SDFHx1``), which the patch takes for ``u_csr.sticky_q[5]``: A0 routes
  that net 0.6 fF to the hold buffer ``hold9097`` beside the flop, and the
  patch adds ``spare_104_nor/A`` (7 um away) and ``spare_42_nor/A``
  (25 um). R11's route gave the net 61 um of wire (13.2 fF in the SPEF) and
  passed; R12's gave it 107 um, 45 um on M4, 40 um on M5 and 17 um on M7
  (20.8 fF), and the four pins read 370.0 to 375.1 ps. The fifth is
  ``branch_771/A`` at 325.4 ps on ``net2883``, an A0 net that the patch does
  not touch, whose extracted capacitance is 37.5 fF against A0's 37.2 fF
  (A0's worst slew anywhere is 298.6 ps), so the A1 route changed it or its
  driver's input net. The patch needs a stronger or nearer driver for the
  spare flop's loads, and the route stage a slew check of the changed nets
  before sign-off; neither has been written.
* ``record``: ``runs/signoff.csv`` had no ``aspect_ratio`` of the A1 top,
  which R11's partial run with ``--record`` had not measured. ``signoff run
  signoff/ha_top_a1.toml --only structure,placement,goals --record`` then
  wrote it (and the mended core area; that partial run's ``goals`` errs on
  the bench figures that it did not measure). Every sign-off stage of make
  reads ``runs/signoff.csv``, so ``make -n signoff`` then listed the four
  passing sign-off runs as changed; the file was put back as it stood
  during R12, and the item stays in ``signoff/pending`` for the next A1
  top run to record.

``signoff run --release`` on the A1 top, run beside it, fails
``electrical`` alone (30 checks pass).

Flat timing and IR of A1 are under "Across levels".

Across levels
-------------

Once every sign-off run had ended, make ran the checks across levels
(``r12/across_levels.txt``). A1: the IR drop added across the A1 levels is
2.677% (VDD) and 2.839% (VSS), and flat timing of the A1 agent passes 8 of 8
checks (setup +6.2 ps at SS inside ``ha_order``, hold +4.8 ps at FF in func
and +4.9 ps in shift). A0: the IR drop added across levels is 2.677% and
2.839% against 3%, and flat timing passes 8 of 8 checks (setup +6.2 ps at
SS, hold +2.0 ps at FF in both modes, into ``u_memory_request.hold_data[185]``).

``make -n signoff`` at ``8211cd1`` on R12's build folder after the run
found 54 of the 55 stages that it checks unchanged; the other is the A1
top's sign-off run, which failed and so has no record
(``r12/dry_run_8211cd1.txt``).

Release runs
------------

``signoff run --release`` ran on each configuration, each into its own
folder (``r12/release.txt``): ``make release-ha_slice`` once its sign-off
run had passed, ``make -j2 release-ha_order release-ha_slice_a1`` beside the
top's flow, ``make release-ha_top`` after the top's sign-off run, and for
the A1 top the recipe's command by hand, beside its sign-off run.
**SIGNOFF PASS** for ``ha_slice`` (29 checks), ``ha_order`` (29),
``ha_slice_a1`` (30) and ``ha_top`` (30), each report marked as a release
run; ``ha_top_a1`` **SIGNOFF FAIL** on ``electrical`` alone (30 checks pass),
with the same five pins as its sign-off run.

The hand-off of every level of both steppings passes: each SDC of both
modes stands alone and reads back on the hand-off netlist, and each pin
order is as in ``doc/pins`` (``r12/partitions_signoff.txt``,
``r12/ha_top_signoff.txt``, ``r12/ha_top_a1_signoff.txt``; the A1 top's on
its database that fails sign-off). ``make handoff-excerpts`` wrote the
timing, IR and XOR excerpts of both steppings in ``runs/handoff/`` from
R12's reports.

Stage times
-----------

Seconds, from the stage records (partitions at six threads, the top at
six, the A1 slice at three and the A1 top at ten).

.. list-table::
   :header-rows: 1

   * - stage
     - ``ha_slice``
     - ``ha_order``
     - ``ha_top``
   * - ``synth``
     - 43
     - 29
     - 20
   * - ``floorplan`` to ``detail_place``
     - 78
     - 99
     - 332
   * - ``cts``
     - 50
     - 82
     - 585
   * - ``route_global``
     - 150
     - 275
     - 871
   * - ``route_detail``
     - 1,286
     - 1,931
     - 2,897
   * - ``eco``
     - 61
     - 1,015
     - 2,055 (two reroute sessions)
   * - ``finish``
     - 45
     - 53
     - 488
   * - ``gds``
     - 4
     - 6
     - 20 (again after the restart)
   * - ``views``
     - 59
     - 81
     -
   * - ``signoff``
     - 781
     - 778
     - 3,326 (six jobs)

The A1 slice's stages took 42 s (synthesis), 34 s (dump), 568 s (patch and
held route), 44 s (final), 4 s (GDS), 52 s (views) and 570 s (sign-off);
the A1 top's 20 s, 38 s, 3,475 s (patch and incremental route), 53 s, 21 s
and 76 s.

Memory and scheduling
---------------------

The machine has 47 GB. The trial route of the chains on R11's A1 top
(eight threads) ran out of memory beside R12's partitions at 02:45 and was
stopped by the kernel; nothing of R12 was lost. At 06:12 the top's
sign-off run, the first release run of ``ha_top`` and a release run of
``ha_top_a1`` were in their timing steps at once, and the kernel stopped the
release run of ``ha_top`` (9.8 GB). The release run of the A1 top was then
stopped by hand and both release runs started again one after the other,
each beside one sign-off run, with the kernel told to stop them first
(``oom_score_adj``). The A1 top's route and sign-off run did not wait for
any other job.
