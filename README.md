# CEYHAN-HA

CEYHAN-HA is one home agent of a server SoC's coherence mesh. It tracks the
transactions of a conflict-retry protocol, parks or NACKs requests that meet
an active transaction on the same line, counts the conflict acks that
requesters return, and releases cache-to-cache forwards and memory data in
one order per line. It is built on ASAP7 for 900 MHz at SS, 0.63 V and 100 C.
Four tracker slices (`ha_slice`) and one ordering partition (`ha_order`) are
hardened blocks placed under the top (`ha_top`), with 16 SRAMs in all.

![ha_top, routed in run R16](runs/r16/ha_top_routed.png)

## Status

Every level of both steppings has a layout of the current RTL and
constraints that `signoff run` gives SIGNOFF PASS, each at the commit named
below. Run R16 (`runs/r16-closing-run.rst`) goes on from runs R14 and R15
on the same build folder: it ran the top's ECO stage again from R15's
routed top, then built the A1 top on the new top. Release 1.0 is not made:
one `make signoff` from an empty build folder has not run to its end.
Figures of runs before R14 were made on earlier RTL and constraints, and
none of them is given here.

Closed in the sources:

- The slice offers an entry and its empty tail node to the decision in the
  cycle of their release, so no request decided from that cycle on is
  NACKed for want of them.
- The ordering partition holds a release only while a forward beat of its
  own line is unwritten, so forwards no longer slow the read-out below
  the line rate.
- A release with `nodata` carries source 0.
- Each of these three has a bench case in both steppings, and the A1
  patches apply to the current sources.
- The SRAMs' doubled derate (10%) applies to their setup and hold checks
  as well as to their delays, in both modes and in flat timing.
- Every extraction of the flow applies the kit's cut resistances.
- The partitions' repairs before routing keep a 35% slew margin, and the
  top's ECO stage holds every pin to 272 ps of slew at SS, 85% of the
  Liberty limit.
- The A1 slice's patch puts the late issue select into the last gate of
  each new register's data input (`a1_patch.py --factor-late`), so its
  change-1 path no longer runs through seven spare gates.
- The ECO stage's reroute runs its session again when the router stops
  with DRT-1231 at a pin that no access point reaches, with that pin's net
  routed again too.
- A partition's finish stage can swap Vt to a setup margin before the fill
  (`ha_order`: 12 ps), since sign-off reads input budget paths from their
  reference pin later than the flow does.
- The top's ECO stage bars hold buffers from its slew repair, and it reads
  slew again on the parasitics of its rerouted database. A pin over its
  library's limit there stops the stage, and every pin over 272 ps is
  listed in its report. A pin that drives its own net is never split off
  as a load.

Closed in runs R14 to R16:

- `ha_slice`: **SIGNOFF PASS** (29 checks) at `63afbd6` on R14's slice,
  and its own checks (SLVT share, spares, floorplan and scan targets,
  scan shift).
- `ha_slice_a1`: **SIGNOFF PASS** (29 checks, `signoff run --record` at
  `11edbc8`); its 17 base layers XOR clean against the slice and its scan
  shift passes.
- `ha_order`: **SIGNOFF PASS** (28 checks, `signoff run --record` at
  `907590f`), and its own checks.
- `ha_top`: **SIGNOFF PASS** (29 checks, `signoff run --record` at
  `14a2b32`, R16), and its own checks.
- `ha_top_a1`: **SIGNOFF PASS** (30 checks, `signoff run --record` at
  `1cbd41d`, R16); its base layers XOR clean against the top and its
  scan shift passes.
- Flat timing of the final databases of R16 (`make flat-timing`): setup
  +1.0 ps at SS and hold +1.0 ps at FF, both modes; the IR drop added
  across levels: 2.699% on VDD and 2.894% on VSS, against 3%
  (`runs/r16/flat_timing.txt`). In A1 (the A1 top and slice with
  `ha_order`): flat setup +0.5 ps at SS, hold +1.3 ps at FF, and the same
  IR sums.
- The hand-off views of both steppings (`make handoff-views`): every
  level's constraints read back on its hand-off netlist, and every pin order
  matches `doc/pins` (`runs/r16/handoff.txt`, `runs/handoff/`).
- The function checks of both tops at the current RTL (`runs/r14/function.txt`).
- CI from a clean clone with an empty HOME: 16 of 16 steps at `1cbd41d`
  (451 s) and at `f10b3bb` (923 s, beside other runs).

Open:

- Release 1.0 (below): one `make signoff` from an empty build folder.
- A detailed route on a routed database can stop with DRT-1231 at a scan
  enable pin that nothing touched. The stage then runs again in a new
  session with that net routed too. Why the pin loses its access point
  has not been found.

Each miss of a run stands in `signoff/pending` with its figure.

## Targets and measured results

Figures come from runs R14 to R16 (`runs/r16-closing-run.rst`): the slice
of R14 (built at `d02fae0`, signed off again at `63afbd6`), the A1 slice
and `ha_order` of R15 (sign-off at `11edbc8` and `907590f`), and the top
and the A1 top of R16 (sign-off at `14a2b32` and `1cbd41d`). The function
rows come from the tops' sign-off runs of R16 (`bench` and their figures
in `runs/signoff.csv`). Timing figures of paths that start or end at an
SRAM pin rest on the SRAMs' typical-only models and are estimates (marked
"est.").

| target | specification | A0, measured | A1, measured | run |
|---|---|---|---|---|
| requests accepted per 1000 cycles | at least 1000 | 1000 | 1000 | top bench, workload |
| response headers per 1000 cycles | at least 1000 | 1000 | 1000 | top bench, workload |
| data lines per 1000 cycles | at least 500 | 500 | 500 | top bench, workload |
| data lines per 1000 cycles, one slice with forwards | at least 500 | 500 | 500 | top bench, workload |
| uncontested request to decision | at most 7 cycles | 6 | 6 | top bench, latency |
| last conflict ack to first data beat | at most 9 cycles | 9 | 9 | top bench, latency |
| setup at SS, both modes | no negative slack | slice +0.9 ps; `ha_order` +7.9 ps; top +24.4 ps; flat +1.0 ps | slice +0.5 ps (change-1 path +177.1 ps); top +24.2 ps; flat +0.5 ps | R14 to R16 |
| hold, every corner and mode | no negative slack | slice +11.4 ps at FF; `ha_order` +1.7 ps est. at FF (SRAM write data); top +4.8 ps at FF; flat +1.0 ps at FF | slice +11.4 ps; top +4.8 ps at FF; flat +1.3 ps at FF | R14 to R16 |
| slew, capacitance, fanout | Liberty and SDC limits | every level clean; top's worst slew 267.1 ps at SS (`wire3790/A`) | slice clean; top clean, worst slew 274.2 ps at SS (`spare_106_ao22/B1`, a patch pin) | R14 to R16 |
| clock slew at TT | at most 60 ps | slice 16.1 ps; `ha_order` 23.0 ps; top 57.0 ps | slice met; top 57.0 ps | R14 to R16 |
| static IR drop | 0.6% a partition, 2.4% top, 3% in all | slice 0.55%; `ha_order` 0.54%; top 2.153% VDD, 2.358% VSS; in all 2.699% VDD, 2.894% VSS | top as A0; in all 2.699% VDD, 2.894% VSS | R14 to R16 (`make ir-total`) |
| DRC and LVS | clean | slice and `ha_order` clean (the windows the runs drew), LVS by tracing clean; top DRC and LVS clean in sign-off | slice and top clean | R14 to R16 |
| SLVT share | at most 35% per level | slice 19.6%; `ha_order` 22.5%; top 5.3% | no cell's Vt changes | R15, R16 (`make own`) |
| utilization of the partitions | 52% | slice 52.7%; `ha_order` 52.6% | as A0 | R14, R15 |
| spare cells | 2% of instances, seven kinds within 20 um | slice 2.39% (714 of 29,915); `ha_order` 2.14% (987 of 46,040); top 2.21% (756 of 34,228); every kind within 20 um at each level | the slice's patch takes 26 gates and 3 flops, the top's 44 gates and 8 flops | R15, R16 (`make own`) |
| A1 base layers | XOR clean against A0 | | slice and top: 17 layers, no difference | R15, R16 |
| A1 frozen views | as A0 (the A1 configurations' `[frozen]` tables: ports, placement, base layers, clock tree, pins, pin order, outline) | | slice and top: 0 changes in sign-off | R15, R16 |
| coverage | at least 90% lines and branches | 100% lines and branches at every level | 100% at both A1 levels | sign-off runs of R15 and R16 |

| level | outline (um) | `ENTRIES` | cells at synthesis |
|---|---|---|---|
| `ha_slice` | 138.0 x 74.0 | 24 | 25,709 (R14) |
| `ha_order` | 108.0 x 160.0 | | 34,746 (R15) |
| `ha_top` | 430.0 x 205.0 | | 18,024; A1 18,025 (R16) |

## Release 1.0 notes

Release 1.0 is **not made**. It is the commit at which one `make signoff`
from an empty build folder gives SIGNOFF PASS for all five configurations
and every one of the project's own scripts passes. Those scripts are the
own checks of each level, flat timing and the IR drop added across levels
in both steppings, and the A1 base-layer XOR and scan shift.

| configuration | `signoff run` (R14 to R16) | `signoff run --release` (R16, at `94bb083` unless named) |
|---|---|---|
| `ha_slice` (A0) | SIGNOFF PASS, 29 checks, at `63afbd6` | SIGNOFF PASS, 29 checks |
| `ha_order` (A0 and A1) | SIGNOFF PASS, 28 checks, at `907590f` (`--record`) | SIGNOFF PASS, 29 checks |
| `ha_top` (A0) | SIGNOFF PASS, 29 checks, at `14a2b32` (`--record`) | SIGNOFF PASS, 30 checks, at `c001239` |
| `ha_slice_a1` | SIGNOFF PASS, 29 checks, at `11edbc8` (`--record`) | SIGNOFF PASS, 30 checks |
| `ha_top_a1` | SIGNOFF PASS, 30 checks, at `1cbd41d` (`--record`) | not run (no time left before landing) |

These runs were made on one build folder across runs R14 to R16, each at
its own commit (`runs/r16/release.txt` for the release bars). A `make -k
signoff` from an empty build folder was started at `1cbd41d` beside the
A1 top's sign-off run and stopped before this landing, after the slice's
and the A1 slice's flows, with `ha_order`'s in its last stages; the top's layout had not
begun. Its folder is not part of any figure here.

## What the project has

- Stages that run again only when the content of their inputs changes
  (CEYHAN-HA build flow, How a stage decides).
- The project's own floorplan, pin placement, power grid and clock tree
  stages, with scan chains stitched and spare clusters placed at global
  placement.
- An ECO stage on the routed database that swaps Vt on failing setup paths
  and, at the top, repairs slew to 272 ps, splits routed wires still over
  it, and reads slew again after routing them.
- A finish stage at the top that routes nets left with markers, times the
  whole agent flat, and swaps or resizes top cells for flat setup and hold.
- Extraction with the kit's cut resistances in every stage.
- `make signoff` in three pinned jobs for A0 and A1, and `make release`
  for the release bars of each configuration.
- The project's own checks (`make own`), each with a bad input that must
  fail it (`make own-cases`).
- Murphi models of the messages and the slice pipeline, and a Python
  reference model that checks every top bench run.
- The A1 ECO, with the RTL and bench patches in `eco/`, the patch mapped
  onto spare cells of the routed A0 database, a route that ends with a
  slew reading, and its own sign-off configurations with a frozen table.
- The hand-off of both steppings (`make handoff`), with each level's pin
  order checked against `doc/pins`.
- CI (`make ci`) in five lanes of pinned threads, 16 steps.

The history of the runs is in `runs/runs.csv`, one row per stage of each
run, and in a record under `runs/` for each run that decided something.

## Known weaknesses

Mutants that survive the benches were each searched for an effect at the
ports, and none was found. In `ha_slice`, the `head_taken` flags of the entry
table repeat what the wake read, the read return and the staging register
already hold, so its two mutants change no register that an output reads. At
the top, the reset value of the ordering partition's bank-0 forward write
pointer changes only the order of lines between slices, which the interface
leaves free. In `ha_order` alone, the reset value of the read-out credit
changes only when lines of different slices are read.

- The setup-only false paths on the scan hops in `func` are held by the
  benches' `scan_en_low` check, which sees only the benches' own stimulus.
  In the SoC they rely on `scan_en` staying low in functional mode, as the
  interface states.
- The last conflict ack to the first data beat meets 9 cycles only when
  memory data arrives at least three cycles before the last ack.
- Hold into and out of the divided CSR clock is repaired once, at the fast
  corner alone, right after the clock tree. Later repairs leave those paths
  alone, so their routed figure comes from sign-off only.
- The top's registers that capture an input port are repaired with 25 ps
  more hold uncertainty. This takes thousands of hold buffers and brings
  the top's spares close to the 2% target.
- The top's clock segment padding can overshoot the latest mean by one
  buffer.
- The SRAM write-data paths of `ha_order` carry hold buffers for the
  SRAM's hold time and have had the partition's smallest hold margin. That
  margin rests on the SRAM's typical-only model.
- The ECO stage routes the nets of moved cells again, which has run only on
  `ha_order`. Vt swaps are made without routing.
- Stages of the slice (twice) and of `ha_order` were adopted in R15 after
  changes to `flow/eco.tcl`, `flow/finish.tcl` and `flow/finish_swaps.tcl`
  whose new code those levels' runs never reach; a `make signoff` from an
  empty folder has not run them again with those scripts.
- The kit's files and the stock flow's scripts are not among a stage's
  inputs, so a change of either needs an empty build folder. Detailed
  routing has not been compared between two runs, and the top's global
  route has given two databases from the same inputs, so a redone route
  may carry every later stage along.
- The top's global route allows overflow in up to ten rounds and hands any
  that is left to the detailed router.
- `make signoff` with three jobs keeps no slot for the top's path on a
  resumed build folder, where the top's stages can wait behind the
  partitions' sign-off runs.
- The finish stage resizes at most four top buffers whose nets touch no
  partition and no port, and judges them on the parasitics from before the
  move. Its edge route obstructs M7 over the partitions in its window, so it
  serves only nets with no pin on a partition.
- The finish stage's flat hold repair reads setup again at SS in `func`
  only. Setup in `shift` is read afterwards by `make flat-timing`.
- The top's setup repair at global route to a 40 ps margin makes hundreds
  of cells faster in Vt, which has brought the input paths of
  `mem_req_ready` to the edge of hold at FF. The finish stage's hold swaps
  repair them.
- The A1 top's incremental route may move the wiring of nets outside the
  patch. A metal-only respin allows this, but the masks that change are
  not limited.
- The A1 top's margin for the A0 nets that its route moves is the 272 ps
  slew limit of the A0 top's ECO stage. R16's A1 route left no pin over the
  limit, but the route's own remedy for an A0 net over it (routing it
  again whole) has given the same layers again in R13.
- The top's slew reading after its reroute stops the stage on a pin over
  the library's limit, but it mends nothing: such a pin needs a change to
  the stage before it runs again.
- The top's clock slew at TT is 57.0 ps against 60 ps, and its own IR drop
  on VSS is 2.358% against 2.4% (R16's sign-off run).
- The slice meets setup at SS by 0.9 ps in R14, on a path from the
  staging register into the entry table's head register.
- The A1 slice's patch takes the form in which the issue select enters
  the last gate from the 4,096 random words (the select implies another
  input of the cone), so that form rests on the patch's own check after
  mapping and on sign-off's equivalence check, which passed in R15.
- The A1 slice meets setup at SS by 0.5 ps, on A0's worst path, which the
  patch's load on the select's buffered net takes 0.4 ps from.
- `ha_order` meets hold at FF by 1.7 ps est., on a path into an SRAM's
  write data, whose hold check rests on the SRAM's typical-only model.
- The flow reads an input budget path from its reference pin's clock
  earlier than sign-off does (6.8 ps on `ha_order` in R15). The partitions'
  finish swaps to a 12 ps margin cover it on `ha_order` only; the slice
  has no such margin and meets setup by 0.9 ps on an internal path.
- Where no free spare lies within 10 um of a spare flop, the flop drives
  its far patch loads itself. The patch report's spare count leaves out
  the spares that serve as buffers.
- Two top-level `signoff run`s at once need up to about 35 GB of the
  machine's 47 GB. With a third beside them the kernel has stopped one for
  lack of memory.
- OpenROAD has left the detailed routing stage with status 1 after writing
  its database. The stage counts as done when the script's last line is in
  its log.
- In scan shift the timer of both the flow and `signoff` stops the clock at
  every clock gate, since `scan_en` holds its test enable high, so several
  hundred endpoints of `ha_order` and the top are not timed in shift. The
  scan inputs among them are off in functional mode too, so their hold
  rests on the flow's repair with `scan_en` free.

## Building and testing

The project needs these tools on the machine: `signoff` (the sign-off command
of this project's machine, which judges every level), OpenROAD with
OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with `read_slang`, Verilator,
Icarus Verilog, KLayout and python3, and `rumur` for the protocol models.
The test command is `make ci`, which `.ci/run` calls.

| command | what it does |
|---|---|
| `make ci` | the test command: lock, design, bench, coverage and mutants at every level, the model check, the four-state simulation, the slice bench at 24 and 48 entries, the bench cases, the flow of both partitions through placement and of the top through synthesis, `signoff run --early` at every level, the floorplan check of the slice and the A1 route's marker cases, in five lanes side by side on 15 threads |
| `make model` | both Murphi models with rumur, and the broken variants that must fail |
| `make fourstate` | the four-state simulation and its self-test |
| `make entries` | the slice bench at `ENTRIES` 24 and 48 |
| `make bench-cases` | each level's bench built with Verilator and run once with `scan_en` high for one cycle, which must fail |
| `make place-LEVEL` | synthesis through detailed placement of one level into `build/LEVEL/` |
| `make check-floorplan-LEVEL` | holds a placed level to the floorplan and scan targets |
| `make views-LEVEL` | clock tree, global and detailed routing, the ECO stage, fill, GDS and the hand-off views of one level into `build/views/` |
| `make picture-LEVEL` | picture of a routed level from its GDS |
| `make signoff` (with `-k`) | every level of A0 and A1 from a clean checkout to GDS, then `signoff run` on each configuration and the project's own scripts, in three jobs; a stage or run whose inputs are unchanged is not redone |
| `make release` | `signoff run --release` (the release bars, with nothing open) on each of the five configurations after its own sign-off run, each into `build/release/CONFIG`; `make release-CONFIG` for one |
| `make adopt-LEVEL STAGE=stage` | records a level's outputs up to that stage as made from the current inputs, runs nothing and does not check that they were |
| `make own` | the project's own checks on every routed level: SLVT share, clock report, spares, floorplan and scan targets (the top's M7 ring tracks among them), scan shift, flat timing (setup and hold in both modes at SS and FF), IR drop added across levels and the four-state simulation; `make own-cases` runs each once on a bad input |
| `make handoff` | every level of A0 and A1 built, then the hand-off of each into `build/handoff/a0/views` and `build/handoff/a1/views`: GDS, LEF (the top's with the ring's M7 tracks open), Liberty and SPEF per corner, netlist, an SDC per mode that stands alone, checked and read back on the hand-off netlist, and the pin order checked against `doc/pins` |
| `make handoff-views` | the same hand-off from levels already built, never starting the flow; `HANDOFF_A0` and `HANDOFF_A1` name other build folders |
| `make handoff-excerpts` | the timing and IR results of both steppings and the A1 XOR, from the sign-off reports, as short excerpts in `runs/handoff/` |
| `make pin-order-LEVEL` | `doc/pins/LEVEL.csv` made again from the level's routed DEF |
| `make a1-sources` | the A1 RTL and benches in `build/a1/`: a copy of `rtl/` and `tb/` with the patches in `eco/a1/` applied, made again when a source or patch changes |
| `make eco-a1-LEVEL` | the A1 ECO of one level on its routed A0 database: A1 synthesis, the patch mapped onto spares, the changed nets routed, database, GDS and views into `build/a1_flow/` |
| `make slew-a1-LEVEL` | the A1 route's slew reading alone, on the level's A1 database |
| `make xor-a1-LEVEL`, `make scan-shift-a1-LEVEL` | the XOR of every layer below M1 against A0, and the scan shift through every chain of A1 |
| `make flat-timing-a1`, `make ir-total-a1` | flat timing of the A1 top with the A1 slice and A0's `ha_order`, and the IR drop added across the A1 levels' sign-off reports |
| `make a1-markers` | the cases of the A1 route's marker reader, with no build needed |

`build/` holds every generated file and is never committed.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | RTL, one module per file, and the SRAM models under the kit's pin names (`rtl/models/`) |
| `tb/` | benches of the three levels |
| `model/` | Python reference model and the Murphi protocol models |
| `eco/` | the A1 RTL and bench changes as patches on the A0 sources |
| `doc/` | plan, interface, integration notes, design review, build flow, and each level's pin order (`doc/pins/`, generated) |
| `constraints/` | SDC per level and mode |
| `flow/` | synthesis settings and the flow's own Tcl stages |
| `designs/`, `signoff/` | design descriptions and sign-off configurations |
| `scripts/`, `mk/` | the project's own checks and make fragments |
| `runs/` | the run table and one record per run that decided something |
| `tests/` | inputs that the project's own checks use |
