==============
CEYHAN-HA plan
==============

CEYHAN-HA is one of the eight home agents of the server SoC's coherence
mesh. It tracks the transactions of a conflict-retry protocol, parks or
NACKs requests that conflict with an active transaction to the same line,
counts the conflict acks that requesters return, and releases cache-to-cache
forwards and memory data in one order per line. It is built on ASAP7 for
900 MHz at SS, 0.63 V and 100 C. The targets are those of the CEYHAN-HA
requirements, Targets. Every rule seen at the ports and registers is given
in the CEYHAN-HA interface, and the hand-off to chip integration in the
CEYHAN-HA integration notes.

Levels and instances
====================

.. list-table::
   :header-rows: 1
   :widths: 18 12 20 14 36

   * - level
     - module
     - instances
     - cells (estimate)
     - SRAMs
   * - tracker slice
     - ``ha_slice``
     - ``u_slice0`` to ``u_slice3``
     - 21,000
     - one ``fakeregfile_32x46`` (payload), one ``fakeram_256x64`` (wait queues)
   * - ordering partition
     - ``ha_order``
     - ``u_order``
     - 19,000
     - eight ``fakeregfile_128x64`` (line buffer)
   * - top
     - ``ha_top``
     - 
     - 10,000 of its own
     - none

Both partitions are hardened blocks, and the top places them as macros. The
agent has 4 x 21,000 + 19,000 + 10,000 = 113,000 cells, 50,000 of them
unique, and 4 x 2 + 8 = 16 SRAMs.

The slice has one parameter, ``ENTRIES``, the number of tracker entries. It
may be set from 24 to 48, a range held by an elaboration assertion. The top
places the partitions without a parameter override, so the value is the
default in the slice's source. The first synthesis at 32 entries gave 30,930
cells, so the default is 24, the legal value nearest 21,000 cells. At 24
entries the slice has 25,931 cells.

The top's own logic sits in the bands and channels between the partitions.

.. list-table::
   :header-rows: 1
   :widths: 30 16 54

   * - block
     - place
     - function
   * - intake
     - north band
     - intake register, malformed check, address hash, request to one slice
   * - snoop routing
     - north band
     - snoop register, routing by tracker ID
   * - response merge
     - north band
     - decision headers of four slices, registered as they enter, to ``mesh_rsp``, slice number and epoch added
   * - data output
     - north band
     - output register of ``mesh_dat``
   * - memory request arbiter
     - south band
     - memory reads of four slices, registered as they enter, to ``mem_req``, tag formed
   * - memory data filter
     - south band
     - ``mem_dat`` register, epoch bit, outstanding flags, drop count
   * - CSR block
     - west band
     - AXI4-Lite slave, ``clk_csr`` clock gate, registers
   * - reset synchronizer
     - west band
     - two flops and the distribution register of ``rst_n``

The sign-off configurations are ``signoff/ha_slice.toml``,
``signoff/ha_order.toml`` and ``signoff/ha_top.toml``, each including the
locked limits file of its name. The A1 stepping has
``signoff/ha_slice_a1.toml`` and ``signoff/ha_top_a1.toml`` with the same
limits. The ordering partition is not changed in A1.

Transaction flow
================

A request carries its opcode, requester, transaction ID, expected ack count,
QoS and memory attributes in 56 bits, which are kept when it is parked, and
its line address, agent number, parity and reserved bits in the rest of its
112 bits. The top checks the agent number, parity, reserved bits and opcode
at the intake, hashes the line address to two bits by XOR folding and passes
the request to that slice. The intake takes one request a cycle.

The slice compares the line address with every entry in use in full. The
match and the picks of a free entry, node and line also see the request being
committed in the stage after them. Back-to-back requests to one line
therefore never take two entries, and two requests never take one entry,
node or line. A request without a match is accepted when an entry, a node
for its list's empty tail and, for a data opcode, a line are free. Its
payload row is written, an ACCEPT header carries the tracker ID
``{epoch, slice[1:0], entry[5:0]}``, and a data opcode issues its memory
read. A request that matches an entry in use in its decision cycle is parked
at the tail of the entry's list when a node is free and the wait-queue SRAM
is not taken by a wake read. Any other request is NACKed. The decision
order and causes are given in the CEYHAN-HA interface, Decisions.

Conflict acks and forwards arrive on ``mesh_snp`` with the tracker ID. The
top routes each one to its slice, which counts the acks and passes forward
beats on to the ordering partition. In one cycle the ack-to-release loop
decodes the entry, decrements its count, detects completion, picks the oldest
complete entry by age matrix and updates its state. A transaction is
complete when its acks are in and, unless they name a forward, its memory
data is in the line buffer. The ordering partition reports memory arrival
per line once both beats are written. A forward needs no report, because
the slice passes its beats on as it takes them, and the ordering partition
reads a release out only once no forward beat of its line waits to be
written.

At release the entry is freed, or, when its wait queue is not empty, it
keeps its address and list and its head is read into the slice's staging
register. The head waits there until the issue arbiter grants it, which in
A0 happens ahead of any new request. The line stays in the ordering
partition until it has been read out and its memory read is complete, and
then returns to its slice's pool.

The ordering partition keeps one release queue per slice and reads released
lines out to ``mesh_dat``, two beats each. A line belongs to one slice, so
keeping order within each slice's queue keeps order per line. Memory reads
carry a one-bit epoch in their tag, which changes at every reset, and beats
of an older epoch or for a line with no read outstanding are dropped. The
same bit is part of every tracker ID, so the top drops acks and forwards of
transactions accepted before the last reset.

Pipeline and latency
====================

The edge at which the request or the last ack is transferred is edge 0.
Each step loads its register at the edge given.

.. list-table:: Uncontested request to decision
   :header-rows: 1
   :widths: 8 72 20

   * - step
     - stage
     - loads at edge
   * - 1
     - top intake register
     - 0
   * - 2
     - slice input register (skid buffer)
     - 1
   * - 3
     - address match, entry, node and line pick, with the bypass of step 4
     - 2
   * - 4
     - issue arbiter and NACK decision into the slice ``dec`` register
     - 3
   * - 5
     - top decision input register (skid buffer)
     - 4
   * - 6
     - top response register, drives ``mesh_rsp``
     - 5

.. list-table:: Last conflict ack to first data beat
   :header-rows: 1
   :widths: 8 72 20

   * - step
     - stage
     - loads at edge
   * - 1
     - top snoop register
     - 0
   * - 2
     - slice input register
     - 1
   * - 3
     - ack-to-release loop and payload read address
     - 2
   * - 4
     - payload data into the ``rel`` register
     - 3
   * - 5
     - ordering release queue, bypassed when empty
     - 4
   * - 6
     - line-buffer read address
     - 5
   * - 7
     - line-buffer data into the ``rsp`` register
     - 6
   * - 8
     - top output register, drives ``mesh_dat``
     - 7

The header is valid at edge 6 against a limit of 7, and the first data beat
at edge 8 against a limit of 9, so both paths keep a spare cycle. The top
registers the decisions as they enter, because the response merge's grant
logic behind a partition port and a long wire missed the clock at placement.
If the loop and the payload read address do not fit one cycle, the payload
read moves to step 4 and takes the data path's spare cycle. The measurement
and its conditions are given in the CEYHAN-HA interface, Latency and
throughput.

The intake takes one request a cycle and the response channel issues one
header a cycle. The data channel carries one 256-bit beat a cycle, which is
32 bytes every 1.111 ns, or 28.8 GB/s, and one 64-byte line every two
cycles.

Memories
========

.. list-table::
   :header-rows: 1
   :widths: 22 8 22 12 36

   * - macro
     - count
     - size (um)
     - area (um2)
     - use
   * - ``fakeregfile_32x46``
     - 4
     - 6.080 x 16.800
     - 102.1
     - payload, one row per entry
   * - ``fakeram_256x64``
     - 4
     - 16.720 x 42.000
     - 702.2
     - wait-queue nodes
   * - ``fakeregfile_128x64``
     - 8
     - 8.360 x 33.600
     - 280.9
     - line buffer, four macros a bank

The payload macro holds for each entry the requester (11 bits), transaction
ID (16), opcode (4), expected ack count (5), line index (5) and QoS (4), 45
bits of its 46. Its write port serves allocation and its read port serves
release. The source flag is set by acks after the row has been written, so it
is kept in the entry's flops, and bit 45 is not used. With ``ENTRIES`` above
32, rows 32 and up are kept in flops.

The wait-queue macro is single-port. A node holds an 8-bit next pointer and
the 56 kept request bits, and the lists are described in the CEYHAN-HA
interface, Wait queues. Head, tail and count of each list are in the entry's
flops, and the free nodes in a 256-bit bitmap.

The line buffer has two banks of four ``fakeregfile_128x64`` macros, 256
bits a bank word. Beat b of line L is in bank b at address L, so each bank
takes one write and gives one read a cycle. Memory data has write priority
because it cannot be held back. Forward data waits in a skid buffer and
holds back its slice's forward port, and through it ``mesh_snp_ready``.

Both clocks of each two-port macro are ``clk``. Every macro is instantiated
behind a wrapper and has a behavioural model of its own under the kit's
module and pin names, because the kit's models have wrong or missing ports.
In the models a read of a ``fakeregfile`` during a write to the same
address returns the old data, and the RTL does not rely on write-through. The
read data of ``fakeram_256x64`` appears the cycle after a read with
``ce_in`` high and ``we_in`` low, and it holds its previous value when
``ce_in`` is low and on a write cycle. The macros have only a typical timing
view, so their timing figures are estimates.

Clocks, reset and modes
=======================

.. list-table::
   :header-rows: 1
   :widths: 14 40 22 24

   * - clock
     - source
     - functional
     - scan shift
   * - ``clk``
     - port, north edge, centre
     - 1.111 ns
     - 10 ns
   * - ``clk_csr``
     - clock gate in the CSR block, enable ``csr_phase``, test enable ``scan_en``
     - 2.222 ns, generated with edges 1, 2 and 5 of ``clk``
     - the gate passes ``clk``

The uncertainty is 33 ps for setup and 8 ps for hold in both modes. The
derates are 5% early and late on cells and nets, and 10% on the SRAMs.

``clk_csr`` follows the phase of the SoC's 450 MHz clock because its enable,
``csr_phase``, comes from the SoC. It shares the tree of ``clk``, so the two
clocks are synchronous and every crossing between them is timed.
``csr_phase`` runs through reset, so the CSR flops get edges and reset
synchronously. Configuration from the CSR block is retimed into the ``clk``
domain before it leaves the block, so both partitions see only ``clk``.
Status from the core is registered on ``clk`` and its events are held for two
core cycles or counted, so every CSR edge sees each.

Clock tree
----------

Each level's tree is built of ``BUFx12`` buffers over M5. The SRAM clock pins
and the spare clock gates leave the clock net while the tree is built and
then join the leaf net of the nearest free-running flop, so that the SRAMs
are clocked with the flops and not on a macro tree of their own. At the top,
each partition's clock pin is fed by a chain of its own from a trunk buffer
beside the clock port, along the north band and the channel in front of the
pin, with buffers at most 80 um apart. The chain is padded at the pin until
the pin's arrival plus the mean arrival of the partition's registers at SS
meets the mean arrival at the top's flops, so the flops on both sides of
every partition port are clocked together. The views stage writes that mean
for each corner beside the timing model. Run R6 aimed at the model's clock
tree path instead, which is the latest register's (52 ps after the mean in
``ha_order`` and 29 ps in the slice), and flat timing then found the
partitions' registers 16 to 42 ps ahead of the top's at SS. Aimed at the
mean, single registers behind a pin can still be early. In run R9 the
request skid register of ``u_slice3`` was clocked 46.6 ps ahead of the
intake register that feeds it, and the path met setup through the view but
missed it flat by 15.3 ps. The top's finish stage therefore times the whole
agent flat and swaps the top's cells on every path with less than 10 ps of
setup at SS to SLVT of the same footprint.

At the top, the registers lie in the bands, which are cut into segments of
at most 60 um, each with a tap at its registers' middle fed by a buffer chain
from a root buffer at the clock port. A leaf net spans at most 20 um. Each
clock gate hangs on a buffer of its own, fed from the chain ahead of its
segment's tap, and each spare cluster's flop and clock gate hang on a buffer
of their own beside the cluster. Once the gated trees are built, every
segment tap and every clock gate is padded one buffer at a time until the
mean arrival of its registers is within 10 ps of the latest, so a gate's
registers no longer follow the padding of the segment it stands in. The last
pad can overshoot the latest by up to one buffer delay, which the clock
skew check at sign-off bounds. Spare clusters within 25 um of a register on
``clk_csr`` hang on that clock's leaves, so that an ECO in the CSR block has
flops on its own clock.

With both corners loaded, the divided clock ``clk_csr`` takes the slow
corner's latency up to its gate at the fast corner too, which makes hold
into ``clk_csr`` look worse and hold out of it look better than it is. The
flow's two-corner sessions therefore leave hold into ``clk_csr`` alone, and
right after the tree a session with the fast corner alone repairs every hold
path of the functional constraints, with ``scan_en`` left free so that the
shift paths are included, those into and out of ``clk_csr`` among them.
The registers that capture an input port are repaired in that session with
25 ps more hold uncertainty. Their launch counts from one register near the
mean, mostly on another branch of the tree, and in run R6 routing took 25 ps
of hold from them (``mem_dat_valid`` into the epoch filter). Setup at the
slow corner is repaired again at global route.

``rst_n`` is the only reset and the only asynchronous input. The top
synchronizes it with two flops and one distribution register, and every flop
resets synchronously because ASAP7 scan flops have no asynchronous reset.
Both clock domains reset together. The reset rules at the ports are given in
the CEYHAN-HA interface, Reset.

The modes are functional and scan shift. Scan has ``scan_en``,
``scan_in[7:0]`` and ``scan_out[7:0]`` at the top and ``scan_in[3:0]`` and
``scan_out[3:0]`` on each partition. Flops are swapped to ``SDFH`` cells after
floorplan and stitched by location after global placement, and the top joins
the partition chains into its eight (see CEYHAN-HA integration notes, Scan).

Floorplan
=========

The outline is 430 by 205 um, about 2 to 1, with the long side north. A
5 um margin on every edge holds the pins and the core boundary, and the core
is filled by the bands, partitions and channels. The core ends at the east
edge of the east column. Rows in the 5 um margin beyond it would hold one
M9 strap of the 5.6 um pitch at most, and the grid generator could not join
the other rail's M6 straps there to the mesh.

::

   north  mesh_req  mesh_snp  clk  mesh_rsp  mesh_dat  (centred)
   +----+---------------------------------------------------------------+
   |    | north band, 25 um                                             |
   | w  +-----------------+----+---------------+----+-------------------+
   | e  | u_slice0 (R0)   |    |               |    | u_slice2 (MY)     |
   | s  | 138 x 74 um     | 12 | u_order (R0)  | 12 | 138 x 74 um       |
   | t  +-----------------+ um | 108 x 160 um  | um +-------------------+
   |    | channel 12 um   |    |               |    | channel 12 um     |
   | b  +-----------------+    |               |    +-------------------+
   | a  | u_slice1 (R0)   |    |               |    | u_slice3 (MY)     |
   | n  | 138 x 74 um     |    |               |    | 138 x 74 um       |
   | d  +-----------------+----+---------------+----+-------------------+
   |    | south band, 10 um                                             |
   +----+---------------------------------------------------------------+
   south  mem_req  mem_dat  (centred under u_order)
   west band, 12 um

The slices on the east are mirrored (MY), so every slice has its inner edge
towards ``u_order``. Forward beats, releases and arrival events leave each
slice by its inner edge and cross one 12 um channel straight into the facing
edge of ``u_order`` on horizontal layers, so the four 256-bit forward buses
need no M7. Memory data enters the south edge of ``u_order`` from the south
band, and data responses leave its north edge into the north band.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - partition
     - edge
     - ports
   * - ``ha_slice``
     - north
     - ``req``, ``snp``, ``dec``, ``cfg``, ``sts``, ``clk``, ``rst_n``, ``scan``
   * - ``ha_slice``
     - inner (east in R0)
     - ``fwd``, ``rel``, ``ord``
   * - ``ha_slice``
     - south
     - ``mrq``
   * - ``ha_order``
     - west
     - ``fwd0``, ``fwd1``, ``rel0``, ``rel1``, ``ord0``, ``ord1``, each facing its slice
   * - ``ha_order``
     - east
     - ``fwd2``, ``fwd3``, ``rel2``, ``rel3``, ``ord2``, ``ord3``, each facing its slice
   * - ``ha_order``
     - south
     - ``mdat``
   * - ``ha_order``
     - north
     - ``rsp``, ``clk``, ``rst_n``, ``scan``

Over a partition the top has only M7, which is vertical and has two tracks
in three free. It carries the feeds of ``u_slice1`` and ``u_slice3`` from the
north band over ``u_slice0`` and ``u_slice2``, and the memory reads of
``u_slice0`` and ``u_slice2`` over ``u_slice1`` and ``u_slice3`` to the south
band. Everything that runs east and west stays in the bands and channels. The
channels are straight and 12 um wide, and the top's cells (repeaters,
pipeline flops and spares) are placed in the bands and channels.

The macros' pins are on their left edge on M4 and need about five hold
buffers an input, so every macro faces its pin edge to the logic that drives
it, with orientations R0 and MY only. In each slice the wait-queue macro stands
at the outer edge, mirrored so that its pins face inward, and the payload
macro stands in the corner of the inner and south edges next to the ``rel``
pins, with its pin edge towards the logic. In ``u_order`` the eight macros
stand in two rows of four, bank 0 in the south row and bank 1 in the north
row, paired back to back so that each pin edge faces a column of logic.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 12 10 78

   * - edge
     - pins
     - order
   * - north
     - 724
     - west to east ``mesh_req`` (114), ``mesh_snp`` (269), ``clk``, ``mesh_rsp`` (43), ``mesh_dat`` (297), centred on the edge
   * - south
     - 338
     - west to east ``mem_req`` (72), ``mem_dat`` (266), centred under ``u_order``
   * - west
     - 125
     - north to south AXI4-Lite (106), ``csr_phase``, ``rst_n``, ``scan_en``, ``scan_in`` (8), ``scan_out`` (8)
   * - east
     - 0
     - 

On the north edge each channel runs valid, ready, then header and data from
bit 0 upward, and the mesh stop is given the same order. On the south and
west edges the ports of a group run in alphabetical order of their names,
each bus from bit 0 upward. The pin order of each level, generated from its
routed DEF, is kept in ``doc/pins`` and is a hand-off view.

Layers
------

The partitions route M1 to M6 and have their power pins on M6. The top
routes M1 to M7. Every third M7 track is blocked over the whole outline,
partitions included, for the SoC's ring wiring to the neighbouring agents.
The tracks are counted from the west edge of the outline, starting with the
first, so the blocked tracks lie at 0.016 + 0.192 k um from that edge. No
M7 shape of the top (signal or supply wire, via enclosure or pin) may come
closer to a blocked track than the minimum M7 spacing to a minimum-width wire
on it. M8 and M9 carry only power.

Power grid and IR drop
======================

The partitions have M1 and M2 rails and M5 and M6 straps, with their power
pins on the M6 straps. The top has the same rails and straps in its bands and
channels, and a VDD and VSS mesh on M8 and M9 over the whole outline. The
SoC's bumps land on M9, VDD and VSS each on a 50 um grid with 16 um pads.

The top's grid is sized for ``u_order``, which draws the densest current:
72.9 mW over 108 by 160 um, or 6 mA per 1000 um2 at 0.7 V. Its current
runs down from a pad on the pad's M9 straps, along M8, and down to the
partition's M6 pins. The two lateral runs are each at most 17 um, from a pad
edge to the middle between pads. A sheet of resistance R carrying current
density J over a run L drops J R L2 / 2. The sheet resistances are those of
the extraction rules (0.401 ohm per square on M7 to M9), and static IR drop
is judged at the typical corner, 0.7 V. Near an edge of a partition, where
the pads fall on one side only, the run can be longer, so the estimate is
checked by analysis with the sources at the bump positions.

.. list-table::
   :header-rows: 1
   :widths: 14 40 24 22

   * - layer
     - straps (each rail)
     - sheet along the run
     - drop at ``u_order``
   * - M9
     - 1.8 um at 5.6 um over the outline, two or three under each pad, vertical
     - 3.7 ohm (three straps carry a 50 um column)
     - 3.2 mV (4.8 mV with two)
   * - M8
     - over a partition, 0.48 um directly above each M6 pin strap, every 5.4 um; in the bands, 1.8 um at 5.6 um
     - 4.5 ohm
     - 3.9 mV
   * - M7
     - 0.032 um pairs on the free tracks, every 2.688 um over a partition and every 5.376 um in the bands
     - none (via stacks only)
     - 0.4 mV
   * - total
     -
     -
     - 7.5 mV, 1.1% of 0.7 V (9.1 mV with two M9 straps)

Over a partition each M8 strap lies over the M6 pin strap of its rail, and
the M7 straps join the two at every crossing with stacked V6 and V7 cuts, so
the current passes straight down and none of it runs along M7. An M8 strap
is 0.48 um wide at most, since a wider one needs 0.5 um of spacing and the
partition's VSS and VDD pins are 0.096 um apart. In run R5 the top joined
the partitions' M6 pins through M7 straps 32 nm wide that carried the current
up to 12.5 um from M8 straps 25 um apart, and dropped 9.17%.

No M7 shape of the grid stands on a blocked track. The grid stage checks
that and that every M6 pin strap of every partition has an M8 strap of its
rail above it, and stops otherwise.

The partition grids end at the partitions' edges, and a core M8 strap in a
band stops 1 um short of the next partition, where a core M9 strap may
overlap it by a few nanometres only. The grid generator still puts an M8 to
M9 via array into such a sliver, with cuts that stick out of the M9 strap
(run R7: 137 cuts west of ``u_slice2``, each a DRC fault). The grid stage
removes every M8 to M9 via with a cut that one strap of its net on M8 and
one on M9 do not both contain. Such a via carries no current worth keeping:
the same M8 strap meets the next M9 strap of its rail 5.6 um away. The
stage stops instead of removing a via whose M8 strap would be left with no
other via to M9, and it lists every via that it removes.

For IR analysis the SRAMs are taken at 1.5 mW per ``fakeram_256x64``,
1.2 mW per ``fakeregfile_128x64`` and 0.6 mW per ``fakeregfile_32x46``, and
the logic at the activity of the sustained workload run. The static IR limit
of 3% per rail is shared out between the levels, since their drops add.

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - level
     - share
     - at 0.63 V
     - SRAM power
   * - top grid (M8, M9, bands)
     - 2.4%
     - 15.1 mV
     - 
   * - each partition
     - 0.6%
     - 3.8 mV
     - slice 2.1 mW, ``u_order`` 9.6 mW
   * - total
     - 3.0%
     - 18.9 mV
     - 18.0 mW (28.6 mA)

Sizes and margins
=================

The cell areas below use 0.09 um2 for the average ASAP7 cell. This is a first
estimate, which leaves out that a scan flop (``SDFHx1``) takes 0.365 um2 and
that each macro input needs hold buffers. The partition sizes are set again
from the measured cell areas after the first synthesis, and the outline with
them.

.. list-table:: Partition areas at 52% utilization
   :header-rows: 1
   :widths: 36 32 32

   * - 
     - slice
     - ``u_order``
   * - cells (estimate)
     - 21,000
     - 19,000
   * - cell area at 0.09 um2
     - 1,890 um2
     - 1,710 um2
   * - macros
     - 102.1 + 702.2 = 804.4 um2
     - 8 x 280.9 = 2,247.2 um2
   * - cells and macros
     - 2,694.4 um2
     - 3,957.2 um2
   * - area at 52%
     - 2,694.4 / 0.52 = 5,182 um2
     - 3,957.2 / 0.52 = 7,610 um2
   * - planned outline
     - 120 x 60 = 7,200 um2
     - 76 x 132 = 10,032 um2
   * - average cell that fills it to 52%
     - (3,744 − 804) / 21,000 = 0.140 um2
     - (5,217 − 2,247) / 19,000 = 0.156 um2

The planned outlines therefore hold the estimated cells at 52% when the
average cell takes 0.140 um2 in a slice and 0.156 um2 in ``u_order``. After
the first synthesis each partition is resized so that its placed cells, taps
and macros fill 52% of its core once routed. From synthesis to placement the cell area
grows by the scan flops, tie cells, spares and repair buffers, by 15% in the
slice and 19% in ``u_order``. The slice height stays at half of the
``u_order`` height less the 12 um channel, and is chosen so that the top
comes out near 2 to 1.

.. list-table:: Measured sizes
   :header-rows: 1
   :widths: 28 18 27 27

   * - 
     - estimate
     - measured
     - outline from it
   * - slice cells, 32 entries
     - 21,000
     - 30,930
     - 
   * - slice cells, 24 entries
     - 
     - 25,931
     - 131.4 x 74 um
   * - slice cell area, synthesis and placed
     - 1,890 um2
     - 3,471 and 4,002 um2
     - 
   * - slice utilization, placed
     - 52%
     - 52.1%
     - 
   * - ``u_order`` cells
     - 19,000
     - 35,964
     - 99.6 x 160 um
   * - ``u_order`` cell area, synthesis and placed
     - 1,710 um2
     - 4,719 and 5,628 um2
     - 
   * - ``u_order`` utilization, placed
     - 52%
     - 51.8%
     - 
   * - utilization routed (run R2), slice and ``u_order``
     - 52%
     - 55.7% and 57.3% (global route)
     - 138 x 74 um and 108 x 160 um
   * - top cells of its own
     - 10,000
     - 14,779
     - 408.4 x 205 um
   * - ``ENTRIES``
     - 32
     - 24
     - 

Every level has more cells than its estimate, the slice 23% more even at the
smallest legal ``ENTRIES``, ``u_order`` 89% more and the top 48% more, so the
agent has 4 x 25,931 + 35,964 + 14,779 = 154,467 cells. The outlines follow
the measured cells, and no function was added or removed to meet an
estimate. ``u_order`` had 34,741 cells at its first synthesis, before its
reset input got a register of its own, and the top 14,359, before its reset
copies, AXI outputs and memory request ready were reworked for timing.

Outline
-------

The core width is the west band, two slices, ``u_order`` and two channels,
12 + 138 + 12 + 108 + 12 + 138 = 420 um. The core height is the south
band, two slices, one channel and the north band,
10 + 74 + 12 + 74 + 25 = 195 um, and ``u_order`` fills 74 + 12 + 74 = 160 um
of it. With the 5 um margin the outline is 430 by 205 um (88,150 um2), 2.10
to 1. The bands and channels have 81,900 − 4 x 10,212 − 17,280 = 23,772 um2,
against 1,941 um2 for the top's own cells at synthesis. The partitions are
placed on their pin grid, which can narrow a channel by up to 0.05 um but
never widens it.

North band
----------

Every partition input that the top's logic drives has a ``BUFx4`` of its
own, placed 2.5 um outside the pin in the band or channel in front of it.
The partition's timing view is written with a ``BUFx2`` at each input and
has scalar setup and hold constraints, so it holds only for a pin that sees
a slew as sharp as that. Without the buffer, a snoop data net of 125.9 fF
reached ``u_slice3`` at 1306 ps in run R5, which flat timing showed as a
setup miss of 239 ps that the top's own run could not see. The net from the
top's register to the branch buffers is repaired like any other for slew,
capacitance and setup, and setup repair at the top keeps the branch buffers.

The detailed route can still take such a net a long way round. In runs R7
and R8 the global router sent two nets from ``BUFx24`` wire buffers to
branch buffers in the channel between the east slices about 230 um through
the north band and the channel east of ``u_order``, on M2 to M4, and their
loads saw 415 and 391 ps at SS against the 320 ps limit. ``repair_design``
judges a wire by its own estimate of the route, which is shorter, and left
both. The top's ECO stage therefore reads the routed wires' extracted
parasitics, and each two-pin net that is still over its slew limit after
``repair_design`` gets a copy of its driver's cell at the point half way
along its routed path from driver to load; both halves are routed again in
the stage's one router session. On the R8 route that placed two buffers in
the channel east of ``u_order``, and the four pins read 49 to 114 ps at
global route.

The north band carries the snoop bus to both slice columns. A cut of the band
over ``u_order`` carries about 116 request nets, 272 snoop nets and 80
decision header nets (CEYHAN-HA design review, DR-9), and the status and
configuration of the two east slices, 2 x 19 = 38 nets, 506 in all. The
horizontal routing layers above the cell rows are M4 (0.048 um pitch) and M6
(0.064 um pitch).

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - band height
     - M4 tracks
     - M6 tracks
     - usable (75%)
     - demand
   * - 15 um
     - 312
     - 234
     - 410
     - 123%
   * - 25 um
     - 520
     - 390
     - 682
     - 74%

A quarter of the tracks is left for the M6 straps, vias and pin access, so
the 25 um band carries its nets with 26% of the usable tracks to spare.

M7
--

About 6,719 M7 tracks cross the outline at 0.064 um pitch, and 2,240 of
them are blocked. Over one slice, 138 um wide, 2,156 tracks cross and 1,437
are free. The feeds of ``u_slice1`` over ``u_slice0`` are its north-edge
ports, 105 request, 266 snoop, 40 decision, 19 status and configuration and
11 clock, reset and scan nets, 441 in all, which take 31% of the free tracks.
The 69 memory read nets of ``u_slice0`` over ``u_slice1`` take 5%.

Port budgets
------------

Budgets are external delays against the mean clock arrival, with a minimum
of 0. Inputs are driven by ``BUFx2_ASAP7_75t_R`` and outputs carry 5 fF. What
is left inside holds the route between the pin and the port register in its
band and that register's setup or clock-to-output time.

.. list-table::
   :header-rows: 1
   :widths: 30 12 12 14 16 16

   * - ports
     - clock
     - period (ps)
     - external (ps)
     - inside (ps)
     - after 5% derate (ps)
   * - ``mesh_*``
     - ``clk``
     - 1,111
     - 500
     - 1,111 − 500 − 33 = 578
     - 550
   * - ``mem_*``
     - ``clk``
     - 1,111
     - 610
     - 1,111 − 610 − 33 = 468
     - 445
   * - ``axi_*``
     - ``clk_csr``
     - 2,222
     - 890
     - 2,222 − 890 − 33 = 1,299
     - 1,237
   * - ``csr_phase``, ``rst_n``, ``scan_*``
     - ``clk``
     - 1,111
     - 500
     - 578
     - 550
   * - every port in scan shift
     - ``clk``
     - 10,000
     - 4,000
     - 5,967
     - 5,683

The port registers of the mesh and memory interfaces are placed in the
north and south bands next to their pins. The ``csr_phase`` path ends at the
enable of the clock gate, whose setup time comes out of its 578 ps.

Partition port budgets
----------------------

Outside every partition port there is one flop of the top or of the other
partition, at most two gates and a repeated route. The longest route runs
from the intake in the centre of the north band to ``u_slice1`` or
``u_slice3``, about 128 um along the band and 86 um down M7, 214 um in all.
It is taken as 200 um, and the 14 um beyond that, about 11 ps, comes out of
the margin. At SS with the derates the outside takes 70 ps for the flop's
clock-to-output, 70 ps for two gates, 160 ps for the route and 50 ps for the
difference in clock arrival between the levels. With 100 ps of margin that
is 70 + 70 + 160 + 50 + 100 = 450 ps, which every partition port gets as its
external delay (minimum 0) in the partition's own constraints. Inside the
partition 1,111 − 450 − 33 = 628 ps remain for at most two gates and the
port flop. A path between a slice and ``u_order`` crosses one straight 12 um
channel, well inside the 160 ps allowed for the route.

Latency and bandwidth
---------------------

The decision takes six register steps against a limit of seven, and the
ack-to-data path eight against nine (see Pipeline and latency). The data
channel moves 256 bits = 32 bytes a cycle, and 32 bytes / 1.111 ns =
28.8 GB/s. The line buffer keeps up because memory beats take at most one
write a cycle in one bank, forward beats take the write slots left, and the
read-out takes one read a cycle in alternating banks. A release waits for
the forward beats of its own line, and for one cycle at the head of an empty
queue while its slice's skid buffer holds a beat. In a steady stream of
lines that cycle falls on the second beat of the line before.

Spare cells
===========

Each level has spares for at least 2% of its instances, in clusters of seven
kinds: NAND2, NOR2, INV, AOI22, MUX2, ``SDFH`` scan flop and clock gate.
ASAP7 has no MUX2 cell, so ``AO22x1`` stands for it, with the cluster's INV
for the select. Every standard cell has each kind within 20 um, which sets
the number of clusters, and the 2% sets the cells in each. Spare flops have
their clocks on the tree and sit in the scan chains with D tied off, so an
ECO connects only their data pins. Near the CSR block they hang on
``clk_csr`` leaves.

.. list-table:: Spare cells, first estimate
   :header-rows: 1
   :widths: 16 36 20 28

   * - level
     - clusters
     - cells
     - share of instances
   * - slice
     - 4 x 4 grid at 30 x 15 um, farthest cell 16.8 um
     - 16 x 28 = 448
     - 448 / 21,448 = 2.1%
   * - ``u_order``
     - 3 x 5 grid at 25 x 26 um between the macros, farthest cell 18.3 um
     - 15 x 28 = 420
     - 420 / 19,420 = 2.2%
   * - top
     - about 43 along the bands and channels, at most 30 um apart in the north band and 38 um elsewhere
     - 43 x 7 = 301
     - 301 / 10,301 = 2.9%

A cluster of 28 has four cells of each kind. In the slice one cluster lies
within 10 um of the issue arbiter for the A1 change.

The top adds a bank of eight clusters at the CSR read-data register
(``u_csr.axi_rdata``), where every new CSR field lands, since the register
map reserves STICKY bits 7 to 4 for the next stepping. Its sites lie 6 um
apart in x and 3 um in y round the register's mean position after global
placement, and its flops and clock gates hang on the register's own clock
where that is a clock root. On run R9's top, built without the bank, the
lattice left seven spares of each kind within 40 um of that register, and
the A1 change needs 8 flops and 45 gates there.

A1 respin
=========

A1 is the next stepping and a metal-only respin of two changes. Both A0 and
A1 are delivered.

.. list-table::
   :header-rows: 1
   :widths: 12 48 40

   * - change
     - function
     - resources
   * - 1, all four slices
     - a waiting new request wins the issue arbiter once after four consecutive grants of woken heads
     - about 3 flops and 20 gates, on the match-to-issue path
   * - 2, top
     - sticky per-slice flag in STICKY bits 7 to 4, set when the slice NACKs a request while it has no free wait-queue node, write one to clear
     - about 4 flops and 25 gates, near the CSR block

In A0 the last gate of the slice's issue select is a kept ``AO22`` whose A1
term is tied inactive, so change 1 only drives that term and adds no gate in
series on the select. The wake count is taken from the registered grant, so
its flops and gates stay off the select path. The woken head waits in its
staging register when it loses, so nothing is lost. For change 2, A0 already
brings each slice's wait-queue full flag and NACK event into the CSR block and
reads bits 7 to 4 of STICKY as zero.

Change 1 adds three flops to ``ha_slice``: the wake count (``wake_count``,
two bits) and the turn flag (``new_turn``), which drives the kept
``AO22``'s B term. Change 2 adds eight flops to the CSR block ``u_csr``,
four more than the requirement's estimate: ``sticky_q[7:4]`` and
``w_data_upper_q[3:0]``, which holds write data bits 7 to 4 until the write
address is in, as ``w_data_q`` does for the bits that A0 reads. Each sticky
bit is set from the held wait-queue event that A0 already keeps
(``u_status.wq_hold_q``). The A1 RTL and bench changes are
``eco/a1/rtl.patch`` and ``eco/a1/tb.patch``, and ``make a1-sources`` writes
the patched copy to ``build/a1``.

A1 is a script per level on the routed A0 database, with the RTL change as a
patch in ``eco/`` that make applies to a copy. Only spare cells are
connected, and nothing is added, moved or resized. New flops take existing
clock leaves and join existing scan chains. The A1 configurations hold
placement and base layers with ``[frozen]``, and a KLayout XOR of every layer
below M1 against A0 must be empty. The ECO script is tried first on a trial
copy of the A0 database.

A1 ECO stage
------------

``make eco-a1-LEVEL`` builds a level's A1 database, GDS and views from its
routed A0 database under ``build/a1_flow``. The A1 RTL is synthesized as A0
was. Its netlist and the routed A0 netlist are then simulated together on
4,096 random words, with ports, registers and macros matched by name, and
the pins of registers, macros and named cells whose values differ are the
patch's targets. In the slice the only target is the B2 pin of the kept
``AO22``. A register that synthesis renamed is matched by its data input.

The cone of each target and of each added register's data pin is cut at the
first nets that the A0 layout already carries, each confirmed on a second set
of words. Among equal nets the stage takes one whose setup slack stays above
40 ps with the extra load, then the earliest, then the shortest, because a
net that the patch loads is routed again whole. The cut cone is mapped by
ABC onto the five spare kinds, each gate takes the nearest free spare of its
kind, and each added register takes the nearest spare flop on the same clock
source, so it stays on its clock leaf and in its scan chain. Where one added
register alone changes a target, the routed net is kept and ORed with that
register under the condition in which it is seen, an AND of at most four
routed nets. The routed A0 netlist with the new connections is simulated
again against the A1 netlist before the database is touched.

ABC maps as if every input arrived at once. In the slice the cone's latest
input is the issue select's buffered net, which the A0 layout reads at
822 ps of the 1,111 ps cycle, and mapped whole the cone put seven spare
gates in series behind it (run R14: -142.5 ps at SS). The slice's patch
therefore splits each output on its latest input: where the output is
constant whenever that input is at one value, the input enters one last
gate (a NOR2 or NAND2, with an inverter for the other polarity), and ABC
maps only the other cofactor; otherwise the output is a NAND2 multiplexer
of both. A cofactor counts as constant where ABC reduces it to one, or
where the 4,096 words never show it otherwise, since the inputs are nets of
one design (the A0 select implies the head term that the cone reads too).
A form taken from the words rests on the simulation after mapping and on
sign-off's equivalence check, which compares the A1 layout's netlist with
the resynthesised A1 netlist register by register.

The connections are made on the A0 database. The changed nets (the patch's
own, the cut nets and the spares' tie nets) are routed in a scratch session
read from the DEF, in which every other net within 8 um of them is held as
special wiring, and their routes are spliced into the patched DEF, from
which the A1 database is read. Every other wire keeps its shape. A spare
whose pin the router leaves a marker on is given up, and the patch is made
again without it, up to three times.

On the top, a routed net that the patch only loads keeps its A0 wiring: in
the scratch session its new pins move to a branch net whose block pin is
drawn over one straight wire of the kept net (on M2 or M3 only where it is
3 to 6 um nearer than one higher up),
and the splice adds the branch's route to the kept net. The router sees the
branch and the kept net as two nets, so where the branch's route meets the
kept wire it reports a marker between them. Such a marker is a join, not a
fault: the stage counts joins apart and fails on any other marker, and
sign-off DRC reads the spliced layout, in which the two are one net.

Change 2 needs spare flops clocked by the CSR clock gate
(``u_csr.u_csr_gate``) within reach of ``u_csr``. A spare flop on another
clock may move its clock pin onto the nearest spare leaf of that clock. The
top's patch also takes, among equal routed nets, one with a pin near the
targets first, maps with ABC's area mapper as well, and lets NAND2, NOR2 and
AOI22 spares stand in for an inverter (inputs joined) and AOI22 for NAND2 (B
pair left on the tie-low net) or NOR2 (each pair joined). On run R9's top
that took the change from 58 gates, five of them beside the AXI write-valid
input 180 um away, to 45 gates within 70 um of the targets.

Protocol model checking
=======================

The protocol is model-checked before the RTL, with two Murphi models at the
smallest size at which requests collide. The message model
treats a message that a state does not expect as an error. The pipeline
model follows the slice's decision and release pipeline cycle by cycle, with
all its tables and only the stalls and bypasses stated here. Both check
ownership, data, order and deadlock. ``make model`` runs them with rumur
outside CI. Their sizes, what they leave out, the decisions their writer
made and their results are given in Protocol models, and each
counterexample becomes a test in the benches.

Verification
============

The slice and ordering partitions have their own testbenches
(``tb/ha_slice_tb.sv`` and ``tb/ha_order_tb.sv``). The self-checking top
testbench (``tb/ha_top_tb.sv``) is written from the CEYHAN-HA interface
against a reference model in Python. One of its runs is the sustained
workload, which gives the throughput figures and the activity for power. The
tests and runs that cover the findings of the design review are listed in
the CEYHAN-HA design review.

The project's own scripts measure what the sign-off command does not: the
SLVT share (at most 35% of cells at each level), the partitions'
utilization, the spare count, kinds and 20 um reach, the M7 blockage and
the M7 shapes clear of it, flat timing of the whole agent in both modes and
both corners, clock skew and insertion delay, IR
drop added across the levels, the A0 to A1 XOR, a scan shift simulation
through every chain, and a four-state simulation in which no control output
is unknown after reset.
