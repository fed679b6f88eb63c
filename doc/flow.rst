=====================
CEYHAN-HA build flow
=====================

Each level is built by make from its RTL in stages. Synthesis is the stock
flow's Yosys script. Every later stage is one OpenROAD session of the
project's own Tcl, which reads the database of the stage before and writes
its own into ``build/LEVEL/``. The top reads the partitions through the views
that their ``views`` stage writes into ``build/views/``, so its floorplan
waits for both partitions' views.

Stages
======

.. list-table::
   :header-rows: 1
   :widths: 15 17 38 30

   * - stage
     - make target
     - script (besides those that every stage reads)
     - writes
   * - ``synth``
     - ``synth-LEVEL``
     - ``flow/LEVEL/config.mk``, ``flow/synth.mk``, the level's RTL
     - ``1_synth.v``
   * - ``floorplan``
     -
     - ``flow/floorplan.tcl``, ``flow/pins.tcl``, ``flow/LEVEL/floorplan.tcl``
     - ``2_1_floorplan.odb``
   * - ``scan_swap``
     -
     - ``flow/scan_swap.tcl``
     - ``2_2_scan.odb``
   * - ``pdn``
     - ``floorplan-LEVEL``
     - ``flow/pdn.tcl``
     - ``2_3_pdn.odb``
   * - ``global_place``
     -
     - ``flow/global_place.tcl``, ``flow/spares.tcl``, ``flow/scan_stitch.tcl``
     - ``3_3_place_gp.odb``, ``scan_chains.txt``
   * - ``detail_place``
     - ``place-LEVEL``
     - ``flow/detail_place.tcl``
     - ``3_5_place_dp.odb``
   * - ``cts``
     - ``cts-LEVEL``
     - ``flow/cts.tcl``
     - ``4_1_cts.odb``
   * - ``route_global``
     - ``groute-LEVEL``
     - ``flow/route.tcl``
     - ``5_1_grt.odb``
   * - ``route_detail``
     - ``route-LEVEL``
     - ``flow/route.tcl``
     - ``5_2_route.odb``
   * - ``eco``
     - ``eco-LEVEL``
     - ``flow/eco.tcl``; at the top also ``flow/ha_top/eco_reroute.tcl`` and ``flow/ha_top/eco_slew_reading.tcl``
     - ``5_3_eco.odb``
   * - ``finish``
     - ``final-LEVEL``
     - ``flow/finish.tcl``; in a partition with a setup margin also ``flow/finish_swaps.tcl``; at the top also ``flow/ha_top/finish_edge.tcl``, ``flow/ha_top/edge_route.tcl`` and ``flow/ha_top/flat_swaps.tcl``
     - ``6_final.odb``, ``6_final.def``, ``6_final.spef``
   * - ``gds``
     - ``gds-LEVEL``
     - ``scripts/stream_gds.py``
     - ``6_final.gds``
   * - ``views``
     - ``views-LEVEL``
     - ``flow/views.tcl``
     - ``build/views/LEVEL*``
   * - ``signoff``
     - ``signoff-LEVEL``
     - ``signoff/LEVEL.toml``
     - ``build/signoff/LEVEL/report.json``

Every OpenROAD stage also reads ``flow/common.tcl``, ``flow/outline.tcl``,
``flow/LEVEL/settings.tcl`` and the level's functional SDC. The stages from
``detail_place`` on read ``flow/backend.tcl``, and the top's power grid and
routing read ``flow/ha_top/ring_tracks.tcl``. At the top every stage reads
the partitions' LEF and Liberty views.

Every extraction of the flow applies the kit's cut resistances first (the
platform's ``setRC.tcl``), which the technology LEF leaves out and sign-off's
extraction applies, so the stage reports and the views count vias.

A partition's ECO stage routes again the nets of the cells it moves. Where
that detailed route stops with DRT-1231 at a pin that no access point
reaches, the session lists the pin's net and fails, and make runs it again,
up to four times, with the listed nets' wires removed before the route.

``FINISH_SETUP_MARGIN`` (``mk/backend.mk``, 12 ps for ``ha_order``) gives a
partition's finish stage a session of its own before the fill: it extracts
the ECO database, swaps Vt within each footprint to that setup margin,
takes swaps back while hold misses, and lists the swaps, which the finish
session makes with every wire kept. Sign-off times an input budget path
from the clock arrival at its reference pin with the late derate, which
the flow reads earlier (6.8 ps on ``ha_order`` in run R15).

The top's ECO stage holds every pin to 272 ps of slew at SS, 85% of the
Liberty limit, so that an A0 net that the metal-only respin's route moves
onto more vias still meets 320 ps. It splits routed wires that are still
over that after ``repair_design`` and routes again the nets shorted at a partition
edge, in one router session on the whole top. That ``repair_design`` may
not use the hold buffers (``HB*``), which are delay cells, and a pin that
drives its net is never split off as a load. A session of its own then
reads slew on the parasitics extracted from the rerouted database: it lists
every pin over 272 ps in ``5_3_eco.rpt`` and stops the stage on a pin over
its library's limit, leaving out the tie cells' nets. Its finish stage then routes
any net that the last detailed route left with a marker in a scratch
session, with every other net held, and swaps top cells to SLVT of the same
footprint where flat timing of the whole agent (``sta`` on every level's
netlist and parasitics) leaves less than 10 ps of setup at SS. Where the
swaps leave paths within that margin, it gives up to four top buffers whose
nets touch no partition and no port a larger size, chosen on flat timing
among the sizes that have free sites within 3 um, places each at the nearest
such sites and routes its two nets in a scratch session of their own.

The top repairs setup at global route to a margin of 40 ps
(``route_setup_margin`` in ``flow/ha_top/settings.tcl``), since flat timing
read its worst boundary path 32 ps worse than its own timing through the
partitions' views (run R10).

The A1 ECO routes the patch's nets of the slice in a scratch session with
every other net held as special wiring. At the top it routes them in the
A0 database itself (``A1_INCREMENTAL_LEVELS``): the edits are made inside
an incremental global route, and the detailed router may move other wires,
as in an ECO round; no instance moves and no layer below M1 changes.

The top's patch gives a spare flop's loads farther than 10 um from it
(``--flop-reach``) the flop's value through a buffer of free spares: an
AO22 with its A pair on the flop's output and its B pair on the cluster's
tie-low net, or two spares that serve as inverters, the first within 10 um
of the flop. The flop, an ``SDFHx1`` whose only output also feeds its scan
successor, then drives its near loads and the buffer alone (run R12: the
output net of ``u_csr.sticky_q[5]``'s flop, loaded 25 um away and routed to
107 um, read 375 ps of slew at SS). Where no free spare lies within reach,
the flop drives its loads itself and the patch report says so.

Both A1 routes end with a slew reading: the routed level is extracted with
the kit's cut resistances, and every pin is held to its Liberty limit at SS
and FF. On R12's A1 top the reading gave the five
pins and slews that its sign-off run gave, to the hundredth of a
picosecond (``make slew-a1-ha_top``, which stops on them). In the
incremental route a miss gives up each spare that drives a patch net over
the limit and lists each A0 net over it to be routed again whole, and the
route is tried again (``A1_ATTEMPTS``); the final stage, which the held
route reaches, stops on a miss.

How a stage decides
===================

A stage runs again when the content of what it reads has changed, never
because of a file's date. Before each stage make runs
``scripts/stage_hash.py``, which writes the stage's stamp
(``build/LEVEL/stamps/STAGE``): the sha256 of every input file, including the
database or netlist of the stage before, and the make variables and tool
versions that change the result. The stage's output depends on that stamp
alone. When the stage ends, its record (``STAGE.done``) keeps the stamp as it
was when the stage started, the sha256 of each output and the time taken.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - stage
     - variables and tools in the stamp
   * - ``synth``
     - ``NUM_CORES``, the dont-use list, ``FLOW_HOME``, the Yosys version
   * - OpenROAD stages
     - ``NUM_CORES``, ``FLOW_HOME``, the OpenROAD version
   * - ``gds``
     - the cells allowed to have no layout, the platform folder, the KLayout
       version
   * - ``signoff``
     - every file of the checkout that git tracks or would add but the README
       and the run records under ``runs/`` (of which the record check reads
       ``runs/signoff.csv``, which is kept), the built
       files that the configuration names, the ``signoff`` version

A stage is redone when its inputs differ from those of its record, when an
output is missing or differs from what the stage wrote, or when it has no
record. A stage that fails writes no record, so it runs again even where its
database was written before the failure. A stage that is redone and writes
the same database leaves the next stage's stamp as it was, so nothing after
it runs. A sign-off run is recorded only when ``signoff`` exits 0, so a
failing level runs again on every ``make signoff``. A level whose run is up
to date prints the verdict line of that run.

``NUM_CORES`` is in every stamp, so a folder built with ``NUM_CORES=2``
is built again at the default of 6. The databases and views of every stage
but detailed routing came out byte for byte the same at 2 and 6 threads (run
B1). Detailed routing has not been compared, so a redone detailed route may
carry every stage after it along. The header date
of SPEF files is left out of their sha256, and the GDS is written without
dates. The SDC view carries a date too, but no stage reads it. The kit's files and the stock
flow's scripts under ``$FLOW_HOME`` are not hashed. A change of the kit
needs an empty build folder.

The A1 stages of each changed level (``a1_synth``, ``a1_dump``,
``a1_route``, ``a1_final``, ``a1_gds``, ``a1_views`` and ``a1_signoff``)
decide the same way, with stamps under ``build/a1_flow/LEVEL/stamps``. The
dump's stamp holds A0's final database and parasitics, so a new A0 layout
redoes the A1 ECO, and the route's holds the patch script's options. Their
threads are ``A1_CORES`` (3) for the slice and ``A1_TOP_CORES`` (6) for the
top.

Under ``make -n`` the checks still run, but they create no file and rewrite
a stamp only where one exists. The listing shows the stages whose own inputs
changed and names each later stage as decided after the one before it is
redone, since only that stage's new database can tell, or after the input
that an earlier recipe would make (the A1 sources) is made.

Adopting a build folder
=======================

A folder built before stamps existed has databases and no records, so every
stage would run again. It is taken over once, before any other make command
on it, with::

  make adopt-ha_slice STAGE=views
  make adopt-ha_order STAGE=views
  make adopt-ha_top STAGE=gds

Each command records the outputs of the level's stages up to ``STAGE`` as
made from the current inputs and runs nothing. It does not check that they
were. That is the user's assertion, and a wrong one carries a stale database
into the hand-off. Nothing is recorded when an output of those stages is
missing, so a level that stops short is adopted up to its last complete
stage. Sign-off runs are never adopted. ``make -n`` before the adoption
writes nothing into the folder.

Critical path of make signoff
=============================

``make signoff`` runs at most three jobs (``SIGNOFF_JOBS``), each with a
fixed thread count: ``NUM_CORES`` 6 for a flow stage, ``SIGNOFF_CORES`` 4 for
a sign-off run and ``OWN_THREADS`` 4 for an own check. Synthesis runs on one
thread. The jobs fall into three phases.

#. Both partitions' flows, and the top's synthesis, which needs no view:
   13 threads.
#. The top's flow, from its floorplan, once both partitions' views exist.
   Each partition's sign-off run and own scripts start as soon as its own
   views exist, beside the other partition's flow or the top's. No three
   such jobs take more than 14 threads.
#. The top's sign-off run beside its own scripts, then flat timing and the
   IR drop added across levels, which read every level's sign-off report.

The A1 jobs run among these: the A1 synthesis of the slice and the top at
the start, the slice's ECO (``A1_CORES`` 3) and its sign-off run, XOR and
scan shift once the A0 slice is final, and the top's ECO
(``A1_TOP_CORES`` 6), sign-off run, XOR and scan shift once the A0 top is,
beside the A0 top's sign-off run and own scripts. Flat timing and the IR
drop added across levels of A1 follow every A1 sign-off run.

No two jobs write one file: each stage writes its own level's folder,
``build/views/`` holds one set of files per level, and each sign-off run and
own check has its own folder.

The stage times below come from the stage records of run R8, which built
every level from an empty build folder at six threads a stage and twelve for
the top's detailed route. The top's stages after its detailed route did
not run in R8, and their times come from the logs of runs R5 and R7, as the
note says.

.. list-table::
   :header-rows: 1
   :widths: 22 16 16 16 30

   * - stage
     - ``ha_slice`` (s)
     - ``ha_order`` (s)
     - ``ha_top`` (s)
     - note
   * - ``synth``
     - 126
     - 117
     - 58
     - one thread
   * - ``floorplan``
     - 29
     - 29
     - 23
     -
   * - ``scan_swap``
     - 27
     - 28
     - 18
     -
   * - ``pdn``
     - 28
     - 26
     - 107
     -
   * - ``global_place``
     - 49
     - 52
     - 46
     -
   * - ``detail_place``
     - 105
     - 136
     - 446
     -
   * - ``cts``
     - 149
     - 238
     - 1,358
     -
   * - ``route_global``
     - 360
     - 717
     - 1,492
     -
   * - ``route_detail``
     - 3,399
     - 4,609
     - 5,052
     - top at twelve threads
   * - ``eco``
     - 147
     - 2,589
     - 161
     - ``ha_order`` moves and routes again; top from R5, before its reroute session
   * - ``finish``
     - 108
     - 101
     - 112
     - top from R5
   * - ``gds``
     - 8
     - 11
     - 77
     - top from R5
   * - ``views``
     - 135
     - 150
     -
     - three corners
   * - flow in all
     - 4,670
     - 8,803
     - 8,892
     - top from its floorplan
   * - ``signoff``
     - 1,317
     - 1,638
     - 6,720
     - top from R7 (1 h 52 min)

The path runs through ``ha_order``'s flow (2.4 hours), the top's flow
from its floorplan (2.5 hours, more once its ECO routes again), the top's
sign-off run (1.9 hours) and flat timing (17 minutes, four sessions of
four threads), about 7.1 hours in all, more than one working stretch.
A stopped ``make`` resumes at the stage that was running. The slice's flow
and both partitions' sign-off runs lie off the path. The detailed routing
of ``ha_order`` and of the top and ``ha_order``'s ECO make up 3.4 of the
7.1 hours. Detailed routing peaked at 10.6 GB for the slice and 18.2 GB
for the top, and ``ha_order``'s router was stopped at 13 GB in run R3, so
the first phase needs about 24 GB with both partitions' routers running.
