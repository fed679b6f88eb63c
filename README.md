# CEYHAN-HA

CEYHAN-HA is one home agent of a server SoC's coherence mesh. It tracks the
transactions of a conflict-retry protocol, parks or NACKs requests that meet
an active transaction on the same line, counts the conflict acks that
requesters return, and releases cache-to-cache forwards and memory data in
one order per line. It is built on ASAP7 for 900 MHz at SS, 0.63 V and 100 C.
Four tracker slices (`ha_slice`) and one ordering partition (`ha_order`) are
hardened blocks placed under the top (`ha_top`), with 16 SRAMs in all.

![ha_top placed](runs/p2/ha_top_placed.png)

The design is **not signed off**. Every level is placed at full size at the
real clock, and one build of the slice at 32 entries went through routing and
a complete `signoff run` (run R1). Clock trees, routing, GDS and the complete
`signoff run` of every level at its final size are open.

## Targets and measured results

The bench figures come from the top bench under `signoff run --only
lock,design,bench,coverage,mutants,goals` at commit `f364ea6`. The layout
figures come from the runs named in the last column, each recorded under
`runs/` with its commit: P2 at `0a0a937` and R1 at `405fcb1`.

| target | specification | measured | run |
|---|---|---|---|
| requests accepted per 1000 cycles | at least 1000 | 1000 | top bench, workload |
| response headers per 1000 cycles | at least 1000 | 1000 | top bench, workload |
| data lines per 1000 cycles | at least 500 | 500 | top bench, workload |
| uncontested request to decision | at most 7 cycles | 5 | top bench, latency |
| last conflict ack to first data beat | at most 9 cycles | 8 | top bench, latency |
| placed WNS at SS, `ha_slice` | -56 ps or better | +40.0 ps | P2 |
| placed WNS at SS, `ha_order` | -56 ps or better | +6.1 ps | P2 |
| placed WNS at SS, `ha_top` | -56 ps or better | -17.7 ps | P2 |
| slack of the change 1 select path, placed | not negative | +40.0 ps | P2 |
| SLVT share | at most 35% per level | 21.6%, 20.2%, 7.4% | P2 |
| utilization of the partitions | 52% | 52.1%, 51.8% | P2 |
| spare cells | 2% of instances, seven kinds within 20 um | 2.51%, 2.59%, 2.79%, every kind within 20 um | P2 |
| setup after routing, every mode and corner | no negative slack | slice -52.2 ps at SS (at 32 entries), other levels not routed | R1 |
| hold after routing, every mode and corner | no negative slack | slice +11.1 ps at FF (at 32 entries) | R1 |
| static IR drop | 3% in all (2.4% top, 0.6% partition) | not measured, the power run did not run | R1 |
| DRC and LVS | clean | slice clean (at 32 entries), other levels not routed | R1 |

## Cell counts and sizes

| level | cells at first synthesis | `ENTRIES` | outline (um) | utilization | run |
|---|---|---|---|---|---|
| `ha_slice` | 25,931 | 24 | 131.4 x 74.0 | 52.1% | P2 |
| `ha_order` | 35,964 | | 99.6 x 160.0 | 51.8% | P2 |
| `ha_top` | 14,779 with the five blocks | | 408.4 x 205.0 | 70.0% with the partitions | P2 |

The first synthesis of the slice at 32 entries gave 30,930 cells (run P1), so
`ENTRIES` is 24, the legal value nearest the 21,000-cell estimate. Both
partitions are above their estimates, and the plan's sizes and outline were
set again from these counts.

## Status

Closed:

- specification, interface, integration notes and the design review table (`doc/`)
- protocol models of the messages and of the slice pipeline (`make model`)
- Python reference model and the model check of every top bench run
- full-size RTL of every level, with the SRAMs, clock gates and synchronizers behind wrappers
- self-checking benches of every level, with 100% line and branch coverage
- four-state simulation of the top (`make fourstate`)
- constraints for `func` and `shift` at every level
- flow through placement at every level, with scan chains and spare cells

Open:

- clock trees, routing, fill and GDS at every level, and the hand-off views
- complete `signoff run` of each level in both modes, and flat timing
- IR drop, DRC and LVS
- mutants that survive with no effect at the ports (listed below)
- RTL freeze and the A1 respin

Mutants that survive the benches were each searched for an effect at the
ports, and none was found. In `ha_slice`, the `head_taken` flags of the entry
table repeat what the wake read, the read return and the staging register
already hold, so its two mutants change no register that an output reads. At
the top, the reset value of the ordering partition's bank-0 forward write
pointer changes only the order of lines between slices, which the interface
leaves free. In `ha_order` alone, the reset value of the read-out credit
changes only when lines of different slices are read.

Known weaknesses:

- the setup-only false path on the partitions' `scan_out` in `func` rests on
  its written reason (nothing captures scan data while `scan_en` is 0), not on
  a proof or a bench assertion
- the decision merge at the top takes `dec_valid` through about four gates,
  more than the two that the plan allows at a partition port
- the last conflict ack to first data beat takes 13 cycles when the last ack
  is a forward whose data is not yet in the line buffer; the 9-cycle bound
  holds when the named data is already in

## Building and testing

The project needs these tools on the machine: `signoff` (the sign-off command
of this project's machine, which judges every level), OpenROAD with
OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with `read_slang`, Verilator,
Icarus Verilog, KLayout and python3, and `rumur` for the protocol models.

| command | what it does |
|---|---|
| `make ci` | the test command: lock, design, bench and mutants at every level, the model check, the four-state simulation, the slice bench at 24 and 48 entries, the flow of both partitions through placement and of the top through synthesis, `signoff run --early` at every level and the floorplan check of the slice |
| `make model` | both Murphi models with rumur, and the broken variants that must fail |
| `make fourstate` | the four-state simulation and its self-test |
| `make entries` | the slice bench at `ENTRIES` 24 and 48 |
| `make place-LEVEL` | synthesis through detailed placement of one level into `build/LEVEL/` |
| `make check-floorplan-LEVEL` | holds a placed level to the floorplan and scan targets |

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
