A1 ECO of the slice
===================

This run takes the slice's routed A0 database of run R4 (SIGNOFF PASS, setup
+24.3 ps at SS) through the A1 ECO stage (``make eco-a1-ha_slice``) with the
A1 RTL of ``eco/a1/rtl.patch``, on this session's machine at three threads a
stage. The A0 database, DEF, SPEF, GDS and scan chains were copies of R4's
final files, so ``A0_BUILD`` pointed at the copy.

Patch
-----

The A1 netlist (25,242 cells at synthesis) and the routed A0 netlist were
simulated together. Only the B2 pin of the kept ``AO22``
(``u_issue_select.u_ao22``) differs, and the A1 netlist adds the three
registers ``new_turn`` and ``wake_count[1:0]``. Their cones, nine cells of the
A1 netlist, were cut at A0 nets and mapped by ABC onto 17 spare gates
(``runs/a1/ha_slice_patch.txt``)::

  targets: u_issue_select.u_ao22/B2
  input _08684_ = _11059_ (slack 79.9 ps)
  input _13062_ = net173 (slack 88.9 ps)
  input u_issue_select.a2 = _08702_ (slack 24.3 ps)
  spares: 4 INVx1_ASAP7_75t_R, 4 NAND2x1_ASAP7_75t_R, 9 NOR2x1_ASAP7_75t_R, 3 SDFHx1_ASAP7_75t_R
  A1 PATCH PASS 1 targets, 17 gates, 3 flops, checked on 4096 random words

``new_turn`` took ``spare_67_flop``, 1.8 um from the ``AO22``, and the two
count bits the spare flops of the next clusters. The only tap on the A0
critical path is ``_08702_``, the ``OR2x2`` ahead of the select's ``A2``
buffer, since no other A0 net equals that term. ABC used no ``AOI22`` or
``AO22`` spare, so nine clusters give up their ``NOR2``.

The patch's connections were 68 edits on the A0 database, and 37 nets were
routed again: 17 new nets, the cut nets, the three spare flops' outputs (which
also feed the next scan input) and the tie nets of the used spares.

Routing the changed nets
------------------------

The first tries held every routed net of the slice as special wiring in the
scratch session. The router then took five minutes to read the held shapes
and three minutes for each of its first passes. Eight passes left one short
on M2 at (82.25, 32.24) um between a held net (``_10799_``) and a cut net at
the input of ``spare_59_inverter``, and twenty passes left it too.

Two changes followed. The scratch session now holds only the nets that
reach a window 8 um around the changed nets' cells, and a marker that the
router leaves on a spare's pin gives that spare up for the next patch (at most
three tries). The patch also took cut nets by slack to spare and then by the
span of their pins, which put a tap deep in the select's buffer tree and on
the reset tree's last leaf. Now the earliest of the nets with slack to spare
comes first. Figures from the flow's own timing on the extracted A1 database
(``6_final.rpt``):

.. list-table::
   :header-rows: 1

   * - database
     - setup at SS
     - worst endpoint
     - hold at FF
   * - A0 (R4)
     - +24.3 ps
     - ``u_entries.entry_address[430]``
     - +11.7 ps
   * - A1, cut nets by slack, then span
     - -65.3 ps
     - ``spare_67_flop`` (``new_turn``), five spare gates after a select buffer reached at 937 ps
     - +12.9 ps
   * - A1, cut nets by slack, then arrival
     - +23.2 ps
     - ``spare_67_flop`` (``new_turn``)
     - +13.2 ps

The final patch routed clean by the router's count in its first try, and
outside the 37 changed nets the A1 DEF has the same components, special nets
and net routes as A0's (20 A0 nets differ, all of them changed nets).

Corner spacing to the held wires
--------------------------------

The first complete sign-off of that database failed ``routing`` and ``drc``
on corner spacing (20 nm, rule M3.S.6), each marker between a changed net and
a held one::

  fail rules/Corner_Spacing/M3: 8 ... _11094_ and _19599_ at 72.099 37.428 um ...
  fail rule/M3.S.6: 3 of 'Min. corner-to-corner spacing between two M3 : 20nm' at (92.04, 14.86), (94.28, 25.66), (72.10, 37.43)

At (72.10, 37.43) the router's patch on the cut net ``_11094_`` (``RECT ( -9
-22 9 -17 )`` at x = 72.081 um) stands 18 nm across and 8 nm up from the top
of the held net ``_19599_``, whose M3 wire ends in a ``VIA23`` at (72.117,
37.413) um, so the corners are 19.7 nm apart. The router had reported no
marker. Two causes were tried in turn:

- The held wiring lacked the router's patches (DEF ``RECT``), which the wire
  path iterator leaves out. The stage now reads them from the DEF and holds
  them too, but the markers stayed.
- A non-default rule of 20 nm spacing on M2 and M3 for the changed nets
  (``A1_CLEARANCE``) left 1,085, 426, 373, 275, 261 and 221 markers after six
  passes of about six minutes, and was given up.

The cause lies in how the router reads special wiring. Each held shape was a
special wire box of shape ``NONE``, and the router takes such a box as a path
along its long axis with the default extension of half the width at each
end. The held M3 wire of ``_19599_`` therefore reached 9 nm past its true
end, to 1 nm above the bottom of the new patch, and the router saw an 18 nm
side-to-side spacing, which is legal, where the layout has a 19.7 nm corner.
Sign-off's checker reads every net as regular wiring and sees the corner.

The stage now writes the held boxes with shape ``COREWIRE``. The router
truncates the ends of any shape other than ``NONE``, so each box is held as
drawn. Vias are held as vias, as before. The run of the stage on the same
patch (``make build/a1_flow/ha_slice/6_final.gds``, with the R4 copy as the A0
database, three threads) held 24,410 nets in the window 2.7 to 113.2 by 6.3 to 74.0 um and
routed the 37 changed nets in 17 minutes, the router's markers falling to
226, 24, 11, 4, 4 and 0. The changed nets carry 669 um of wire, against 666
um before. The A1 synthesis was taken from the earlier run, since the only
change to its inputs since then is a comment in the functional SDC. The
clearance option, unset in this run, was removed from the stage after it.

.. list-table::
   :header-rows: 1

   * - held wire boxes
     - router's markers by pass
     - sign-off ``routing``
     - sign-off ``drc``
     - setup at SS (sign-off)
   * - shape ``NONE``
     - 24, 8, 3, 3, 0
     - 8 corner spacings on M3, 1 on M2
     - 3 of M3.S.6 on 36 of 112 windows
     - +11.1 ps
   * - shape ``COREWIRE``
     - 226, 24, 11, 4, 4, 0
     - 0 violations
     - 0 judged markers on 36 of 112 windows
     - +4.8 ps

The worst setup path is still the turn flag (``spare_67_flop``, behind five
spare gates, ``runs/a1/ha_slice_signoff_setup_ss.txt``). Its route now keeps
its corner spacing and arrives 6 ps later.

Checks
------

.. list-table::
   :header-rows: 1

   * - check
     - command
     - result
   * - base layers against A0
     - ``make xor-a1-ha_slice``
     - ``GDS XOR PASS 17 base layers, no difference``
   * - XOR's bad input (one ``NAND2x1`` moved by 0.216 um)
     - ``make a1-cases``
     - ``GDS XOR FAIL 66 differences on 17 base layers``, as expected (earlier database, not run again)
   * - scan shift through every chain of A1
     - ``make scan-shift-a1-ha_slice``
     - ``SCAN PASS ha_slice 4 of 4 chains shift, 1244 cycles``
   * - sign-off's routing check
     - ``signoff run signoff/ha_slice_a1.toml --only routing --out build/signoff/ha_slice_a1_routing``
     - 6 of 7 items passed, the seventh being the ``routing`` row of ``signoff/pending`` with nothing left under it

Sign-off
--------

The complete run of ``signoff run signoff/ha_slice_a1.toml -j 3 --record``
(34 minutes, ``runs/a1/ha_slice_signoff.txt``) ended::

  FAIL  drc          3 of 4 items passed, 1969 s
          fail pending/*: nothing fails under the pending row ha_slice_a1:drc: remove the row
  SIGNOFF FAIL ha_slice_a1 (not signed off): 28 passed; failed: drc; not applicable: antenna, rebuilt, levels, faults, record

Routing and DRC now pass, the DRC deck on 36 of the 112 windows as in every
slice run. Bench, coverage, mutants, gate simulation, equivalence, frozen,
LVS, IR drop and every timing check passed, with setup +4.8 ps at SS and hold
+11.9 ps at FF. ``record`` wrote the 16 figures of ``ha_slice_a1`` to
``runs/signoff.csv``. Both pending rows of ``ha_slice_a1`` were then removed.
The run that followed, without ``--record`` (``signoff run
signoff/ha_slice_a1.toml -j 3``, 37 minutes), ended::

  SIGNOFF PASS ha_slice_a1: 30 passed; not applicable: antenna, rebuilt, levels, faults

The route stage was changed after these runs to write its DEF under a
temporary name until the route is clean; the slice's clean route is written
the same way in both versions.

What failed or went unchecked
-----------------------------

- The route of the changed nets was checked by the router, by sign-off's
  routing and DRC checks and by the comparison of the A1 and A0 DEFs, not by
  an own check.
- ABC maps the patch onto ``NAND2``, ``NOR2`` and ``INV`` spares only, so the
  turn flag's path runs through five spare gates in five clusters; a mapping
  that uses the ``AOI22`` and ``AO22`` spares, and spares placed by the
  path's arrival, were not tried on a routed database.
- The DRC deck ran on 36 of 112 windows, as sign-off draws them; other seeds
  were not run.

The top's A1 ECO is recorded in ``runs/a1-top-eco.rst``.
