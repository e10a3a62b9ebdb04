Lewes-RA interface specification
================================

Lewes-RA takes the fail records of 1,024 memory devices on one wafer, keeps a
must-repair context for each device, and raises a kill event as soon as a
device can no longer be repaired with its spare rows and columns. At the end of
a test it sends a repair solution for every enabled device to the host. This
document gives what is seen at the ports of ``lewes_ra`` and of the hardened
lane ``ra_lane``, fully enough to verify the block from it. Figures that
verification needs are given here once.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Reset
     - Relation
   * - ``clk``
     - 7.518 ns (133 MHz), 6.666 ns (150 MHz) in the 150 MHz grade
     - ``rst_n``
     - core clock
   * - ``host_clk``
     - 10 ns (100 MHz)
     - ``host_rst_n``
     - asynchronous to ``clk``
   * - ``tck``
     - 50 ns (20 MHz)
     - ``trst_n``
     - asynchronous to both

In scan shift (``scan_en`` = 1) ``clk`` and ``host_clk`` run at 40 ns.
``host_clk`` and ``tck`` may run slower than these periods, at any ratio to
``clk``.

Every reset is active low, asserted asynchronously and released through a
two-stage synchronizer in its own domain. While ``test_mode`` is high the
synchronizers are bypassed and the reset pins act directly, so that scan test
controls them.

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk``
     - in
     - 1
     -
     - core clock
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset
   * - ``fail_valid``
     - in
     - 1
     - ``clk``
     - a beat is offered
   * - ``fail_ready``
     - out
     - 1
     - ``clk``
     - the block takes the beat at this edge
   * - ``fail_data``
     - in
     - 96
     - ``clk``
     - two fail records or one configuration packet
   * - ``kill_valid``
     - out
     - 1
     - ``clk``
     - kill event, one cycle, no backpressure
   * - ``kill_device``
     - out
     - 10
     - ``clk``
     - device to power down
   * - ``host_clk``
     - in
     - 1
     -
     - host clock
   * - ``host_rst_n``
     - in
     - 1
     - async
     - host reset
   * - ``res_valid``
     - out
     - 1
     - ``host_clk``
     - a result word is offered
   * - ``res_ready``
     - in
     - 1
     - ``host_clk``
     - the host takes the word at this edge
   * - ``res_data``
     - out
     - 64
     - ``host_clk``
     - result word
   * - ``tck``
     - in
     - 1
     -
     - TAP clock
   * - ``trst_n``
     - in
     - 1
     - async
     - TAP reset
   * - ``tap_tms``, ``tap_tdi``
     - in
     - 1
     - ``tck``
     - TAP mode select and data in, sampled on the rising edge
   * - ``tap_tdo``
     - out
     - 1
     - ``tck``
     - TAP data out, changes on the falling edge
   * - ``scan_en``
     - in
     - 1
     - static
     - scan shift enable, also the test enable of every clock gate
   * - ``test_mode``
     - in
     - 1
     - static
     - scan test mode
   * - ``scan_in``
     - in
     - 9
     - ``clk`` / ``host_clk``
     - scan chain inputs
   * - ``scan_out``
     - out
     - 9
     - ``clk`` / ``host_clk``
     - scan chain outputs

Scan chains 0 to 7 are on ``clk``: ``scan_in[k]`` drives chain ``k % 2`` of
lane ``k / 2``, whose output continues through a segment of the top level to
``scan_out[k]``. Chain 8 holds the
``host_clk`` registers. The TAP's own registers are not scanned. In the RTL the
scan outputs are driven low and the chains are stitched after placement.

Both valid/ready links follow the usual rule: a transfer happens at a rising
edge where valid and ready are both high, valid never waits for ready, and the
data holds while valid is high and ready is low. ``fail_ready`` and
``res_valid`` are low while the logic behind them is in reset.

Fail link
---------

A beat carries two 48-bit slots, slot 0 in ``fail_data[47:0]`` and slot 1 in
``fail_data[95:48]``. A slot holds one fail record.

.. list-table::
   :header-rows: 1

   * - Slot bits
     - Field
   * - 47:38
     - ``device``, 0 to 1,023
   * - 37:22
     - ``row``
   * - 21:8
     - ``column``
   * - 7:0
     - ``io_mask``, the failing I/Os of the cell

A slot whose ``io_mask`` is zero is empty. A beat with one nonzero mask carries
one fail, a beat with two carries two, slot 0 first. A spare replaces a whole
row or column address, so the analysis uses only ``device``, ``row`` and
``column``. The mask only marks the slot as used.

A beat whose two masks are both zero is a configuration packet. Bits 7:0 and
55:48 are zero, and the other bits are as follows.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 95:92
     - opcode: 0 no operation, 1 ``CFG_DEVICE``, 2 ``END_TEST``, others
       reserved and ignored
   * - 47:38
     - ``device`` (``CFG_DEVICE``)
   * - 37
     - ``enable`` (``CFG_DEVICE``)
   * - 36:35
     - spare rows, 0 to 3 (``CFG_DEVICE``)
   * - 34:33
     - spare columns, 0 to 3 (``CFG_DEVICE``)
   * - others
     - zero, and ignored

``CFG_DEVICE`` writes a fresh context for one device: enabled as given, the
given spare rows and columns, no records, not killed. It also clears the
device's kill map bit, and raises no kill event. ``END_TEST`` makes every lane
report and then clear every context (see Results). An all-zero beat is a
no-operation packet and has no effect.

Packets travel in order with the fails of their lane. A fail that follows a
packet on the link sees the packet's effect, and a fail that precedes it does
not, whatever the distance between them.

After ``rst_n`` every context is cleared (disabled) and every kill map bit is
zero. Fails for a device that is not enabled, or that is killed, are ignored.

Device context and merge rules
------------------------------

Lane ``k`` serves the devices with ``device[1:0] == k``, and keeps the context
of device ``d`` at address ``d[9:2]`` of its context macros, four in the main
part and three in derivative R2. ``RECORDS``
(``R``, 3 as built, 2 allowed) is a package constant.

.. list-table::
   :header-rows: 1

   * - Field
     - Width
     - Meaning
   * - ``row_valid[i]``, ``row_mr[i]``, ``row_addr[i]``
     - 1, 1, 16, for i < R
     - row record: in use, must-repair, row address
   * - ``col_valid[j]``, ``col_mr[j]``, ``col_addr[j]``
     - 1, 1, 14, for j < R
     - column record
   * - ``bitmap[i][j]``
     - R x R
     - a sparse fail at row record i and column record j
   * - ``spare_rows``, ``spare_cols``
     - 2, 2
     - spares left
   * - ``enabled``, ``killed``
     - 1, 1
     - state

A row record's count is the number of its bitmap bits, and likewise for a
column. ``S`` is the number of bits in the bitmap. A record is free when
``valid`` is low. Allocation takes the free record with the lowest index. A
record is released (``valid``, ``mr`` and its bitmap line cleared) when it is
valid, not must-repair and its count is zero.

The context changes in steps. A step either merges one fail or retests the
context. A fail ``(r, c)`` on a context that is not enabled, or is killed, is
no step and changes nothing. Otherwise, with ``ri`` the valid row record whose
address is ``r`` and ``ci`` the valid column record whose address is ``c``
(either may be absent):

1. The fail is covered if ``row_mr[ri]``, ``col_mr[ci]`` or
   ``bitmap[ri][ci]`` is set. A covered fail changes nothing.
2. Otherwise the row count is the count of ``ri`` plus one (one if ``ri`` is
   absent), and the column count likewise. The row is promoted when its count
   exceeds ``spare_cols``, and the column when its count exceeds
   ``spare_rows``, both against the spares held before this step.
3. A promoted line uses its record, or allocates one. It takes one spare of
   its kind, sets its ``mr`` bit and clears its bitmap line. The fail
   allocates nothing on a side that is not promoted.
4. A fail with no promotion is sparse: it allocates the row and column records
   that it lacks and sets ``bitmap[ri][ci]``.
5. Every record that is then valid, not must-repair and of count zero is
   released.

A retest step follows every step that promoted a line and did not kill. It
promotes every valid, not must-repair row record whose count exceeds
``spare_cols`` and every such column record whose count exceeds
``spare_rows``, all against the spares held before the step, takes one spare
for each, clears their bitmap lines and then releases records as in rule 5.
Retest steps repeat until one promotes nothing. No fail for the same lane is
merged while they run.

The device is killed, and its context is then frozen with ``killed`` set, when
a step does one of the following. A killed context keeps the spare counts held
before the killing step.

- takes a spare of a kind whose count would go below zero (K1)
- needs a record that is not there and finds none free (K3), either for a
  promoted line or for a sparse fail
- ends with no promotion and ``S > spare_rows + spare_cols`` (K2)

K3 is the analyzer's own limit. A fail that needs a new row record while
``R`` rows are held, each must-repair or carrying sparse fails, kills the
device even where the spares would cover the pattern, and likewise for
columns. With ``R`` = 3 and three spares of each kind, four isolated cells on
four rows and four columns are killed by K3 before K2 would act. K2 is a limit
of the analyzer as well, since sparse cells that share a line could share one
spare. A device that ends a test without ``killed`` can always be repaired
with the solution reported. Every must-repair line takes a spare of its kind,
and ``S`` is at most the spares left, so each sparse cell can take a spare row
or column of its own.

With ``R`` = 3, a single failing row (any number of cells on one row) never
kills a device that has a spare row, and a single failing column never kills
one that has a spare column. With ``R`` = 2 this holds only for devices with
at most two spares of the other kind, because a row of three cells on a
device with three spare columns needs a third column record. A cell reported
many times (on several stress loops) counts once.

Derivative R2 (release 1.7) is built with ``R`` = 2 and keeps its contexts in
three macros. ``CFG_DEVICE`` still accepts up to three spares of each kind,
and the derivative applies the rules above at ``R`` = 2. So a third held line
of a kind kills: three isolated cells with two spares of each kind are killed
by K3 at the third cell, and a device with one spare row and three spare
columns whose only fails are three cells of one row is killed by K3 at the
third cell, although its spare row would repair it. With at most two spares of
each kind, the devices that the derivative is made for, a row's third cell
promotes the row, and a column's third cell promotes the column. K2 cannot act
at ``R`` = 2: with every line under its limit, the held records carry at most
as many sparse cells as the spares left.

Kill events
-----------

The kill map holds one bit per device. A kill from a lane whose map bit is
clear sets the bit and raises ``kill_valid`` for one cycle with
``kill_device``. A kill whose bit is already set raises nothing. The clear of
``CFG_DEVICE`` travels through the lane in order with its kills and clears the
bit when it reaches the map, so a kill that was accepted before the packet can
never set the bit after it. A clear raises no event. At most one event is
raised a cycle. Kills of four lanes in one cycle come out in round-robin order
over the lanes, one a cycle.

Kill latency is counted from the rising edge at which the beat is accepted
(``fail_valid`` and ``fail_ready`` high) to the rising edge after which
``kill_valid`` is high. Without contention it is 11 cycles and at most 13.
A retest step of the lane ahead of the fail is contention and holds it one
cycle for each step; an earlier operation of the same device adds no cycle.

Results
-------

``END_TEST`` enters every lane in order with its fails. Each lane then reads
its 256 contexts in ascending address order, sends the words of every enabled
device, and clears the context (disabled, not killed). Fails and packets that
follow ``END_TEST`` wait until the lane has issued its last sweep read, and
then see cleared contexts. The kill map is not changed by ``END_TEST``.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 63:60
     - kind: 1 ``DEVICE``, 2 ``ROW``, 3 ``COLUMN``, 4 ``CELL``, 15 ``END``
   * - 59
     - zero
   * - 58
     - last word of its device, or of the sweep for ``END``
   * - 57:48
     - device (zero in ``END``)
   * - 47:0
     - by kind, as below, with unused bits zero

.. list-table::
   :header-rows: 1

   * - Kind
     - Payload
   * - ``DEVICE``
     - 47 killed, 46:45 spare rows left, 44:43 spare columns left, 3:0 number
       of words that follow for this device
   * - ``ROW``
     - 15:0 a must-repair row
   * - ``COLUMN``
     - 13:0 a must-repair column
   * - ``CELL``
     - 45:30 row, 13:0 column, a sparse fail
   * - ``END``
     - 10:0 number of ``DEVICE`` words in the sweep, 21:11 number of those
       ``DEVICE`` words whose ``killed`` bit is set (from release 1.1, zero
       in release 1.0), 47 memory test flag (from release 1.3, zero in
       releases 1.0 to 1.2; see below)

Each enabled device gives one ``DEVICE`` word. A killed device gives only that
word. Any other device's word is followed by a ``ROW`` word for each
must-repair row record, a ``COLUMN`` word for each must-repair column record,
each in record order, and then a ``CELL`` word for each bitmap bit, in order of
row record and then column record. The last word of a device has bit 58 set.

A device's words are contiguous on ``res_data``. Within a lane, devices come in
ascending order. Devices of different lanes may come in any interleaving. After
the last word of all four lanes one ``END`` word closes the sweep. A lane that
finishes its sweep is held until all four have finished and the ``END`` word is
sent, so a second ``END_TEST`` never mixes its words with the first sweep's.
A sweep that a memory test run overlaps, or that follows a run before
``rst_n`` is pulsed, ends in the same way, but its words from the start of the
run on are not defined (see TAP and memory BIST).

From release 1.3, bit 47 of the ``END`` word, the memory test flag, is set
when a memory test run began after the last core reset and since the
previous ``END`` word was sent, so that the host can discard the words of a
sweep that a run overlapped. A run that is aborted counts. The flag is kept
on ``clk``: it is set on the edge at which a run begins (the edge after the
one at which the ``clk`` side's start register takes a rising ``start``, the
first at which the engines act on it; a ``start`` written through the TAP
leaves it on the rising ``tck`` edge that ends Update-DR, the synchronizer
and the start register take it on the next three rising ``clk`` edges, and
the run begins on the fourth), cleared on the edge at which the
result arbiter sends an ``END`` word towards the result FIFO, and cleared by
``rst_n``. On an edge that does both, set wins: the ``END`` word sent on that
edge carries the flag as it was before the edge, and the next ``END`` word
reports the run. A run that begins before the ``END_TEST`` that opens a
sweep and after the previous ``END`` word is therefore reported in that
sweep's ``END`` word too. The first ``END`` word after a core reset carries
the flag only for a run that began after the reset, and a core reset with
``start`` still high starts no run and sets no flag.

The edge that sends an ``END`` word follows from the sweep's timing. With no
other traffic in the block, ``res_ready`` high and the result FIFO never full,
with every lane's device words out before the lane's last sweep read, and no
lane waiting for a result credit, the results unit sends the ``END`` word on
rising ``clk`` edge 267 + W after the edge at which ``fail_ready`` and
``fail_valid`` accept the beat that carries ``END_TEST``, where W is the
largest number of result words that one lane sends in the sweep, since each
lane's sweep holds one cycle for each word that it formats. A run that begins
on an earlier edge is then reported in that ``END`` word, and a run that
begins on that edge or later in the next one. The time from that acceptance to
the ``END`` word on ``res_data`` is then the same for every sweep with the
same W, within the one ``host_clk`` cycle of the crossing.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Clears
     - Minimum length
   * - ``rst_n``
     - every ``clk`` register: ingress, fail buffer, distributor, lanes (which
       then clear all contexts, in 256 cycles), kill map, result arbiter,
       ``clk`` side of the MBIST control, and both sides of the result FIFO
     - 8 ``clk`` and 8 ``host_clk`` cycles
   * - ``host_rst_n``
     - every ``host_clk`` register, and both sides of the result FIFO
     - 8 ``clk`` and 8 ``host_clk`` cycles
   * - ``trst_n``
     - TAP controller and its registers (IDCODE selected, MBIST start low)
     - 2 ``tck`` cycles

During ``rst_n`` and until its synchronizer releases, ``fail_ready`` is low.
``fail_ready`` rises within five rising ``clk`` edges after ``rst_n`` rises,
and the block may take beats at once. The lanes hold them in their
queues while they clear their contexts. The result FIFO is cleared by either
reset. The other domain sees that reset only through a synchronizer that
samples it as data, so its own registers change on its own clock edges. It
stops pushing or popping, clears its pointer, and resumes only when both sides
are out of reset. Words held in the FIFO are lost, ``res_valid`` stays low
until both sides are out of reset, and words that the lanes have not yet sent
wait in the lanes. A host reset loses at most 18 words: the FIFO's 16, the
word on ``res_data``, which the FIFO has already popped, and one that the core
side can push on a ``clk`` edge at which its synchronizers have taken the
reset's cleared read pointer but not yet the reset. A host reset alone does
not stop the analysis or the kill events. A core reset alone clears the
analysis, and ``res_valid`` drops within four ``host_clk`` edges after
``rst_n`` falls.

TAP and memory BIST
-------------------

The TAP follows IEEE 1149.1 with a 4-bit instruction register. ``trst_n`` or
five cycles of ``tap_tms`` high put it in Test-Logic-Reset with ``IDCODE``
selected.

.. list-table::
   :header-rows: 1

   * - Instruction
     - Code
     - Data register
   * - ``IDCODE``
     - 0001
     - 32 bits, ``32'h30A01001`` from release 1.4 (version 3, part
       ``16'h0A01``, manufacturer field zero until chip integration assigns
       it); ``32'h20A01001`` (version 2) in release 1.3 and
       ``32'h10A01001`` (version 1) in releases 1.0 to 1.2; derivative R2
       (release 1.7) is part ``16'h0A02``, version 1, ``32'h10A02001``
   * - ``MBIST_CTRL``
     - 1000
     - 1 bit: bit 0 ``start``, which changes on the rising ``tck`` edge that
       ends Update-DR
   * - ``MBIST_STATUS``
     - 1001
     - 8 bits, read only: 0 done, 1 fail in the fail buffer, 2 + k fail in
       lane k (bits 5:2), 7:6 zero
   * - ``BYPASS``
     - 1111 and every other code
     - 1 bit

``start`` is a level. A run begins when the ``clk`` side sees ``start`` rise
after it has seen it low since its own reset, so a core reset with ``start``
still high never starts a run again. Clearing ``start`` aborts a run and clears
the status. Test-Logic-Reset and ``trst_n`` during a run abort it, as clearing
``start`` does. A run tests all 19 macros at speed on ``clk`` with a March C-
sequence through the macros' BIST ports (write on port B, read on port A) and
sets ``done`` when every engine has finished. ``done`` is set 2,569 ``clk``
cycles after the run begins (2,568 in releases 1.0 to 1.4), and a Capture-DR
of ``MBIST_STATUS`` from the fourth rising ``tck`` edge after that reads it. A
fail bit is set when its group read a wrong word. A run destroys the contexts
and the buffer contents, so the fail link must be idle while it runs, and
``rst_n`` must be pulsed afterwards (with ``start`` cleared first or not).
Operations still in the block when a run begins have undefined effects, their
kill events included. A run leaves the contexts undefined until ``rst_n`` is
pulsed, so the words of a sweep before then are not defined; the first ``END``
word after the run began carries the flag.

An engine sets its fail bit a fixed number of ``clk`` edges after the read of a
wrong word, and sets ``done`` one edge after the edge at which its last read
can set the fail bit. A fault that only the last read finds is therefore
reported together with ``done``, and no fail bit is set after ``done``. In
release 1.5 the engines compare in one more register stage than in releases
1.0 to 1.4. A fail bit is then set one ``clk`` cycle later after its read,
``done`` one cycle later after the last read, and a run takes one ``clk``
cycle longer from ``start`` to ``done``. The status bits, their meaning and
their order are unchanged.

A run may begin while the lanes sweep their contexts after ``END_TEST``. Each
lane then holds its sweep while its engine has the macros and goes on from the
next context when the run has completed or been aborted, so the sweep still
ends and its ``END`` word still closes it. The words that the lanes sent before
the run began are those of an ordinary sweep. The later words keep the form
that the results section gives (whole devices, ascending within a lane, and an
``END`` word that counts every ``DEVICE`` word sent and, from release 1.1,
those of them with ``killed`` set), but the devices and
values that they report are not defined, because the run overwrites the
contexts. For example, a device that a lane had not yet read can be reported
as the run left its context or as the lane last wrote it before the run, and
a device read just before the run can be lost if the host holds off the result
stream as the run begins. The clearing of the contexts after ``rst_n`` is held
by a run in the same way.

Lane ports (``ra_lane``)
------------------------

Every lane input and output is registered at the lane boundary. The input
registers, the credit counters and the MBIST inputs run on the free-running
clock branch. Everything else is behind the lane clock gate, whose enable is
computed inside the lane.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``, ``rst_n``
     - in
     - 1
     - core clock, raw core reset (synchronized in the lane)
   * - ``in_valid``, ``in_data``
     - in
     - 1, 40
     - an operation from the distributor
   * - ``in_credit``
     - out
     - 1
     - one pulse for each entry freed in the lane input queue (8 entries)
   * - ``kill_valid``, ``kill_set``, ``kill_index``
     - out
     - 1, 1, 8
     - a kill (``kill_set`` high) or a kill map clear (low) for device
       ``{kill_index, lane}``
   * - ``kill_credit``
     - in
     - 1
     - one pulse for each entry freed in the top's kill queue for this lane (4)
   * - ``res_valid``, ``res_data``
     - out
     - 1, 64
     - a result word, with device bits 1:0 zero. Kind 14 marks the end of
       the lane's sweep (bit 58 set, device zero, bits 10:0 the number of
       ``DEVICE`` words that the lane sent) and is not forwarded.
   * - ``res_credit``
     - in
     - 1
     - one pulse for each entry freed in the top's result queue for this lane
       (4)
   * - ``mbist_start``
     - in
     - 1
     - MBIST start level, already synchronized to ``clk``
   * - ``mbist_done``, ``mbist_fail``
     - out
     - 1, 1
     - MBIST status of the lane's four macros. ``mbist_fail`` rises after a
       wrong word has been read and no later than ``mbist_done``, and both
       hold until ``mbist_start`` falls.
   * - ``idle``
     - out
     - 1
     - nothing queued or in flight, and no sweep, initialization or BIST in
       progress
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     - scan controls
   * - ``scan_in``, ``scan_out``
     - in, out
     - 2, 2
     - the lane's scan chains

``in_data`` holds one operation.

.. list-table::
   :header-rows: 1

   * - Bits
     - Fail
     - ``CFG_DEVICE``
     - ``END_TEST``
   * - 39:38
     - 0
     - 1
     - 2
   * - 37:30
     - device index ``device[9:2]``
     - device index
     - zero
   * - 29:14
     - row
     - 29 enable, 28:27 spare rows, 26:25 spare columns, rest zero
     - zero
   * - 13:0
     - column
     - zero
     - zero

An operation of kind 3 is taken from the input queue, frees its entry and is
otherwise ignored.

The distributor starts with 8 credits for each lane input queue, and each lane
with 4 credits for each of its kill and result links. A link sends only with a
credit in hand.
