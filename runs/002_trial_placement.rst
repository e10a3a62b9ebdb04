Run 002: trial placement of both levels
=======================================

Both levels were taken through global and detailed placement on their designed
floorplans with scan flops swapped in, clock gates, 5% derates early and late,
0.23 ns setup uncertainty and ideal clocks, at the slow corner. The top placed
the four lanes as blocks from the placed lane's abstract and timing views. The
figures are from the trial netlist, before the scan chains were stitched.

Floorplan
---------

.. list-table::
   :header-rows: 1

   * - Level
     - Outline (um)
     - Start utilization
     - Notes
   * - ``ra_lane``
     - 812.64 x 786.24
     - 53.7%
     - 129,091 um2 of scan-swapped cells over the core less four macros
   * - ``lewes_ra``
     - 3,437.76 x 1,432.62
     - 26.7% in the spine
     - 2.4:1, lanes along the north edge with 37.36 um channels

The lane is shorter than the plan's 1,070 um because its netlist is a third of
the planned size (run 001). The die keeps the 2.4:1 shape around four lanes
side by side, so the spine is 632.6 um high and sparsely used. The lane
starting utilization measured here covers design review finding R6.

Timing
------

.. list-table::
   :header-rows: 1

   * - Level
     - Stage
     - Worst slack (ns)
     - TNS (ns)
     - Worst path
   * - ``ra_lane``
     - global placement
     - +1.040
     - 0
     - merge loop, ``u_pipe.op_3`` to ``u_pipe.context_4``
   * - ``ra_lane``
     - detailed placement
     - +1.268
     - 0
     - macro 1 read data to ``u_pipe.read_word``
   * - ``lewes_ra``
     - global placement
     - +0.263
     - 0
     - ``u_kill_map.pending_device`` to the ``kill_device`` port
   * - ``lewes_ra``
     - detailed placement
     - +1.028
     - 0
     - buffer macro 2 read data to ``u_buffer.read_data``

Both levels are inside the bar of -0.38 ns (5% of the period). The merge loop
(design review R8) has about 1 ns to spare after placement. At global
placement the next top path after the kill port was the fail link input
(``fail_data`` to ``u_ingress.beat_data``, +0.404 ns), and the macro read paths
leave about 1.2 ns, as the plan estimated.

The lane views used by the top at this stage come from a trial clock tree in
the lane, so the top's lane-boundary paths are estimates until the lane is
routed.
