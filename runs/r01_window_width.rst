Run r01: window width from the trial synthesis
==============================================

The window width W is the sizing parameter of the block, planned at 128 and allowed from 96 to 192.
The requirements set it after trial synthesis to come nearest 50,000 standard cells, buffers and ties
aside. The same RTL was synthesized by ``flow/synth.tcl`` (LVT, SS Liberty, ABC mapped for the 888.9 ps
period) at three widths, with only ``WINDOW`` in ``rtl/roe_pkg.sv`` changed.

.. list-table:: Trial synthesis by window width
   :header-rows: 1

   * - W
     - Cells
     - Buffers and ties
     - Logic cells
     - Flip-flops
     - Cell area (um2)
   * - 128
     - 41,703
     - 4,210
     - 37,493
     - 7,755
     - 5,300
   * - 160
     - 44,265
     - 4,400
     - 39,865
     - 8,331
     - 5,710
   * - 192
     - 46,873
     - 4,581
     - 42,292
     - 8,907
     - 6,090

Cell area is the total of Yosys's ``stat`` less the 14,214.4 um2 of the eleven macros.
Every width lies below 50,000 cells, so W = 192 comes nearest and is adopted. The context word
still fits 256 bits at W = 192, leaving 12 bits for the saturating park gap in the layout of the RTL. At 4 KB packets and a
10 us round trip, W = 192 sustains 630 Gb/s per source.

The cost is timing. The first-zero search in FZ and the bypass multiplexers in EX grow by half,
so the placed timing of the W = 192 netlist decides whether FZ needs restructuring (see later runs).

Not run: scan insertion, placement and repair at W = 160, which the choice did not need.
