A1 ECO of the top
=================

Change 2 (the sticky wait-queue NACK flags in ``STICKY`` bits 7:4) was taken
through the A1 ECO stage on a copy of the top's routed database of run R6,
since the final A0 top (R7) was still being built. The stage is the same one
that ``make eco-a1-ha_top`` runs on the final top, with ``A0_BUILD`` pointed
at a folder holding links to R6's ``6_final`` files and scan chains, the
ordering partition's final database and views from the A0 build, and the A1
slice of ``runs/a1-slice-eco.rst``. Every OpenROAD session ran at three
threads beside the A0 flow's own runs.

Patch
-----

The A1 top netlist was synthesized from ``make a1-sources`` at this branch's
sources. The simulation against R6's routed netlist finds four targets, the
read data registers ``u_csr.axi_rdata[7:4]``, and eight added registers,
``sticky_q[7:4]`` and ``w_data_upper_q[3:0]``. ``wq_full_nack`` is A0's kept
``wq_hold_q`` under another name. Each read data bit is mended at its routed
net as ``routed | (sticky_q & seen)``, with ``seen`` the AND of three routed
nets of the read decoder (``build/a1_flow/ha_top/patch.rpt``)::

  cone: 20 cells of the new netlist, 28 inputs
  mapping: delay, 58 gates (delay 58, area 58)
  register u_csr.w_data_upper_q[3]$_DFFE_PP_ -> spare_45_flop (38.3 um from the targets, clock from u_csr.u_csr_gate.u_icg/GCLK, moved from clk_macro_53 to clk_macro_49)
  A1 PATCH PASS 4 targets, 58 gates, 8 flops, checked on 4096 random words

Three limits of R6's spares had to be met, each by a change to the patch
script:

- Spare flops. R6 hangs the spare clusters within 25 um of a CSR register on
  ``clk_csr``, which gives seven spare flops on that clock near the CSR
  block (``spare_28``, ``29``, ``36``, ``37``, ``38``, ``42`` and ``43``), one
  of them sized up to ``SDFHx3`` by the A0 flow. The change adds eight
  registers. The script now takes a spare flop of any ``SDFH`` size, and with
  ``--move-clock`` a spare flop of another clock may move its clock pin to
  the nearest spare leaf of the register's clock. ``spare_45_flop`` moved
  from ``clk_macro_53`` (a ``clk`` leaf) to ``clk_macro_49``, the leaf of the
  ``clk_csr`` cluster 21 um west of it.
- Spare gates. ABC maps the cone onto 58 gates (24 ``INV``, 17 ``NOR2``, 13
  ``NAND2`` and 4 ``AO22``), against 10 spare inverters within 50 um of the
  CSR block and 19 within 100 um. Other ABC scripts gave 53 to 57 gates with
  23 inverters. The top's spares are therefore sought up to 100 um away
  (``--reach 100``), and the gates lie between x = 9.8 and 243 um.
- The patch's own check compared the renamed register ``wq_full_nack``
  against a random ``wq_hold_q`` and failed on the four sticky flops' data
  inputs. It now holds a renamed register at its routed register's state, as
  the first simulation does.

The connections were 229 edits on R6's database, and 117 nets were routed
again.

Routing
-------

The route stage held 14,709 nets as special wiring in the window 0.0 to
255.0 by 32.0 to 201.9 um and routed the 117 changed nets, each again in
whole. 58 are new and 59 are A0 nets: 29 tie nets of the used spare
clusters, 16 logic nets that the patch loads (the read data and decoder nets
among them), 8 scan nets behind the used spare flops, the 4 ports
``axi_wdata[7:4]`` and the two clock leaves of the moved flop. Twenty router passes took 92 minutes beside the A0 flow's own route of
R7 and left 26 markers (``build/a1_flow/ha_top/6_2_route_drc.rpt``)::

  [INFO DRT-0199]   Number of violations = 1390.
  [INFO DRT-0199]   Number of violations = 294.
  ...
  [INFO DRT-0199]   Number of violations = 16.
  ...
  [INFO DRT-0199]   Number of violations = 26.
  Error: a1_eco.tcl, 288 A1 ECO: 26 DRC markers left after 20 router passes, spares given up:

.. list-table::
   :header-rows: 1

   * - kind
     - layer
     - count
   * - short
     - M2
     - 8
   * - short
     - M3
     - 2
   * - short
     - M6
     - 2
   * - spacing
     - M3, M6
     - 6
   * - end-of-line spacing and keep-out
     - M3
     - 8

Every marker lies in the CSR block, between x = 135.9 and 156.5 um and y =
174.9 and 183.9 um, next to the root buffer of ``clk_csr``. Most of them touch
the three read decoder nets that ``seen`` taps (``_10703_``, ``_10719_`` and
``_10762_``, with 10, 6 and 5 pins), the read data nets ``_05364_`` and
``_05365_``, and ``_03987_`` (13 pins). ``_10762_`` alone has four shorts
and two spacings to ``VSS``. The end-of-line markers pair ``_10703_`` with
``snp_data[90]`` and ``_10762_`` with ``_10707_``, and one spacing lies
against ``u_slice0``'s obstruction. No marker lies on a spare's pin, so the
loop had no spare to give up. The loop was stopped after this first try,
since a second would have made the same patch. The slice's patch loads three A0 nets
with slack to spare; this one reroutes whole decoder nets in the densest
part of the top.

The route stage wrote its DEF under the final name before it judged the
markers, so a second ``make`` would have spliced the failed route. It now
writes ``6_2_route_try.def`` and renames it only when the route is clean.

Three ways remain for the final top. The patch could take the ``seen`` term
from its own spare gates on the read address (``axi_araddr[11:2]`` and the
read handshake) rather than load the decoder's nets. The route could keep a
loaded A0 net's wiring and add only the branch to the new pin. Or the A0 top
could place more spare clusters on ``clk_csr`` near the CSR block, which
would shorten the patch too.

What failed or went unchecked
-----------------------------

- The top's A1 database was not made: no splice, final database, GDS, XOR,
  scan shift or sign-off check ran on it. ``make eco-a1-ha_top`` stops in
  its route stage on R6.
- The moved clock pin of ``spare_45_flop`` would show in ``frozen``'s
  ``clock_tree`` item, which compares each clock pin's driver with A0's. The
  configuration lists no exception for it, and none was tried.
- The change adds eight flops where the specification estimates four,
  because the write data bits 7:4 are held in ``w_data_upper_q`` until the
  write address arrives.
- The patch ran on R6 with R7's ordering partition views, and the A1 slice's
  views from this branch; R7's own spares and names may differ.
