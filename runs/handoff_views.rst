Hand-off timing views
=====================

Release 1.0's Liberty views came from OpenSTA's ``write_timing_model``. The
integration notes had to warn that they were optimistic: the command keeps
only the slowest clock-to-output path of each output, so output hold was
off by up to 235 ps, and it applies no OCV derate, so input setup and hold
were off by up to a tenth of the clock's arrival (43.1 ps). The views also
listed the supplies as plain pins. The port comparison in ``make handoff``
allowed for both: it skipped output hold and gave inputs a band of 5 ps
plus a tenth of the reference arrival.

Cause
-----

``write_timing_model`` has no early clock-to-output arc, and none of its
options applies the derates. No setting of the tool gives a view that is
safe for hold, so the views are now written from the timer's own figures.

Fix
---

``flow/handoff/views.tcl`` times the final netlist of a level with its
extracted parasitics, one corner a session, with the mode's constraints and
derates and without clock uncertainty, port drivers or loads. Each port
delay is set to 0 against the clock edge at the clock port, and every port
is timed at 16 points: data and clock transitions of 4, 16, 48 and 128 ps
and output loads of 1, 4, 16 and 64 fF. ``flow/handoff/liberty.py`` turns
the slacks into a late view (``_max``: late clock-to-output, pin and wire
capacitance) and an early view (``_min``: early clock-to-output, pin
capacitance only) with the same setup, hold and clock tree arcs, and with
``pg_pin`` groups. The top is timed on the lane's views, with no derate on
them.

Two tool traps were met on the way:

- OpenSTA keeps the reduced parasitics of an output net when ``set_load``
  changes. On ``tap_data[10]`` of the lane, loads of 1, 4 and 8 fF all gave
  167.4 ps of slew after a first timing at 4 fF. Read again, the parasitics
  give 118.7, 167.4 and 233.0 ps. The session now reads them again after
  each change of the load.
- Wrapping ``set_false_path`` while the top's constraints were read gave
  three errors (``list element in braces followed by "$args"``), and
  OpenSTA has no ``reset_path``. The scan ports' false setup paths are
  taken off with ``unset_path_exceptions`` after the constraints are read,
  so that both views hold the same arcs.

With the lumped pin capacitance, a driver in the parent reaches the clock
pin up to 8 ps later than it reaches the real wire, which made the first
views optimistic for input setup (5 to 8 ps on the lane at SS). The early
view now gives its pins the pin capacitance only, which keeps both edges
of the comparison on the pessimistic side.

The comparison (``flow/handoff/model_ports.tcl``) times each pair in a
wrapper with the level's own drivers, loads, uncertainty, derates and
budgets, and compares every data port with flat timing of the same layout
(``flow/handoff/flat_ports.tcl``: the top with each lane on its own netlist
and parasitics, the lane alone). A port fails where the views give it more
than 2 ps more slack than flat timing, or where it is timed on one side
only.

Result on the sixth layout
--------------------------

``make handoff`` on the final databases of the sixth routed top and its
lane (release 1.0's layout), at ``99a7509``: every check passes. View minus
flat, over all ports of each check, in ps:

.. list-table::
   :header-rows: 1

   * - View
     - Input setup
     - Input hold
     - Output setup
     - Output hold
   * - ``equ_lane_func``, SS / TT / FF
     - -10.3 to -9.5 / -6.7 to -5.2 / -4.6 to -3.2
     - -23.8 to -6.6 / -14.3 to -4.3 / -9.3 to -3.1
     - -6.4 / -4.3 / -3.1
     - -9.5 / -5.8 / -3.9
   * - ``equ_top_func800``, SS
     - -31.4 to -2.9
     - -113.7 to -0.9
     - -15.0 to -0.5
     - -29.7 to -2.6
   * - ``equ_top_func800``, FF
     - -12.6 to -1.2
     - -95.8 to -0.5
     - -7.2 to -0.4
     - -12.7 to -1.0
   * - ``equ_top_func400``, SS
     - -29.6 to -2.9
     - -76.9 to -0.9
     - -15.0 to -0.5
     - -28.7 to -2.6

The largest pessimism is on the scan inputs of the lanes' chains, whose
hold slack is over 500 ps in flat timing. The generation took 7 minutes a
lane session and 5 to 6 minutes a top session at one thread, and the
whole ``make handoff`` 43 minutes with three sessions side by side.

Before: views written as in release 1.0
---------------------------------------

``make handoff-cases`` writes the lane's and the top's func800 views at FF
with ``tests/cases/handoff_views_write_timing_model.tcl``, the release 1.0
method, and compares each as both its late and early view. Every check
fails:

.. code-block:: text

   check: input setup paths FAILED (157 ports, 0 missing, 0 extra, 157 more than 2.0 ps optimistic, view minus flat from +16.2 ps at cmd_data[23] to +29.1 ps at rst_n)
   check: output hold paths FAILED (204 ports, 0 missing, 0 extra, 204 more than 2.0 ps optimistic, view minus flat from +19.6 ps at tap_data[23] to +31.7 ps at bin_ready)
   check: input setup paths FAILED (708 ports, 0 missing, 0 extra, 708 more than 2.0 ps optimistic, view minus flat from +4.1 ps at pm_iso_req to +33.7 ps at bin_x[164])
   check: output hold paths FAILED (1086 ports, 0 missing, 0 extra, 1086 more than 2.0 ps optimistic, view minus flat from +7.9 ps at pm_iso_ack to +181.8 ps at scan_out[36])

The same target shows the comparison fail on a view without one setup arc,
the read-back fail on an abstract without one pin, and the GDS check fail on
a merged GDS without one lane.

Not covered
-----------

The top's reset ports carry no arcs, so the comparison leaves them out. The
views are written for the functional modes only, with ``scan_en`` and
``test_mode`` constant, and none for the shift mode.
