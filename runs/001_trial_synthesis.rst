Run 001: trial synthesis and the choice of RECORDS
==================================================

The lane and the top were synthesized at the slow corner (1.08 V, 125 C) with
clock gating, kept registers and the 7.518 ns clock, from the first complete
RTL. The lane was synthesized at both allowed values of
``RECORDS``.

.. list-table::
   :header-rows: 1

   * - Level
     - RECORDS
     - Cells
     - Flops
     - Flops behind inferred gates
   * - ``ra_lane``
     - 3
     - 4,750
     - 1,434
     - all but the free-running boundary
   * - ``ra_lane``
     - 2
     - 3,790
     - 1,241
     -
   * - ``lewes_ra`` (lanes as boxes)
     - 3
     - 17,950
     - 5,819
     - 5,495

``RECORDS`` stays at 3, the value nearest the planned 15,000 cells a lane. At
``RECORDS`` = 2 a single failing row with three cells on a device with three
spare columns is killed by the record limit, which the plan's property for a
single failing line does not allow.

The lane comes out at about a third of the planned size. The planned figure
assumed about 17 um2 a cell. The lane's logic is the pipeline registers (128
bits of read data, the operand, merge and two history contexts), the 8-entry
input queue, the kill and result links and the MBIST engine, with little
random logic beyond the merge step. No logic was added to reach a size. The
total is about 37,000 synthesized cells against the 74,000 planned, and the
outline was recomputed from the synthesized and scan-swapped netlist so that
the lane starts at 54% utilization (run 002).

The top is 28% over its plan of 14,000 and within its ceiling of 28,000. Most
of the difference is queue and FIFO flops at the sizes that the specification
states.

Synthesis first inferred only 40 of 1,451 lane clock gates. The reset
synchronizers' ``test_mode`` bypass puts ``test_mode`` on every clear, and the
exceptions on ``rst_n`` left the clears untimed, which stops gate inference
behind them. Synthesis now reads the constraints with those two pins given a
plain input delay instead of their exceptions, which gates 1,395 of the 1,451
flops. The layout stages read the constraints unchanged.
