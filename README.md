# Fretwork-ROE

Fretwork-ROE is the receive reorder engine of one port of a 400 Gb/s SmartNIC's reliable datagram
transport. It takes 128-bit packet descriptors from the receive parser, keeps a sliding receive window
for each of 512 sources, and returns one 64-bit delivery record for every descriptor. Descriptors that
land beyond a window are parked in SRAM and re-enter when the window reaches them, and a timer wheel
sends resend requests to the transmit scheduler when a hole stays open. It accepts one descriptor per
cycle at 1.125 GHz. The block is one flat level, `fretwork_roe`, in ASAP7 with eleven SRAM macros.

![Layout of run r07 after global routing](runs/img/r07_grt.png)

The picture shows run r07 after global routing: context banks and the park pair in blue in the north
and south rows, the wheel macro at the north-east, the process-monitor keep-out hatched in red, and
standard cells shaded by density in the centre band.

## Status

The block is **not signed off**.

**RTL freeze** is declared at commit 4537327. The scan netlist has 7,532.6 um2 of standard cells
(9,313 scan flops), which with the 14,214.4 um2 of macros, 53% starting utilization and 1.8:1 give a
die of 279.504 x 155.520 um and a core of 275.184 x 151.200 um (run r07). Later RTL changes need a
reason from a report, a review or a failing test. Goals in `signoff/fretwork_roe.toml` hold the
outline.

Run r07 took the frozen RTL through synthesis, placement, the clock tree and global routing; its
detailed routing, the GDS and the whole `signoff` run had not finished at this commit. The logic checks
of `signoff` passed on the netlist after the clock tree (size, structure, equivalence with the
synthesized netlist, gate-level simulation of all twelve runs from three random starts and from all
ones on both netlists). `signoff/pending` lists every check that has not yet passed, with its figure.
The bench, coverage and mutant figures come from commit dc88cd6 and the layout figures from run r07.

| Target (specification) | Limit | Measured | Source |
|---|---|---|---|
| Throughput, sustained workload | 1,000 descriptors per 1,000 cycles | 1,000 | bench `test=workload` under `signoff`, dc88cd6 |
| Descriptor-to-record latency | at most 8 cycles | 6 | same run |
| Bench runs | all pass | 12 of 12, also from random starts on both gate netlists | same run; gate-level at 8b094a5 on r07's tree |
| Coverage | 90% of lines and of branches | 99.4% of lines, 99.3% of branches, 3 points excluded with reasons | `signoff --only coverage`, dc88cd6 |
| Mutants | 26 of 30 and 14 of 20 caught | 26 of 30 and 18 of 20 caught | `signoff --only mutants`, dc88cd6 |
| Setup WNS at SS, 27 ps uncertainty, 5% OCV | >= 0 ps | +0.8 ps placed (ideal clocks); -80.0 ps after the tree; -81.8 ps at global routing | run r07 |
| Hold at FF, 5 ps uncertainty | >= 0 ps | +4.6 ps after the tree; -23.9 ps at global routing | run r07 |
| Max transition, clock | 80 ps | 91.5 ps at 22 split-buffer inputs, 38 ps at the SRAMs (SS, placement parasitics) | own clock check on r07's tree |
| Core skew | 80 ps | 99 ps over the register clock pins at SS (placement parasitics) | same |
| Port budgets (355, 445, 480, 400 ps; ring 2.25 ns) | as stated | in the SDC; early sign-off passes `sdc` and `constrained` | CI, `signoff --early` |
| SLVT share of cells | at most 25% | 2.5% after the tree | own cell check on r07 |
| Hold buffers | under 8% of cell area | 4.05% (3,743 cells) after the tree | same |
| Local placement density | below about 70% (B0 provision) | 77.4% worst, 32 of 242 bins at or over 70% after the tree | same |
| Static IR drop per rail | 2% | not measured | open |
| Starting utilization | 53% | 53.00% | run r07 |
| Outline | 1.8:1, long side east-west | 279.504 x 155.520 um die (1.797:1) | run r07 |
| Size | about 50,000 cells, 11 macros | 51,674 synthesized instances (buffers removed), 60,784 placed, 11 macros | run r07 |

## What is open

- Detailed routing, the GDS and the whole `signoff` run of run r07 (running at this commit), then every
  miss of that run. `make signoff` runs the command and every own check in one pass.
- Timing after the clock tree: the free and gated registers still differ in latency, the worst paths run
  from registers behind the intake's clock gate to free registers, and hold repair cost 40 ps of setup.
- Clock tree: 22 split-buffer inputs over 80 ps and 99 ps of register skew at SS. The split buffers fed
  from the level above lengthened those upper nets.
- Routing: the centre band at x 110 to 135 um is congested (14 edges of global-routing overflow left to
  the detailed router), and 32 placement bins exceed 70% density after the tree, which leaves the B0 ECO
  little room there.
- Six mutants survive the bench, above the bars; four of them (snapshot take, park write enable, bank
  enable, arm's `!drop`) change no output in any of the twelve runs' traces, one (the wheel's before-now
  compare) only delays a resend as the interface allows, and one (drain-select bit of write-back buffer
  entry 11) needs twelve entries in use, which the bench does not reach.
- The B0 hold and slew ECO and the hand-off views (GDS, LEF, Liberty, netlist, SPEF, SDC).
- Known weaknesses of the design as built are stated in the specification: the walker takes two to
  three cycles an entry, the write-back drains are more conservative than needed, a recirculated
  operation waits while its source is in RD, EX or FZ, and the wheel caps its tick backlog at 125.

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
