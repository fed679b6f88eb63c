==========================
CEYHAN-HA design review
==========================

The plan was reviewed against the requirements before any design work, in
three independent readings that had only the requirements and the plan. The
first worked through ordinary operation, the second through limits, errors
and mode changes, and the third through the budgets. Each finding below was
shown with a failing case and is fixed in the plan. A finding that more than
one reading reported is listed once.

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
     - The ordering partition reports arrival per line and source once both beats are in the banks. A forward overwrites memory data and blocks later memory beats to its line.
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
     - slice bench ``+test=wake`` (response back-pressure on woken heads, a woken head that wins over a stream of new requests) and ``+test=lines`` (a woken data head that waits for a line). Planned: top bench ``+test=wake_backpressure``, slice bench ``+test=a1_fairness`` on the A1 RTL (five and more consecutive wakes against a waiting request), the A1 ECO script on a trial copy of the A0 database.
   * - DR-8
     - At 65 by 132 um the eight macros take 2,247 of 8,580 um2 of ``u_order``, which leaves too little area at 52% for 19,000 cells with their hold buffers and flops.
     - serious
     - ``u_order`` is planned at 76 by 132 um and the outline at 362 by 177 um, both set again after the first synthesis.
     - placed utilization of ``u_order`` by ``scripts/check_floorplan.py``: 51.8% at 99.6 by 160 um in run P2, after the first synthesis gave 35,964 cells.
   * - DR-9
     - A cut of a 15 um north band over ``u_order`` carries about 468 nets against about 410 usable M4 and M6 tracks.
     - serious
     - The north band is 25 um high.
     - global route congestion of the top, with the band's overflow read from the congestion map. Planned.
   * - DR-10
     - A wait-queue node has 56 bits besides its pointer, and a request had 66 besides its address.
     - moderate
     - 56 request bits are kept when parked, and the rest are checked or consumed at the intake.
     - slice bench ``+test=wake`` (woken heads of every opcode and ack count, with requester, transaction ID, attributes, opcode and ack count checked at the slice ports). Planned: top bench ``+test=wake_fields`` (every kept field checked against the reference model).
