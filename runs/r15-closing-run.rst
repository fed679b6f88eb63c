R15 layout of the repaired RTL, continued
=========================================

Run R15 goes on from run R14 on the same build folder: the slice of R14
(built at ``d02fae0``) stands, the A1 slice is made again with a new patch
mapping, ``ha_order``'s second layout (35% slew margin) is finished, and the
top and the A1 top are built for the first time from the repaired RTL.

Course of the run
-----------------

.. list-table::
   :header-rows: 1

   * - commit
     - started (UTC)
     - what
   * - ``684fe7e``
     - 04:39
     - ``make -k build/views/ha_top_slow.lib``: ``ha_order``'s ECO stage
       from its routed database of R14
   * - ``706d5d4``
     - 05:13
     - the A1 slice with ``a1_patch.py --factor-late`` (``make
       eco-a1-ha_slice``; a trial of the same mapping before its commit
       ran at 04:44), then its sign-off run with ``--record`` (05:50, at
       ``11edbc8``)
   * - ``11edbc8``
     - 05:23
     - ``ha_order``'s ECO stage had stopped at 05:03 with DRT-1231 (below);
       ``make -k build/views/ha_top_slow.lib`` again with the repair
       session's retry; the top's flow from 06:30
   * - ``63afbd6``
     - 06:08
     - the slice's sign-off run and own checks, the A1 slice's XOR and scan
       shift; ``ha_order``'s sign-off run with ``--record`` (06:33), which
       failed setup by 0.2 ps; the top's flow (from 06:30) was stopped at
       global route at 06:58
   * - ``907590f``
     - 07:10
     - ``ha_order``'s finish stage with Vt swaps to a 12 ps margin
       (``253b96b`` to ``907590f``), then the top's flow;
       ``ha_order``'s sign-off run with ``--record`` again

Adoptions
---------

The commit that added the repair session's retry changed ``flow/eco.tcl``,
an input of the slice's ECO stage too. The make started at 05:22 read the
slice's ECO stage as changed and was stopped within seconds, before its
extraction wrote anything. The slice's stages were then adopted (``make
adopt-ha_slice STAGE=views``): the change adds code only inside the branch
that routes moved cells again, and R14's slice ECO moved no cell, swapped
none and never stopped with DRT-1231 (its ``5_3_eco.rpt`` and logs), so the
new script would have made the same database. ``5_3_eco.odb``,
``6_final.*`` and the views kept their R14 dates and content.

The finish stage's new swap session (below) changed ``flow/finish.tcl``,
an input of every level's finish stage. Its first form ran
``flow/finish_swaps.tcl`` for the slice too, where a top-level ``return``
failed the session before it wrote anything, and ``ha_order`` finished with
that form. The commit after (``907590f``) runs the swap session only for a
level with a margin. The slice's stages were adopted again: at the slice,
``finish.tcl``'s new code lies in a branch that only a margin opens, so its
finish would write what R14's did, and its final database kept its R14
date. ``ha_order``'s stages were adopted through ``views``: ``907590f``
changed only the branch of ``finish_swaps.tcl`` for a level without a
margin, which ``ha_order`` never takes.

The A1 slice
------------

R14's patch mapped the change-1 cone as a whole. ABC takes every input as
arriving at once, and it put seven spare gates in series behind the issue
select's buffered net ``_21157_``, which arrives at 822 ps of the 1,111 ps
cycle at SS. ``a1_patch.py --factor-late`` (``80dee4e``) splits each output
on its latest input. The three new registers' data inputs are 0 whenever
the A0 select is high, since the A1 select is then high too. As a free
function of the cone's inputs that cofactor is not constant, because the
cone also reads the head term that the A0 select implies. On the 4,096
random words it is 0 in each of the 427 words with the select high, so the
select enters one NOR2 in front of each flop, and ABC maps only the other
cofactor (``build/a1_flow/ha_slice/patch.log``)::

  late input: i_10 (_21157_, arrival 822.3 ps; next 742.3 ps)
  late input forms (i_10 high in 427 of 4096 words): o_0 free, o_1 one_low, o_2 one_low, o_3 one_low
  mapping: delay, 26 gates (delay 26, area 26), i_10 in the last gates
  A1 PATCH PASS 1 targets, 26 gates, 3 flops, checked on 4096 random words

A copy of the script with each such form changed to its opposite
(``one_high``) failed its own check (``A1 PATCH FAIL 3 pins still differ
after the patch``), so the check sees a wrong form. The held route gave up
one spare (``spare_74_nand``) after a marker in its first attempt and was
clean in its second. ``signoff run signoff/ha_slice_a1.toml --record`` at
``11edbc8``, with the A1 slice's pending rows removed:
**SIGNOFF PASS** (29 checks, record written and committed in ``63afbd6``).
Setup +0.5 ps at SS. The worst path is A0's, ``stage_data[1]`` into
``u_entries.head[94]``, 0.4 ps worse than A0's because the patch loads the
select's buffered net. The change-1 path into ``spare_75_flop/D`` has
+177.1 ps, where R14's had -142.5 ps. Hold is +11.4 ps at FF. The 17 base
layers XOR clean against the slice and the four chains shift
(``make xor-a1-ha_slice scan-shift-a1-ha_slice`` at ``63afbd6``).

The slice
---------

``make signoff-ha_slice own-ha_slice`` at ``63afbd6`` on R14's slice:
**SIGNOFF PASS** (29 checks, record within its bounds), SLVT 19.6%,
floorplan and spares 0 of 28 items failed, scan shift 4 of 4 chains.

``ha_order``
------------

The ECO stage read -6.9 ps of setup at SS and +3.2 ps of hold at FF on the
routed database. It moved the eight SRAM clock buffers under the straps
(nine cells, 23 nets to route again) and swapped 14 cells to SLVT, which
took setup to +6.4 ps. The reroute stopped 8.5 minutes in with DRT-1231 at
``u_write.g_skid[0].u_skid.spare_data[123]/SE``, a scan enable pin that
the moves did not touch. The repair session now lists that pin's net and
fails (``11edbc8``), and make runs the session again, in which the listed
net (``net3815``) loses its wire before the reroute. The second session
routed clean (0 markers after its fourth pass). The final report reads
setup +6.6 ps at SS and hold +1.7 ps at FF.

Sign-off of that layout failed ``slack`` by 0.2 ps (``signoff run
signoff/ha_order.toml --record`` at ``63afbd6``): setup -0.2 ps at SS on
the input budget path from ``fwd0_valid`` into
``u_write.g_skid[0].u_skid.out_data[260]``, one endpoint of 14,502. The
flow read the same path at +6.6 ps. Every cell and wire delay matches to
0.1 ps; the difference is the input delay's reference: sign-off takes the
clock arrival at the reference pin
``g_queue[1].u_queue.entry[2][21]/CLK`` as 324.0 ps, with the late derate
on its clock path, and the flow 317.2 ps. No other check failed.

The finish stage of a partition now first runs a session of its own
(``flow/finish_swaps.tcl``, ``253b96b``) where make gives it a setup margin
(``ha_order``: 12 ps). It extracts the ECO database, lets ``repair_timing``
swap Vt within each footprint to that margin, takes swaps back while hold
misses at either corner, and lists the swaps. The finish session makes
them on the routed database and keeps every wire. On R15's ``ha_order`` it
swapped one cell (``_40658_``, ``BUFx6f`` to SLVT). The flow's final report
then read setup +14.7 ps at SS and hold +1.7 ps at FF
(``build/ha_order/5_4_finish_swaps.rpt``, ``6_final.rpt``).

The top
-------

The top's flow ran at ``907590f`` from 07:10 (global route setup +18.3 ps,
detailed route 0 markers, final report setup +21.6 ps at SS, hold +4.8 ps
at FF). ``signoff run signoff/ha_top.toml --record`` at ``50dbe86``:
**SIGNOFF FAIL** (``runs/r15/ha_top.txt``; its figures were not committed).
``structure``, ``equiv``, ``rtl`` and ``constrained`` fail because the ECO
stage's slew split took ``u_slice2``/``u_slice3`` ``scan_out[1]`` and
``[3]``, pins that drive their nets, as loads, so each new buffer drives
the partition's net beside the partition with its input open, and
``u_order``'s ``scan_in[0..3]`` lost their drivers. ``65bdf70`` leaves such
a pin for the report; it has not run. ``electrical`` fails on 12 pins up
to 415.5 ps at SS (``wire4138/A``), on buffers that the ECO stage's
``repair_design`` added and routed without a slew reading afterwards.
Setup +25.8 ps, hold +4.8 ps, IR, DRC, LVS, benches and mutants pass.
Flat timing of the final databases passes (setup +1.0 ps at SS, hold
+1.0 ps at FF, ``runs/r15/flat_timing.txt``). The A1 top was started and
stopped at its route when the top's failures were read. The top's picture
timed out after 10 minutes beside the sign-off run and is not committed.

CI from a clean clone with an empty HOME: 16 of 16 at ``907590f`` (558 s).
