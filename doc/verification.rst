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
       lanes and carries the number of ``DEVICE`` words.
   * - resets
     - ``fail_ready`` and ``kill_valid`` are low while ``rst_n`` is low and
       until its synchronizer releases, ``res_valid`` is low while
       ``host_rst_n`` is low and four host edges after ``rst_n`` falls, and
       no transfer happens meanwhile. Words lost to a reset are accepted only
       from lanes whose FIFO path that reset cleared, at most 64 a reset.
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
     - 32 isolated kills, eight in each lane, at random distances, figure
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
       ``END_TEST`` packets while the first sweep drains, kills of four lanes in one cycle in round-robin order,
       kill map set and clear, and a clear behind an older kill (C2).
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
       idle, the core reset after each with ``start`` still high (C4), and
       an aborted run.
   * - ``+test=random +seed=1``, ``+seed=2``
     - 30,000 cycles of mixed random traffic, reserved and ignored packet
       bits, random result backpressure, TAP access and random resets.

The lane bench runs with ``ra_lane`` alone, from the ``[[extra_bench]]``
entry of the lane's sign-off configuration.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Run
     - Covers
   * - ``+test=lane +seed=1``, ``+seed=2``
     - Reserved operations of kind 3 with any payload, sweeps of no device,
       some devices and all 256, the end-of-sweep word and its count, kill
       and result links held without credits, then twelve rounds of random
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
     - at least 1,995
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

MUTANTS_PENDING

Coverage
--------

COVERAGE_PENDING

Known weaknesses
----------------

WEAKNESSES_PENDING
