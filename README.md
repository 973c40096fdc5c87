# Fretwork-ROE

Fretwork-ROE is the receive reorder engine of one port of a 400 Gb/s SmartNIC's reliable datagram
transport. It takes 128-bit packet descriptors from the receive parser, keeps a sliding receive window
for each of 512 sources, and returns one 64-bit delivery record for every descriptor. Descriptors that
land beyond a window are parked in SRAM and re-enter when the window reaches them, and a timer wheel
sends resend requests to the transmit scheduler when a hole stays open. It accepts one descriptor per
cycle at 1.125 GHz. The block is one flat level, `fretwork_roe`, in ASAP7 with eleven SRAM macros.

![Layout of run r12b after its repair and routing](runs/img/r12b_repair.png)

The picture shows run r12b after the repair on the routed database and its routing: the context banks and the park
pair in blue in the north and south rows, the wheel macro at the north-east, the process-monitor keep-out hatched in
red, and the rows filled in the centre band. `runs/img/r10_tree.png` shows r10 after the tree, with the standard
cells shaded by density.

## Status

The block is **not signed off**. The last whole sign-off is of run r12 (`runs/r12_staged_writes_routed.rst`), the
first layout of the RTL of freeze ca2bd44, built to global routing with the flow of commit 8025ccf, routed and
repaired with that of 590b8b0 and routed again after the repair with that of eeee353. Its misses stand in
`signoff/pending`, updated where run r12b (the repair stage of commit e5a2948 on r12's routed database) measured
them again. Layout figures below come from r12, r12b and r13 as each row says, function figures from commit
6451353. The flow that r12b ran is that of commit ac02e9a, which later commits leave unchanged.

**RTL freeze** is declared again at commit ca2bd44, after the staged row writes that r07's worst setup path called
for (write-back drain select to `u_ctx_bank7` `wd_in`, -139.2 ps at SS). Its scan netlist has 7,521.6 um2 of
standard cells, which with the 14,214.4 um2 of macros fill the outline of the first freeze (4537327, 7,532.6 um2) to
52.97%. The outline stays 279.504 x 155.520 um (43,468.5 um2) with a core of 275.184 x 151.200 um, and the
floorplan stage takes it as fixed. Later RTL changes need a reason from a report, a review or a failing test.
Goals in `signoff/fretwork_roe.toml` and the locked limits hold the outline.

On r12 sign-off passes the logic, the bench on both netlists, coverage, mutants, crossings, the power grid, IR drop,
power, the constraints and the clocks (tree slew, register clock pins and port registers, with extracted wires).
It fails on setup (-76.9 ps at SS, 135 endpoints), hold (-1.9 ps at FF, one endpoint), data slew (135 pins over
150 ps at SS), two open clock nets with their spacing and area faults, two M3 shorts on the keep-out's routing halo
and 16 M4 width markers. The repair had read +0.06 ps on its own timer, since nets that it creates or changes carry
no wire there, and the routing after it moved tree nets and left two of them open.

The repair stage now holds the clock nets fixed while it routes. Run again that way on r12's routed database
(r12b, flow of commit e5a2948), its routing ended with no violation, and sign-off's timing, LVS and clock checks on
it read setup -61.6 ps (37 endpoints, TNS -0.50 ns), hold +4.8 ps, data slew over on 108 pins at SS, clocks and LVS
passing and parasitics complete. Its routing check still finds 88 spacing faults, 85 of them corner spacing on M2
to M4, each between a new signal wire and a held clock net, which the router does not judge against the held
wires.

Since r07 the flow has changed in these ways, each judged at the tree stage, at global routing or on r12:

- **Clock tree.** The core clock's tree is built from a trunk at the core's centre down to 64 taps, with every
  clock gate cloned into local clusters of its registers, so gated and free registers hang at one depth. On r12
  the core sinks arrive 410.0 to 439.8 ps after the clock pin with placement estimates at SS (29.8 ps of skew),
  against about 500 ps for the tree builder's tree of r08 and r09, and no tree pin is over 80 ps. Since r12 the
  tree's gates, buffers and repeaters are SLVT cells, which on r12's placement brings the sinks to 360.0 to
  390.5 ps (tree stage only, commit 8818129).
- **Scan order.** The chains follow the taps of the tree, nearest flop first. Hold buffers on scan inputs fell
  from 5,364 (r08) and 739 (r09) to 376 (r10), and global routing of r10, r11 and r12 left no overflowing edge.
- **Density.** Placement pads every cell by one site. The worst 10 um bin after the tree was 65.6% on r10 and
  70.8% on r11. On r12 one bin beside the north row's staging register reads 90.4% after global routing, from
  148 wire buffers on the row's write bus.
- **Wire estimate.** `flow/rc.tcl` holds wire values calibrated against r07's extraction, within 6.4 ps on
  average over r07's 100 worst endpoints (`runs/r07_rc_correlation.rst`). On r12 the global-route estimate reads
  41.6 ps optimistic on average over the extraction's 100 worst endpoints, from the vias that the detailed router
  adds to the data nets, and a proposed set of layer and via values brings that to +5.2 ps
  (`runs/r12_rc_correlation.rst`). The proposed set is not in the flow yet.
- **Repair on the routed database.** A0's last stage comes in two halves, each with its checkpoint.
  `flow/repair_routed.tcl` repairs slew, setup and hold on the extracted wires, legalizes the new and resized cells
  with every other cell locked, and takes the wires off each changed net (`5_2_repair_placed`).
  `flow/repair_route.tcl` routes those nets among the wires of every other net, which the router may move, while
  the clock nets' wires are held fixed, then puts the fill back and extracts the result (`5_2_repair`). The GDS, the sign-off files, the own checks and the B0 change
  start from its database.

| Target (specification) | Limit | Measured | Source |
|---|---|---|---|
| Throughput, sustained workload | 1,000 descriptors per 1,000 cycles | 1,000 | bench `test=workload`, function run at 6451353 |
| Descriptor-to-record latency | at most 8 cycles | 6 | same run |
| Bench runs | all pass | 12 of 12 on the RTL (16 of 16 items); 24 of 24 on r12's synthesized and final netlists | same run; `gatesim` in the whole sign-off of r12 |
| Coverage | 90% of lines and of branches | 99.44% of lines, 99.37% of branches, 3 points excluded with reasons | same run |
| Mutants | 26 of 30 and 14 of 20 caught | 27 of 30 (one proved equivalent) and 18 of 20 caught | same run |
| Setup WNS at SS, 27 ps uncertainty, 5% OCV | >= 0 ps | -61.6 ps in func, 37 endpoints, TNS -0.50 ns (r12b); -76.9 ps, 135 endpoints (r12) | sign-off `slack` on r12b; whole sign-off of r12 |
| Hold at FF and SS, 5 ps uncertainty | >= 0 ps | +4.8 ps (r12b); -1.9 ps at FF, one endpoint (r12) | same |
| Max transition, data | 150 ps | 108 pins over at SS (worst 233.0 ps), 47 at TT, 39 at FF (r12b); 135, 52 and 39 (r12) | sign-off `electrical` on r12b and r12 |
| Max transition, clock | 80 ps at every tree pin; 60 ps at register clock pins at TT | 69.8 ps worst of 14,764 tree pins at SS, extracted (r12b); 49.4 ps at register clock pins at TT (`clocks`, r12; `clocks` passes on r12b) | own clock check on r12b; sign-off on r12 and r12b |
| Core skew | 80 ps | 51.6 ps at SS (354.2 to 405.8 ps), 41.9 ps at TT, 36.9 ps at FF over register and SRAM clock pins, extracted (r12b) | own clock check on r12b |
| Port registers near the mean arrival | within 44.4 ps | 30.8 ps at SS, 0 of 274 over; mean core arrival 344.9 ps at SS | whole sign-off of r12 |
| Port budgets (355, 445, 480, 400 ps; ring 2.25 ns) | as stated | in the SDC; `sdc` and `constrained` pass | whole sign-off of r12 |
| SLVT share of cells | at most 25% | 3.09% (r12 final) | own cell check |
| Hold buffers | under 8% of cell area | 2.00% (1,952 cells, r12 final) | own cell check |
| Local placement density | below about 70% (B0 provision) | 93.2% worst, 4 bins at or over 70% (r12 final) | own cell check |
| Static IR drop per rail | 2% | 1.69% on VDD, 1.70% on VSS (r12) | whole sign-off of r12 |
| Power, workload at 1.125 GHz | recorded | 73.5 mW (r12; the SRAMs by their Liberty only) | whole sign-off of r12 |
| Starting utilization | 53% | 52.97% with the scan netlist of ca2bd44 | floorplan of r12 |
| Outline | 1.8:1, long side east-west, die at most 43,500 um2 | 279.504 x 155.520 um (1.797:1), 43,468.5 um2 | runs r07 to r12 |
| Size | about 50,000 cells, 11 macros | 55,572 synthesized cells (`size` on r12), 68,933 standard cells in r12's final database, 11 macros | r12 |

## What is open

- A0 sign-off. r12's whole sign-off fails on setup (-76.9 ps), hold (-1.9 ps), data slew (135 pins), the routing
  faults that its repair's rerouting left (two open tree nets, 200 spacing faults against tree nets, 16 M4 width
  markers) and two M3 shorts on the keep-out's routing halo (`signoff/pending`). On r12b, with the clock nets held,
  setup (-61.6 ps), data slew (108 pins) and 88 spacing faults against the held clock nets remain in the checks
  that ran, while the own clock check passes (skew 51.6 ps at SS, tree slew 69.8 ps); `drc` and the rest of the
  whole run were not run on r12b.
- The repair on the routed database is blind to the wires of the nets it changes: with the SPEF loaded those carry
  no wire (`EST-0027`), and the resizer refuses the placement estimate beside the SPEF (`EST-0104`). Its +0.06 ps
  came out as -76.9 ps after routing. Repairing on the calibrated global-route estimate, or a second round on the
  new extraction, has not been tried.
- The repair's routing costs about as much as the first detailed routing (about 40 minutes to the first pass's end
  at 12 threads), since its first pass visits the whole die.
- The keep-out's M3 halo moves the router's last short to its own edges (two on r12). Keeping cells back from the
  keep-out, so that no pin needs access under the halo, has not been tried.
- Clock latency is 344.9 ps on average at the port registers at SS on r12 (extracted), above the 300 ps aimed at.
  The SLVT tree cells bring the sinks to 360.0 to 390.5 ps at the tree stage (r13, on r12's placement), against
  410.0 to 439.8 ps for r12.
- Local density: 93.2% in one bin on r12, beside the north row's staging register, where placement's repair
  drops 116 BUFx12 and BUFx12f buffers of the row's write bus over the north macros and legalization moves them to
  the rows below. Padding every cell over a macro by 4 or 12 sites while legalizing left the bin at 84.4% and
  81.2% after placement, against 86.0% without (setup -36.2 and -58.2 ps against -45.2 ps), so it was not kept.
- The B0 change (`make eco`) and B0's sign-off wait for a clean A0. On r07 (before routing) B0 took hold to
  +5.0 ps under its 10 ps uncertainty with 1,433 buffers and moved 132 cells of the 2,108 allowed.
- The hand-off views of a signed-off revision. `make views` builds the views of any routed database (tried on
  r07).
- Mutants that survive the bench, above the bars: five in the draw of ca2bd44. Four are equivalent, argued below,
  and one only delays a resend as the interface allows.
- The review of the staged row writes left two risks open: hold at the SRAM write data, which comes straight from
  the staging registers (r12 needed 1,724 hold buffers at the tree stage against 1,057 on r11), and the staging
  gate's enable and the landing signal as long paths (`doc/design_review.rst`). Few-flow traffic on the north row
  runs at 0.666 to 0.820 descriptors a cycle in the bench (`test=few_flow`), above the 0.53 of minimum-size
  frames. New sources all in one bank run at 0.500 a cycle, which the specification allows, and which lies below
  the rate of minimum-size frames.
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

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | the landing checks, run by `.ci/run`: bench, coverage and mutants under `signoff`, the flow through global placement with both modes' constraint checks, the early sign-off on the placed database, and the floorplan and scan check with its bad-input case |
| `make signoff` | A0: the whole flow from a clean checkout to GDS in `build/flow/`, the whole `signoff` run, then every own check and its bad-input case; B0: the change into `build/eco/`, its whole `signoff` run, the frozen-macro check with its bad-input case and the clock and cell checks; each revision with its own verdict (several hours) |
| `make bench` | the twelve bench runs under `signoff` |
| `make function` | bench, coverage and mutants under `signoff` |
| `make model` | both Murphi models (needs Debian's `rumur`; not run in CI) |
| `make width` | the PSN-wrap case at W = 96 and 192 |
| `make place`, `make cts`, `make grt`, `make route`, `make repair`, `make gds` | the flow up to one stage, each stage restarting from the checkpoint before it; the GDS streams from the repaired database |
| `make check_clocks`, `make check_cells` | own checks on the routed database: clock slew at every tree pin and core skew at SS, TT and FF in both modes, and the hold-buffer share, SLVT share, utilization and local density |
| `make gates` | own gate-level simulations of the routed netlist: four-state Icarus run after reset and a scan flush through all nine chains, each with its bad-input case |
| `make repair` | A0's last stage: repair slew, setup and hold on the routed database with its extracted parasitics (`5_2_repair_placed`), then route the changed nets and any net the router left with a violation, and fill (`5_2_repair`) |
| `make eco` | the B0 hold and slew change on A0's routed database into `build/eco/`, under `eco/*.sdc`; `signoff/fretwork_roe_b0.toml` judges it |
| `make check_frozen_macros` | own check that B0 leaves the macros in place and the keep-out empty below M5, with its bad-input case `check_frozen_macros_bad_input` |
| `make views` | the hand-off views of a routed database: GDS, LEF abstract, Liberty and SPEF for SS, TT and FF, netlists with and without supply pins, DEF and both modes' SDC (`VIEWS_FLOW` names the run) |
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
