R7 top rebuild from the fixed grid
==================================

Run R7 builds the top again, from its power grid to its views, by ``make``
from commit ``d948f73`` with the hold change of commit ``0717dc7`` in
effect from the clock tree on; later commits up to ``41f2fcb`` change
records, documents and hand-off scripts only. The partitions are those of
runs R4 (``ha_slice``) and R5 (``ha_order``). Their views stage ran again
to write the new clock files, and their timing models came out the same
bytes, so the top's floorplan and scan swap were not redone. Every stage
ran at six threads and the detailed route at twelve.

Partition clock pins
--------------------

Flat timing of R6 found every partition's registers clocked ahead of the
top's: at SS the slices' means were 443 to 460 ps and ``ha_order``'s 434 ps
against 476 ps at the top. The tree aimed each partition's clock pin at the
top's mean less the clock tree path of the partition's slow view, which
OpenSTA's model takes from the latest register. The views stage now writes
each partition's mean register arrival from its clock port, one file a
corner, and the tree aims at that:

.. list-table::
   :header-rows: 1

   * - partition
     - view's clock tree path at SS
     - mean register arrival at SS
     - pin target (R7)
   * - ``ha_slice``
     - 203.9 ps
     - 174.9 ps
     - 287.6 ps
   * - ``ha_order``
     - 297.1 ps
     - 245.3 ps
     - 217.2 ps

Flat timing of R7 (``r7/flat_timing.txt``) reads the agent's mean arrival
at FF as 296.7 ps against 297.3 ps at the top's own registers (277.9 against
298.0 in R6), and 481.6 against 476.3 ps at SS.

Hold at the input ports
-----------------------

In R6 hold from ``mem_dat_valid`` into the epoch filter was 25.0 ps after
the fast-corner hold session and -0.1 ps at FF on the routed top. The
input delay counts from one register near the mean (``spare_15_flop``,
261.6 ps at FF), while the epoch filter's registers sit at the end of the
south feeds (330.1 ps), and routing moved the two apart. The fast-corner
session now repairs the 1,872 registers that capture an input port with
25 ps more hold uncertainty, which took 2,741 hold buffers on top of the
1,531 of the two-corner repair and the 85 of the first fast-corner pass.

Partition edges
---------------

R6's route left three M6 shorts into ``u_slice0``'s obstruction at its east
edge. Before the detailed route, R7 obstructs the free M7 tracks from 0.5
um inside to 0.1 um outside every partition's east and west edge (58
tracks) and V6 in a 0.5 um strip inside every edge. The route then ended
with three markers on one net, ``net1532``, at ``u_slice1``'s east edge
(``r7/ha_top_route.txt``)::

  violation type: Short
          srcs: inst:u_slice1 net:net1532
          bbox = (154.4850, 22.7200) - (155.0280, 22.7520) on Layer M6
  violation type: Cut Short
          srcs: obstruction:  obstruction:  net:net1532
          bbox = (154.5280, 22.7200) - (154.5280, 22.7520) on Layer V6

The net came down from the first free M7 track beyond the strip (x =
154.512 um), so a strip only moves the fault one track inward. Over a
partition a net on M7 has no horizontal layer until it leaves the
partition, and the global router's cell at the edge offers the M6 of its
outer part. The router kept the three markers from the 27th pass to the
end. The ECO stage now destroys such nets' wires and routes them again on
the routed database, with the SoC ring's M7 obstructions in place so that
the global router gives them no M7 (``flow/ha_top/edge_reroute.tcl``,
commit ``4cdb384``). A first version that also obstructed M7 tracks near
the edge, tried on R6's routed database, made 188 markers on other nets'
wires in those tracks and was dropped. The committed version was tried on a
copy of R7's routed database beside the sign-off run: after 5 minutes of
pin access, the detailed route's first pass walked the whole die, with 82
markers at 40% after 19 minutes, and it was stopped at 10:25 to leave
memory for the sign-off run's DRC. No database has been made with it. Each
route on the routed top costs a full first pass, so the reroute and the
slew repair below, now two sessions with a route each, should share one.

Global route, detailed route and ECO
------------------------------------

The global route ended with 19 cells of overflow (0 in R6), at
``u_slice0``'s east edge and at the north end of the channel beside it,
with setup -2.0 ps at SS. The detailed route took 1 h 52 min (R6: 2 h 30
min), from 11,706 markers after the first pass to 3 by the 27th. The ECO
stage swapped 15 cells to SLVT: setup went from -16.0 to +5.1 ps at SS in
the flow, and hold read 18.6 ps at SS and 8.3 ps at FF with both corners
loaded (``r7/ha_top_eco.txt``).

Flat timing
-----------

.. list-table::
   :header-rows: 1

   * - check
     - R6
     - R7
   * - func setup at SS
     - -21.1 ps (38)
     - -14.9 ps (43)
   * - func hold at FF
     - -18.3 ps (62)
     - +4.9 ps
   * - shift hold at FF
     - -18.8 ps (66)
     - +4.9 ps

Hold now passes in both modes at both corners, with the worst path inside
``ha_order`` (its own margin). Setup misses on the repeated wires from the
intake register into ``u_slice2``, whose registers are clocked 10 ps ahead
of the agent's mean at SS. The top's own timing reads that path through
the slice's view 20 ps better than flat timing does, so the top's ECO now
swaps towards 25 ps of setup (commit ``4cdb384``); that too has not run
yet.

Sign-off run
------------

``signoff run signoff/ha_top.toml -j 8`` on R7's final database, at commit
``41f2fcb`` (``r7/signoff.txt``), passed setup and hold in both modes at SS,
TT and FF (worst setup +0.1 ps at SS, worst hold +8.3 ps at FF), the clock
checks (R5 failed clock slew at TT), equivalence, the RTL comparison, the
bench, mutants and IR drop: 2.13% on VDD and 2.33% on VSS against 2.4%
(R6: 2.15% and 15.87%). It failed four items:

* ``routing``: the two markers of ``net1532`` above.
* ``parasitics``: ``net1662`` has partial parasitics at every corner. The
  ECO stage's ``vt_swap`` took ``wire1670`` from ``BUFx4f_ASAP7_75t_L`` to
  ``BUFx12f_ASAP7_75t_SL``, and the apply session, which expects a swap to
  keep the footprint, left the routed wire on the old pin. The repair
  session now takes back any swap whose size or pins differ (commit
  ``22873a3``).
* ``electrical``: slew of 415 and 391 ps against 320 ps at the inputs of
  ``branch_1529`` and ``branch_1551``, whose nets from the north band's last
  repeaters run 212 um through the band and the channel east of
  ``u_order`` to the band between ``u_slice2`` and ``u_slice3``. The repair
  session now runs ``repair_design`` on the extracted parasitics at the top
  and routes only the nets of the cells it adds or resizes (commit
  ``22873a3``).

LVS passed (7 of 7 items). DRC failed on one rule: 137 ``V8.AUX.1``
markers (V8 must be inside M8 and M9) at x = 285.97 um, y = 168 to 176
um, 1 um west of ``u_slice2``, on the 181 of 903 windows that the run drew.
Since R6 the partition grids have no halo, so their M8 straps end at the
partition's edge, and a V8 array of the core's M9 strap there is no longer
enclosed by M8. The grid stage is not yet changed for it. The run also
failed ``record``, whose figures differ from those recorded for R5, and
took 1 h 52 min at eight threads.

The stale pending row for the top's IR drop also failed, as a row with
nothing under it must be removed; it is removed.

Own checks on R7's final database: spares 700 of 34,124 instances (2.05%)
with every kind within 15.6 um of every cell, the SLVT share 4.0%, the
floorplan check with the reserved M7 tracks and the spacing to them (0 of
24 failed), and the scan shift through the top's eight chains and every partition chain on the final netlists (8 of 8, 4,663 cycles).

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - stage
     - time
   * - grid, global placement
     - 1 min, 1 min
   * - detailed placement
     - 10 min
   * - clock tree and fast-corner hold
     - 26 min
   * - global route
     - 29 min
   * - detailed route (12 threads)
     - 112 min
   * - ECO, finish, GDS, views
     - 5, 3, 1, 4 min

Not done
--------

While the top's sign-off run went on, ``make picture-ha_top`` was started
with the ECO script edited in the working tree. Make found every level's
ECO stage changed and redid the slice's (the same database again) and
started ``ha_order``'s, whose repair session deleted its ``5_3_eco.odb``
and was then stopped by the kernel for memory. ``ha_order``'s final
database, GDS and views are untouched, but a ``make`` will redo its ECO
stage before it finds the rest unchanged.
