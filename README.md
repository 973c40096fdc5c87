# Fretwork-ROE

Fretwork-ROE is the receive reorder engine of one port of a 400 Gb/s SmartNIC's reliable datagram
transport. It takes 128-bit packet descriptors from the receive parser, keeps a sliding receive window
for each of 512 sources, and returns one 64-bit delivery record for every descriptor. Descriptors that
land beyond a window are parked in SRAM and re-enter when the window reaches them, and a timer wheel
sends resend requests to the transmit scheduler when a hole stays open. It accepts one descriptor per
cycle at 1.125 GHz. The block is one flat level, `fretwork_roe`, in ASAP7 with eleven SRAM macros.

![Layout of run r12j](runs/img/r12j.png)

The picture shows run r12j, the A0 layout that sign-off passes: the context banks and the park pair in blue in the north
and south rows, the wheel macro at the north-east, the process-monitor keep-out hatched in red, and the rows filled
in the centre band. `runs/img/r10_tree.png` shows r10 after the tree, with the standard cells shaded by density.

## Status

**A0 is signed off on run r12j**: `signoff run signoff/fretwork_roe.toml -D flow=build/runQ --out
build/signoff/r12j_full -j 6 --record` ends `SIGNOFF PASS fretwork_roe: 28 passed` (`runs/r12e_r12f_sizing.rst`,
section r12j). r12j is r12's layout (RTL of freeze ca2bd44, flow of commit 8025ccf to global routing, routed and
repaired with the flows of 590b8b0 and eeee353), repaired again as r12b (ac02e9a) and r12c (909053a), then as r12e,
r12f, r12h and r12j with the repair and swap scripts of commits 9f2ec75, 36ccd8a, 6a525c4 and 3643480: drivers
sized up on the extraction before any buffer, the changed nets routed globally without the first routing's capacity
adjustments, the trunk's M4 pieces narrowed in place, setup repaired by sizing only, the threshold swap of a launch
register's own clock branch, three trunk-side nets routed again in full (two of them with the platform's rule), and
last one signal net, `_29454_`, routed again with M3 kept off both tracks beside the trunk via pad whose corner it
touched on r12c to r12h. Function figures come from commit 6451353 and from r12j's sign-off.

**B0 is signed off on the ninth round of its change on r12j** (`build/eco_q10`): `signoff run
signoff/fretwork_roe_b0.toml -D flow=build/runQ -D eco=build/eco_q10 --out build/signoff/b0_q10_full -j 8 --record`
ends `SIGNOFF PASS fretwork_roe_b0: 29 passed` (`runs/b0_r12j.rst`, sections "Eighth round" and "Ninth round"), with the scripts and parameters
of commit 933c1e5, whose `make eco` chains the nine rounds; the rounds ran stage by stage (`build/eco_q` to
`build/eco_q10`), not end to end by make. B0's earlier figures come from its tries on r12j (`make eco` of commit
0565994, then the stage scripts of d8aaeff with the parameters of c62423c's recipe, then the later rounds) and from
its first pass on r12c (`make eco` of commit 909053a, whose outputs went to build/runG6 under `b0_*` names).

**A clean build** (run r14, `runs/r14_clean_make.rst`): `make signoff THREADS=14` on a fresh clone of commit
ca14aab with an empty build folder reproduced r12's synthesis, floorplan and placement byte for byte, built the
SLVT tree with the narrow trunk rule, and reached GDS in 3 h 20 min with one repair round. Its whole sign-off ended
`SIGNOFF FAIL fretwork_roe: 25 passed; failed: routing, drc, electrical`: setup +4.1 ps at SS and hold +4.1 ps at
FF pass, with 27 pins over 150 ps at SS and one M3 corner between `net23966` and the held trunk net
`clock_tree_64`; its own checks passed clocks (core skew 51.9 ps, mean arrival 296.9 ps at SS), the hold and SLVT
shares and both gate simulations, and failed local density (87.9%). The make chain now adds a second repair round
(commit 62fb81e); run from r14's checkpoints (`make build/flow/6_final.gds THREADS=14 -o build/flow/5_2_repair.odb`)
it cleared every one of those slew pins but left seven others over the limit (worst 230.8 ps at SS) on wires whose
capacitance the round's routing raised by a third; routing and drc now pass (the M3 corner is gone), as do setup and hold, in its layout checks (`build/signoff/r14b_layout`, all but `rtl`, `mutants` and `coverage`). So a clean `make signoff` is shown to come within
seven slew pins of A0's sign-off, but not to pass it, and `make eco` was not run on r14 (its edits of rounds 6 to 9
name cells of r12j's rounds, so on another A0 database it stops at its sixth round, `FLW 78`). The own local-density
check fails on r12j (93.4% in one 10 um bin), on B0 (90.1%) and on r14 (87.9%), `signoff/pending`.

**RTL freeze** is declared again at commit ca2bd44, after the staged row writes that r07's worst setup path called
for (write-back drain select to `u_ctx_bank7` `wd_in`, -139.2 ps at SS). Its scan netlist has 7,521.6 um2 of
standard cells, which with the 14,214.4 um2 of macros fill the outline of the first freeze (4537327, 7,532.6 um2) to
52.97%. The outline stays 279.504 x 155.520 um (43,468.5 um2) with a core of 275.184 x 151.200 um, and the
floorplan stage takes it as fixed. Later RTL changes need a reason from a report, a review or a failing test.
Goals in `signoff/fretwork_roe.toml` and the locked limits hold the outline.

r12j's sign-off passes setup (+5.4 ps at SS), hold (+5.1 ps at FF), data slew at every corner in both modes (0 pins
over 150 ps, worst 129.8 ps), LVS, parasitics, routing, drc (on the deck's 90 of 448 windows), equivalence, the
clocks, IR drop, power, the bench on both netlists, coverage, mutants, crossings, the RTL proof, the constraints and
the goals. Its own checks (`build/checks_r12j`, `build/gates_r12j`) pass clock slew (67.1 ps worst tree pin), core
skew (50.9, 36.5 and 29.3 ps at SS, TT and FF), both gate simulations and every bad-input case; `check_cells`
passes the hold and SLVT shares and fails local density. r12h, the run before, failed routing and drc on the one M3
corner fault between `_29454_` and `clock_tree_64` that r12j removes; r12i, with a blockage on one side of the pad
only, got the mirrored fault.

B0's way there: `make eco` on r12j (`runs/b0_r12j.rst`, `build/eco_q`) sized 1,080 drivers, buffered 293
nets and added 1,729 hold buffers, and then routed the 6,699 changed nets among the kept wires to 1,875 router
violations in the centre band, where no pass of the router cleared them. Laying every signal net afresh on the same
ECO placement (`REPAIR_ROUTE_ALL=1`, `build/eco_q2`) left one router violation (M3 spacing at the edge of
`u_ctx_bank5`) in 84 minutes. Its layout checks in sign-off (`build/signoff/b0_q2_layout`) pass equivalence with
A0's netlist, every frozen item, LVS and parasitics, with 542 cells moved of the 2,082 allowed; they pass setup (+4.0 ps at SS) and fail
hold at FF (-4.5 ps, 2 endpoints), slew (407 pins over 100 ps at SS) on the new wires, which a second repair round
has to take up, and routing and drc on ten corner-spacing faults between new wires and the held trunk nets. A second repair round
on those wires (`build/eco_q3`, not signed off) routed its 1,592 changed nets with no router violation and took
the slew misses to 130 pins at SS and hold to -2.6 ps at FF, but setup to -34.4 ps after the swap (flow timer): its
slew repair had added BUFx2 and BUFx3 for 70 to 95 um spans that it read without wires. A third round
(`build/eco_q4`) barred those buffers, sized drivers to 85 ps and kept the router a halo away from the held trunk's
M3 shapes; its layout checks (`build/signoff/b0_q4_layout`) pass equivalence, every frozen item, LVS, parasitics
and hold at every corner (+6.1 ps worst with 10 ps uncertainty), with 882 cells moved, and fail setup by 2.2 ps (1
endpoint), slew (85 pins over 100 ps at SS, worst 190.9 ps) and routing and drc on one M2 corner fault that the M3
halo doesn't cover. Rounds 4 and 5 (`build/eco_q5`, `build/eco_q6`) give each changed net a wire estimate; round 5's
layout checks (`build/signoff/b0_q6_layout`) pass the same checks, hold again at every corner (+6.5 ps), with 927
cells moved, and fail slew on 23 pins at SS (worst 165.0 ps), setup by 25.1 ps (5 endpoints, `reentry_valid` to
`u_issue.buffer_credits`, through buffers added by rounds 4 and 5) and the same M2 corner. Round 6
(`build/eco_q7`) removed one of those buffers and moved two to the middles of their wires (`REPAIR_BUFFER_EDITS`),
added no buffer under BUFx5 for slew, and routed `_18635_` again beside an M2 blockage; its layout checks
(`build/signoff/b0_q7_layout`) pass lock, equivalence, every frozen item, LVS, parasitics, routing and drc (the M2
corner is gone), and hold at every corner (+6.2 ps at FF), with 932 cells moved of 2,082, and fail setup by 9.1 ps
(4 endpoints, `lookup_sources[9]` to `u_ctx_bank0` `addr_in[1]`, where the legalizer put the moved buffer at the
far end of its wire, since the middle lies over two north-row banks) and slew on 10 pins at SS (worst 136.7 ps).
Round 7 (`build/eco_q8`) removed that buffer; its layout checks (`build/signoff/b0_q8_layout`) pass the same
seven checks and hold at every corner (+1.0 ps at FF), with 938 cells moved, and fail setup by 3.7 ps (3 endpoints,
`reentry_valid` to `u_issue.buffer_credits`) and slew on 3 pins at SS (worst 116.3 ps). Round 8 (`build/eco_q9`)
repaired setup and hold only, after edits at each miss's cause: it removed a BUFx24 that stood 6 um after another on
the `reentry_valid` wire, moved the two buffers whose wires were over the limit, as BUFx16f, to free sites near the
middles of their spans, and inserted a buffer on the third wire (`REPAIR_BUFFER_EDITS` now also inserts); its
layout checks (`build/signoff/b0_q9_layout`) pass setup (+3.6 ps at SS) and hold (+6.4 ps at FF) and fail slew on 2
pins of the third wire, since the inserted buffer stood at the driver's end while the SRAM pin lies on the bank's
far edge. Round 9 (`build/eco_q10`) put that buffer in the channel beside the pin; its layout checks
(`build/signoff/b0_q10_layout`) and its whole sign-off pass. Before round 8, the slew left after each round sat on the nets of the
buffers that the round added: routed through the centre band, they carry about a quarter more resistance and
capacitance per um than the estimates that placed them. On r12c, B0's first pass had
hold met under the 10 ps uncertainty, every frozen item kept, setup -1.8
ps (3 endpoints) and 2,311 pins over 100 ps at SS; that run was ended by the kernel for memory after 26 checks,
before `routing`, `rtl` and `goals` (`runs/b0_r12c.rst`).

Since r07 the flow has changed in these ways, each judged at the tree stage, at global routing or on a routed run:

- **Clock tree.** The core clock's tree is built from a trunk at the core's centre down to 64 taps, with every
  clock gate cloned into local clusters of its registers, so gated and free registers hang at one depth. On r12
  the core sinks arrive 410.0 to 439.8 ps after the clock pin with placement estimates at SS (29.8 ps of skew),
  against about 500 ps for the tree builder's tree of r08 and r09, and no tree pin is over 80 ps. Since r12 the
  tree's gates, buffers and repeaters are SLVT cells, which on r12's placement brings the sinks to 360.0 to
  390.5 ps (tree stage only, commit 8818129). Since commit a70b79d the trunk's rule keeps the minimum width with
  double spacing; r12's tree was built with double width.
- **Scan order.** The chains follow the taps of the tree, nearest flop first. Hold buffers on scan inputs fell
  from 5,364 (r08) and 739 (r09) to 376 (r10), and global routing of r10, r11 and r12 left no overflowing edge.
- **Density.** Placement pads every cell by one site. The worst 10 um bin after the tree was 65.6% on r10 and
  70.8% on r11. On r12 one bin beside the north row's staging register reads 90.4% after global routing, from
  148 wire buffers on the row's write bus.
- **Wire estimate and extraction.** `flow/rc.tcl` holds wire values calibrated against r07's extraction. On r12
  its global-route estimate is +6.5 ps optimistic on average over the 100 worst endpoints of an extraction with
  the platform's cut resistance (mean absolute 10.8 ps, worst +28.0 ps). `flow/extract.tcl` now sets that cut
  resistance before every flow extraction: `flow/rc.tcl` raises V2 and V3 for the estimate, the checkpoints carried
  the raised values, and the flow's extraction had read 1.42 times sign-off's resistance. With the fix the flow's
  timer equals sign-off's on r12b (-61.55 ps, 37 endpoints). `runs/r12_rc_correlation.rst` holds both comparisons;
  the via values that it first proposed are withdrawn.
- **Repair on the routed database.** A0's repair comes in two halves, each with its checkpoint.
  `flow/repair_routed.tcl` repairs slew, setup and hold either on the extraction (`REPAIR_PARASITICS=spef`) or on
  the global-route estimate of every net with the detailed wires set aside (`global_route`), legalizes the new and
  resized cells with every other cell locked, and takes the wires off each changed net (`5_2_repair_placed`).
  `flow/repair_route.tcl` routes those nets among the wires of every other net while the trunk nets are held
  fixed, puts the fill back and extracts the result (`5_2_repair`).
- **Threshold swap.** `flow/vt_swap.tcl` (`5_3_vt`, A0's last stage) swaps the LVT cells of every path that still
  misses setup for their SLVT twins on the extracted wires, and takes back any swap that breaks hold. No wire
  moves. On r12c it took setup from -60.2 ps to +0.014 ps with 261 swaps. The GDS, the sign-off files, the own
  checks and the B0 change start from its database.
- **The repair's global route.** Nets that the repair changes are routed globally among the kept wires, which the
  global router counts as used tracks. Until commit 9f2ec75 that routing also applied the first routing stage's
  adjustments (0.25, and 0.15 on M2, M4 and M6) on top, and detoured the nets it routed again: on r12e's first try
  782 nets took 56,272 um of global route with them and 34,400 um without, one 91 um net got 300 um of guides and
  132 vias, and 333 ps of slew on its load. The same routing served the repairs of r12b to r12d, whose slew misses
  sat on detoured nets. Routing again now
  uses `REPAIR_GRT_ADJUSTMENT` (0); slew misses after r12e's routing fell from 100 pins to 7
  (`runs/r12e_r12f_sizing.rst`).
- **Sizing first.** The repair's `resize` step sizes up the driver of each net over a target (125 ps for A0, 90 ps
  for B0) on its extracted wire, within the cell's function and threshold flavour, before any buffer is added;
  buffering then serves only nets that no size serves, and setup is repaired by sizing alone
  (`REPAIR_SETUP_SIZING`), since a buffer added on the extraction drives a net with no wire in the resizer's view.
- **Launch-branch swap.** Where a path that misses setup has no LVT data cell left, the threshold swap swaps the
  clock cells that drive only its launch register's local branch (fanout up to 8) to SLVT, and keeps the swap only
  if setup improves and hold stays met at SS and FF (`VT_LAUNCH_CLOCK`, A0 only; B0's tree is frozen).
- **Routing afresh.** `REPAIR_ROUTE_ALL=1` has the repair's routing take the wires off every signal net with
  guides and lay them all again, the clock nets keeping theirs and the trunk nets held. On B0's placement on r12j it
  left one router violation where routing the 6,699 changed nets among the kept wires left 1,875
  (`runs/b0_r12j.rst`).
- **Halo round the held trunk.** The router judges no corner spacing against a held special wire, so
  `REPAIR_HOLD_HALO` places obstruction strips beside and past each held shape while it routes (20 nm on M3 for B0),
  each left out where it would come within spacing of a kept wire; with every strip in place the router stayed at
  1,171 violations, and with strips on M2, where the cells' pins are reached, at 474 (`runs/b0_r12j.rst`).
- **New nets seen with a wire.** B0's later rounds keep BUFx2 and BUFx3 out of the slew repair
  (`REPAIR_SLEW_DONT_USE`), give each net whose pins change a pi model and Elmore delays for its half-perimeter
  (`REPAIR_CHANGED_NET_RC`) and size its driver on it, and set the wire that the slew repair spaces buffers by
  (`REPAIR_WIRE_RC`) from the extraction of the round before.
- **Buffer edits.** `REPAIR_BUFFER_EDITS` removes named buffers that an earlier B0 round added, or moves them, before
  the repair; moved cells are legalized with the repair's free cells and their nets get the changed nets' estimate.
  B0's sixth round took out one buffer of round 4 and moved two to the middles of their wires on the two path
  classes that the slew buffers had put over the setup limit (`runs/b0_r12j.rst`). An edit may also insert a buffer
  at a place on a named net or pin's net, for some or all of its loads, and a buffer whose master an edit names keeps
  it through the repair; B0's last two rounds closed setup and slew by such edits alone.

| Target (specification) | Limit | A0 (r12j unless named) | B0 (r12j's ninth round, `build/eco_q10`, unless named) | Source |
|---|---|---|---|---|
| Throughput, sustained workload | at least 1,000 descriptors per 1,000 cycles, averaged over the run and rounded | 1,000 | 1,000 (goal `bench_desc_per_kcycle`) | bench `test=workload`, function run at 6451353; whole sign-offs of r12j and of B0's ninth round |
| Descriptor-to-record latency | at most 8 cycles | 6 | 6 (goal `bench_latency_cycles`) | same |
| Bench runs | all pass | 12 of 12 on the RTL (16 of 16 items); 24 of 24 on r12j's synthesized and final netlists | 16 of 16 items; `gatesim` 24 of 24 | function run at 6451353; `gatesim` in the whole sign-off of r12j; `bench` and `gatesim` in B0's |
| Coverage | 90% of lines and of branches | 99.44% of lines, 99.37% of branches, 3 points excluded with reasons | passes | same |
| Mutants | 26 of 30 and 14 of 20 caught | 27 of 30 (one proved equivalent) and 18 of 20 caught | `mutants` passes | function run at 6451353; B0's sign-off |
| Setup WNS at SS, 27 ps uncertainty, 5% OCV | >= 0 ps | +5.4 ps in func, 0 endpoints | +3.6 ps in func, 0 endpoints | sign-off `slack` |
| Hold at FF and SS | >= 0 ps with 5 ps (A0) and 10 ps (B0) uncertainty | +5.1 ps at FF, +15.3 ps at SS | +6.4 ps at FF, +13.5 ps at TT, +22.6 ps at SS | sign-off `slack` |
| Max transition, data | 150 ps (A0), 100 ps (B0) | 0 pins over at SS, TT and FF in both modes (worst 129.8, 128.7 and 129.5 ps) | 0 pins over at SS, TT and FF in both modes (worst 95.9, 82.5 and 84.7 ps) | sign-off `electrical` |
| Max transition, clock | 80 ps at every tree pin; 60 ps at register clock pins at TT | 67.1 ps worst of 14,764 tree pins at SS, extracted; 51.4 ps at register clock pins at TT | 66.7 ps worst of 14,764 tree pins at SS; `clocks` passes | own clock check; sign-off `clocks` |
| Core skew | 80 ps | 50.9 ps at SS (338.9 to 389.8 ps), 36.5 ps at TT, 29.3 ps at FF over register and SRAM clock pins, extracted | 50.7 ps at SS (356.8 to 407.5 ps), 38.8 ps at TT, 32.3 ps at FF | own clock check |
| Port registers near the mean arrival | within 44.4 ps | 22.8 ps at SS, 0 of 274 over; mean arrival 336.8 ps at SS (figures of r12h, whose tree and registers r12j keeps; r12j's check passes) | 23.4 ps at SS, 0 of 274 over; mean arrival 353.7 ps at SS | sign-off `clocks` |
| Port budgets (355, 445, 480, 400 ps; ring 2.25 ns) | as stated | in the SDC; `sdc` and `constrained` pass | `sdc` and `constrained` pass | sign-off |
| SLVT share of cells | at most 25% | 3.84% (2,665 of 69,422) | 4.47% (3,298 of 73,785) | own cell check |
| Hold buffers | under 8% of cell area | 2.02% (1,985 cells) | 5.17% (5,303 cells) | own cell check |
| Local placement density | below about 70% (B0 provision) | 93.4% worst, 5 bins at or over 70% | 90.1% worst, 13 bins at or over 70% (fails, pending) | own cell check |
| Static IR drop per rail | 2% | 1.69% on VDD, 1.70% on VSS | 1.69% on VDD, 1.70% on VSS | whole sign-offs of r12j and of B0's ninth round |
| Power, workload at 1.125 GHz | recorded | 73.5 mW (the SRAMs by their Liberty only) | 73.9 mW | whole sign-offs of r12j and of B0's ninth round |
| Frozen items (B0) | ports, logic, pins, pin order, outline, clock tree; macros and keep-out | | `frozen` passes (6 of 6) with 938 cells moved of 2,082 allowed; own frozen-macro check passes | B0 sign-off; own check |
| Starting utilization | 53% | 52.97% with the scan netlist of ca2bd44 | | floorplan of r12 |
| Outline | 1.8:1, long side east-west, die at most 43,500 um2 | 279.504 x 155.520 um (1.797:1), 43,468.5 um2 | same | runs r07 to r12j |
| Size | about 50,000 cells, 11 macros | 55,572 synthesized cells (`size`), 69,422 standard cells in r12j's final database (9,679 um2), 11 macros | 73,785 standard cells (10,278 um2), 11 macros | r12j |

## What is open

- A0 from a clean checkout. r12j passes sign-off, but its figures come from seven repair rounds run stage by stage
  on r12's layout. A clean `make signoff` (r14, one round) failed slew on 27 pins and routing and drc on one M3
  corner; the second round now in the make chain left 7 slew pins over 150 ps (worst 230.8 ps). Local density
  fails (93.4% on r12j, 87.9% on r14, `signoff/pending`).
- Routing beside held trunk nets. The router judges no corner spacing against a held special wire: `_29454_`'s M3
  pad touched `clock_tree_64`'s via pad corner to corner from r12c to r12h, and again on the other side when a
  blockage covered one side only (r12i); r12j keeps M3 off both tracks beside that pad while routing the one net
  (`REPAIR_ROUTE_BLOCKAGES`). A trunk net left unheld among the router's own nets came out open without a counted
  violation (r12f, as on r12), and trunk nets routed again under r12's rule with M4 narrowed kept `Rect_Only`
  faults on M5 (r12g): every later repair, B0's too, can meet the same corner elsewhere, and only sign-off's
  routing and drc checks show it.
- The repair's setup step (sizing only) crashed once in the resizer, in a threshold swap's `swapMaster` inside the
  global router's callback (r12g's first try on r12f's database, `build/runM/logs/5_2_repair_placed_crash.log`);
  r12f ran the same step on r12e's database without a fault. r12g ran without the step, its setup being +0.8 ps.
- The tree stage's trunk rule now keeps the minimum width (commit a70b79d), which no complete run has built a
  tree with yet; r12d shows what the narrow wires cost a tree balanced for double width.
- The repair on the extraction still reads nets that it creates without wires (`EST-0027`), so its slew and setup
  figures for those nets are optimistic; sizing first (`resize`, setup by sizing) keeps the buffers it adds to the
  nets that no size serves, and the threshold swap afterwards works on exact wires.
- The repair's routing costs about as much as the first detailed routing (about 35 minutes at 14 threads and 31 GB
  for r12c), since its first pass visits the whole die. Two routers side by side do not fit in 48 GB.
- The keep-out's M3 halo moved the router's last short to its own edges on r12 (two shorts); r12c has none there.
  Keeping cells back from the keep-out has not been tried.
- Clock latency is 328.5 ps on average at the port registers at SS on r12f (335.1 ps on r12c), above the 300 ps
  aimed at.
  The SLVT tree cells bring the sinks to 360.0 to 390.5 ps at the tree stage (r13, on r12's placement), against
  410.0 to 439.8 ps for r12.
- Local density: 93.4% in one bin on r12j, as on r12f (93.5% on r12c), beside the north row's staging register, where
  placement's repair drops 116 BUFx12 and BUFx12f buffers of the row's write bus over the north macros and
  legalization moves them to the rows below. Padding every cell over a macro by 4 or 12 sites while legalizing left
  the bin at 84.4% and 81.2% after placement, against 86.0% without (setup -36.2 and -58.2 ps against -45.2 ps), so
  it was not kept. An incremental global placement of the repair's 1,136 buffers, unplaced after `repair_design`
  (scratch run `build/runJ` on r12's global placement), let every cell move again and took the placed worst slack
  from -159.9 to -305.7 ps before setup repair, timing-driven or not; it was stopped and not kept. The repair
  rounds since r12 keep r12's placement, so the bin stays.
- B0 from `make eco`. B0 passes sign-off on its ninth round, run stage by stage; `make eco` chains the nine rounds
  with their parameters but has not run end to end, and the edits of rounds 6 to 9 name cells of the stage-by-stage
  run, so on another A0 database the stage stops (`FLW 78`). Each round's routing costs 34 to 43 minutes at 8 threads
  even for 2 nets, since the router's first pass visits the whole die. The history: on r12j, routing the changed
  nets among the kept wires does not converge at B0's scale (6,699 nets, 1,875 violations left); laying every signal net afresh converges (one router
  violation) but meets the held trunk nets' corners in ten places and moves the wires that the repair sized for.
  Later rounds on the new extraction routed 303 to 4,085 changed nets each; the M3 halo took the nine M3 corner
  faults away, hold is met at every corner since the third round, and each round's new buffers left slew misses on
  their own wires (85 pins at SS after the third round, 73 after the fourth, 23 after the fifth, 10 after the sixth)
  and setup at -2.2 to -25.1 ps, the buffers that fix slew costing setup on near-critical paths; the sixth round
  took setup to -9.1 ps by moving and removing such buffers, the seventh to -3.7 ps with 3 slew pins at SS
  (sign-off layout checks), routing and drc passing on both, and the eighth and ninth closed both by buffer edits
  alone. `make eco` runs the halo from the first round on, where the stage-by-stage rounds ran the first two
  without it. `_18635_`'s M2 corner beside clock_repeater32401 was
  cleared on round 6 by an M2 blockage on its pin's track while routing it and `net31352` again. The whole B0 sign-off of round 5 (`build/signoff/b0_q6_full`) passed 25 checks, the bench,
  mutants, RTL proof, clocks, IR drop, power and goals among them, and failed routing, drc, slack and electrical on
  that round's misses and `record`, which had no row for `fretwork_roe_b0` in `runs/signoff.csv` until round 9's
  passing run recorded one. The `DRT-1231` stop at `remainder_tail_entry[4]`'s D pin, an untouched
  net, came back on two of the rounds and cost each its first 26 minutes. On r12c's first pass the frozen-macro
  check and its bad-input case passed, hold buffers took 3.52% of the cell area and SLVT cells 3.45%, the worst
  bin read 93.6%, and `check_clocks` passed (skew 48.0 ps at SS).
- Views. `make views VIEWS_FLOW=build/runQ` built all 14 A0 views of r12j into `build/views/a0` in 16 minutes, and
  `make views VIEWS_REVISION=b0 VIEWS_FLOW=build/eco_q10` all 14 of B0's into `build/views/b0` in about 10 (their
  abstract checks, pin order checks and timing sessions pass; `doc/integration.rst` quotes them). Neither set is
  shown from a clean checkout.
- B0's core clock arrives about 17 ps later at SS than A0's with the same tree (mean at the registers 342.0 against
  325.1 ps in the views): the held trunk's extracted load rose by a fifth, from signal wires laid beside it.
  Whether the routing keeps the trunk rule's double spacing from held wires was not measured.
- Mutants that survive the bench, above the bars: five in the draw of ca2bd44. Four are equivalent, argued below,
  and one only delays a resend as the interface allows.
- The review of the staged row writes left two risks open: hold at the SRAM write data, which comes straight from
  the staging registers (r12 needed 1,724 hold buffers at the tree stage against 1,057 on r11), and the staging
  gate's enable and the landing signal as long paths (`doc/design_review.rst`). Few-flow traffic on the north row
  (banks 0 to 3) runs at 0.666 to 0.820 descriptors a cycle in the bench (`test=few_flow`, 2,000 cycles a
  pattern), which the interface specification allows, above the 0.53 of minimum-size frames. New sources all in
  one bank run at 0.500 a cycle, which the specification allows, and which lies below the rate of minimum-size
  frames.
- With the RTL of the first freeze the write-back buffer never holds more than 11 of its 12 entries, as the
  credit count shows (below). The specification says 12.
- Known weaknesses of the design as built are stated in the specification: the walker takes two to
  three cycles an entry, the write-back drains are more conservative than needed, a recirculated
  operation waits while its source is in RD, EX or FZ, and the wheel caps its tick backlog at 125.

### Surviving mutants

The arguments were worked on the RTL, and the bench's probes, in a scratch build of the first freeze's RTL,
confirmed that none of the conditions below occurs in any of the twelve runs.

- **Snapshot taken without the synchronized request (equivalent).** The ring node reads the snapshot registers
  only on the first ring edge where the synchronized acknowledge is high. Extra takes happen only while the
  acknowledge is low, and the acknowledge stays high from the real take until after the ring node has captured,
  so every capture sees the same value. Either reset blocks both takes and clears the acknowledge.
- **Park memory 0 write enable stuck at 1 (equivalent).** It adds a write of the relink entry to each walker
  read, and the read still returns the old word. The walker then frees the entry or relinks it, which writes the
  whole entry back, and a freed entry is written in full when next allocated, so no overwritten word is read.
- **Bank enable stuck at 1 (equivalent).** It adds reads of idle banks, and a bank that writes is enabled anyway.
  RD registers a bank's output only on the edge after an issue that read it, and the extra read changes it on
  that same edge. An operation issued without a read takes its context from the commit in WB, the write-back
  buffer or EX's bypass, never from the bank word.
- **A dropped arrival may arm its timer (equivalent).** Every operation that can open a hole arms whenever it
  leaves one, and a timer check disarms only when there is no hole, so a source with a hole is always armed and
  the extra arm never fires.
- **The wheel's before-now compare (not caught, not equivalent).** It can only move an insert from slot 102 to a
  later slot under a tick backlog, which delays a resend by about one slot. The interface allows resends to be
  late by the backlog, so no check written from the interface sees it.

The first freeze's draw also left the drain-select bit of write-back entry 11, which is equivalent there. Every
operation takes a buffer credit at issue and a credit returns when a commit coalesces or an entry drains, so free
credits, valid entries and operations in RD, EX, FZ and WB always sum to 12. A commit takes the lowest free entry,
so entry 11 needs entries 0 to 10 valid, no free credit and the committing operation alone in flight. Then nothing
issued and no credit returned in the two cycles before, no issue candidate held a bank back from draining, and one
of the nine or more valid entries drained a cycle later and returned its credit, which contradicts the empty pool.

## Release

No release is named yet. Both configurations pass the release bars on the databases signed off above:
`signoff run signoff/fretwork_roe.toml -D flow=build/runQ --release` ends `SIGNOFF PASS fretwork_roe: 29 passed`
and `signoff run signoff/fretwork_roe_b0.toml -D flow=build/runQ -D eco=build/eco_q10 --release` ends `SIGNOFF
PASS fretwork_roe_b0: 30 passed`, each with nothing open and with every repository input equal to its file at
commit ca14aab (`runs/b0_r12j.rst`, section "Release runs of A0 and B0"). 1.0 waits for both verdicts from one
`make signoff` on a clean checkout, which has not yet been shown (the databases come from runs made stage by
stage), and for the local-density item in `signoff/pending`.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | the landing checks, run by `.ci/run`: bench, coverage and mutants under `signoff`, the flow through global placement with both modes' constraint checks, the early sign-off on the placed database, and the floorplan and scan check with its bad-input case |
| `make signoff` | A0: the whole flow from a clean checkout to GDS in `build/flow/`, the whole `signoff` run, then every own check and its bad-input case; B0: the change into `build/eco/`, its whole `signoff` run, the frozen-macro check with its bad-input case and the clock and cell checks; each revision with its own verdict (several hours) |
| `make bench` | the twelve bench runs under `signoff` |
| `make function` | bench, coverage and mutants under `signoff` |
| `make model` | both Murphi models (needs Debian's `rumur`; not run in CI) |
| `make width` | the PSN-wrap case at W = 96 and 192 |
| `make place`, `make cts`, `make grt`, `make route`, `make repair`, `make vt`, `make gds` | the flow up to one stage, each stage restarting from the checkpoint before it; the GDS streams from the swapped database (`5_3_vt`) |
| `make check_clocks`, `make check_cells` | own checks on the routed database: clock slew at every tree pin and core skew at SS, TT and FF in both modes, and the hold-buffer share, SLVT share, utilization and local density |
| `make gates` | own gate-level simulations of the routed netlist: four-state Icarus run after reset and a scan flush through all nine chains, each with its bad-input case |
| `make repair` | repair slew, setup and hold on the routed database (`5_2_repair_placed`), then route the changed nets and any net the router left with a violation, and fill (`5_2_repair`); `make vt` then swaps cells of paths that miss setup for their SLVT twins (`5_2_1_vt`), repairs again on that extraction and routes the changed nets (`5_2_2_repair`) and swaps again (`5_3_vt`, A0's final) |
| `make eco` | the B0 hold and slew change on A0's routed database into `build/eco/`, under `eco/*.sdc`, in nine rounds: the first repairs on A0's extraction and routes every signal net afresh, each later one repairs on the extraction of the round before and routes the nets it changes, with a halo round the held trunk on M3; `signoff/fretwork_roe_b0.toml` judges it |
| `make check_frozen_macros` | own check that B0 leaves the macros in place and the keep-out empty below M5, with its bad-input case `check_frozen_macros_bad_input` |
| `make views` | the hand-off views: GDS, LEF abstract, Liberty and SPEF for SS, TT and FF, netlists with and without supply pins, DEF and both modes' SDC; with no setting it builds A0 (`make gds`) and its views into `build/views/a0`, then B0 (`make eco`) and its views into `build/views/b0`; `VIEWS_REVISION` (`a0`, `b0`) and `VIEWS_FLOW` (the run) write one revision's views of a routed database |
| `make pin_order` | regenerate `doc/pin_order.txt` from the routed database |
| `make picture` | the layout picture of a checkpoint |

The project needs the machine's `signoff` command, which is its sign-off, and Yosys, OpenROAD,
Verilator, Icarus Verilog, KLayout and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`.
`build/` is the only output folder; link it elsewhere if you like.

## Documents

- `doc/spec.rst`: the specification, with floorplan, clocking, budgets and derived sizes
- `doc/interface.rst`: ports, records, registers, resets and ordering rules
- `doc/integration.rst`: notes for the chip team
- `doc/design_review.rst`: the review table and the tests that cover each finding
- `doc/models.rst`: the Murphi models
- `runs/runs.rst`: the run table and a record of each deciding run
