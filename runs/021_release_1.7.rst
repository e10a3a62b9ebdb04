Run 021: release 1.7, derivative R2
===================================

Derivative R2 sets ``RECORDS`` to 2 and holds each lane's contexts in two
256x32 macros and one 256x16 macro, 15 SRAMs in the block. Both levels are
laid out afresh from release 1.5's patched RTL with ``eco/10`` (RTL) and
``eco/11`` (bench), in outlines sized from the derivative's own cells. This
run records the first synthesis and floorplans, the placed trials, the
lane's three placement draws, the sign-off of ``ra_lane_150r2`` and
``lewes_ra_150r2`` on a working build with ``--record``, and the project's
own scripts on the same build (``make signoff-scripts-rel17``). Release
1.5's figures are those of runs 017 and 018.

.. image:: ../doc/layout_150r2.png
   :width: 640
   :alt: routed lewes_ra of derivative R2, four lanes along the north edge, the spine with the fail buffer along the south, spare groups marked in green

First synthesis
---------------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Derivative R2
     - Plan
     - Release 1.5
   * - Lane cells after synthesis
     - 3,944 (3 macros)
     - 4,039 with only ``RECORDS`` changed
     - 5,141
   * - Lane standard-cell area after synthesis
     - 93,560 um2
     - 96,580 um2
     - 116,745 um2
   * - Lane cells after the scan swap
     - 112,333 um2
     - about 115,500 um2
     - 139,589 um2 (release 1.4's netlist)
   * - Lane placed cells at sign-off
     - 6,604
     - about 6,800
     - 8,697
   * - Top's own cells after the scan swap
     - 504,262 um2
     - about 505,000 um2
     - 504,795 um2

Three macros take a little more off than ``RECORDS`` alone, since the lane's
read-data register shrinks from 128 to 80 bits.

Outlines
--------

The lane: (112,333 / 0.54 + 250,054) / 803.04 = 570.43 um, rounded up to
151 rows, 570.78 um. The lane is 822.24 x 578.34 um (475,534 um2) and
starts at 53.9%. The 32-bit pair fills the north of the core with its 80 um
channel, and the 16-bit macro stands 5 um under it at the west edge, R0,
with its pins on the 74.87 um south band.

The top: (504,262 / 0.45 + 288,801) / 3,418.56 = 412.27 um of spine. With
the lane, the 10 um north margin and the 3.78 um south margin the die is 266
rows high, 3,428.16 x 1,005.48 um (3,446,946 um2, 3.41:1). With the lanes'
pin edge moved onto the gcell grid the spine is 413.02 um high and starts at
44.9%. The specification gives the rule (Lewes-RA specification, "Outline of
derivative R2").

.. image:: ../doc/ra_lane_150r2.png
   :width: 450
   :alt: routed ra_lane of derivative R2, the 32-bit pair along the north, the 16-bit macro under it at the west, the logic in the south band and the east area, spare groups marked in green

Placed trials of the top
------------------------

Each trial ran the top from the floorplan to global route at four threads.

.. list-table::
   :header-rows: 1
   :widths: 34 22 18 26

   * - Trial
     - Global-route overflow
     - Tightest area
     - Result
   * - 1, lanes 10 um from the north edge
     - 826 tracks on 758 gcell edges
     - 176% at (2,577.6, 417.6) um
     - fails global route
   * - 2, lane pin edges 0.8 um below a gcell line
     - 979 tracks on 905 gcell edges
     - 175% at (2,577.6, 417.6) um
     - fails global route
   * - 3, channels and margins free of cells
     - none after the congestion iterations
     - 108% at (2,635.2, 230.4) um
     - routed, kept

In the first trial the lanes' pin edge stood 0.46 um below a line of the
router's gcell grid, and the 0.72 um pins reached into gcells that the lanes
cover. The router reported 374 nets across the line at y = 417.6 um with 352
tracks. Moving the edge 0.8 um below the line left the overflow where it
was, and the placement showed why: the spine is filled to 45%, and the
placer had spilled 734 cells into the 27.76 um channels and margins beside
the lanes, whose 411 nets crossed that line. Placement blockages now keep
the channels and margins free of cells. The third trial's first global route
overfilled 1,303 gcell edges by 3,468 tracks before the congestion
iterations and ended with none, and 0.2% of the die stood above 100% after
repair, busiest west of the spine's east end, between the buffer row and
the lanes' pin bands.

.. image:: ../doc/congestion_150r2.png
   :width: 640
   :alt: global-route congestion of derivative R2's top, busiest in the spine's east half between the buffer macros and the lanes' pin bands

The lane's first global route overfilled 2,391 gcell edges (6.6% of them)
before the congestion iterations, against 6.3 to 6.9% in release 1.5's
draws, and ended with none.

Lane draws
----------

The second draw failed at the clock stage: the 16-bit macro has 16 read-data
registers, and the three gates that served five of them each had eight
loads, while the fourth served one. The lane's clock script now takes a gate
that serves two, then one, where no gate with room serves four. It serves
one in the second draw, 356 um from the macro's clock pin, and five in the
flow's own draw. ``make rel17-draws`` then gave:

.. code-block:: text

   seed  setup ns  hold ns  first-route overflow  edges short  share of edges
      1    +0.549   +0.073                  3449         2391            6.6%
      2    +0.487   +0.084                  3373         2651            7.3%
      3    +0.361   +0.113                  3029         2395            6.6%
   PASS draws: every draw meets setup +0.10 ns and hold +0.05 ns

The release takes seed 1, the flow's own draw.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS ra_lane_150r2: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS lewes_ra_150r2: 31 passed; not applicable: rebuilt, faults, record

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - ``ra_lane_150r2``
     - ``lewes_ra_150r2``
     - Release 1.5 (lane, top)
   * - Setup, slow corner
     - +0.549 ns
     - +0.283 ns
     - +0.429, +0.356 ns
   * - Hold, fast corner
     - +0.073 ns
     - +0.067 ns
     - +0.061, +0.073 ns
   * - ``power_mw``
     - 15.922
     - 90.107 (goal 103.5)
     - 22.351, 115.05
   * - ``die_area_um2``
     - 475,534 (limit 540,000)
     - 3,446,946 (limit 3,918,600)
     - 668,234, 4,898,292
   * - ``ir_drop_pct``
     - 0.162 (limit 0.4)
     - 0.187 (limit 1.2)
     -
   * - Placed cells
     - 6,604
     - 28,875
     - 8,697, 29,285
   * - Mutants, all and control
     - 28 of 30, 19 of 20 (27 of 30 with the top bench alone)
     - 26 of 30, 16 of 20
     -
   * - Coverage, lines and branches
     - 99.36%, 99.09%
     - 99.65%, 99.56%
     -

The top's GDS stream reads the lane LEF by its full path, and its log holds
no ``Macro not found in LEF file: ra_lane - creating dummy macro`` line,
which release 1.5's stream log holds. Only two layer-mapping warnings remain.

The kit's extra DRC rules ran alone on each level's GDS, in runs of their
own with six cores: no marker on the lane (162 s) and none on the top
(1,821 s).

Margins
-------

The lane's worst setup paths are the scan inputs into the reset
synchronizer and the pipeline (``scan_in[0]`` and ``scan_in[1]``, +0.550
and +0.579 ns), then macro 1's reads into ``u_pipe.read_word`` (+0.607 ns).
Its worst hold is the scan and link inputs (``scan_in[1]`` +0.073 ns, then
``in_data`` at +0.105 ns). At the top the fail link's ingress register
(``fail_data[19]``, +0.283 ns) and the memory-test capture of buffer macro 1
(+0.299 ns) set setup, and the TAP's reset and status synchronizers set hold
(+0.067 and +0.072 ns). Flat, the block has +0.239 ns of setup at the slow
corner and +0.066 ns of hold at the fast one in every mode.

The flow's slack against sign-off's at each level's ten worst setup
endpoints (``make rel17-flow-slack``):

.. code-block:: text

   ra_lane_150r2, flow 0.017 to 0.107 ns below sign-off
   u_reset_sync.stage1$_DFF_PN0_/SCD  scan_in[0]                            0.550  0.463  -0.087
   u_pipe.op_3[8]$_DFFE_PP_/SCD       scan_in[1]                            0.579  0.472  -0.107
   u_pipe.read_word[47]$_DFFE_PP_/D   g_memory[1]...u_macro/A_DOUT[15]      0.607  0.589  -0.018
   ...
   lewes_ra_150r2, flow 0.018 to 0.044 ns below sign-off
   u_ingress.beat_data[19]$_DFFE_PP_/D                  fail_data[19]       0.283  0.265  -0.018
   u_buffer.u_mbist.g_capture.captured[38]$_DFFE_PP_/D  ...A_DOUT[6]        0.299  0.258  -0.042
   ...
   u_buffer_clock_gate.u_cell/GATE   u_buffer.read_valid$_DFF_PP0_/Q        0.789  0.672  -0.118

The fail buffer's clock-gate enable is named besides the ten worst, since
release 1.6's flow read it 0.192 ns worse than sign-off. Its path was timed
in the flow's last database and, in a session of the project's own, on
sign-off's netlist and slow-corner parasitics with the same constraints,
which gives sign-off's 0.789 ns. The 0.118 ns split as follows:

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Part of the path
     - Flow (ns)
     - Sign-off (ns)
     - Flow less sign-off
   * - launch clock, through the gate and nine buffers of the buffer's
       gated tree to ``u_buffer.read_valid``
     - 2.917
     - 2.886
     - +0.031
   * - data, four buffers and five gates of drive 1 (``or2_1``,
       ``nor3_1``, ``nand4_1``, ``nor4_1``, ``nand2_1``)
     - 3.811
     - 3.723
     - +0.088
   * - capture clock at the gate's ``CLK``, with clock reconvergence
       pessimism and the library's setup
     - 7.400
     - 7.399
     - +0.001

The cause is the flow's extraction. It gives most nets of the path 4 to 11%
more capacitance than sign-off's (0.031 against 0.028 pF on the second
buffer's net, 0.087 against 0.085 pF on the third), as it does over the
whole layout (a median of 1.05 net by net, Lewes-RA integration notes,
Views). On most paths launch and capture share the tree, and the extra
delay falls on both. Here the capture pin is the gate's own clock, which
sits ahead of the gated tree, so the launch side's nine tree buffers carry
the extra delay alone, and the data path's drive-1 gates, with slews of 0.5
to 0.8 ns, turn the extra load into more delay than stronger cells would.
Release 1.6's path started at ``u_buffer.u_mbist.bist_en`` on the same
kind of tree and logic, over a longer spine.

Power
-----

At full load the block draws 91.28 mW at the typical corner against release
1.5's 116.99 mW (Lewes-RA power notes, "Derivative R2"). The four lanes draw
64.48 mW against 90.99 mW: their macros 26.40 against 41.68 mW, their cells
24.73 against 31.19 mW and their clock 13.35 against 18.11 mW. The top's own
cells and buffer macros draw 26.80 mW against 26.00 mW, with the workload's
kills doubled (442 against 240 in the window) and a denser spine; which
units draw the extra 0.95 mW of standard-cell power was not broken down. The
sign-off command's analysis gives 90.107 mW against the goal of 103.5 mW.

In the full-load window each lane reads each of its macros about 2,000
times, as in release 1.5. The model changes 0.418 words a fail against
0.690, and 6,311 of the 8,000 fails change no word.

.. code-block:: text

   derivative R2 : lane 0 macro writes 429 328 95, reads 1985 1985 1985
   release 1.5   : lane 0 macro writes 532 213 446 182, reads 1985 1985 1985 1985

Over the four lanes the 16-bit macros take 7,991 reads and 401 writes at
14.19 and 18.46 pJ, 4.53 mW from the access energies against 5.33 mW
analysed, and the 32-bit macros 15,982 reads and 2,924 writes at 26.01 and
33.45 pJ, 19.26 against 21.07 mW.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Derivative R2
     - Release 1.5
   * - Idle share of full-load standard-cell power
     - 5.46%
     - 4.53%
   * - Partial-load share
     - 36.10%
     - 35.24%
   * - Gated flops, flat
     - 98.6%
     - 98.7%
   * - Drop at 1.25 times full load, lane and top, ``VDD`` and ``VSS``
     - 0.388%, 0.447%
     - 0.492%, 0.460%

IR maps
-------

The top's worst drop at full load is 0.179% on ``VDD``, at (2,405.35,
189.28) um in the spine under lane 2, and 0.187% on ``VSS``, at the west edge
(5.28, 139.86) um. The lane's is 0.123% on ``VDD`` and 0.162% on ``VSS``, in
the east area beside the 16-bit macro. The maps are
``doc/ir_lewes_ra_150r2_vdd.png``, ``doc/ir_lewes_ra_150r2_vss.png``,
``doc/ir_ra_lane_150r2_vdd.png`` and ``doc/ir_ra_lane_150r2_vss.png``.

Scan chains
-----------

The lane's two chains hold 646 flops each. The top's chains 0 to 8 hold 708,
709, 710, 709, 711, 709, 714, 709 and 94 flops of its own, and every chain
shifts through the lanes' segments on the final netlists.

Bench
-----

Every one of the twelve top runs and the lane's three runs passes. The
two-record cases of the forwarding run give, at every placement:

.. list-table::
   :header-rows: 1
   :widths: 14 36 50

   * - Spares
     - Fails
     - Result
   * - 1, 2
     - (5,10), (5,20), (5,30)
     - not killed, row 5 promoted at its third cell, spares left 0 and 2
   * - 1, 1
     - (1,1), (2,2) on one device, (1,2), (2,1) on another
     - neither killed, spares 1 and 1 each, the sparse cells differ
   * - 1, 1
     - (20,1), (10,2), (10,3)
     - not killed, row 10 promoted, then column 1 at the retest
   * - 1, 3
     - (5,10), (5,20), (5,30)
     - killed by K3 at (5,30), 11 to 13 cycles after its beat
   * - 2, 2
     - (1,1), (2,2), (3,3)
     - killed by K3 at (3,3), 11 to 13 cycles after its beat

Kills by cause over the workload run and the rest, from the model:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Run
     - Release 1.5, K1 K2 K3
     - Derivative R2, K1 K2 K3
   * - ``workload``
     - 0, 27, 223
     - 0, 0, 509
   * - ``partial``
     - 24, 8, 100
     - 16, 0, 178
   * - ``rules,killed``
     - 1,036, 534, 517
     - 1,035, 0, 1,063
   * - ``random`` seed 1
     - 97, 4, 44
     - 117, 0, 202

K2 never acts at two records: with every line under its limit, the held
records carry at most twice the smaller spare count in sparse cells, never
more than the spares left. The workload still gives its devices one to
three spares of each kind, so about twice as many die by K3, and their later
fails are ignored. The power figures above therefore come from lighter
activity than a workload of devices with at most two spares would give.

Mutants
-------

The lane's first draw left one merge survivor: ``col_at_limit[1]`` inverted
in the column line's limit (mutant 26). The bench patch now drives a third
fail onto each record of each kind after (1,1) and (2,2), with spares (2,2)
and (1,1), in the lane bench and in every lane of the forwarding run, which
kills it. The top's survivors 95 (the K1 term of a promoted row with no
spare row) and 111 (the K2 term inverted) change no output at two records:
an exhaustive walk of the merge unit over 69,657 reachable contexts and 1.74
million fail steps found no difference for either, while mutant 26 differed
on 64,800 steps. That walk assumes the stored unit sees only committed
contexts, which was read from the RTL and not proved. Both stay listed.

Project scripts
---------------

``make signoff-scripts-rel17`` passed on the working build in 23 minutes at
four threads, every bad input failing as it must. Memory BIST planted 32
faults on the final netlists, the 16-bit macros' read data, its coupling
fault and the buffer's included, and each was reported in its group. Every
worst-path session agreed with sign-off, and the worst macro reads at the
lane are +0.632, +0.607 and +0.819 ns for macros 0, 1 and 2.

.. code-block:: text

   PASS ra_lane_150r2 utilization: 53.9% (112333 um2 of cells in 458359 um2 of core less 250054 um2 of macros), band 53 to 55%
   PASS lewes_ra_150r2 spine utilization: 44.9% (504262 um2 of cells in 1411934 um2 of spine core, 413.02 um high under the lane row, less 288800 um2 of 3 buffer macros), planned 45%, band 40 to 50%
   PASS lewes_ra_150r2 macros: 3 buffer macros on the south edge with pins north, within the spine under the lane row (413.02 um high), 4 lanes R0 in a row along the north edge with pins south, channels of 27.76, 27.76, 27.76 um
   PASS flat func slow setup: WNS +0.239 ns, TNS 0.000 ns
   PASS flat func slow insertion: 3.029 ns at most (u_lane1/u_kill.credits[2]$_DFF_PP1_/CLK), limit 5.1 ns, over 10877 clk sinks
   PASS flat func slow skew: 0.358 ns (2.671 ns at u_lane3/g_memory[2].g_macro.u_sram.u_macro/B_CLK to 3.029 ns), limit 0.7 ns
   PASS ir VDD: lane and top add to 4.659 mV (0.388% of 1.2 V) at 1.25 times full load, at most 2%
   PASS ir VSS: lane and top add to 5.367 mV (0.447% of 1.2 V) at 1.25 times full load, at most 2%
   SCAN PASS (9 chains)
   MBIST FAULTS PASS: 32 of 32 runs as expected
   PASS build/lewes_ra_150r2/antenna-strict/lewes_ra.lyrdb: 0 markers
   PASS lewes_ra count: 600 spare logic cells in 60 groups, 2.24% of 26777 placed logic cells (...), at least 1.5%
   PASS ra_lane count: 110 spare logic cells in 11 groups, 1.87% of 5885 placed logic cells (...), at least 1.5%

The flat skew script's own limit is 0.7 ns; the derivative's target of 0.60
ns is met by 0.358 ns.

Not checked
-----------

- The spare groups of the lane's south band may stand in the 16-bit macro's
  register strip (y = 56.70 to 71.82 um), which the spare check's lane rule
  does not look at, as in release 1.5.
- The planted faults of the 16-bit macros sit on a few bits (bits 4, 14 and
  15), so a compare that drops another bit of channel 1 passes.
