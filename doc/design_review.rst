==========================
CEYHAN-HA design review
==========================

The plan was reviewed against the requirements before any design work, in
three independent readings that had only the requirements and the plan. The
first worked through ordinary operation, the second through limits, errors
and mode changes, and the third through the budgets. Each finding below was
shown with a failing case and is fixed in the plan. A finding that more than
one reading reported is listed once. Findings DR-11 to DR-16 came from a
second reading of the plan, after the first implementation, and each was
tested on the design as it stood before any change. Findings DR-17 to DR-29
came from one reading of the plan's changes for run R6 (the top's grid, the
branch buffers at the partition inputs and the top's clock structure) that
had only the requirements and the plan. Findings DR-30 to DR-39 came from one
such reading of the changes for run R7: the partition clock pins aimed at
the mean arrival of the partitions' registers, the extra hold uncertainty at
the top's registers that capture an input port, and the M7 and V6
obstructions at the partition edges. Their status was then taken from run
R7, and an entry marked open is not fixed yet. Finding DR-40 came from one
such reading of the grid stage's removal of M8 to M9 vias that stick out of
their straps, and was fixed in the plan before the top's grid was built
again. Findings DR-41 to DR-46 came from one such reading of the ECO stage's
split of routed wires over the slew limit (plan, North band), made while run
R9's reroute session was running with that rule.

The last column names the bench test or flow run that covers the finding.
An entry marked planned has no test or run in the project yet. The benches
are the slice bench (``tb/ha_slice_tb.sv``), the order bench
(``tb/ha_order_tb.sv``) and the top bench (``tb/ha_top_tb.sv``), and a test is
named by its plusargs.

.. list-table::
   :header-rows: 1
   :widths: 7 27 9 29 28

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - DR-1
     - Requests to lines X and Y reach a slice one cycle apart. Both pick free entry 4, because the first writes it only in the next stage. Back-to-back parks take one node.
     - serious
     - The match and the entry, node and line picks also see the request committed in the next stage.
     - slice bench ``+test=race`` (requests to one line on consecutive cycles, which must give ACCEPT then PARK on the same entry, consecutive requests to other lines on different entries, back-to-back parks), the pipeline model in ``make model``.
   * - DR-2
     - A transaction served by a forward issues no memory read, and only memory data reported arrival, so it never released. Counting forward beats sent instead released a line whose beat was still in the skid buffer.
     - serious
     - The ordering partition reports memory arrival per line once both beats are in the banks, and a forward's arrival is handled as in DR-12. A forward overwrites memory data and blocks later memory beats to its line.
     - slice bench ``+test=forward`` (release on forward data, on memory data and with late memory data), order bench ``+test=forward`` and ``+test=skid`` (forward only, forward before and after memory data, a forward beat held in the skid buffer by memory beats on its bank), top bench ``+test=conflict`` (forward only, forward before and after memory data).
   * - DR-3
     - An entry releases with an empty list while a request to its line parks on it. Nothing wakes the parked request and its node leaks. A woken head that needs a new entry is NACKed for a full tracker.
     - serious
     - At release the entry is freed, or it keeps its address and list and takes the woken head. A request that matched an entry in the cycle it was freed is decided again as a new request.
     - slice bench ``+test=race`` (a same-line request from 4 cycles before to 4 cycles after the entry's last ack, with an empty and with a non-empty list, each request served and every entry and node free again afterwards), slice bench ``+test=wake`` (release with one, several and 17 to 19 parked requests on every entry), both models in ``make model``.
   * - DR-4
     - With ``ENTRIES`` = 40, entries 3 and 35 map to one line and payload row 35 overwrites row 3. At 48 the buffer needs 192 lines.
     - serious
     - Each slice allocates its 32 lines from a pool apart from its entries and NACKs a data request when the pool is empty. Payload rows 32 and up are flops. An elaboration assertion holds ``ENTRIES`` to 24 to 48.
     - slice bench ``+test=lines`` (line pool exhausted) and ``+test=capacity`` (every entry taken and released, payload rows 32 and up included), at the chosen ``ENTRIES`` and at 24 and 48 in ``make entries``.
   * - DR-5
     - A divider started by reset put the CSR edge one core cycle off the SoC's half the time, leaving 188 ps of a 2.222 ns path. Held in reset, it gave the CSR flops no edge to reset on.
     - serious
     - ``csr_phase`` from the SoC drives the clock gate's enable in every state, reset included.
     - top bench ``+test=csr +seed=1`` and ``+test=csr +seed=2 +phase`` (every register, reset released in both ``csr_phase`` parities, an AXI access waiting at reset release), the four-state simulation in ``make fourstate``.
   * - DR-6
     - A read of line 0 is outstanding at reset. After reset line 0 is allocated again and the old beats, which cannot be held back, are released as its data.
     - serious
     - A one-bit epoch in the memory tag changes at every reset. Beats of an older epoch, or for a line with no read outstanding, are dropped.
     - top bench ``+test=reset`` (four resets in mid-traffic with reads outstanding, memory beats during and after each reset, the epoch change and ``DROP_COUNT`` checked), the message model's broken variant without the epoch filter in ``make model``.
   * - DR-7
     - Under A1 the new request wins once, but the woken head existed only on the SRAM's read data and its node was freed, so it was lost. A spare ``AO22x1`` on the select cost about 60 ps against 40 ps kept.
     - serious
     - In A0 the woken head waits in a staging register until granted. The last gate of the select is a kept ``AO22`` with the A1 term tied inactive, and the wake count comes from the registered grant.
     - slice bench ``+test=wake`` (response back-pressure on woken heads, a woken head that wins over a stream of new requests) and ``+test=lines`` (a woken data head that waits for a line). Slice bench ``+test=wake_backpressure`` (decisions held and then let out one at a time, so that every grant finds a head staged: chains of 5, 8 and 11 heads against accepted, NACKed and parked new requests that wait, every head granted first in A0; it fails on the A1 RTL). A1 slice bench ``+test=a1_fairness`` (chains of 5 to 16 heads against waiting requests, exactly one new request after each four heads, the count restarted by a NACKed or parked request, by cycles with no request waiting and by reset, every head granted later; it fails on the A0 RTL). A1 top bench, every run, with the A1 rule in the bench and in the reference model (at most four woken heads between the first headers of two requests of a slice transferred at consecutive edges), which ``+test=sticky`` meets in every slice by draining a full wait queue under ``mesh_rsp`` back-pressure while new requests wait. The response back-pressure case runs in the slice bench rather than the top bench, where it was first planned, because only there can each grant be let out while a head is staged. Planned: the A1 ECO script on a trial copy of the A0 database.
   * - DR-8
     - At 65 by 132 um the eight macros take 2,247 of 8,580 um2 of ``u_order``, which leaves too little area at 52% for 19,000 cells with their hold buffers and flops.
     - serious
     - ``u_order`` is planned at 76 by 132 um and the outline at 362 by 177 um, both set again after the first synthesis.
     - utilization of ``u_order`` by ``scripts/check_floorplan.py``: 51.8% placed at 99.6 by 160 um in run P2, after the first synthesis gave 35,964 cells, and 57.3% routed in run R2, after which the outline was widened to 108 by 160 um; 51.6% routed at 108 by 160 um in run R4.
   * - DR-9
     - A cut of a 15 um north band over ``u_order`` carries about 468 nets against about 410 usable M4 and M6 tracks.
     - serious
     - The north band is 25 um high.
     - global route congestion of the top, summed by region from the congestion report of run R2: 33 overflowing tracks in the north band, against 21,110 in all, most of them nets that cross ``u_order`` between top cells placed in the side channels. In run R4, with the channels blocked during placement and the router's M7 capacity over the partitions restored, the top's global route ended with no overflow anywhere, the north band included. That route's detailed routing ended with no DRC marker left after six passes (recorded with run R5).
   * - DR-10
     - A wait-queue node has 56 bits besides its pointer, and a request had 66 besides its address.
     - moderate
     - 56 request bits are kept when parked, and the rest are checked or consumed at the intake.
     - slice bench ``+test=wake`` (woken heads of every opcode and ack count, with requester, transaction ID, attributes, opcode and ack count checked at the slice ports). Top bench ``+test=wake_fields`` (96 woken heads with walking-bit requesters, transaction IDs and attributes, every opcode and the ack counts 0 to 31, checked at their headers, memory reads, data responses and releases, and against the reference model; 32 of them woken under ``mesh_rsp`` back-pressure while new requests wait). The QoS field is kept but leaves at no port, so no test sees it.
   * - DR-11
     - A forward serves line L while its memory read is still out. L is read out and returns to the pool, the next data request takes L and issues a read with the same tag, and the late beats of the first read pass the epoch filter and leave as the new request's data.
     - serious
     - A line returns to its pool only when it has been read out and both beats of its memory read have arrived, and beats blocked by a forward count as arrived. The specification and RTL already had this rule, so nothing was changed.
     - top bench ``+test=conflict`` (a forward on a held memory read, then a request that must take another line, and the line back in the pool after the late beats), top bench ``+test=nack`` (every line of a slice kept by late beats after forwards), order bench ``+test=forward`` (memory beats after the read-out). All passed before. With the line returned at read-out alone, each of them fails, the first with the new request given the old data.
   * - DR-12
     - A forward's arrival reached the release loop through the ordering partition and back, five register steps after its beat 1. The last ack to the first data beat took 13 cycles when the forward was the last ack, and 12 when a plain ack followed beat 1 in the next cycle, against 9.
     - serious
     - Once the slice has counted a forward at its beat 1, it treats the forward as its own data, since it passes the beats on as it takes them, and the forward arrival report (``ord_fwd``) is removed. The ordering partition reads out no release while a forward beat of its own line is unwritten. Both cases now take 8 cycles.
     - top bench ``+test=latency`` (both cases, and memory data three cycles before the last ack, checked against 9 cycles, which failed with 13 before), slice bench ``+test=forward`` (a forward as the last ack releases as soon as a plain ack, 10 against 3 cycles before, and its beats stay on offer until taken), order bench, every test (releases sent as soon as the forward's beat 1 is on offer, which gave wrong data without the wait).
   * - DR-13
     - A request matches entry E at step 3 while E is active with an empty list, then waits at step 4 behind woken heads or held outputs. E's last ack frees E meanwhile, and the request is parked on the free entry by its old match, where nothing wakes it. A release in the commit cycle itself is a second form.
     - serious
     - None needed in the RTL, whose decision masks the registered match with the entries in use in the decision cycle. The interface specification now says that rule 2 looks only at those entries and that nothing else takes a free entry while a request waits.
     - slice bench ``+test=race`` (a same-line request held by memory read back-pressure and behind a woken head while its entry is freed, accepted when decided after the release and parked before it, and the sweep of the last ack from 4 cycles before to 4 after). It passed on the RTL as it stood. With the match cleared only for an entry releasing in the decision cycle, the held requests park on the free entry and the run fails.
   * - DR-14
     - Entry 0 of slice 0 waits for acks when the agent is reset. A new transaction takes entry 0 after the reset, and an old ack and an old forward still in the mesh name tracker ID {0, 0}. They complete it early with the old forward's data.
     - serious
     - The tracker ID carries the epoch bit as ``{epoch, slice, entry}`` on ``mesh_rsp``, ``mesh_snp`` and ``mesh_dat``. The top drops a snoop transfer of another epoch before it reaches a slice and counts it in ``DROP_COUNT``. The three header ports grow by one bit, and the partition ports are unchanged.
     - top bench ``+test=reset`` (a reset while a transaction waits for acks, then an old ack and forward ahead of the new transaction's own on the same entry, its release only after its own acks with its own forward data, and ``DROP_COUNT``), the reference model in ``scripts/model_check.py``. The test failed on the RTL before the change, which released the new transaction with none of its own acks and the old forward's data.
   * - DR-15
     - Eight entries are active and 248 requests are parked, so all 256 nodes are in use while most entries are free. A request to a new line is allocated with no node for its list's empty tail, and a later park writes over a node of another list.
     - serious
     - None needed. Rule 3c of the decision NACKs the request with NODES_FULL, and the RTL and the reference model agree. The cause table now says that NODES_FULL also covers a new list's tail.
     - slice bench ``+test=capacity`` (eight lists holding every node, new-line requests NACKed, a woken head freeing a node for the next new line, a park on that line, and every parked request woken in order), top bench ``+test=nack`` and ``+test=random +seed=4`` (one entry and 255 parked requests in each slice). The test passed on the RTL as it stood and fails without rule 3c.
   * - DR-16
     - A read of line L with epoch 0 is outstanding across two resets, after which the epoch is 0 again. A new read of L is issued, and the old beats match its epoch and tag and are released as its data.
     - moderate
     - None possible in the agent with a one-bit epoch. The interface specification and the integration notes require memory and mesh to deliver or discard every beat, ack and forward of the period before a reset before the next reset is asserted.
     - top bench, a check at every reset assertion on its own memory and mesh models that fails while beats or snoop transfers of the period before the last reset are outstanding. ``+test=reset`` breaks the rule once on purpose and requires the check to fire.
   * - DR-17
     - A two-corner session gives ``clk_csr`` the slow latency at FF, so hold out of ``clk_csr`` into ``clk`` looks better than it is, and a session that repairs only paths into ``clk_csr`` leaves those misses. Hold buffers added at FF alone can break setup at SS.
     - serious
     - The fast-only session repairs every hold path of the functional constraints with ``scan_en`` free, both directions of ``clk_csr`` and the shift paths among them, and the plan says so. Setup at SS is repaired again at global route.
     - Hold at FF in both modes of the top's ``signoff run`` (one corner a session), and flat timing (``make flat-timing``) at FF in both modes; run R6.
   * - DR-18
     - Near a partition edge the pads may lie on one side only, and a one-sided run of 33 um along the 0.48 um M8 straps over ``u_order`` drops 18.4 mV, over the top's share.
     - serious
     - The plan states that the interior estimate is checked by analysis with the sources at the bump positions.
     - Static IR drop of the top's ``signoff run`` with the feed points from ``make bumps``, and ``make ir-total``; run R6. The bump phase of the SoC's other placements is not analysed.
   * - DR-19
     - Padding one buffer at a time could leave three segments whose means differ by less than one buffer and never meet in a 10 ps window; padding also raises the mean after the partition chains were matched.
     - moderate
     - The loop stops once a mean reaches the latest less 10 ps, so it can overshoot by one buffer but cannot cycle, and it stops the stage after 20 pads. The partition chains are padded after the segments.
     - Clock slew, skew and port skew of the top's ``signoff run`` and the clock report in ``make own``; run R6.
   * - DR-20
     - The partition clock chains are matched at SS from the slow view, and wire-heavy chains over ``u_slice0`` and ``u_slice2`` may arrive differently at FF.
     - moderate
     - None in the plan. Flat timing judges hold across every partition port at FF.
     - Flat timing at FF in both modes (``make flat-timing``); run R6.
   * - DR-21
     - A ``BUFx4`` 2.5 um from a partition input gives a sharper slew than the view was written with, which makes the view's scalar hold constraint optimistic, and hold repair can put a hold buffer between the branch buffer and the pin.
     - moderate
     - None in the plan. The top's hold margin is 25 ps, and flat timing reads the partition netlists with their parasitics.
     - Flat timing at FF in both modes (``make flat-timing``); run R6.
   * - DR-22
     - Partition inputs driven by another partition (``fwd``, ``rel``, ``ord``, chained ``scan_in``) and every partition output get no branch buffer.
     - moderate
     - None. Those nets cross one 12 um channel or stay in the band beside the pins.
     - Flat timing at SS and FF in both modes (``make flat-timing``); run R6.
   * - DR-23
     - The top's spare flops had three clock rules in the plan, and an A1 change in the CSR block needs flops on ``clk_csr``.
     - moderate
     - Spare clusters within 25 um of a register on ``clk_csr`` hang on that clock's leaves, every other cluster on a buffer of its own beside it. Spare clock gates have no registers and are not padded.
     - The clock stage's log of spare clusters on ``clk_csr`` leaves, and A1 change 2 on the final top; run R6 and the A1 ECO.
   * - DR-24
     - A register in a channel belonged to one segment for the whole channel, so one leaf could run its length.
     - minor
     - The channels beside ``u_order`` and between the slice rows are cut into 60 um segments like the bands, and a leaf spans at most 20 um.
     - Clock slew at TT of the top's ``signoff run``; run R6.
   * - DR-25
     - The reason given for ending the core at the east column was wrong: a pair of M9 straps is 4.6 um wide.
     - minor
     - The plan gives the cause: the grid generator could not join the other rail's M6 straps in the margin to the mesh.
     - The grid stage of the top, which stopped on that margin (PDN-0179) before the core was trimmed.
   * - DR-26
     - The IR estimate is at 0.7 V and the share table at 0.63 V.
     - minor
     - The plan states that static IR drop is judged at the typical corner, 0.7 V, as the sign-off command does.
     - None needed.
   * - DR-27
     - 50 um is not a multiple of the 5.6 um M9 pitch, so some pads hold two M9 straps of their rail, not three.
     - minor
     - The plan gives the drop with two straps (9.1 mV, 1.3%).
     - Static IR drop of the top's ``signoff run``; run R6.
   * - DR-28
     - The 0.48 um M8 straps over pins 0.096 um apart might short or break spacing.
     - minor
     - None needed: the pins are 0.288 um wide, and the straps cover them from the outer side, so 0.096 um remains between the rails.
     - DRC and LVS of the top's ``signoff run``; run R6.
   * - DR-29
     - The M7 budget leaves out the grid's own M7 pairs, and the via stack resistance behind the 0.4 mV is not stated.
     - minor
     - None needed: the pairs take 2 of every 28 free tracks, and the feeds take 33% of what remains. V6 and V7 have 8.2 ohm a cut.
     - Global route overflow of the top; run R6.
   * - DR-30
     - The chains are padded against arrivals estimated at the clock stage, and routing moves them. In run R7 the four slices had one pin target, 287.6 ps (the top's mean of 462.5 ps at the clock stage less the slice's 174.9 ps), yet their routed means at SS ranged from 471.9 ps in ``u_slice2`` to 488.5 ps in ``u_slice3`` against 476.3 ps at the top. Setup from the intake register into ``u_slice2``'s request skid buffer misses, with ``u_slice2`` 4.4 ps ahead of the top's mean and 16.6 ps ahead of ``u_slice3``. The same spread at FF (290.0 to 305.1 ps against 297.3 ps) is the case of DR-20.
     - serious
     - None yet. Each chain needs a second aim on routed or global route parasitics, or a limit on each partition's routed mean against the top's.
     - Flat timing at SS with its clock arrival table (``make flat-timing``). Open. Run R7 reads func setup at SS of -14.9 ps (43 endpoints, TNS -131.1 ps), its worst path from the intake register into ``u_slice2``.
   * - DR-31
     - The rule matches the mean of every register on each side, while only the registers at a partition port meet across it, so it does not clock the flops on both sides of a port together as the plan says. At SS in run R7 the top's registers spread from 256.5 to 500.9 ps and ``ha_order``'s from 448.8 to 534.5 ps. An ``ha_order`` port register at 534.5 ps would launch 58.2 ps after the top's mean, more than the 50 ps that the partition port budget allows for the difference in clock arrival between the levels.
     - moderate
     - None yet. The aim could take the mean of the registers with a path to or from a partition port on both sides, and the plan should state what the rule bounds.
     - Flat timing at SS and FF with the arrival of each partition's port registers. Open. In run R7 no path across a partition port failed apart from those of DR-30, but the flat report gives arrivals by level only.
   * - DR-32
     - The pin target rests on a number beside the timing model that the plan does not define (late, early or nominal arrival, with or without the 5% derates). With the derates, ``ha_order``'s late and early means differ by about 24.5 ps, 10% of 245.3 ps, and the A1 branch's views already computed a mean of late arrivals that differed from the one that the R7 top was built against. A partition whose final database changes after the top's tree, as ``ha_order``'s will when make redoes its ECO stage, can write a new mean while its timing model stays the same. In A1 the chains cannot be padded again.
     - moderate
     - None yet. The plan should define the arrival, and the top should record the mean it aimed at and stop when a partition's clock file differs from it.
     - Planned: a comparison of each partition's clock file with the target that the top's clock stage used, and flat timing after any partition rebuild and on the A1 agent. Open.
   * - DR-33
     - Input delays count from one register near the top's mean, but that register is a spare flop (``spare_15_flop``) on an unpadded buffer of its own. In run R6 it was at 261.6 ps at FF against the top's mean of 298.0 ps, so 36.4 ps of the 68.5 ps between it and the epoch filter's registers (330.1 ps) came from the reference alone, and the extra 25 ps is spent partly on that offset. An ECO that takes the spare, or moves its clock as the A1 top try did for ``spare_45_flop``, moves every port budget of the top.
     - moderate
     - None yet. The reference should be a functional register near the mean at both corners, or the port delays should be set against the mean arrival itself, and the extra uncertainty then set again from the routing loss alone.
     - The reference register's arrival at SS and FF against the top's mean in flat timing, and the reference pin in the A0 and A1 hand-off SDC. Open. Run R7 does not report the reference register's arrival.
   * - DR-34
     - The extra uncertainty applies to the top's registers only. Every scan input enters a partition chain first (CEYHAN-HA integration notes, Scan), so no scan input gets it, although its route from the west edge to a partition's north edge can lose hold in routing as ``mem_dat_valid`` did.
     - minor
     - None yet. The rule could take in the partition input pins that a top input port reaches without a register of the top.
     - Shift hold at FF in flat timing. Met in run R7, whose worst shift hold at FF is +4.9 ps inside ``ha_order``. Open for the top's nets that the ECO stage's edge reroute and slew repair route again, which have not run.
   * - DR-35
     - The extra hold buffers are added in the session with the fast corner alone, which cannot see their setup cost at SS, and the port budgets leave no room for them. 25 ps at FF is about 40 ps at SS, since the top's mean clock arrival is 1.6 times longer at SS in run R7. Setup repair at global route can later resize or remove the same buffers and give back the margin before routing takes its 25 ps.
     - moderate
     - None yet. The setup at SS of the input port paths should be reported after the session and at sign-off, and setup repair should keep the session's buffers.
     - Setup at SS of the paths from input ports in the top's ``signoff run`` and in flat timing. Open. In run R7 the routed top read -16.0 ps at SS before its ECO stage and +5.1 ps after 15 SLVT swaps, one of them an input buffer (``input298``), and sign-off read +0.1 ps. The input paths' slack is not reported apart.
   * - DR-36
     - Every buffer added after the spares lowers their share. The 2,741 extra hold buffers of run R7 took the top from 2.23% to 2.05% (700 of 34,124 instances), which leaves room for 876 more instances above 2%. The ECO stage's slew repair now adds buffers, and A1 connects 66 of the top's spares (58 gates and 8 flops in the try on R6). If a connected spare no longer counts, A1 leaves 634 of 34,124, or 1.86%.
     - moderate
     - None yet. The plan should say whether a connected spare counts, and the top's spares should be sized after its hold repair with the A1 use taken out.
     - The spare count of ``make own`` on the final A0 top after the new ECO stage and on the A1 top. Open. No A1 top database exists yet.
   * - DR-37
     - The strip moves the short one track inward. In run R7 ``net1532`` came down from the first free M7 track beyond the strip at ``u_slice1``'s east edge (x = 154.512 um) and ran on M6 through ``u_slice1``'s obstruction, with an M6 short and a V6 cut short that the router kept from its 27th pass to the end. A net on M7 over a partition has no other horizontal layer, and the global routing cell that straddles the edge offers it the M6 of its outer part. The same holds at a north or south edge that such a cell straddles.
     - serious
     - The ECO stage's reroute of such nets with the ring's M7 obstructions in place left the same markers in run R9. The finish stage now routes every net that the last detailed route left with a marker in a scratch session with the other nets held and M7 and V6 obstructed over the partitions in its window (commit ``a7057be``). A lasting fix keeps the global router from offering M6 over a partition, by aligning its cells to the partition edges or obstructing M6 in the edge cells.
     - The routing check of the top's ``signoff run``. Run R7 failed it with two markers on ``net1532``, and R9's reroute kept them. R9's finish stage routed ``net1532`` with no marker, and the routing check of R9a and R9b passes. The edge cause itself stays, so a later route can meet it on another net.
   * - DR-38
     - The obstruction takes M7 and V6 where the channel traffic turns at the partition edges. Run R7's global route ended with 19 cells of overflow (none in R6) at ``u_slice0``'s east edge and at the north end of the channel beside it, with setup at -2.0 ps at SS.
     - moderate
     - None yet.
     - Global route overflow of the top by region. Open. Run R7.
   * - DR-39
     - The plan's Layers and M7 sections name no obstruction at the partition edges, so the M7 budget and the rules for the top's M7 shapes leave out the 58 tracks and the V6 strips that the route now depends on.
     - minor
     - The plan should state the strips, their widths and their track count under Layers.
     - None needed beyond DR-37 and DR-38. Open until the plan states the strips.
   * - DR-40
     - A fixed stop at 40 removed vias is not derived from the grid. A line of M8 strap ends that meets an M9 strap's edge gives one sliver via per strap of that rail: about 13 along a slice's 74 um edge and 28 to 30 along ``u_order``'s 160 um edge. A partition resized from measured cells can put a second line on an M9 edge (about 54 vias), and the stage stops although its check is right, while a misread along one line removes up to about 30 legal vias and passes. R7's figure was also given in cuts (137) and the stop in vias.
     - moderate
     - The stage removes a via only where its M8 strap keeps another via to M9 whose cuts both straps contain, stops on any other, and lists every via that it removes (plan, Power grid and IR drop). The count is gone.
     - The top's grid stage, which lists the vias removed, and the DRC and IR checks of the top's ``signoff run``. The rule was seen to remove a via copied 0.2 um along a slice M5 strap and to stop on a via whose strap below had no other via up. The top's grid of run R8 lost 28 VDD vias on one M9 strap west of the ``u_slice2`` column, with no stop. Open until the top's ``signoff run`` judges that grid.
   * - DR-41
     - The split puts in a copy of the driver's cell, which is right only for a non-inverting buffer. A net driven by an inverter, a gate, a flop, a partition pin or a port would get a cell that inverts, leaves inputs open, adds a register, or cannot be copied.
     - serious
     - The split copies the driver only where it is a buffer and puts a ``BUFx12f`` elsewhere. A net driven by a port is listed and left, and a pin that drives its net (a partition's output) is never taken as a load.
     - The equivalence check of the top's ``signoff run`` on the ECO'd netlist, and the stage's report, which lists each inserted cell with its driver. Fixed in commit ``303b7c4``, after R9's ECO stage had run with the copy rule. R9's two nets are driven by ``BUFx24`` wire buffers, and the revised stage chose the same cells on R8's route. Equivalence of R9b passes. Run R15's split took ``u_slice2`` and ``u_slice3`` ``scan_out`` pins as loads, and its top failed the structure, equivalence, RTL and constrained checks; with the guard of ``65bdf70`` R16's top passes them.
   * - DR-42
     - Nothing keeps the split off clock nets. A partition's clock feed is a chain of two-pin nets between ``BUFx12`` buffers padded to the partition's mean register arrival, and a buffer added there skews every port of that partition against the top.
     - serious
     - The split leaves every net of the clock network, which it lists as still over the limit.
     - The clock checks of the top's ``signoff run`` and flat timing in both modes. Fixed in commit ``303b7c4``. R9's two nets are data nets, and R9b passes the clock checks and flat timing.
   * - DR-43
     - The half-way point can lie over a partition, where the top has no rows, so legalisation moves the cell to the nearest band or channel and the halves become unequal. Every added cell also lowers the spare share.
     - moderate
     - The stage's report gives each split's planned and placed location. The spare share is measured by ``make own`` after the ECO stage.
     - The slew check and the spare count of ``make own`` on the final top. In R9 both points lay in the channel east of ``u_order``.
   * - DR-44
     - Only two-pin nets are split, and a net over its capacitance limit whose slew is within limit is not looked at. A shared bus bit with one branch sent the long way round would stay over its limit.
     - moderate
     - The stage lists every load pin that it leaves over the slew limit, with the reason.
     - The slew and capacitance check of the top's ``signoff run``. Open for nets of more than two pins.
   * - DR-45
     - The split keeps the detour instead of removing it, and adds a cell delay on a partition input path. Nothing in the stage reads the halves again after its router session.
     - moderate
     - The parasitics of the rerouted database are extracted again, and a session of the stage reads slew on them: it lists every pin over 272 ps and stops the stage on a pin over the library's limit (``flow/ha_top/eco_slew_reading.tcl``). The repair session reports setup and hold, and sign-off reads both halves.
     - Setup, hold and slew of the top's ``signoff run`` and flat timing at SS and FF. In R9b the top's slew check passes, and flat setup is +6.2 ps at SS after the finish stage's flat swaps (-15.3 ps before them, worst on an intake path into ``u_slice3`` through ``branch_1502``). Run R15's top failed the slew check on 12 pins up to 415.5 ps, behind hold buffers that the reroute's repair had used as repeaters; the reading stops on those 12 pins of R15's final database, and on R16's reroute it found none over 272 ps, and the top's slew check passes.
   * - DR-46
     - The split changes the base layers at places that the detailed route decides. A1 must not add cells, and a rebuild whose route differs can place a split cell elsewhere than in the delivered A0.
     - moderate
     - The split runs only in the A0 top's ECO stage. The A1 stage has no such step and the XOR compares A1 with the A0 GDS from which it was made.
     - The A1 ``[frozen]`` check and the XOR below M1 between the A0 and A1 tops.
