R13 release run from an empty build folder
==========================================

Run R13 is the second release run of issue "A1 metal-only respin, hand-off
views and release 1.0": ``make -k signoff`` from an empty build folder,
every level of A0 and A1 to GDS, the ECOs included, ``signoff run`` on each
configuration and every project script, then ``signoff run --release`` on
each configuration.

Before it, a partial ``signoff run signoff/ha_top_a1.toml --only
structure,placement,goals --record`` on R12's A1 top database wrote the A1
top's aspect ratio (2.09756) and core area (85,957.9 um2) into
``runs/signoff.csv``, and ``signoff/pending`` was emptied (commit
``54ea268``). R12's build folder was moved aside. Make first started at
``54ea268`` (07:41 UTC) and was stopped after eight minutes, in the
partitions' global route, once the A1 changes below were committed; the
build folder was emptied again and make started at ``512981d`` (07:50:00),
which is the commit of every stage and sign-off run of R13. No tracked file
but the README and ``runs/`` changed during the run.

The A1 changes of ``512981d``
-----------------------------

* ``scripts/a1_patch.py --flop-reach 10`` (the top's patch options): a
  spare flop's patch loads farther than 10 um from it take the flop's value
  through a buffer of free spares, an AO22 with its A pair on the flop's
  output and its B pair on the cluster's tie-low net or two spares that
  serve as inverters, the first within 10 um of the flop. On the A0 top the
  patch buffers three of the eight registers (``u_csr.sticky_q[4]``,
  ``[5]`` and ``[7]``: two NAND2 pairs and one AO22, five spares more);
  ``u_csr.w_data_upper_q[2]``'s flop has one load 10 to 25 um away and no
  free spare within 10 um, and drives it itself, as the patch report says.
  ``u_csr.sticky_q[5]``'s flop, whose output net failed R12's slew check,
  now drives its scan successor, ``spare_104_nor`` 7.7 um away and the AO22
  ``spare_100_ao22`` 6.9 um away, which drives the load 25 um away.
* ``flow/a1_eco.tcl``: both A1 routes end with a slew reading. The routed
  level is extracted with the kit's cut resistances from the platform's
  ``setRC.tcl`` (the technology LEF has none, and the flow's extraction
  left vias at no resistance, where sign-off's applies them), and every pin
  is held to its Liberty limit at SS and FF. The incremental route (the
  top) gives up each spare that drives a patch net over the limit and lists
  each A0 net over it to be routed again whole, and make tries again; the
  final stage stops on a miss. ``make slew-a1-LEVEL`` runs the reading alone.
  Run by hand on R12's A1 top database it stopped on the five pins of R12's
  sign-off run, with the same slews to the hundredth of a picosecond
  (``r13/slew_case.txt``). On a trial of the A1 slice in the incremental
  mode (R12's slice, ``A1_INCREMENTAL_LEVELS=ha_slice``) the route stopped
  once with DRT-1231 on ``net1056``, as in R11's trial, and its second
  attempt routed clean with no pin over the limit.
* The final stage's extraction now uses those cut resistances too, so the
  A1 views and SPEF count vias. The A1 slice's own report then reads setup
  +4.8 ps at SS, which is what its sign-off run reads, against +16.0 ps
  before.

A trial of the A1 top on R12's A0 top beside R13 was stopped by the
kernel for memory during R13's partition routes (08:39) and was not run
again.

Partitions and the A1 slice
---------------------------

Both partitions came out byte for byte as in R12 (GDS by sha256), and so
did the A1 slice's GDS; the A1 slice's SPEF and views differ, through the
via resistance. Every sign-off run passes: ``ha_slice`` +24.3 ps setup at
SS, +11.9 ps hold, **SIGNOFF PASS** (29 checks); ``ha_order`` +6.2 ps and
+4.9 ps, **SIGNOFF PASS** (29); the A1 slice +4.8 ps and +11.9 ps,
**SIGNOFF PASS** (30) (``r13/partitions_signoff.txt``).

The top
-------

The top's databases are those of R12 byte for byte through the tree
(``4_1_cts.odb``); its global route stage gave another database at the same
inputs and thread count, with the same timing report (setup +31.5 ps at
SS), so R13's routed top differs from R12's. Its detailed route left 2
markers (one V6 cut spacing on ``net3804``, which the finish stage routed again), the ECO stage's reroute stopped with DRT-1231 at
``u_memory_request.hold_data[172]``'s scan enable pin as in R10 to R12 and
its second session routed that net too, and the finish stage made R12's
resize (``wire1669``, ``BUFx3`` to ``BUFx12f``) and hold swap (``_19512_``,
SLVT to RVT). Its complete ``signoff run`` ends **SIGNOFF PASS** (30
checks): setup +35.1 ps at SS, hold +1.9 ps at FF, IR drop 2.33% (the
worse rail), clock slew 55.1 ps at TT, power 178.5 mW (``r13/ha_top_signoff.txt``).

The A1 top
----------

The patch took 44 gates, 8 flops, 24 port-chain spares and five buffer
spares (``r13/ha_top_a1_route.txt``). Its first incremental route (10
threads, 10:40 to 11:21) left no patch pin over the slew limit, but its
slew reading found ``branch_997/A`` at 326.2 ps on the A0 net ``net2987``,
which the route had moved from 176 um on M5 and M6 with 24 vias to M2 to M6
(A0 reads 298.6 ps at worst, at ``branch_1513/A``, with the same
extraction). The stage listed the net and tried again; routed again whole it
took 216 um with 98 vias and read 333.9 ps. The third attempt would have
repeated the second and was stopped by hand at 11:56, so the A1 top has no
final database, and its sign-off run, its checks and the A1 checks across
levels did not run. ``make -k`` went on with every other target.

Release runs
------------

``signoff run --release`` ran on each configuration that has a database
(``r13/release.txt``): **SIGNOFF PASS** for ``ha_slice`` (29 checks),
``ha_order`` (29), ``ha_slice_a1`` (30) and ``ha_top`` (30), the last run
again after the kernel stopped its first run for memory beside the A1
top's route. The hand-off of every A0 level and of the A1 slice passes
(``r13/partitions_signoff.txt``, ``r13/ha_top_signoff.txt``). Flat timing
of A0 passes 8 of 8 checks (setup +6.2 ps at SS, hold +1.9 ps at FF in both
modes) and the IR drop added across levels is 2.677% (VDD) and 2.839% (VSS)
(``r13/across_levels.txt``).

``make -n signoff`` after the run, with ``signoff/pending`` rewritten for
the A1 top's item, found 46 stages unchanged; the four sign-off runs read as
changed through ``signoff/pending`` alone, and the A1 top's stages have no
record.

Stage times
-----------

Seconds, from the stage records (partitions and the top at six threads, the
A1 slice at three, the A1 top at ten).

.. list-table::
   :header-rows: 1

   * - stage
     - ``ha_slice``
     - ``ha_order``
     - ``ha_top``
   * - ``synth``
     - 45
     - 31
     - 21
   * - ``floorplan`` to ``detail_place``
     - 117
     - 138
     - 331
   * - ``cts``
     - 66
     - 120
     - 599
   * - ``route_global``
     - 235
     - 334
     - 667
   * - ``route_detail``
     - 1,291
     - 1,800
     - 2,469
   * - ``eco``
     - 62
     - 1,208
     - 1,864 (two reroute sessions)
   * - ``finish``
     - 45
     - 50
     - 429
   * - ``signoff``
     - 663
     - 759
     - 2,593 (six jobs)

The A1 slice's stages took 44 s (synthesis), 35 s (dump), 449 s (patch and
held route), 46 s (final), 4 s (GDS), 57 s (views) and 788 s (sign-off).
The A1 top's dump took 36 s; its route stage ran about 75 minutes over
two attempts and part of a third.
