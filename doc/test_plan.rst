Doubs-XBAR test plan
====================

The top testbench drives ``xbar_top`` only at its pins. Eight line card models
sit on the lanes, an APB master on the register port, and a scoreboard follows
every cell from the rx pins of its input to the tx pins of its output. The
bench is written from the specification (the plan and the interface document)
and not from the RTL, and each run passes only if the simulator ends with no
error and no failed assertion.

Testbench
---------

The bench runs core_clk at 0.888 ns, every lane and tx clock at 2.0 ns and
pclk at 10 ns. Each rx lane clock has its own phase, drawn at random unless a
run sets it, and each lane's data can be delayed against the others in steps
of 50 ps. Every run takes a seed and prints it.

Each line card model does what the interface document asks of a line card:

* It sends a marker on all four lanes every 257 lane cycles and fills each of
  the 64 slots between with a data cell when it has one and a credit for its
  destination, or else with an idle cell.
* It keeps one queue per destination, counts its sent and freed cells per VOQ
  and sends a cell only while fewer than four are outstanding. In each slot it
  picks uniformly among the destinations that it holds a cell and a credit for.
* Its header carries the sent count of a different destination in each cell,
  in rotation over the eight.
* It receives the egress cells, checks their markers, CRC-32 and header check,
  frees each data cell after a set delay, and returns its freed and received
  counts. It offers 32 receive credits, and the bench writes LC_CREDIT to 32
  before traffic starts.
* It runs the resynchronization handshake as the interface document gives it,
  and drops an egress cell that a reset cuts short, relocking on the next
  marker.
* Its reaction time is its share of the VOQ loop, 125 ns from the last word of
  an egress cell at the tx pins to the first word of a cell that uses the new
  credit at the rx pins, unless a run sets it.
* On request it corrupts a cell's payload, header or CRC-32, sends beyond its
  credit, or damages a marker on one lane.

Every data cell carries in its payload its input port, its destination and a
sequence number for its flow (one input to one output), which the slice passes
unchanged.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - run
     - drives
     - checks
   * - workload
     - Uniform random traffic at line rate on all eight ports for 65 us, the
       first 5 us as warm-up. Every line card is saturated and takes its full
       125 ns share of the VOQ loop. Lane phases are random.
     - The scoreboard rules below. Prints ``FIGURE throughput_pct X``, the
       lowest over the eight ports and both directions of the data cells
       carried after warm-up as a percentage of the non-marker slots, which
       must be at least 99. Writes the activity for power analysis. For each
       output it also prints the idle slots and, at each of them, whether the
       line card's buffer was full, the cells for that output between the rx
       and tx pins, and the inputs that had no VOQ credit left for it.
   * - skew
     - Lane skew of (DESKEW_DEPTH - 2) x 2 ns (20 ns at depth 12) between the
       earliest and the latest lane of each port, with independent lane
       phases. The latest lane's clock is placed just after a core_clk edge
       (worst phase), with the start phase stepped over 16 points of the core
       period and each held for 2 us of traffic. Which lane is latest differs
       between ports. One port then gets 22 ns and 24 ns of skew, and 22 ns
       again with its earliest and latest lanes swapped.
     - No word lost or repeated, every port locks on its first marker, LANE_ERR
       stays 0 at the tolerance (S5), and line rate is carried. At 22 and
       24 ns the port commits no damaged cell and counts lane errors. A lane
       is flagged at the pop only when it is more than DESKEW_DEPTH words
       behind, so at 22 ns more cells than lane errors fail their checks,
       and at 24 ns at most one cell does.
   * - reset_core
     - ``core_rst_n`` alone in mid-traffic, held 20 ns, at several phases. An
       APB write during the reset, and an APB access and a cell on every port
       in the first cycle after the reset ends. Then 20 reads, of ID and of
       LC_CREDIT in turn, each met by a core reset that falls 0 to 50 ns
       after the read's setup edge (2.5 ns steps) and is held 20 to 60 ns.
       LC_CREDIT is written to 40 to 47 before each of its reads.
     - Losses exactly as the specification lists. Every port resynchronizes and
       then carries line rate with VOQ_DROP at 0. The APB write waits and is
       applied to the reset registers, and the later access completes. A read
       that the core applied before its reset took effect raises
       ``apb_pready`` by the third pclk edge after ``core_rst_n`` falls, and
       the requester sees it one edge later. It returns ID or the LC_CREDIT
       value just written. Every other read completes after the reset, with
       ID or 32. The sweep must meet both kinds. The run then makes the checks
       of reset_apb at line rate.
   * - reset_rx
     - ``pN_rx_rst_n`` alone on each port in turn, mid-cell and between cells,
       with its edge swept across the core_clk period around an ingress commit
       (S2). Some VOQs of the port are full behind a blocked output (S1). A
       marker in the first lane cycle after the reset ends.
     - No stale word is read and no cell is duplicated. The partial cell is
       lost and not counted, LANE_ERR does not move, the VOQs keep their
       cells, and other ports are undisturbed. After the handshake the line card has exactly the credits
       of the free slots. The port locks on the first marker that all four
       lanes take after their synchronizers release them, and otherwise one
       marker period later.
   * - reset_tx
     - ``pN_tx_rst_n`` alone on each port in turn, during a take from the
       output buffer and during a cell on the lanes, with its edge swept across
       the core_clk period (S2). The line card's buffer holds cells at the
       time (S1).
     - The output buffer keeps its cells and no cell is skipped or repeated.
       Losses exactly as listed. The egress sent count restarts from the line
       card's received count, and the line card is never sent more than its
       credits. The tx lanes are idle during the reset and start with a marker
       in the first cycle after it.
   * - reset_apb
     - ``presetn`` alone during traffic and during APB reads and writes, and
       an access in the first pclk cycle after it ends. Then six writes to
       LC_CREDIT that wait for ``apb_pready`` while ``presetn`` falls between
       two pclk edges and is held 40 ns, stepped 5 ns apart over the access
       phase. The requester drops each access at the next pclk edge.
     - No cell lost, registers and counters keep their values, and the first
       access after the reset completes correctly. An abandoned write has
       either taken effect or not. The slave's own assertion on ``pready``
       outside an access phase stays quiet, since the slave may answer a
       dropped access in the cycle it is dropped and the two after, and ID
       reads correctly after each reset. In both levels' run lists these
       checks are made by reset_core, after its second core reset, so that
       the lists have room for the counters run.
   * - hotspot
     - All eight inputs send to output 6 while its line card withholds credit,
       so its output buffer fills. The arbiter's counter for output 6 is held
       at 1 with several inputs requesting, then at 0. The other outputs get
       traffic from the same inputs. Then the line card releases its credit.
     - Never two inputs granted output 6 in one cycle and never two transfers
       at its mux. At a count of 1 exactly one transfer starts, at 0 none.
       The buffer never holds more than 32 cells and each input is served
       within eight grants. Traffic to the other outputs keeps flowing, and
       nothing is lost after the release.
   * - errors
     - CRC-32 errors on data and idle cells, header check errors, a cell whose
       destination is changed with a header check that still passes and a
       CRC-32 that fails (S4), gaps of 1 to 4 lost cells to one VOQ, a line
       card overrunning a full VOQ behind a blocked output, and a marker out
       of line on one lane. Then every output is blocked and input 0 holds 2,
       3 and then 4 cells in each of its VOQs. At each count an idle cell of
       line card 0 is turned into a data header for one VOQ, with a passing
       header check and a failing CRC-32, and a good cell to the same VOQ
       follows in the next slot. With 3 held, a cell beyond the credit
       follows the good cell in the slot after it, so that its word 0 can
       meet the good cell still in flight. The eight cells sent with 3 held are spread
       over 900 ns, in which the slots' phase against core_clk drifts by a
       whole core cycle. Then port 0's rx lanes fall silent (empty slots)
       while its line card withholds credit and every input sends to output
       0, and then line rate traffic resumes.
     - Exactly the damaged and overrun cells are lost, and the cells up to the
       first marker that heads all four lanes after the lane error (for a
       marker out of line, the marker where the error shows, so the period
       after it is kept). CRC_ERR, HDR_ERR, VOQ_DROP, LOST and
       LANE_ERR step as the specification says. A good cell behind a cell
       whose CRC-32 failed is stored and delivered with 2 or 3 cells held,
       and only the cells sent beyond the credit (the good cells with 4 held,
       and the cells right behind the good cells with 3 held) are dropped, so each
       VOQ of input 0 holds 3, 4 and 4 cells after the three counts. While
       port 0 is silent its egress goes on to exactly LC_CREDIT cells on the
       returned count of the
       last header, which starts with bit 7 clear. The line card holds four
       credits per VOQ again once the sent counts have come round, and the
       throughput over the last 20 us is at least 99%. With every counter
       above 0 and read at its count, a write to each leaves all 56 at their
       counts.
   * - apb
     - Every register and counter, each counter driven by its event. Writes
       and events in the same cycle, reads and events in the same cycle, and
       addresses outside the map. Back-to-back transfers with ``apb_psel``
       held high, each a write and then at once a read of the same address
       (LC_CREDIT, a counter, ID, and an address outside the map).
     - Values as the interface document gives them (ID 32'h5842_0002),
       LC_CREDIT resetting to 32, writes to counters ignored while events
       meet them, counts exact as differences from bases read at rest, 0
       from unused addresses below 0x200 and ``apb_pslverr`` from 0x200 up.
       The read of a back-to-back pair returns what the write left (the value
       written, a counter's count, the ID for ID), and outside the map both
       transfers give ``apb_pslverr``.
   * - resync
     - Directed handshakes: an rx reset with a full VOQ behind a blocked output
       (S1), a tx reset while the line card holds cells (S1), a core reset
       with output 3 blocked while flagged cells arrive for a whole round trip
       (S3), a second reset during a handshake, and a tx reset within one loop
       time after a handshake ends.
     - Counts on both sides as the specification gives them. No VOQ overflows,
       the line card is never sent more than its credits, and every port
       returns to line rate.
   * - model
     - Every counterexample of the two Murphi models (credit messages with
       drops and resets, and the arbiter pipeline), replayed at the lanes on
       two inputs and two outputs. Each is a case file in tests/cases/.
     - The outcome that the specification gives for that sequence. The run
       fails if a listed case file is missing.
   * - test_mode
     - ``test_mode`` high and ``scan_en`` low from power-up, with test_clk at
       10 ns and every functional clock pin held low. The line cards' lane
       and tx clocks run at 10 ns, and uniform traffic follows the handshake.
     - The core, the APB bridge and every rx and tx clock root run on
       test_clk: every port locks and resynchronizes, the scoreboard rules
       hold, the tx lanes carry a marker every 257 test_clk cycles, and the
       counters match at the end.

Counters of release 1.1
-----------------------

The release 1.1 counters (32 bits, wrapping, never changed by an access, read
as they stood at the start of the access's core cycle) get a poll of all 56
counters through a workload that raises all seven kinds of event, described
in the testbench README (section Counters poll). Its checks:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - check
     - pass condition
   * - count at rest
     - each counter equals the bench's own count of its events since the last
       core reset, the sum of the differences read modulo 2^32, and the
       scoreboard's count
   * - every read
     - between the events logged 64 core cycles before it and 64 after it
   * - event in the cycle of the read
     - the read counts exactly the events before its cycle at the latency that
       explains the other reads of its reset period, and the event is counted
       by the next read
   * - event in the cycle of a write
     - the write changes nothing: the next read counts as every other read
   * - back-to-back accesses
     - two reads with ``apb_psel`` held high never go down and each counts at
       its own cycle; a write then a read returns the count
   * - core reset during a poll
     - a read across the reset that the requester sees by the fourth pclk
       edge after ``core_rst_n`` falls returns the count before the reset,
       within the 64-cycle window (up to three TX_CELLS and one event of each
       ingress kind may reach the pins after the pin fell); a later one
       waited for the reset and counts as a read after it; after the reset
       the counts and the bench's own count restart from 0

The run is ``+test=counters``, the twelfth of the top's list. It passes with
seeds 1 (the sign-off seed), 2 and 3. The latency from an event at the pins to
its counter is found per reset period, because a core reset relocks the
deskew and restarts the tx FIFOs. With one latency across the reset the run
had failed on seeds 1 and 3, although every count at rest and every sum of
differences was exact. With seed 1 the RX_CELLS reads fit 5 to 7 core
cycles before the reset and 8 to 11 after it.

The fault case ``tests/cases/counters_event_lost.patch`` drops an event that
reaches a counter in the cycle in which a read of that counter is applied,
and the counters run must fail with it on seeds 1, 2 and 3
(``tests/cases/counters_faults.sh``, ``make test-counters-faults``). It fails on seeds 1 and 2 and passes on
seed 3, where no read after the core reset met an event, so the fault
survives there and is listed as a miss.

Misses of this run:

* The same-cycle evidence is weak. No access met an event for certain on
  seeds 1, 2 or 3, and the named cases count as met only through accesses
  whose cycle lies within an event's latency bounds.
* A reset period with few reads of a group leaves its latency free (-64 to
  64 core cycles), so those reads are held only to the 64-cycle window and to
  the exact counts at rest.
* An event lost at a read before the core reset is lost with the reset, and
  shows only through the fitted latency of the later reads of that counter.
  The fault case escapes seed 3 for this reason. Moving the reset early in
  the poll was tried and not kept, because the run's LC_CREDIT write then
  met a poll access (no pready) or seed 3 failed its blocked output 5.
* The run used to write LC_CREDIT after its core reset while the poll went
  on, and both drove the APB requester in one cycle. The bus then carried
  the write, and the poll took the read data register's old value as its
  read. With the read data register no longer reset, seed 1 failed on it.
  The requester now serves its callers in turn, and the run leaves
  LC_CREDIT at its reset value of 32.
* The poll seldom completes a read within 40 ns of the core reset pin's
  fall: one or two reads on seeds 1, 3, 4 and 8, none on the other four of
  seeds 1 to 8. A register block whose read data register the core reset
  clears fails the run only on seeds 1 and 8, the seeds on which such a
  read had counted events before the reset. The read sweep of reset_core
  is the test of that case.
* Seed 5 fails the fit of the latency (one read of port 2 RX_CELLS after the
  core reset, one event short at the latency that explains the others).
  The previous bench failed seed 5 too, on port 0 TX_CELLS before the
  reset, so the fit, and not the slice, is taken to be at fault.
* No access met a LANE_ERR event.
* No run of the top's list reaches the carry from the lower 16 bits of a
  counter into its upper half, since 65,536 events on one counter take 526 us
  at line rate. The carry run below covers it outside the list.
* The mutant draw and coverage of release 1.1 come from the release run
  (README, Status); they were not run on their own before it.

The carry from the lower half of a counter into its upper half is left to a
run of its own, ``+test=carry``, because it needs 65,536 events on one
counter. It is a patch to the 1.1 bench (``tests/cases/counter_carry_bench.patch``),
applied by ``tests/cases/counter_carry.sh`` (``make test-counter-carry``) to a
copy, so that the bench of the release stays as sign-off ran it. Line card 0
sends 70,000 data cells at line rate to all eight outputs, port 0 RX_CELLS is
read in traffic on both sides of 65,536, and at rest it must equal the cells
sent (described in that patch's testbench README, section Counter carry).

Survivor 13 of the top's mutant draw at release 1.2 (12 at release 1.1) is in
this gap. It inverts bit 0 of the
constant in the upper half's increment in the register block, so the upper
half adds 0 and never counts. The carry run catches it: the script builds the
bench with Verilator on the RTL and on a copy with the mutant of
``tests/cases/counter_carry_mutant.patch`` and requires a pass and a fail.

The script with Verilator 5.046 (seed 1, cores 12 to 14) exited with status
0. On the RTL the run passed in 567 us of simulated time and 112.7 s of
processor time, with line card 0 sending a cell every 8.031 ns. The reads of
port 0 RX_CELLS were:

============ ============ ===========================
cells sent   read         difference from last read
============ ============ ===========================
65,000       0x0000FDE7   15,848
65,500       0x0000FFDC   501
65,560       0x00010018   60
66,000       0x000101CF   439
70,000, rest 0x00011170   2,000 (exactly 70,000 sent)
============ ============ ===========================

On the mutant the run failed at 527,743 ns on the read after 65,560 cells,
which returned 0x00000018, a difference of 4,294,901,820 from the read of
0x0000FFDC before it (95.4 s of processor time).

The carry run is not one of the twelve runs of the top's list, which is full,
and its processor time alone is more than twice the sign-off's bench time of
40 s. Only RX_CELLS of port 0 reaches the carry, and these are misses:

* TX_CELLS and the error counters never reach the carry in any run. An output
  would need all eight inputs sending to it, which was not run. One input
  alone sends to a single output only one cell every 48 ns (four VOQ credits
  over the loop), measured with ``+test=carry +carry_cells=3000
  +carry_outputs=08``.
* The carry into bit 16 is the only one checked. The upper half is read as 1
  and never as a larger value.

SRAM model and gated SRAM clocks
--------------------------------

Release 1.2 gates each SRAM's clocks on its accesses (plan, SRAM clock
gates), and the bench, locked for that release, cannot see what an SRAM's
read data does in a cycle without a read, since both buffers load read data
only on a registered read valid. A testbench of its own,
``tests/cases/sram_model_tb.sv`` (``make test-sram-model``, about 1 s), checks
two things against a reference memory:

* The SRAM model with free-running clocks and random reads, writes, masks
  and addresses over 6,128 cycles, with rclk and wclk rising together and a
  quarter cycle apart: read data changes only on an rclk edge with ren, to
  the word addressed, and a read of the word being written returns the old
  word.
* The buffer RAM with its four gates over 4,128 cycles of random enables:
  each SRAM clock pin rises exactly in the cycles whose enable is high, and
  only with core_clk's edge, and read data holds between reads.

A copy of the model whose read data follows every rclk edge
(``tests/cases/sram_model_read_without_ren.patch``) must fail the first part,
and does, at its first rclk edge without ren. Hand-made copies that write
without wen, return the new word on a collision, ignore the mask, hold a
gate's test enable high, enable a read gate by the write enable, or gate with
a plain AND also failed when the test was written; they are not kept as make
targets. The test runs without delays, so it sees neither the gates' timing
nor a late enable, the gates' test enable is never raised, and the buffer RAM
writes only whole words. Those rest on sign-off's timing, the chain flushes
and the bench.

Run times
---------

The sign-off bench check adds up the processor time of every run, whatever
runs in parallel. Sign-off allows twelve runs, and release 1.0's list had
twelve, so reset_core now makes the checks of reset_apb after its second
core reset, which saves reset_apb's power-up and its 1.5 us of warm-up, and
the counters run takes the freed place. No wait or loop count was
shortened. Before the change, on the 1.1 RTL, the twelve runs took 37.5 s
(``signoff run --only lock,design,bench`` on four cores). With the merge and
the counters run they took 38.9 s on a quiet machine, all passing with a
throughput of 99.32%:

========== ======= ========== =======
run        time, s run        time, s
========== ======= ========== =======
workload   11.4    reset_rx   2.6
model      3.8     reset_core 2.6
errors     3.7     apb        2.4
skew       3.2     hotspot    2.3
counters   2.8     reset_tx   2.0
test_mode  0.6     reset_tx 5 1.7
========== ======= ========== =======

A rerun of the same bench on a loaded machine gave 44.7 s, every run 10% to
50% slower. The same bench read 41.1 s in sign-off run 8, 39.6 s in sign-off
run 10 (the release run of 1.1), and 45 s in CI at commit af6e23c, where it
runs beside the mutant draw and coverage. The bench time is therefore under
40 s only on a quiet machine, and its margin is smaller than the scatter
between runs: the release run met the aim, but it is not held reliably, and
this stands as a weakness.

The cases for the faults at the ports (a good cell behind a CRC-32 error in
errors, reads met by a core reset in reset_core, presetn during a waiting
write in reset_apb) lengthen the twelve runs from 273 us to 284 us of
simulated time: errors from 23 to 28 us and reset_core from 15 to 21 us. On
a loaded machine ``signoff run signoff/xbar_top.toml --only bench -j 3`` read
38.8 s with them, and 49.9 s for the bench before them under a heavier load,
so these two figures show the load rather than the bench. The partition's
list (``signoff/xbar_port.toml``) read 35.9 s. Scaled by the simulated time,
the 31.8 s of sign-off run 12 becomes about 33 s.

Scoreboard
----------

The scoreboard keeps, for every flow, the sequence numbers sent and those
received. A run passes only if these rules hold:

* No cell is lost, duplicated or reordered within its flow, except for the
  losses below.
* The only losses are those the specification lists for the events that the
  run caused: the damaged cells, the overrun cells, the cells between a lane
  error and the first marker that heads all four lanes after it, and for
  each reset the cells in its row of the
  reset table. A loss may not be followed later by the lost cell.
* A cell within two synchronizer cycles of a reset edge may be carried or
  lost, and the scoreboard accepts either. Every other cell has one allowed
  outcome.
* Every carried cell arrives with its payload unchanged, the right source in
  its header, a good header check and a good CRC-32.
* At the end of every run the traffic stops and the bench waits until the
  slice drains. Every VOQ and output buffer is then empty, every arbiter
  counter is back at 32, every line card holds all four credits of every VOQ,
  and the egress has no cell outstanding. This shows that no credit was lost
  or created.
* The counters read over APB at the end equal the events the bench caused.

Assertions
----------

These assertions run in every run. The fixed latencies are checked without
contention, and the bench reports the largest value it saw. No assertion
watches ``apb_pready`` during a core reset. The read sweep of reset_core
checks it there, and only for the reads that it makes.

========================================================= ==========================
assertion                                                 bound
========================================================= ==========================
request at the arbiter to word 0 in the output buffer     at most 10 cycles (plan 6)
freed output cell to its credit counted                   at most 4 cycles
credit test and grant of one output                       1 cycle
arbiter credit counter                                    0 to 32
inputs on one output, transfers at one mux                at most one
``egr_valid`` after ``egr_take`` in cycle t               exactly t+3 to t+6
``egr_take``                                              at most one in 4 cycles
``ing_commit``                                            with or after word 3,
                                                          before the next word 0
ingress words while rx or core logic is in reset          none
``egr_take`` while tx or core logic is in reset           none
``apb_pready`` outside an access phase (at the pins)      never
deskew pop after the late lane's pointer leaves the       next core_clk edge
second synchronizer flop
Gray pointer change per step                              one bit
tx markers                                                all four lanes, every 257
                                                          lane cycles
========================================================= ==========================

Second review cases
-------------------

Each case of the second review has a directed check, placed in the run that
already sets up its conditions.

==== ============ ==============================================================
case run          directed check
==== ============ ==============================================================
S1   resync,      After an rx reset with VOQ 3 of port 0 full (received 9,
     reset_rx,    freed 5) the line card sets its sent count to 9 and sends
     reset_tx     nothing to output 3 until the stored cells leave. After a tx
                  reset the egress resumes from the line card's received count.
S2   reset_tx,    The reset edge is swept in 50 ps steps across the core_clk
     reset_rx     period around a take and a commit. The output buffer neither
                  skips nor repeats a cell, and the credits balance at the end.
S3   resync       After a core reset with output 3 blocked, flagged cells keep
                  reaching the line card for a round trip. At most four cells
                  ever reach VOQ 3 and VOQ_DROP stays 0.
S4   errors       A cell's destination is changed from 2 to 5 with a passing
                  header check and a failing CRC-32. Neither VOQ 2 nor VOQ 5
                  is freed by it, and the credit returns to VOQ 2 through a
                  later sent count.
S5   skew         At 20 ns of skew at depth 12, LANE_ERR stays 0 for the whole
                  run while no word is lost.
==== ============ ==============================================================

The RTL simulation shows the synchronizer's cycles but neither the 700 ps of
the pointer buses nor metastability. The Gray-bus delay table at both corners
covers the first, and the sign-off clock-domain crossing check confirms that
no reset or pointer crosses without its synchronizer.

Other checks
------------

A scan shift simulation through every chain and a short four-state
simulation, in which no control output is unknown after reset, run as
separate scripts. A mutant that survives the runs gets a sharper check in the
run that should have caught it, and the design is not changed to remove it.
A mutant that no pin of the slice can show is instead proved equal to the RTL
at the outputs of the smallest unit that holds all its readers. The mutation
is a patch in tests/cases, and the equivalence checker runs first, with ABC's
``pdr`` or Yosys's ``equiv`` passes standing in where it gives no answer. An
undecided proof counts as a survivor.

The bench's own new checks are each seen to fail once: the pready check and
the back-to-back read on a broken APB requester (tests/cases), and the 22 ns
skew check on the mutant it was written for. The broken requester no longer
builds with the bench, since it lacks the access times and the paired reads
that the counters run uses, so ``make bench-faults`` fails at its build and
those two checks are not seen to fail with the present bench. The slave's
own assertion on ``pready`` outside an access phase fires on a copy of the
RTL that holds ``pready`` one cycle past the access
(``tests/cases/apb_pready_after_access.patch``), at the first access of the
apb run.
