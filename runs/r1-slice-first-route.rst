R1 first route and sign-off run of the slice
============================================

The slice of run P1 (``ENTRIES`` 32, commit ``405fcb1``) was taken through the
clock tree, global and detailed routing, fill and GDS with the back end
stages, on six threads, and then through a complete ``signoff run``. The
routing used M2 to M6.

.. image:: r1/ha_slice_routed.png
   :width: 600

Stages
------

.. list-table::
   :header-rows: 1

   * - after
     - slow setup WNS / TNS (ps)
     - slow hold WNS (ps)
     - fast setup WNS (ps)
     - fast hold WNS (ps)
   * - clock tree
     - -0.7 / -0.8
     - +32.5
     - +253.3
     - +14.9
   * - global route
     - -56.1 / -325.2
     - +29.9
     - -9.1
     - +15.0
   * - extracted final
     - -52.2 / -379.1
     - +33.7
     - -7.6
     - +11.1

The tree took 589 clock buffers and hold repair 1,130 buffers. Global route
ended with no overflow, at 40% of the tracks (M2 56%, M3 43%, M4 50%, M5 17%,
M6 33%). Detailed routing took 98 minutes and converged in seven iterations::

  violations by iteration: 17103 3694 3173 98 10 8 0

Iteration 0 had 5,091 end-of-line keep-out markers on M2, which is where the
time went.

Sign-off
--------

The run passed lock, placement, size, grid, design, equiv, lvs, crossings,
parasitics, corners, macros, routing, coverage, exceptions, constrained,
clocks, sdc, bench, drc and mutants (20 checks), and failed these::

  structure   latch: scan_lockup_0..3_out not listed; constant_output: rel_hdr[5]
  electrical  slew: 64 pins over, worst 0.398 ns against 0.32; port_buffers: 107 ports
  slack       output_setup/func/SS -45 ps, scan_lockup_1_out to scan_out[1]
              setup/func/SS -44.8 ps, mrq_ready to u_memory_skid.spare_data[28]
  gatesim     final netlist: "scan_out not tied low"
  power, ir   the workload failed on the final netlist for the same reason
  rtl         the layout was older than the RTL (ENTRIES had moved to 24)
  record      no row in runs/signoff.csv yet

Diagnosis and fixes
-------------------

The benches required ``scan_out`` to be low, which holds in the RTL and not
once the chains are stitched, so gatesim, power and IR could not run. That
check was removed, since the interface gives ``scan_out`` no functional
value. The output lockup latch of each chain launches on the falling edge,
which leaves no room for the 450 ps output budget of ``scan_out`` in
``func``. Each ``scan_out`` net also had a second driver, the tie that
synthesis left, which the stitch did not remove. Hold repair put a delay cell
on ``mrq_ready`` that lost 45 ps after detailed routing, slew was repaired
only at global route with no margin, and no input port had a buffer.

These stay open for the next route: the stitch's tie removal, the lockup
latch at ``scan_out``, port buffers, slew margin, and a setup margin during
hold repair.
