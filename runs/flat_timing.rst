Flat timing of the whole hierarchy
==================================

``make flat-timing FLAT_FROM=flow`` at commit ``28112c3``: OpenSTA with the
top's and the lane's final netlists from the flow, the top's SPEF and eight
copies of the lane's SPEF (``read_spef -path u_laneN``), each mode's SDC, one
corner a session. The SPEFs are the flow's own extraction; the sign-off runs'
netlists and parasitics (the script's default inputs) were not used, since
the top's sign-off was still running. Every run failed on negative slack,
which the script reports as a failure. SRAM paths are estimates.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Worst setup (ps)
     - Worst hold (ps)
   * - ``func800``, SS
     - -93.1
     - -41.4
   * - ``func800``, FF
     - +107.4
     - -12.5
   * - ``func400``, SS
     - -81.4
     - -41.4
   * - ``func400``, FF
     - +112.3
     - -17.3
   * - ``shift``, SS
     - -1,720.0
     - +8.2
   * - ``shift``, FF
     - -1,458.3
     - -0.7

Worst paths, from the runs' end-point lists:

.. code-block:: text

   func800 SS setup  u_decode/word_data[27]/D                  required 1474.35  arrival 1567.41  -93.06
   func800 SS hold   u_lane3/u_ctrl/model_data[37]/D           required  727.17  arrival  685.79  -41.38
   func800 FF hold   u_lane3/u_ingress/in_e[32]/D              required  414.51  arrival  401.96  -12.55
   shift   FF hold   u_pool/g_lane[0].slot[0][78]/SI           required  395.95  arrival  395.24   -0.71

What they show
--------------

- ``ctl_data`` into the decoder misses setup by 93 ps flat and not in the
  top's own timing: the port budget is measured from the mean clock arrival,
  which flat timing takes over the lanes' internal registers as well, later
  than the top's own.
- Hold into lane 3's registers misses by up to 41 ps at SS: the lane's
  internal clock arrives later than its view's insertion delay predicts at
  the top, so the commands and bins that the top launches reach lane 3's
  flops early. The top's tree was balanced on the views alone.
- The shift-mode setup miss is the clk_pm scan chain's own port path
  (``scan_in[4]`` to ``u_pm_hs/request``), which the top's sign-off shows
  too.
