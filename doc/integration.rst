Lewes-RA integration notes
==========================

``lewes_ra`` is delivered as a hard block for the channel ASIC. It contains
four placed copies of the hardened analysis lane ``ra_lane`` and 19 two-port
SRAM macros (``RM_IHPSG13_2P_256x32_c2_bm_bist``), three in the fail buffer
and four in each lane. Its ports behave as the Lewes-RA interface
specification gives them. The block runs on one supply and three clocks, and
it is built in IHP SG13G2.

The measured figures below come from run 007, the release 1.0 build at
commit 89cc138, and each table names its run. In run 007 both levels pass
sign-off (SIGNOFF PASS under the release bars of the sign-off command).
Release 1.1 (run 009, commit bb2170a) passes it too; what it changes is
given in Changes in release 1.1. Release 1.2 is the 150 MHz grade of the
block, with its own layout of both levels; what changes for the integrator is
given in Changes in release 1.2, with the grade's figures (run 011).
Release 1.3 changes the grade's top in metal alone (Changes in release 1.3,
run 014). Release 1.4 is a rev B of the grade (Changes in release 1.4, runs
015 and 016), and release 1.5, rev B's second database, replaces it for
tape-out (Changes in release 1.5, runs 017 and 018).

Outline and pins
----------------

The outline is fixed at RTL freeze at 3,428.16 x 1,428.84 um (4,898,292 um2,
2.40:1). Coordinates in this document are in micrometres from the block's
southwest corner. The LEF obstructs every layer from Metal1 to TopMetal2 over
the whole outline, so chip wires route around the block.

Every signal pin is on Metal3, 0.72 um deep from the edge and 0.20 um wide.
Pins of one group stand at a pitch of 1.26 um, groups are 5.04 um apart, and
buses run from bit 0 at the south end. The core clock pin is at the southwest
corner, where the chip's clock root lies. The fail link faces the comparator
receive block and the kill port faces the device power sequencer, both on the
east edge.

.. list-table:: Signal pins of ``lewes_ra`` (layout of run 007)
   :header-rows: 1
   :widths: 10 60 30

   * - Edge
     - Pins, south to north
     - Pin centres, y (um)
   * - west
     - ``clk``, ``rst_n``
     - 11.34 to 12.60
   * - west
     - ``tck``, ``trst_n``, ``tap_tms``, ``tap_tdi``, ``tap_tdo``
     - 17.64 to 22.68
   * - west
     - ``scan_en``, ``test_mode``, ``scan_in[0:8]``, ``scan_out[0:8]``
     - 27.72 to 51.66
   * - east
     - ``fail_valid``, ``fail_ready``, ``fail_data[0:95]``
     - 11.34 to 133.56
   * - east
     - ``kill_valid``, ``kill_device[0:9]``
     - 138.60 to 151.20
   * - east
     - ``host_clk``, ``host_rst_n``, ``res_valid``, ``res_ready``,
       ``res_data[0:63]``
     - 156.24 to 240.66

The supply pins lie along the north edge (Supply and layers). The north and
south edges carry no signal pin.

Supply and layers
-----------------

The block has one supply, ``VDD`` and ``VSS``, which also feeds the array and
periphery of every macro and the four lanes. Two rails on TopMetal2, each
10 um wide and 5 um apart, run along the north edge across the block. Each
rail carries five taps, which are the block's supply pins. A tap is a square
of 10 x 10 um on its rail, and the taps stand at one tenth, three tenths and
so on of the width, 685.63 um apart.

.. list-table:: Supply pins of ``lewes_ra`` (layout of run 007)
   :header-rows: 1
   :widths: 10 14 26 50

   * - Net
     - Layer
     - Rail, y (um)
     - Tap centres, x (um)
   * - ``VDD``
     - TopMetal2
     - 1,410.06 to 1,420.06
     - 342.815, 1,028.445, 1,714.080, 2,399.710, 3,085.340
   * - ``VSS``
     - TopMetal2
     - 1,395.06 to 1,405.06
     - 342.815, 1,028.445, 1,714.080, 2,399.710, 3,085.340

The chip's core ring must connect all ten taps. It lands on the block's rails
along the north edge, with its ``VDD`` line over 1,410.06 to 1,420.06 um and
its ``VSS`` line over 1,395.06 to 1,405.06 um, each 10 um wide like the rails.
A feed from north of the outline can reach the ``VDD`` taps only, because the
``VDD`` rail lies between the ``VSS`` taps and the edge. Between the taps the
ring lies over a rail of its own net, which the LEF marks as obstruction, so
that overlap must be checked on the GDS. The sign-off drop analysis feeds the
supply at the ten taps, with the ideal sources of each rail at the centres of
its five taps.

Inside the block, TopMetal2 straps 8 um wide cross the die at a pitch of
50 um, over the lanes too, and meet the lanes' TopMetal1 supply pins and the
top level's own TopMetal1 trunks (4 um wide, 50 um pitch), which carry the
current to the spine. The block routes signals up to TopMetal1 and uses
TopMetal2 for its supply alone. The lanes route signals on Metal1 to Metal5.

Static drop is at most 2% per rail at 1.25 times full-load power, so 1.6% at
the full-load workload. The drops of the two levels add, and the top level
takes 1.2% of that and each lane 0.4%. The chip's own drop up to the taps is
outside this budget.

.. list-table:: Static IR drop at the full-load workload (run 007)
   :header-rows: 1
   :widths: 20 16 16 16

   * - Level
     - Limit
     - ``VDD``
     - ``VSS``
   * - ``lewes_ra``
     - 1.2%
     - 0.233%
     - 0.213%
   * - ``ra_lane``
     - 0.4%
     - 0.150%
     - 0.151%

Clocks
------

The block has three clock pins, each with a tree of its own.

.. list-table::
   :header-rows: 1
   :widths: 14 22 22 42

   * - Pin
     - Position
     - Period
     - Relation
   * - ``clk``
     - west, y = 11.34 um
     - 7.518 ns (133 MHz), 40 ns in scan shift
     - core clock
   * - ``host_clk``
     - east, y = 156.24 um
     - 10 ns (100 MHz), 40 ns in scan shift
     - asynchronous to ``clk``
   * - ``tck``
     - west, y = 17.64 um
     - 50 ns (20 MHz)
     - asynchronous to both

``clk`` must be driven from the chip's clock root at the southwest corner.
Its insertion delay from the pin is at most 5.1 ns to any flop or macro, and
its skew within 0.7 ns, so that the chip can balance the block with the
comparator receive block. ``host_clk`` clocks only the read side of the
result FIFO and the host reset synchronizer, near the result port. ``tck``
clocks the TAP, near the TAP pins.

The flat timing check (``make check-flat-timing``) times the top level with
its four lanes on the sign-off netlists and parasitics and reads the late
arrival (with the 5% late derate) at every one of the 11,507 flop and macro
clock pins that ``clk`` reaches. It holds setup and hold slack of 0 ns in
every mode and corner, insertion delay of 5.1 ns and skew of 0.7 ns, and
where a release's targets ask for more, the release's: setup of +0.10 ns in
release 1.5 and both derivatives, hold of +0.05 ns in both derivatives, and
skew of 0.60 ns in releases 1.4 and 1.5 and both derivatives.

.. list-table:: Insertion delay of ``clk``, flat, ``func`` mode (run 007)
   :header-rows: 1
   :widths: 34 22 22 22

   * - Corner
     - Earliest (ns)
     - Latest (ns)
     - Spread (ns)
   * - slow, 1.08 V, 125 C
     - 2.730
     - 3.231
     - 0.501
   * - typical, 1.20 V, 25 C
     - 1.714
     - 2.060
     - 0.346
   * - fast, 1.32 V, -40 C
     - 1.122
     - 1.381
     - 0.259

The port budgets count from the mean clock arrival at the block's port
registers, which the sign-off command gives at each corner.

.. list-table:: Mean clock arrival at the port registers (run 007)
   :header-rows: 1
   :widths: 34 22 22 22

   * - Clock
     - Slow (ns)
     - Typical (ns)
     - Fast (ns)
   * - ``clk``
     - 2.948
     - 1.868
     - 1.246
   * - ``host_clk``
     - 0.707
     - 0.449
     - 0.306
   * - ``tck``
     - 0.472
     - 0.298
     - 0.201
   * - ``clk`` of ``ra_lane``, from its own pin
     - 1.476
     - 0.938
     - 0.629

Resets
------

Every reset is active low, asserted asynchronously and released inside the
block through a two-stage synchronizer on its own clock, so no chip-level
synchronizer is needed and the release may fall anywhere relative to the
clocks. While ``test_mode`` is high the synchronizers are bypassed and the
reset pins act directly. The minimum lengths are those of the interface
specification (Resets), and the times below follow from the functional
periods.

.. list-table::
   :header-rows: 1
   :widths: 14 42 26 18

   * - Reset
     - Clears
     - Minimum length
     - At functional periods
   * - ``rst_n``
     - every ``clk`` register, with the lanes and both sides of the result
       FIFO
     - 8 ``clk`` and 8 ``host_clk`` cycles
     - 80 ns
   * - ``host_rst_n``
     - every ``host_clk`` register and both sides of the result FIFO
     - 8 ``clk`` and 8 ``host_clk`` cycles
     - 80 ns
   * - ``trst_n``
     - the TAP controller and its registers (``IDCODE`` selected,
       ``start`` of ``MBIST_CTRL`` low)
     - 2 ``tck`` cycles
     - 100 ns

Both ``clk`` and ``host_clk`` must run while ``rst_n`` or ``host_rst_n`` is
low, because each side of the result FIFO learns of the other side's reset
through its own clock. At power-up the chip runs the following sequence.

#. Hold ``scan_en``, ``test_mode`` and ``fail_valid`` low.
#. Start ``clk``, ``host_clk`` and ``tck``, and hold ``rst_n``,
   ``host_rst_n`` and ``trst_n`` low for at least their minimum lengths.
#. Release the three resets, in any order.
#. Wait for ``fail_ready``, which stays low until the core synchronizer has
   released. Beats may be offered from then on. The lanes clear their
   contexts in the first 256 cycles and hold incoming operations in their
   queues meanwhile.
#. Enable the devices with ``CFG_DEVICE`` packets before their fails.

Each reset may also be asserted alone at any time. A host reset alone does
not stop the analysis or the kill events. A core reset alone clears the
analysis, and ``res_valid`` then drops within four ``host_clk`` edges after
``rst_n`` falls. Words held in the result FIFO are lost to either reset, up to
18 to a host reset (Lewes-RA interface specification, Resets), and
``res_valid`` stays low until both sides are out of reset. ``fail_ready``
rises within five rising ``clk`` edges after ``rst_n`` rises.

Port budgets
------------

Every functional port is registered at its edge. The budgets on ``clk`` and
``host_clk`` count from the mean clock arrival at the block's own port
registers, not from the clock pin, because the chip balances this block's
tree with those of its neighbours. The TAP budgets count from the ``tck``
pin. Every minimum input and output delay is zero. The budgets hold in all
three modes (``func``, ``shift`` and ``mbist``), since the neighbours and the
wires do not change with the mode.

.. list-table::
   :header-rows: 1
   :widths: 34 14 14 14 24

   * - Ports
     - Clock
     - Input delay
     - Output delay
     - Counted from
   * - ``fail_valid``, ``fail_data``
     - ``clk``
     - 2.8 ns
     -
     - mean arrival
   * - ``fail_ready``
     - ``clk``
     -
     - 2.8 ns
     - mean arrival
   * - ``kill_valid``, ``kill_device``
     - ``clk``
     -
     - 3.0 ns
     - mean arrival
   * - ``res_ready``
     - ``host_clk``
     - 4.5 ns
     -
     - mean arrival
   * - ``res_valid``, ``res_data``
     - ``host_clk``
     -
     - 4.5 ns
     - mean arrival
   * - ``tap_tms``, ``tap_tdi``
     - ``tck``
     - 20 ns
     -
     - ``tck`` pin
   * - ``tap_tdo``
     - ``tck``
     -
     - 20 ns
     - ``tck`` pin
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - ``clk``
     - 3.0 ns
     - 3.0 ns
     - mean arrival
   * - ``scan_in[8]``, ``scan_out[8]``
     - ``host_clk``
     - 3.0 ns
     - 3.0 ns
     - mean arrival

The scan ports take the kill port's budget. They are timed in every mode,
because the scan data checks of the flops do not depend on ``scan_en``.
``tap_tdo`` changes on the falling edge of ``tck``. The reset pins are
asynchronous and have no budget. ``kill_valid`` is high for one cycle per
event and has no backpressure.

Every input is timed as driven by ``sg13g2_buf_4``, and every output with a
load of 20 fF, at both levels and in every mode. The requirements give no
driver or load, so these are a project choice. A port that the chip drives
with a weaker cell, or loads with more than 20 fF, must be timed again with
the chip's own figures. Every port that switches meets a buffer of its own at
the pin.

The table gives the worst slack on the ports of each group in the ``func``
mode, setup at the slow corner and hold at the fast corner. The ``mbist``
mode gives the same figures. The ``shift`` mode gives the same hold slacks
and larger setup slacks, except at the TAP ports, whose figures do not
change.

.. list-table:: Port slack in sign-off, ``func`` mode (run 007)
   :header-rows: 1
   :widths: 40 30 30

   * - Ports
     - Setup, slow (ns)
     - Hold, fast (ns)
   * - ``fail_valid``, ``fail_data``
     - 1.244
     - 0.179
   * - ``fail_ready``
     - 3.068
     - 0.362
   * - ``kill_valid``, ``kill_device``
     - 1.623
     - 0.410
   * - ``res_ready``
     - 3.123
     - 0.146
   * - ``res_valid``, ``res_data``
     - 4.232
     - 0.163
   * - ``tap_tms``, ``tap_tdi``
     - 28.243
     - 0.170
   * - ``tap_tdo``
     - 3.841
     - 25.311
   * - ``scan_in``
     - 1.673
     - 0.312
   * - ``scan_out``
     - 2.030
     - 0.300

The port registers of each clock are balanced to their mean arrival. Their
skew is the largest distance of one register's arrival from that mean. The
limit is 0.5 ns on ``clk`` and ``host_clk`` (1.2 ns in ``shift``) and 1.5 ns
on ``tck``. The ``shift`` mode gives the same figures as ``func``, and the
``mbist`` mode the same within 0.001 ns.

.. list-table:: Port register skew, ``func`` mode (run 007)
   :header-rows: 1
   :widths: 28 16 14 14 14 14

   * - Clock
     - Registers
     - Slow (ns)
     - Typical (ns)
     - Fast (ns)
     - Limit (ns)
   * - ``clk``
     - 117
     - 0.090
     - 0.050
     - 0.053
     - 0.5
   * - ``host_clk``
     - 76
     - 0.005
     - 0.004
     - 0.004
     - 0.5
   * - ``tck``
     - 9
     - 0.008
     - 0.009
     - 0.006
     - 1.5
   * - ``clk`` of ``ra_lane``
     - 127
     - 0.088
     - 0.065
     - 0.066
     - 0.5

Lane ``ra_lane``
----------------

The lane is a hard block of 822.24 x 786.24 um (646,478 um2), fixed at RTL
freeze. Its LEF obstructs Metal1 to Metal5 and TopMetal1 over the outline,
except for its supply pins and for the Metal4 pin tracks along the south
edge, and leaves TopMetal2 open for the top level's straps.

Every signal pin is on the south edge, on Metal4, 0.20 um wide and 0.72 um
deep, at a pitch of 2.40 um, with 19.2 um between groups. Along that edge a
band 1.5 um deep carries no lane wire except on each pin's own track, so the
top level reaches every pin from the south.

.. list-table:: Signal pins of ``ra_lane`` (layout of run 007)
   :header-rows: 1
   :widths: 70 30

   * - Pins, west to east
     - Pin centres, x (um)
   * - ``scan_in[0:1]``, ``scan_out[0:1]``, ``scan_en``, ``test_mode``,
       ``rst_n``, ``mbist_start``, ``mbist_done``, ``mbist_fail``, ``idle``
     - 250.08 to 274.08
   * - ``in_valid``, ``in_data[0:39]``, ``in_credit``
     - 293.28 to 391.68
   * - ``clk``
     - 410.88
   * - ``kill_valid``, ``kill_set``, ``kill_index[0:7]``, ``kill_credit``
     - 430.08 to 454.08
   * - ``res_valid``, ``res_data[0:63]``, ``res_credit``
     - 473.28 to 629.28

The supply pins are 16 TopMetal1 straps of each net, 4 um wide over the full
height, at a pitch of 50 um. ``VSS`` straps are centred at x = 22.1 to
772.1 um and ``VDD`` straps at x = 47.1 to 797.1 um. The top level's
TopMetal2 straps cross them, and its TopMetal1 trunks meet them at the lane's
south edge.

Every lane port is timed with 3.0 ns outside the lane, counted from the mean
clock arrival at the lane's port registers, which leaves about 4.5 ns of the
core period for the lane's own path. The raw ``rst_n`` has 4.518 ns from
the lane's pin to its synchronizer. The lane uses the same driver and load as
the top level.

The four lanes stand in a row along the north edge, 10 um below it, at a
pitch of 850 um. The channels between them and the west margin are 27.76 um
wide, and the east margin is 28.16 um. Every lane is R0, with its pins facing
the spine. Lane ``k`` serves the devices whose two lowest bits are ``k``. The
three fail buffer macros lie along the south edge, turned MX so that their
pins face north.

.. list-table:: Macros of ``lewes_ra`` (layout of run 007)
   :header-rows: 1
   :widths: 38 16 18 10 18

   * - Instance
     - Devices
     - Origin (um)
     - Orient.
     - ``clk`` pin (um)
   * - ``u_lane0``
     - ``device[1:0]`` = 0
     - 27.76, 632.60
     - R0
     - 438.64, 632.60
   * - ``u_lane1``
     - ``device[1:0]`` = 1
     - 877.76, 632.60
     - R0
     - 1,288.64, 632.60
   * - ``u_lane2``
     - ``device[1:0]`` = 2
     - 1,727.76, 632.60
     - R0
     - 2,138.64, 632.60
   * - ``u_lane3``
     - ``device[1:0]`` = 3
     - 2,577.76, 632.60
     - R0
     - 2,988.64, 632.60
   * - ``u_buffer.g_macro[0].u_ram.u_macro``
     - fail buffer
     - 649.92, 7.83
     - MX
     -
   * - ``u_buffer.g_macro[1].u_ram.u_macro``
     - fail buffer
     - 1,362.75, 7.83
     - MX
     -
   * - ``u_buffer.g_macro[2].u_ram.u_macro``
     - fail buffer
     - 2,075.58, 7.83
     - MX
     -

Scan
----

Scan covers every flop on ``clk`` and ``host_clk`` in nine chains. The TAP's
registers are not scanned, and the TAP stays usable in scan test. Shift runs
``clk`` and ``host_clk`` at 40 ns (25 MHz) with ``scan_en`` and ``test_mode``
high. ``scan_en`` is also the test enable of every clock gate, so every flop
shifts, and the macros are disabled while ``scan_en`` or ``test_mode`` is
high. Chain ``k`` of 0 to 7 enters chain ``k % 2`` of lane ``k / 2`` from
``scan_in[k]`` and continues through a segment of the top level to
``scan_out[k]``. A chain never mixes clocks. The flow writes the order of
every chain, flop by flop, beside each level's final layout
(``scan_chains.txt``).

.. list-table:: Scan chains of ``lewes_ra`` (layout of run 007)
   :header-rows: 1
   :widths: 10 30 14 14 16 16

   * - Chain
     - Ports
     - Clock
     - Flops
     - In the lane
     - In the top
   * - 0
     - ``scan_in[0]``, ``scan_out[0]``
     - ``clk``
     - 1,435
     - 726 (``u_lane0``, chain 0)
     - 709
   * - 1
     - ``scan_in[1]``, ``scan_out[1]``
     - ``clk``
     - 1,432
     - 725 (``u_lane0``, chain 1)
     - 707
   * - 2
     - ``scan_in[2]``, ``scan_out[2]``
     - ``clk``
     - 1,433
     - 726 (``u_lane1``, chain 0)
     - 707
   * - 3
     - ``scan_in[3]``, ``scan_out[3]``
     - ``clk``
     - 1,432
     - 725 (``u_lane1``, chain 1)
     - 707
   * - 4
     - ``scan_in[4]``, ``scan_out[4]``
     - ``clk``
     - 1,433
     - 726 (``u_lane2``, chain 0)
     - 707
   * - 5
     - ``scan_in[5]``, ``scan_out[5]``
     - ``clk``
     - 1,432
     - 725 (``u_lane2``, chain 1)
     - 707
   * - 6
     - ``scan_in[6]``, ``scan_out[6]``
     - ``clk``
     - 1,433
     - 726 (``u_lane3``, chain 0)
     - 707
   * - 7
     - ``scan_in[7]``, ``scan_out[7]``
     - ``clk``
     - 1,439
     - 725 (``u_lane3``, chain 1)
     - 714
   * - 8
     - ``scan_in[8]``, ``scan_out[8]``
     - ``host_clk``
     - 94
     -
     - 94

The longest chain takes 1,439 shift cycles to load. The scan shift
simulation of run 007 passed a pattern through every chain of both levels.

TAP and memory BIST
-------------------

The TAP follows IEEE 1149.1 with a 4-bit instruction register, which
captures ``0001``. ``trst_n``, or five cycles of ``tap_tms`` high, puts it in
Test-Logic-Reset with ``IDCODE`` selected. Data shifts in at ``tap_tdi`` and
out at ``tap_tdo`` with bit 0 first. ``tap_tdo`` changes on the falling edge
of ``tck`` and is driven at all times, holding its last bit outside Shift-IR
and Shift-DR. The block has no TDO enable, so a chip that shares the TDO line
must provide its own.

.. list-table::
   :header-rows: 1
   :widths: 20 12 14 54

   * - Instruction
     - Code
     - Length
     - Data register
   * - ``IDCODE``
     - 0001
     - 32
     - ``32'h10A01001``: version 1, part ``16'h0A01``, manufacturer field
       zero
   * - ``MBIST_CTRL``
     - 1000
     - 1
     - bit 0 ``start``, which changes on the rising ``tck`` edge that ends
       Update-DR; captures its present value
   * - ``MBIST_STATUS``
     - 1001
     - 8
     - read only, bits below
   * - ``BYPASS``
     - 1111 and every other code
     - 1
     - bypass

.. list-table:: ``MBIST_STATUS``
   :header-rows: 1
   :widths: 12 88

   * - Bit
     - Meaning
   * - 0
     - ``done``, every engine has finished
   * - 1
     - a macro of the fail buffer read a wrong word
   * - 2 + k
     - a macro of lane ``k`` read a wrong word (bits 5:2)
   * - 7:6
     - zero

A run tests all 19 macros at once, at speed on ``clk``, with a March C-
sequence through the macros' BIST ports. A tester runs it as follows.

#. Hold ``fail_valid`` low, ``scan_en`` and ``test_mode`` low, and run
   ``clk`` at its functional period with ``rst_n`` released.
#. Select ``MBIST_CTRL`` and shift ``start`` = 0 and then ``start`` = 1,
   each through Update-DR. A start counts only after the ``clk`` side has
   seen ``start`` low since its last core reset.
#. Select ``MBIST_STATUS`` and capture and shift its 8 bits until ``done`` is
   set. ``done`` is set 2,569 ``clk`` cycles after the run begins (2,568 in
   releases 1.0 to 1.4), and a Capture-DR from the fourth rising ``tck`` edge
   after that reads it.
#. Read the fail bits from the capture that shows ``done``. Done passes one
   more register than the fail bits, so a fail bit set with ``done`` is never
   read later than ``done``. All fail bits low means that every macro passed.
#. Select ``MBIST_CTRL`` and shift ``start`` = 0, which also clears the
   status.
#. Pulse ``rst_n``, because the run destroys every context and the buffer
   contents, and enable the devices again. A run leaves the contexts
   undefined until ``rst_n`` is pulsed, so the words of a sweep before then
   are not defined; the first ``END`` word after the run began carries the
   flag.

Clearing ``start`` aborts a run. Test-Logic-Reset and ``trst_n`` during a
run abort it, as clearing ``start`` does. Operations still in the block when
a run begins have undefined effects, their kill events included.

.. list-table:: Memory BIST in simulation (run 007)
   :header-rows: 1
   :widths: 46 18 36

   * - Simulation
     - Result
     - Run length
   * - testbench on the RTL, two runs and an abort
     - pass
     - about 2,754 ``clk`` cycles
   * - the same run on the final netlist, without cell delays, from three
       random start states and from all ones
     - pass
     - about 2,754 ``clk`` cycles
   * - fault runs on the final netlists, one without a fault and 33 with
       one stuck-at fault on a pin of one macro
     - 34 of 34 as expected
     - about 2,661 ``clk`` cycles

The run length is measured by polling ``MBIST_STATUS``, in each testbench's
own way, and includes the polling interval. In the fault runs a stuck-at fault
on the read data of each of the 19 macros, and on 11 BIST address, data, mask,
enable and select pins, sets the fail bit of the macro's group and no other.
The three faults that the BIST cannot see, on two functional pins and on a
BIST enable stuck at 1, set no fail bit.

Changes in release 1.1
----------------------

Release 1.1 is an ECO on the top of release 1.0, signed off in run 009 (its
trial is run 008). For the integrator the following changes.

* The ``END`` word carries the sweep's number of killed ``DEVICE`` words in
  bits 21:11, which release 1.0 drives low.
* Scan chain 3 holds 11 more flops, the new count's, at its head in the spine
  segment, so it is 1,507 bits long. The other chains keep their lengths and
  order.
* The views of the top (GDS, LEF, Liberty, netlists, SPEF and constraints)
  are written again from the ECO's layout. The slow-corner setup slack inside
  the top fell from +0.808 ns to +0.473 ns (run 009), on a path into the
  ``END`` word's new bits, and flat from +0.634 ns to +0.232 ns on the kit's
  cell library. Hold slack is unchanged (+0.070 ns).
* The new flops hang on a clock leaf of their own, which carries the latest
  flat arrival: insertion delay 3.331 ns (3.231 ns in 1.0) and skew between
  late arrivals 0.601 ns (0.501 ns) at the slow corner.

The following stay as in release 1.0: the outline, every pin's shape, layer
and place, the pin order, the supply taps and grid, the lanes and their views,
every released cell's place and size, the clock tree's released cells, the
port budgets and the constraints by mode, and the memory BIST procedure.

Changes in release 1.2
----------------------

Release 1.2 is the 150 MHz grade: ``clk`` runs at 6.666 ns in ``func`` and
``mbist``, and both levels are laid out afresh from release 1.1's sources. It
replaces the 133 MHz grade in the same place of the chip. The following stay
as in release 1.1: the function, the ``END`` word with its killed count, the
outline (3,428.16 x 1,428.84 um), every pin's shape, layer and place, the pin
order, the supply taps and rails, the lane's outline (822.24 x 786.24 um) and
place, the host and TAP clocks, scan shift at 40 ns, the port budgets in ns,
the constraints of every mode apart from the core period, the reset sequence
and the memory BIST procedure, which runs at the core clock's period. The
top's sign-off configuration holds the ports, pins, pin order and outline
against release 1.0's routed top.

For the integrator the following changes.

* The views of both levels (GDS, LEF, Liberty at three corners, netlists and
  SPEF) are new, and their timing is that of the new layout. The grade's
  sign-off gives +0.182 ns of setup slack in the lane and +0.295 ns at the
  top at the slow corner, and +0.095 ns and +0.071 ns of hold at the fast
  corner; flat, on the kit's cell library, +0.057 ns of setup and +0.068 ns
  of hold (run 011).
* The clock tree is new. Flat, at the slow corner, the insertion delay of
  ``clk`` is at most 3.391 ns and the spread between late arrivals 0.655 ns
  (release 1.1: 3.331 and 0.601 ns). Between the earliest early and the
  latest late arrival, with both derates, it is 0.997 ns at the slow corner,
  0.666 ns at the typical and 0.481 ns at the fast one.
* The scan chains are stitched again. The lanes' chains hold 726 and 725
  flops, and the top's chains 0 to 8 hold 1,436, 1,434, 1,434, 1,434, 1,434,
  1,434, 1,434, 1,440 and 94 flops (1,500, 1,498 to 1,504 and 158 bits in
  the scan shift simulation), each on one clock as before.
* Each level holds spare cells for metal-only changes, named ``spare_*``:
  groups of two flops with reset, NAND2, NOR2, AOI, OAI, inverter, buffer,
  MUX2 and XOR2, with their inputs tied by the group's own tie cells and
  their outputs open. Each lane has 13 groups in its south band and side
  column, and the top 65 groups in the spine, outside the buffer macros' pin
  strip and the bands under the lanes (1.82% and 2.53% of the levels' logic
  cells). No spare lies in a lane's macro channels. The flops' clocks are
  tied low, so they are in no scan chain and on no clock tree.
* The full-load power at the typical corner is 146.6 mW against 129.2 mW
  at 133 MHz (run 011), about the ratio of the clocks;
  the grade's figures are in the Lewes-RA power and IR drop notes (150 MHz
  grade).

Changes in release 1.3
----------------------

Release 1.3 is a metal-only change of release 1.2's top, made after the
grade's base masks from the top's spare cells, and signed off in run 014 (its
trial is run 013). For the integrator the following changes.

* Bit 47 of the ``END`` word is the memory test flag: set when a memory test
  run began after the last core reset and since the previous ``END`` word
  was sent (Lewes-RA interface, Results). Releases 1.0 to 1.2 drive it low.
* ``IDCODE`` reads ``32'h20A01001`` (version 2).
* The masks of Via1, Metal2, Via2, Metal3, Via3 and Metal4 change. Every
  other layer of the top's GDS is release 1.2's, Metal1, Metal5 and the top
  metals included. The lanes' GDS is release 1.2's.
* The views of the top (GDS, LEF, Liberty, netlists, SPEF and constraints)
  are written again from the changed layout. Twenty spare cells are in use,
  among them the flag's flop ``spare_25_flop_2``, and 630 remain free.
  The top's worst setup and hold slack are those of release 1.2 (+0.295 ns
  and +0.071 ns), and the flag's own paths have +0.966 ns of setup and
  +0.544 ns of hold (run 013).

The following stay as in release 1.2: the ports, every pin's shape, layer and
place, the pin order, the outline, the supply taps and grid, the lanes and
their views, every cell's master, place and orientation, the clock tree's
cells, the scan chains (the flag's flop is in none), the flat insertion
delay (3.391 ns) and skew (0.655 ns), the port budgets and the constraints by
mode.

Changes in release 1.4
----------------------

Release 1.4 is a rev B of the 150 MHz grade: both levels are laid out
afresh on new base layers, with release 1.3's function in the RTL. It
replaces releases 1.2 and 1.3 in the same place of the chip, and is signed
off in run 016 from a clean checkout of a308b59 (its layout and trials are
run 015). For the integrator the following changes.

* ``IDCODE`` reads ``32'h30A01001`` (version 3).
* Each lane macro is written only when its own word of a context changes, so
  a fail that changes nothing writes no macro. At full load the block draws
  116.4 mW at the typical corner against 146.9 mW in release 1.3 (own power
  table of run 015), and the sign-off figure of the top is 114.42 mW against
  144.754 mW.
* The memory test flag of ``END`` bit 47 is an ordinary register of the
  results unit, ``u_results.test_ran``, on the free-running ``clk`` and in
  scan chain 3. No functional flop stands outside the chains.
* The views of both levels (GDS, LEF, Liberty at three corners, netlists,
  SPEF and constraints) are new. At sign-off the lane has +0.181 ns of setup
  slack and +0.074 ns of hold, and the top +0.326 ns and +0.069 ns; flat, on
  the kit's cell library, +0.097 ns of setup and +0.066 ns of hold (run 015).
* The clock trees are new. Each lane macro is clocked ahead of its read-data
  registers, and the top buffers each lane's clock pin so that the lanes'
  flops meet the spine's. Flat, at the slow corner, the insertion delay is at
  most 3.371 ns and the spread between late arrivals 0.415 ns (release 1.3:
  3.391 and 0.655 ns). Between the earliest early and the latest late
  arrival, with both derates, it is 0.764 ns at the slow corner, 0.504 ns at
  the typical and 0.371 ns at the fast one.
* The scan chains are stitched again. Each lane's two chains hold 784 flops,
  and the top's own segments of chains 0 to 8 hold 709, 709, 708, 710, 709,
  708, 709, 715 and 94 flops, with the lane segments as before.
* Spare groups stand as in release 1.2: 13 in each lane (1.78% of its logic
  cells) and 65 in the spine (2.51%).

The following stay as in release 1.3: the function at the ports, the ``END``
word, the ports, every pin's shape, layer and place, the pin order, the
outline, the supply taps and rails, the lanes' outline and place, the port
budgets and the constraints by mode.

Changes in release 1.5
----------------------

Release 1.5 is rev B's second database. Both levels are laid out afresh with
release 1.4's function, and it replaces release 1.4 as rev B's database for
tape-out, in the same place of the chip. It is built by 9b958ae, recorded in
run 017 and signed off in run 018. For the integrator the following changes.

* The lanes inside the block are seven rows taller, 822.24 x 812.70 um in
  place of 822.24 x 786.24 um, so that each starts at 53.4% utilization. The
  lane row stays against the north edge, and the spine below it is 602.36 um
  high in place of 628.82 um. Nothing of this shows at the block's edge.
* The views of both levels (GDS, LEF, Liberty at three corners, netlists,
  SPEF and constraints) are new. At sign-off the lane has +0.429 ns of setup
  slack and +0.061 ns of hold, and the top +0.356 ns and +0.073 ns; flat, on
  the kit's cell library, +0.296 ns of setup and +0.072 ns of hold (run 017;
  release 1.4: +0.326 ns and +0.069 ns at the top, +0.097 ns and +0.066 ns
  flat). The top's timing views follow the new layout, and every arc is
  read from them again.
* The clock trees are new. Flat, at the slow corner, the insertion delay is
  at most 3.409 ns and the spread between late arrivals 0.336 ns (release
  1.4: 3.371 and 0.415 ns). Between the earliest early and the latest late
  arrival, with both derates, it is 0.701 ns at the slow corner, 0.468 ns at
  the typical and 0.356 ns at the fast one. Each lane macro is clocked 0.04
  to 0.08 ns ahead of its read-data registers.
* A memory test run takes one ``clk`` cycle longer from ``start`` to
  ``done``, since each lane's engine now compares its two macro channels in
  a register stage of their own. The fail bits and their order in
  ``MBIST_STATUS`` are unchanged (Lewes-RA interface, TAP and memory BIST).
* The scan chains are stitched again. Each lane's two chains hold 786 flops,
  and the top's own segments of chains 0 to 8 hold 709, 709, 709, 709, 710,
  709, 709, 715 and 94 flops, with the lane segments as before.
* At full load the top draws 115.05 mW at sign-off (release 1.4: 114.42 mW),
  and 116.99 mW at the typical corner in the project's own table (116.36 mW).
  The static drop at 1.25 times full load is 0.492% on ``VDD`` and 0.460% on
  ``VSS``.
* Spare groups stand as in release 1.4: 13 in each lane (1.70% of its logic
  cells) and 68 in the spine (2.64%).

The following stay as in release 1.4: the function at the ports, the ``END``
word, ``IDCODE`` (``32'h30A01001``), the ports, every pin's shape, layer and
place, the pin order, the outline, the supply taps and rails, the lanes'
place and pins, the port budgets and the constraints by mode.

Derivative Q, release 1.6
-------------------------

Derivative Q is the block of release 1.5 for a chip whose floorplan leaves
it a slot of 1,728.00 x 2,457.00 um, taller than wide. It is a second part,
not a revision: release 1.5 stays the database of the 2.4:1 part. It is built
by cd55c8e, recorded in run 019 and signed off in run 020. A chip that
must tell the two parts apart reads an identification of its own, since the
block's ``IDCODE`` is the same in both.

The following change against release 1.5.

* The outline is 1,728.00 x 2,457.00 um (4,245,696 um2, 1.42:1), and the LEF,
  GDS and DEF are new. The LEF still obstructs every layer from Metal1 to
  TopMetal2 over the whole outline.
* The pins keep their edges, layer, shapes, pitch and order, and only their
  places change (table below). The core clock and reset still enter at the
  southwest corner, now 810 um south of the spine, and the fail link, kill
  events and result stream lie on the east edge level with the spine.
* The supply taps are five a rail, 10 um long, on TopMetal2 rails along the
  north edge, now 1,728 um long, at x = 172.80, 518.40, 864.00, 1,209.60 and
  1,555.20 um. ``VDD``'s rail lies at y = 2,438.22 to 2,448.22 um and
  ``VSS``'s at 2,423.22 to 2,433.22 um. Inside the block, upright TopMetal2
  straps run from the rails to the south row, so TopMetal2 is obstructed over
  the whole block as before.
* Lanes 0 and 1 stand against the north edge in R0, and lanes 2 and 3 against
  the south edge turned MX, with every lane's pins and clock pin on an edge of
  the spine between the rows. The lanes are release 1.5's, with the same GDS,
  LEF and Liberty.
* The timing views of the top are new. At sign-off the top has +0.384 ns of
  setup slack and +0.072 ns of hold; flat, on the kit's cell library, +0.339
  ns of setup and +0.072 ns of hold (run 019; release 1.5: +0.356 and +0.073
  ns at the top, +0.296 and +0.072 ns flat). The clock's insertion delay is
  at most 3.333 ns flat at the slow corner, and the spread between late
  arrivals 0.411 ns (release 1.5: 3.409 and 0.336 ns).
* At full load the top draws 113.28 mW at sign-off against release 1.5's
  115.05 mW, since its own cells draw 23.88 mW against 25.64 mW on shorter
  wires. The static drop at 1.25 times full load is 0.719% on ``VDD`` and
  0.538% on ``VSS``, lane and top added.
* The top's scan segments are stitched again to the new placement and hold
  708, 709, 711, 709, 709, 709, 709, 715 and 94 flops in chains 0 to 8, with
  the lanes' segments as in release 1.5.

.. list-table:: Signal pins of derivative Q (layout of run 019)
   :header-rows: 1
   :widths: 10 60 30

   * - Edge
     - Pins, south to north
     - Pin centres, y (um)
   * - west
     - ``clk``, ``rst_n``
     - 11.34 to 12.60
   * - west
     - ``tck``, ``trst_n``, ``tap_tms``, ``tap_tdi``, ``tap_tdo``
     - 1,228.50 to 1,233.54
   * - west
     - ``scan_en``, ``test_mode``, ``scan_in[0:8]``, ``scan_out[0:8]``
     - 1,238.58 to 1,262.52
   * - east
     - ``fail_valid``, ``fail_ready``, ``fail_data[0:95]``
     - 1,105.02 to 1,227.24
   * - east
     - ``kill_valid``, ``kill_device[0:9]``
     - 1,232.28 to 1,244.88
   * - east
     - ``host_clk``, ``host_rst_n``, ``res_valid``, ``res_ready``,
       ``res_data[0:63]``
     - 1,249.92 to 1,334.34

The following stay as in release 1.5: the function at the ports, the ``END``
word, ``IDCODE`` (``32'h30A01001``), the ports, their edges and their order
on each edge, the port budgets, the constraints by mode, the lanes and their
views, and the testbench. ``make handoff`` writes the derivative's views into
``build/handoff-1.6/``, beside release 1.5's in ``build/handoff/`` (Views).

Derivative R2, release 1.7
--------------------------

Derivative R2 is a separate part for a channel ASIC that tests devices with
at most two spare rows and two spare columns. It is not a revision of the
main part, and release 1.5 stays the database of the 2.4:1 part with its 19
SRAMs and four macros a lane. The derivative's outline, memories and goals
are its own targets. Its ``IDCODE`` is ``32'h10A02001`` (part ``16'h0A02``,
version 1) against release 1.5's ``32'h30A01001`` (part ``16'h0A01``), so
that a chip can read which analyzer it carries. It is built by f478526,
recorded in run 021 and signed off in run 022.

The following change against release 1.5.

* Each lane keeps two row and two column records a context (``RECORDS`` =
  2). ``CFG_DEVICE`` still accepts three spares of each kind. A third held
  line of a kind kills the device by K3: three isolated cells with two
  spares of each kind are killed at the third cell, and a device with one
  spare row and three spare columns whose only fails are three cells of one
  row is killed at the third cell, although its spare row would repair it.
  With at most two spares of each kind, a line's third cell promotes it. The
  interface specification gives the rules (Device context and merge rules).
* The block holds 15 SRAMs: in each lane two
  ``RM_IHPSG13_2P_256x32_c2_bm_bist`` and one
  ``RM_IHPSG13_2P_256x16_c2_bm_bist``, and in the fail buffer three 256x32
  macros as before. A memory test run tests the 15 macros, and
  ``MBIST_STATUS`` keeps its five groups, bits and meaning.
* The lane is 822.24 x 578.34 um and the top 3,428.16 x 1,005.48 um
  (3,446,946 um2, 3.41:1), 29.6% less area than release 1.5. The LEF
  obstructs every layer from Metal1 to TopMetal2 over the whole outline as
  before.
* The pins keep their edges, layer, shapes, pitch and order, and only their
  places change on the shorter east and west edges (table below). The core
  clock and reset enter at the southwest corner.
* The supply taps are five a rail, 10 um long, on TopMetal2 along the north
  edge at release 1.5's x positions (342.82, 1,028.45, 1,714.08, 2,399.71
  and 3,085.34 um), with ``VDD``'s rail centred at y = 991.70 um and
  ``VSS``'s at 976.70 um.
* At sign-off the top has +0.283 ns of setup slack and +0.067 ns of hold, and
  the lane +0.549 and +0.073 ns. Flat, on the kit's cell library, the block
  has +0.239 ns of setup and +0.066 ns of hold at the fast corner. The
  clock's insertion delay is at most 3.029 ns flat at the slow corner, and
  the spread between late arrivals 0.358 ns (run 021).
* At full load the block draws 90.11 mW at sign-off, each lane 15.92 mW,
  against release 1.5's 115.05 mW and 22.35 mW. The static drop at 1.25
  times full load is 0.388% on ``VDD`` and 0.447% on ``VSS``, lane and top
  added.
* The top's scan segments hold 708, 709, 710, 709, 711, 709, 714, 709 and 94
  flops in chains 0 to 8, and each lane's two chains 646 flops each.

.. list-table:: Signal pins of derivative R2 (layout of run 021)
   :header-rows: 1
   :widths: 10 60 30

   * - Edge
     - Pins, south to north
     - Pin centres, y (um)
   * - west
     - ``clk``, ``rst_n``
     - 11.34 to 12.60
   * - west
     - ``tck``, ``trst_n``, ``tap_tms``, ``tap_tdi``, ``tap_tdo``
     - 17.64 to 22.68
   * - west
     - ``scan_en``, ``test_mode``, ``scan_in[0:8]``, ``scan_out[0:8]``
     - 27.72 to 51.66
   * - east
     - ``fail_valid``, ``fail_ready``, ``fail_data[0:95]``
     - 11.34 to 133.56
   * - east
     - ``kill_valid``, ``kill_device[0:9]``
     - 138.60 to 151.20
   * - east
     - ``host_clk``, ``host_rst_n``, ``res_valid``, ``res_ready``,
       ``res_data[0:63]``
     - 156.24 to 240.66

The following stay as in release 1.5: the ports, their edges and their order
on each edge, the ``END`` word's format, the port budgets, the constraints by
mode, the result stream and the TAP's registers. ``make handoff`` writes the
derivative's views of both levels into ``build/handoff-1.7/`` (Views).

Known limits
------------

The following limits hold for release 1.0 (run 007) and release 1.1
(run 009), and where a limit names them, for the grade and release 1.3.

* The top level's DRC in sign-off ran the kit's main deck. The kit's extra
  rules are left out of it, as the release bars allow for a design of over
  10,000 cells, and ran once on the same GDS in a run of their own with no
  marker on the GDS of release 1.0 (run 007) and of release 1.1 (run 009). The
  density check was run at neither level. The lanes
  and the SRAM macros are black boxes in the top level's DRC and LVS, and
  each lane is checked in its own sign-off run. The kit's stricter antenna
  deck ran on the GDS of both levels and found no violation.
* On the grade and on release 1.3 the kit's extra rules ran once, in runs of
  their own on each level's GDS, with no marker on the grade's lane
  (6 minutes at three cores) and top (54 minutes at three cores) and on
  release 1.3's top (104 minutes at four cores, run 014), and on release
  1.4's lane (9 minutes at two cores) and top (46 minutes at three cores,
  run 015), and on derivative Q's top (18 minutes at six cores, run 019),
  and on derivative R2's lane (3 minutes at six cores) and top (30 minutes
  at six cores, run 021).
  The kit's density
  rules fail, since the block carries no metal fill. On the grade's lane they give one
  marker each for the global minimum density of Metal1 to Metal5 (35%),
  TopMetal1 and TopMetal2 (25%). On the grade's top and on release 1.3's top
  they give the same 73 markers: the global minimum density of Activ,
  Metal1 to Metal5 and TopMetal1, and the 25% coverage of Metal1 to Metal5 in
  800 um windows. The chip's fill must bring each layer of the block's area
  up to these minimums.
* The spread of 0.501 ns in Clocks (0.601 ns in release 1.1) is taken between
  late arrivals. The spread between the earliest early arrival and the latest
  late arrival, with the 5% derates in both, is above the 0.7 ns limit at the
  slow corner: 0.841 ns in release 1.0 (run 007) and 0.941 ns in release 1.1
  (run 009); 0.558 and 0.405 ns, and 0.608 and 0.424 ns, at the typical and
  fast corners.
* No mode times scan capture, in which ``scan_en`` is low and ``test_mode``
  high, and no test patterns are delivered.
* The memory BIST reaches the arrays through the macros' BIST pins only, so
  it does not report a fault on a functional pin of a macro, nor a BIST
  enable stuck at 1.
* The memory BIST fault runs put their faults on the pins of the macro models
  in the final netlists, and not into the arrays. Their fault model starts
  the faulty macro with a fixed pattern, where the kit's model starts
  unknown.
* The manufacturer field of ``IDCODE`` is zero. A code of the chip's own
  changes a constant of the TAP's RTL.

Views
-----

``make handoff`` writes the views of release 1.5, both levels of rev B's
second database, from their final layouts into ``build/handoff/<level>/``,
then those of derivative Q into ``build/handoff-1.6/<level>/``, its top's
beside a copy of release 1.5's lane views, and then both levels of derivative
R2 into ``build/handoff-1.7/<level>/``,
where ``<level>`` is ``lewes_ra`` or ``ra_lane`` (``make handoff-1.4``,
``make handoff-1.3``, ``make handoff-1.2``, ``make handoff-1.1`` and ``make
handoff-1.0`` write those of the earlier releases into folders of their own,
such as ``build/handoff-1.4/``). It then reads each level's netlist and parasitics with the
constraints of each mode back in OpenSTA at every corner, and fails on a view
that is missing or empty.

.. list-table::
   :header-rows: 1
   :widths: 18 30 52

   * - View
     - Files
     - Use
   * - Layout
     - ``<level>.gds``
     - Merged into the chip GDS. ``lewes_ra.gds`` already contains the
       layouts of the cells, the SRAMs and the four lanes.
   * - Abstract
     - ``<level>.lef``
     - Chip placement and routing. ``lewes_ra.lef`` obstructs every layer
       that the block uses over the whole outline and shows the signal and
       supply pins. ``ra_lane.lef`` is the abstract that the top level was
       built with.
   * - Timing models
     - ``<level>_slow.lib``, ``<level>_typ.lib``, ``<level>_fast.lib``
     - The block as one cell, for setup at the slow corner and hold at the
       fast corner. Each corner is written in a session of its own, in the
       ``func`` mode and without input drivers.
   * - Netlist
     - ``<level>.v``
     - Flat timing, gate-level simulation and equivalence checking. It holds
       no fill or decap cells.
   * - Netlist with supplies
     - ``<level>.pg.v``
     - LVS and supply-aware checks.
   * - Parasitics
     - ``<level>_nom.spef``
     - Timing at every corner, with the capacitance scaled as below. Flat
       timing reads the lane's file once for each copy
       (``read_spef -path u_laneN``).
   * - Constraints
     - ``<level>_func.sdc``, ``<level>_shift.sdc``, ``<level>_mbist.sdc``
     - Block timing in each mode, with the netlist and the parasitics. They
       are written from the final database, so they stand alone without the
       sign-off command's helper file that the source constraints read. The
       reasons for the exceptions are given in the source constraints.

The timing models and the timing with the parasitics use the corners of
sign-off.

.. list-table::
   :header-rows: 1
   :widths: 20 44 36

   * - Corner
     - Supply and temperature
     - Capacitance of the nominal extraction
   * - slow
     - 1.08 V, 125 C
     - 1.12 times
   * - typical
     - 1.20 V, 25 C
     - as extracted
   * - fast
     - 1.32 V, -40 C (the SRAM's fast view at -55 C)
     - 0.88 times

The kit's extraction rules cover the nominal interconnect only, so the
parasitics are extracted once and scaled at each corner, as sign-off scales
its own extraction. The hand-off extraction gives somewhat more capacitance
than sign-off's own extraction of the same layout.

.. list-table:: Hand-off parasitics against sign-off's extraction (layout of run 007)
   :header-rows: 1
   :widths: 16 24 24 36

   * - Level
     - Hand-off (pF)
     - Sign-off (pF)
     - Ratio per net
   * - ``ra_lane``
     - 124.21 (+1.7%)
     - 122.10
     - median 1.05, 5th percentile 0.99, 95th 1.24
   * - ``lewes_ra``
     - 405.68 (+2.0%)
     - 397.75
     - median 1.05, 5th percentile 0.99, 95th 1.24

The totals are the sums of the nets' capacitances in each file, and the
ratios are taken net by net over all nets (7,973 in the lane and 26,768 in
the top level).
