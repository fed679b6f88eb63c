# CEYHAN-HA

CEYHAN-HA is one home agent of a server SoC's coherence mesh. It tracks the
transactions of a conflict-retry protocol, parks or NACKs requests that meet
an active transaction on the same line, counts the conflict acks that
requesters return, and releases cache-to-cache forwards and memory data in
one order per line. It is built on ASAP7 for 900 MHz at SS, 0.63 V and 100 C.
Four tracker slices (`ha_slice`) and one ordering partition (`ha_order`) are
hardened blocks placed under the top (`ha_top`), with 16 SRAMs in all.

![the top, routed](runs/r13/ha_top_routed.png)

Release 1.0 is **not made**. Its latest run, R13 (`runs/r13-release-run.rst`),
is `make -k signoff` from an empty build folder, every stage and sign-off
run of it at commit `512981d` (started 07:50 UTC). A0 is **signed off at
every level**: the complete `signoff run` of `ha_slice`, `ha_order` and
`ha_top` ends **SIGNOFF PASS** (29, 29 and 30 checks), and `signoff run
--release` passes on all three. Flat timing of the whole agent and the IR drop added across levels
pass (flat setup +6.2 ps at SS, hold +1.9 ps at FF in both modes; IR 2.68%
VDD and 2.84% VSS against 3%). In A1 the slice ends **SIGNOFF PASS** (30
checks, `--release` too). The A1 top has **no final database** in R13: its
patch now buffers the spare flops' far loads, and its route stage reads the
slew of the routed top as sign-off extracts it; the patch's own nets came
out clean, but the incremental route moved the A0 net `net2987` from M5 and
M6 onto M2 to M6 with four times the vias, and `branch_997/A` read 326 ps
and, routed again, 334 ps against 320 ps, so the stage stopped. R12's
sign-off run of the A1 top (five pins over the slew limit) is the last one
made. The open item is in `signoff/pending` and in the release notes below.
The RTL is frozen at commit `bddf73f`.

## Release 1.0 notes

Release 1.0 is the commit whose single `make signoff` from an empty build
folder signs off every level of both steppings. Runs R12 (`8211cd1`) and
R13 (`512981d`) are its candidates; it is not made.

| configuration | `signoff run` (R13) | `signoff run --release` (R13) |
|---|---|---|
| `ha_slice` (A0) | SIGNOFF PASS, 29 checks | SIGNOFF PASS, 29 checks |
| `ha_order` (A0 and A1) | SIGNOFF PASS, 29 checks | SIGNOFF PASS, 29 checks |
| `ha_top` (A0) | SIGNOFF PASS, 30 checks | SIGNOFF PASS, 30 checks |
| `ha_slice_a1` | SIGNOFF PASS, 30 checks | SIGNOFF PASS, 30 checks |
| `ha_top_a1` | not run: the A1 route stage stopped on its slew reading (R12: SIGNOFF FAIL, `electrical`, `record`) | not run (R12: SIGNOFF FAIL, `electrical`) |

Not signed off:

- `ha_top_a1`: no A1 top database in R13. The route stage's slew reading
  stopped both attempts on `branch_997/A` (326.2 ps, then 333.9 ps at SS,
  against 320 ps), on the A0 net `net2987` that the incremental route
  rewires: A0 routes it 176 um on M5 and M6 with 24 vias (A0's worst slew is
  298.6 ps), the A1 route 216 um from M2 to M6 with 98 vias
  (`runs/r13/ha_top_a1_route.txt`). R12's A1 top database failed its
  sign-off run on five pins over the slew limit, four of them on a spare
  flop's output net, which R13's patch now buffers
- `ha_top_a1`, `record`: `runs/signoff.csv` now holds its aspect ratio
  (written from R12's A1 top database); no complete A1 top run has read it
  since

What R13 shows besides: the partitions' and the A1 slice's layouts are
byte for byte those of R12, A0's own checks and hand-off pass at every
level, and the A1 slice's base layers match A0's with scan shift through
its chains.

## Targets and measured results

The bench figures come from `signoff run --only
lock,design,bench,coverage,mutants` at commit `34d4df9`, whose RTL is that of
the freeze; every later complete `signoff run` repeats them. The layout
figures of A0 and the A1 slice come from run R13
(`runs/r13-release-run.rst`): every level built by `make -k signoff` from
an empty build folder at commit `512981d`. R13 made no A1 top database, so
the A1 top's figures are R12's (`runs/r12-release-run.rst`, commit
`8211cd1`), marked R12. Earlier runs are recorded under `runs/` (R4 to
R12). "top" means the top's own `signoff
run`, which times the partitions by their timing views, and "flat" the
project's flat timing of the whole agent (`make flat-timing`, and `make
flat-timing-a1` for the A1 top and slices with A0's `ha_order`).

| target | specification | A0, measured | A1, measured | run |
|---|---|---|---|---|
| requests accepted per 1000 cycles | at least 1000 | 1000 | 1000 | top bench, workload |
| response headers per 1000 cycles | at least 1000 | 1000 | 1000 | top bench, workload |
| data lines per 1000 cycles | at least 500 | 500 | 500 | top bench, workload |
| uncontested request to decision | at most 7 cycles | 6 | 6 | top bench, latency |
| last conflict ack to first data beat | at most 9 cycles | 9 (memory data 3 cycles ahead), 8 (forward) | as A0 | top bench, latency |
| setup at SS, both modes | no negative slack | slice +24.3 ps; `ha_order` +6.2 ps; top +35.1 ps in its own run; flat +6.2 ps (worst inside `ha_order`) | slice +4.8 ps; top +35.4 ps in its own run (R12); flat +6.2 ps (R12) | R13, A1 top R12 |
| hold, every corner and mode | no negative slack | slice +11.9 ps; `ha_order` +4.9 ps; top +1.9 ps at FF in its own run; flat +1.9 ps at FF in both modes (after the finish stage's hold swap) | slice +11.9 ps; top +2.0 ps at FF in its own run (R12); flat +4.8 ps at FF (func), +4.9 ps (shift) (R12) | R13, A1 top R12 |
| slew, capacitance, fanout | Liberty and SDC limits | every level clean (top's worst slew 298.6 ps at SS) | slice clean; **top not met**: R12's database 5 pins over the slew limit at SS (370 to 375 ps on `spare_101_flop`'s output net, 325 ps at `branch_771/A`); R13's route stage read 326 and 334 ps at `branch_997/A` and stopped (`signoff/pending`) | R13, A1 top R12 and R13 |
| clock slew at TT | at most 60 ps | every level met (top 55.1 ps) | every level met (top R12) | R13, A1 top R12 |
| static IR drop | 0.6% a partition, 2.4% top, 3% in all | slice 0.55%; `ha_order` 0.45%; top 2.13% (VDD) and 2.33% (VSS); added across levels 2.68% (VDD) and 2.84% (VSS) (`make ir-total`) | slice 0.55%; top 2.13% and 2.33% (R12); added across levels 2.68% and 2.84% (`make ir-total-a1`, R12) | R13, A1 top R12 |
| DRC and LVS | clean | both partitions clean; top clean on the 181 of 903 windows that the run drew, LVS by tracing clean | slice clean; top clean on the 181 of 903 windows drawn, LVS by tracing clean (R12) | R13, A1 top R12 |
| SLVT share | at most 35% per level | slice 17.9%, `ha_order` 16.0%, top 5.1%, routed | no cell's Vt changes | R13 |
| utilization of the partitions | 52% | slice 52.3%, `ha_order` 51.6%, routed | as A0 (no cell added) | R13 |
| spare cells | 2% of instances, seven kinds within 20 um | slice 2.41%, `ha_order` 2.28%, top 2.21% (756 of 34,202), routed; every kind within 20 um of every cell | the patches take 20 spares of the slice and 76 of the top (R12; R13's top patch 81, with the flop buffers) | R13 (`make own`) |
| A1 base layers | XOR clean against A0 | | slice: 17 layers, no difference (R13); top: 17 layers, no difference (R12) | R13, A1 top R12 |
| coverage | at least 90% lines and branches | 100% at every level | 100% at both A1 levels | bench runs |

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

- the top's ECO stage splits a routed two-pin net that is still over the slew limit after `repair_design` with a buffer half way along its routed path (design review DR-41 to DR-46); in R9 it split the two branch buffer inputs of R7 and R8 (415 and 391 ps), and the top's slew check passes
- the top's finish stage routes the nets that the last detailed route left with markers in a scratch session with every other net held; in R9 it moved `net1532` off `u_slice1`'s east edge in 50 s of detailed route, and the top's routing check passes
- the top's finish stage times the whole agent flat with `sta` and swaps top cells to SLVT on paths with less than 10 ps of setup; in R9 13 cells took flat setup from -15.3 to +6.2 ps at SS with hold unchanged, and `make flat-timing` passes 8 of 8 checks (R9b)
- the top's complete `signoff run` in both modes: **SIGNOFF PASS** (30 checks) on R9b, with setup +21.3 ps at SS, hold +8.7 ps at FF, IR drop 2.13% (VDD) and 2.33% (VSS), DRC clean on the 181 windows drawn and LVS clean
- run R9 (`runs/r9-top-signoff.rst`): the partitions' and the A1 slice's `signoff run` again **SIGNOFF PASS**; the IR drop added across levels 2.68% on VDD and 2.84% on VSS against 3% (`make ir-total`); the top's own checks on R9b (SLVT 4.2%, spares 2.05%, floorplan and scan targets, scan shift through eight chains in 4,663 cycles) pass
- CI from a clean clone with an empty HOME at commit `e84ee8e`: 15 of 15 steps in 723 s, beside R9's sign-off runs, and at commit `982127c` in 786 s
- the top's bank of eight spare clusters at the CSR read-data register (`u_csr.axi_rdata`), with their flops on the CSR clock, and the A1 patch's near-net, substitute and area-mapper options: on R9's top, built without the bank, the patch went from 58 gates up to 180 um away to 45 gates within 70 um of its targets (commit `57ee3a4`)
- the A1 scratch route's markers read by `flow/a1_markers.tcl`, which stops on a marker it cannot read and counts a marker between a branch and the net it taps as a join, not a fault; `make a1-markers` runs its cases (a report with joins in either order and other markers, and one with an unreadable marker, which must stop it), also in CI
- every A1 stage decides by content like the A0 stages (`doc/flow.rst`), so a fresh checkout on a kept build folder no longer redoes the A1 ECO; flat timing and the IR drop added across levels of A1 (`make flat-timing-a1`, `make ir-total-a1`) run in `make signoff` after the A1 sign-off runs
- run R10 from an empty build folder on a new machine: `ha_slice`, `ha_order` and the A1 slice **SIGNOFF PASS** (29, 29 and 30 checks) with the figures of R8 and R9, their own checks, the A1 slice's XOR and scan shift, and the hand-off of both partitions (A0) and the A1 slice passing (`runs/r10-closing-run.rst`)
- CI from a clean clone with an empty HOME at commit `45cf447`: 16 of 16 steps in 422 s, beside R10, and at commits `874efac` and `48991e0` in 406 and 436 s; later commits change the top's finish script and records, which CI does not run

- the top's setup repair at global route to a 40 ps margin, for the 32 ps by which flat timing read its worst boundary path worse than its own timing through the views (R10); the finish stage's resize of top buffers on flat timing where no faster Vt is left, each placed within 3 um and its two nets routed in a scratch session, and its flat hold repair by Vt swaps to a slower flavor with setup at SS read again (`doc/flow.rst`)
- run R11 from an empty build folder on a new machine (`runs/r11-closing-run.rst`): **SIGNOFF PASS** for `ha_slice` (29 checks), `ha_order` (29) and `ha_top` (30), and for the A1 slice (30); flat timing of the whole agent passes 8 of 8 checks (setup +6.2 ps at SS, hold +1.9 ps at FF, both modes), the IR drop added across levels 2.68% (VDD) and 2.84% (VSS), and the own checks of every level (SLVT share, spares, floorplan and scan targets, scan shift through every chain); closing commit of A0 `96631fb`
- `signoff run --release` (`make release-CONFIG`, each in its own folder): **SIGNOFF PASS** for `ha_slice` (29 checks), `ha_order` (29), `ha_top` (30) and `ha_slice_a1` (30) on R11 (`runs/r11/release.txt`)
- the A1 top's ECO on R11's final top, with the patch's nets routed in the A0 database by an incremental route that may move other wires: no marker after 14 passes, 633 other nets' wiring changed, base layers XOR clean (17 layers); the same mode on the A1 slice as a trial: no marker, XOR clean
- the hand-off of both partitions (A0) and the A1 slice again on R11 (`runs/r11/partitions_signoff.txt`), and of the top in both steppings (`runs/r11/ha_top_handoff.txt`): each SDC of both modes stands alone and reads back on the hand-off netlist, and each pin order is as in `doc/pins`; A1's top from the A1 top database that fails its sign-off run
- the timing and IR results of A0 and A1 and the A1 base-layer XOR as short excerpts in `runs/handoff/` (`make handoff-excerpts` on R11; the A1 top's marked as failing)
- CI from a clean clone with an empty HOME at commit `5f0e02a`: 16 of 16 steps in 442 s, beside R11's last runs,, at commit `4e3d4fc` in 312 s and at `e00a38b` in 290 s; later commits change the README only

- the A1 top's port chains: each port that A0 leaves unread (`axi_wdata[7:4]`) reaches the patch through an even chain of spares that serve as inverters, the first a real `INVx1` near the pin, on the shortest path through free spares at most 60 um apart, with the pins' places from `doc/pins/ha_top.csv` (commit `8211cd1`); in R12 each port took six spares, and the A1 top's `port_buffers` item and the slew of every chain pin pass
- run R12 from an empty build folder (`runs/r12-release-run.rst`), every stage and sign-off run from the content of `8211cd1`: **SIGNOFF PASS** for `ha_slice` (29 checks), `ha_order` (29), `ha_top` (30) and `ha_slice_a1` (30), with the partitions' GDS and DEF identical to R11's byte for byte; the A1 top's `frozen` check passes 7 of 7 (the outline item of R11 mended); the own checks of every level, the A1 XOR of both levels and the A1 scan shift pass; flat timing of the whole agent 8 of 8 checks in A0 and in A1, and the IR drop added across levels 2.68% (VDD) and 2.84% (VSS) in both
- `signoff run --release`: **SIGNOFF PASS** for `ha_slice` (29 checks), `ha_order` (29), `ha_slice_a1` (30) and `ha_top` (30) on R12 (`runs/r12/release.txt`)
- the hand-off of every A0 level and of the A1 slice on R12 (`runs/r12/partitions_signoff.txt`, `runs/r12/ha_top_signoff.txt`): each SDC of both modes stands alone and reads back on the hand-off netlist, and each pin order is as in `doc/pins`
- CI from a clean clone with an empty HOME at commit `8211cd1`: 16 of 16 steps in 380 s, beside R12, and at `5948a96` (R12's record) in 303 s

- the A1 top's aspect ratio and mended core area in `runs/signoff.csv`, recorded by a partial `signoff run --record` on R12's A1 top database (commit `54ea268`)
- the top's patch gives each spare flop's loads farther than 10 um a buffer of free spares within 10 um of the flop (`--flop-reach`, commit `512981d`); in R13 three of the eight registers took one (five spares), and no patch net was over the slew limit after the A1 route
- both A1 routes end with a slew reading, extracted with the kit's cut resistances as sign-off extracts; the incremental route gives up a spare that drives a patch net over the limit, lists an A0 net over it to be routed again, and tries again; the final stage stops on a miss (`doc/flow.rst`). On R12's A1 top it stops with sign-off's five slews to the hundredth of a picosecond (`make slew-a1-ha_top`'s session, `runs/r13/slew_case.txt`); the A1 slice's views now count vias, and its own report reads sign-off's setup (+4.8 ps, against +16.0 ps without)
- run R13 from an empty build folder at `512981d` (`runs/r13-release-run.rst`): **SIGNOFF PASS** for `ha_slice` (29 checks), `ha_order` (29), `ha_top` (30) and `ha_slice_a1` (30), with the partitions' and the A1 slice's GDS identical to R12's byte for byte; the own checks of every A0 level, the A1 slice's XOR and scan shift, flat timing of A0 (8 of 8) and its IR drop added across levels pass
- `signoff run --release` on R13: **SIGNOFF PASS** for `ha_slice` (29 checks), `ha_order` (29), `ha_slice_a1` (30) and `ha_top` (30) (`runs/r13/release.txt`)
- the hand-off of every A0 level and of the A1 slice on R13 (`runs/r13/partitions_signoff.txt`, `runs/r13/ha_top_signoff.txt`)
- CI from a clean clone with an empty HOME at commit `512981d`: 16 of 16 steps in 394 s, beside R13, and at `18cc8fc` (R13's record, with the A1 top's row in `signoff/pending`) in 301 s

Open (each miss of a run stands in `signoff/pending` with its figure):

- the A1 top (`signoff/pending`): R13 made no A1 top database. Its patch's nets were clean, but its incremental route moved the A0 net `net2987` (`load_slew2996/Y` to `branch_997/A`) from 176 um on M5 and M6 with 24 vias to 216 um from M2 to M6 with 98 vias, and the route's slew reading stopped the first attempt at 326.2 ps and the second, with that net routed again whole, at 333.9 ps, against 320 ps; the third attempt would have repeated the second and was stopped by hand (`runs/r13/ha_top_a1_route.txt`). A0 nets near the limit (A0's worst is 298.6 ps at `branch_1513/A`) need their A0 wiring kept through the A1 route, or a layer floor, which no stage gives yet. The last complete sign-off run of the A1 top is R12's, which failed `electrical` (five pins at 325 to 375 ps, four on a spare flop's output net that R13's patch buffers) and `record` (mended since)
- release 1.0: not made while the A1 top fails
- a detailed route on a routed database stops with DRT-1231 at a scan enable pin that nothing touched (the top's ECO reroute: a slice flop's in R8, `u_memory_request.hold_data[172]`'s in R10, R11 and R12; the A1 slice's incremental route trial: `net1056`'s), and is run again in a new session with that net routed too; why the pin loses its access point has not been found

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
- the top's global route allows overflow in up to ten rounds and would hand
  any that is left to the detailed router; run R4's ended with none, and
  R7's and R8's with 19 cells, in R8 at the east edge of the western
  slice column (x = 152.8 to 156.8 um, y = 101 to 175 um) and at
  `u_slice2`'s west edge, and R10's with 20
- `make signoff` with three jobs keeps no slot for the top's path on a
  resumed build folder: in R10 the partitions' sign-off runs took every
  slot and the top's detailed route waited 12 minutes
- the ECO reroute's retry after DRT-1231 wrote its incremental global
  route's congestion report into the checkout's root under a garbled file
  name (R10); nothing reads it, and it was deleted
- the finish stage resizes only top buffers whose nets touch no partition
  and no port, at most four, and judges them on the parasitics from before
  the move; in R11 flat timing on the final parasitics confirmed the one
  resize. Its edge route obstructs M7 over the partitions in its window, so
  it serves only nets with no pin on a partition and stops on any other
- the finish stage's flat hold repair reads setup again at SS in func only;
  setup in shift at SS is read by `make flat-timing` afterwards (+335.5 ps
  in R11)
- the flat timing margin of the top: its setup repair at global route made
  527 cells faster in Vt to a 40 ps margin, which took the input paths of
  `mem_req_ready` to the edge of hold at FF (-0.3 ps flat before the finish
  stage's hold swap, +1.9 ps after); the top's own hold at FF is +1.9 ps
- the A1 top's incremental route moved the wiring of 633 nets outside the
  patch (of 36,259); every metal and via layer may differ from A0's, which a
  metal-only respin allows, but the masks that change are not limited
- the A1 incremental route rewires as it must around the patch: in R12 it took the spare flop net of the CSR patch from R11's 61 um to 107 um of wire and an A0 net's slew from under 298.6 ps to 325 ps, in R13 the A0 net `net2987` from M5 and M6 onto M2 to M6 (334 ps). The route's slew reading now sees such misses before sign-off, but its remedy for an A0 net (routing it again whole) gave the same layers again
- where no free spare lies within 10 um of a spare flop, the flop drives its far loads itself (R13: `u_csr.w_data_upper_q[2]`'s flop, one load 10 to 25 um away), and the patch report's spare count leaves the buffers' spares out (they stand in its buffer lines)
- the A0 flow's extraction leaves vias at no resistance (only the A1 stages apply the kit's cut resistances), so A0's stage reports read setup up to about 11 ps better than sign-off (the A1 slice: +16.0 ps without, +4.8 ps with); A0 is judged by sign-off's own extraction, and the A0 views and hand-off SPEF leave vias out
- the top's global route stage gave a database other than R12's from the same inputs at the same thread count (same timing report), so the routed top differs between R12 and R13; the partitions repeat byte for byte
- two top-level `signoff run`s at once need up to about 35 GB of the
  machine's 47 GB; with three (R12: the top's sign-off run and both tops'
  release runs) the kernel stopped the first release run of `ha_top` for
  lack of memory, and in R13 it stopped the release run of `ha_top` beside
  the top's sign-off run and the A1 top's route (about 21 GB) and a trial
  route of the A1 top beside the partitions' routes; each was run again
  later or dropped, with the kernel told to stop such runs first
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
| `make ci` | the test command: lock, design, bench, coverage and mutants at every level, the model check, the four-state simulation, the slice bench at 24 and 48 entries, the bench cases, the flow of both partitions through placement and of the top through synthesis, `signoff run --early` at every level, the floorplan check of the slice and the A1 route's marker cases, in five lanes side by side on 15 threads |
| `make model` | both Murphi models with rumur, and the broken variants that must fail |
| `make fourstate` | the four-state simulation and its self-test |
| `make entries` | the slice bench at `ENTRIES` 24 and 48 |
| `make bench-cases` | each level's bench built with Verilator and run once with `scan_en` high for one cycle, which must fail |
| `make place-LEVEL` | synthesis through detailed placement of one level into `build/LEVEL/` |
| `make check-floorplan-LEVEL` | holds a placed level to the floorplan and scan targets |
| `make views-LEVEL` | clock tree, global and detailed routing, the ECO stage, fill, GDS and the hand-off views of one level into `build/views/` |
| `make picture-LEVEL` | picture of a routed level from its GDS |
| `make signoff` (with `-k`) | every level from a clean checkout to GDS, then `signoff run` on each level and the project's own scripts, in three jobs (`doc/flow.rst`); a stage or run whose inputs are unchanged is not redone |
| `make release` | `signoff run --release` (the release bars; nothing may be open) on each of the five configurations after its own sign-off run, each into `build/release/CONFIG`; `make release-CONFIG` for one |
| `make adopt-LEVEL STAGE=stage` | records a level's outputs up to that stage as made from the current inputs, runs nothing and does not check that they were; once, for a build folder made before stamps existed |
| `make own` | the project's own checks on every routed level: SLVT share, clock report, spares, floorplan and scan targets (the top's M7 ring tracks among them), scan shift, flat timing (setup and hold in both modes at SS and FF), IR drop added across levels and the four-state simulation; `make own-cases` runs each once on a bad input |
| `make handoff` | every level of A0 and A1 built, then the hand-off of each into `build/handoff/a0/views` and `build/handoff/a1/views`: GDS, LEF (the top's with the ring's M7 tracks open), Liberty and SPEF per corner, netlist, an SDC per mode that stands alone, checked and read back on the hand-off netlist, and the pin order checked against `doc/pins` |
| `make handoff-views` | the same hand-off from levels already built, never starting the flow; `HANDOFF_A0` and `HANDOFF_A1` name other build folders |
| `make handoff-excerpts` | the timing and IR results of both steppings and the A1 XOR, from the sign-off reports, as short excerpts in `runs/handoff/` |
| `make pin-order-LEVEL` | `doc/pins/LEVEL.csv` made again from the level's routed DEF |
| `make a1-sources` | the A1 RTL and benches in `build/a1/`: a copy of `rtl/` and `tb/` with the patches in `eco/a1/` applied, made again when a source or patch changes |
| `make eco-a1-LEVEL` | the A1 ECO of one level on its routed A0 database: A1 synthesis, the patch mapped onto spares, the changed nets routed, database, GDS and views into `build/a1_flow/` |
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
| `eco/` | the A1 RTL and bench changes as patches on the frozen sources |
| `doc/` | plan, interface, integration notes, design review, build flow, and each level's pin order (`doc/pins/`, generated) |
| `constraints/` | SDC per level and mode |
| `flow/` | synthesis settings and the flow's own Tcl stages |
| `designs/`, `signoff/` | design descriptions and sign-off configurations |
| `scripts/`, `mk/` | the project's own checks and make fragments |
| `runs/` | the run table and one record per run that decided something |
| `tests/` | inputs that the project's own checks use |
