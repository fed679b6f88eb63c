# CEYHAN-HA

CEYHAN-HA is one home agent of a server SoC's coherence mesh. It tracks the
transactions of a conflict-retry protocol, parks or NACKs requests that meet
an active transaction on the same line, counts the conflict acks that
requesters return, and releases cache-to-cache forwards and memory data in
one order per line. It is built on ASAP7 for 900 MHz at SS, 0.63 V and 100 C.
Four tracker slices (`ha_slice`) and one ordering partition (`ha_order`) are
hardened blocks placed under the top (`ha_top`), with 16 SRAMs in all.

![ha_slice routed](runs/r3/ha_slice_routed.png)

The design is **not signed off**. The RTL is frozen at commit `bddf73f`.
Both partitions were routed and went through a complete `signoff run` in
both modes in run R2, from the RTL of commit `fba6b6e`, which is older than
the freeze: the slice passed 25 checks and failed two (slew, IR drop), and
`ha_order` passed 24 and failed three (setup, clock slew, IR drop). In run
R3 the slice was built again from the frozen RTL at its new outline, and its
complete `signoff run` ended OPEN, with 26 checks passed and only clock slew
at seven pins open; `ha_order` reached global routing. The top was placed and its clock tree built against
the routed partitions' views of R2, and its global routing overflowed where
top cells placed in the side channels are joined across `u_order`, so the top
has no routed database and no complete sign-off yet. The misses stand in
`signoff/pending` with their figures.

## Targets and measured results

The bench figures come from `signoff run --only
lock,design,bench,coverage,mutants` at commit `34d4df9`, whose RTL is that of
the freeze. The layout figures come from the runs named in the last column,
each recorded under `runs/`.

| target | specification | measured | run |
|---|---|---|---|
| requests accepted per 1000 cycles | at least 1000 | 1000 | top bench, workload |
| response headers per 1000 cycles | at least 1000 | 1000 | top bench, workload |
| data lines per 1000 cycles | at least 500 | 500 | top bench, workload |
| uncontested request to decision | at most 7 cycles | 6 | top bench, latency |
| last conflict ack to first data beat | at most 9 cycles | 9 (memory data 3 cycles ahead), 8 (forward) | top bench, latency |
| setup at SS, both modes | no negative slack | slice +16.8 ps (R3), `ha_order` -22.9 ps (R2) | R2, R3 |
| hold, every corner and mode | no negative slack | slice +5.3 ps (R3), `ha_order` +5.5 ps (R2) | R2, R3 |
| slew, capacitance, fanout | Liberty and SDC limits | slice clean (R3), `ha_order` clean (R2) | R2, R3 |
| clock slew at TT | at most 60 ps | slice 78.5 ps at 7 pins (R3), `ha_order` 73.4 ps at 9 pins (R2) | R2, R3 |
| static IR drop | 0.6% a partition, 2.4% top, 3% in all | slice 0.55% (R3), `ha_order` 0.80% (R2), top not run | R2, R3 |
| DRC and LVS | clean | both partitions clean | R2, R3 |
| SLVT share | at most 35% per level | slice 18.2%, `ha_order` 16.4% placed | R3 |
| utilization of the partitions | 52% | slice 52.0% routed (R3), `ha_order` 57.3% routed (R2), widened since | R2, R3 |
| spare cells | 2% of instances, seven kinds within 20 um | slice 2.38% routed, every kind within 20 um | R2 |
| coverage | at least 90% lines and branches | 100% at every level | bench run above |

## Cell counts and sizes

| level | cells at synthesis (freeze) | `ENTRIES` | outline (um) | run |
|---|---|---|---|---|
| `ha_slice` | 25,527 | 24 | 138.0 x 74.0 | R3 |
| `ha_order` | 34,080 | | 108.0 x 160.0 | R3 |
| `ha_top` | 18,029 with the five blocks | | 430.0 x 205.0 planned | R3 |

Run R2 used the earlier outlines, 131.4 x 74 um and 99.6 x 160 um, whose
placed utilization was 52% and whose routed utilization was 55.7% and 57.3%.
The outlines are now set for 52% of the routed cells (CEYHAN-HA plan,
Partition sizes).

## Status

Closed:

- specification, interface, integration notes and the design review table (`doc/`), with the second review's cases DR-11 to DR-16
- protocol models of the messages and of the slice pipeline (`make model`)
- Python reference model and the model check of every top bench run
- full-size RTL of every level, frozen at commit `bddf73f`
- self-checking benches of every level, with 100% line and branch coverage, now also in CI
- four-state simulation of the top (`make fourstate`)
- constraints for `func` and `shift` at every level
- flow through placement at every level, with scan chains and spare cells
- clock trees, routing, fill, GDS and views of both partitions, and a complete `signoff run` of each in both modes (run R2), and of the slice again from the frozen RTL (run R3)
- the partitions' IR drop (SRAM macro grids) and utilization, met by the slice in run R3
- the top's clock structure: each partition's clock pin on a chain of its own, padded to the partition's insertion delay

Open:

- routing, GDS and the complete `signoff run` of the top, which first needs its logic kept to the bands, with placement blockages over the side channels except for repeaters, and `u_slice1`'s north-edge pins spread along more of the edge (R2 congestion map)
- the clock slew at leaf nets that take SRAM and spare clock gate pins after the tree is built, and `ha_order`'s 22.9 ps of setup in run R2
- an ECO stage on the routed database for the last slew and hold misses: the first attempt rebuilt the global route, which sent every net back through detailed routing, and stopped on a pin without an access point (DRT-1231), so it was taken out of the flow
- a routed build of `ha_order` from the frozen RTL at its new outline (its detailed routing in run R3 was stopped by the machine's memory limit)
- flat timing of the whole agent and the IR drop added across levels, which need a routed top (the scripts exist and have been seen to fail on bad inputs; the scan shift simulation passed on both partitions' final netlists and on the top's clock-tree netlist)
- the top's IR feed points under the SoC bumps (`signoff/ha_top_bumps.toml`), taken from the placed top at its earlier outline, to be made again by `make bumps` from the routed top
- the A1 respin

Mutants that survive the benches were each searched for an effect at the
ports, and none was found. In `ha_slice`, the `head_taken` flags of the entry
table repeat what the wake read, the read return and the staging register
already hold, so its two mutants change no register that an output reads. At
the top, the reset value of the ordering partition's bank-0 forward write
pointer changes only the order of lines between slices, which the interface
leaves free. In `ha_order` alone, the reset value of the read-out credit
changes only when lines of different slices are read.

Known weaknesses:

- the setup-only false paths on the partitions' scan outputs and the top's
  scan hops in `func` rest on their written reason (nothing captures scan
  data while `scan_en` is 0), not on a proof or a bench assertion
- the last conflict ack to the first data beat meets 9 cycles only when memory
  data arrives at least three cycles before the last ack
- the decision latency uses its spare cycle for the top's input registers, so
  it meets 7 cycles with no margin in the plan's count
- the flow drops hold repair into the divided CSR clock, whose latency several
  loaded corners misjudge, and leaves those paths to sign-off alone; a flat
  trial on the top's clock-tree database missed hold there by 229.8 ps, and
  the top's registers spread from 238 to 661 ps of clock arrival

## Building and testing

The project needs these tools on the machine: `signoff` (the sign-off command
of this project's machine, which judges every level), OpenROAD with
OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with `read_slang`, Verilator,
Icarus Verilog, KLayout and python3, and `rumur` for the protocol models.

| command | what it does |
|---|---|
| `make ci` | the test command: lock, design, bench, coverage and mutants at every level, the model check, the four-state simulation, the slice bench at 24 and 48 entries, the flow of both partitions through placement and of the top through synthesis, `signoff run --early` at every level and the floorplan check of the slice |
| `make model` | both Murphi models with rumur, and the broken variants that must fail |
| `make fourstate` | the four-state simulation and its self-test |
| `make entries` | the slice bench at `ENTRIES` 24 and 48 |
| `make place-LEVEL` | synthesis through detailed placement of one level into `build/LEVEL/` |
| `make check-floorplan-LEVEL` | holds a placed level to the floorplan and scan targets |
| `make views-LEVEL` | clock tree, global and detailed routing, fill, GDS and the hand-off views of one level into `build/views/` |
| `make picture-LEVEL` | picture of a routed level from its GDS |
| `make signoff` (with `-k`) | every level from a clean checkout to GDS, then `signoff run` on each level and the project's own scripts |
| `make own` | the project's own checks on every routed level: SLVT share, clock report, scan shift, flat timing and IR drop added across levels; `make own-cases` runs each once on a bad input |
| `make handoff` | the hand-off views of every level (GDS, LEF, Liberty per corner, netlist, SPEF, SDC) |

`build/` holds every generated file and is never committed.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | RTL, one module per file, and the SRAM models under the kit's pin names (`rtl/models/`) |
| `tb/` | benches of the three levels |
| `model/` | Python reference model and the Murphi protocol models |
| `doc/` | plan, interface, integration notes, design review |
| `constraints/` | SDC per level and mode |
| `flow/` | synthesis settings and the flow's own Tcl stages |
| `designs/`, `signoff/` | design descriptions and sign-off configurations |
| `scripts/`, `mk/` | the project's own checks and make fragments |
| `runs/` | the run table and one record per run that decided something |
| `tests/` | inputs that the project's own checks use |
