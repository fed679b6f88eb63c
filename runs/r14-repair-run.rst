R14 layout of the repaired RTL
==============================

Run R14 is the first layout of the RTL and constraint repairs of issue
"RTL and constraint repairs for A0 and A1, laid out once": the slice offers
an entry and its empty tail node to the decision in the cycle of their
release, a release with ``nodata`` carries source 0, the ordering partition
holds a release only while a forward beat of its own line is unwritten, and
the SRAMs' doubled derate reaches their setup and hold checks. With them the
flow's extractions apply the kit's cut resistances, and the top's routed
repair holds every pin to 272 ps of slew (commits ``be8a23e`` to
``8a611af``). The machine was new, so the build folder started empty.

R14 did not finish. It was stopped in ``ha_order``'s second layout,
before the top's flow could start, so no top database of the repaired RTL
exists yet, and neither does the A1 top.

Course of the run
-----------------

The slice was built alone first (``make build/views/ha_slice_slow.lib`` at
``0e407e6``, whose slice sources are those of every later commit), then
``make -k signoff`` started at ``8a611af`` (01:23 UTC). It was stopped and
started again twice, each time after a fix that a result asked for:

.. list-table::
   :header-rows: 1

   * - commit
     - started
     - what stopped it
   * - ``8a611af``
     - 01:23
     - the slice's sign-off run failed ``electrical``: six loads of one
       ``BUFx2`` net with 19 loads at up to 328.4 ps of slew at SS against
       320 ps, with vias counted; the repairs before routing had judged it
       at a 20% margin on estimated parasitics. ``record`` failed on the
       slice's longer bench (``bench_cycles`` 8196 against 3423)
   * - ``7137873``
     - 01:48
     - the slice at a 35% slew margin passed every check but ``record``;
       ``ha_order`` came out of its routes with three pins at up to
       328.0 ps of slew at SS (``_38242_/B``, ``_38943_/A1``,
       ``u_write.mem_data_q[44]/D``)
   * - ``d02fae0``
     - 03:04
     - stopped in ``ha_order``'s ECO stage (35% slew margin)

The bench figures of every configuration were recorded by ``signoff run
--only bench --record`` and committed in ``7137873``, and the slice's layout
figures by a complete ``signoff run --record`` on R14's slice at
``7137873``, committed in ``d02fae0``.

Function
--------

``signoff run --only lock,design,bench,coverage,mutants`` of the top in both
steppings, at ``4921e9b`` (the RTL, benches and limits of ``d02fae0``),
passes every check (``r14/function.txt``): 1000 requests and 1000 headers
per 1000 cycles, 500 lines per 1000 cycles, 500 in the new one-slice stream
with forwards, decision in 6 cycles and last ack to data in 9. The slice's
and the ordering partition's own sign-off runs repeat their benches,
coverage and mutants.

The slice
---------

At ``7137873`` the slice (slew margin 35%) has setup +0.9 ps at SS and hold
+11.4 ps at FF in sign-off, against +24.3 ps and +11.9 ps on the earlier
RTL. Its worst path runs from the staging register ``stage_data[1]`` into
the entry table's head register (``u_entries.head[94]``), not through the
new offer of a freed entry. ``make``'s sign-off run failed only ``record``
(setup moved by 23.4 ps, against the 22.2 ps that the record allows); the
complete run with ``--record`` on the same database ends **SIGNOFF PASS**
(28 checks, ``record`` written) (``r14/ha_slice_signoff.txt``).

The A1 slice
------------

The A1 patch on R14's slice takes 25 spare gates and 3 spare flops, spread
from x = 33 to 111 um (R13: 17 gates). Its route is clean, but the final
report reads **-142.5 ps** of setup at SS on the change-1 path: the issue
select (``u_issue_select.u_ao22/Y`` at 642 ps) drives through three
buffers and seven spare gates, each at 60 to 115 ps with slews up to
177 ps, into the new register's flop ``spare_75_flop``
(``r14/ha_slice_a1.txt``). The patch with the top's options
(``--prefer-near --substitute --amap``) takes 24 gates at the same places.
The spares that the patch finds near the select lie 10 to 27 um apart
along the chain, too far for x1 spares in seven levels.

``ha_order``
------------

At ``7137873`` (slew margin 20%) ``ha_order`` routed clean. Its detailed
route read -27.3 ps of setup at SS with vias counted, and the ECO stage's
Vt swaps of 23 cells took it to +12.1 ps; the final report had setup
+12.6 ps at SS and hold +6.7 ps at FF, and three pins over the slew limit
(``_38242_/B`` 328.0 ps, ``_38943_/A1`` 327.9 ps, ``u_write.mem_data_q[44]/D``
326.5 ps). The worst setup path after the tree ran from ``rsp_ready`` into
the output skid buffer (a port budget path), not through the new read-out
check. Its second layout at a 35% slew margin (``d02fae0``) reached global
route with setup +15.1 ps at SS and hold +2.0 ps at FF, routed with no
marker left, and read -6.9 ps of setup at SS and +3.2 ps of hold at FF
before the ECO stage's swaps, in which it was stopped; it has no sign-off
run yet.

CI
--

``.ci/run`` from a clean clone with an empty HOME passed 16 of 16 steps at
``7137873`` (522 s) and at ``e32889e`` (584 s), each beside R14's runs.

What was not run
----------------

The top's flow, its sign-off run, flat timing, the IR drop added across
levels, the A1 top, hand-off and the release runs did not run on the
repaired RTL. Nothing of R13 (earlier RTL) is carried over to the README's
figures.
