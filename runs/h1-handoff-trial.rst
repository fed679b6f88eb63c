H1: hand-off trial
==================

This run made the hand-off of both steppings (``make handoff-views``) from
levels already built, at two threads a session, one session at a time. A0
took the slice of run R4 and ``ha_order`` of run R5 with their views as the
views stage of commit ``d948f73`` wrote them, and the top of run R6, whose
views were written from its database by ``flow/views.tcl`` of that commit,
one corner a session. A1 took the slice that the A1 ECO stage made on a
copy of the R4 database (``runs/a1-slice-eco.rst``) and its views. No A1 top
exists yet. ``HANDOFF_A0`` and ``HANDOFF_A1`` named folders that link these
files, since none of them lies in this run's build folder. The figures below
are from the last pass, at commit ``79db52f``, in 21 minutes.

Results
-------

Every SDC was written by ``write_sdc`` from the final database with the
mode's constraints read and the clock tree built, checked for ``source``,
environment references and tool paths, and read back on the hand-off
netlist with the kit's views and the hand-off folder alone. A level took four
to five minutes for its four sessions.

.. list-table::
   :header-rows: 1

   * - level
     - SDC lines, func and shift
     - unconstrained endpoints, func and shift
     - pin order
   * - ``ha_slice`` A0
     - 2,503 and 2,498
     - 0 and 0
     - north 441, east 318, south 69
   * - ``ha_order`` A0
     - 5,547 and 5,542
     - 0 and 844
     - north 307, east 636, south 265, west 636
   * - ``ha_top`` A0
     - 3,629 and 3,575
     - 0 and 641
     - north 724, south 338, west 125
   * - ``ha_slice`` A1
     - 2,503 and 2,498
     - 0 and 0
     - as A0
   * - ``ha_order`` A1
     - A0's
     - A0's
     - as A0
   * - ``ha_top`` A1
     - not built
     -
     -

The hand-off of the A1 top stopped at its missing views::

  make: *** No rule to make target '.../stage/a1/views/ha_top.gds', needed by 'build/handoff/a1/ha_top/done'.

The A1 slice's base layers match A0's, from the XOR that the excerpt target
runs::

  layer 2/0: 1876680 shapes in the first layout, 0 differences
  GDS XOR PASS 17 base layers, no difference

The excerpt target then stopped on the missing sign-off report of the A1
top, as it should::

  HANDOFF EXCERPTS FAIL .../stage/signoff/ha_top_a1/report.json is missing

Abstract of the top
-------------------

The views stage writes the abstract with every used layer obstructed over
the whole outline, so the top's LEF closed all of M7, the SoC ring's tracks
included. The hand-off now writes the top's M7 obstruction from the routed
DEF's track grid and the kit's M7 width and spacing::

  build/handoff/a0/views/ha_top.lef: 2240 reserved M7 tracks left open, 2240 obstructions between them

Read back by OpenROAD, the abstract has 2,240 M7 obstructions, 214.992 um of
the 430 um in width.

Unconstrained scan endpoints
----------------------------

The first read-back of ``ha_order``'s shift SDC found 844 unconstrained
endpoints, every one a scan input. The project's own constraints leave the
same 844 in a session on the final database, so the write lost nothing.
``report_disabled_edges`` gives the cause::

  u_output.g_catch[1].u_gate.u_icg CLK GCLK constant SE=1
  u_csr.u_csr_gate.u_icg CLK GCLK constant SE=1

OpenROAD's timer disables the clock arc of the kit's ``ICGx1`` when its test
enable is constant high, which the case analysis on ``scan_en`` makes it in
shift. The flops behind the output catch gates and the memory write gate of
``ha_order``, and behind the CSR and memory data gates of the top, are then
unclocked, and the endpoints that they alone feed are unconstrained: 844
scan inputs in ``ha_order``, and at the top 335 scan inputs and 306 other
endpoints, the memory data inputs of ``u_order`` and the AXI4-Lite outputs
among them. The sign-off
command's constraint check reports 0 unconstrained endpoints in shift for
both levels because it counts an endpoint whose setup checks all start at a
constant pin as idle (``proc idle`` of its ``audit.tcl``), and its timer
stops the same clocks. Shift-mode sign-off therefore times none of these
endpoints, and functional sign-off holds ``scan_en`` low, which turns the
scan inputs off. Their hold was repaired only in the flow's own sessions,
which leave ``scan_en`` free. The read-back is held to the count of the
project's own constraints rather than to zero, and the integration notes
state the figures.

Bad inputs
----------

``make handoff-cases`` ran each check once on a bad input, and each failed::

  SDC STANDALONE FAIL constraints/ha_top_func.sdc: 2 problems in 38 command lines
  SDC STANDALONE FAIL build/own/cases/sdc_path.sdc: 1 problems in 4 command lines
  read back: 433 unconstrained endpoints
  SDC STANDALONE FAIL build/own/cases/sdc_outputs.sdc: 1 problems in 3 command lines
  PIN ORDER FAIL ha_slice: line 4 of build/own/cases/ha_slice_pins_swapped.csv is 'north,1,sts_trk_full,output,M3,2.673', the DEF gives 'north,0,sts_nack,output,M3,2.205'

Not run
-------

The top of run R7, the A1 top and the hand-off from ``make handoff`` on a
clean build folder did not run. The R6 top fails the floorplan check's
spacing to the reserved M7 tracks (``runs/r6-top-rebuild.rst``), so its
abstract opens tracks that 10,099 of its grid shapes stand 16 nm from. No
excerpt under ``runs/handoff`` is committed, since they are taken from the
final runs.
