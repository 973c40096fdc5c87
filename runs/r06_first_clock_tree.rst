Run r06: first clock tree on the full-size netlist
==================================================

Run r05's placement (RTL of 0aaa602, W = 192) went through ``flow/cts.tcl`` to learn what the tree does to the
design before the RTL was frozen. The tree took four tries on the same placement, each stopped once its reports
showed the cause of the next change.

.. list-table::
   :header-rows: 1

   * - Try
     - What the reports showed
     - Change for the next try
   * - 1
     - SRAM clock pins hung straight on the nearest register leaf: 110 to 230 ps of slew at the SRAMs and up to
       100 ps of extra latency, SRAM hold at -98 ps. Setup -108 ps at the clock gates of queue entries, whose pins
       sit about 100 ps early in the tree.
     - a BUFx8 of its own at each SRAM clock pin, fed a level above the register leaf
   * - 2
     - SRAM slew 37 to 39 ps, arrival within 40 ps of the registers. Leaf nets with sinks up to 135 um apart
       left 83 ps of slew on six registers and 75 ps on clock-gate pins.
     - BUFx4 taken off the tree's buffer list (no change), then far sinks split onto buffers of their own
   * - 3 and 4
     - Split buffers placed at the centre of scattered sinks made some nets worse (107 ps). Grouping the
       far sinks within 20 um and buffering each group brought the worst sink slew to 63 ps.
     - kept
   * - 4, repair
     - After setup repair -76.4 ps (53 endpoints, led by the wheel's insert-queue gate enables); after hold
       repair with 5,418 hold buffers (+2.3% area), setup -91.8 ps, hold +4.5 ps.
     - queue entry gates opened from registers alone in the RTL (``roe_fifo.sv``), the timer check registered
       (``roe_wheel.sv``)

Global routing of try 4 kept an overflow through 30 rounds, then began dropping the clock nets' double-spacing
rule one net at a time, each time starting 30 rounds again. The run was stopped there. Run r07 found the
overflow's place on the frozen RTL's layout.

No picture is kept of this run, since nothing past the tree was used.
