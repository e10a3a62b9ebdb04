Run 008: release 1.1 ECO, trial sign-off
=========================================

Release 1.1 adds the number of killed ``DEVICE`` words of a sweep to bits
21:11 of its ``END`` word. It is made as an ECO on release 1.0's routed top
(``build/lewes_ra/10_final.odb`` of commit 89cc138), with the lane untouched.
This run built the ECO stages on a working copy of the release 1.0 build and
ran the sign-off command on ``lewes_ra_eco`` once, without ``--record`` or
``--release``. It is not the release run, which is run 009.

Patch
-----

The patch (``eco/01_results_killed_count.patch``) adds an 11-bit count
``killed_count`` in ``ra_results`` beside ``device_count``, cleared by the
``END`` word and stepped by each ``DEVICE`` word with bit 47 set, and puts it
into bits 21:11 of the ``END`` word. The cone comparison
(``flow/lib/eco_cones.py``) simulated the patched RTL's netlist and the
released layout over 4,096 random values of the register, macro and port
cuts, with ``scan_en`` held low, and found::

    registers added: 11     (u_results.killed_count[0..10])
    registers changed: 11   (u_results.push_data[11..21], the D pin)
    cells copied: 92        (11 flops, 22 a22oi, 20 nand2, 9 nand3, 8 nor2b,
                             7 nor2, 5 nor3, 5 o21ai, 2 nand4, and2, nand2b, xor2)
    pins reconnected: 11

No other register differs. The killed-count flops share the gated clock of a
released clock gate with the same enable, on a new leaf buffer beside that
gate's leaf buffer, since the released leaf was full at eight loads. They
became scan flops at the head of scan chain 3, ahead of
``u_results.device_count[0]``, which makes that chain 11 flops longer. The
eleven gates that drove the old ``push_data[21:11]`` inputs were left in
place without loads.

Layout
------

The new cells were placed near the cells on their nets with every released
cell locked, then repaired (13 fanout buffers on nets that gained 11 loads)
and routed. The routed and extracted layout read 0.005 ns of setup slack on a
new path (the ``emit_device`` logic, then the 11-bit ripple increment into
``killed_count[10]``), so a scripted timing stage on the routed database
sized ten ECO cells up, with 0.3 ns kept for sign-off's larger slow-corner
capacitance, added 12 hold buffers, and routed the changed nets again.

.. list-table::
   :header-rows: 1

   * - Stage
     - Flow's worst setup (slow)
     - Worst hold (fast)
   * - 11_eco (placed, released parasitics)
     - +1.237 ns
     - +0.069 ns
   * - 12_eco_route (extracted)
     - +0.005 ns
     - +0.069 ns
   * - 14_final (after the timing stage)
     - +0.522 ns
     - +0.069 ns

The first trial left the new register names without the database's escaped
brackets, and the sign-off extraction then left 31 nets without parasitics.
The names are now written in the database's form.

.. image:: ../doc/eco_1.1.png
   :width: 640
   :alt: the ECO's cells highlighted in the result arbiter's area

The picture shows the 98 ECO cells in the arbiter's area (1,849 to 2,227 um
by 462 to 540 um). Twenty more, fanout buffers beside their far drivers, lie
outside it.

Sign-off of the trial
---------------------

From the report of ``signoff run signoff/lewes_ra_eco.toml`` on the working
build::

    PASS  frozen       7 of 7 items passed, 171 s
            note: clock_tree: frozen.except allows 12 changes
    PASS  equiv        6 of 6 items passed, 99 s
    PASS  rtl          6 of 6 items passed, 304 s
    PASS  slack        69 of 69 items passed, 156 s
    PASS  drc          3 of 3 items passed, 1574 s
    PASS  mutants      2 of 2 items passed, 722 s
    PASS  goals        10 of 10 items passed, 0 s
    ERROR lvs          11 of 12 items passed, 508 s
            error inside/ra_lane: nothing shows that this macro is clean
    FAIL  levels       0 of 1 items passed, 0 s
            fail ra_lane: no run of its own has judged this GDS
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for lewes_ra_eco
    SIGNOFF FAIL lewes_ra_eco (not signed off): 29 passed; failed: lvs, levels, record

The lane's GDS of the working build had been streamed again after its own
sign-off run (streaming writes the date into the GDS), so no lane run covered
it, which fails ``levels`` and the lane part of ``lvs``, and leaves the
lane's power out of the top's figures (21.9 mW against 127.6 mW in run 007).
``record`` needs a ``--record`` run. All three passed in the release run
from a clean build (run 009).

.. list-table:: Targets of the ECO (goals in ``signoff/lewes_ra_eco.toml``)
   :header-rows: 1

   * - Figure
     - Goal
     - Trial
   * - cells added
     - 150 at most
     - 118
   * - cells removed, resized, moved
     - none
     - none
   * - nets rerouted
     - 300 at most
     - 244
   * - setup slack, slow corner
     - +0.308 ns at least (run 007: +0.808 ns)
     - +0.473 ns
   * - hold slack, fast corner
     - +0.050 ns at least (run 007: +0.070 ns)
     - +0.070 ns

The goals were written from the patch report (92 copied cells) after the
first trial of the layout stages and before the first sign-off run of the
ECO, not before the first ECO run.

.. list-table:: Setup and hold of the top before and after, func mode
   :header-rows: 1

   * - Corner
     - Setup, run 007
     - Setup, run 008
     - Hold, run 007
     - Hold, run 008
   * - slow
     - +0.808 ns
     - +0.473 ns
     - +0.236 ns
     - +0.236 ns
   * - typical
     - +2.572 ns
     - +2.570 ns
     - +0.131 ns
     - +0.131 ns
   * - fast
     - +3.197 ns
     - +3.196 ns
     - +0.070 ns
     - +0.070 ns

Also run on the working build
-----------------------------

On the ECO's outputs, with a copy of run 007's sign-off folders standing in
for the ECO's own sign-off run where a script reads one: scan shift through
all nine chains (chain 3 now 1,507 bits), no unknown control output after
reset on the patched RTL, the ECO's synthesized and final netlists, memory
BIST with the 33 planted faults and the fault-free run (34 of 34), power of
the three workloads (idle 4.40%, partial 35.01% of full load, no SRAM enable
in idle or unloaded lanes), the floorplan and scan items, and each
bad-input case. Flat timing, gated flops, the static drop at 1.25 times full
load, the IR maps and the worst paths were run only on the copy of run
007's folders, not on an ECO sign-off run. The hand-off views of the changed
top were written, and ``make handoff`` read the lane's and the changed top's
netlists, parasitics and constraints back in OpenSTA at every corner and
mode (nine sessions a level, each PASS).
