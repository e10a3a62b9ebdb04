Run 010: first builds of the 150 MHz grade
==========================================

Release 1.2 is a 150 MHz grade of the block (``clk`` at 6.666 ns in ``func``
and ``mbist``), built afresh at both levels from release 1.1's sources in
``build/ra_lane_150`` and ``build/lewes_ra_150`` (``make grade``). This run
covers the reading of release 1.1's reports against the new period, the
grade's first builds, and the three changes that followed them. Each build of
both levels took about a minute and a half at four threads. The sign-off runs
named here were made with ``--only`` on working builds, apart from the last
one of each level, which is the record of run 011.

Release 1.1 against 6.666 ns
----------------------------

The reports of run 009 were read again at release 1.1's period with the
endpoint search widened to every endpoint below +0.95 ns, which is where a
path of release 1.1 fails at 6.666 ns (0.852 ns less period, plus the derate
and uncertainty that do not shrink with it). The sign-off views (the
platform's cell library) give 7 endpoints in the lane and 11 at the top; the
flat search on the kit's library, which synthesis, placement and the flat
script read, gives 103 endpoints over the four lanes and the top.

.. list-table::
   :header-rows: 1

   * - Group
     - Endpoints (flat, kit library)
     - Worst at 7.518 ns
     - Cause
     - Fix in the grade
   * - Release 1.1's count into the ``END`` word (``u_results.push_data``,
       ``killed_count``)
     - 14
     - +0.234 ns flat, +0.473 ns at sign-off
     - the ECO's copied gates of the smallest size on 90 fF wires
     - the grade synthesizes the patched RTL at 6.666 ns, so the count is
       mapped and sized with the rest of the top
   * - Lane context register ``u_pipe.context_4``
     - 16
     - +0.632 ns flat, +0.726 ns at sign-off
     - one register bit on 129 fF (0.90 ns from clock to output)
     - synthesis and repair at 6.666 ns; the last repair reads sign-off's
       wires (below)
   * - Lane clock-gate enables (``clockgate$_204`` to ``$_210``)
     - 68
     - +0.680 ns flat, +0.778 ns at sign-off
     - the same context bits into the gates' enables, on the early gate clock
     - as above; judged after the tree with propagated clocks
   * - Memory test compares (``u_mbist.fail`` in the lane,
       ``u_buffer.u_mbist.fail``)
     - 5
     - +0.685 ns flat, +0.766 ns at sign-off
     - the compare gathers read data from four macros over long wires
     - the last repair reads sign-off's wires (below)

No SRAM read and no port path lies below +0.95 ns in run 009. The SRAM reads
of the grade are listed by ``make sram-reads`` (run 011).

First build
-----------

The first build of the lane (commit d48bfd1 without its scaled parasitics)
gave +0.392 ns of setup slack at the flow's last report and +0.037 ns at
sign-off's slow corner (``--only slack,electrical,clocks``). The worst
sign-off path was the lane's memory test compare::

    u_mbist.expect_value[2]/Q -> u_mbist.fail/D         slack +0.037 ns
      _05129_ (sg13g2_nand2_2)  192 fF   0.788 ns
      _05130_ (sg13g2_or4_2)    189 fF   1.153 ns

The flow's last report gave the same path +0.395 ns. The flow's last repair
reads the nominal extraction, and sign-off scales its capacitance by 1.12 at
the slow corner and 0.88 at the fast one, which costs a wire-heavy path far
more than the margin of 0.35 ns that the 133 MHz flow kept for it. The
grade's last repair at each level now reads the routed layout's parasitics
scaled as sign-off scales them, one SPEF per corner (``read_corner_parasitics``
in ``flow/lib/grade.tcl``), and keeps 0.2 ns (lane) and 0.25 ns (top) in hand
for the nets that it changes.

.. list-table:: Lane, slow corner setup
   :header-rows: 1

   * - Build
     - Flow's last report
     - Sign-off
     - Worst sign-off path
   * - nominal parasitics in the last repair
     - +0.392 ns
     - +0.037 ns
     - memory test compare
   * - scaled parasitics
     - +0.358 ns
     - +0.253 ns
     - memory test compare; then clock-gate enables (+0.263 ns) and a scan
       input (+0.349 ns)

The top's first build, with the scaled parasitics, gave +0.165 ns of setup
and +0.072 ns of hold at sign-off's corners, with the frozen ports, pins, pin
order and outline of release 1.0 unchanged.

Spare cells
-----------

Spare groups went in after global placement (``flow/lib/spares.tcl``): 13
groups in the lane's south band and side column, 2.08% of its logic cells
when they were placed, and 65 groups in the spine, 2.61%. Placement, clock
tree and repairs leave them as they are, and ``make check-spares`` passes on
both final layouts. With them, the lane's sign-off setup slack was +0.276 ns
and its hold slack +0.089 ns in a whole sign-off run (SIGNOFF PASS, recorded),
and the top's +0.322 ns and +0.072 ns (SIGNOFF PASS, recorded). The floorplan
check then failed the scan target on the spare flops, whose clock is tied; it
now sets aside flops named ``spare_*``, which the spare check judges.

Lane port budgets
-----------------

The lane's port budgets were then taken from the flat timing of the grade's
placed top, as release 1.0's were: for each lane port group, the share of the
period that the top's register and spine wire take, counted from the mean
clock arrival at the lanes' registers, at the slow corner on the kit's
library. Where the share exceeds 3.0 ns, the budget is the share plus 0.3 ns,
rounded up to 0.1 ns.

.. list-table::
   :header-rows: 1

   * - Ports
     - Top's share
     - Budget of release 1.0
     - Budget of the grade
   * - ``in_valid``
     - 3.039 ns
     - 4.7 ns
     - 3.4 ns
   * - ``in_data``
     - 4.209 ns
     - 4.7 ns
     - 4.6 ns
   * - ``mbist_start``
     - 3.784 ns
     - 4.5 ns
     - 4.1 ns
   * - ``scan_in``
     - 4.823 ns
     - 4.9 ns
     - 5.2 ns
   * - ``kill_valid``
     - 3.414 ns
     - 3.0 ns
     - 3.8 ns
   * - ``res_valid``
     - 3.929 ns
     - 4.7 ns
     - 4.3 ns
   * - ``res_data``
     - 3.417 ns
     - 4.7 ns
     - 3.8 ns
   * - ``mbist_fail``
     - 3.020 ns
     - 3.6 ns
     - 3.4 ns
   * - ``in_credit``, ``res_credit``, ``mbist_done``, the kill and scan
       outputs, ``kill_credit``
     - 1.193 to 2.675 ns
     - 3.0 to 3.9 ns
     - 3.0 ns

The shares were measured with a one-off timing session on the sign-off runs'
netlists and parasitics (the first arrival inside a lane for inputs, the
last point inside a lane plus the path's slack for outputs), which the same
session reproduced on run 009's layouts (``in_data`` 3.601 ns, ``scan_in``
4.595 ns); it is not one of the project's checks. Both levels were then built
again and recorded (run 011).

Not run or not met
------------------

- The sign-off runs of this record ran on working builds. The two whole runs
  above were superseded by the rebuild with the new port budgets.
- Two runs of the lane's last stage from the same routed database, at four
  threads, gave the same result (+0.323 ns and +0.075 ns in the flow's own
  report).
