Flat timing of the whole hierarchy
==================================

Sixth run
---------

``make flat-timing`` (the sign-off's netlist and parasitics of the sixth
routed top, layout of ``c0fab04``, and the lane's of ``7a33f75``), one corner
a session; ``make flat-timing FLAT_FROM=flow`` on the flow's final files gave
the same figures to 0.1 ps. All six runs pass:

.. list-table::
   :header-rows: 1

   * - Mode
     - SS setup / hold (ps)
     - FF setup / hold (ps)
   * - func800
     - +8.3 / +29.4
     - +245.0 / +4.7
   * - func400
     - +8.3 / +31.8
     - +247.4 / +5.0
   * - shift
     - +667.0 / +31.8
     - +827.6 / +7.4

The fifth run's misses were traced to two causes, and the top's repairs
(tree, global route, ECO) now carry a margin for each
(``flow/top/lane_derate.tcl``):

- The ports' reference. The SDC counts every port budget from the register
  nearest the mean clock arrival of the layout's registers. The top alone
  sees only its own registers (339.1 ps at FF in the fifth layout); flat
  timing sees the lanes' registers too, which are most of them, and took a
  lane 1 register at 324.5 ps. The tree balances the two means at SS, and at
  FF they came 14.6 ps apart, so that every input path had 14.6 ps less hold
  in flat timing than at the top. The flow's repairs now read the clk_dsp
  inputs' hold budgets 15 ps tighter (``::flow_input_hold_margin`` in the
  SDC, unset, so 0, at sign-off). This took the func800 miss on
  ``bin_first[4]`` (-5.1 ps) and the func400 miss on ``scan_in[1]`` into
  ``u_pool/model_beats[72]`` (-0.8 ps), whose 400G reference is another
  register again; the route stage and the ECO now repair hold in the 400G
  mode as well.
- The lane's views. They time the lanes' input hold 4.1 ps better than flat
  timing on that bin input; the lanes' clock pins carry 6 ps more hold
  uncertainty in the repairs.

The shift miss of the fifth run (-0.7 ps) was the ECO's reroute of a
neighbouring net; the sixth layout's ECO moved hold by 1.0 ps only, and its
second round, which would have repaired a miss at zero margin, found none.

Fifth run
---------

``make flat-timing FLAT_FROM=flow`` (the flow's final netlist and
extraction of both levels) on the fifth routed top (layout of ``0f6def7``)
and the lane of ``7a33f75``, one corner a session. The same six runs on the sign-off's netlist and
parasitics (``make flat-timing``) gave the same figures to 0.1 ps.

.. list-table::
   :header-rows: 1

   * - Mode
     - SS setup / hold (ps)
     - FF setup / hold (ps)
   * - func800
     - +8.3 / +26.5
     - +267.8 / -5.1
   * - func400
     - +8.3 / +26.5
     - +269.5 / -0.8
   * - shift
     - +684.1 / +27.3
     - +835.9 / -0.7

The lane-to-link path of the fourth run now passes: the lanes' views are
written for the edges that their gates give (35 ps at FF, was 45) and the
top's hold repair derates the lanes' arcs by 0.92 early. The misses moved:

- func800 at FF, -5.1 ps: 14 bin inputs of lane 4 (``bin_first[4]`` to
  ``u_lane4/u_ingress/in_first``, then ``in_x``, ``in_pilot`` and ``in_e``
  bits). The input's budget counts from the ports' reference, a lane 1
  register at 324.5 ps; lane 4's capturing register sits at 386.6 ps, behind
  four delay buffers of the lane balance and a leaf of 20 loads. The top's
  analysis, which reads lane 4's hold from its view, found no miss there:
  the view times the lane's inputs' hold 4 to 6 ps better than flat timing
  does. The derate covers only the lanes' outputs; the inputs need the same
  margin in the lane's own input hold budget.
- func400 at FF, -0.8 ps: two scan inputs of ``u_pool/model_beats``, and
  shift at FF, -0.7 ps: the scan path from ``u_link0`` to
  ``u_decode/staged[22]``, which the top's own final analysis and the
  sign-off show as well (``top_backend.rst``).

Fourth run
----------

``make flat-timing`` (``FLAT_FROM=signoff``: the top's netlist and parasitics
as the sign-off extracted them, the lane's from its own sign-off run) on the
fourth routed top (``a6c4fb6``) and the lane of ``7a33f75``, one corner a
session. The same six runs on the flow's extraction gave the same figures.

.. list-table::
   :header-rows: 1

   * - Mode
     - SS setup / hold (ps)
     - FF setup / hold (ps)
   * - func800
     - +2.6 / +0.9
     - +266.8 / -1.7
   * - func400
     - +2.6 / +0.9
     - +272.1 / -1.7
   * - shift
     - +672.2 / +30.0
     - +823.7 / +2.9

Lane 3's hold miss at SS (-44.5 ps in the third run) is gone with the ICGx5
gates under the lanes' clock pins. Both FF misses are one path, from lane 2's
reducer to its link:

.. code-block:: text

   Startpoint: u_lane2/u_reducer/sum_data[40]$_DFFE_PP_
   Endpoint: u_link2/pool_sum_data[40]$_DFF_P_
   144.7 ^ u_cg2/u_icg/GCLK (ICGx5_ASAP7_75t_R)       slew 18.8 ps
   299.9 ^ u_lane2/u_reducer/sum_data[40]$_DFFE_PP_/CLK
    -1.7   slack (VIOLATED)

The top's own analysis, on the lane's fast view, put this path at +6.3 ps or
more after its repair. The view is written for a 45 ps clock edge at the
lane's pin, while the ICGx5 drives the pin with about 19 ps at FF, so the
view's clock tree arcs, and with them the lane's outputs, come a few ps later
than flat timing finds. The third run's FF misses on lane 4's busy line into
its north copy (-24.0 ps) and on lane 5's summary beats (-21.2 ps) had the
same kind of cause on a larger scale: the ICGx1 gates' slow edges and the
lanes' arrivals 40 to 70 ps apart. Neither remains. The fix is to write each
corner's view for the slew that the gates give (the clock slew check reads at
most 67.7, 45.1 and 33.5 ps at the lane pins at SS, TT and FF, and less on
most lanes) and let the top's repair see it.

Third run
---------

``make flat-timing FLAT_FROM=flow`` on the final netlists and the flow's
extraction of the top of ``d234bff`` (routed without its ECO) and the lane of
``d8d2a5f``, one corner a session. The sign-off's parasitics were not used:
the script was run while the top's whole sign-off was still running.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Worst setup (ps)
     - Worst hold (ps)
   * - ``func800``, SS
     - -11.8
     - -44.5
   * - ``func800``, FF
     - +248.8
     - -24.0
   * - ``func400``, SS
     - -11.8
     - -44.5
   * - ``func400``, FF
     - +243.7
     - -13.7
   * - ``shift``, SS
     - +641.7
     - +20.3
   * - ``shift``, FF
     - +788.6
     - -8.5

Five of the six runs fail on negative slack. At FF the worst hold misses are
lane 4's busy line into its north clamp-enable copy (-24.0 ps) and lane 5's
summary beats into its link (-21.2 ps); the top's own analysis has the first
at -1.8 ps. They were not examined further.

The worst hold path at SS shows the cause that earlier runs did not find.
Lane 3's clock gate, an ICGx1 in the strip, drives the lane's clock pin
through 36.7 fF with 590 ps of slew, and the lane's first clock buffer then
takes 196 ps, where the lane's own analysis, with a sharp edge at its pin,
gives it 67 ps:

.. code-block:: text

     1   36.7  590.1  259.7  394.7 ^ u_cg3/u_icg/GCLK (ICGx1_ASAP7_75t_R)
     2   10.4   45.7  196.4  591.1 ^ u_lane3/clkbuf_0_clk_dsp/Y (BUFx12_ASAP7_75t_L)
   ...
                             798.6   data required time
                            -754.1   data arrival time
                             -44.5   slack (VIOLATED)

The lane's timing view holds its clock-tree delay for a sharp edge, so the
top's own analysis, and the sign-off's, do not see the 130 ps. The flow
leaves the clock gates at ICGx1 because the resizer may not use the ICG
cells (``set_dont_use ... ICG*``), and the tree builder does not buffer a
gate's single load. The fix, for the next pass, is a stronger clock gate
(ICGx4 or larger) placed by each lane's clock pin, or a BUFx12 at the pin,
before the tree is built and balanced. The -11.8 ps of setup at SS is the
top's own miss at the pool's report store of lane 7.

Second run
----------

``make flat-timing`` after the whole sign-off runs of commit ``1d21530``:
OpenSTA with the top's and the lane's final netlists from the sign-off runs,
the sign-off's SPEF of the top and eight copies of the lane's
(``read_spef -path u_laneN``), each mode's SDC, one corner a session. Five of
the six runs failed on negative slack, which the script reports as a
failure. SRAM paths are estimates.

The first pass (commit ``28112c3``) was timed on the flow's own extraction
(``FLAT_FROM=flow``), since the script looked for the sign-off's parasitics
under the corner's name (``slow.spef``), where the sign-off writes them under
its tag (``SS.spef``); the script now reads the tag. That pass gave -93.1 ps
setup and -41.4 ps hold in ``func800`` at SS.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Worst setup (ps)
     - Worst hold (ps)
   * - ``func800``, SS
     - -21.0
     - -44.3
   * - ``func800``, FF
     - +249.6
     - -15.8
   * - ``func400``, SS
     - -19.2
     - -44.3
   * - ``func400``, FF
     - +246.6
     - -15.8
   * - ``shift``, SS
     - +785.8
     - +14.1
   * - ``shift``, FF
     - +877.8
     - -16.3

Worst paths, from the runs' end-point lists:

.. code-block:: text

   func800 SS setup  u_lane7/u_ingress/acc_bin[0]/D          required 1534.93  arrival 1555.95  -21.01
   func400 SS setup  u_pool/g_lane[7].slot[212]/D            required 1548.81  arrival 1568.02  -19.21
   func800 SS hold   u_lane3/u_ctrl/model_data[24]/D         required  776.51  arrival  732.25  -44.25
   func800 FF hold   u_link2/pool_sum_data[18]/D             required  440.86  arrival  425.08  -15.78
   shift   FF hold   tap_data[826] (output)                  required  355.93  arrival  339.66  -16.27

What they show
--------------

- The decoder's inputs, 93 ps short in the first pass, now meet setup: the
  west pins stand beside the strip.
- Setup at SS misses by 21 ps from the top's ``lane_rst_n`` of lanes 4 to 7
  into lane 7's ingress, which the lane's view does not show at the top, and
  by 19 ps at the pool's report store of lane 7, as at the top's sign-off.
- Hold into lane 3's model registers still misses by 44 ps at SS: the lane's
  internal clock arrives later there than its view's insertion delay says.
  The top's tree was balanced 30 ps ahead of the lanes' registers at SS
  (``top_backend.rst``), which this path pays for.
- At FF the lanes' summary beats into the top's links miss hold by 16 ps,
  and ``tap_data`` of lane 6 at the output ports by the same as at the top's
  sign-off.
