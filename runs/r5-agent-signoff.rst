R5 ECO and sign-off of the agent
================================

Run R5 starts from the databases of run R4 on this session's machine (six
threads a stage, RTL frozen at ``bddf73f``): the slice's final database, and
the routed databases of ``ha_order`` and of the top. It adds the ECO stage's
two new parts (commits ``9534407`` and ``39d4824``), takes ``ha_order`` and the
top through the ECO, fill and GDS, and runs the sign-off command on both.

Inputs carried over from R4
---------------------------

The top's detailed routing of R4, which was still running when that record
was written, ended two hours in with no marker left after six passes
(``build/ha_top/route_detail.log``: 11,263, 1,787, 1,247 ... 3, then 0). It
was placed against the views of the partitions' first R4 pass. Before going
on from it, the abstracts that it was placed and routed with (read back from
its database) were compared with the final partitions' LEF views: pins,
obstructions and sizes are the same, 869 shapes for ``ha_slice`` and 1,917
for ``ha_order``. The top's timing in this run reads the partitions' final
timing views.

Two stale stages were run again by ``make`` during this run, as the edited
settings and flow scripts were newer than their databases: ``ha_order``'s
floorplan to global route and the slice's clock tree and global route. Both
were stopped before detailed routing. Their databases have the same
instances, masters and locations as the routed databases of R4 that the later
stages came from (47,523 and 30,707 instances, every one the same), so the
flow repeats itself at six threads, and the later stages were kept.

``ha_order``: IR drop
---------------------

R4 left ``ha_order`` with 0.64% of IR drop on VDD against 0.6%, at
``clk_macro_1_buffer``, the BUFx12 that drives two line-buffer macros' clock
pins. Signoff's current report (``ir/VDD.current.csv``) showed its row's
rails fed from one side only: 39 uA ran 3 um along the M1 and M2 rails to the
single core strap pair at x = 44.77 um, through its one via stack, because
the next strap pair to the west falls in the macro's halo.

The ECO stage now moves, where a level's settings ask for it (only
``ha_order``), each buffer that drives an SRAM clock pin along its row until
its centre stands under the nearest strap pair, with the cells within 10 um
free to make room and every other cell locked; the moved cells' nets are
routed again. Six of the eight buffers moved (two already stood under a
pair), 19 cells in all, 53 nets routed again,
with the 16 Vt swaps of R4's ECO (setup -14.3 ps to +6.4 ps on the extracted
parasitics). Detailed routing ended with no marker.

The complete sign-off run of ``ha_order`` with ``--record``
(``r5/ha_order_signoff.txt``) ended::

  SIGNOFF PASS ha_order: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

with IR drop 0.45% on VDD and 0.39% on VSS, setup +6.2 ps at SS
(``r5/ha_order_setup_ss.txt``, the same SRAM write data path as in R4),
hold +4.9 ps at FF (``r5/ha_order_hold_ff.txt``; +9.7 ps in R4), DRC, LVS
and equivalence clean. A first run of the same database stopped being
useful once its IR check passed, since the pending row of that miss then
fails the run; the row was removed and the run started again. The project's
own checks on the final database: SLVT 16.0% of 44,467 standard cells;
clock arrival at the registers 292.5 to 378.3 ps at SS (spread 85.8 ps), the
macros' clock pins 352.3 to 378.3 ps; all four scan chains shift.

.. image:: r5/ha_order_routed.png
   :width: 600

Top: ECO
--------

On the extracted parasitics of its routed database, with the partitions'
final views, the top read -11.3 ps of setup at SS, +37.5 ps of hold at SS and
+0.9 ps at FF. The ECO chose 19 Vt swaps (setup +5.5 ps, hold at FF unchanged).

The first try routed the swapped cells' nets again, as on ``ha_order``: the
detailed router's first pass over the top took 43 minutes and left 469
markers, its second 212, and its third stopped with DRT-1231 (no access
point on the scan enable pin of a swapped flop,
``g_partition_input[1].u_memory_request.spare_data[46]``). The stage now
chooses the swaps in one session and makes them in another, on the routed
database with no router loaded, which keeps every wire: a Vt swap keeps the
footprint and the pins. The final database then read +5.5 ps of setup at SS
and +0.9 ps of hold at FF in the flow's own report.

Top: GDS
--------

The first picture of the top's GDS showed ``u_slice2`` and ``u_slice3``
(mirrored, FN) one slice width west of their places, over ``u_order``. The
stream script named the partitions' LEF views by relative paths, which the
DEF reader looks for from the DEF's folder; it did not find them and placed
size-less dummies, whose mirrored origin is the DEF point itself. Every LEF
is now named by its absolute path and a missing one stops the script. The
partitions' GDS was not affected (the kit's LEFs were named absolutely).

.. image:: r5/ha_top_routed.png
   :width: 800

Top: the project's own checks
-----------------------------

- SLVT 6.0% of 24,394 standard cells
- clock arrival at SS: the top's registers and the partitions' clock pins
  224.6 to 592.8 ps; ``u_order``'s clock pin at 224.6 ps and the slices' at
  292.8 to 310.2 ps, which with the partitions' own insertion delays puts
  their registers at about 517 to 603 ps and 503 to 563 ps; the latest top
  registers are the memory data clock gate's (592.8 ps), as R4 foresaw
- scan shift through all eight chains of the final netlists (the top's
  through the partitions' own): every chain returns its pattern
  (``SCAN PASS ha_top 8 of 8 chains shift``)

Top: sign-off
-------------

The first complete run failed ``structure``: 33 unread AXI inputs and two
constant response bits, which the CSR map of the interface describes
(address bits 1:0 ignored, fields only in write data bits 8 and 3:0, OKAY
and SLVERR only). It was stopped, they were listed under ``[[allow]]`` in
``signoff/ha_top.toml`` with that reason, and the run was started again. That
second run was stopped for the GDS fault above, and a third run read the
corrected GDS.

The third run's results, check by check (``r5/ha_top_signoff.txt``):

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - check
     - result
   * - slack
     - setup met in both modes, +8.3 ps at SS (``r5/ha_top_setup_ss.txt``,
       from ``u_slice3`` into the top's decision register); hold -5.9 ps at FF on 7 of 11,145
       endpoints, all CSR paths on ``clk_csr``
       (``u_csr.u_status.trk_occ[23]`` to ``u_csr.axi_rdata[29]``), whose
       hold repair the flow leaves to sign-off (``r5/ha_top_hold_ff.txt``)
   * - electrical
     - 58 pins over the 320 ps slew limit at SS, worst 418 ps at
       ``_16794_/Y``; one pin over the capacitance limit, 47.3 fF against
       46.1 (``_17754_/Y``). Nothing repaired the top after its detailed
       route, and the ECO stage only swaps Vt
   * - clocks
     - clock slew at TT 107.8 ps against 60 ps at 26 of 4,103 clock pins,
       worst at ``g_partition_input[0].u_memory_request.spare_valid``
   * - equiv, rtl
     - 8 of 3,071 partition inputs differ from the synthesised netlist and
       the RTL: the slices' scan inputs 0 and 2, which the RTL ties to the
       top's scan ports and which the top's stitch drives from its own 512
       flops of each chain. ``[[inserted]]`` takes only the level's own
       ports (a trial with ``u_slice*/scan_in*`` stopped with "matches no
       port"); the stitch should put the top's segment after the partitions
   * - ir
     - 9.17% on VDD and 8.19% on VSS against 2.4%, at ``u_order``'s
       centre, with the bumps of ``signoff/ha_top_bumps.toml`` (made again
       from this database, 108 VDD and 88 VSS feed points). The top's grid
       joins the partitions' M6 pins through M7 straps 32 nm wide under M8
       and M9 straps 1.6 um wide and 25 um apart; the top's M9 and M8
       straps carry the largest currents (16.8 and 10.1 mA in one segment)
   * - lvs
     - clean, with the partitions' layouts in their places
   * - drc
     - clean: the deck ran on 181 of the die's 903 windows, as the command
       draws them; 68,158 markers in 16 rules that stock blocks break too
       are not judged
   * - the rest
     - lock, size, design, structure, placement, coverage, bench, grid,
       gatesim, crossings, parasitics, corners, power, macros, exceptions,
       constrained, sdc, routing and mutants passed

Flat timing
-----------

``make flat-timing`` read the final netlists of the three levels, each
partition instance with its own SPEF (``read_spef -path``), one mode and
corner a session. It ran before the top's sign-off report existed, so its
table has no column of the top's own figures::

  mode   check  corner  flat WNS   flat TNS  failing  ha_slice  ha_order
  func   setup  slow      -239.0    -7687.6      174      24.3       6.2
  func   hold   fast        -5.9     -134.2       52      11.9       4.9
  shift  setup  slow       386.5        0.0        0     695.6     730.0
  shift  hold   fast        -5.4      -89.6       43      11.9       4.9

The worst setup path (``r5/flat_setup_ss.txt``) runs from the top's
``u_snoop.u_snoop.out_data[20]`` through an INVx8 whose net carries
125.9 fF to four slices; at the hold buffer ``u_slice3/hold1219`` behind the
slice's input its slew is 1306 ps, which adds 437 ps of wire and 494 ps of
cell delay. The top's own run, which times the slice by its timing view,
met setup. The worst hold paths are the CSR paths of the top's run (func)
and ``mem_dat_data[179]`` into ``u_epoch_filter.beat_data_q[179]``
(shift). 6,259 drivers had no parasitics in every session; the first of
them are unconnected outputs (the top's unread AXI inputs, the partitions'
clock load cells).

The project's own checks on bad inputs
--------------------------------------

``make own-cases`` ran every case of ``tests/cases/own_cases.rst`` on this
run's databases, the flat timing case for the first time (it needs a routed
top), and each check failed as it must::

  SLVT FAIL ha_slice 17.9% of standard cells (at most 10%)
  CLOCK REPORT FAIL no .../6_final.odb
  SCAN FAIL ha_slice 3 of 4 chains shift
  IR TOTAL FAIL 2 rails, 2 over their limits
  FLAT TIMING FAIL 0 of 4 checks at least 1111 ps

Verdict and totals
------------------

The third run of the top, with ``--record``, ended::

  SIGNOFF FAIL ha_top (not signed off): 23 passed; failed: equiv, rtl, ir, slack, clocks, electrical

in 100 minutes, DRC taking most of them. Its misses were entered in
``signoff/pending`` after it ended, with the figures above, so the run lists
them as failed rather than open. ``make ir-total`` then added the three
levels' drops:

.. list-table::
   :header-rows: 1

   * - rail
     - top
     - ``ha_slice``
     - ``ha_order``
     - sum, against 3%
   * - VDD
     - 9.18%
     - 0.55%
     - 0.45%
     - 9.72%
   * - VSS
     - 8.20%
     - 0.51%
     - 0.39%
     - 8.70%

(the sum is the top's share and the worse partition's).

What the next pass of the top needs
-----------------------------------

Each from a report above; none was tried in this run.

- a grid that carries the partitions' current from M8 and M9 to their M6
  pins (wider or more M7 straps over the partitions, within the SoC ring's
  reservation), judged by the IR check before routing
- repair of slew and capacitance after the top's detailed route, and a
  buffer a slice on the snoop data nets that fan out to all four slices
- hold repair into ``clk_csr`` with one corner loaded at a time
- the top's scan segment after the partitions in each chain, so that the
  slices' scan inputs keep the RTL's connections
- each clock gate and the spare flops of the top on a chain of their own
