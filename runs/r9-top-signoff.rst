R9 top ECO, finish and sign-off
===============================

Run R9 takes the top of run R8 from its routed database through the ECO
stage, finish, GDS and ``signoff run``, on the build folder that R8 left.
Make redid nothing before the top's ECO stage. The partitions' sign-off
runs and the A1 slice's ECO ran again, since tracked files had changed and
the A1 targets decide by dates. Every flow stage ran at six threads and
the top's detailed route at twelve. Excerpts are in ``runs/r9/``.

Partitions
----------

Both partitions and the A1 slice passed again with the figures of R8.

.. list-table::
   :header-rows: 1

   * - level
     - commit
     - ``signoff run``
     - own checks
   * - ``ha_slice``
     - ``b4e688e``
     - SIGNOFF PASS, 29 checks, setup +24.3 ps, hold +11.9 ps
     - SLVT, spares, floorplan, scan shift (1,244 cycles) pass
   * - ``ha_order``
     - ``cbfd029``
     - SIGNOFF PASS, 29 checks, setup +6.2 ps, hold +4.9 ps
     - SLVT, spares, floorplan, scan shift (1,823 cycles) pass
   * - ``ha_slice_a1``
     - ``cbfd029``
     - SIGNOFF PASS, 30 checks, setup +4.8 ps
     - XOR of 17 base layers and scan shift pass

Slew on routed wires
--------------------

``repair_design`` left the two branch buffer inputs of R7 and R8 over the
slew limit, since it judges a wire by its own estimate of the route. The
ECO stage's reroute session now puts a buffer half way along the routed
path of each two-pin net still over its limit (commit ``b4e688e``; plan,
North band)::

  slew on wire: branch_1529/A at 415.1 ps (limit 320.0), net11924 on wire11933 routed 235.7 um, eco_slew_1 (BUFx24_ASAP7_75t_R) at 278.87 140.19 um
  slew on wire: branch_1551/A at 390.7 ps (limit 320.0), net11925 on wire11934 routed 223.3 um, eco_slew_2 (BUFx24_ASAP7_75t_R) at 278.83 135.30 um

One reading of that change against the requirements and the plan found
DR-41 to DR-46. The split now copies only a buffer driver and leaves clock
nets (commit ``303b7c4``). That version chose the same two cells at the same
points on R8's route, and R9's ECO stage ran with the earlier one.

The session's detailed route walked the whole top again, as R8's try
showed it would: 372 markers after the first pass at 29 minutes, 3 after
ten passes, 78 minutes in all. The three were R7's and R8's on ``net1532``
at ``u_slice1``'s east edge, whose M7 drop 0.5 um inside the edge lands its
M6 in the partition's obstruction (design review DR-37). The repair session
then swapped 84 cells to SLVT on the re-extracted parasitics (setup -16.4 to
+17.3 ps at SS in the top's own timing, hold +8.7 ps at FF), and the apply
session made the swaps with every wire kept (``r9/ha_top_eco.txt``). The
ECO stage took 5,250 s.

``net1532`` in the finish stage
-------------------------------

A route of the whole top cannot move ``net1532`` off the edge, and each one
costs over an hour. The top's finish stage now writes a DEF and routes the
nets of the last detailed route's markers in a scratch session of their own
(commit ``a7057be``). There every other net in a window around their cells
is held as special wiring, and M7 and V6 are obstructed over the parts of
partitions in the window, since none of these nets has a pin on a partition.
The new wiring is copied back into the database before fill::

  5_3_reroute_drc.rpt: 3 markers on 1 nets (net1532)
  net1532 routed again with 215 wire operations

The detailed route in the scratch session took 50 s with no marker left.
``net1532`` now runs from ``wire1541`` in the south band on M2 to M4 and up
the channel beside ``u_slice1``.

Sign-off of R9a
---------------

R9a is the finish stage of commit ``a7057be`` (edge route, no flat swaps)
and its ``signoff run`` (``r9/signoff_r9a.txt``). Setup, hold, clock, IR,
LVS, equivalence and the RTL comparison pass. The only failures are the
pending rows of R7's faults, under which nothing fails any more::

  FAIL  parasitics   3 of 4 items passed, 1454 s
          fail pending/*: nothing fails under the pending row ha_top:parasitics: remove the row
  FAIL  electrical   13 of 14 items passed, 1490 s
  FAIL  routing      5 of 6 items passed, 1982 s

So the open net of R7's footprint-changing swap, the slew at the branch
buffer inputs and the router markers on ``net1532`` are gone, and the rows
were removed (commit ``e65d01b``), the drc row with them. The make that ran R9a was stopped by
mistake while its sign-off run went on, so the run has no stage record.

DRC ran on 181 of the die's 903 windows and found nothing outside the 18
rules that stock blocks break too, so the M8 to M9 vias of R7 are gone with
the grid stage's removal of R8. Its only failing item was the pending row::

  FAIL  drc          3 of 4 items passed, 9055 s
          fail pending/*: nothing fails under the pending row ha_top:drc: remove the row
  SIGNOFF FAIL ha_top (not signed off): 26 passed; failed: routing, drc, parasitics, electrical; not applicable: frozen, antenna, rebuilt, faults

Its ``record`` item read ``runs/signoff.csv`` as renewed from R9b and passed
(21 of 21), with setup +17.3 ps at SS and hold +8.7 ps at FF.

Flat timing of R9a
------------------

Flat timing of R9a missed setup at SS by 15.3 ps on 19 endpoints, all from
the intake registers into ``u_slice3``'s request skid register, where the
top's own timing through the slice's view read +17.3 ps (``r9/flat_r9a.txt``)::

  475.6  475.6   clock network delay (propagated)
           ...
   62.8 1038.5 v branch_1502/Y (BUFx4_ASAP7_75t_R)
   50.9 1089.4 v u_slice3/input173/Y (BUFx2_ASAP7_75t_R)
           ...
  429.0 1540.0   clock network delay (propagated)
                 -15.3   slack (VIOLATED)

The capture register inside ``u_slice3`` is clocked 46.6 ps ahead of the
intake register, and the path's repeaters kept LVT and RVT cells, since in
the top's own timing the path had room. The top's finish stage therefore
now times the whole agent flat with ``sta`` before fill, and swaps each LVT
or RVT top cell on a path within 10 ps to SLVT of the same footprint. A swap
on a path that then misses hold at FF in either mode is taken back (commit
``3308b8d``)::

  FLAT SWAP before: setup -15.3 ps
  FLAT SWAP round 1: 13 cells, setup 6.2 ps on 0 endpoints
  FLAT SWAP func fast: 0 swaps taken back, hold 4.9 ps, setup 189.7 ps
  FLAT SWAP shift fast: 0 swaps taken back, hold 4.9 ps, setup 621.9 ps
  flat swaps: 13 cells swapped on the routed database

Sign-off of R9b
---------------

R9b is the finish stage of commit ``3308b8d`` and the ``signoff run`` of
commit ``e65d01b``, made by ``make checks-ha_top`` in a second worktree on a
copy of the build folder, while R9a's run went on in the first. The
worktree held ``flow/ha_top/eco_reroute.tcl`` as of commit ``b4e688e``,
which R9's ECO stage had run with, so that make kept that stage's database.
Its finish stage took 813 s and routed ``net1532`` with the same 215 wire
operations as R9a's, and the top's own timing read +25.1 ps of setup at SS
after the swaps. The figures that ``record`` compares were written into
``runs/signoff.csv`` by two ``signoff run --record`` runs with ``--only`` on
the same database while the full run went on, and committed at
``e84ee8e``. Flat timing of R9b passes every check (``r9/flat_r9b.txt``)::

  func   setup  slow         6.2        0.0        0      24.3       6.2         -
  func   hold   fast         4.9        0.0        0      11.9       4.9         -
  FLAT TIMING PASS 8 of 8 checks at least 0 ps

The own checks of the top on R9b pass (``r9/own_top_r9b.txt``): SLVT 4.2%
(1,436 of 34,121), spares 2.05% (700 of 34,126, every kind within 15.6 um
of every cell), the floorplan and scan targets with the reserved M7 tracks,
and scan shift through the eight chains in 4,663 cycles.

The ``signoff run`` of R9b passed every check (``r9/signoff_r9b.txt``)::

  PASS  drc          3 of 3 items passed, 8320 s
  PASS  record       21 of 21 items passed, 0 s
  SIGNOFF PASS ha_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Its figures: setup +21.3 ps at SS and hold +8.7 ps at FF in the top's own
timing, IR drop 2.13% on VDD and 2.33% on VSS, 178.5 mW, cell area
4,669.3 um2, 592,770 um of wire. The IR drop added across levels is 2.68%
on VDD and 2.84% on VSS against 3% (``r9/ir_total_r9b.txt``). The
partitions' A0 hand-off passed on R9's databases, and the top's stopped
for want of its views, whose stage had not run (``r9/handoff_a0_r9.txt``).

.. list-table::
   :header-rows: 1

   * - top
     - R8 detailed route
     - R9a
     - R9b
   * - setup at SS, top's own
     - -2.0 ps (global route)
     - +17.3 ps
     - +21.3 ps
   * - flat setup at SS
     - not run
     - -15.3 ps, 19 endpoints
     - +6.2 ps
   * - slew over the limit
     - 2 pins (415, 391 ps)
     - none
     - none
   * - router markers
     - 3 on ``net1532``
     - none
     - none
   * - DRC
     - not run
     - clean
     - clean
   * - ``signoff run``
     - not run
     - FAIL on four stale pending rows only
     - SIGNOFF PASS, 30 checks

A1 top trial
------------

The A1 top ECO, which keeps the A0 wiring of a net that the patch only
loads and routes a branch to its new pins, was tried on a copy of R8's
routed top at two threads beside the runs above. The patch mapped onto 58
spare gates and 8 spare flops as on R6, with 229 edits, 93 nets to route
whole and 21 branches. The CSR block has too few spares near it for 58
gates, so the patch reaches out to its 100 um limit. Four of its NAND2 gates
are spares in the west band and the channel between the west slices
(``spare_2_nand`` at 9.7, 51.8 um to ``spare_19_nand`` at 73.2, 90.2 um),
loaded from ``net32`` there. The window of held wiring therefore spanned 0
to 233.8 by 43.8 to 201.9 um, and each pass took 10 to 20 minutes. After
seven passes 65 markers were left, and the try was stopped after 2.5 hours
to free the cores. No A1 top database exists. A patch that stays near the
CSR block needs more spare clusters there in A0, which means building the
top again, or a mapping onto fewer, larger spare gates.

What did not run
----------------

The A1 top, the top's views and its hand-off, A1's hand-off, release 1.0
and the closing run from an empty build folder. The top's ECO script changed
after R9's ECO stage ran (commit ``303b7c4``), so the next ``make signoff``
on this build folder redoes the top from its ECO stage.
