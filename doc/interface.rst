===================
CEYHAN-HA interface
===================

The home agent is seen through three groups of ports. The mesh channels on
the north edge carry requests and snoop responses in, and decision headers
and data responses out. The memory channels on the south edge carry reads
out and data beats in. An AXI4-Lite slave on the west edge gives access to
the control and status registers. Every port is synchronous to ``clk``
except the AXI ports, which transfer on ``clk_csr``, and ``rst_n``, which is
asynchronous. This document gives every rule that can be seen at the ports
of ``ha_top`` and at the ports of its two partitions, ``ha_slice`` and
``ha_order``. The floorplan, clocking and budgets are in the CEYHAN-HA plan.

Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 22 6 8 8 56

   * - port
     - dir
     - width
     - edge
     - function
   * - ``clk``
     - in
     - 1
     - north
     - core clock, 900 MHz
   * - ``rst_n``
     - in
     - 1
     - west
     - reset, asynchronous, active low
   * - ``csr_phase``
     - in
     - 1
     - west
     - high in the core cycle before each ``clk_csr`` rising edge
   * - ``scan_en``
     - in
     - 1
     - west
     - scan shift enable, low in functional mode
   * - ``scan_in``
     - in
     - 8
     - west
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - west
     - scan chain outputs
   * - ``mesh_req_valid``, ``mesh_req_ready``
     - in, out
     - 1, 1
     - north
     - request handshake
   * - ``mesh_req_data``
     - in
     - 112
     - north
     - request (see Requests)
   * - ``mesh_snp_valid``, ``mesh_snp_ready``
     - in, out
     - 1, 1
     - north
     - snoop response and conflict ack handshake
   * - ``mesh_snp_hdr``
     - in
     - 11
     - north
     - snoop header (see Snoop responses and conflict acks)
   * - ``mesh_snp_data``
     - in
     - 256
     - north
     - forward data beat
   * - ``mesh_rsp_valid``, ``mesh_rsp_ready``
     - out, in
     - 1, 1
     - north
     - decision header handshake
   * - ``mesh_rsp_hdr``
     - out
     - 41
     - north
     - decision header (see Decisions)
   * - ``mesh_dat_valid``, ``mesh_dat_ready``
     - out, in
     - 1, 1
     - north
     - data response handshake
   * - ``mesh_dat_hdr``
     - out
     - 39
     - north
     - data response header (see Data responses)
   * - ``mesh_dat_data``
     - out
     - 256
     - north
     - data beat
   * - ``mem_req_valid``, ``mem_req_ready``
     - out, in
     - 1, 1
     - south
     - memory read handshake
   * - ``mem_req_addr``
     - out
     - 46
     - south
     - line address
   * - ``mem_req_tag``
     - out
     - 8
     - south
     - read tag (see Memory reads)
   * - ``mem_req_attr``
     - out
     - 16
     - south
     - memory attributes, copied from the request
   * - ``mem_dat_valid``
     - in
     - 1
     - south
     - memory beat valid, no ready
   * - ``mem_dat_tag``
     - in
     - 8
     - south
     - tag of the read that the beat belongs to
   * - ``mem_dat_beat``
     - in
     - 1
     - south
     - beat number (0 or 1)
   * - ``mem_dat_data``
     - in
     - 256
     - south
     - memory data beat
   * - ``axi_awvalid``
     - in
     - 1
     - west
     - write address valid
   * - ``axi_awready``
     - out
     - 1
     - west
     - write address ready
   * - ``axi_awaddr``
     - in
     - 12
     - west
     - write byte address
   * - ``axi_wvalid``
     - in
     - 1
     - west
     - write data valid
   * - ``axi_wready``
     - out
     - 1
     - west
     - write data ready
   * - ``axi_wdata``
     - in
     - 32
     - west
     - write data
   * - ``axi_wstrb``
     - in
     - 4
     - west
     - write byte strobes
   * - ``axi_bvalid``
     - out
     - 1
     - west
     - write response valid
   * - ``axi_bready``
     - in
     - 1
     - west
     - write response ready
   * - ``axi_bresp``
     - out
     - 2
     - west
     - write response, 0 OKAY, 2 SLVERR
   * - ``axi_arvalid``
     - in
     - 1
     - west
     - read address valid
   * - ``axi_arready``
     - out
     - 1
     - west
     - read address ready
   * - ``axi_araddr``
     - in
     - 12
     - west
     - read byte address
   * - ``axi_rvalid``
     - out
     - 1
     - west
     - read data valid
   * - ``axi_rready``
     - in
     - 1
     - west
     - read data ready
   * - ``axi_rdata``
     - out
     - 32
     - west
     - read data
   * - ``axi_rresp``
     - out
     - 2
     - west
     - read response, 0 OKAY, 2 SLVERR

Handshakes
==========

A transfer takes place on a rising edge of ``clk`` at which valid and ready
are both high. Once raised, a valid holds with a stable payload until its
transfer. The agent keeps this rule on its outputs and requires it of the
mesh on its inputs. The only exception is reset, which drops every valid
output of the agent (see Reset). The agent's ready outputs are registered and
do not depend on valid in the same cycle. The memory data channel has no ready,
and a beat is taken at every edge at which ``mem_dat_valid`` is high.

The AXI ports follow the AXI4-Lite rules and transfer on rising edges of
``clk_csr``, which are the ``clk`` edges that follow a cycle with
``csr_phase`` high.

Requests
========

A request is one transfer of 112 bits on ``mesh_req_data``.

.. list-table::
   :header-rows: 1
   :widths: 12 36 10 42

   * - bits
     - field
     - width
     - use
   * - 3:0
     - opcode
     - 4
     - kept when parked
   * - 14:4
     - requester (node ID)
     - 11
     - kept when parked
   * - 30:15
     - transaction ID
     - 16
     - kept when parked
   * - 35:31
     - ack count, the number of conflict acks expected (0 to 31)
     - 5
     - kept when parked
   * - 39:36
     - QoS
     - 4
     - kept when parked, no decision in A0 depends on it
   * - 55:40
     - memory attributes
     - 16
     - kept when parked, sent on ``mem_req_attr``
   * - 101:56
     - line address (``addr[0]`` is bit 56)
     - 46
     - held in the tracker entry
   * - 104:102
     - agent number (0 to 7)
     - 3
     - checked at intake
   * - 105
     - parity of bits 55:0
     - 1
     - checked at intake
   * - 106
     - parity of bits 104:56
     - 1
     - checked at intake
   * - 111:107
     - reserved, zero
     - 5
     - checked at intake

The kept bits are exactly bits 55:0. They are the 56 bits that a wait-queue
node holds for a parked request, in the same positions. Parity is even, so
the XOR of the covered bits and the parity bit is 0.

.. list-table::
   :header-rows: 1
   :widths: 10 24 66

   * - opcode
     - name
     - data response
   * - 0
     - READ_SHARED
     - one line, two beats
   * - 1
     - READ_UNIQUE
     - one line, two beats
   * - 2
     - CLEAN_UNIQUE
     - one transfer with ``nodata`` set
   * - 3 to 15
     - reserved
     - none, the request is malformed

READ_SHARED and READ_UNIQUE are the data opcodes. A request is malformed when
its agent number differs from ``CTRL.agent_id``, a parity bit is wrong, the
reserved bits are not zero, or its opcode is reserved. A malformed request
still goes to the slice that its address selects and gets a NACK with cause
MALFORMED from there. It takes no entry, node or line.

The two slice bits are XOR folds of the line address. ``slice[0]`` is the XOR
of the address bits with even index (``addr[0] ^ addr[2] ^ ... ^ addr[44]``)
and ``slice[1]`` is the XOR of the bits with odd index (``addr[1] ^ addr[3] ^
... ^ addr[45]``).

Decisions
=========

Every request gets exactly one decision header on ``mesh_rsp_hdr``, which is
ACCEPT, PARK or NACK. A parked request gets a second header later, ACCEPT
with the same tracker ID, when it is woken and granted.

The slices share ``mesh_rsp`` round-robin, so after a header of slice n the
next header comes from the first of slices n+1, n+2, n+3 and n (modulo 4)
that has a header waiting.

.. list-table::
   :header-rows: 1
   :widths: 12 18 70

   * - bits
     - field
     - value
   * - 1:0
     - kind
     - 0 ACCEPT, 1 PARK, 2 NACK, 3 not used
   * - 4:2
     - cause
     - NACK cause (table below), 0 for ACCEPT and PARK
   * - 13:5
     - tracker ID
     - ``{epoch, slice[1:0], entry[5:0]}``. ACCEPT gives the allocated entry, PARK the entry that the request waits on, NACK ``{epoch, slice, 6'd0}``
   * - 24:14
     - requester
     - from the request
   * - 40:25
     - transaction ID
     - from the request

The epoch in a tracker ID is the agent's epoch bit (see Memory reads), which
changes at every reset. Acks and forwards return it to the agent, so those of
a transaction accepted before a reset can be told from those of a new one.

.. list-table::
   :header-rows: 1
   :widths: 10 22 68

   * - cause
     - name
     - condition
   * - 1
     - TRACKER_FULL
     - no free entry in the slice
   * - 2
     - NODES_FULL
     - no free wait-queue node, for a parked request or for the empty tail of a new entry's list
   * - 3
     - WQ_BUSY
     - the wait-queue SRAM is taken by a wake read in the decision cycle
   * - 4
     - LINES_FULL
     - data opcode and the slice's line pool is empty
   * - 5
     - MALFORMED
     - see Requests
   * - 6
     - CONFLICT
     - same line as an entry in use, and parking is disabled

The slice decides each request in one cycle by the first rule below that
applies.

#. A malformed request is NACKed with MALFORMED.
#. When the line address matches an entry in use (ACTIVE or WAKE), including
   an entry allocated by the decision of the previous cycle:

   a. with ``CTRL.park_en`` = 0 the request is NACKed with CONFLICT,
   b. with no free wait-queue node it is NACKed with NODES_FULL,
   c. when a wake read takes the wait-queue SRAM in that cycle it is NACKed
      with WQ_BUSY,
   d. otherwise it is parked. It is written into the tail node of that
      entry's list and gets PARK.

#. When no entry matches:

   a. with no free entry the request is NACKed with TRACKER_FULL,
   b. with a data opcode and an empty line pool it is NACKed with LINES_FULL,
   c. with no free wait-queue node for the new list's empty tail it is NACKed
      with NODES_FULL,
   d. otherwise it is accepted. An entry, its payload row and a tail node are
      allocated, a line too for a data opcode, and the memory read of a data
      opcode is issued. The request gets ACCEPT.

Rule 2 looks only at the entries in use in the decision cycle. A request can
reach the slice while its line's entry is in use and wait before its
decision, behind a woken head or while the slice's decision or memory read
outputs are held. When that entry is released with an empty wait queue, it
is freed in the cycle of the release and matches no request decided in that
cycle or later. Such a request is decided as a new request by rule 3 and is
never parked on the freed entry. Nothing else can take a free entry while a
request waits for its decision, because a woken head is granted on its own
entry.

The mesh must send no conflict ack and no forward for a transaction before
that transaction's ACCEPT header has been transferred. A NACKed request is
retried by the requester as a new request.

Snoop responses and conflict acks
=================================

Conflict acks and forwards arrive on ``mesh_snp`` with the tracker ID from
the ACCEPT. The top routes each transfer to the slice named in the tracker
ID.

.. list-table::
   :header-rows: 1
   :widths: 12 18 70

   * - bits
     - field
     - value
   * - 8:0
     - tracker ID
     - ``{epoch, slice[1:0], entry[5:0]}``
   * - 9
     - forward
     - 0 plain ack, 1 forward data beat
   * - 10
     - beat
     - forward beat number (0 first, 1 second), 0 for a plain ack

A plain ack is one transfer, and its data is ignored. A forward is two
transfers, beat 0 and then beat 1, with no other ``mesh_snp`` transfer
between them. The mesh must keep this rule. A forward counts as one ack,
counted at beat 1, and names the forward as the data source of its
transaction. The mesh must send exactly the expected number of acks for
each transaction, counting each forward as one.

A transfer whose epoch differs from the agent's current epoch belongs to a
transaction accepted before the last reset. The top takes it as usual and
drops it with its data before it reaches a slice, and each such transfer
adds one to ``DROP_COUNT``.

The slice takes an ack or a forward only for an entry in state ACTIVE whose
remaining count is above zero. Any other ack or forward is dropped with its
data. This covers an entry number at or above ``ENTRIES``, a FREE or WAKE
entry, and an ack beyond the expected count. The beats of a forward that is
taken are written to the line of its entry. A forward to an entry without a
line (CLEAN_UNIQUE) is counted as an ack under the same rule, and its data is
dropped.

Transactions
============

Each slice has ``ENTRIES`` tracker entries (24 by default). An entry is in
one of three states.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - state
     - meaning
   * - FREE
     - not in use
   * - ACTIVE
     - holds a transaction that has had its ACCEPT header and waits for its acks and data
   * - WAKE
     - its transaction has been released, its wait queue is not empty, and it keeps its line address and list until its woken head is granted

.. list-table::
   :header-rows: 1
   :widths: 12 58 12

   * - from
     - event
     - to
   * - FREE
     - a new request is accepted into it
     - ACTIVE
   * - ACTIVE
     - release with an empty wait queue (the entry and its empty tail node are freed)
     - FREE
   * - ACTIVE
     - release with a parked request in its wait queue
     - WAKE
   * - WAKE
     - its woken head is granted and gets ACCEPT with this entry
     - ACTIVE

Reset puts every entry in FREE. Entries in ACTIVE and WAKE are in use. They
take part in the address match and count in ``TRK_OCC``.

A transaction is complete when its remaining ack count is 0 and it is a
CLEAN_UNIQUE, its source is the forward, or its memory data is in the line
buffer. An ack counts when the slice takes it from its input buffer. The
source is the forward when any of its counted acks was a forward, and memory
otherwise. A forward that is the last ack therefore completes its
transaction at its beat 1, while its beats are still on their way to the
line buffer, and the read-out waits for them (see Lines and data sources). A
transaction with an ack count of 0 and a data opcode completes when its
memory data is in. A CLEAN_UNIQUE with an ack count of 0 completes at once.

Each slice releases at most one complete transaction a cycle, the oldest in
allocation order first. A release sends the transaction's data response to
the ordering partition, which reads it out to ``mesh_dat`` (see Data
responses). While the ordering partition cannot take a release, the
complete transactions wait.

At release an entry with an empty wait queue becomes FREE at once. An entry
with parked requests becomes WAKE, and its head node is read from the
wait-queue SRAM into the slice's one staging register. A WAKE entry whose
head cannot be read because the staging register is occupied waits, and the
order in which waiting WAKE entries are served is free. The staged head is
eligible when it is a CLEAN_UNIQUE, or a data request and the line pool is
not empty. In A0 an eligible staged head always wins the issue arbiter over
a new request, which then waits in the slice input register and is decided
in a later cycle. Granting the head makes the entry ACTIVE with the head's
fields, writes its payload row, allocates a line and issues the memory read
for a data opcode, and sends ACCEPT with this entry.

In A1 a waiting new request wins over a staged head once that head and
those before it have taken four grants in a row (see A1 stepping).

Wait queues
===========

Each slice has 256 wait-queue nodes in one single-port SRAM. A node holds
an 8-bit pointer to the next node and the 56 kept request bits.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - node bits
     - field
   * - 63:56
     - next node
   * - 55:0
     - kept request bits, in their request positions

Every entry in use owns one list, kept as head, tail and count in the
entry's flops. A list always ends in an empty node, which is taken from the
free nodes when the entry is allocated. Enqueue is one write, which puts the
parked request into the empty tail node with a pointer to a fresh free node
and makes that fresh node the tail. Dequeue is one read of the head node,
which moves the head to its next node and frees the read node. Parked
requests are woken in the order in which they were parked.

Free nodes are kept in a 256-bit bitmap with a registered pick of the next
free node. The pick also sees the node taken in the current cycle, so two
requests in consecutive cycles never take one node. A node freed by a
dequeue can be taken by a decision from the second cycle after the read.
The tail node freed with an entry at its release can be taken by a request
decided in the cycle of the release or later, as the entry can. ``WQ_OCC``
counts the nodes in use, which is one tail node for every entry in use plus
one node for every parked request.

Lines and data sources
======================

The line buffer in the ordering partition has 128 lines of 64 bytes. Line
``{slice[1:0], index[4:0]}`` belongs to that slice, so each slice owns 32
lines, kept in a free pool apart from its entries. A data request takes the
lowest free line of its slice when it is accepted or granted. A line returns
to its pool when it has been read out to ``mesh_dat`` and both beats of its
memory read have arrived. A line that a forward served is therefore kept
after its read-out until its memory read is complete, so the late beats of
that read never reach the next transaction on the line.

The ordering partition reports the arrival of memory data per line once both
memory beats have been received. Forward data is not reported. The slice
passes each forward beat on as it takes it, and the ordering partition reads
out no release while a forward beat of its line waits there to be written
(see Partition ports). A forward beat overwrites memory data in
its line and blocks every later memory beat to that line. The data released
for a line is therefore the forward's whenever the transaction's source is
the forward, whichever arrives first. When more than one forward is counted,
the beats of the last one are released. A blocked memory beat still counts as
received for the memory read and for the line's return to the pool.

Data responses
==============

.. list-table::
   :header-rows: 1
   :widths: 12 18 70

   * - bits
     - field
     - value
   * - 8:0
     - tracker ID
     - ``{epoch, slice[1:0], entry[5:0]}``
   * - 19:9
     - requester
     - from the request
   * - 35:20
     - transaction ID
     - from the request
   * - 36
     - source
     - 0 memory, 1 forward, 0 when ``nodata`` is set
   * - 37
     - beat
     - 0 or 1
   * - 38
     - nodata
     - 1 for the completion of a CLEAN_UNIQUE

A data line is two transfers on ``mesh_dat``, beat 0 and then beat 1, with
no other ``mesh_dat`` transfer between them. Beat b carries beat b of the
source, as numbered on ``mem_dat`` or ``mesh_snp``. A CLEAN_UNIQUE completes
with one transfer that has ``nodata`` set, beat 0 and data zero.

Releases of one slice leave ``mesh_dat`` in release order, so the
transactions on one line leave in the order of their ACCEPT headers. Lines of
different slices may interleave only at line boundaries. The order between
slices is free.

Memory reads
============

Every accepted or granted data request issues one memory read. The address
is the line address and the attributes are the request's.

.. list-table::
   :header-rows: 1
   :widths: 12 18 70

   * - tag bits
     - field
     - value
   * - 7
     - epoch
     - the agent's epoch bit when the read was issued
   * - 6:5
     - slice
     - slice that owns the line
   * - 4:0
     - line index
     - line within the slice

``mem_req_ready`` low holds memory reads in the agent. Reads of one slice
leave in their issue order. The order between slices is free. While
memory reads are held, the agent may stop taking requests, but it never
NACKs a request for that reason.

Memory returns two beats for every read, ``mem_dat_beat`` 0 and 1, in
either order and possibly interleaved with the beats of other reads. It
cannot be held back. A read is outstanding from the edge at which it is
transferred on ``mem_req`` until both of its beats have been received. The
top keeps one outstanding flag per line (128) and one epoch bit. The epoch
bit has no reset and changes at every reset. A beat is dropped when any of
the following holds:

- its tag epoch differs from the current epoch,
- no read is outstanding for its line (tag bits 6:0),
- its beat number has already been received for that read.

Every dropped beat adds one to ``DROP_COUNT``. Beats that arrive while the
agent is in reset are ignored and not counted.

The epoch has one bit, which limits how soon a reset may follow another
(see Reset).

Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - case
     - outcome
   * - two requests to one line reach one slice in consecutive cycles
     - the second matches the first's entry through the bypass and is parked on it (or NACKed by rule 2). One line never holds two entries.
   * - two requests to different lines reach one slice in consecutive cycles
     - they never take the same entry, wait-queue node or line
   * - the entry of a request's line is freed in the request's decision cycle, or earlier while the request waits for its decision
     - decided as a new request by rule 3, never parked on the freed entry
   * - a request matches an entry in WAKE
     - parked at the tail of that entry's list, behind the requests already parked
   * - a staged woken head and a new request compete in one slice
     - the eligible head wins in A0, and the new request waits and is decided later without a NACK. In A1 the new request wins after four heads in a row (see A1 stepping).
   * - a wake read and a park write need the wait-queue SRAM in one cycle
     - the wake read wins, and the parked request is NACKed with WQ_BUSY
   * - two or more causes apply to one request
     - the first in the decision order (see Decisions)
   * - several transactions of one slice complete in one cycle
     - released one a cycle, oldest allocation first
   * - several entries wait in WAKE
     - served one at a time, order free
   * - memory data and a forward for one line
     - the forward's data is released, in either order of arrival
   * - the two beats of a memory read
     - either order, interleaved with other reads, duplicates dropped
   * - releases of different slices at read-out
     - order between slices free, lines never split, each slice in release order
   * - decision headers of different slices
     - round-robin between slices (see Decisions), each slice in decision order
   * - ACCEPT header and data response of one transaction
     - the two channels are independent, and the data response may leave before the ACCEPT header when ``mesh_rsp_ready`` is held low
   * - memory reads of different slices
     - order free, each slice in issue order
   * - a request for a slice that cannot take it
     - ``mesh_req_ready`` may fall, and requests to every slice then wait
   * - a forward waiting for the line buffer
     - ``mesh_snp_ready`` may fall, and snoop traffic to every slice then waits. The release of its line waits as well, and so do the later releases of that slice.
   * - AXI write address and write data
     - either order or together, and the B response follows both
   * - AXI read and write to one register
     - a read whose address is accepted before both the write's address and data are accepted returns the old value. One accepted after the B transfer returns the new value. Between these the value is either.
   * - a STICKY bit is set by the hardware and cleared by a write at one edge
     - the bit stays set
   * - a CTRL write while requests are in flight
     - requests transferred on ``mesh_req`` at or after the edge of the write's B transfer are decided with the new value, earlier ones with either value of each field, taken field by field

Reset
=====

``rst_n`` is the only reset, and it resets both clock domains together.
There is no reset of one domain alone. ``rst_n`` goes through a two-flop
synchronizer on ``clk`` and one more register, which is kept as one copy
for each partition, for the top's core logic and for the CSR block. The
copies change together, and their outputs are the distributed reset. Every
flop that has a reset uses it synchronously, on ``clk`` in the core domain
and on ``clk_csr`` in the CSR block. The distributed reset asserts and
deasserts at the third rising edge of ``clk`` after ``rst_n`` changes, or at
the fourth when ``rst_n`` changes within the setup and hold window of the
first synchronizer flop. The agent therefore keeps working for those edges
after ``rst_n`` falls, and transfers can still take place in them.

``rst_n`` must be held low for at least four rising edges of ``clk``. ``clk``
runs and ``csr_phase`` alternates throughout reset, so the CSR block gets at
least one ``clk_csr`` edge with the distributed reset asserted.

The reset of the core domain takes effect at the first ``clk`` edge after
the distributed reset asserts. The CSR block samples the distributed reset
only at ``clk_csr`` edges, so its reset takes effect at the first
``clk_csr`` edge after the distributed reset asserts, which is one or two
``clk`` edges later depending on ``csr_phase``. Every AXI output comes
from a ``clk_csr`` register and changes only at ``clk_csr`` edges, in reset
as well.

.. list-table::
   :header-rows: 1
   :widths: 32 32 36

   * - port
     - from the edge at which the reset of its domain takes effect
     - after the distributed reset deasserts
   * - ``mesh_req_ready``, ``mesh_snp_ready``
     - low
     - high from the first ``clk`` edge after deassertion
   * - ``mesh_rsp_valid``, ``mesh_dat_valid``, ``mem_req_valid``
     - low
     - low until a transaction produces output
   * - ``axi_awready``, ``axi_wready``, ``axi_arready``
     - low
     - high from the first ``clk_csr`` edge after deassertion
   * - ``axi_bvalid``, ``axi_rvalid``
     - low
     - low until an access completes
   * - ``mem_dat_*``
     - ignored
     - filtered as in Memory reads
   * - headers and data outputs
     - no meaning while their valid is low
     - no meaning while their valid is low

The ready and valid outputs are still driven from before the reset in the
cycle that ends at the edge at which the reset of their domain takes
effect. A request, ack or AXI access transferred at that edge is discarded
without a response. A header, data beat, memory read or AXI response
transferred at that edge has been sent.

A request can be transferred at the first ``clk`` edge at which
``mesh_req_ready`` is high, which is the second ``clk`` edge after
deassertion. An AXI access can be transferred at the first ``clk_csr`` edge
at which its ready is high, which is the second ``clk_csr`` edge after
deassertion. The number of ``clk`` edges from ``rst_n`` rising to each ready
is measured by the top testbench.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - reset release
     - ``clk`` edges
   * - ``rst_n`` rising to ``mesh_req_ready`` high
     - set from the top testbench
   * - ``rst_n`` rising to ``axi_awready`` high
     - set from the top testbench

A reset discards every transaction in flight. A request without its decision
header, a transaction without its data response and an AXI access without
its response get nothing after the reset. Reset clears the CSR registers to
their reset values and the counters to zero.

Acks and forwards of transactions accepted before a reset may still arrive
after it, and so may memory beats of reads issued before it. They are
dropped by the epoch in their tracker ID or tag (see Snoop responses and
conflict acks, and Memory reads). Because the epoch has one bit, it takes
its old value again at the second reset. Memory and mesh must therefore
deliver or discard every memory beat, ack and forward that carries the epoch
of the period before a reset before the next reset is asserted.

Control and status registers
============================

The CSR block is an AXI4-Lite slave with 32-bit data and byte addresses,
clocked by ``clk_csr``. Address bits 1:0 are ignored. It takes one write and
one read at a time. The write address and write data may arrive in either
order or together, and the B response follows both. Mapped addresses respond
OKAY (0). Other addresses return 0 on a read, ignore a write, and respond
SLVERR (2). A write to a read-only register is ignored and responds OKAY.
A channel's ready is low while the block holds an access from that channel
without its response. The number of ``clk_csr`` cycles from an access to its
response is not fixed.

.. list-table::
   :header-rows: 1
   :widths: 10 14 10 66

   * - address
     - name
     - access
     - fields
   * - 0x000
     - ID
     - RO
     - 0x48410001
   * - 0x004
     - CTRL
     - RW
     - [2:0] ``agent_id`` (reset 0), [8] ``park_en`` (reset 1), other bits read 0 and ignore writes
   * - 0x008
     - TRK_OCC
     - RO
     - entries in use, [5:0] slice 0, [13:8] slice 1, [21:16] slice 2, [29:24] slice 3
   * - 0x00C
     - WQ_OCC01
     - RO
     - wait-queue nodes in use, [8:0] slice 0, [24:16] slice 1
   * - 0x010
     - WQ_OCC23
     - RO
     - wait-queue nodes in use, [8:0] slice 2, [24:16] slice 3
   * - 0x014
     - STICKY
     - RW1C
     - [3:0] one bit per slice, set when the slice NACKs a request while every one of its entries is in use. [7:4] read 0 in A0, and in A1 one bit per slice for a NACK while every wait-queue node is in use (see A1 stepping).
   * - 0x018
     - NACK_COUNT
     - RO
     - NACK headers of all slices, wraps at 2^32
   * - 0x01C
     - DROP_COUNT
     - RO
     - memory beats and snoop transfers dropped (see Memory reads, and Snoop responses and conflict acks), wraps at 2^32

Bits not listed read 0. CTRL honours ``wstrb`` per byte, so ``agent_id``
is written with ``wstrb[0]`` and ``park_en`` with ``wstrb[1]``. A write to
STICKY clears each bit written 1 whose byte strobe is set. Writes to bits
7 to 4 of STICKY are ignored in A0.

Configuration leaves the CSR block through a register on ``clk``, and
status enters it through registers on ``clk``. The occupancy fields and the
counters therefore lag the ports by a few cycles. A testbench compares them
with the traffic after the agent has been idle for at least eight ``clk``
cycles. Every NACK is counted once in NACK_COUNT, and the count equals the
number of NACK headers sent once they have all left ``mesh_rsp``.

Latency and throughput
======================

Cycles are counted in ``clk`` edges. The edge at which a message is
transferred is edge 0, and the latency is the number of the first edge at
which the output in question is valid.

.. list-table::
   :header-rows: 1
   :widths: 26 54 10 10

   * - figure
     - from, to
     - planned
     - limit
   * - ``decision_cycles``
     - request transfer on ``mesh_req`` to its first decision header valid on ``mesh_rsp``
     - 6
     - 7
   * - ``ack_to_data_cycles``
     - transfer of a transaction's last ack on ``mesh_snp`` to its first data beat valid on ``mesh_dat``
     - 8
     - 9

The limits apply without contention. For ``decision_cycles`` that means no
staged head in the slice, no request ahead in the slice's pipeline that is
held, no header of another slice waiting for ``mesh_rsp``, and
``mesh_rsp_ready`` high. For ``ack_to_data_cycles`` the last ack is
a plain ack or a forward. When the source is memory, both memory beats have
been transferred on ``mem_dat`` at least three cycles before the last ack.
No other release of any slice is waiting or being read out, no other forward
beat is on its way to the line buffer, and ``mesh_dat_ready`` is high.

The throughput figures are counted over a window of at least 1,000 cycles
inside the sustained part of a run in which ``mesh_req_valid`` is held high
and no two requests in flight share a line.

.. list-table::
   :header-rows: 1
   :widths: 26 54 20

   * - figure
     - counted
     - limit
   * - ``req_per_kcycle``
     - transfers on ``mesh_req`` per 1,000 cycles
     - at least 1,000
   * - ``hdr_per_kcycle``
     - transfers on ``mesh_rsp`` per 1,000 cycles
     - at least 1,000
   * - ``line_per_kcycle``
     - beat 1 transfers on ``mesh_dat`` without ``nodata`` per 1,000 cycles
     - at least 500

Partition ports
===============

The partitions are handed off as hardened blocks, so their ports are
specified here as well. Every partition port is launched or captured by a
flop with at most two gates between, and no combinational path runs from a
partition input to a partition output. Valid and ready pairs go through
two-entry skid buffers, so ready is registered. Ready is low in reset and
rises at the first edge after reset ends. ``rst_n`` of a partition is the
distributed reset, synchronous and active low. ``ha_order`` captures it in a
local register before its reset tree, so its outputs enter and leave reset
one edge after those of a slice, and it takes memory beats on ``mdat_*`` from
the second edge after ``rst_n`` deasserts. The top sends none earlier,
because no memory read is outstanding then. ``scan_out`` is tied low in the RTL, and the
chains are stitched in layout.

Tracker slice
-------------

``ha_slice`` has one parameter, ``ENTRIES`` (default 24, legal 24 to 48, held
by an elaboration assertion). It is placed four times without a parameter
override and does not know its own slice number. The top adds the epoch and
the slice number to tracker IDs and memory tags.

.. list-table::
   :header-rows: 1
   :widths: 20 6 8 66

   * - port
     - dir
     - width
     - function
   * - ``clk``, ``rst_n``
     - in
     - 1, 1
     - clock, distributed reset
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 4, 4
     - scan
   * - ``req_valid``, ``req_ready``
     - in, out
     - 1, 1
     - request handshake
   * - ``req_data``
     - in
     - 102
     - ``mesh_req_data[101:0]``, the kept bits and the line address
   * - ``req_bad``
     - in
     - 1
     - the request is malformed
   * - ``snp_valid``, ``snp_ready``
     - in, out
     - 1, 1
     - ack and forward beat handshake. A transfer waits in the two-entry input buffer behind a forward beat while the ``fwd`` buffer is full, and ``snp_ready`` falls when the input buffer is full.
   * - ``snp_hdr``
     - in
     - 8
     - [5:0] entry, [6] forward, [7] beat
   * - ``snp_data``
     - in
     - 256
     - forward data beat
   * - ``dec_valid``, ``dec_ready``
     - out, in
     - 1, 1
     - decision handshake
   * - ``dec_hdr``
     - out
     - 38
     - [1:0] kind, [4:2] cause, [10:5] entry, [21:11] requester, [37:22] transaction ID
   * - ``mrq_valid``, ``mrq_ready``
     - out, in
     - 1, 1
     - memory read handshake
   * - ``mrq_addr``, ``mrq_line``, ``mrq_attr``
     - out
     - 46, 5, 16
     - line address, line index, attributes
   * - ``fwd_valid``, ``fwd_ready``
     - out, in
     - 1, 1
     - forward beat handshake
   * - ``fwd_line``, ``fwd_beat``, ``fwd_data``
     - out
     - 5, 1, 256
     - line index, beat, data
   * - ``rel_valid``, ``rel_ready``
     - out, in
     - 1, 1
     - release handshake, ``rel_ready`` low holds releases
   * - ``rel_line``
     - out
     - 5
     - line index, no meaning when ``nodata`` is set
   * - ``rel_hdr``
     - out
     - 35
     - [5:0] entry, [16:6] requester, [32:17] transaction ID, [33] source (1 forward), [34] nodata
   * - ``ord_mem_valid``, ``ord_mem_line``
     - in
     - 1, 5
     - both memory beats of the line have been received
   * - ``ord_free_valid``, ``ord_free_line``
     - in
     - 1, 5
     - the line has been read out and its memory read is complete, and it returns to the pool
   * - ``cfg_park_en``
     - in
     - 1
     - ``CTRL.park_en``
   * - ``sts_trk_occ``, ``sts_trk_full``
     - out
     - 6, 1
     - entries in use, no free entry
   * - ``sts_wq_occ``, ``sts_wq_full``
     - out
     - 9, 1
     - wait-queue nodes in use, no free node
   * - ``sts_nack``
     - out
     - 1
     - one pulse for every NACK, in the cycle after its decision, whether or not ``dec`` has passed the header on

The ``ord`` inputs are one-cycle events without a ready, at most one of each
kind a cycle. The slice keeps one memory arrival flag per line, set by
``ord_mem`` and cleared when the line is allocated. Forward beats that the
slice takes leave on ``fwd`` with the line of their entry, in the order
taken. From the cycle before a release whose source is the forward is
transferred on ``rel`` until beat 1 of that forward is transferred on
``fwd``, ``fwd_valid`` is high. The ``sts`` outputs are registered.

Ordering partition
------------------

``ha_order`` holds the line buffer, one release queue of depth 16 per
slice and the per-line state. Its ports come in the order ``clk``,
``rst_n``, ``scan``, then ``fwd0`` to ``fwd3``, ``rel0`` to ``rel3``,
``ord0`` to ``ord3``, ``mdat`` and ``rsp``. Index n is the slice number.

.. list-table::
   :header-rows: 1
   :widths: 26 6 8 60

   * - port
     - dir
     - width
     - function
   * - ``clk``, ``rst_n``
     - in
     - 1, 1
     - clock, distributed reset
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 4, 4
     - scan
   * - ``fwd<n>_valid``, ``fwd<n>_ready``
     - in, out
     - 1, 1
     - forward beat handshake from slice n
   * - ``fwd<n>_line``, ``fwd<n>_beat``, ``fwd<n>_data``
     - in
     - 5, 1, 256
     - line index, beat, data
   * - ``rel<n>_valid``, ``rel<n>_ready``
     - in, out
     - 1, 1
     - release handshake, ``rel<n>_ready`` low when the queue is full
   * - ``rel<n>_line``, ``rel<n>_hdr``
     - in
     - 5, 35
     - as ``rel_line`` and ``rel_hdr`` of the slice
   * - ``ord<n>_mem_valid``, ``ord<n>_mem_line``
     - out
     - 1, 5
     - memory arrival event to slice n
   * - ``ord<n>_free_valid``, ``ord<n>_free_line``
     - out
     - 1, 5
     - line free event to slice n
   * - ``mdat_valid``
     - in
     - 1
     - filtered memory beat, no ready
   * - ``mdat_line``, ``mdat_beat``, ``mdat_data``
     - in
     - 7, 1, 256
     - line ``{slice, index}``, beat, data
   * - ``rsp_valid``, ``rsp_ready``
     - out, in
     - 1, 1
     - data response handshake
   * - ``rsp_hdr``, ``rsp_data``
     - out
     - 38, 256
     - header in the ``mesh_dat_hdr`` layout less its epoch bit 8, data beat

Beat b of line L is written to bank b at address L. Each bank takes one
write and gives one read a cycle. Memory beats have write priority because
they cannot be held. Forward beats wait in a skid buffer per slice and hold
``fwd<n>_ready`` low while they wait. Per line the partition keeps the
memory beats seen, a flag set by the first forward beat written, which
blocks later memory beats, and whether the line has been read out.

The read-out serves the four release queues round-robin. A data release is
read as beat 0 from bank 0 and then beat 1 from bank 1 with the header from
the queue entry and tracker ID ``{n, entry}``. A release with ``nodata``
gives one transfer with data zero and reads no bank. An empty queue is
bypassed. The head of the queue of slice n is not served in a cycle if, in
the cycle before, the beat at the head of the slice's skid buffer or the
beat offered on ``fwd<n>`` in the cycle before that was for its line, unless
it has ``nodata``. In its first cycle at the head of an empty queue a release
is instead not served while the skid buffer of slice n holds a beat. A slice
sends forward beats in the order it takes them, the two beats of a forward
one after the other, holds at most one beat behind the one on offer, and
offers a release only after it has taken every beat of the release's
forwards. While a beat of those forwards is not yet written, one of the two
beats compared is therefore for the release's line, and a beat offered to
the skid buffer keeps it occupied until the beat is written. Every forward
beat of the line is thus in the banks when the line is read. A line is
returned to its slice on ``ord<n>_free`` when it has been read out and
both of its memory beats have been seen, and its state is cleared then.

A1 stepping
===========

A1 is the metal-only respin of A0. It changes the issue arbiter of every
slice and adds four bits to STICKY. The ports, the partition ports and every
other rule of this document are the same in both steppings.

Issue arbiter
-------------

A new request waits in a slice from the edge at which it reaches the
decision stage until it is granted. It reaches that stage at the first edge
after its transfer on ``req`` at the earliest, and at the grant of the new
request ahead of it when that one is still there. A grant is one decision
of the arbiter, which is either a woken head's ACCEPT or a new request's
ACCEPT, PARK or NACK. At most one grant takes place a cycle, and none while
``dec`` or ``mrq`` holds a header or read that it cannot pass on.

Each slice keeps a wake count of 0 to 4.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - in a cycle with
     - the wake count
   * - reset
     - is set to 0
   * - no new request waiting (an idle cycle)
     - is set to 0, even when a head is granted
   * - a grant of a new request, whatever its decision (ACCEPT, PARK or NACK)
     - is set to 0
   * - a grant of a woken head while a new request waits
     - rises by 1
   * - no grant while a new request waits
     - keeps its value

While the count is 4, a waiting new request wins the next grant even when
an eligible head is staged. When no head is eligible, the new request wins
at any count, as in A0, and the count restarts. A head that loses stays in
the staging register and its entry stays in WAKE. No wake read starts while
a head is staged, so the head keeps its place and is granted later with all
its kept fields, and the heads of each list are still granted in park
order. Nothing is lost or NACKed for this.

With a head staged at every grant and new requests waiting throughout, a
slice therefore grants four woken heads, one new request, four woken heads
and so on. The decision headers of one slice leave ``mesh_rsp`` in grant
order. When two requests of one slice are transferred on ``mesh_req`` at
consecutive edges, at most four woken heads of that slice get their ACCEPT
header between the first headers of the two.

Wait-queue sticky flags
-----------------------

In A1, bit 4 + n of STICKY belongs to slice n.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - event
     - bit 4 + n
   * - reset
     - 0
   * - a NACK header of slice n, of any cause, decided in a cycle at whose end every one of the slice's 256 wait-queue nodes is in use (``sts_nack`` and ``sts_wq_full`` of the slice high in one cycle)
     - set
   * - every node in use without a NACK, or a NACK with a node free
     - unchanged
   * - a write to STICKY with ``wstrb[0]`` high and ``wdata[4 + n]`` high
     - cleared
   * - a write to STICKY with ``wstrb[0]`` low or ``wdata[4 + n]`` low, a write to another address
     - unchanged
   * - a setting NACK and a clearing write at the same ``clk_csr`` edge
     - set, as for bits 3 to 0

The bit stays set once the nodes are free again. Write data bits 7 to 4,
which A0 ignores, reach this field in A1, and bits 3 to 0 of a write still
clear bits 3 to 0 alone. The NACK reaches STICKY through the same status
registers as the tracker-full NACK of bits 3 to 0, with the same delay, so a
NACK that sets bits n and 4 + n together sets them at the same ``clk_csr``
edge. A read whose address is transferred at least eight ``clk`` edges after
such a NACK header's transfer on ``mesh_rsp`` returns the bit set, unless a
write has cleared it since.

At reset the core domain clears the status registers that carry a pending
NACK, and the CSR block clears STICKY when its own reset takes effect, one
or two ``clk`` edges later. A NACK from before a reset therefore never sets
a bit after it. The first AXI access after reset ends, at the second
``clk_csr`` edge after the distributed reset deasserts, is served as usual:
a read of STICKY returns 0 in bits 7 to 0, and a write to STICKY responds
OKAY and leaves the bits at 0. The first request after reset, at the second
``clk`` edge after deassertion, is decided as usual, and a slice can set its
bit again only once it has filled its 256 nodes.
