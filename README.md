# Fretwork-ROE

Fretwork-ROE is the receive reorder engine of one port of a 400 Gb/s SmartNIC's reliable datagram
transport. It takes 128-bit packet descriptors from the receive parser, keeps a sliding receive window
for each of 512 sources, and returns one 64-bit delivery record for every descriptor. Descriptors that
land beyond a window are parked in SRAM and re-enter when the window reaches them, and a timer wheel
sends resend requests to the transmit scheduler when a hole stays open. It accepts one descriptor per
cycle at 1.125 GHz. The block is one flat level, `fretwork_roe`, in ASAP7 with eleven SRAM macros.

![Layout of run r10 after the clock tree](runs/img/r10_tree.png)

The picture shows run r10 after the clock-tree stage: context banks and the park pair in blue in the north and
south rows, the wheel macro at the north-east, the process-monitor keep-out hatched in red, and standard cells
shaded by density in the centre band. `runs/img/r07_route.png` shows r07's routed and filled layout.

## Status

The block is **not signed off**. The figures of the last whole sign-off come from run r07 (flow of commit
8b094a5, RTL of freeze 4537327), and its misses stand in `signoff/pending`.

**RTL freeze** is declared again at commit ca2bd44, after the staged row writes that r07's worst setup path called
for (write-back drain select to `u_ctx_bank7` `wd_in`, -139.2 ps at SS). Its scan netlist has 7,521.6 um2 of
standard cells, which with the 14,214.4 um2 of macros fill the outline of the first freeze (4537327, 7,532.6 um2) to
52.97%. The outline stays 279.504 x 155.520 um (43,468.5 um2) with a core of 275.184 x 151.200 um, and the
floorplan stage now takes it as fixed. Later RTL changes need a reason from a report, a review or a failing test.
Goals in `signoff/fretwork_roe.toml` and the locked limits hold the outline. Runs r07 to r11 are of the first
freeze's RTL; no layout of the staged writes has been built yet.

Since r07 the flow has changed in four ways, each judged at the clock-tree stage or at global routing:

- **Clock tree.** The core clock's tree is built from a trunk at the core's centre down to 64 taps, with every
  clock gate cloned into local clusters of its registers, so gated and free registers hang at one depth. On
  run r10 the core sinks arrive 407.6 to 435.3 ps after the clock pin with placement estimates at SS (27.7 ps of
  skew), against about 500 ps for the tree builder's tree of r08 and r09, and no clock pin is over 80 ps.
- **Scan order.** The chains follow the taps of the tree, nearest flop first. Hold buffers on scan inputs fell
  from 5,364 (r08) and 739 (r09) to 376 (r10), and global routing of r10 and r11 left no overflowing edge.
- **Density.** Placement pads every cell by one site. The worst 10 um bin after the tree is 65.6% on r10 and
  70.8% on r11, against 78.8% on r09.
- **Wire estimate.** `flow/rc.tcl` holds wire values calibrated against r07's extraction. The global-route
  estimate now misses sign-off by 6.4 ps on average over r07's 100 worst endpoints, where it missed by 44.0 ps
  (`runs/r07_rc_correlation.rst`).

The calibrated estimate shows that the repairs cannot close setup as the RTL stands. With it, run r11 ends the
tree stage at -138.8 ps (TNS -158.6 ns) and global routing at -177.8 ps. The leading classes are the delivery
record from the commit register to the delivery queue at the east edge, the window's bypass and find-first-zero
paths, the issue stage's lookups and the write-back buffer's drains to the banks. Detailed routing of run r10's layout
(tree stage with the platform estimate) had reached its fourteenth pass with 16 violations, and no extraction,
when this was written.

| Target (specification) | Limit | Measured | Source |
|---|---|---|---|
| Throughput, sustained workload | 1,000 descriptors per 1,000 cycles | 1,000 | bench `test=workload`, function run at ca2bd44 |
| Descriptor-to-record latency | at most 8 cycles | 6 | same run |
| Bench runs | all pass | 12 of 12 on the RTL | same run; netlists in the whole sign-off of r07 |
| Coverage | 90% of lines and of branches | 99.44% of lines, 99.37% of branches, 3 points excluded with reasons | same run |
| Mutants | 26 of 30 and 14 of 20 caught | 27 of 30 (one proved equivalent) and 18 of 20 caught | same run |
| Setup WNS at SS, 27 ps uncertainty, 5% OCV | >= 0 ps | -139.2 ps, 669 endpoints (func, extracted, r07); -177.8 ps with the calibrated global-route estimate (r11) | whole sign-off of r07; r11 global-route stage |
| Hold at FF, 5 ps uncertainty | >= 0 ps | -10.8 ps, 28 SRAM write-data endpoints (func, r07); +3.0 ps with the global-route estimate (r10) | same; r10 global-route stage |
| Max transition, data | 150 ps | 447.7 ps, 938 pins over at SS (r07, no repair after routing) | whole sign-off of r07 |
| Max transition, clock | 80 ps | 237.7 ps at SS (r07, extracted); 78.3 ps worst with placement estimates (r11) | own clock check |
| Core skew | 80 ps | 173.7 ps at SS (r07, extracted); 24.7 ps with placement estimates (r11) | own clock check |
| Port registers near the mean arrival | within 44.4 ps | 71.8 ps at SS, 9 of 274 over (r07) | whole sign-off of r07 |
| Port budgets (355, 445, 480, 400 ps; ring 2.25 ns) | as stated | in the SDC; `sdc` and `constrained` judged in the whole run | same |
| SLVT share of cells | at most 25% | 2.81% (r10 after global routing) | own cell check |
| Hold buffers | under 8% of cell area | 1.67% (1,573 cells, r10 after global routing); 1.11% (r11 after the tree) | own cell check |
| Local placement density | below about 70% (B0 provision) | 66.8% worst, no bin at or over 70% (r10 after global routing) | own cell check |
| Static IR drop per rail | 2% | 1.71% on VDD, 1.73% on VSS (r07) | whole sign-off of r07 |
| Power, workload at 1.125 GHz | recorded | 51.5 mW in all, 34.8 mW of it in the SRAMs by their Liberty (r07) | whole sign-off of r07 |
| Starting utilization | 53% | 53.00% | run r07 |
| Outline | 1.8:1, long side east-west, die at most 43,500 um2 | 279.504 x 155.520 um (1.797:1), 43,468.5 um2 | run r07 |
| Size | about 50,000 cells, 11 macros | 51,674 synthesized instances (buffers removed), 66,725 placed after global routing (r10), 11 macros | runs r07, r10 |

## What is open

- Setup. No layout since r07 has been signed off. The calibrated estimate puts the current flow's miss at
  about -140 to -180 ps, led by the structural paths named above, which need changes at their source.
- The misses of r07 in `signoff/pending`: hold at the SRAM write data, data slew after routing, the clock
  tree's extracted slew and skew, the port registers' spread, local density and one router violation. The new
  tree, the density and the keep-out's routing halo address the last four, but no routed and extracted layout
  shows it yet.
- Clock latency is about 410 to 440 ps with placement estimates, above the 300 ps aimed at. The tree needs
  about 1,700 delay stages to balance, because its bisection does not equalize wire lengths to the taps.
- The repair stage on the routed database (`make repair`) and the B0 change that reuses it (`make eco`) run up to
  detailed routing. On r07 the repair took setup from -123.1 to -34.4 ps and hold from -24.5 to +5.0 ps before
  routing (636 cells added, 389 resized, 64 moved), and B0 took hold to +5.0 ps under its 10 ps uncertainty with
  1,433 buffers (1,968 cells added, 132 moved, within the 2,108 allowed). The router's first pass over the changed
  nets did not finish inside 20 GB on this shared machine, so neither stage has a routed result, and neither has
  been signed off. B0's setup cannot pass while A0's does not.
- The hand-off views of a signed-off revision. `make views` builds the views of any routed database (tried on
  r07); B0's views wait for a routed B0.
- Mutants that survive the bench, above the bars: five in the draw of ca2bd44. Four are equivalent, argued below,
  and one only delays a resend as the interface allows.
- The review of the staged row writes left three risks open: hold at the SRAM write data, which now comes
  straight from the staging registers, the staging gate's enable and the landing signal as long paths, and
  slower few-flow traffic on the north row (`doc/design_review.rst`).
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
| `make signoff` | the whole flow from a clean checkout to GDS in `build/flow/`, the whole `signoff` run, then every own check and its bad-input case (several hours) |
| `make bench` | the twelve bench runs under `signoff` |
| `make function` | bench, coverage and mutants under `signoff` |
| `make model` | both Murphi models (needs Debian's `rumur`; not run in CI) |
| `make width` | the PSN-wrap case at W = 96 and 192 |
| `make place`, `make cts`, `make route`, `make gds` | the flow up to one stage, each stage restarting from the checkpoint before it |
| `make check_clocks`, `make check_cells` | own checks on the routed database: clock slew at every tree pin and core skew at SS, TT and FF in both modes, and the hold-buffer share, SLVT share, utilization and local density |
| `make gates` | own gate-level simulations of the routed netlist: four-state Icarus run after reset and a scan flush through all nine chains, each with its bad-input case |
| `make repair` | repair slew, setup and hold on the routed database with its extracted parasitics, and route the changed nets again (`5_2_repair`) |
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
