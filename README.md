# CEYHAN-HA

CEYHAN-HA is one home agent of a server SoC's coherence mesh. It tracks the
transactions of a conflict-retry protocol, parks or NACKs requests that meet
an active transaction on the same line, counts the conflict acks that
requesters return, and releases cache-to-cache forwards and memory data in
one order per line. It is built on ASAP7 for 900 MHz at SS, 0.63 V and 100 C.
Four tracker slices (`ha_slice`) and one ordering partition (`ha_order`) are
hardened blocks placed under the top (`ha_top`), with 16 SRAMs in all.

![the top, routed](runs/r7/ha_top_routed.png)

The design is **not signed off**. The RTL is frozen at commit `bddf73f`.
The machine that held the earlier builds was replaced, and run R8
(`runs/r8-rebuild.rst`) builds every level again by one `make -k signoff`
from an empty build folder. In R8 the slice's and `ha_order`'s complete
`signoff run` in both modes end **SIGNOFF PASS** (29 checks each) with the
figures of their earlier builds (runs R4 and R5), and the A1 slice, made by
its ECO on the R8 slice, ends **SIGNOFF PASS** (30 checks) with its base
layers equal to A0's. The top of R8 is routed: its detailed route left the same three markers
on one net at `u_slice1`'s east edge as R7's, and its ECO stage, which
routes that net again, had not ended when the session stopped. Its sign-off figures below
are still those of run R7 (`runs/r7-top-rebuild.rst`), whose complete
`signoff run` at commit `41f2fcb` passes setup and hold in both modes at
every corner, the clock checks, equivalence, the RTL comparison and IR drop
(VDD 2.13%, VSS 2.33% against 2.4%), and fails on four items: two router
markers on one net at `u_slice1`'s east edge, one net left open by a Vt
swap that changed a cell's size, two pins over the slew limit, and 137 DRC
markers of V8 vias that stick out of an M9 strap 1 um west of `u_slice2`.
LVS passes. Flat timing of R7 meets hold in both modes and misses setup by
14.9 ps at SS. Since R7 the grid stage removes such vias (28 on the R8
grid), and the ECO stage routes the nets shorted at partition edges and
the nets of its slew repair in one router session before it chooses Vt
swaps, which it makes without a router. No sign-off run has judged either
change yet.

## Targets and measured results

The bench figures come from `signoff run --only
lock,design,bench,coverage,mutants` at commit `34d4df9`, whose RTL is that of
the freeze. The layout figures come from the runs named in the last column,
each recorded under `runs/` (R4: `runs/r4-routed-agent.rst`, R5:
`runs/r5-agent-signoff.rst`, whose `ha_order` figures come from the flow at commit `9534407` and the top's from commit `6006259`, `runs/r5-own-checks.rst` for the spares measured by `make own` on R5's databases, and R6: `runs/r6-top-rebuild.rst`, the top built from the flow of commits `6bec219` to `aa113d2` and the partitions signed off again at commit `34f90f7`, R7: `runs/r7-top-rebuild.rst`, the top built by `make` with the flow of commits `d948f73` and `0717dc7`, its `signoff run` and the own checks at commit `41f2fcb`, and R8: `runs/r8-rebuild.rst`, every level built again by `make` from an empty build folder, with the `signoff run` of `ha_slice` and `ha_slice_a1` at commit `203f10e` and of `ha_order` at commit `9e3fb5a`); "top" means the top's own `signoff run`, which
times the partitions by their timing views, and "flat" the project's flat
timing of the whole agent (`make flat-timing`).

| target | specification | measured | run |
|---|---|---|---|
| requests accepted per 1000 cycles | at least 1000 | 1000 | top bench, workload |
| response headers per 1000 cycles | at least 1000 | 1000 | top bench, workload |
| data lines per 1000 cycles | at least 500 | 500 | top bench, workload |
| uncontested request to decision | at most 7 cycles | 6 | top bench, latency |
| last conflict ack to first data beat | at most 9 cycles | 9 (memory data 3 cycles ahead), 8 (forward) | top bench, latency |
| setup at SS, both modes | no negative slack | slice +24.3 ps (R4 and R8); `ha_order` +6.2 ps (R5 and R8); top +0.1 ps in its own run (R7); **flat -14.9 ps** on 43 endpoints (R7; -21.1 ps in R6), from the intake register through a repeated wire and a branch buffer into `u_slice2` | R4, R5, R7, R8 |
| hold, every corner and mode | no negative slack | slice +11.9 ps; `ha_order` +4.9 ps (both R8 as before); top +8.3 ps at FF in its own run (R7); flat met in both modes at SS and FF, worst +4.9 ps inside `ha_order` (R7; -18.3 ps in R6) | R4, R5, R7 |
| slew, capacitance, fanout | Liberty and SDC limits | both partitions clean; **top: 2 pins over the slew limit** (415 and 391 ps against 320 ps at SS), capacitance met (R7; 58 pins over in R5) | R4, R5, R7, R8 |
| clock slew at TT | at most 60 ps | both partitions and the top met (R7; the top's R5 had 107.8 ps) | R4, R5, R7, R8 |
| static IR drop | 0.6% a partition, 2.4% top, 3% in all | slice 0.55%; `ha_order` 0.45%; top 2.13% (VDD) and 2.33% (VSS) in R7 (R6: 15.87% on VSS); added across levels not computed for R7, since `make ir-total` stops on the report's failing item for the stale pending row (R6: 16.37% on VSS) | R4, R5, R7, R8 |
| DRC and LVS | clean | both partitions clean; **top: 137 V8.AUX.1 markers** (V8 not inside M8 and M9, 1 um west of `u_slice2`) on 181 of 903 windows, LVS clean (R7); the router's own check on the top leaves 2 markers on `net1532` at `u_slice1`'s east edge (R7) | R4, R5, R7, R8 |
| SLVT share | at most 35% per level | slice 17.9%, `ha_order` 16.0%, top 4.0%, routed | R4, R5, R7, R8 |
| utilization of the partitions | 52% | slice 52.3%, `ha_order` 51.6%, routed | R4, R8 |
| spare cells | 2% of instances, seven kinds within 20 um | slice 2.41%, `ha_order` 2.28%, top 2.05% (R7, after 2,741 more hold buffers; 2.87% in R5), routed; every kind within 20 um of every cell (farthest 10.1, 9.7 and 15.6 um) | R4, R5, R7, R8 (`make own`) |
| coverage | at least 90% lines and branches | 100% at every level | bench run above |

## Cell counts and sizes

| level | cells at synthesis (freeze) | `ENTRIES` | outline (um) | run |
|---|---|---|---|---|
| `ha_slice` | 25,527 | 24 | 138.0 x 74.0 | R4 |
| `ha_order` | 34,080 | | 108.0 x 160.0 | R4 |
| `ha_top` | 18,029 with the five blocks | | 430.0 x 205.0 | R4 |

## Status

Closed:

- specification, interface, integration notes and the design review table (`doc/`), with the later readings' cases DR-11 to DR-40 (DR-30 to DR-39 on the clock, hold and edge changes of run R7, DR-40 on the grid's via removal of run R8)
- protocol models of the messages and of the slice pipeline (`make model`)
- Python reference model and the model check of every top bench run
- full-size RTL of every level, frozen at commit `bddf73f`
- self-checking benches of every level, with 100% line and branch coverage, also in CI
- four-state simulation of the top (`make fourstate`)
- a `scan_en_low` check in the bench of every level, which fails a functional run at any clock edge with `scan_en` not 0 (`make bench-cases` raises it for one cycle at each level and expects the failure)
- constraints for `func` and `shift` at every level
- flow through placement at every level, with scan chains and spare cells
- `ha_slice`: routed, GDS, views and a complete `signoff run` in both modes that passes (run R4)
- the partitions' clock slew, with each SRAM's and spare clock gate's clock pins on a buffer of their own (run R4)
- the partitions' utilization at 52% once routed (run R4)
- the top's placement in its bands (channels blocked during global placement), its clock tree in band segments, and a global route with no overflow (run R4); its detailed route with no DRC marker left (R4's run, ended after its record)
- an ECO stage on the routed database (`make eco-LEVEL`): Vt swaps on failing setup paths, made on the routed database with every wire kept, and, where a level asks for it, its SRAM clock buffers moved under the core straps with the moved cells' nets routed again (runs R4, R5)
- `ha_order`: routed, GDS, views and a complete `signoff run` in both modes that passes (run R5)
- the top's GDS with the partitions' layouts in their places (the mirrored slices were misplaced until run R5)
- scan shift through every chain of every level's final netlist, the top's eight through the partitions' own (run R5)
- spares, floorplan and scan targets on every level's final database, the top's included, with every M7 shape of the top clear of the SoC ring's reserved tracks (`make own` on R5's databases)
- the top's complete `signoff run` in both modes, and flat timing of the whole agent in both modes at SS and FF (run R5), each with the misses below

- builds that decide by the content of their inputs, with adoption of an earlier build folder and `make signoff` in three pinned jobs (`doc/flow.rst`, run B1); the partitions' folders were compared byte for byte with a rebuild from this commit's scripts (the slice through global route, `ha_order` through placement) before they were adopted
- CI in five lanes with pinned threads: 15 steps in 1,159 s from a clean clone with an empty HOME at commit `759d835` at commit `34f90f7` in 815 s and at commit `3b2db95` in 676 s
- the partitions' complete `signoff run` at this commit's benches: **SIGNOFF PASS** for `ha_slice` (29 checks) and `ha_order` (29 checks), on the databases of R4 and R5 (run R6)
- the top's grid of run R6: M8 straps directly above the partitions' M6 pins and joined to them through M7 on the free tracks, which took the VDD drop from 9.17% to 2.15%; equivalence and the RTL comparison of the R6 top pass, with every slice scan input on its RTL connection
- the top's run R7 from the fixed grid (`runs/r7-top-rebuild.rst`): IR drop 2.13% on VDD and 2.33% on VSS, setup and hold of the top's own run met in both modes at every corner, clock slew and the clock checks met, equivalence and the RTL comparison pass; scan shift through all eight chains (4,663 cycles), spares (2.05%), SLVT share (4.0%) and the floorplan check with the reserved M7 tracks pass on its final database (`make own` targets); flat hold met in both modes at SS and FF
- CI from a clean clone with an empty HOME at commit `4cdb384`: 15 of 15 steps in 1,252 s, and at commits `9e3fb5a` and `0244111` in 602 and 892 s beside the R8 build
- run R8 from an empty build folder (`runs/r8-rebuild.rst`): `ha_slice` and `ha_order` built again by `make -k signoff` with the figures of R4 and R5, each **SIGNOFF PASS** (29 checks), with their own checks (SLVT share, spares, floorplan and scan targets, scan shift) passing; the A1 slice made by its ECO on the R8 slice, **SIGNOFF PASS** (30 checks), its base-layer XOR and scan shift passing
- `make signoff` runs the A1 targets among the jobs of its three-job sub-make; they were prerequisites of the serial outer target, so a fresh build ran every level's flow one stage at a time (run R8)
- the top's grid without M8 to M9 vias that stick out of their straps: the grid stage removes each one whose M8 strap keeps another via to M9 and stops on any other (design review DR-40); 28 removed on the R8 grid, all on the M9 strap west of the `u_slice2` column
- the A1 behaviour, reference model switch, RTL and bench patches (`eco/a1/`), and the A1 function checks of the slice and the top: bench, 100% coverage and mutants pass (`runs/a1-function.rst`)
- the A1 spare-cell ECO stage, base-layer XOR (`make xor-a1-LEVEL`, with its bad-input case) and A1 scan shift; the A1 slice made by it on a copy of the R4 slice: **SIGNOFF PASS** for `ha_slice_a1` (30 checks, setup +4.8 ps at SS), XOR and scan shift pass (`runs/a1-slice-eco.rst`)
- the hand-off of both steppings (`make handoff`): the flow's views with SPEF under each corner's name, an SDC per mode written out resolved and read back on the hand-off netlist, the top's abstract with the SoC ring's M7 tracks open, and each level's pin order in `doc/pins`, with bad-input cases; run on the R4 slice, the R5 `ha_order`, the R6 top and the trial A1 slice (`runs/h1-handoff-trial.rst`)

Open (each miss of a run stands in `signoff/pending` with its figure):

- the top's complete `signoff run` on R7 fails on four items (and on `record`, whose figures differ from those recorded for R5, and on the stale IR pending row, now removed): `drc`, 137 V8 vias not inside M8 at x = 285.97 um, where the partition grids end beside a core M9 strap west of `u_slice2`; `routing`, two router markers on `net1532`, whose step from M7 down to M6 lies 0.5 um inside `u_slice1`'s east edge; `parasitics`, `net1662` left open by the ECO stage's Vt swap of `wire1670` from `BUFx4f` to `BUFx12f` on the routed database; `electrical`, slew of 415 and 391 ps against 320 ps at two branch buffer inputs fed over a 212 um detour. The grid of R8 no longer has such vias. The ECO stage now takes back any swap that changes a footprint, and routes the nets shorted at a partition edge and those of its slew repair in one router session before it chooses its swaps (commits `22873a3` and `01e8415`); it has not yet made a final database
- the top of R8: routed (`build/ha_top/5_2_route.odb`, 5,052 s at twelve threads), with three router markers on `net1532` at `u_slice1`'s east edge as in R7 and the global route's 19 cells of overflow; its ECO stage was started by `make eco-ha_top` and stopped with the session. In that stage the reroute session found only `net1532`, and its repair_design changed no cell, although the extracted parasitics give `branch_1529/A` and `branch_1551/A` 415 and 391 ps at SS as in R7, each a two-pin net from a `BUFx24` over the detour, so the `electrical` fault stands and needs a buffer on the routed wire. Its finish, GDS, views, sign-off run, own checks, flat timing and the IR drop added across levels have not run. A later `make -k signoff` on the same build folder resumes at that ECO stage
- the ECO's reroute session on a routed database: tried on the R8 slice with one made-up marker, its detailed route stopped on DRT-1231 at an untouched scan enable pin; the retry in `flow/ha_top/eco_reroute.tcl` got past that point, but its first pass left 10,409 markers, about the 10,395 of the slice's first pass from nothing, so a second route in the same session appears to route every net again. The try was stopped there, and a retry in a new session has not been tried. On the top each such retry would cost a whole detailed route (5,052 s in R8)
- flat timing of R7: setup -14.9 ps at SS (func, 43 endpoints) on the repeated wires from the intake register into `u_slice2`, which the top's own timing through the slice's view reads 20 ps better; the top's ECO swaps now aim at 25 ps of setup
- the A1 top: on a copy of R6 the patch maps onto 58 spare gates and 8 spare flops (one moved onto a `clk_csr` spare leaf), but the route of its 117 changed nets left 26 markers in the CSR block after 20 passes, so no A1 top database exists (`runs/a1-top-eco.rst`). The ECO now keeps the A0 wiring of a net that the patch only loads and routes a branch to its new pins (commit `9e3fb5a`), which has not run, since no routed A0 top exists on this machine. The A1 top's sign-off, hand-off views of A1 and release 1.0 are not done
- the closing `make signoff` from an empty build folder has not run. R8 is such a run, but its rules for the top's ECO stage changed after it began (commit `01e8415`), so its top must go on under a later `make`, and it cannot serve as the closing run

Mutants that survive the benches were each searched for an effect at the
ports, and none was found. In `ha_slice`, the `head_taken` flags of the entry
table repeat what the wake read, the read return and the staging register
already hold, so its two mutants change no register that an output reads. At
the top, the reset value of the ordering partition's bank-0 forward write
pointer changes only the order of lines between slices, which the interface
leaves free. In `ha_order` alone, the reset value of the read-out credit
changes only when lines of different slices are read.

Known weaknesses:

- the setup-only false paths on the scan hops in `func` are held by the
  benches' `scan_en_low` check, which sees the benches' own stimulus alone;
  in the SoC they rely on `scan_en` staying low in functional mode, as the
  interface states
- the last conflict ack to the first data beat meets 9 cycles only when memory
  data arrives at least three cycles before the last ack
- the decision latency uses its spare cycle for the top's input registers, so
  it meets 7 cycles with no margin in the plan's count
- hold into and out of the divided CSR clock is repaired in one session
  with the fast corner alone, right after the tree (84 buffers in R6); the
  later two-corner sessions leave hold into `clk_csr` alone, so the routed
  top's figure for those paths comes from sign-off only
- the top's registers that capture an input port are repaired with 25 ps
  more hold uncertainty after the tree, which took 2,741 hold buffers in
  R7 and brought the top's spares down to 2.05% of its instances, close to
  the 2% target
- the top's segment padding can overshoot the latest mean by one buffer
  (segment means 446 to 469 ps against 455.8 ps in R6)
- `u_order`'s SRAM write data paths carry up to three hold buffers each for
  the SRAM's 50 ps hold time, behind the write data select, and lost 30 ps
  between global and detailed routing in both passes of run R4; its hold
  margin fell from 9.7 to 4.9 ps with the SRAM clock buffers' move in R5,
  close to the 4 to 6 ps by which flat timing can read worse
- the ECO stage's routing again of swapped cells' nets stopped on the top
  with DRT-1231 (run R5); swaps alone are now made without routing, and
  moves still route, which has run only on `ha_order`
- every stage decides by the content of its inputs (`doc/flow.rst`), but
  the kit's files and the stock flow's scripts are not among them, so a
  change of either needs an empty build folder. Detailed routing has not
  been compared between two runs (run B1), so a redone detailed route may
  carry every stage after it along
- the A1 ECO's targets (`mk/a1.mk`) decide by file dates, not content, so
  a fresh checkout makes the A1 slice's ECO and its sign-off run again
- the top's global route allows overflow in up to ten rounds and would hand
  any that is left to the detailed router; run R4's ended with none, and
  R7's and R8's with 19 cells, in R8 at the east edge of the western
  slice column (x = 152.8 to 156.8 um, y = 101 to 175 um) and at
  `u_slice2`'s west edge
- OpenROAD left the detailed routing stage with status 1 after writing its
  database in run R4; the stage counts as done when the script's last line
  is in its log
- in scan shift the timer of both the flow and `signoff` stops the clock at
  every clock gate, since `scan_en` holds its test enable high, so 844
  endpoints of `ha_order` and 641 of the top are not timed in shift
  (`signoff` counts them as idle); the scan inputs among them (844 and 335)
  are off in functional mode too, so their hold rests on the flow's repair
  with `scan_en` free (run H1)

## Building and testing

The project needs these tools on the machine: `signoff` (the sign-off command
of this project's machine, which judges every level), OpenROAD with
OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with `read_slang`, Verilator,
Icarus Verilog, KLayout and python3, and `rumur` for the protocol models.

| command | what it does |
|---|---|
| `make ci` | the test command: lock, design, bench, coverage and mutants at every level, the model check, the four-state simulation, the slice bench at 24 and 48 entries, the bench cases, the flow of both partitions through placement and of the top through synthesis, `signoff run --early` at every level and the floorplan check of the slice, in five lanes side by side on 15 threads |
| `make model` | both Murphi models with rumur, and the broken variants that must fail |
| `make fourstate` | the four-state simulation and its self-test |
| `make entries` | the slice bench at `ENTRIES` 24 and 48 |
| `make bench-cases` | each level's bench built with Verilator and run once with `scan_en` high for one cycle, which must fail |
| `make place-LEVEL` | synthesis through detailed placement of one level into `build/LEVEL/` |
| `make check-floorplan-LEVEL` | holds a placed level to the floorplan and scan targets |
| `make views-LEVEL` | clock tree, global and detailed routing, the ECO stage, fill, GDS and the hand-off views of one level into `build/views/` |
| `make picture-LEVEL` | picture of a routed level from its GDS |
| `make signoff` (with `-k`) | every level from a clean checkout to GDS, then `signoff run` on each level and the project's own scripts, in three jobs (`doc/flow.rst`); a stage or run whose inputs are unchanged is not redone |
| `make adopt-LEVEL STAGE=stage` | records a level's outputs up to that stage as made from the current inputs, runs nothing and does not check that they were; once, for a build folder made before stamps existed |
| `make own` | the project's own checks on every routed level: SLVT share, clock report, spares, floorplan and scan targets (the top's M7 ring tracks among them), scan shift, flat timing (setup and hold in both modes at SS and FF), IR drop added across levels and the four-state simulation; `make own-cases` runs each once on a bad input |
| `make handoff` | every level of A0 and A1 built, then the hand-off of each into `build/handoff/a0/views` and `build/handoff/a1/views`: GDS, LEF (the top's with the ring's M7 tracks open), Liberty and SPEF per corner, netlist, an SDC per mode that stands alone, checked and read back on the hand-off netlist, and the pin order checked against `doc/pins` |
| `make handoff-views` | the same hand-off from levels already built, never starting the flow; `HANDOFF_A0` and `HANDOFF_A1` name other build folders |
| `make handoff-excerpts` | the timing and IR results of both steppings and the A1 XOR, from the sign-off reports, as short excerpts in `runs/handoff/` |
| `make pin-order-LEVEL` | `doc/pins/LEVEL.csv` made again from the level's routed DEF |
| `make a1-sources` | the A1 RTL and benches in `build/a1/`: a copy of `rtl/` and `tb/` with the patches in `eco/a1/` applied, made again when a source or patch changes |
| `make eco-a1-LEVEL` | the A1 ECO of one level on its routed A0 database: A1 synthesis, the patch mapped onto spares, the changed nets routed, database, GDS and views into `build/a1_flow/` |
| `make xor-a1-LEVEL`, `make scan-shift-a1-LEVEL` | the XOR of every layer below M1 against A0, and the scan shift through every chain of A1 |

`build/` holds every generated file and is never committed.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | RTL, one module per file, and the SRAM models under the kit's pin names (`rtl/models/`) |
| `tb/` | benches of the three levels |
| `model/` | Python reference model and the Murphi protocol models |
| `eco/` | the A1 RTL and bench changes as patches on the frozen sources |
| `doc/` | plan, interface, integration notes, design review, build flow, and each level's pin order (`doc/pins/`, generated) |
| `constraints/` | SDC per level and mode |
| `flow/` | synthesis settings and the flow's own Tcl stages |
| `designs/`, `signoff/` | design descriptions and sign-off configurations |
| `scripts/`, `mk/` | the project's own checks and make fragments |
| `runs/` | the run table and one record per run that decided something |
| `tests/` | inputs that the project's own checks use |
