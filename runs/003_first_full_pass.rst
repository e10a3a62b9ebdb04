Run 003: first full pass of both levels, and RTL freeze
=======================================================

Both levels were rebuilt from synthesis to GDS with ``make signoff``, which
then ran the sign-off command on the lane and on the top and the project's
own checks. The RTL is that of commit 7198b17, with the spine's unit clock
gates. This run is the state at RTL freeze.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Setup (slow)
     - Hold (fast)
     - Clock latency
     - Clock skew
     - IR drop
     - DRC, LVS, routing
   * - ``ra_lane``
     - SIGNOFF PASS, 28 checks
     - +0.138 ns
     - +0.106 ns
     - 1.486 ns
     - 0.257 ns
     - 0.054% (limit 0.4%)
     - clean
   * - ``lewes_ra``
     - SIGNOFF OPEN, 29 checks pass, mutants open
     - +0.504 ns
     - +0.070 ns
     - 3.005 ns
     - 0.274 ns
     - 0.189% (limit 1.2%)
     - clean

The top's mutant item caught 25 of 30 against 26 needed. The survivors change
no port and are listed in the verification document with their reasons, and
the item stands open in the pending list. Coverage is 99.4% of lines and
99.3% of branches at the top, and 98.9% and 98.6% in the lane.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Flat timing, every mode and corner
     - worst setup +0.039 ns (func and mbist, slow), worst hold +0.032 ns
       (fast)
   * - Insertion delay, flat
     - 3.389 ns at most at the slow corner (limit 5.1 ns)
   * - Skew, flat
     - 0.488 ns at the slow corner, late arrivals (limit 0.7 ns)
   * - Flops behind clock gates
     - lane 99.2%, top 98.2%, flat 98.7% (limit 92%)
   * - Power, typical corner, extracted parasitics
     - full load 62.54 mW of standard cells and 66.26 mW of macros; idle
       4.5% of full load (limit 15%); partial 35.1% (limit 40%)
   * - SRAM enables
     - none high in the idle window (19 macros), none in the unloaded lanes
       in the partial window
   * - Scan shift
     - lane 2 chains (726 and 725), top 9 chains (1,432 to 1,439 on ``clk``,
       94 on ``host_clk``), every pattern through
   * - Unknowns after reset
     - none on the control outputs, RTL and both netlists
   * - Floorplan and scan targets
     - every item passes
   * - IR maps
     - drawn for both levels and both supplies

The flat skew of 0.488 ns is measured between late arrivals. Taken between
the earliest early arrival and the latest late arrival, with the 5% derates
in both, it is about 0.73 ns.

Causes and fixes on the way
---------------------------

The first top sign-off failed DRC with 32 ``topmetal2_pin_Offgrid`` markers at
the supply taps, whose centres were off the 5 nm grid. The taps are now
snapped to the manufacturing grid.

Its static drop was 2.47% on VDD and 2.66% on VSS, against 1.2%, because the
spine drew all its current through the five channel trunks. The top's
TopMetal1 straps now stand under the lanes' straps and are joined to them at
each lane's south edge. The drop fell to 0.19%.

Equivalence and the register check at the top failed on 8 of 1,124 lane
inputs, the lanes' scan inputs, which the stitching had moved from the top's
scan ports to the end of a top segment. Each top chain now enters its lane
first and continues through the top segment, so the lanes' scan inputs stay
on the ports as in the RTL. Both checks then passed.

The lane first missed setup by 0.21 ns at sign-off, because the flow extracts
with nominal RC and sign-off with 1.12 times the capacitance. The lane's ECO
stage now repairs setup with 0.35 ns of margin. Its ports had no buffers,
which the electrical check requires, and ``buffer_ports`` was added.

Idle standard-cell power was 16.8% of full load against 15%. The spine's tree
drove 979 inferred gates and 324 free-running flops every cycle. Five unit
gates in the spine took it to 4.5%.

Global routing leaves 4 tracks of overflow in the lane, where the upper macro
channel opens into the east column, and 1 in the top. Detailed routing closes
both with no violation.

RTL freeze
----------

The RTL is frozen at commit 7198b17. The outline follows from the
scan-inserted netlist at 54% starting utilization of the lane and the 2.4:1
die.

.. list-table::
   :header-rows: 1

   * - Level
     - Width (um)
     - Height (um)
     - Area (um2)
   * - ``ra_lane``
     - 822.24
     - 786.24
     - 646,478
   * - ``lewes_ra``
     - 3,428.16
     - 1,428.84
     - 4,898,292

The lane starts at 53.7% utilization (129,091 um2 of scan-swapped cells). The
die is 2.40:1. After freeze an RTL change needs a reason from a report, a
review or a failing test.

Not run
-------

The stricter antenna deck of the kit's antenna rules was not run on the top's
GDS. The top's extra DRC rules were not run in this pass (the main deck ran in
full).
