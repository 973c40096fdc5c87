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
standard cells shaded by density in the centre band. `runs/img/r07_route.png` shows the routed and
filled layout.

## Status

The block is **not signed off**.

**RTL freeze** is declared at commit 4537327. The scan netlist has 7,532.6 um2 of standard cells
(9,313 scan flops), which with the 14,214.4 um2 of macros, 53% starting utilization and 1.8:1 give a
die of 279.504 x 155.520 um and a core of 275.184 x 151.200 um (run r07). Later RTL changes need a
reason from a report, a review or a failing test. Goals in `signoff/fretwork_roe.toml` hold the
outline.

Run r07 took the frozen RTL from synthesis to a routed, filled layout and its GDS with the flow of
commit 8b094a5, and the whole `signoff` run and every own check then ran on it. The whole run ended in
102 minutes and wrote `runs/signoff.csv`. Its `rtl` check (the routed netlist against the RTL) and `record`
passed, and failed only on their own stale pending rows, which are now removed. The stages ran as
`make gds FLOW_OUT=build/runB`, then the command and the own checks, which is what `make signoff` does in
one command; that single command has not yet run from a clean checkout. `signoff/pending` names the misses,
each with its figure. The largest are setup (-139.2 ps at SS), the clock tree (174 ps of register skew and
238 ps of clock slew at SS with extracted wires) and data slew after routing. The bench, coverage and mutant
figures come from the same whole run, and the table below gives r07's figures unless it names another run.

Since r07 the clock-tree stage has changed, and runs r08 and r09 took it on r07's placement to the tree's
end. The tree is balanced to its latest register with delay stages ahead of the clock gates and the leaf
drivers, long clock nets get repeaters, and the scan chains are stitched again in clock-leaf order. With
placement estimates at SS, run r09's tree has 32.7 ps of core skew and a worst clock edge of 67.3 ps (r07's
tree under the same estimate: 133.1 ps and 168.1 ps), 2,183 hold buffers (2.27% of cell area) and setup at
-58.4 ps after the tree. Its chains cost wire, though: global routing of r09 found 67 overflowing edges and
55 mm more wire than r08's, whose tree alone left none. Neither run has been routed in detail, so no sign-off
figure comes from them, and `make signoff` would now build this tree rather than r07's. In shift mode
the reset pins are now held inactive by case analysis, and signoff's slack check on r07's routed layout then
passes shift setup.

| Target (specification) | Limit | Measured | Source |
|---|---|---|---|
| Throughput, sustained workload | 1,000 descriptors per 1,000 cycles | 1,000 | bench `test=workload`, whole sign-off of r07 |
| Descriptor-to-record latency | at most 8 cycles | 6 | same run |
| Bench runs | all pass | 12 of 12 on the RTL; on the synthesized and routed netlists from three random starts and from all ones | same run |
| Coverage | 90% of lines and of branches | 99.4% of lines, 99.3% of branches, 3 points excluded with reasons | same run |
| Mutants | 26 of 30 and 14 of 20 caught | 26 of 30 and 18 of 20 caught | same run |
| Setup WNS at SS, 27 ps uncertainty, 5% OCV | >= 0 ps | -139.2 ps, 669 endpoints (func); -4.455 ns from the reset pins at the 10 ns scan period (shift) | whole sign-off of r07, extracted |
| Hold at FF, 5 ps uncertainty | >= 0 ps | -10.8 ps, 28 SRAM write-data endpoints (func); -30.0 ps from `ring_rst_n` (shift) | same run |
| Max transition, data | 150 ps | 447.7 ps, 938 pins over at SS | same run |
| Max transition, clock | 80 ps | 237.7 ps at SS, 54 of 13,419 tree pins over | own clock check on r07, extracted |
| Core skew | 80 ps | 173.7 ps at SS, 149.5 ps at TT | same |
| Port registers near the mean arrival | within 44.4 ps | 71.8 ps at SS, 9 of 274 over | whole sign-off of r07 |
| Port budgets (355, 445, 480, 400 ps; ring 2.25 ns) | as stated | in the SDC; `sdc` and `constrained` judged in the whole run | same run |
| SLVT share of cells | at most 25% | 3.8% | own cell check on r07 |
| Hold buffers | under 8% of cell area | 6.28% (6,065 cells) | same |
| Local placement density | below about 70% (B0 provision) | 79.0% worst, 53 of 242 bins at or over 70% | same |
| Static IR drop per rail | 2% | 1.71% on VDD, 1.73% on VSS (12.0 and 12.1 mV), fed over the 13 M9 pin shapes of each rail | whole sign-off of r07 |
| Power, workload at 1.125 GHz | recorded | 51.5 mW in all: 16.8 mW in standard cells, 34.8 mW in the SRAMs by their Liberty | same run |
| Starting utilization | 53% | 53.00% | run r07 |
| Outline | 1.8:1, long side east-west | 279.504 x 155.520 um die (1.797:1) | run r07 |
| Size | about 50,000 cells, 11 macros | 51,674 synthesized instances (buffers removed), 70,298 routed, 11 macros | run r07 |

## What is open

- Every miss of run r07 in `signoff/pending`: setup in func, hold at the SRAM write data, data slew after
  routing, the clock tree's slew and skew, the port registers' spread, local density and one router
  violation. Each has its cause in the run record.
- Runs r08 and r09 (the balanced tree) are not routed. Global routing of r08 stopped in the incremental
  router during repair (GRT-0229); the global-route stage now routes afresh after its repair, which has not
  yet finished on a run.
- The balanced tree's sinks arrive about 500 ps after the clock pin, and its branches part near the root, so
  the 5% derates cost some 45 ps between branches in setup and in hold. A shallower tree is the next change.
- Local density after the tree is 78.8% in the worst 10 um bin (r09), above the 70% kept for the B0 ECO.
- No stage repairs the routed database yet. A trial on r07's routed layout, with extracted parasitics,
  took setup from -123 ps to -38 ps and hold to +5 ps before routing, but its detailed routing of the changed
  nets did not finish: with the rows filled first, the router's first pass counted over two million
  violations, and without fill it stopped on pins whose access points other nets' wires now cover (DRT-1231),
  one pin at each try.
- Mutants that survive the bench, above the bars: four of them (snapshot take, park write enable, bank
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
