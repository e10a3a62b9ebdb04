Lewes-RA integration notes
==========================

``lewes_ra`` is delivered as a hard block for the channel ASIC. It contains
four placed copies of the hardened lane ``ra_lane`` and 19 SRAM macros, and
its ports behave as the Lewes-RA interface specification gives them. The outline
fixed at RTL freeze is 3,428.16 x 1,428.84 um for the die and 822.24 x
786.24 um for each lane.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 16 18 66

   * - Pin
     - Edge
     - Rule
   * - ``clk``
     - west, at the southwest corner
     - 133 MHz core clock. Drive it from the chip's clock root at that
       corner. The block's insertion delay is at most 5.1 ns to any flop or
       macro, so that the chip can balance it with the comparator receive
       block.
   * - ``host_clk``
     - east
     - 100 MHz, asynchronous to ``clk``
   * - ``tck``
     - west
     - 20 MHz, asynchronous to both
   * - ``rst_n``
     - west, at the southwest corner
     - core reset, active low, asserted asynchronously
   * - ``host_rst_n``
     - east
     - host reset, active low, asserted asynchronously
   * - ``trst_n``
     - west
     - TAP reset, active low

Each reset may be asserted at any time and is released inside the block
through a synchronizer on its own clock, so no chip-level synchronizer is
needed. The minimum lengths are in the interface specification (Resets). Both
``clk`` and ``host_clk`` must run while ``rst_n`` or ``host_rst_n`` is held,
since the result FIFO learns of each reset through the other domain's clock. ``fail_ready`` and
``res_valid`` stay low while the logic behind them is in reset, and after a
core reset the lanes hold incoming beats while they clear their contexts.
While ``test_mode`` is high the reset pins act directly.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Edge
     - Pins
   * - west
     - ``tap_tms``, ``tap_tdi``, ``tap_tdo``, ``scan_en``, ``test_mode``,
       ``scan_in``, ``scan_out``
   * - east
     - ``fail_valid``, ``fail_ready``, ``fail_data``, ``kill_valid``,
       ``kill_device``, ``res_valid``, ``res_ready``, ``res_data``

The clock and reset pins are placed as in Clocks and resets. The fail link
faces the comparator receive block and the kill port faces the device power
sequencer, both on the east side.

Supply and layers
-----------------

The supply enters at five taps per rail on TopMetal2 along the north edge,
where the chip's core ring lands. The supply nets are ``VDD`` and ``VSS``. The
block's static drop is at most 1.6% at its full-load workload, which is 2% at
1.25 times that power. The chip's own drop up to the taps is outside that
budget.

The block routes signals up to TopMetal1 and uses TopMetal2 for its supply.
Its grid and wires occupy every layer up to TopMetal2, so chip wires route
around it.

Port budgets
------------

.. list-table::
   :header-rows: 1
   :widths: 30 14 16 16 24

   * - Ports
     - Clock
     - Input delay
     - Output delay
     - Counted from
   * - ``fail_valid``, ``fail_data``, ``fail_ready``
     - ``clk``
     - 2.8 ns
     - 2.8 ns
     - mean clock arrival
   * - ``kill_valid``, ``kill_device``
     - ``clk``
     -
     - 3.0 ns
     - mean clock arrival
   * - ``res_valid``, ``res_data``, ``res_ready``
     - ``host_clk``
     - 4.5 ns
     - 4.5 ns
     - mean clock arrival
   * - ``tap_tms``, ``tap_tdi``, ``tap_tdo``
     - ``tck``
     - 20 ns
     - 20 ns
     - ``tck`` pin

The budgets on ``clk`` and ``host_clk`` count from the mean clock arrival at
the block's own registers, not from the clock pin. The chip balances this
block's tree with its neighbours' at the insertion cap, so the registers on
both sides of a port are clocked at about the same time. The minimum input
and output delays are zero. Every port is registered at its edge, and
``kill_valid`` is high for one cycle per event with no backpressure.

Scan
----

There are nine chains. ``scan_in[7:0]`` and ``scan_out[7:0]`` are chains on
``clk``, and ``scan_in[8]`` and ``scan_out[8]`` the chain on ``host_clk``.
Shift runs both clocks at 40 ns (25 MHz) with ``scan_en`` and ``test_mode``
high. ``scan_en`` is also the test enable of every clock gate, so every flop
shifts. The macros are disabled while ``scan_en`` or ``test_mode`` is high.
The TAP is not scanned and stays usable in scan test. In the routed design
chains 0 to 7 hold 1,432 to 1,439 flops each (726 or 725 of them in the lane)
and chain 8 holds 94.

Memory BIST
-----------

MBIST runs through the TAP, on ``clk`` at speed, in all 19 macros at once.

#. Keep the fail link idle, with ``fail_valid`` low.
#. Shift ``MBIST_CTRL`` with ``start`` low, then with ``start`` high. A start
   counts only after the core side has seen it low since its last reset.
#. Read ``MBIST_STATUS`` until ``done`` is set, then read the fail bits of the
   fail buffer and of each lane.
#. Clear ``start``, which also clears the status.
#. Pulse ``rst_n``, since the test destroys every context and the buffer
   contents.

The manufacturer field of ``IDCODE`` is zero until chip integration assigns
it.

Views
-----

The hand-off views of ``lewes_ra`` are its GDS, LEF, Liberty, netlist, SPEF
and SDC by mode (``func``, ``shift`` and ``mbist``). The GDS contains the four
lanes, and the LEF and Liberty describe the whole block, so the chip needs no
lane view to place and time it.

The lane views (GDS, LEF, Liberty, netlist and SPEF of ``ra_lane``) are needed
only to look inside the block. For flat timing or gate-level simulation, link
the top netlist with the lane netlist, and read each lane's SPEF at its
instance path (``u_lane0`` to ``u_lane3``) beside the top's own.
