R16 top ECO stage again, and the A1 top
========================================

Run R16 goes on from run R15 on the same build folder. The slice of R14
(built at ``d02fae0``), the A1 slice of R15 and ``ha_order`` of R15 stand
unchanged. Make read every one of their stages as unchanged. The top
restarts from its routed database of R15 at the ECO stage. The A1 top is
then built on the new top.

Course of the run
-----------------

.. list-table::
   :header-rows: 1

   * - commit
     - started (UTC)
     - what
   * - ``c671e87``
     - 11:09
     - ``make -k build/views/ha_top_slow.lib``: the top's ECO stage
       (extraction, reroute, extraction of the rerouted database, slew
       reading, Vt swap choice, swaps), then finish, GDS and views. Make
       read every earlier stage of every level as unchanged.
   * - ``14a2b32``
     - 12:22
     - ``signoff run signoff/ha_top.toml --record -j 6``, with the top's
       pending rows of R15 removed
   * - ``14a2b32``
     - 12:40
     - ``make -k eco-a1-ha_top`` (A1 top on the new top), beside the
       sign-off run; ``make -k own-ha_top`` and ``make picture-ha_top``
   * - ``690be8b``
     - 13:29
     - ``make -k flat-timing ir-total SIGNOFF_BUILD=build/r16_reports``,
       with the three A0 sign-off reports copied there
   * - ``1cbd41d``
     - 13:38
     - ``signoff run signoff/ha_top_a1.toml --record -j 6``, with the A1
       top's pending row removed; ``make -k xor-a1-ha_top
       scan-shift-a1-ha_top`` and ``make -k handoff-views`` beside it

The top's ECO stage
-------------------

R15's top failed sign-off at ``50dbe86`` on two causes (``runs/r15/ha_top.txt``).
The first was the ECO split of partition-driven scan nets. ``65bdf70`` leaves a
pin that drives its net alone, and it ran for the first time here. The second
was 12 pins over the 320 ps slew limit at SS. The R15 final database was
read for them (``report_check_types`` on its final parasitics). Each of the
12 lies on a net driven by a repeater that the reroute session's
``repair_design`` had added: 17 ``HB1xp67`` hold buffers (``wire12699`` to
``wire12715``), with outputs up to 412 ps once routed. The flow frees the
hold buffers (``set_backend_dont_use``) for hold repair, and nothing kept
them out of that slew repair.

``c671e87`` makes two changes:

- The reroute session's ``repair_design`` now bars ``HB*``. Here it inserted
  17 buffers in 17 nets, all ``BUFx2``. With the 14 split buffers, the
  session added 31 cells, as in R15.
- A new session, ``flow/ha_top/eco_slew_reading.tcl``, reads slew after
  the reroute, on the parasitics extracted from the rerouted database. It
  lists every pin over the respin limit of 272 ps in the ECO report, and it
  stops the stage on any pin over its library's limit. Pins on the nets of
  tie cells carry a constant and are left out. Its bad input was R15's
  final database and parasitics: it failed there with the same 12 pins
  that sign-off failed, worst ``wire4138/A`` at 415.5 ps. On R16 it read
  0 pins over 272 ps.

The stage took the routed database from setup +2.8 ps at SS to +26.0 ps,
with 7 Vt swaps. Hold is +3.5 ps at FF after the swaps; the finish stage
brought it to +4.8 ps. The reroute left 0 router markers. The final report
reads setup +26.0 ps at SS and hold +4.8 ps at FF (``runs/r16/ha_top.txt``).

``signoff run signoff/ha_top.toml --record -j 6`` at ``14a2b32``:
**SIGNOFF PASS** (29 checks; figures written and committed in ``690be8b``).
Setup +24.4 ps at SS, hold +4.8 ps at FF, DRC 3 of 3 (3,290 s). Its own
checks at ``14a2b32`` (``make -k own-ha_top``) pass: SLVT 5.3%, spares
2.21% (756 of 34,228), floorplan 0 of 24 failed, and the 8 chains shift
through every level's netlist. The picture of the routed top is
``runs/r16/ha_top_routed.png``.

Across levels
-------------

Flat timing of the three final databases passes, as in R15: setup +1.0 ps
at SS on the slice's own worst path, and hold +1.0 ps at FF. The IR drop
summed across levels is 2.699% on VDD and 2.894% on VSS, against 3%
(``runs/r16/flat_timing.txt``). The top's own drop on VSS is 2.358%
against 2.4%.

The A1 top
----------

``make -k eco-a1-ha_top`` at ``14a2b32`` patched the four ``STICKY`` read
data targets with 44 spare gates and 8 spare flops, all on the CSR clock
within 13.6 um of the targets. It changed 130 nets and routed them
incrementally in 44 minutes at 10 threads, with 0 markers. Its slew reading
after the route found no pin over the limit at slow or fast. So the
pending row that R13's A1 route had left (an A0 net moved to 326 ps)
stands answered for this layout. The A1 top's final report reads setup
+26.0 ps at SS and hold +4.8 ps at FF (``runs/r16/ha_top_a1.txt``).

``signoff run signoff/ha_top_a1.toml --record -j 6`` at ``1cbd41d``:
**SIGNOFF PASS** (30 checks; figures written and committed in ``640b9cf``).
Setup +24.2 ps at SS and hold +4.8 ps at FF. Every item of the ``[frozen]``
table shows 0 changes. The worst slew at SS is 274.2 ps, on a patch pin
(``spare_106_ao22/B1``), against 320 ps. The 17 base layers XOR clean
against the top, and the 8 chains shift (``make -k xor-a1-ha_top
scan-shift-a1-ha_top`` at ``1cbd41d``, ``runs/r16/handoff.txt``).

Hand-off and CI
---------------

``make -k handoff-views`` at ``1cbd41d`` wrote the views of all three
levels in both steppings. For each level and mode, the resolved
constraints read back on the hand-off netlist alone, and each pin order
matches ``doc/pins`` (18 PASS lines, ``runs/r16/handoff.txt``). ``make
handoff-excerpts`` then rewrote ``runs/handoff/`` from the five sign-off
reports named above (``HANDOFF_SIGNOFF=build/r16_reports``).

CI ran from a clean clone with an empty HOME: 16 of 16 steps passed at
``1cbd41d`` (451 s) and at ``f10b3bb`` (923 s, beside the release runs
below).

Release bars
------------

``signoff run --release -j 4`` at ``94bb083`` on the partitions' layouts
of R14 and R15 (``runs/r16/release.txt``): ``ha_slice`` SIGNOFF PASS (29
checks), ``ha_order`` SIGNOFF PASS (29 checks) and ``ha_slice_a1``
SIGNOFF PASS (30 checks). ``signoff run signoff/ha_top.toml --release -j 6``
at ``c001239`` (15:34 to 16:37): SIGNOFF PASS (30 checks). The A1 top's
release run did not fit before landing and has not run.

Not done
--------

Release 1.0 needs one ``make signoff`` from an empty build folder. One was
started at ``1cbd41d`` (14:29, at the lowest priority, in a folder of its
own) beside the A1 top's sign-off run. It was stopped at 16:38, after the
slice's and the A1 slice's flows, with ``ha_order``'s in its last stages, before the
top's layout began, and none of its results is used here.
