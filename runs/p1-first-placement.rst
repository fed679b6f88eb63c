P1 first placement of every level
=================================

Every level was synthesized at SS with LVT, RVT and SLVT cells, floorplanned,
swapped to scan flops, given its power grid, placed with spares and stitched
chains, and repaired at the slow corner with ideal clocks, 5% derates and
33 ps of setup uncertainty. The RTL was that of commit ``c599981`` with
``ENTRIES`` at 32, and the flow that of commit ``405fcb1``.

Results
-------

.. list-table::
   :header-rows: 1

   * - level
     - cells at synthesis
     - outline (um)
     - utilization
     - WNS / TNS (ps)
     - LVT / RVT / SLVT
   * - ``ha_slice``
     - 30,930
     - 142 x 80
     - 52.1%
     - +9.6 / 0
     - 21.9 / 54.1 / 24.0%
   * - ``ha_order``
     - 34,741
     - 91.5 x 172
     - 52.2%
     - -0.6 / -0.6
     - 29.0 / 46.6 / 24.4%
   * - ``ha_top``
     - 14,359 with the five blocks
     - 421.5 x 217
     - 71% with the partitions
     - -373.5 / -10,711
     - 43.8 / 50.3 / 5.9%

The slice's worst path is the change 1 select path, from the staged request
through ``u_issue_select.u_ao22`` into the entry address registers::

    0.0 ^ stage_data[1]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
  329.4 v u_issue_select.u_ao22/Y (AO22x1_ASAP7_75t_R)
 1041.2 ^ u_entries.entry_address[997]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
    0.3   slack (MET)

The top's worst paths were all in its RTL::

  u_reset.slice_rst_n[0] -> u_slice0 (rst_n)      -292.7 ps
  reset flop (clk) -> axi_arready (clk_csr)       -373.5 ps
  mem_req_ready -> memory request enables         -248.8 ps

Diagnosis
---------

Both partitions came out far above their estimates, the slice by 47% and the
ordering partition by 83%, so their outlines grew to hold 52% utilization
and the top's outline grew with them. Synthesis had merged the top's five
registered reset copies into one flop that then crossed the whole outline.
The AXI handshake outputs were gated by a reset flop on ``clk``, which left one
core cycle to an output timed against ``clk_csr``. The memory request ready
reached the load enables of the request registers through the merge logic.

Fixes that followed
-------------------

``ENTRIES`` was set to 24, the legal value nearest the slice's estimate. The
reset copies are kept apart in synthesis, the AXI outputs come from
``clk_csr`` registers alone, and the memory request port has a registered
stage. The ordering partition captures ``rst_n`` in a local register.

Not checked in this run: hold, the clock tree, routing and the early sign-off
checks.
