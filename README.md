# Fretwork-ROE

Fretwork-ROE is the receive reorder engine of one port of a 400 Gb/s SmartNIC's reliable datagram
transport. It takes 128-bit packet descriptors from the receive parser, keeps a sliding receive window
for each of 512 sources, and returns one 64-bit delivery record for every descriptor. Descriptors that
land beyond a window are parked in SRAM and re-enter when the window reaches them, and a timer wheel
sends resend requests to the transmit scheduler when a hole stays open. It accepts one descriptor per
cycle at 1.125 GHz. The block is one flat level, `fretwork_roe`, in ASAP7 with eleven SRAM macros.

![Placed layout of run r05](runs/img/r05_place.png)

The picture shows run r05 after detailed placement: context banks in blue in the north and south
rows, the park pair and the wheel macro in the north row, the process-monitor keep-out hatched in red,
and standard cells shaded by density in the centre band.

## Status

The block is **not signed off**. The RTL (W = 192), the testbench, the Murphi models, the constraints
of both modes and the flow through detailed placement are in place, and the placed design is within
40 ps of the period. Clock tree, routing, GDS, the hand-off views, the B0 ECO and the whole sign-off
have not run yet. The bench figures come from commit b143911 and the layout figures from run r05
(RTL of 0aaa602, resize script of b143911); `runs/runs.rst` has every run.

| Target (specification) | Limit | Measured | Source |
|---|---|---|---|
| Throughput, sustained workload | 1,000 descriptors per 1,000 cycles | 1,000 | bench `test=workload` under `signoff`, b143911 |
| Descriptor-to-record latency | at most 8 cycles | 6 | same run |
| Bench runs | all pass | 12 of 12 | same run |
| Mutants | 26 of 30 and 14 of 20 caught | 26 of 30 and 17 of 20 caught | `signoff --only bench,mutants`, b143911 |
| Setup WNS at SS, 27 ps uncertainty, 5% OCV | >= 0 ps | -39.4 ps after placement, ideal clocks (bar for placement: -44 ps) | run r05 |
| Hold at SS and FF, 5 ps uncertainty | >= 0 ps | not measured (no clock tree) | open |
| Max transition, data / clock | 150 ps / 80 ps | not measured at sign-off | open |
| Port budgets (355, 445, 480, 400 ps; ring 2.25 ns) | as stated | in the SDC; early sign-off passes `sdc` and `constrained` | CI, `signoff --early` |
| SLVT share of cells | at most 25% | 1.2% after placement | run r05 |
| Core skew | 80 ps | not measured (no clock tree) | open |
| Hold buffers | under 8% of cell area | not measured | open |
| Static IR drop per rail | 2% | not measured | open |
| Starting utilization | 53% | 53.00% | run r04 |
| Outline | 1.8:1, long side east-west | 279.612 x 155.250 um die, 275.292 x 150.930 um core (1.801:1) | run r04 |
| Size | about 50,000 cells, 11 macros | 51,389 synthesized cells (buffers and ties aside), 60,881 placed, 11 macros | runs r04, r05 |

The window width W is set to 192 from the trial synthesis (run r01), which came nearest the planned
50,000 cells. The SRAM timing rests on the kit's typical-only Liberty, so every slack that involves a
macro is an estimate.

## What is open

- Clock tree, hold repair, routing, antenna repair, fill and GDS (the flow has a clock tree script that
  has not been run on this design), then the whole `signoff` run in both modes. Every check that has not
  passed stands in `signoff/pending` with its reason.
- Scan: the flow swaps every flop for a scan flop after floorplan and stitches nine chains by location at
  global placement (eight on `clk`, one on `ring_clk`). No scan shift simulation flushes them yet, and the
  other own sign-off scripts (clock slew at every tree pin, core skew, hold-buffer share, SLVT share,
  four-state simulation) are not written yet.
- Coverage is not in the landing checks yet; it joins them at RTL freeze, which has not been declared.
- Seven mutants survive the bench, above the bars: the wheel's before-now compare (`roe_wheel.sv`),
  one drain-select bit (`roe_select.sv`), the counter snapshot's take (`roe_regs.sv`), the park macro's
  write enable held high (`roe_sram_256x64.sv`), the bank enable (`roe_ctx_banks.sv`), the arm condition
  (`roe_pkg.sv`) and the near-zero test in FZ (`roe_window.sv`). Each needs a better test.
- Thirteen endpoints fail setup after placement (run r05), led by the due timer check's path through
  issue to the bank enables.
- The B0 hold and slew ECO and the hand-off views (GDS, LEF, Liberty, netlist, SPEF, SDC).
- Known weaknesses of the design as built are stated in the specification: the walker takes two to
  three cycles an entry, the write-back drains are more conservative than needed, a recirculated
  operation waits while its source is in RD, EX or FZ, and the wheel caps its tick backlog at 125.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | the landing checks, run by `.ci/run`: bench and mutants under `signoff`, the flow through global placement with both modes' constraint checks, the early sign-off on the placed database, and the floorplan and scan check with its bad-input case |
| `make bench` | the twelve bench runs under `signoff` |
| `make model` | both Murphi models (needs Debian's `rumur`; not run in CI) |
| `make width` | the PSN-wrap case at W = 96 and 192 |
| `make place` | synthesis to detailed placement in `build/flow/` |
| `make picture` | the layout picture of the placed database |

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
