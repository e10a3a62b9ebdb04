Lewes-RA power and IR drop
==========================

At full load each lane takes an operation about every other cycle, and every
operation reads and writes its device's context in the lane's four macros.
These accesses draw half of the block's power. A third of the standard-cell
power is the clock, and at idle, with the lane gates and the spine's unit
gates closed, the clock draws most of what is left.

Analysis
--------

Power is taken at the typical corner (1.20 V, 25 C) on the final netlists of
run 003. Each level is read from the layout of its sign-off run, with the
parasitics that the sign-off command extracted at the typical corner. The
activity comes from the testbench's three power windows, dumped from the
final netlists of both levels (Lewes-RA verification, "Power windows"). The
lane is analysed flat four times, once with the activity of each instance.
The top-level analysis sees the lanes through their abstract, whose typical
Liberty holds no power, so each lane is counted once, in its own analysis.

The macros take the kit's typical Liberty of the two-port SRAM. The kit
characterizes the SRAM at the slow, typical and fast corners, each with
access energies and leakage of its own, so no figure here rests on a
typical-only or abstract SRAM model. The power figures are therefore not
marked as estimates.

The columns of the power table group the cells as follows.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Column
     - Contents
   * - Standard cells
     - internal and switching power of registers and logic
   * - Clock
     - internal and switching power of clock buffers, clock gates and clock
       nets
   * - Macros
     - internal power of the SRAMs
   * - Leakage
     - leakage of every cell and macro

Standard-cell power, as the specification's workload limits count it, is the
sum of the standard-cell and clock columns and the leakage of the standard
cells.

The tables in this document are written by ``make power-report``
(``scripts/power_table.py``), which reads the reports of the power analysis,
the gated-flop check and the sign-off runs.

Power by workload
-----------------

.. list-table:: Power at the typical corner (run 003)
   :header-rows: 1
   :widths: 12 16 16 12 12 12 12

   * - Workload
     - Level
     - Standard cells (mW)
     - Clock (mW)
     - Macros (mW)
     - Leakage (mW)
     - Total (mW)
   * - idle
     - top level
     - 0.308
     - 1.670
     - 0.000
     - 0.008
     - 1.986
   * -
     - four lanes
     - 0.280
     - 0.508
     - 0.000
     - 0.011
     - 0.798
   * -
     - ``lewes_ra``
     - 0.588
     - 2.178
     - 0.000
     - 0.018
     - 2.784
   * - partial
     - top level
     - 5.582
     - 4.833
     - 0.766
     - 0.008
     - 11.188
   * -
     - four lanes
     - 7.327
     - 4.058
     - 16.734
     - 0.010
     - 28.129
   * -
     - ``lewes_ra``
     - 12.908
     - 8.891
     - 17.500
     - 0.018
     - 39.317
   * - full load
     - top level
     - 15.269
     - 5.803
     - 1.173
     - 0.008
     - 22.252
   * -
     - four lanes
     - 26.787
     - 14.316
     - 65.088
     - 0.011
     - 106.202
   * -
     - ``lewes_ra``
     - 42.056
     - 20.119
     - 66.261
     - 0.018
     - 128.455

The idle figure is mostly clock. The top level's trunk, its free-running
branches and its ungated registers take 1.99 mW, and the four lanes take
0.80 mW, mostly in their trees up to the closed gates. At partial load the
loaded lane draws about as much as each lane at full load, and the three
others stay at their idle power. At full load the clock gates draw 28% of the
clock power.

The specification's limits (Lewes-RA specification, "Power workloads") are
met as follows.

.. list-table:: Standard-cell power against full load (run 003)
   :header-rows: 1
   :widths: 24 28 14 14 10

   * - Workload
     - Standard-cell power
     - Share
     - Limit
     - Met
   * - idle
     - 2.781 of 62.190 mW
     - 4.5%
     - 15%
     - yes
   * - partial
     - 21.814 of 62.190 mW
     - 35.1%
     - 40%
     - yes

No SRAM port is enabled in any cycle of the idle window, nor in the unloaded
lanes and the fail buffer in the partial window, as the power analysis reads
from the dumps.

Clock gating
------------

The gated-flop check traces the clock pin of every flop of the sign-off
netlists back through buffers and inverters to a clock gate or to a port.
A lane flop that reaches the lane's clock port is traced on into the top
level for the flat share.

.. list-table:: Flops behind clock gates (run 003)
   :header-rows: 1
   :widths: 24 28 14 14 10

   * - Level
     - Gated flops
     - Share
     - Limit
     - Met
   * - ra_lane
     - 1,439 of 1,451
     - 99.2%
     - 92%
     - yes
   * - lewes_ra
     - 5,714 of 5,820
     - 98.2%
     - 92%
     - yes
   * - flat (4 lanes)
     - 11,470 of 11,624
     - 98.7%
     - 92%
     - yes

Static IR drop
--------------

The sign-off command analyses the static drop of each level on its routed
grid, fed from ideal supplies. The lane is fed over its 48 TopMetal1 supply
pin shapes of each rail, and the top level at its five taps of each rail on
the northmost TopMetal2 straps. Every instance draws its power from the
command's own workload run (``test=workload``) at the typical corner,
averaged over the whole run with its reset, configuration and end-of-test
sweep. In the top-level analysis each lane draws the 16.19 mW of the lane's
run at its supply pins. This gives a load current of 13.5 mA for a lane and
68.1 mA for the block, about two thirds of full load.

Static drop is linear in the load current for a fixed grid. The grid is a
network of resistors fed from ideal sources, so the drop at every node is a
sum of the sink currents, each weighted by a transfer resistance that is
never negative. Scaling every current by one factor scales every drop by the
same factor, and no drop grows by more than the largest factor applied to any
current. At full load the busiest lane draws 26.81 mW against the 16.19 mW
analysed (1.66 times), and the top level's own cells and macros draw
22.25 mW against 16.90 mW (1.32 times). The drops of both levels are
therefore scaled by 1.25 x 1.66 = 2.07. This keeps the spread of the current
within the lane and within the top level's own cells as it was in the
sign-off run, so the scaled drops are estimates.

The levels' shares are the specification's 0.4% and 1.2% at full load
(Lewes-RA specification, "Static IR drop"), which are 0.5% and 1.5% at
1.25 times full load. The two drops are added as if their worst points met.
The lane's worst points lie in the channel of its northern macro pair, where
the read-data registers of that pair stand, and the top level's lie in the
spine, so the sum is an upper bound.

.. list-table:: Static IR drop, scaled to 1.25 times full load as an estimate (run 003)
   :header-rows: 1
   :widths: 14 8 14 20 10 22 12

   * - Level
     - Rail
     - Analysed at (mW)
     - Worst drop (mV)
     - Scale
     - At 1.25 x full load (mV)
     - Limit
   * - ``ra_lane``
     - VDD
     - 16.19
     - 0.643 (0.054%)
     - 2.07
     - 1.330 (0.111%)
     - 0.50%
   * -
     - VSS
     - 16.19
     - 0.465 (0.039%)
     - 2.07
     - 0.962 (0.080%)
     - 0.50%
   * - top level
     - VDD
     - 81.67
     - 2.026 (0.169%)
     - 2.07
     - 4.192 (0.349%)
     - 1.50%
   * -
     - VSS
     - 81.67
     - 2.266 (0.189%)
     - 2.07
     - 4.688 (0.391%)
     - 1.50%
   * - both levels
     - VDD
     -
     -
     -
     - 5.522 (0.460%)
     - 2%
   * -
     - VSS
     -
     -
     -
     - 5.651 (0.471%)
     - 2%

The maps show the worst drop in each square of 3.2 um in the lane and of
13.7 um in the top level, from blue (no drop) through green and yellow to
red at the worst drop of the level's two rails (0.643 mV for the lane,
2.27 mV for the top level). Marks on the colour bar stand at each
quarter of the scale. Macros and lanes hold no cell pins and are drawn dark.
The small squares inside them are the solver's nodes at the macro and lane
pins. The maps are drawn by ``make power-report`` (``scripts/ir_maps.py``)
from the sign-off runs of run 003.

.. figure:: ir_ra_lane_vdd.png
   :width: 360
   :alt: static drop of VDD in ra_lane, worst in the channel of the northern macro pair

   ``VDD`` of ``ra_lane``, north at the top

.. figure:: ir_ra_lane_vss.png
   :width: 360
   :alt: static drop of VSS in ra_lane, worst in the channel of the northern macro pair

   ``VSS`` of ``ra_lane``

.. figure:: ir_lewes_ra_vdd.png
   :width: 640
   :alt: static drop of VDD in lewes_ra, lowest along the north edge, highest in the spine

   ``VDD`` of the top level, with the four lanes along the north edge and the
   fail buffer's macros at the south edge

.. figure:: ir_lewes_ra_vss.png
   :width: 640
   :alt: static drop of VSS in lewes_ra, lowest along the north edge, highest in the spine

   ``VSS`` of the top level

The top level's drop rises from the taps at the north edge to the spine,
which holds the worst points of both rails.

What the figures leave out
--------------------------

The activity comes from a simulation without cell delays, so glitch power is
left out.

The power analysis takes no activity from the dump for the outputs of a
macro or a lane, nor for the logic that they drive up to the next register.
This leaves out the read data from the SRAMs into the lanes' read-data
registers, and the lanes' credits, kill events and scan outputs into the top
level. In the full-load window the dumps of run 003 hold 301,153 transitions
of SRAM read data and 16,220 of lane outputs (83,733 and 4,889 at partial
load, none at idle). At about 24 fJ for a read-data transition and 0.2 pJ for
a lane output with its wire and buffers, they add about 0.35 mW at full
load, 0.6% of the standard-cell power, and move neither ratio by more than
0.1 points.

Power was analysed at the typical corner only, and the drop was analysed
statically. No dynamic drop analysis was run.
