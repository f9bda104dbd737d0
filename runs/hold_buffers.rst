Hold buffers and clock arrivals of the top
==========================================

The third routed top (``d234bff``) carried 4,874 hold buffers after its
tree stage, 11% of its cells. ``scripts/hold_report.tcl`` sorts them by the
endpoint that each serves and reads the clock arrivals behind them, on the
tree stage's database with the placement's wire estimate (func800, setup at
SS, hold at FF). It was run on three tree-stage databases:

.. code-block:: text

   ODB=build/top/cts/equ_top.odb OUT=hold.txt openroad -exit scripts/hold_report.tcl

.. list-table::
   :header-rows: 1

   * - Tree stage
     - Hold buffers
     - bin
     - link
     - pool
     - scan
     - other
     - Lanes less top, SS / FF (ps)
     - Lane spread at SS (ps)
   * - ``d234bff`` (ICGx1 gates, lanes 0 and 3 gates 61 and 66 um from the pins)
     - 4,874
     - 442
     - 647
     - 165
     - 3,489
     - 131
     - +18.6 / +0.4
     - -27 to +94
   * - ICGx5 gates under the pins, buffer every 50 um of tree wire
     - 4,451
     - 866
     - 264
     - 68
     - 3,158
     - 95
     - +24.8 / +21.0
     - -11 to +60
   * - lanes balanced, register tree brought to the lanes both ways (``23d18c4``)
     - 3,734
     - 0
     - 388
     - 68
     - 3,163
     - 115
     - -4.6 / +2.9
     - -12 to +4

Cause
-----

The mean arrival of the lanes' registers against the top's was not the main
cause. The lanes arrived apart from one another: the tree reaches the eight
lane clock gates as sinks of their own, and the gates of the outer lanes (0,
1, 6 and 7) stand at the ends of the row. With the stronger gates their lanes'
registers came 42 to 70 ps after those of lanes 2 to 5 at SS, and all 866 bin
buffers served lanes 0, 1, 6 and 7, whose input registers then came after the
ports' reference. In ``d234bff`` the same spread came from the ICGx1 gates of
lanes 0 and 3, which stood 61 and 66 um from their lanes' clock pins.

Fix
---

The tree stage now puts delay buffers ahead of the gate of every lane that
arrives more than 12 ps before the latest lane (14 buffers, lanes 2 to 5),
and then takes root delay buffers off, or adds them, until the top's
registers lie within 12 ps of the lanes' registers at SS
(``flow/top/lane_balance.tcl``, ``flow/top/cts.tcl``). The lanes' registers
then lie within -12 to +4 ps of the ports' reference at SS and -6 to +8 ps at
FF, and no bin input needs a hold buffer.

What remains
------------

3,163 of the 3,734 buffers are on scan paths between two of the top's flops
(QN to SI), 2,472 of them only for the hold repair's margin of 15 ps: a bare
SDFHx1 hop has about 1 ps of slack at FF. They cost area and leakage, not
timing. Repairing the scan paths with a smaller margin than the functional
ones, or stitching the chains by clock leaf after the tree, would remove most
of them; neither was tried. The link buffers (388) serve the lanes' summary
outputs into the links, whose paths are short.
