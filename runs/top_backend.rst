Top back end: clock tree, routing and final database
====================================================

The top of commit ``a0f3d18`` (lanes on the M5 grid) was taken from placement
to GDS with ``make top-final``, on the lane's routed views (one corner a
session). Figures are the flow's own, setup at SS and hold at FF in
``func800`` (``func400`` is the same or better); the final row uses the
flow's extraction.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - Setup WNS / TNS (ps)
     - Hold WNS / TNS (ps)
     - Overflow or markers
     - Run time
   * - Placement, setup repaired (ideal clock)
     - 35,735
     - -2.1 / -2.1
     - n/a
     - n/a
     - 9 min
   * - Tree built, before repair
     - n/a
     - -109.7 / -53,950
     - -136.7 / -14,425
     - n/a
     - n/a
   * - Tree stage, after repair
     - 41,265
     - +7.7 / 0
     - +11.6 / 0
     - n/a
     - 7 min
   * - Global route
     - n/a
     - -311.8 / -97,521
     - -65.7 / -1,243
     - overflow 0
     - 2 min
   * - Global route, after repair
     - n/a
     - -38.6 / -527
     - +1.7 / 0
     - overflow 0
     - 11 min
   * - Detailed route (20 iterations)
     - 42,397
     - n/a
     - n/a
     - 46 markers
     - 70 min
   * - Final, extracted
     - 42,397
     - -43.1 / -466
     - -9.0 / -330
     - n/a
     - 3 min

Clock tree
----------

The builder put the eight lane clock gates on a macro tree and the top's
6,048 registers on a register tree, and counted the lanes' insertion delay
(220 to 277 ps at SS in the lane's views): it added five BUFx12 delay buffers
at the root, so that the top's registers are clocked about 600 ps after the
port at SS, near the lanes' internal registers.

Global route
------------

Setup fell from +7.7 to -311.8 ps on the global routes. The worst paths ran
from the configuration decoder, on the west edge, into the pool's registered
timeout comparison, and into the decoder's queue entries, through leaf clock
nets and data nets whose M2 and M3 resistance the placement estimate had
left out. Repair brought setup to -38.6 ps.

Detailed route
--------------

The first detailed route found no access point for ``bin_e[0]`` of seven
lanes: only lane 5 stood on the top's M5 grid. The lanes were moved onto a
0.432 um grid and the top was placed again. The second route fell to about
40 markers by the tenth iteration and stayed there; the stage stops after 20
iterations. The 46 markers lie at the south edges of lanes 0 to 3 (y about
44.1 to 44.3 um): spacing, end-of-line and short markers between the lanes'
M5 pins, the routes into them and the top's VDD M5 straps, which end 0.15 um
below the lanes. A halo between those straps and the lanes' south edges in
the top's power grid would clear them; it was not run.

Final timing
------------

- Setup -43.1 ps at SS: ``u_pm_hs/state`` into the pool's timeout flag
  (``u_pool/expired``) and the pool's value sums (``u_pool/value_sum``),
  both through the active set, which the power state decodes.
- Hold -9.0 ps at FF: the input ports ``bin_*`` and ``scan_in`` of lane 3 to
  the lane's pins, where the lane's views ask for more hold than the top's
  port budgets leave.
