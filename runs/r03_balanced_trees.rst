Run r03: balanced trees and earlier drain decision
==================================================

Same flow and settings as run r02, with the RTL of commit 6d8ac56 (W = 128) and the balanced
synthesis script. The fixes of run r02 removed the 30-deep chains. The log's last lines:

.. code-block:: text

   place: 52598 standard cells, 7410.1 um2
   Design area 21773 um^2 55% utilization.
   worst slack max -134.18
   tns max -258765.77

.. list-table::
   :header-rows: 1

   * - Figure
     - r02
     - r03
   * - Synthesized cells, buffers and ties aside
     - 37,493
     - 43,784
   * - Placed standard cells
     - 48,018
     - 52,598
   * - Standard-cell area (um2)
     - 7,093
     - 7,410
   * - Starting utilization
     - 53%
     - 53.00%
   * - SLVT share of cells
     -
     - 2.9%
   * - WNS (ps)
     - -688.8
     - -134.2
   * - TNS (ns)
     - -1,222.4
     - -258.8

The core is 268.056 x 147.150 um in a die of 272.376 x 151.470 um (1.798:1).

.. image:: img/r03_place.png
   :width: 600

What limits the remaining paths is logic depth, not wire. The worst path families at placement:

.. code-block:: text

   family                                      count  worst (ps)
   u_wb_buffer (first/second_valid, select)      487    -134.1
   u_ctx_bankN wd_in (write bus)               1,612    -129.2
   u_window (fz_onehot, wb_bypass)               139    -127.1
   dlv_data flops (record)                        25    -124.1
   u_issue credits                                16    -116.7
   u_park (detach queue, walker)                 523    -114.2

The write-back buffer's allocation starts from the same-cycle issue decision (timer-check select,
then a 12-way source match, about 520 ps of AND-OR logic). The bank write data still depends on
the issue decision through the drain eligibility (about 530 ps) before 165 ps of buffered wire to
the far south-east bank. EX computes the distance d from the bypassed base with a carry chain and
then decodes the one-hot, about 880 ps against the plan's 550 ps estimate. These are RTL changes,
not repair: the placed resizer cannot take 130 ps out of 30-gate paths, and SLVT at 2.9% leaves
about 20 to 40 ps of Vt headroom.

The SRAM timing rests on the typical-only fakeram Liberty, so every path that touches a macro is an
estimate.
