Run 013: release 1.3, a metal-only ECO from the spare cells
===========================================================

Release 1.3 adds the memory test flag in bit 47 of the ``END`` word and
raises the ``IDCODE`` version to 2. It is made on release 1.2's routed top
(``build/lewes_ra_150/10_final.odb``) with the grade's lane unchanged, in
metal alone: every cell keeps its master, place and orientation, and the new
logic is made of the top's spare cells. This run built the ECO on a working
copy of the grade's build (commits a24ee0f and 85c5256), ran the sign-off
command on ``lewes_ra_150_eco`` twice (the second with ``--record``) and the
project's scripts once. The release run from a clean checkout is run 014.

Patch
-----

``eco/03_end_flag_idcode.patch`` changes four RTL files of release 1.1's
patched copy: the TAP's ``IDCODE`` constant, a one-cycle ``run_begins`` pulse
from the MBIST control (``start && !start_seen``), the flag register
``test_ran`` in the results unit on the free-running clock, and its port
through ``lewes_ra``. ``eco/04_bench_end_flag.patch`` changes the locked
bench in the copy. The cone comparison against the released top's netlist,
with 32,768 random values at each cut and nets of at least 16 ones paired,
found::

    registers added: 1      (u_results.test_ran)
    registers changed: 3    (u_tap.data_shift[28], [29] and u_results.push_data[47], the D pin)
    cells copied: 14        (7 inv, 3 nand2, a22oi, and2, o21ai, the flop)

The clear term of the flag, an ``END`` word sent, has no net of its own in the
released top. The comparison found it as one gate over two released nets,
``_01878_`` inverted and ``_01914_``, after setting aside ``_01885_``, which
would have served as well but has wire on Metal5. Synthesis mapped
the 12 gates of the cone onto the spare kinds in 10 cells (4 inverters,
3 NOR2, AOI, OAI and MUX2), with the start and ``start_seen`` term kept beside
the MBIST control.

Spares
------

Each gate took the free spare of its kind nearest to the median of the places
on its nets; the report gives that distance. The flag flop sits by the clock
leaf ``clknet_leaf_28_clk``, whose slow-corner arrival is 3.058 ns against a
median of 3.090 ns over the top's flops. It drives only flops, none of the
fail link's, and had room for one more load. Every nearer leaf with a
matching arrival had wire on Metal5.

.. list-table:: Spares used (``build/lewes_ra_150_eco/spare_patch.rpt``)
   :header-rows: 1

   * - Group
     - Kinds used
     - For
     - Distance
   * - 9 (385, 79 um)
     - inverter, NOR2
     - ``data_shift[28]``'s data (TAP)
     - 10 um
   * - 13 (541, 79 um)
     - inverter, NOR2
     - ``data_shift[29]``'s data (TAP)
     - 137 and 156 um
   * - 14 (541, 227 um)
     - inverter, NOR2
     - the run's first edge from ``start`` and ``start_seen``
     - 123 and 150 um
   * - 36, 42, 48, 54, 60
     - buffer
     - repeaters of the run's pulse along the spine, 390 to 421 um apart
     - 39 to 62 um off the line
   * - 64 (2,680, 401 um)
     - AOI, OAI, inverter, MUX2
     - the flag's next state and bit 47 of the output register's data
     - 34 to 40 um
   * - 23, 27
     - buffer
     - repeaters from group 64 to the flag flop
     - 40 and 81 um off the line
   * - 25 (3,186, 76 um)
     - flop
     - the flag, ``spare_25_flop_2``
     - 89 um
   * - 17, 63
     - buffer
     - repeaters of the flag back to group 64
     - 52 and 143 um off the line

Twenty spares are in use and 630 remain free (``make check-spares`` on the
changed top): 129 flops, 65 NAND2, 62 NOR2, 64 AOI, 64 OAI, 61 inverters,
56 buffers, 64 MUX2 and 65 XOR2. Bit 47 of the output register keeps its data
net ``_05701_``, which has wire on Metal5. Its driver, the AND2 ``_16917_``,
takes the new function on one input and group 64's tie high on the other.

Layout
------

The patch stage moves the spares' inputs off their ties and connects them, with
every released cell checked unchanged. The 23 nets that lost a pin and hold
no wire above Metal4 lose their wires, and the router's incremental session
gives the 53 changed nets guides on Metal2 to Metal4. The router would route
again every net with wire above a lowered top layer, and with timing it moves
a net off its guides' layers. The route stage therefore takes the tracks of
Metal5 and the top metals away for the route and puts them back after it. The
route took 2 s with no violation. One neighbour, ``net838``, was moved on the
lower layers, so 54 nets differ from release 1.2 (sign-off's ``nets_rerouted``).

::

    PASS  frozen       10 of 10 items passed, 199 s
    PASS  equiv        6 of 6 items passed, 195 s
    PASS  rtl          6 of 6 items passed, 770 s
    PASS  goals        10 of 10 items passed, 0 s   (cells added, removed, moved, resized 0; nets rerouted 54)
    PASS  mutants      2 of 2 items passed, 1081 s  (26 of 30, 17 of 20)
    SIGNOFF PASS lewes_ra_150_eco: 31 passed; not applicable: rebuilt, faults, record

The ``frozen`` check held the base layers, pins, pin order and outline, and
Metal5, TopMetal1, TopMetal2, Via4, TopVia1 and TopVia2, to release 1.2's
routed top with no change. A KLayout XOR of each layer of the two GDS
(``make rel13-masks``, 6 minutes) found shapes changed on Via1, Metal2, Via2,
Metal3, Via3 and Metal4 only. These six are the masks that the change needs,
and Metal1 is unchanged.

.. image:: ../doc/eco_1.3.png
   :width: 800
   :alt: the spine of the changed top with the 20 spares in use ringed

Timing
------

Slack at the changed endpoints, from each release's sign-off database
(``make rel13-endpoints``, mode ``func``; ``shift`` and ``mbist`` are in
``build/lewes_ra_150_eco/scripts/endpoints.tsv``):

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Setup, slow, 1.2
     - Setup, slow, 1.3
     - Hold, fast, 1.2
     - Hold, fast, 1.3
   * - ``u_tap.data_shift[28]`` (``tck``)
     - +46.464 ns
     - +46.247 ns
     - +0.141 ns
     - +0.187 ns
   * - ``u_tap.data_shift[29]`` (``tck``)
     - +46.665 ns
     - +46.200 ns
     - +0.134 ns
     - +0.282 ns
   * - ``u_results.push_data[47]``
     - +2.960 ns
     - +2.502 ns
     - +0.356 ns
     - +0.470 ns
   * - the flag, ``spare_25_flop_2``
     - (tied spare)
     - +0.966 ns
     - (tied spare)
     - +0.544 ns

The flag's setup path is the run's pulse across the spine through five
repeaters and the next-state gates, then two more repeaters to the flop. The
top's worst setup and hold are unchanged (+0.295 and +0.071 ns at sign-off).
Flat, the ECO changed no figure: setup +0.057 ns and hold +0.068 ns on the
kit's library, insertion delay 3.391 ns and skew between late arrivals
0.655 ns at the slow corner, as in run 011.

Own scripts
-----------

``make signoff-scripts-rel13`` ran on this build after the first sign-off run.
The floorplan, scan and gated-flop checks named ``spare_25_flop_2`` as the
one functional flop outside the chains. The spare check counted the spares
in use. Power, drop, scan shift, the strict antenna deck (no marker), the
worst paths and the SRAM reads passed. Three targets failed: the lane's
floorplan sessions were given the flag flop too; the power table had no
release 1.3 run to name; and the memory BIST bench held ``IDCODE`` version 1,
so all 34 fault runs failed. Commit 17c8eb2 mends all three, and the scripts
ran again in run 014.

Not run or not met
------------------

- The four-state reset check samples the flag register on the RTL and the
  final netlist. The synthesized netlist names it by an escaped name that no
  define carries, so that run checks the outputs alone.
- The planted faults of the flag (``make rel13-flag-faults``) catch 10 of 11.
  The flag set one cycle late is missed (Lewes-RA verification, Release 1.3).
