Lewes-RA verification
=====================

Lewes-RA is verified by a self-checking testbench, ``lewes_ra_tb``, that
drives every port of ``lewes_ra`` and compares each kill event and result
word with a transaction-level reference model. The bench never looks inside
the design. The hardened lane ``ra_lane`` is signed off with the same bench,
which sees it as ``dut.u_lane0`` to ``dut.u_lane3``, and with a second bench,
``ra_lane_tb``, that drives one lane at its own ports. Both benches are run by
the sign-off command in Verilator, once for each run below, and a run passes
when its last line is ``BENCH PASS``.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - File
     - Contents
   * - ``tb/ra_model_pkg.sv``
     - reference model, beat and word builders
   * - ``tb/lewes_ra_tb_pkg.sv``
     - fail link driver, port monitors and their checks, power window
       statistics, settle rule
   * - ``tb/lewes_ra_tb.sv``
     - ``lewes_ra`` as ``dut``, clocks, resets, TAP access and the twelve
       runs
   * - ``tb/ra_lane_tb.sv``
     - ``ra_lane`` as ``dut``, the lane link driver, credit returns, the
       checks of the lane's ports and its three runs

Reference model
---------------

The model holds the context of each of the 1,024 devices, the kill map, the
kills expected from each lane in order and the words of each sweep not yet
seen. It takes each beat at the edge at which the fail link accepts it and
applies the merge, retest and kill rules of the Lewes-RA interface
specification (Device context and merge rules) one fail at a time, slot 0
first. ``RECORDS`` is taken from ``ra_pkg``, so the model follows the
configured record count. A packet is applied in link order with the fails,
which is the order that the specification gives for each lane.

The model also checks itself. After every step it tests that no bitmap bit
sits on a free or must-repair record and that no record is left valid and
empty. A kill of a device whose distinct cells lie on one row, with a spare
row, is a violation, and so is the same for a column (with ``RECORDS`` = 2
only on devices with at most two spares of the other kind). At ``END_TEST``
every enabled device that is not killed must be covered by the solution it
reports, with its spares accounted for. Any violation fails the run.

Checks
------

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Port
     - Check
   * - ``kill_valid``
     - Each event is the next kill expected from the lane that serves its
       device. Lanes may interleave freely. Every expected kill must appear
       before the run settles, and none may appear while ``rst_n`` is low.
   * - kill latency
     - In the phases that measure it, each kill comes at most 13 cycles
       after its beat was accepted.
   * - ``res_data``
     - Words of one lane come in model order, the words of a device are
       contiguous, and the ``END`` word follows the last word of all four
       lanes and carries the number of ``DEVICE`` words. In a sweep that a
       memory test run overlaps, the words from the ``MBIST_CTRL`` update on
       are held to their form alone: whole devices with the word count and
       last-word bit that their ``DEVICE`` word gives, addresses ascending
       in each lane, and an ``END`` word that counts every ``DEVICE`` word
       of the sweep.
   * - resets
     - ``fail_ready`` and ``kill_valid`` are low while ``rst_n`` is low and
       until its synchronizer releases. ``res_valid`` is low while
       ``host_rst_n`` is low, and from the fourth host edge after ``rst_n``
       falls until ``rst_n`` rises. No transfer happens meanwhile. Words
       lost to a reset are accepted only from lanes whose FIFO path that
       reset cleared, at most 64 a reset.
   * - control outputs
     - ``fail_ready``, ``kill_valid`` and ``res_valid`` are never unknown out
       of reset, nor is the data that a valid qualifies.
   * - TAP
     - ``IDCODE``, ``BYPASS`` with every other code, the captured ``01`` of
       the instruction register, ``MBIST_CTRL`` and ``MBIST_STATUS``.
   * - power windows
     - No beat, kill or word in the idle window, 495 to 505 fails per 1,000
       cycles in the partial window, and no kill later than 40 cycles after
       its beat in any window.

A run that has not finished after its watchdog time (300 us for the
workload, 1,500 us for the reset and random runs, 800 us for the others)
fails. Settling waits for the link to drain and for every expected kill and
word, and fails a run after 400,000 cycles.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Run
     - Covers
   * - ``+test=workload``
     - Full load of two fails every cycle over random devices of all lanes
       (a failing row and a failing column each, and isolated cells), with
       1,024 configured devices. Figure ``fails_per_kcycle`` and the power
       window of full load.
   * - ``+test=idle``
     - 64 configured devices with one fail each, then the idle power window
       with no traffic.
   * - ``+test=partial``
     - 256 configured devices of lane 0, then two fails for lane 0 every
       fourth cycle, and the partial power window.
   * - ``+test=latency``
     - 32 isolated kills, eight in each lane, 3 to 300 cycles apart, figure
       ``kill_latency_cycles``, and more kills in one lane than its kill
       queue holds.
   * - ``+test=forwarding``
     - Fails for one device at distances 0 to 10, with fillers and with
       empty cycles, promotion of every row and column record in one beat
       and in following beats, packets before and after fails at every
       distance, and sweep reads of contexts written just before
       ``END_TEST``.
   * - ``+test=rules``
     - The cases of the design review (R2, R3, C1), a cell reported on four
       stress loops, K1, K2 and K3, and single failing rows and columns with
       every spare count.
   * - ``+test=config``
     - ``CFG_DEVICE`` and ``END_TEST`` under random result backpressure, a
       lane with 10 devices against one with 256 (R11), further
       ``END_TEST`` packets while the first sweep drains, kills of four
       lanes in one cycle in round-robin order, kill map set and clear, and
       a clear behind an older kill (C2).
   * - ``+test=buffer``
     - A full fail buffer with packets stored in its macros (R4), one lane
       at two fails a cycle, isolated kills in an idle lane (R10), a kill
       storm, and result credits that return after a sweep.
   * - ``+test=resets``
     - Each reset alone in mid-traffic and with the link idle, a transfer in
       the first cycle after each, all resets together at minimum length
       from a random state, and each reset in each of 16 cycles around a
       result transfer (R9, C3).
   * - ``+test=mbist``
     - TAP states, ``IDCODE`` and ``BYPASS``, two MBIST runs with all lanes
       idle, the core reset after each with ``start`` still high (C4), an
       aborted run, and a completed and an aborted run that begin in the
       middle of a sweep, which must still end.
   * - ``+test=random +seed=1``, ``+seed=2``
     - 30,000 cycles of mixed random traffic, reserved and ignored packet
       bits, random result backpressure, TAP access and random resets.

In the sign-off bench check that gave the top level's mutant figures below,
the twelve runs took 1.8 s of simulation together. The lane bench runs with
``ra_lane`` alone, from the ``[[extra_bench]]`` entry of the lane's sign-off
configuration, and its three runs take about 0.1 s.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Run
     - Covers
   * - ``+test=lane +seed=1``, ``+seed=2``
     - Reserved operations of kind 3 with any payload, sweeps of no device,
       some devices and all 256, the end-of-sweep word and its count, kill
       and result links held without credits, both with nothing else to do
       and with operations waiting, then twelve rounds of random
       operations over 48 devices with random credit returns and three
       resets in mid-traffic.
   * - ``+test=mbist``
     - A memory test through ``mbist_start``, ``idle`` during and after it,
       and the reset after it with start still high.

The lane bench compares each kill link event (kill or clear) and result
word with the model, counts ``in_credit`` against the eight entries of the
input queue, and fails a send on a link without a credit. It holds
``idle`` low while an operation is uncredited, a kill or word is still
expected, the contexts are cleared after reset or a memory test runs, each
with the two edges of lag that the registered output has. After 16 cycles
with nothing outstanding, ``idle`` must be high.

Power windows
-------------

Each power run prints ``FIGURE window_from_ns`` and ``FIGURE window_to_ns``
after the last edge of its window, and the power analysis takes activity
between the two. A window opens only once the design has drained. The lanes
clear their 256 contexts after reset while beats wait in their queues, and a
lane then takes one operation a cycle. A full fail buffer holds 512 fails for
one lane, and the stage, distributor and lane queues hold 24 more, so every
lane is idle 1,024 cycles after the later of the reset release and the last
accepted beat. The bench cannot see the buffer, and it waits that long
instead. A loaded window then opens after 600 cycles of its load. Each window
is 4,000 cycles.

.. list-table::
   :header-rows: 1
   :widths: 14 18 18 50

   * - Run
     - From (ns)
     - To (ns)
     - Traffic in the window
   * - ``idle``
     - 8,843
     - 38,915
     - none
   * - ``partial``
     - 14,316
     - 44,388
     - 1,000 beats, 2,000 fails, all in lane 0, kills 11 to 14 cycles after
       their beats
   * - ``workload``
     - 20,089
     - 50,161
     - 4,000 beats, 8,000 fails, kills 11 to 15 cycles after their beats

A kill that comes later than 40 cycles after its beat means that beats wait
in the fail buffer and the window is not in steady state, and it fails the
run.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 28 18 14 40

   * - Figure
     - Run
     - Value
     - Limit
   * - ``fails_per_kcycle``
     - ``workload``
     - 2,000
     - at least 2,000
   * - ``kill_latency_cycles``
     - ``latency``
     - 11
     - at most 13, 11 planned
   * - ``window_from_ns``, ``window_to_ns``
     - ``workload``, ``idle``, ``partial``
     - as above
     -

Mutants
-------

The sign-off command draws 30 mutants over all modules and 20 more in
control logic for each level, and a mutant is caught when a run fails or
hangs. The lane's draw counts both benches, except at a release. The
figures below are those of run 007.

.. list-table::
   :header-rows: 1
   :widths: 16 20 20 44

   * - Level
     - All
     - Control
     - Bar
   * - ``lewes_ra``
     - 26 of 30
     - 16 of 20, and 1 proved equivalent
     - 26 of 30 and 14 of 20
   * - ``ra_lane``
     - 28 of 30
     - 18 of 20, and 1 proved equivalent
     - 26 of 30 and 14 of 20

The top level meets its bar with no mutant to spare. Mutant 14, a lane walk
that steps while a memory test holds the macros, is caught by the ``mbist``
run since the bench drives a run in the middle of a sweep, which the lane
then never ends. Two of the four survivors are in the enables of the unit
clock gates and change only when a clock runs, which no port shows. Mutated
netlists carry no assertions, so the sign-off command cannot see the
assertions that catch them. ``make unit-clock-checks`` applies each of the
two changes to a copy of the RTL from ``tests/cases/mutant_18.patch`` and
``tests/cases/mutant_21.patch``, runs ``+test=rules`` in the simulator, and
requires ``queue_rests`` or ``mbist_clock_rests`` to fail there, after the
same run has passed on the RTL as written. In Verilator, with assertions on
as the sign-off bench runs them, the same run stopped at the same assertion.
The target is part of ``sim-checks-bad-inputs``.

The lane's own bench catches the lane's ``idle`` stuck low and an
``END_TEST`` or reserved operation that enters the pipeline, which the top
hides. Without it the lane's draw gives 27 of 30 and 17 of 20, and only the
design's own bench counts at a release.

No test at the ports reaches the survivors below, for the reason given.
Mutants 18 and 21 are caught by assertions, as described above.

.. list-table::
   :header-rows: 1
   :widths: 8 8 30 54

   * - Level
     - Mutant
     - Change
     - Reason
   * - ``lewes_ra``
     - 9
     - ``ra_mbist.sv`` line 87, the ``PHASE_IDLE`` match of ``if (armed)``
       stuck at 1, lane 1
     - Acts only when ``start`` rises in the cycle after it falls. ``start``
       comes from the TAP through a synchronizer and a register, and two
       updates of ``MBIST_CTRL`` are at least four ``tck`` cycles (26 ``clk``
       cycles, 30 in the 150 MHz grade) apart.
   * - ``lewes_ra``
     - 17
     - ``ra_sync.sv`` line 11, first stage of bit 3 of the write pointer
       synchronizer without its reset
     - The write side clears its pointer three ``clk`` edges after
       ``host_rst_n`` falls, and the stage samples the cleared bit long before
       a reset of the minimum length ends.
   * - ``lewes_ra``
     - 18
     - ``ra_distributor.sv`` line 49, ``write_offered`` of lane 2 inverted
     - The term feeds only the distributor's clock request. Its gate is shared
       with the fail buffer, whose request holds ``head_valid``, which is high
       whenever a beat is offered, so the change only runs the clock more
       often. In simulation of the RTL, ``queue_rests`` of lane 2 fails in the
       first idle cycle after reset (``make unit-clock-checks``).
   * - ``lewes_ra``
     - 21
     - ``ra_mbist_control.sv`` line 67, the start terms of ``clock_request``
       stuck at 1
     - The MBIST control's unit clock then runs in every cycle. In the cycles
       that the request leaves out, every register behind the gate would load
       the value that it already holds, so only the power changes. In
       simulation of the RTL, ``mbist_clock_rests`` fails in the first idle
       cycle after reset (``make unit-clock-checks``).
   * - ``lewes_ra``
     - 94
     - ``ra_merge.sv`` line 150, the row term of ``fail_k1`` stuck at 0, lane 3
     - With no spare row every uncovered fail promotes its column, and after
       the retest steps no column holds a sparse cell. A row is then promoted
       only with no spare column, where the column term kills the device.
   * - ``lewes_ra``
     - 103, 104, 110
     - ``ra_result_format.sv`` lines 111 to 113, the lane's ``device_count``
     - The count is carried only in the lane's end-of-sweep word, which the
       results unit takes and replaces by its own ``END`` word. The lane's
       bench checks it.
   * - ``ra_lane``
     - 6, 95
     - ``ra_sram_2p.sv`` lines 26 and 30, macro blocking under ``scan_en`` or
       ``test_mode``
     - They change the macro enables only while ``scan_en`` or ``test_mode`` is
       high. Both are static and low in function.
   * - ``ra_lane``
     - 13
     - ``ra_mbist.sv`` line 114, ``PHASE_QUIT`` matched as another code
     - As mutant 9 of the top level, the phase is reached only when ``start``
       rises in the cycle after it falls.
   * - ``ra_lane``
     - 97
     - ``ra_lane_kill.sv`` line 83, ``kill_set`` inverted while no event is
       sent
     - It changes ``kill_set`` only in cycles with ``kill_valid`` low. The
       interface gives ``kill_set`` a meaning only with ``kill_valid``, and the
       top loads it only then.

Release 1.1
-----------

Release 1.1 is verified with the bench of release 1.0 patched for the new
field, in a copy that the build makes (``eco/02_bench_killed_count.patch``).
The model counts the enabled devices of each sweep that are killed, and every
``END`` word, that of an overlapped sweep too, is compared in bits 21:11 as in
bits 10:0. The committed bench is the release 1.0 bench and still runs on the
release 1.0 design.

A run may name several tests, separated by commas, which run one after the
other without a reset between. Each test ends with its sweeps closed and the
links settled, so the next starts from the state that a test expects. The
run list stays at twelve runs: ``+test=rules`` becomes ``+test=rules,killed``,
and ``rules`` runs first and unchanged.

.. list-table:: Sweeps of ``+test=killed``
   :header-rows: 1
   :widths: 10 18 30 42

   * - Sweep
     - Enabled devices
     - Killed (lanes 0 to 3)
     - Also
   * - 1
     - 1,024
     - 683 (200, 171, 160, 152)
     -
   * - 2
     - 1,024
     - 1,024
     - the next sweep's fails enter while its words go out
   * - 3
     - 1,024
     - 0
     - 16 devices killed first and then configured again
   * - 4
     - 581
     - 341 (40, 121, 96, 84)
     - the host takes a word in 30% of its cycles, and killed devices
       that were then disabled give no ``DEVICE`` word

Kills use all three kill rules, and the other devices keep must-repair rows,
columns and sparse cells. The counts 683 and 341 together set and clear each
of bits 0 to 9, and 1,024 alone sets bit 10. On the release 1.0 RTL the
patched bench fails in eleven of its twelve runs (all but ``idle``, which
has no kill), with messages such as ``END word f400000000000400 [... END
devices=1024 killed=0], expected f400000000155c00 [... killed=683]``.

In the release run of release 1.1 (run 009) the draw of ``lewes_ra_eco``
gives 26 of 30 over all modules and 17 of 20 in control logic, with one more
proved equivalent, against the bars of 26 and 14, and coverage of 99.41%
(850 of 855 lines) and 99.33% (448 of 451 branches). The survivors are those of release 1.0 above under new numbers (9, 17,
18, 21, 95, 104 and 105). One mutant falls in the new count
(``killed_count[10]`` stuck at zero), and only the ``killed`` sweeps catch it.
Since one mutant says little about the new logic, 29 further faults were
planted in a copy of ``ra_results.sv``, one at a time: each bit of the count stuck at zero
and at one, no clear at the ``END`` word, no reset, bit 46 counted in place of
bit 47, every device counted, counting while the output is stalled, and the
previous word counted in place of the current one. Each was caught. A count
without its reset is caught only by ``+test=resets`` and ``+test=random
+seed=2``, not by the ``killed`` sweeps, since the sweeps of ``rules``
before them have already cleared the count. These planted faults are not
part of any make target.

Release 1.2, the 150 MHz grade
------------------------------

The grade has release 1.1's RTL and bench, which are locked from this
release on, and the sign-off command runs the bench at the grade's period
(``+period_ns=6.666``). The bench counts its windows, latencies and rates in
cycles, so only the times in ns change: the full-load window runs from 17,833
to 44,497 ns. Both levels of the grade pass the bench, gate simulation,
coverage and mutant checks on the grade's netlists (run 011), with the same
draw as release 1.1 since the RTL is the same.

.. list-table:: Mutants and coverage of the grade (run 011)
   :header-rows: 1
   :widths: 18 22 22 38

   * - Level
     - All
     - Control
     - Coverage
   * - ``lewes_ra_150``
     - 26 of 30 (9, 17, 18 and 21 survive)
     - 17 of 20 (95, 104 and 105 survive)
     - 99.41% of lines, 99.33% of branches
   * - ``ra_lane_150``
     - 27 of 30 by the design's own bench, 28 with the lane's
     - 17 of 20 by the design's own bench, 18 with the lane's
     - 98.9% of lines, 98.6% of branches

The survivors are those of release 1.1 under the same numbers, and no new
test can answer them while the bench is locked. The grade needed no RTL
change, so the top still meets its bar of 26 of 30 with nothing in hand.

Every simulation that the project runs itself (the power windows and dumps,
the unknowns after reset, the memory BIST runs and their bad inputs, the unit
clock runs) takes ``+period_ns`` from the first clock of the design
description in use, ``build/lewes_ra_150/design.json`` for the grade, and the
benches under ``tests/`` print the period they run at. Scan shift runs at the
40 ns of shift mode in every grade. The power check fails when a window or
dump log gives another core period than the top's functional constraints, or
none (``make power-period-bad-input``, which is part of
``sim-checks-bad-inputs``). Nothing compares the period printed by the reset
and memory BIST benches.

Release 1.3
-----------

Release 1.3's bench is the locked bench with ``eco/04_bench_end_flag.patch``
applied in the copy that ``make rel13-sources`` writes. The patch changes the
expected ``IDCODE`` to ``32'h20A01001`` and gives the model a memory test
flag, which each ``END`` word must match. A run is counted from the fourth
rising ``clk`` edge after the tck edge that ends Update-DR of a write that
sets ``start``. A core reset clears the flag, and a core reset with ``start``
still high starts no run. The ``mbist`` run becomes ``+test=mbist,flag``, so
the bench keeps twelve runs. The new part of it covers a sweep with no run, a
completed run after an ``END`` word with no core reset before the next sweep,
a core reset after a run, an aborted run, and runs that begin on the cycles
around the edge that sends an ``END`` word.

No output shows that edge. The bench knows only that the ``END`` word
follows the ``END_TEST`` by at least 256 cycles, one sweep read a cycle, and
leaves before the word reaches the host. It therefore repeats one sweep of
four devices with the run's start moved, first by halving and then a cycle at
a time. In each trial the run must be reported in exactly one of that sweep's
``END`` word and the next, and across the trials the report must move from
the one to the other exactly once. On release 1.3's RTL a run that begins
270 or more cycles after the ``END_TEST`` goes to the next word. The sweep
must take the same number of cycles in every trial, which the bench does not
check.

On release 1.2's RTL the patched bench fails in four runs: ``resets`` and both
``random`` seeds on ``IDCODE``, and ``mbist,flag`` on ``IDCODE``, on the flag
missing after every run, and on every window trial. The other eight runs
pass there, since their ``END`` words expect the flag clear.

The sign-off draw of ``lewes_ra_150_eco`` gives 26 of 30 over all modules and
17 of 20 in control logic (one more proved equivalent), with the survivors of
release 1.2, and coverage of 99.42% of lines (857 of 862) and 99.34% of
branches (452 of 455), in runs 013 and 014. No drawn mutant falls in the
patched lines, so ``make rel13-flag-faults`` plants eleven faults of its own
in copies of release 1.3's sources, one at a time. A fault is caught when the
design check passes and a bench run fails. The unpatched copy must pass
first.

.. list-table:: Planted faults of release 1.3 (``tests/cases/flag_fault_*.patch``)
   :header-rows: 1
   :widths: 30 70

   * - Fault
     - Caught by
   * - ``never_set``, the run's pulse stuck at 0
     - ``mbist,flag``
   * - ``never_cleared``
     - ``mbist,flag``
   * - ``clear_wins``, clear over set on the same edge
     - ``mbist,flag``, in one window trial (270 cycles)
   * - ``no_reset``
     - every run
   * - ``next_value``, the ``END`` word takes the flag's next value
     - ``mbist,flag``
   * - ``bit46``
     - ``mbist,flag``
   * - ``start_level``, the flag set while ``start`` is high
     - every run, since ``start`` comes out of reset high
   * - ``start_seen_rise``, the flag set one cycle late
     - missed by release 1.3's bench; ``mbist,flag`` with release 1.4's
       ``eco/06``
   * - ``old_idcode``
     - ``resets``, ``mbist,flag`` and both ``random`` seeds
   * - ``unit_clock``, the flag on the gated results clock
     - ``mbist,flag``
   * - ``clear_any_word``, every word clears the flag
     - ``mbist,flag``

The flag set one cycle late moves the window's boundary by one cycle. Release
1.3's bench cannot tell that from an ``END`` word that leaves one cycle later,
since it cannot see the edge that sends the word. ``make rel13-flag-faults``
now runs each copy with release 1.4's ``eco/06``, which predicts that edge
from the specification, and catches all eleven faults (run 015). Release
1.3's sign-off bench is unchanged.

The four-state reset check samples the flag register with the control
outputs on the RTL and the final netlist (``tests/reset/flag_probe.sv``), and
fails when the flag has no reset (``make flag-probe-bad-input``). From run
015 it samples the flag on the synthesized netlists too, by its escaped name,
and fails on a copy of that netlist whose flag has its reset tied off
(``make flag-probe-bad-synth``), for release 1.3 and release 1.4.

Release 1.4
-----------

Release 1.4's bench is the locked bench with ``eco/02`` and ``eco/04``, as in
release 1.3, and two patches of its own, which ``make rel14-sources`` applies
in the release's copy. It keeps twelve runs.

``eco/06_bench_sweep_timing.patch`` replaces the search of the memory test
flag's window. The interface specification gives the edge that sends the
``END`` word, edge 267 + W after the edge that accepts ``END_TEST`` when the
block is otherwise quiet, where W is the largest number of result words that
one lane sends in the sweep. In this case's sweep it is the 270th, 267 plus
the three words of its busiest lane. The bench repeats one sweep with its run
beginning 266 to 273 cycles after ``END_TEST``. A run that begins before the
270th edge must be reported in the sweep's own ``END`` word, and any later run
in the next one. The ``END`` word must also reach the host equally late in
every trial and in a sweep with no run, within one ``host_clk`` cycle. Every
sweep of release 1.3's and release 1.4's RTL took 186 ``host_clk`` cycles. The
patch is applied to release 1.3's copies in ``make rel13-flag-faults`` too,
which now catches all eleven planted faults, the flag set one cycle late
included ("an ``END`` word sent 270 cycles after ``END_TEST`` puts it in the
sweep's"). Release 1.3's sign-off bench stays as released.

``eco/07_bench_revb.patch`` expects ``IDCODE`` ``32'h30A01001`` and checks
every lane macro's accesses against the model. A bench may not reach inside
the design (the sign-off design check fails with ``bench/inside``), so the
patch adds a model of the macro, ``tb/ra_sram_access_model.sv``. It wraps the
kit's behavioral core and reports each lane macro's port A enable and
address, port B enable, address and data, and BIST enable at every clock
edge to the bench's package. Both sign-off configurations of release 1.4
name it as the macro's model, so the bench, coverage and mutant runs of the
sign-off command all use it. The design description defines
``LANE_MACRO_CHECKS``, and with it a run fails unless all sixteen lane macros
report. The project's own simulations use the kit's model and leave the
check out.

The model logs every lane operation in order: each fail, ``CFG_DEVICE``,
sweep read and clear, with the context before and after it in the
specification's layout. The checks are the following.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Access
     - Rule checked
   * - write
     - belongs to the next operation that must write, at its address, on
       exactly the macros whose word changes (all four for ``CFG_DEVICE``
       and a clear), with the new words; an operation that changes nothing
       writes nothing, and every expected write appears by the end of the
       run
   * - read
     - all four macros at once, at an address with a fail or sweep read
       outstanding, never at an address written on the same edge, and
       missing only where an operation for the same context is at most four
       ahead
   * - memory test
     - a lane is not checked from the edge at which its engine takes the
       macros until the next core reset

A killing fail shows only the state and spares at the ports. The checker
therefore compares only those bits on a killing fail, requires a write of
macro 0, and then follows what the lane wrote. Each power window prints
every lane macro's writes and reads and the model's words changed per fail.

The patch adds four cases inside existing runs: in ``rules,killed`` two
devices that promote a line (one with a retest step that promotes) and are
then killed, and a row record freed by a column's promotion that is
allocated again one address bit away, which changes only bit 31 of macro 1;
in ``config`` a device with a must-repair column configured again and failed
on that column, before and after a kill; in ``resets`` a core reset in the
middle of traffic followed by a sweep; and in ``mbist,flag`` an aborted
memory test, a core reset and a sweep.

``make rel14-write-faults`` plants seven faults of the write rule in copies of
release 1.4's sources (``tests/cases/write_fault_*.patch``) and runs the
bench of both levels through the sign-off command on each. The unpatched copy
must pass first.

.. list-table:: Planted faults of release 1.4
   :header-rows: 1
   :widths: 40 60

   * - Fault
     - Caught by
   * - ``changed_word_not_written``, each compare reads bits 30:0
     - ``rules,killed``, at both levels
   * - ``unchanged_word_written``, macro 0 written at every commit
     - every run
   * - ``wrong_macro``, the enables of macros 0 and 1 swapped
     - every run
   * - ``config_word_skipped``, ``CFG_DEVICE`` compared
     - every run
   * - ``clear_word_skipped``, the clear of the initialization compared
     - every run
   * - ``last_retest_step``, the compare against the last retest step
     - every run but ``idle`` and ``latency``
   * - ``stale_operand``, the compare against the operand before the bypass
     - every run but ``idle`` and ``latency``

The first fault survived the bench at first, because no run changed bit 31 of
a word alone. The case of the freed row record was added for it. A compare
that ignored another single bit would still pass where no traffic changes
that bit alone in its word, which the known weaknesses list.

At sign-off (run 015) the lane's draw gives 28 of 30 over all modules (27
with the top-level bench alone, which binds at a release) and 18 of 20 in
control logic, and the top's 26 of 30 and 17 of 20, one more proved
equivalent at each level. Two drawn mutants fall in the lines that release
1.4 adds, bit 70 of ``before_4`` inverted and its load enable stuck at 1, and
the bench catches both at each level. Coverage is
98.93% of lines and 98.62% of branches in the lane, and 99.42% and 99.34% at
the top.

Release 1.5
-----------

Release 1.5's bench is release 1.4's, whose patches ``eco/02``, ``eco/04``,
``eco/06`` and ``eco/07`` are now locked, with
``eco/09_bench_mbist_faults.patch`` applied after them in the copy that
``make rel15-sources`` writes. Every memory test of release 1.4's bench is
fault-free, so a design whose lane dropped one channel's mismatch would pass
it. The top-level bench already has twelve runs, the most that the sign-off
command allows, so the patch adds its tests inside the existing ``mbist``
runs. The top keeps twelve runs and the lane bench three.

A test plants a fault in one lane macro through the macro model that both
configurations name (``tb/ra_sram_access_model.sv``), which applies it to the
word that port A returns, while the kit's array keeps its own contents. A
stuck-at fault holds bits of one address at a level. A coupling fault sets
bits of a victim address to a level when an aggressor address is written with
a given value, until the victim is written again. The bench counts the reads
that the fault changes, and each test checks that the march met the fault
where the plan says.

.. list-table:: Memory tests with a planted fault (``eco/09``)
   :header-rows: 1
   :widths: 16 34 26 24

   * - Bench and run
     - Fault
     - Reads that find it
     - Expected
   * - top, ``mbist,flag``
     - lane 1, macro 1 (channel 0), a write of 0 to address 0 sets bit 7 of
       address 255 to 1
     - the last read of element 5 (address 255) alone
     - ``MBIST_STATUS`` 09 when done
   * - top, ``mbist,flag``
     - lane 2, macro 2 (channel 1), bit 20 of address 0 stuck at 0
     - the reads of address 0 in elements 2 and 4
     - ``MBIST_STATUS`` 11, with the fail bit seen in a poll before done
   * - lane, ``mbist``
     - macro 3 (channel 1), a write of 0 to address 0 sets bit 31 of
       address 255 to 1
     - the last read of element 5 alone
     - ``mbist_fail`` no later than ``mbist_done``
   * - lane, ``mbist``
     - macro 0 (channel 0), bit 5 of address 128 stuck at 0
     - the reads of address 128 in elements 2 and 4
     - ``mbist_fail`` before ``mbist_done``

Each run's two faults lie in different channels, since a fault in each
channel at once would hide a channel whose mismatch never reaches ``fail``.
At the top each test polls ``MBIST_STATUS`` until done. Only done and the
lane's fail bit may be set, and a fail bit captured before the macro
returned the wrong word fails the run. The status must hold after done and
clear when ``start`` clears. The fault is then disarmed, the core is reset,
and traffic and a sweep follow. In the lane bench ``mbist_fail`` must rise
after the wrong word and no later than ``mbist_done``, must not fall during
the run, and must hold with ``mbist_done`` until ``mbist_start`` falls. The
fault-free memory tests of both runs keep every check of release 1.4's bench,
and the workload, idle, partial and latency runs give the same figures as
before (the full-load window from 17,833 to 44,497 ns, 2,000 fails per 1,000
cycles, a kill latency of 11 cycles).

On a copy whose channel 1 is kept from ``fail``, the top's ``mbist,flag`` run
fails (``MBIST_STATUS 01 when done, expected 11``), and so does the lane
bench. With the fault never armed, both fail as well.

The patch also changes the macro checker of ``eco/07``. Release 1.4's checker
matched a read to an operation by its address alone. Release 1.5's matches
each macro's reads to the model's fail and sweep reads in their order as well
as by address. An operation that may be suppressed can still read, so a
macro's reads can match the operations in more than one way. The checker keeps
every matching that agrees with the order, at most 8 at once in the runs, and
fails the run when none is left, naming the read out of order or the
operation left without a read.

``make rel15-compare-faults`` plants three faults of the split compare in
copies of release 1.5's sources (``tests/cases/compare_fault_*.patch``). Each
copy is judged by the sign-off bench of both levels and by release 1.5's
memory BIST fault runs on the copy's RTL (``MBIST_VIEW=rtl``). A fault is
caught when the design check passes and a bench run fails, or when a memory
BIST run reports another group than its row expects, or no done. The
unpatched copy must pass all of them first.

.. list-table:: Planted faults of release 1.5
   :header-rows: 1
   :widths: 36 64

   * - Fault
     - Caught by
   * - ``channel_dropped``, channel 1's mismatch kept from ``fail``
     - ``mbist,flag`` at both levels, and the 15 memory BIST runs with a
       fault in channel 1 of a lane
   * - ``early_done``, ``PHASE_CLOSE`` waits on the first compare stage
       alone, so ``done`` rises two cycles before the last compare would
       reach ``fail``. ``bist_en`` falls with it, the lane's clock gate
       closes, and the compare never reaches ``fail``.
     - ``mbist,flag`` at both levels, and the memory BIST run
       ``lane1_macro2_last_read``
   * - ``expected_zero``, channel 1's expected value held at zero
     - ``mbist,flag`` at both levels, and all 35 memory BIST runs

Before ``eco/09`` the benches caught only ``expected_zero``, and the memory
BIST runs alone caught the other two, ``early_done`` only through
``lane1_macro2_last_read``.

Release 1.4's seven planted faults of the write rule were run again on
release 1.5's sources and bench, with release 1.5's configurations (``make
rel14-write-faults`` with its sources, design descriptions and configurations
pointed at release 1.5), and each is caught at both levels by the runs that
caught it in release 1.4 (run 017).

Release 1.5's memory BIST fault list (``tests/cases/mbist_faults_rel15.txt``)
holds the 34 runs of the earlier releases' list, one without a fault and 33
with a stuck-at fault on a pin, and one more, ``lane1_macro2_last_read``. Its
fault is of a class that release 1.5 adds to the fault model
(``tests/mbist/sram_fault_model.sv``), a coupling fault between two words. In
macro 2 of lane 1 a write of 0 to bit 7 of address 0 sets bit 7 of address
255 to 1. The last write of element 4 writes 0 to address 0, and only the last
read of element 5, of address 255, then finds the wrong bit, since elements 0
and 2 write address 255 again after address 0. Of lane 1's 1,280 compares in
the run exactly one mismatches, the last. The earlier releases keep their
list of 34.

At sign-off the lane's draw gives 28 of 30 over all modules (27 with the
top-level bench alone, which binds at a release) and 18 of 20 in control
logic, one more proved equivalent. The top's gives 26 of 30 and 16 of 20, one
more proved equivalent, against the bars of 26 and 14. Two of the lane's
drawn mutants fall in the lines that ``eco/08`` changes in ``ra_mbist.sv``:
channel 0's copy of the expected value stuck at 0 (line 190), which any
memory test catches, and the OR of the channels' mismatches stuck at 0 where
it sets ``fail`` (line 70), which only the planted faults of ``eco/09``
catch. ``mbist,flag`` catches both. No mutant of the top's draw falls in those
lines. The survivors are of the kinds in the table above: at the lane the
macro blocking in scan (6 and 96), ``PHASE_QUIT`` (15) and ``kill_set``
while no event is sent (98), and at the top the ``PHASE_IDLE`` match (9), the
pointer synchronizer's reset (17), the two clock requests (18 and 21), the
row term of ``fail_k1`` (95) and the lane's ``device_count`` (103, 104 and
110). Coverage is 99.36% of lines (468 of 471) and 99.09% of branches (217 of
219) in the lane, and 99.66% (868 of 871) and 99.56% (457 of 459) at the top.
The setting of ``fail`` is covered from this release, at the top by the lanes'
engines alone, since the coverage counts each line once over all instances
and no test plants a fault in the fail buffer. The points left are
``PHASE_QUIT`` and the ``test_mode`` arm of the reset synchronizer.

Release 1.6, derivative Q
-------------------------

Derivative Q runs release 1.5's bench unchanged: the locked tb/ with the
locked patches up to ``eco/09``, in the copy that ``make rel15-sources``
writes, on release 1.5's RTL. Its configuration names release 1.5's design
description, so the bench, coverage and mutants judge the same RTL and
bench as release 1.5's top, and they gave the same figures: every one of the
twelve runs passed, coverage is 99.66% of lines and 99.56% of branches, and
26 of 30 mutants and 16 of 20 in control logic are caught, with the same
survivors at the top as in release 1.5 (run 019). What is new is the top's
layout. The sign-off command's gate-level runs take the derivative's routed
netlist, and the project's own simulations take its final netlist beside
release 1.5's lane: the scan chains shift through every chain, no register
stays unknown after reset, and the memory test finds each of the 35 planted
faults in its group.

Release 1.7, derivative R2
--------------------------

Derivative R2 runs the locked tb/ with the locked patches ``eco/02``,
``04``, ``06``, ``07`` and ``09`` and its own bench patch
``eco/11_bench_two_records.patch``, on release 1.5's RTL with ``eco/10``
(``RECORDS`` = 2, three lane macros). The model follows ``RECORDS`` from the
package, and the patch takes the rest to two records and three macros.

* The macro model (``tb/ra_sram_access_model.sv``), which both
  configurations name for both masters, gains a module for
  ``RM_IHPSG13_2P_256x16_c2_bm_bist`` on the kit's behavioral core, which
  reports its pins and takes planted faults as the 32-bit one does.
* The macro checker expects 12 probes of two widths (two 32-bit and one
  16-bit macro in each lane) in place of 16, and the model's context is 96
  bits with bits 95:78 always zero, so the checker also holds bits 79:78
  written zero.
* Every ``IDCODE`` read expects ``32'h10A02001``.

The locked cases below change only in that patch, each with the rule that
sets its new expectation. No check is dropped.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Locked case
     - Release 1.5
     - Derivative R2
     - Rule
   * - ``eco/09``'s stuck-at fault in lane 2's macro 2, channel 1
     - bit 20 of address 0, 2 reads changed
     - bit 4 of the 16-bit macro 2, 2 reads changed, last address 0
     - March C- unchanged, every word written with all bits equal; macro 2
       is the 16-bit macro of channel 1 (Lewes-RA specification, "Memories
       of derivative R2")
   * - the lane bench's coupling fault
     - macro 3, bit 31
     - macro 2, bit 15, 1 read changed at address 255
     - the same; macro 3 no longer exists
   * - the rules run's R2 (devices 0 and 5), R3 (10, 15) and C1 (30)
     - repaired
     - killed by K3
     - a third held line of a kind kills at two records (Lewes-RA interface
       specification, Device context and merge rules)
   * - a freed record keeps its address (devices 72 and 77)
     - row record 2, bit 31 of macro 1 changes alone
     - column record 1, freed by the promotion of row 10h and allocated again
       at column 2040h from the kept 0040h, bit 13 of the 16-bit macro
       (context bit 77) changes alone
     - the sequence of release 1.5 needs a third row record; merge rule 5
       (a release keeps the address) and the write rule over three words
   * - the forwarding run's fillers
     - spares (3, 3)
     - spares (3, 2), still never killed
     - a single failing row is safe at two records only with at most two
       spare columns
   * - the killed run's repairable row of four cells
     - three spare columns
     - two spare columns
     - the same

Some locked cases still pass unchanged but test something else at two
records: the forwarding run's promotion of each record ((20,30), (21,31),
(22,32) with spares (2, 2)) and its row at five columns with spares (3, 3)
are killed by K3 at the third cell, the rules run's case named K2 (device
50) now kills by K3, device 68 is killed by K3 before its promotion, and
single failing rows with three spare columns are killed, as the model allows
at two records.

The patch adds the two-record cases to the forwarding run. Each pattern is
placed eight ways, with 0 to 6 fillers of the same lane between successive
fails and with its last two fails in one beat, on a device settled alone, and
the run's ``END_TEST`` checks every device's words against the model.

.. list-table::
   :header-rows: 1
   :widths: 14 36 50

   * - Spares
     - Fails
     - Expected
   * - 1, 2
     - (5,10), (5,20), (5,30)
     - not killed, row 5 promoted at its third cell, spares left 0 and 2
   * - 1, 1
     - (1,1), (2,2) on one device, (1,2), (2,1) on another
     - neither killed, equal counts, different sparse cells
   * - 1, 1
     - (20,1), (10,2), (10,3)
     - not killed, row 10 promoted, then column 1 at the retest
   * - 1, 3
     - (5,10), (5,20), (5,30)
     - killed by K3 at (5,30) (review case T1)
   * - 2, 2
     - (1,1), (2,2), (3,3)
     - killed by K3 at (3,3)
   * - 2, 2 and 1, 1
     - (1,1), (2,2), then (3,2), (3,1), (2,3) or (1,3)
     - killed by K3 at the third fail with spares (2, 2), both lines
       promoted with spares (1, 1); also in the lane bench

A kill's cause and killing fail are checked against the model, and its event
must come 11 to 13 cycles after its beat, 12 to 13 where the killing fail
sits behind its own device's slot 0 in one beat. Every one of the twelve top
runs and the lane's three runs passes (run 021). The workload run kills 509
devices, all by K3, against release 1.5's 250 (27 by K2, 223 by K3), and K2
acts in no run.

Mutants and coverage are drawn on the derivative's own RTL. Coverage is
99.36% of lines and 99.09% of branches at the lane and 99.65% and 99.56% at
the top (run 022). The lane's first
draw left ``col_at_limit[1]`` inverted in the column line's limit (mutant
26), which the last case above now kills, in the lane bench and in the
forwarding run. The lane catches 28 of 30 mutants and 19 of 20 in control
logic with both benches, 27 of 30 under the release bars, where the lane's
own bench does not count, and the top 26 of 30 and 16 of 20. The top's survivors 95 (the K1
term of a promoted row with no spare row, also a survivor of release 1.5)
and 111 (the K2 term inverted) change no output at two records: an
exhaustive walk of the merge unit over the 69,657 contexts reachable from
every ``CFG_DEVICE`` setting, 1.74 million fail steps with retests, found no
difference for either, while it found mutant 26 on 64,800 steps. The walk's
premise, that the stored unit sees only committed contexts, was read from the
RTL and not proved. The other survivors are release 1.5's kinds (Mutants).

Memory BIST on the final netlists (``make mbist-faults`` with
``tests/cases/mbist_faults_rel17.txt``) plants 32 faults, one a run, on the
read data of every lane macro, the 16-bit macros' bits 14 and 15 among them,
a coupling fault in lane 1's 16-bit macro and the buffer's macros, and each
is reported in its group.

Coverage
--------

Coverage is taken over all runs of each level, the lane's with both
benches. Both levels pass without exclusions.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - Level
     - Lines
     - Branches
     - Bar
   * - ``lewes_ra``
     - 99.41% (847 of 852)
     - 99.33% (448 of 451)
     - 90% of each
   * - ``ra_lane``
     - 98.92% (457 of 462)
     - 98.60% (212 of 215)
     - 90% of each

The points left uncovered are the same at both levels.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Point
     - Reason
   * - ``ra_mbist.sv`` line 68, the fail bit set
     - A fail needs a macro that returns a wrong word. The macro models never
       do, and no port can disturb them.
   * - ``ra_mbist.sv`` line 114, ``PHASE_QUIT``
     - Reached only when ``start`` rises in the cycle after it falls during
       a run (mutant 9 below).
   * - ``ra_reset_sync.sv`` line 22, the ``test_mode`` arm
     - ``test_mode`` is a static scan input, low in every functional run.

Known weaknesses
----------------

The bench has the following known weaknesses.

* It sees the ports only. The macro enables of the idle and partial workloads,
  the lane clock gates and the fill of the fail buffer are not checked by the
  bench. The power analysis checks the enables from the dump, and the bench
  waits a fixed drain time instead of observing the buffer.
* A power window is held to steady state only through the latency of the kills
  in it, with a bound of 40 cycles. A short queue in the buffer would pass.
* The reference model and the RTL were both written from the same
  specification, so a rule misread in both is not found. The model has no
  timing, and the kill cause (K1, K2 or K3) is not visible at the ports.
* Kill latency is held to its limit only in the uncontended phases of the
  latency and MBIST runs. Under load it is only reported.
* ``fails_per_kcycle`` below 2,000 is reported and left to the sign-off goal,
  not failed by the bench.
* A reset may take up to 64 result words, and the lost words are matched by
  position within that reach, so a reset that drops the wrong words of a
  cleared lane can pass.
* ``res_valid`` may stay high for four host edges after ``rst_n`` falls, a
  margin that the specification does not state.
* Reset pulses start 1 ns after a falling ``clk`` edge. The clocks keep fixed
  periods and phases, so a reset never meets a clock edge of either domain
  closely.
* ``scan_en`` and ``test_mode`` stay low, so macro blocking in scan and the
  reset bypass are left to the scan shift simulation (mutants 6 and 95).
* Up to release 1.4 the bench sees the MBIST fail bits stay low only, since
  no fault can be put into a macro from the ports. Release 1.5's bench plants
  four faults through the lane macro model, and none in the fail buffer. The
  memory BIST fault runs (``make mbist-faults``) set the fail bit of each
  group on the final netlists, with one fault in one macro in each run. They
  run on the RTL only for the planted faults of release 1.5, so the coverage
  and the mutants of the RTL do not count them. Their fault model starts the
  faulty macro with a fixed pattern, where the kit's model starts unknown.
* ``kill_set``, ``kill_device`` and the lane result data are checked only
  in cycles where their valid is high (mutant 97).
* Releases 1.0 to 1.6 run ``RECORDS`` = 3 only, and derivative R2 (release
  1.7) runs ``RECORDS`` = 2 only. The bench and the model follow the package
  constant, but the derivative's bench patch fixes three macros and a 96-bit
  model context, so it holds for two records alone, with no guard against a
  build of three.
* Mutants that change only a clock enable to run more often are not visible
  at any port. The unit clock gates at the top level add such logic, and two
  of its mutants survive the sign-off draw. Assertions that no clock runs
  without work exist only for the distributor queues and the MBIST gate, and
  the kill, result and host result gates have none.
* In a sweep that a memory test run overlaps, the words after the run starts
  are checked for their form only, as the specification leaves their devices
  and values open. The runs start about 100 cycles into the sweep and with
  the host taking every word, and the clearing after reset is never
  overlapped.
* The lane's bench compares the lane's outputs in order but does not measure
  the lane's latency, and it checks ``idle`` with two edges of lag.
* Release 1.4's macro checker matches reads to operations by address, not in
  the exact pipeline slot, so a missing read passes wherever an operation for
  the same context is up to four ahead. Release 1.5's checker holds each
  macro's reads to the order of the operations as well, but still not to
  their slot. Neither checks which words a killing fail writes beyond macro
  0, nor the distance from a read to its write.
* A compare of the write rule that ignored one bit other than bit 31 would
  pass where no traffic changes that bit alone in its word. Only bit 31 of
  macro 1 has a directed case, and one run catches that fault.
* A ``done`` that rises one cycle early against ``fail`` is not seen at the
  TAP nor at the lane's ports. At the TAP ``done`` passes one more register
  than the fail bits, and at the lane's ports ``mbist_fail`` may rise with
  ``mbist_done``.
* A ``done`` that rises two cycles early while the last compare still
  reaches ``fail`` passes the top-level bench, and only the lane's bench sees
  it. The lane's bench runs in the sign-off command's coverage and mutant
  checks, not in its bench check.
* Each planted memory test fault changes one bit of the read word. A mutant
  that sticks one XOR of a channel's compare is therefore caught only where
  it meets a faulted bit, bits 39 and 84 of the lane's read word at the top
  and bits 5 and 127 in the lane's bench. In derivative R2 the 16-bit
  macro's planted faults sit on bit 4 at the top and bit 15 in the lane's
  bench, and bits 79:78 of the context are seen by the lane's bench alone.
* Derivative R2's bench holds a kill's cycle to a window of 11 to 13 cycles,
  not to an exact edge. A kill one beat early is caught, and a kill in slot 0
  in place of slot 1 of one beat only through the lag that the window
  requires. The rules run alone does not catch ``fail_k3`` stuck at 0 in lane
  3's stored merge unit, which the workload, forwarding and random runs
  catch.
