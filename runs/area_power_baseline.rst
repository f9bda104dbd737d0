Area and power of release 1.1's top
===================================

These are the figures that an area and power recovery at the top has to
beat, read on release 1.1's final top (``54a328f``). The sign-off figures
come from release 1.1's run (``release_1_1.rst``). The hold buffers were
counted by ``scripts/hold_report.tcl`` on the final database with the
flow's extraction, func800, setup at SS and hold at FF:

.. code-block:: text

   ODB=build/top/final/equ_top.odb SPEF=build/top/final/equ_top.spef OUT=hold.txt \
     openroad -no_init -exit scripts/hold_report.tcl

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Run
   * - Cells of the top, final database / standard-cell area
     - 43,893 / 5,974.0 um2
     - ``make vt-util``; sign-off ``cell_area_um2``
   * - Hold buffers (BUFx2_ASAP7_75t_R), share of the cells
     - 5,385, 12.3%
     - ``hold_report.tcl``
   * - Power on the workload at TT: the block / the top's own cells / their
       leakage
     - 356.0 / 15.6 / 0.121 mW (estimates: the SRAMs at 3 mW each)
     - sign-off ``power``
   * - Setup at SS / hold at FF, sign-off
     - +2.0 / +7.0 ps
     - sign-off ``slack``
   * - Setup at SS / hold at FF, flat timing (func800, func400, shift)
     - +2.0 ps / +2.5, +5.0, +7.0 ps
     - ``make flat-timing``
   * - Clock slew pins over before the ECO's repair, on the extracted wires
     - 26 pin and corner pairs on 11 nets (6 pins at SS, the rest at FF)
     - ``eco.log`` of ``top-eco``
   * - Buffers that the ECO's clock slew repair adds
     - 11 BUFx12 in the first round, none in the second
     - ``eco.log``, ``eco2.log``

Hold buffers by endpoint group
------------------------------

From ``hold_report.tcl``. Each buffer counts in the group of the worst
hold endpoint that it serves: scan for the SI pins and scan outputs, bin
for the lanes' bin inputs, link for the lanes' link pins and the link
registers, pool for the pool's registers. The launch column says whether
that path starts at a port, a lane or a top register, and the margin column
counts the buffers whose path meets hold at FF without any hold buffer,
which are there only for the margin of the flow's hold repair.

.. code-block:: text

   group     buffers  endpoints  worst hold FF worst setup SS
   bin          1009        644           40.9          245.1
   tap             0          0            n/a            n/a
   link          880        375           10.4          266.9
   pool          350        791            7.0            2.0
   scan         2989       2363            7.4           27.0
   other         157         40           13.4           62.1
   total        5385

   group    launch   buffers  margin    SS mean    FF mean     FF min     FF max
   bin      port        1009    1009        0.2       -0.9      -10.5        8.8
   link     lane         857     373        5.4        4.2      -27.0       33.2
   link     top           23       2       82.0       52.3       16.2       66.2
   pool     top          350      89       62.9       39.9      -44.2       78.1
   scan     port          27       9       -0.8       -0.4      -10.5        8.8
   scan     top         2962    1740       16.1       10.4      -48.3       76.9
   other    port         152       2      -23.6      -17.4      -24.8        7.4
   other    top            5       4       51.7       34.7       21.2       39.2

The scan shift hops between two of the top's flops carry 2,962 of the
5,385 buffers, and 1,740 of those are there for the margin only. Every one
of the 1,009 buffers behind the bin inputs is there for the margin only,
with the capture clock within 10.5 ps of the ports' reference at FF.
