# Fretwork-ROE

Fretwork-ROE is the receive reorder engine of one port of a 400 Gb/s SmartNIC's reliable datagram
transport. It takes 128-bit packet descriptors from the receive parser, keeps a sliding receive window
for each of 512 sources, and returns one 64-bit delivery record for every descriptor. Descriptors that
land beyond a window are parked in SRAM and re-enter when the window reaches them, and a timer wheel
sends resend requests to the transmit scheduler when a hole stays open. It accepts one descriptor per
cycle at 1.125 GHz. The block is one flat level, `fretwork_roe`, in ASAP7 with eleven SRAM macros.

![Layout of run r16](runs/img/r16.png)

The picture shows run r16, A0 of the current RTL: the context banks and the park pair in blue in the north and south
rows, the wheel macro at the north-east, the process-monitor keep-out hatched in red, and the rows filled in the
centre band. `runs/img/r10_tree.png` shows r10 after the tree, with the standard cells shaded by density.

## Status

The RTL of commit 9cc0a41 is the design. It mends three faults of the RTL frozen at ca2bd44 against the interface
specification. **A0 and B0 of it are signed off**: A0 on run r16, `SIGNOFF PASS fretwork_roe: 28 passed`, and B0 on
the change of r16 by `make eco`, `SIGNOFF PASS fretwork_roe_b0: 29 passed`. Both were built in r16's clone from
checkpoints, with rounds of the make chain added while the runs went on; neither has yet been rebuilt in one `make
signoff` from a clean checkout. The figures of this README come from those runs: A0's with the make chain of commit
fec6274, B0's with the chain of the commit that adds `runs/r16_b0.rst`. The sign-offs of the earlier RTL are
recorded under "Earlier sign-offs" below.

**The mended faults.** Each has a bench case that fails on the RTL before the mend (commit cd4d914) and passes after
it, at W = 192 and 96 (commit a2fb27e):

- A timer check that waited for a resend credit held the wheel while hole-opening arrivals took every insert credit,
  after which the check could never issue and the wheel and the intake stopped for good. A level tick at timeout 127
  reached the same circular wait. The wheel now leaves a slot only when all of its checks have issued, places inserts
  while they wait, and puts a check that waits for an insert credit while ticks are pending back into its slot, to
  come due a lap later (bench cases in `test=nack`).
- A descriptor right behind a base advance, up to the advance past 2^23 from the version's base, was recorded as a
  duplicate. Write-back now calls it a duplicate only when it is behind the newest base too, and otherwise it is
  beyond (`test=same_source`). The pipeline model had the same rule and now has a scenario that fails with it.
- An operation took `receive_en` at issue and `park_en` and `nack_en` at write-back, so a switch between two sets
  could park a descriptor that both sets drop. Every operation now carries the set sampled at its issue, and a
  recirculated descriptor keeps its first issue's park enable (`test=ring`).

**RTL freeze** is declared again at commit 9cc0a41. Its scan netlist has 7,538.2 um2 of standard cells (r15's
floorplan), which with the 14,214.4 um2 of macros fill the frozen outline of 279.504 x 155.520 um (core 275.184 x
151.200 um) to 53.01%. The function run at a2fb27e (`signoff run signoff/fretwork_roe.toml --only
lock,design,bench,coverage,mutants`) passes the bench (12 runs, 16 of 16 items), coverage (99.63% of lines, 99.38%
of branches) and mutants (27 of 30 and 18 of 20 caught), with the five survivors argued below.

**Constraints and views.** Both modes now derate the SRAMs' setup and hold checks by 10% as well as their delays, so
every figure that ends on an SRAM pin carries the typical-only model's margin and is an estimate. B0's constraints set
the design-wide transition limit to 100 ps with the data-path one, and B0's slew repair frees the scan controls. The
Liberty views are written with no driving cell on any input, and the LEF abstract covers M5 to M7 outside a corridor
from the south edge to the monitor keep-out. A0's views were written so from run r16 (`make views VIEWS_REVISION=a0
VIEWS_FLOW=<r16's build/flow>`) and B0's from its change of r16 (`VIEWS_REVISION=b0`), 14 views each, every abstract
and pin-order check passing.

**A0 of the current design** is run r16 (`runs/r16_third_and_fourth_rounds.rst`, picture above): run r15's
database (`runs/r15_mended_rtl.rst`, the make chain of commit ff84a9b at 12 threads in a clean clone) taken through
the third and fourth repair rounds and the register-names stage of the make chain, restarted from r15's checkpoints
in r15's clone. Its whole sign-off, `signoff run signoff/fretwork_roe.toml -D flow=<r16's build/flow> --out
build/signoff/r16_names -j 6 --record`, ends `SIGNOFF PASS fretwork_roe: 28 passed; not applicable: frozen, antenna,
rebuilt, levels, faults, record`: setup +3.2 ps at SS, hold +2.3 ps at FF, no pin over 150 ps (worst 139.8 ps at SS),
no routing or DRC fault, and the final netlist proved equal to the RTL (181 of 181 outputs, 9,977 of 9,983 registers'
next states, the other six without a difference in 64 random runs of 20,000 cycles). Its own checks, run on the
database before the names stage, which changes no cell, pin or wire, pass the clocks (core skew 65.5, 48.1 and 38.4
ps at SS, TT and FF, worst tree pin 63.1 ps), the hold and SLVT shares, both gate simulations and every bad-input
case, and fail local density (88.6%, `signoff/pending`).

The register-names stage gives the 12 flops of the write-back buffer's row-1 choice register the RTL's names.
Synthesis's memory pass widens that two-row, 12-bit register into one 24-bit register named after row 0, and the
netlist-to-RTL comparison, which pairs registers by name, then read some 3,159 registers downstream as differing
(r15 and the third round of r16).

**B0 of the current design** (`runs/r16_b0.rst`, picture `runs/img/b0_r16.png`) is `make eco` on r16's A0: nine
rounds and the names stage, every round's routing with 0 router violations. Its whole sign-off, `signoff run
signoff/fretwork_roe_b0.toml -D flow=<r16's build/flow> -D eco=<r16's build/eco_r16> --out build/signoff/b0_r16 -j 6
--record`, ends `SIGNOFF PASS fretwork_roe_b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record`:
setup +2.2 ps at SS, hold +8.0 ps at FF with B0's 10 ps of uncertainty, no pin over 100 ps at any corner (worst 85.1
ps at SS, with 100 ps set on every pin, the scan-enable network's included), no routing or DRC fault, 790 cells moved (at most 2,060), ports, logic, pins,
pin order, outline and clock tree unchanged, the netlist proved equal to A0's final one and to the RTL. Its own checks
pass the clocks (core skew 67.1 ps at SS, worst tree pin 64.0 ps), the hold share (5.52%), the SLVT share (5.18%) and
the frozen-macro check with its bad-input case, and fail local density (87.9%, 12 bins at or over 70%).

**Earlier sign-offs (RTL of ca2bd44).** A0 was signed off on run r12j (`SIGNOFF PASS fretwork_roe: 28 passed`,
setup +5.4 ps at SS with the SRAM checks not derated, hold +5.1 ps at FF; `runs/r12e_r12f_sizing.rst`), and B0 on
the ninth round of its change on r12j (`SIGNOFF PASS fretwork_roe_b0: 29 passed`, setup +3.6 ps, hold +6.4 ps at FF;
`runs/b0_r12j.rst`). Both also passed `--release` with every input equal to commit ca14aab. Those rounds ran stage by
stage with the make chain of commit 933c1e5; rounds 6 to 9 of B0 edit r12j's cells by name and are kept in
`flow/eco_r12j.mk`, outside the build. A clean `make signoff` of that RTL (run r14, `runs/r14_clean_make.rst`) reached
GDS in 3 h 20 min and missed A0's sign-off on 27 slew pins and one M3 corner.

## Flow

`make gds` builds A0 from RTL to GDS in `build/flow/`, one checkpoint a stage, and `make eco` builds B0 on A0's
routed database in `build/eco/`. The stages work as follows.

- **Floorplan.** The outline is fixed at RTL freeze, and the floorplan stage stops if the scan netlist no longer
  fits it at 53% utilization. The context banks and the park pair sit in the north and south rows, the wheel macro
  at the north-east, and the process-monitor keep-out in the south half.
- **Scan.** Nine chains, eight on `clk` and one on `ring_clk`, follow the taps of the clock tree, nearest flop first.
- **Placement.** Every cell is padded by one site. Placement's repair frees `scan_en` and `test_mode`, which the
  constraints hold by case analysis, so that their nets are buffered too.
- **Clock tree.** The core clock's tree runs from a trunk at the core's centre down to 64 taps, with every clock
  gate cloned into local clusters of its registers, so gated and free registers hang at one depth. The tree's
  gates, buffers and repeaters are SLVT cells, and the trunk's rule keeps the minimum width with double spacing.
- **Wire estimate and extraction.** `flow/rc.tcl` holds wire values calibrated against extraction, and
  `flow/extract.tcl` sets the platform's cut resistance before every flow extraction, so the flow's timer reads the
  routed database as sign-off does (`runs/r12_rc_correlation.rst`).
- **Repair on the routed database.** `flow/repair_routed.tcl` sizes drivers up on their extracted wires before any
  buffer is added, buffers only the nets that no size serves, repairs setup by sizing and then hold, legalizes the
  changed cells with every other cell locked and takes the wires off each changed net. `flow/repair_route.tcl`
  routes those nets among the kept wires with the trunk nets held and a halo round the trunk's M3 shapes, puts the
  fill back and extracts the result. `flow/vt_swap.tcl` then swaps the LVT cells of paths that still miss setup for
  their SLVT twins, and where no data cell is left, the clock cells of the launch register's own branch, keeping a
  swap only while hold stays met at SS and FF. A0 runs four such rounds, each on the extraction of the one before:
  the second with BUFx2 and BUFx3 kept out of the slew repair and each new net given a wire estimate, and the
  second and third laying every signal net afresh with the clock nets kept. The third and fourth free the scan
  controls for the slew repair, route named signal nets again, keep a halo of each layer's corner spacing round the
  held trunk on M2 to M4, and move one cell off a trunk jog (`REPAIR_REROUTE_NETS`, `REPAIR_CELL_MOVES`; these name
  nets and a cell of the current synthesis).
- **Register names.** The last A0 stage (`flow/register_names.tcl`) renames the 12 flops that synthesis's memory
  widening named `u_wb_buffer.choice_select[0][12..23]` to the RTL's `choice_select[1][0..11]`, and changes nothing
  else; B0's last stage does the same on its own database.
- **B0.** `make eco` repairs slew, setup and hold under B0's constraints on A0's extraction, adding and resizing
  cells only, routes every signal net afresh with the clock nets kept, and then runs eight rounds on the extraction
  of the round before, each routing the nets it changes. From the sixth, each round first splits every wire whose
  loads lie more than 30 um from their driver and read over 95 ps (90 ps from the seventh) with a buffer halfway along
  it, off the macros (`REPAIR_SPLIT_LENGTH`), since a driver at its largest size cannot pull the far end of such a
  wire under 100 ps. The ninth moves two cells whose pins lie at held clock shapes on M2, as A0's fourth does.
  B0 starts from A0's last swap (`5_2_4_vt`) and gives its own final database the register names. The macros, the
  keep-out, the ports, the logic, the pins and the clock tree stay as A0 left them.

| Target (specification) | Limit | A0, run r16 (RTL of 9cc0a41) | Source |
|---|---|---|---|
| Throughput, sustained workload | at least 1,000 descriptors per 1,000 cycles, averaged over the run and rounded | 1,000 | bench `test=workload`, r16's sign-off |
| Descriptor-to-record latency | at most 8 cycles | 6 | same |
| Bench runs | all pass | 12 of 12 on the RTL (16 of 16 items); 24 of 24 on the synthesized and final netlists | r16's sign-off (`bench`, `gatesim`) |
| Coverage | 90% of lines and of branches | 99.63% of lines, 99.38% of branches, 3 points excluded with reasons | function run at a2fb27e; r16's sign-off |
| Mutants | 26 of 30 and 14 of 20 caught | 27 of 30 (one proved equivalent) and 18 of 20 | same |
| Setup WNS at SS, 27 ps uncertainty, 5% OCV, SRAM checks derated | >= 0 ps | +3.2 ps in func, 0 endpoints (estimate: SRAM model typical only) | sign-off `slack` |
| Hold at FF and SS, 5 ps uncertainty | >= 0 ps | +2.3 ps at FF, +16.2 ps at SS (estimate) | sign-off `slack` |
| Max transition, data | 150 ps | 0 pins over at every corner in both modes (worst 139.8 ps at SS) | sign-off `electrical` |
| Max transition, clock | 80 ps at every tree pin | 63.1 ps worst of 14,820 tree pins at SS, extracted; `clocks` passes | own clock check; sign-off `clocks` |
| Core skew | 80 ps | 65.5 ps at SS (307.0 to 372.5 ps), 48.1 ps at TT, 38.4 ps at FF | own clock check |
| Port registers near the mean arrival | within 44.4 ps | 20.1 ps at SS; mean arrival 306.4 ps at SS | sign-off `clocks` |
| Routing and DRC | no fault beyond a stock block's | 0 router or rule faults, 0 shorts, 0 open nets; the deck's 258 rules pass | sign-off `routing`, `drc` |
| SLVT share of cells | at most 25% | 4.73% (3,248 of 68,690) | own cell check |
| Hold buffers | under 8% of cell area | 2.14% (2,121 cells) | own cell check |
| Local placement density | below about 70% (B0 provision) | 88.6% worst, 2 bins at or over 70% | own cell check (pending) |
| Static IR drop per rail | 2% | 1.70% | sign-off `ir` |
| Power, workload at 1.125 GHz | recorded | 74.2 mW (the SRAMs by their Liberty only) | sign-off `power` |
| Starting utilization | 53% | 53.01% with the scan netlist of 9cc0a41 | floorplan of r15 |
| Outline | 1.8:1, long side east-west, die at most 43,500 um2 | 279.504 x 155.520 um (1.797:1), 43,468.5 um2 | goals |
| Size | about 50,000 cells, 11 macros | 55,510 synthesized cells, 68,690 standard cells in the final database (9,661.3 um2), 11 macros | r16's sign-off |

B0, run r16's change (`runs/r16_b0.rst`): setup +2.2 ps at SS (estimate), hold +8.0 ps at FF with 10 ps uncertainty,
0 pins over the 100 ps transition limit on any pin at any corner (worst 85.1 ps at SS), 790 cells moved of at most
2,060, core skew 67.1 ps at SS, hold buffers 5.52% of cell area, SLVT 5.18% of cells, local density 87.9% (pending),
IR drop 1.70%, power 74.6 mW, 73,523 standard cells (10,321.6 um2); sign-off `slack`, `electrical`, `frozen`, `goals`,
`ir`, `power` and the own clock and cell checks.

## What is open

- One clean rebuild. A0 (r16) and B0 were built from r15's checkpoints, with the third and fourth A0 rounds, B0's
  rounds 6 to 9 and both names stages added while the runs went on; `make signoff` from a clean checkout has not
  been run with the chain as it now stands (by these runs' stage times, about 4.5 hours for A0 at 12 threads and 5.5
  for B0 at 8).
  The chain's later rounds name nets and cells of this synthesis (`REPAIR_REROUTE_NETS`, `REPAIR_CELL_MOVES` in A0's
  third and fourth rounds and B0's ninth), and a rebuild that changed an earlier stage would need them found again.
- B0's slew repair converges slowly: rounds 2 to 8 each routed their changed nets among the kept wires, and the
  router's detours on those nets made new pins over 100 ps every round (192, 107, 114, 37, 9, 4, 3 at SS), until the
  long-wire split and the ninth round cleared them.
- The register-names stage is a rename after the fact. Synthesis with the memory pass's widening turned off
  (`memory -nomap -nowiden`) gave a scan netlist that passed the comparison with the RTL without it, in a side run on
  r15's scan netlist, but would lay A0 out anew, and the third and fourth repair rounds name nets and a cell of the
  current synthesis.
- Release. 1.0 waits for one `make signoff` on a clean checkout to pass A0 and B0 of the current design, and for the
  local-density item in `signoff/pending`.
- `write_timing_model` leaves out every derate, so the Liberty views are nominal at their corner.
- Routing among kept wires. On r15 the first repair round's routing of 1,487 changed nets among the kept wires stopped
  at 6,604 violations (4,116 shorts) spread over the die, where r14's had none. The cause was not found; the second
  round now lays every signal net afresh.
- The tree stage legalizes its balancing delay cells after placing them at their loads, and on r15 one of them ended
  19 um from its load. The second repair round sizes such cells up on the extraction; the tree stage itself does not
  guard against it.
- Routing beside held trunk nets. The router judges no corner spacing against a held special wire, so every repair
  that routes beside the trunk can meet a corner-to-corner fault that only sign-off's routing and drc checks show
  (r12c to r12i, r15, r16's third round, B0's first round on r16). The repair's routing keeps a halo of the layer's
  corner spacing round the trunk's shapes (20 nm on M2 and M3, 40 nm on M4; on M2 to M4 in A0's fourth and B0's ninth
  rounds, on M3 and M4 in B0's others), and a logic pin under a trunk jog needs its cell moved (`REPAIR_CELL_MOVES`).
- The repair on the extraction reads nets that it creates without wires (`EST-0027`), so its slew and setup figures
  for those nets are optimistic; it sizes drivers first and estimates changed nets, and the threshold swap afterwards
  works on exact wires.
- Local density fails the own check (93.4% on r12j, 87.9% on r14, 88.6% on r16, 87.9% on r16's B0;
  `signoff/pending`), beside the north row's staging
  register, where placement's repair puts the row's write-bus buffers. Padding over the macros and an incremental
  global placement were tried and not kept.
- Bench weaknesses. Of the far-boundary cases, only those one cycle behind the advance fail on the RTL before the
  mend; the cases at two to four cycles pass on it too and stay as plain checks. The `nack_en` switch case cannot tell
  which set a timer check used, since both sets send the same request within the interval that the interface allows.
  The same-source run has a step that needs W above 150, so that run fails at W = 96 on either RTL; the fault 2 cases
  were run at W = 96 one by one in a scratch copy of the bench.
- Mutants that survive the bench, above the bars: the same five as before the mends. Four are equivalent, argued
  below, and one only delays a resend as the interface allows.
- Few-flow traffic on the north row runs at 0.666 to 0.820 descriptors a cycle in the bench (`test=few_flow`), which
  the interface specification allows, and new sources all in one bank at 0.500 a cycle.
- The review of the staged row writes left two risks open: hold at the SRAM write data, and the staging gate's enable
  and the landing signal as long paths (`doc/design_review.rst`).
- Known weaknesses of the design as built are stated in the specification: the walker takes two to three cycles an
  entry, the write-back drains are more conservative than needed, a recirculated operation waits while its source is
  in RD, EX or FZ, and the wheel caps its tick backlog at 125.

### Surviving mutants

The function run at a2fb27e leaves the same five survivors as the draw of ca2bd44. The arguments were worked on the
RTL, and the bench's probes, in a scratch build of the first freeze's RTL, confirmed that none of the conditions below
occurs in any of the twelve runs; the probes were not run again on the current RTL.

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

No release is named. The release bars passed on the earlier RTL's signed-off databases (r12j and B0's ninth round,
`runs/b0_r12j.rst`, section "Release runs of A0 and B0"), which the mends of commit 9cc0a41 supersede. 1.0 waits for
one `make signoff` on a clean checkout to pass A0 and B0 of the current design, and for the local-density item in
`signoff/pending`.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | the landing checks, run by `.ci/run`: bench, coverage and mutants under `signoff`, the flow through global placement with both modes' constraint checks, the early sign-off on the placed database, and the floorplan and scan check with its bad-input case |
| `make signoff` | A0: the whole flow from a clean checkout to GDS in `build/flow/`, the whole `signoff` run, then every own check and its bad-input case; B0: the change into `build/eco/`, its whole `signoff` run, the frozen-macro check with its bad-input case and the clock and cell checks; each revision with its own verdict (several hours) |
| `make bench` | the twelve bench runs under `signoff` |
| `make function` | bench, coverage and mutants under `signoff` |
| `make model` | both Murphi models (needs Debian's `rumur`; not run in CI) |
| `make width` | the PSN-wrap case at W = 96 and 192 |
| `make place`, `make cts`, `make grt`, `make route`, `make repair`, `make vt`, `make gds` | the flow up to one stage, each stage restarting from the checkpoint before it; the GDS streams from the final database (`5_3_vt`) |
| `make check_clocks`, `make check_cells` | own checks on the routed database: clock slew at every tree pin and core skew at SS, TT and FF in both modes, and the hold-buffer share, SLVT share, utilization and local density |
| `make gates` | own gate-level simulations of the routed netlist: four-state Icarus run after reset and a scan flush through all nine chains, each with its bad-input case |
| `make repair` | repair slew, setup and hold on the routed database (`5_2_repair_placed`), then route the changed nets and any net the router left with a violation, and fill (`5_2_repair`); `make vt` then swaps cells of paths that miss setup for their SLVT twins (`5_2_1_vt`), sizes up slow clock-tree cells and repairs again on that extraction, lays every signal net afresh (`5_2_2_repair`) and swaps again (`5_2_2_vt`), runs the third and fourth rounds (`5_2_3_*`, `5_2_4_*`) and gives the registers their RTL names (`5_3_vt`, A0's final) |
| `make eco` | the B0 hold and slew change on A0's routed database into `build/eco/`, under `eco/*.sdc`, in nine rounds: the first repairs on A0's extraction and routes every signal net afresh, each later one repairs on the extraction of the round before and routes the nets it changes, with a halo round the held trunk on M3 and M4, the sixth to ninth splitting long wires whose far loads miss the slew limit, the ninth also moving two cells off held clock shapes with a halo on M2 too; the last stage gives the registers their RTL names (`b0_vt`); `signoff/fretwork_roe_b0.toml` judges it |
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
