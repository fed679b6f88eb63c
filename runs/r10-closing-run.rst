R10 closing run from an empty build folder
==========================================

The machine that held run R9's build folder was replaced, so run R10
started ``make -k signoff`` from an empty build folder at commit
``57ee3a4`` (12:59:58 UTC). Make was stopped and started again three times
on the same folder, each time after a commit that changed only make rules,
the A1 scripts or records, so that every stage already done was kept by its
stamp:

.. list-table::
   :header-rows: 1

   * - start (UTC)
     - commit
     - why
   * - 12:59:58
     - ``57ee3a4``
     - the closing run
   * - 14:13:00
     - ``ac21726``
     - the A1 stages decide by content (``adba7fe``), with the A1 top at
       six threads; the A1 slice, made by the date rules before, had no
       stamps and was made again, with the same result
   * - 14:55:55
     - ``aecaf0b``
     - the top's detailed route and ECO stage at twelve threads; the top's
       detailed route had run 12 minutes at six and started over
   * - 14:57:53
     - ``08f9b2d``
     - the top's checks first among the prerequisites of ``signoff-all``

Each stage read its scripts as they stood when it began; the stage records
hold the sha256 of every file read. No flow stage of A0 saw a changed
script: the commits after ``57ee3a4`` change ``mk/``, the A1 scripts,
``scripts/stage_hash.py``, CI and documents, none of them an input of an
A0 flow stage. Every sign-off run ran again after the restarts, since it
reads every tracked file.

This machine ran the flow about twice as fast as R8's: the slice's
detailed route took 1,422 s (R8: 3,399 s), ``ha_order``'s 1,877 s (4,609 s).

Partitions and the A1 slice
---------------------------

Both partitions and the A1 slice came out with the figures of R8 and R9,
and every sign-off run passes (``r10/partitions_signoff.txt``).

.. list-table::
   :header-rows: 1

   * - level
     - setup at SS
     - hold
     - IR drop
     - utilization
     - ``signoff run``
   * - ``ha_slice``
     - +24.3 ps
     - +11.9 ps
     - 0.55%
     - 52.3%
     - SIGNOFF PASS, 29 checks
   * - ``ha_order``
     - +6.2 ps
     - +4.9 ps
     - 0.45%
     - 51.6%
     - SIGNOFF PASS, 29 checks
   * - ``ha_slice_a1``
     - +4.8 ps
     - +11.9 ps
     - 0.55%
     - 52.3%
     - SIGNOFF PASS, 30 checks

The own checks of both partitions pass on their final databases: SLVT
share 17.9% and 16.0%, spares 2.41% and 2.28%, the floorplan and scan
targets, and scan shift through four chains each (1,244 and 1,823 cycles).
The A1 slice was made by its ECO with 17 spare gates and 3 spare flops; its
scratch route left no marker (``A1 ECO: 0 markers between a branch and the
net it taps, 0 others``, read by ``flow/a1_markers.tcl``), its base layers
match A0's (``GDS XOR PASS``, 17 layers) and scan shift passes through its
four chains. The hand-off of ``ha_slice`` and ``ha_order`` (A0) and of the
A1 slice (``make handoff-a0-ha_slice handoff-a0-ha_order
handoff-a1-ha_slice``, beside the top's route) passes: each SDC of both
modes stands alone and reads back on the hand-off netlist, and the pin
order is as in ``doc/pins``. The layouts are drawn from their GDS in
``r10/ha_slice_routed.png``, ``r10/ha_order_routed.png`` and
``r10/ha_slice_a1_routed.png``.

The top
-------

The top's flow ran from its floorplan once both partitions' views existed
(14:02). Its global route ended with setup -1.6 ps at SS, hold +24.4 ps
at FF and an overflow of 20, which it hands to the detailed router (R8: 19),
and its detailed route at twelve threads took 2,869 s to 5 markers:
two cut-spacing markers on ``net3804`` at x = 17.5 um and three on
``net3067`` at ``u_slice0``'s east edge, where R8's ``net1532`` had been
(``r10/ha_top_route_eco.txt``).

In R10's first pass the ECO stage then failed to close, and the finish
stage stopped:

#. Slew on routed wires left four load pins over 320 ps. The stage split
   the one two-pin net, ``branch_1551``'s input (326.9 ps), with a BUFx24
   half way along its 205 um route. The other three are three-pin nets, a
   BUFx6f driving two partition branch buffers (``branch_828`` and
   ``branch_452`` and two more such pairs), at 327.9 to 336.9 ps, which the
   split does not take.
#. The reroute session's detailed route stopped with DRT-1231 at the scan
   enable pin of ``u_memory_request.hold_data[172]`` (at x = 247 um,
   y = 10.8 um, far from the new buffer at 278.9, 127.4 um), a pin of a net
   that the ECO had not touched, as in R8. The retry in the same session
   routed the whole top again from its guides: 11,461 markers after its
   first pass, against 372 in R9's reroute, which started from the routed
   wires, and 211 after 65
   passes and 48 minutes. 162 of the 211 name a clock net, 101 of those
   beside ``VDD`` or ``VSS``; the flow's own detailed route of the same
   database had left none on a clock net. Why the full route of the ECO
   session treats the clock nets worse has not been read.
#. The finish stage's edge route read those 211 markers on power, clock
   and partition nets and stopped, so ``6_final.odb`` was not written. The
   top's sign-off run, its own checks, flat timing, the IR drop added across
   levels and every A1 top stage did not run; each failed at once on its
   missing input, as they should.

The ECO stage chose 95 Vt swaps on the rerouted database, which took setup
at SS from -18.5 to +25.0 ps with hold at FF +1.3 ps; on a reroute that
keeps every wire but the changed ones these figures would differ.

What the next run needs, from these readings:

* the reroute must not route the whole top again after DRT-1231: retry in
  a new session from the database written before the first detailed route,
  with the stopped pin's net routed again, or find why a scan enable pin of
  an untouched flop loses its access point in the ECO session;
* the slew split must take nets with more than one load: split the path to
  the failing load half way and move to the new buffer every load whose
  routed path passes that point, or size the BUFx6f drivers of the branch
  pairs up in the flow before routing.

Both went into ``flow/ha_top/eco_reroute.tcl`` and ``mk/backend.mk``
(commits ``caf670e`` and ``48991e0``), and the top's ECO stage ran again on
R10's routed top (``make gds-ha_top`` at ``48991e0``, 17:15 UTC; excerpts in
``r10/ha_top_eco_retry.txt``):

* The split now also moves every load whose routed path passes the split
  point, and a routed path now crosses a branch that starts where a via
  lands inside another segment: without that, ``net2799`` had shown no
  path from its driver to ``branch_794``. All four pins over the limit got
  a buffer half way along their routes; on the three-pin nets the other
  branch buffer lay before the split point and stayed on the driver.
* The first reroute session stopped again with DRT-1231 at the same scan
  enable pin, at 60% of the first pass. It listed the pin's net
  (``net4353``) and ended; make ran the session again, in which that net
  lost its wire with the ECO's own, and the second session's route went
  536, 299, 305, then 8 markers after its fourth pass and 5 from its 25th,
  the same five as the flow's detailed route. The ECO's 95 Vt swaps took
  setup at SS from -14.8 to +24.5 ps with hold at FF +2.1 ps.
* The finish stage's edge route of ``net3804`` and ``net3067`` first left
  ``net3804`` routed outside its window of held wiring (the nets' cells and
  8 um), and the stage stopped. The window now also takes the nets' last
  routes (``e32cf88``); the stage ran again (18:10 UTC), routed both nets
  with no marker, and wrote the top's final database and GDS
  (``r10/ha_top_finish.txt``, ``r10/ha_top_routed.png``).
* Its flat swaps found setup -7.8 ps at SS on 14 endpoints of the whole
  agent and swapped 6 cells to SLVT (five ``wire171x`` buffers and
  ``branch_1126``) with no gain; flat hold at FF is +0.9 ps (func) and
  +2.1 ps (shift). The failing paths have not been read.
* On that database the own checks pass: SLVT share 4.5%, spares 2.21%
  (756 of 34,172 instances), the floorplan and scan targets with the ring
  tracks; ``signoff run --only electrical`` passes 13 of 13 items, so no
  pin is over the slew or capacitance limit, and ``--only slack,corners``
  passes with setup +24.5 ps and hold +2.1 ps, timing the partitions by
  their views.

The top's complete ``signoff run``, its scan shift and views, flat timing,
the IR drop added across levels and every A1 top stage have not run on it.

Stage times
-----------

Seconds, from the stage records (the top's first ECO pass from its first
record, since replaced).

.. list-table::
   :header-rows: 1

   * - stage
     - ``ha_slice``
     - ``ha_order``
     - ``ha_top``
   * - ``synth``
     - 54
     - 40
     - 24
   * - ``floorplan``
     - 13
     - 13
     - 12
   * - ``scan_swap``
     - 13
     - 14
     - 11
   * - ``pdn``
     - 13
     - 13
     - 62
   * - ``global_place``
     - 21
     - 24
     - 26
   * - ``detail_place``
     - 54
     - 67
     - 254
   * - ``cts``
     - 62
     - 109
     - 665
   * - ``route_global``
     - 166
     - 299
     - 679
   * - ``route_detail``
     - 1,422
     - 1,877
     - 2,869 (twelve threads)
   * - ``eco``
     - 70
     - 1,045
     - 3,547 (first pass), 2,778 (second, two reroute sessions; twelve threads)
   * - ``finish``
     - 47
     - 65
     - 524 (after the stop of the first pass)
   * - ``gds``
     - 4
     - 6
     - 24
   * - ``views``
     - 60
     - 94
     -
   * - ``signoff``
     - 697
     - 870
     -

The A1 slice's stages took 48 s (synthesis), 35 s (dump), 429 s (patch and
route), 50 s (final), 5 s (GDS), 62 s (views) and 660 s (sign-off run).

The retry's incremental global route also wrote its congestion report
(4,386 bytes of overflow markers at ``u_slice0``'s edge) into the
checkout's root under a garbled file name instead of
``5_3_reroute_congestion.rpt``; the file was deleted.

Scheduling
----------

With three jobs, make started the partitions' sign-off runs again after the
second restart before the top's detailed route, which waited 12 minutes for
a slot. Listing the top first among the prerequisites of ``signoff-all``
(``08f9b2d``) did not change that on the resumed folder: the top's stage
checks run one after another along its chain, and make fills the free
slots with the sign-off runs whose checks end first.
