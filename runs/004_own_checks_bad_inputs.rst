Run 004: the project's own checks on bad inputs
===============================================

Each of the project's own checks was run once on a bad input and failed.
``make signoff-scripts`` repeats the cases of the floorplan, gated-flop, scan
shift, reset and power checks on every full pass. The cases of flat timing,
the IR maps, the landing flow check and the equivalence check were run by hand
while those checks were written, and are not repeated.

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Failure seen
   * - Floorplan and scan targets
     - a copy of the lane's layout with a macro turned R90
     - ``FAIL ra_lane macros: ... turned R90``
   * -
     - a copy with ``in_valid`` on the north edge
     - ``FAIL ra_lane pins: ... in_valid on north, not south``
   * -
     - a copy with chain 0 ending on ``u_reset_sync.stage1``
     - ``FAIL ra_lane chain ends``
   * -
     - a copy of the top with a ``clk`` flop and a ``host_clk`` flop swapped
       between chains
     - ``FAIL lewes_ra chain clocks: ... chain 2 on {clk host_clk}``
   * - Gated flops
     - the lane's netlist with every flop on the clock port
     - ``FAIL gated ra_lane: 0 of 1,451 flops (0.0%)``
   * - Scan shift
     - both netlists with every scan input on its own flop's output
     - ``SCAN FAIL`` on every chain
   * - Unknowns after reset
     - the RTL without the reset of the lane kill queue's count
     - ``XCHECK FAIL``, lane ``kill_valid`` unknown
   * - Power of the workloads
     - the full-load reports given as the idle ones
     - ``idle ... 1.0000 0.15 FAIL``
   * - Flat timing
     - the placed netlists with no clock tree
     - setup -40.5 ns and insertion 61 ns, failing
   * - IR maps
     - a missing CSV and a malformed row
     - both fail as unreadable
   * - Landing flow check
     - an SDC without an output delay, an SDC naming a missing port, an
       unfixed macro turned R90 and overlapping, a cell with its VDD pin
       open
     - each fails
   * - Equivalence
     - the lane's netlist with one NAND swapped for a NOR
     - exit 1
