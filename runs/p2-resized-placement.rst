P2 placement at ENTRIES 24 with resized outlines
================================================

Run P1 left the slice 47% over its estimate and the top with three RTL timing
faults. For this run ENTRIES was set to 24, the ordering partition got a
local reset register, the top's reset copies, AXI outputs and memory request
port were fixed, and every outline was sized again for 52% utilization in the
partitions. The flow is that of commit ``0a0a937``. Every level was placed with
scan flops, spares and stitched chains, and timed at SS with ideal clocks, 5%
derates and 33 ps of setup uncertainty.

.. list-table::
   :header-rows: 1

   * - level
     - cells at synthesis
     - outline (um)
     - utilization
     - WNS / TNS (ps)
     - SLVT
     - spares
   * - ``ha_slice``
     - 25,931
     - 131.4 x 74.0
     - 52.1%
     - +40.0 / 0
     - 21.6%
     - 714 of 28,435 (2.51%)
   * - ``ha_order``
     - 35,964
     - 99.6 x 160.0
     - 51.8%
     - +6.1 / 0
     - 20.2%
     - 1,085 of 41,831 (2.59%)
   * - ``ha_top``
     - 14,779 with the five blocks
     - 408.4 x 205.0
     - 70.0% with the partitions
     - -17.7 / -66.8
     - 7.4%
     - 672 of 24,043 (2.79%)

The change 1 select path is the slice's worst path, at +40.0 ps through
``u_issue_select.u_ao22/Y``. The ordering partition's worst path is now
``rsp_ready`` into its output register (+6.1 ps). The reset copies of the
top reach the partitions with +368 ps, and the AXI outputs with over
+1,000 ps. The top's worst path runs from the intake register to
``u_slice3/req_valid``, about 380 um across the north band::

     -17.7  u_intake.u_intake.out_data[106] -> u_slice3
     -10.1  mem_req_ready -> u_memory_request.g_skid.u_output.out_data[49]

Worst paths and the floorplan check of each level are in ``p2/``, with the
placed pictures.

Faults found in this run
------------------------

Every partition chain's ``scan_out`` net still had the tie buffer that
synthesis left beside the lockup latch. The stitch now removes it, and the
floorplan check holds every chain net to one driver (it fails on the P1
database). Without the short, the lockup latch's falling-edge launch missed
the 450 ps ``func`` output budget of ``scan_out`` by 297 ps, so the
partition SDCs have a setup-only false path on the scan outputs in ``func``,
where ``scan_en`` is 0 and nothing captures them. Hold stays checked. At
24 entries ``rel_hdr[5]`` is constant 0, and the top's SDCs state it by case
analysis.

Early sign-off
--------------

``signoff run --early`` on each placed database ended SIGNOFF PARTIAL with
nothing failed. At the top, the committed configuration names the partitions
without views, so paths into and out of them were not judged there. A trial
configuration that pointed the partitions at their placed views judged them
and also ended PARTIAL with nothing failed.

Not checked in this run: clock trees, hold, routing and the full sign-off.
