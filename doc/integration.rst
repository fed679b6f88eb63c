=============================
CEYHAN-HA integration notes
=============================

The home agent is handed to chip integration as one hardened top,
``ha_top``, which contains four tracker slices and one ordering partition as
hardened blocks. It is delivered in two steppings, A0 and the metal-only
respin A1, which differ only in metal and via layers. Each level comes with
its layout, abstract, timing model, netlist, parasitics, constraints and pin
order. The design itself is described in the CEYHAN-HA plan, and its ports
and registers in the CEYHAN-HA interface.

Views
=====

The Makefile builds every view below from a clean checkout, for A0 and for
A1.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - view
     - ``ha_slice``
     - ``ha_order``
     - ``ha_top``
   * - GDS
     - A0, A1
     - A0
     - A0, A1
   * - LEF abstract
     - A0, A1
     - A0
     - A0, A1
   * - Liberty, slow, typical and fast corners
     - A0, A1
     - A0
     - A0, A1
   * - netlist
     - A0, A1
     - A0
     - A0, A1
   * - SPEF, slow and fast corners
     - A0, A1
     - A0
     - A0, A1
   * - SDC, functional and scan shift
     - A0, A1
     - A0
     - A0, A1
   * - pin order
     - one file
     - one file
     - one file

The ordering partition is not changed in A1, so its A0 views serve both
steppings. The top reads the partitions through their LEF abstracts and
Liberty models. Each Liberty model is written in a session with one corner,
from constraints that leave out the clock port's driving cell, because a
model written with several corners loaded carries the slow clock-to-output
into every view. The pin order files are hand-off views in their own right.
They list the pins of each edge in order, and the mesh stop and the memory
controllers' wiring take the same order.

Clocks and csr_phase
====================

``clk`` enters at the centre of the north edge and is the only clock that
the SoC supplies. It runs at 900 MHz in functional mode and 100 MHz in scan
shift. The agent's tree drives each partition's ``clk`` pin ahead of the
top's own flops by that partition's insertion delay, so that the port flops
on both sides of a boundary see the same mean arrival.

The CSR block runs on ``clk_csr``, which the agent makes itself with a clock
gate on ``clk``. The SoC supplies its phase on ``csr_phase`` and must meet
these rules:

- ``csr_phase`` is launched by a flop on ``clk``, within the 500 ps budget of
  the west edge.
- It is high in the core cycle before each rising edge of the SoC's 450 MHz
  CSR clock and low in the other, so it alternates every core cycle.
- It alternates through reset, because the CSR flops reset on ``clk_csr``
  edges.

The AXI master then sees the agent's CSR edges on its own clock edges, with
890 ps of the 2.222 ns period outside the agent. In scan shift the gate's
test enable is ``scan_en``, so ``clk_csr`` follows ``clk`` and
``csr_phase`` has no effect.

Reset
=====

``rst_n`` is asynchronous and active low, and it resets both clock domains
together. There is no reset of one domain alone. The agent synchronizes
``rst_n`` itself, so it may come from any source. It must be held low for
at least four rising edges of ``clk`` while ``clk`` runs and ``csr_phase``
alternates. The agent goes on working for three or four rising edges of
``clk`` after ``rst_n`` falls, until the synchronized reset reaches its
logic.

A reset discards every transaction in flight. The mesh may still deliver
conflict acks and forwards of transactions accepted before the reset, and
memory may still return beats of reads issued before it. The agent drops
them by the epoch bit that it puts into every tracker ID and memory tag, so
the mesh must return the tracker ID of the ACCEPT header unchanged on
``mesh_snp``. The epoch has one bit and takes its old value again at the
second reset. Memory and mesh must therefore deliver or discard every beat,
ack and forward of the period before a reset before the next reset is
asserted. Where memory latency can exceed the time between two resets, the
SoC's reset sequence must wait for the memory controllers to drain.

Pins
====

.. list-table::
   :header-rows: 1
   :widths: 14 10 76

   * - edge
     - pins
     - interfaces
   * - north
     - 724
     - ``mesh_req``, ``mesh_snp``, ``clk``, ``mesh_rsp``, ``mesh_dat``, west to east, centred
   * - south
     - 338
     - ``mem_req``, ``mem_dat``, west to east, centred under ``u_order``
   * - west
     - 125
     - ``rst_n``, ``csr_phase``, AXI4-Lite, ``scan_en``, ``scan_in``, ``scan_out``, north to south
   * - east
     - 0
     - 

The order within each interface is given in the CEYHAN-HA plan, Pins, and
in the pin order file of ``ha_top``.

M7 reservation
==============

Every third M7 track over the whole outline is left to the SoC for its ring
wiring to the neighbouring agents. The tracks are counted from the west edge
of the outline starting with the first, so the reserved tracks lie at
0.016 + 0.192 k um from that edge, 1,886 of them across the 362 um. The
agent routes nothing on these tracks, partitions included. The top's LEF
abstract obstructs the rest of M7 and leaves the reserved tracks open, and
the SoC routes only on them over the agent. M8 and M9 over the agent carry
its power mesh and no signals.

Power
=====

The agent's VDD and VSS mesh is on M8 and M9 over the whole outline, and it
reaches the partitions' M6 power pins through via stacks on the free M7
tracks. The SoC's bumps land on the agent's M9 straps, VDD and VSS each on a
50 um grid with 16 um pads, so the agent is placed with its M9 straps under
the bump columns. The IR analysis takes its sources at points on the M9
straps under each pad. The static IR limit of 3% per rail is shared out as
2.4% for the top's grid and 0.6% inside each partition, and it holds only
with the bumps in these places.

Scan
====

The top has eight chains (``scan_in[7:0]`` to ``scan_out[7:0]``), and each
partition has four. The top joins the partition chains into its eight and
adds its own flops by location.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - top chain
     - order from ``scan_in`` to ``scan_out``
   * - 0
     - top flops, ``u_slice0`` chains 0 and 1
   * - 1
     - top flops, ``u_slice0`` chains 2 and 3
   * - 2
     - top flops, ``u_slice1`` chains 0 and 1
   * - 3
     - top flops, ``u_slice1`` chains 2 and 3
   * - 4
     - top flops, ``u_slice2`` chains 0 and 1, ``u_order`` chain 0
   * - 5
     - top flops, ``u_slice2`` chains 2 and 3, ``u_order`` chain 1
   * - 6
     - top flops, ``u_slice3`` chains 0 and 1, ``u_order`` chain 2
   * - 7
     - top flops, ``u_slice3`` chains 2 and 3, ``u_order`` chain 3

The RTL of the top makes these joins, and the stitch puts the top's own flops
ahead of the first partition chain of each top chain. Chains 4 to 7 pass
through one partition chain more than chains 0 to 3. Each partition chain
ends in a ``DLLx1`` lockup latch before its ``scan_out`` pin, and the top
places a lockup latch where a chain passes between ``clk`` and ``clk_csr``
flops. Shift runs at 100 MHz with 4.0 ns of the 10 ns period outside the
agent at every port.

.. list-table:: Chain lengths
   :header-rows: 1
   :widths: 30 70

   * - chain
     - flops
   * - 0 to 7
     - set after scan insertion

A1 respin
=========

A1 is built from the routed A0 database of each changed level. The steps are
as follows:

#. make applies the RTL patch in ``eco/`` to a copy of the A0 RTL, and the
   testbenches run on that copy.
#. The ECO script of ``ha_slice`` connects spare cells near the issue arbiter
   to drive the kept ``AO22`` term of the issue select from a new wake
   counter (change 1).
#. The ECO script of ``ha_top`` connects spare cells near the CSR block to
   make STICKY bits 7 to 4 (change 2).
#. Both scripts connect only spare cells. Nothing is added, moved or
   resized, and new flops take existing clock leaves and stay in their scan
   chains.
#. The changed levels are routed in metal, and their views are written
   again. ``u_order`` keeps its A0 views.
#. The A1 sign-off configurations check the result with ``[frozen]``
   placement and base layers, and a KLayout XOR of every layer below M1
   against A0 must be empty.

Change 1 awaits the SoC architects' approval on mesh fairness.

Sign-off status
===============

The design is not signed off. It is signed off when one run of
``make signoff`` from a clean checkout gives SIGNOFF PASS at every level and
the project's own scripts pass. Until then every miss stands in
``signoff/pending`` with its figure.

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - level
     - configuration
     - status
   * - ``ha_slice`` A0
     - ``signoff/ha_slice.toml``
     - not signed off
   * - ``ha_order`` A0
     - ``signoff/ha_order.toml``
     - not signed off
   * - ``ha_top`` A0
     - ``signoff/ha_top.toml``
     - not signed off
   * - ``ha_slice`` A1
     - ``signoff/ha_slice_a1.toml``
     - not signed off
   * - ``ha_top`` A1
     - ``signoff/ha_top_a1.toml``
     - not signed off
   * - project's own scripts
     - 
     - not signed off
