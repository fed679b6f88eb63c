R2 first full pass of every level
=================================

Every level was taken from its placed database to GDS and through a complete
``signoff run`` in both modes. The RTL is that of commit ``fba6b6e``, before
the second review's changes and the top's input registers, so the layouts are
older than the frozen RTL. The partitions ran the back-end stages of
``fba6b6e`` on six threads, from the placement of run P2 with port buffers
added. The top ran the clock-tree stage, the flow constraints and the top SDC
of ``2a386c4``, from its synthesis of run P2, against the routed partitions'
views.

.. image:: r2/ha_slice_routed.png
   :width: 600

Partitions
----------

.. list-table::
   :header-rows: 1

   * - level, stage
     - slow setup WNS / TNS (ps)
     - slow hold (ps)
     - fast setup (ps)
     - fast hold (ps)
   * - ``ha_slice``, clock tree
     - +15.2 / 0
     - +30.2
     - +326.6
     - +12.3
   * - ``ha_slice``, global route
     - +4.3 / 0
     - +35.4
     - +326.5
     - +12.2
   * - ``ha_slice``, extracted final
     - +17.9 / 0
     - +34.5
     - +328.2
     - +10.1
   * - ``ha_order``, clock tree
     - +2.1 / 0
     - +29.9
     - +282.1
     - +13.4
   * - ``ha_order``, global route
     - +0.9 / 0
     - +29.5
     - +265.6
     - +14.9
   * - ``ha_order``, extracted final
     - -22.9 / -146.6
     - +28.2
     - +250.5
     - +11.2

Global routing ended with no overflow on either partition. M2 was given half
its capacity in place of a quarter, and the slice's detailed routing then
started from 10,449 violations, against 17,103 in run R1, and converged in
seven iterations in 78 minutes::

  ha_slice  10449 1617 1244 26 5 5 0
  ha_order  13394 1907 1366 49 9 9 0      (115 minutes)

The slice's global-route usage was M2 59%, M3 39%, M4 53%, M5 15% and M6
31% (``r2/ha_slice_congestion.txt``).

The slice's worst path at SS runs from the staged woken head through the
kept issue select (``u_issue_select.u_ao22``) into the age matrix, with
17.9 ps to spare (``r2/ha_slice_setup_ss.txt``). The worst path of
``u_order`` runs from a release queue's valid through the read-out
arbitration to the read address of a line-buffer macro, 22.9 ps short, with
slews of 170 to 180 ps on the long nets to the eight macros.

Sign-off of ``ha_slice`` (``r2/ha_slice_signoff.txt``) passed 25 checks,
among them slack in both modes at every corner, DRC, LVS, equivalence,
crossings, clocks and mutants, and failed two::

  electrical  slew/func/SS: 3 pins over; worst output697/A 0.3309 ns (at most 0.32)
  ir          drop/VDD: 2.1636 % (at most 0.6), 15.1 mV at u_payload.u_sram.u_regfile

The clock reached the slice's flops at 232 ps at SS with 38.6 ps of skew,
and port registers within 27.5 ps. Power on the bench workload was 21.4 mW,
9.6 mW of it in the two SRAMs. The cells, taps and macros filled 55.7% of the
core, against 52.8% at placement.

Top
---

The top was floorplanned from the routed partitions' abstracts and placed
with 14.35 ps of setup to spare at SS. Its clock tree gave each partition a
chain of its own (see the plan, Clock tree). The first tries on the placed
abstracts showed why: with the partitions on the tree builder's macro tree,
their pins were clocked at 670 to 780 ps, 250 to 350 ps after the top's own
flops once their insertion delay was added, and hold missed by 560 ps. The
spare clock gates also sat on that macro tree and spread it over the whole
outline, and the divided CSR clock read 836 ps of latency at the fast corner
with both corners loaded. After the tree::

  4_1_cts slow setup wns -62.8     scan_lockup_3_out to u_slice1/scan_in[2]
  4_1_cts slow hold wns 37.5
  4_1_cts fast hold wns 14.4
  u_order  flops 516.6 ps, pin target 158.3 ps, arrival 140.6 ps
  u_slice0 flops 516.6 ps, pin target 295.5 ps, arrival 264.0 ps

The setup miss is a scan hop into a partition, which ``func`` now excludes
from setup as it does the hops out of the partitions.

Global routing of the top ran for over 90 minutes in its extra iterations to
remove overflow and was stopped, so the top has no routed database and no
sign-off run in R2. A second global route of the same database, with ten
extra iterations and the overflow allowed, ended with 21,110 overflowing
tracks (M2 12,221, M4 4,406, M3 3,306) at 23% mean usage, and wrote the
congestion report that the table below sums by region::

  region              direction    overflow   of which where no track exists
  over u_order        horizontal      9,132      9,087
  over a slice        vertical        2,836      2,813
  over a slice        horizontal        877        830
  channel at u_order  vertical          765          0
  slice channel       horizontal        644          0
  over u_order        vertical          511        499
  north band          both               33          0

.. image:: r2/ha_top_congestion.png
   :width: 600

The picture shows the placed top with its overflowing global-route cells in
red (``scripts/layout_image.py`` with ``--congestion``). The north band, which
the design review widened to 25 um (DR-9), has 33 overflowing tracks. The
vertical stripes over ``u_slice0`` are ``u_slice1``'s north-edge feeds on M7,
whose pins are bunched into too narrow a span of the edge for the free M7
tracks above them. Most of the rest are about 130 nets that cross
``u_order`` from one side channel to the other, where the partition leaves
no horizontal track. They join top cells that placement put in the middle of
both side channels, for example ``_15785_`` at (131, 92) and ``_15786_`` at
(262, 86) on one net, and repeaters at x = 159 and x = 261 on others. The
placer sees no cost in that crossing. The fix is to keep the top's logic in
its bands, with placement blockages over the side channels except for their
repeaters, and to repair long nets only along the bands.

Diagnosis and fixes
-------------------

The three slew misses lie on nets that global-route estimates put under the
limit with the 20% margin of the repair. An ECO stage was tried on a copy of
the routed slice: it repaired slew on global-route estimates (54 to 66 pins,
about 100 buffers), destroyed the wires of the 287 to 299 nets it touched and
routed again. Its first version extracted parasitics first, which drops the
router's patches, and detailed routing then crashed (signal 11). Without the
extraction, the global route that it rebuilt for the resizer's estimates gave
every net new guides, so detailed routing began again over the whole design,
and it stopped at a pin without an access point (DRT-1231). The stage was
taken out of the flow. The next attempt keeps the router's guides and
repairs the few pins by placing buffers directly.

The payload macro's supply pins on M4 met a single core M5 strap, so its
0.6 mW came through one strap and 11 vias. Standard cells dropped at most
2 mV (0.28%). The SRAM macro grids now carry M5 straps of their own at a
1.08 um pitch, which gives the payload macro six VDD straps and 66 vias.

The partitions filled 55.7% and 57.3% once routed, against 52% planned, so the
outlines were widened to 138 and 108 um for the next build.

Project's own checks
--------------------

The project's own scripts ran on the final databases of both partitions of
this run, and on the top's clock-tree database, whose figures are estimates.

.. list-table::
   :header-rows: 1

   * - check
     - ``ha_slice``
     - ``ha_order``
     - ``ha_top`` (clock tree)
   * - SLVT share (``check_vt.py``)
     - 20.9% of 30,025 cells
     - 18.5% of 46,649 cells
     - 9.0% of 20,610 cells
   * - scan shift through every chain (``scan_shift.py``, Icarus)
     - 4 chains of 1,171 flops
     - 4 chains of 1,783 flops
     - 8 of 8 chains through the partitions
   * - register clock arrival at SS, mean and spread (``clock_report.tcl``)
     - 249.7 and 37.7 ps
     - 390.9 and 93.4 ps
     - 238 to 661 ps
   * - IR drop against the 0.6% share (``ir_total.py``)
     - fails, 2.34%
     - fails, 0.80%
     - not run

Each script was also run once on a bad input (``make own-cases``,
``tests/cases/own_cases.rst``) and failed as it must, except flat timing,
whose case needs a routed top. A flat timing trial on the top's clock-tree
database, with no parasitics on the top's own nets, missed setup by 90.2 ps
from a scan lockup latch into a CSR flop and hold by 229.8 ps from the core
clock into the CSR clock at the fast corner. The second follows from the
flow leaving hold into the divided CSR clock to sign-off (see the plan,
Clock tree), and from the CSR branch of the top's tree arriving late. The
top's netlist from that database also named its clock chain buffers like
their nets, which Icarus refused. The buffers now carry names of their own.
