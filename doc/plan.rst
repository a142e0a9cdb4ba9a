Doubs-XBAR plan
===============

Doubs-XBAR is one plane of the switch fabric of our storage-network ASIC. The
slice connects eight line cards through a central crossbar, and the chip
carries two slices as parallel planes that know nothing of each other. Each
line card reaches the slice over four 32-bit lanes in each direction. The port
partition ``xbar_port``, placed eight times, deskews the lanes into a stream of
64-byte cells on the core clock and checks them. The top ``xbar_top`` stores
each cell in a virtual output queue (VOQ) of its input, and a central arbiter
grants it when its output buffer has room. The crossbar then moves it in four
core cycles, and the output port gives it a new header and CRC and stripes it
over four transmit lanes.

Flow control uses credits in three loops. The line card holds credits for the
VOQs, the slice holds credits for the line card's receive buffer, and the
arbiter holds credits for each output buffer. While every side keeps to its
credits no cell is ever dropped for lack of space. The pins, the cell format,
the header fields, the credit rules, the resynchronization and the registers
are fixed in the interface document, and we do not repeat
its tables here.

Rates
-----

================================ ================================ ====================================
quantity                         value                            from
================================ ================================ ====================================
core_clk                         1.125 GHz                        period 0.888 ns in the constraints
lane                             16 Gb/s                          32 bits at 500 MHz
port                             64 Gb/s                          four lanes, one 128-bit word a cycle
cell                             64 bytes                         four words, 16 lane words
line rate                        one cell per 8.03 ns             64 cells per 257 lane cycles
line rate in core cycles         9.04                             8.03 ns / 0.888 ns
crossbar transfer                4 core cycles                    one 128-bit word a cycle
speedup                          2.26                             9.04 / 4
one VOQ at uniform load          one cell per 72 cycles (64 ns)   8 x 9.04 cycles
================================ ================================ ====================================

Lanes and cells
---------------

Lane L carries bits [32L+31:32L] of each 128-bit word, so a cell takes four
lane cycles. The transmitter sends a marker on all four lanes in one lane
cycle and then 64 cell slots of four lane cycles each, and repeats. The marker
period is therefore 257 lane cycles. A slot holds either a whole cell, with
valid high, or four idle cycles. The receiver writes every valid word and
every marker of a lane into that lane's FIFO and skips idle cycles, so the
four FIFOs stay aligned word for word, and it locks when a marker heads all
four.

We chose 257 rather than 256 because a marker every 256 cycles leaves 255
cycles between markers. That is 63 slots and three cycles that can hold no
cell, so a port could never carry more than 63 of the 63.75 cells that fit
(98.8%), and the 99% throughput target would be out of reach. With 257 no
cycle is lost, and the lanes carry 64 cells of 512 bits every 514 ns, which is
63.75 Gb/s of cells.

The header is bits [63:0] of word 0 and the CRC-32 is bits [127:96] of word 3.
The field layout of both headers, the CRC-32 and the CRC-8 header check are
defined in the interface document. The header from the line card carries the
destination, the cumulative count of cells sent to one destination (a
different one in each cell, in rotation), and the line card's cumulative
returned and received counts for the egress. The header to the line card
carries the source, the eight cumulative freed counts of this port's VOQs and
the egress's cumulative sent count. The payload of a data cell passes through
unchanged. A side with no data cell to send sends an idle cell, so credits
keep moving when there is no traffic.

Data path
---------

A cell enters at the lane pins. Each lane has an input register at the pins
and a lane FIFO of DESKEW_DEPTH words of 33 bits, which holds the data and a
marker flag. The depth was planned at 8, with 6 to 12 accepted, and is 12 (see
Partition size). The deskew, on core_clk, pops
the four lanes together as one 128-bit word. The ingress computes the CRC-32
and the header check at 128 bits a cycle, keeps the VOQ accounting, writes the
cell's words into the input buffer and commits the cell after its last word.

Each input buffer and each output buffer is two 128x64 two-port SRAMs side by
side, 128 words of 128 bits, which is 32 cells. The input buffer holds eight
static VOQs of four cells, addressed by VOQ, slot and word. The output buffer
is a FIFO of 32 cells. All 32 SRAMs sit in the top, so the partition has no
macro.

The egress takes a cell from its output buffer when the line card has credit
and the tx FIFO has room for a whole cell. It rewrites the header with the
source port, the freed counts and its sent count, adds the CRC-32, and writes
the tx FIFO (four cells of four 128-bit words). The tx lanes read the FIFO on
tx_clk, start a cell in a slot only if a whole cell is there, and insert the
markers. A FIFO entry is freed only after the cell's last word has left on the
lanes and the read pointer has crossed back, about 18 ns, so the planned two
cells (8 words) carried only 67% of line rate, and four carry all of it. The
egress writes an idle cell only when the tx FIFO holds less than one cell, so
a freed count never waits behind queued idle cells.

Arbitration and pipeline
~~~~~~~~~~~~~~~~~~~~~~~~

Each output has a credit counter (0 to 32, reset 32), a reservation and an
8-way round-robin grant. The credit test and the grant take one cycle, and the
grant takes the credit and reserves the output at once. Each input accepts one
of its grants the next cycle, also round robin, and a declined grant gives its
credit and reservation back. Grant and accept overlap the last two cycles of
the transfer in progress, so transfers to one output run back to back every
four cycles. Taking the credit at the grant matters: if it were taken at the
accept, an output with one credit left could grant two inputs in successive
cycles and receive a 33rd cell.

An input requests only while it is free to accept in the next cycle, that is
while it holds no grant and is not starting or reading a cell. The model
checker found that an input busy with back-to-back transfers to one output,
if it kept requesting, could take every grant of another output and decline
it, and since the round-robin pointer moves only on an accept, that output's
other inputs would wait for ever.

===== ==================================================== ================
cycle step                                                 place
===== ==================================================== ================
0     request (VOQ holds a cell not yet granted)           input buffer
1     grant registered, credit taken, output reserved      arbiter, centre
2     accept registered, head address to the SRAM          input buffer
3     word 0 read and registered next to the SRAM          input buffer
4     word 0 on the broadcast bus, registered              band centre line
5     8:1 mux registered, source port written into [5:3]   output buffer
6     word 0 written into the output buffer                output buffer
===== ==================================================== ================

============================================== ========= ========
fixed latency                                   planned   limit
============================================== ========= ========
request to word 0 in the output buffer          6 cycles  10
freed output cell to its credit counted         4 cycles  4
credit test and grant of one output             1 cycle   1
============================================== ========= ========

The four cycles left under the limit of 10 are kept for wire. If placement
shows that the broadcast bus (about 390 um from the westmost input to the
eastmost output) does not fit in one cycle, we add a register stage there.

The internal credit loop runs from the grant to the credit's return. The last
word is written in cycle 9. The egress can take the cell in cycle 10 or 11,
reads its last word about four cycles later, and the credit is counted at most
four cycles after that, so the loop is about 20 cycles, or 18 ns. An output
drains one cell per 9.04 cycles, so about two of its 32 credits are in the
loop at any time, and the rest absorb the bursts that a speedup of 2.26 lets
in.

Credit loops
------------

Every credit is a cumulative count, so a lost or repeated header never loses
or creates a credit. The next good header simply carries the newer count.

For VOQ d of a port, the line card counts the cells it sent and keeps the
last freed count it received, and it may send while it has fewer than four
cells outstanding. The slice counts ``received[d]`` and ``freed[d]`` and sends
the eight freed counts in every egress header. A slot is freed when its cell
has left the VOQ, or at once when a cell is dropped for a full VOQ.

Each ingress header also carries the line card's cumulative sent count for one
destination. Because the link keeps order, a sent count ahead of
``received[d]`` means that cells were lost on the way (a CRC failure, a header
check failure, a lane error). The ingress then advances ``received[d]`` and
``freed[d]`` by the gap, so the line card gets those credits back. For
example, if the line card has sent 12 cells to VOQ 5 and the slice has
received 11 because one failed its CRC-32, the next good header whose sent
count is for destination 5 says 12, and freed[5] moves on by one.

For the egress, the slice counts the data cells it sent, the line card
returns its cumulative freed count in every ingress header, and the egress
sends a data cell only while fewer than LC_CREDIT cells are outstanding.

VOQ loop budget
~~~~~~~~~~~~~~~

A VOQ credit is away from the line card for one loop, from the line card
sending a cell to its receiving the header that frees the slot. At uniform
load a VOQ gets one cell per 64.3 ns (72 core cycles). Four credits carry that
rate over a loop of up to 257 ns, but random traffic bunches, and freed
credits often ride together in one header. We therefore keep one credit
spare and budget the loop at three cells, 3 x 64.3 ns, rounded to 192 ns.

The slice's share runs from a cell's first word at the rx pins to the last
word of the egress cell whose header frees its slot. At 20 ns of lane skew,
the most that depth 12 takes, it is 76 ns on average for a lone cell and 90
ns at most (run voq_loop_1, means below):

============================================================ =======
step in the slice                                             ns
============================================================ =======
deskew, two lane cycles from the pins plus 20 ns of skew      26
rest of the cell's words, CRC-32 check and commit             9
arbitration and transfer until the last word leaves the VOQ   7
header wait for the next egress cell                          13
tx FIFO write and its crossing                                12
slot start or marker, and the cell's four lane cycles         9
total                                                         76
============================================================ =======

The header wait is the long step at light load. The egress writes an idle
cell only when its tx FIFO holds less than one cell, and an entry is freed
about 18 ns after its cell leaves, so only one egress slot in three carries
a header and a freed count waits up to about 27 ns for one.

The line card gets about 125 ns, measured from the last word of an egress
cell at the tx pins to the first word, at the rx pins, of the cell that uses
its credit. That covers its PHYs, the link in both directions, its CRC check
and its choice of the next cell. The bench's line card model takes exactly
that share. The loop is then 201 ns on average and 215 ns at most, 9 to 23 ns
over the three-credit budget. That time comes out of the spare credit, which
keeps 56 ns of its 64 ns on average and 42 ns at worst for arbitration waits
under contention.

One consequence must be stated plainly. A single flow, from one input to one
output with no other traffic, can have only four cells in its loop, so it
gets one cell per 50 ns on the average loop (54 ns on the longest), about a
sixth of line rate. The line rate guarantee holds for traffic spread over the
outputs, as uniform random traffic is.

Egress credits
~~~~~~~~~~~~~~

The egress loop runs from the egress sending a data cell to its seeing the
returned count that frees it. Its slice share is the tx side (about 23 ns)
plus the rx side up to the commit (35 ns at 20 ns of lane skew, run
voq_loop_1). With the line card at the same 125 ns the loop is about 183 ns,
which at one cell per 8.03 ns holds 23 cells. LC_CREDIT must therefore be at
least 24 for line rate with one credit spare. Its reset
value is 32, which covers a loop of 257 ns. A line card with a smaller buffer
has its credits written before traffic starts. The bench's line card model
offers 32.

Throughput and speedup
----------------------

A port sends one cell per 9.04 core cycles and the crossbar moves one in 4, so
the fabric needs only 44% of its capacity at full load. The thesis chapter
"Switch Fabric Performance" (section 6.3, The Crossbar Switch Fabric) gives the
saturation throughput of an input-queued crossbar with a single FIFO per input
as 2 - sqrt(2), about 58.6%, for large switches, limited by head-of-line
blocking. Even that figure is above the 44% we need, and our VOQs remove
head-of-line blocking at the inputs, so the crossbar does not limit line rate.

"Performance Analysis of Storage Area Network Switches" (section III-C,
Performance under uniform traffic) studies a crossbar with per-output credits
managed by a central arbiter. It finds that an internal speedup of 2 gives
nearly full throughput and that more speedup improves it by about 1% only,
and that throughput depends on enough credits to cover the credit loop delay.
We take both results. The speedup of 2.26 comes from the four-cycle transfer,
and the credits of each loop are sized to that loop above.

The throughput target is checked by the workload run, which prints the lowest
port figure over both directions (see the test plan).

Over eight seeds of the workload (5 us of warm-up and a 60 us window, run
function_closure) the figure lies between 99.32% and 99.68%, a spread of 0.36
points, so every seed meets the goal of 99% with at least 0.32 points to
spare. The inputs carry 100.0% on every seed. Each figure is set by one
output, and outputs stay idle in 0.17% of their slots (813 of 478,128 over
all seeds and ports).

The bench's idle-slot counts place the cause. At an idle output slot the line
card's buffer was never full, so egress credit holds no output back. Nor was
the slice empty for that output: it held 6.7 of its cells on average between
the rx and tx pins, against 25.7 over all slots, and only 2 idle slots found
none. Those few cells are the ones still crossing the lanes, the VOQ and the
crossbar, so an output idles when its queue in the slice has run down to the
cells in flight. At that moment fewer inputs lack VOQ credit for the output
(1.6 of 8) than on average (2.7), so the credit loop does not starve it. What
remains is the random walk of the load offered to each output. Every input
sends at line rate, but it picks its destination at random among those it
holds credit for, so the arrivals for one output run ahead of or behind its
line rate. The four credits of each VOQ cap the slice's backlog for an output
at 32 cells, and a run of short arrivals longer than that backlog empties the
queue for a slot.

Lane deskew timing
------------------

The PHY cannot be stalled, so a lane FIFO's write side never waits. Each lane
has its own recovered clock at 500 MHz, with any phase, and the lanes of a
port arrive with up to (DESKEW_DEPTH - 2) x 2 ns of skew, which is 12 ns at
the planned depth of 8 and 20 ns at the depth of 12 that we build. The example
below uses depth 8.

The hazard is the early lane. It writes word n at time 0 and reuses that entry
for word n + 8 at 16 ns. The late lane writes its word n at up to 12 ns, and
the deskew must pop all four words before 16 ns. The two spare words of depth
give exactly 4 ns for that, and the pop must come within these 4 ns of the
late lane's write:

=============================================================== ========
step after the late lane's write                                  ns
=============================================================== ========
write pointer flop, clock to output                              0.1
Gray pointer bus to core_clk, at most                            0.7
phase until the first synchronizer flop samples, at most          0.888
second synchronizer flop                                          0.888
pop, on the edge after the second flop                           0.888
total                                                            3.5
=============================================================== ========

The margin is 0.5 ns. It holds only if the deskew decides lock and every pop
from the second synchronizer flop's output and its own registered read
pointer, with no further register, so that the pop happens on the very next
edge. A registered lock decision adds one cycle (4.4 ns in all) and the early
lane's marker is overwritten before it is popped. After the first pop every
later pop keeps the same schedule, because each waits only for the late lane.

In general the pop comes at most 3.5 ns after the late write and the early
entry is reused 2 x DESKEW_DEPTH ns after the early write, so the skew must
stay below 2 x DESKEW_DEPTH - 3.5 ns. We state the tolerance as
(DESKEW_DEPTH - 2) x 2 ns, which is 8 ns at depth 6, 12 ns at 8 and 20 ns at
12, each with 0.5 ns of margin.

FIFO data is read through a mux that the read pointer selects, and needs no
synchronizer of its own. It is written on the same edge as the pointer that
announces it and is read only after that pointer has passed both synchronizer
flops. We hold its paths to the same 700 ps as the pointer buses.

Lane overflow is detected at the pop, on core_clk. The deskew flags a lane
(``stat_lane_error``) when its synchronized write pointer is more than
DESKEW_DEPTH ahead of its read pointer, since that entry was overwritten
before it was read. We do not use the read pointer that returns to the rx
clock for this. It crosses the 700 ps bus and two rx_clk flops (up to 4 ns),
so a write at 16 ns sees only pops made before about 11 to 13 ns. At a legal
skew of 10 ns or more the write side would see a full FIFO on every word
although nothing is lost. Skew beyond the tolerance shows up as lane errors
and loss of lock, because the early lane's marker is overwritten before the
late lane's arrives. Just beyond it the flag can come late. At depth 12 and
22 ns of skew the bench saw the early lane's entry overwritten one word before
its synchronized pointer showed it, so the damaged words passed the pop
unflagged. They failed the CRC-32 or the header check and were dropped and
counted there, and the next marker counted the lane error. No damaged cell is
stored, but the overflow flag itself is exact only from about 24 ns.

Before lock, a lane whose head is data is popped alone, and a lane whose head
is a marker waits for the others. If a reset ends between the early and the
late lane's markers, the late lane waits at a marker that the early lane has
already passed, is overrun, and is then popped on to its next marker, so the
port locks one marker period (514 ns) later. Such an overrun is not an error,
and lane errors are therefore counted only while the port is locked.

Errors
------

The ingress decides about a cell at its end, once the CRC-32 is known. A cell
whose CRC-32 fails is dropped and counted, and its whole header is ignored,
including the destination and the credit fields, even when the header check
passes. A burst error can change the destination and still pass the 8-bit
check (about one such error in 256). If we freed a slot of that wrong VOQ, its
freed count would stay one ahead for good, and the line card would see five
credits for four slots. The credit of the lost cell comes back through the
sent count of a later good header instead.

A cell whose header check fails is dropped and counted, and its header is
ignored in the same way.

A data cell for a full VOQ, from a line card that ignored its credits, is
dropped and counted, and its slot is reported freed at once, so the line card
loses no credit. The ingress makes this test with the counts as they stand at
the cell's word 0, and the outcome holds even if a slot frees before the end
of the cell. A well-behaved line card never meets a full VOQ, because the
slice's view of a VOQ is never fuller than the line card's.

A lane error (an overflow, or markers that do not head all four lanes
together) drops lock. The partial cell and the cells up to the next marker are
lost, and their credits come back through later sent counts. The port locks
again at the first marker that heads all four lanes. For markers out of line
that is the marker where the error shows, so the period after it is kept. The sent-count
gap can never exceed four, because a line card never has more than four cells
outstanding for one VOQ.

==================== ======================================= ==================
event                cells lost                              counted in
==================== ======================================= ==================
CRC-32 failure       that cell                               CRC_ERR, then LOST
header check failure that cell                               HDR_ERR, then LOST
full VOQ             that cell                               VOQ_DROP
lane error           partial cell, cells until the next      LANE_ERR, then LOST
                     marker
==================== ======================================= ==================

LOST counts one event per sent-count gap, whatever its size.

Resets
------

Every reset pin is active low and asynchronous at the pin. Inside, each clock
domain takes each reset that it uses through its own two-flop synchronizer,
and its flops use the result as a synchronous reset, since no ASAP7 scan flop
has an asynchronous clear. The synchronizer delays the assertion as well as
the release. A reset that reached a live domain unsynchronized would arrive
as ordinary data inside some flops' setup window. A word counter and a request
flop of the egress could then disagree, or the read pointer of the output
buffer, which a tx reset does not clear, could take half an increment and
skip or repeat cells until the next core reset. With a synchronized assertion
all the flops of a domain enter and leave reset on the same edge.

An asynchronous FIFO is reset whenever either of its sides is. Each side takes
the other side's reset through its own synchronizer and combines the
synchronized outputs with its own, so raw resets are never combined in front
of a synchronizer. A reset pin is held low for at least 20 ns (``presetn`` 40
ns), which lets every domain that it reaches, and both sides of every FIFO,
see it, so no reset is stretched inside. The core reset is synchronized once
at the top, pipelined through two more flops near each partition, and
synchronized again into each partition's rx and tx domains.

No interface accepts a transfer while the logic behind it is in reset. The
ingress stores no cell, the egress takes no cell from its output buffer, and
an APB access waits with ``apb_pready`` low while the core logic is in reset.
The bridge leaves one window. The register block enters reset at most six
core cycles (5.3 ns) after ``core_rst_n`` falls, and an access that it
applied and acknowledged just before that is still seen by the pclk side's
synchronizer, which raises ``apb_pready`` two pclk cycles later. Such an
access therefore has ``apb_pready`` high by the third pclk edge after the pin
falls and completes at the fourth, within 40 ns. A read then returns the value from before the reset, because the
read data register has no reset and is loaded only by a read, and a write
has been applied and then cleared by the reset. Every other access waits
and completes after the reset.

What each reset does alone
~~~~~~~~~~~~~~~~~~~~~~~~~~

================ ================================================ ==========================================
reset            clears                                           cells lost (none counted)
================ ================================================ ==========================================
core_rst_n       all core_clk state and both sides of every FIFO, every cell in the slice, cells cut short
                 then every port resynchronizes                   at the tx pins, and data cells that reach
                                                                  an ingress before its handshake ends
pN_rx_rst_n      port N's lanes, lane FIFOs, deskew lock and      port N's cells on its lanes and in its
                 partial cell. VOQs and credit counts are kept.   lane FIFOs, its partial cell, and its data
                 Port N resynchronizes.                           cells before the handshake ends
pN_tx_rst_n      port N's tx FIFO, tx lanes and egress state.     the cell that the egress had taken, the
                 The output buffer keeps its cells. Port N        cells in the tx FIFO and on the lanes, and
                 resynchronizes.                                  port N's data cells before the handshake
                                                                  ends
presetn          the pclk side of the APB bridge. An access in    none
                 progress is abandoned. Registers and counters
                 keep their values.
================ ================================================ ==========================================

A cell within the two synchronizer cycles of a reset's edge may be carried or
lost. Every other cell has the outcome in the table. The tx lanes send idle
cycles while in reset and restart with a marker. An rx reset leaves the other
ports untouched, and so does a tx reset.

Resynchronization
~~~~~~~~~~~~~~~~~

A core reset clears the slice's counts while the line card keeps its own, and
an rx or tx reset loses cells that one side has counted and the other has
not. Each of them starts a resynchronization of the port, which is a full
handshake with the line card before any data cell moves. The steps are in
the interface document. In short, the slice sends only flagged idle cells with
its true freed counts in the header and its received counts in the payload,
the line card sets its sent counts to the slice's received counts and echoes
with flagged idle cells carrying its own received and returned counts, and
the egress restarts from those. Each sender thus restarts its sent count from
the receiver's received count, and not from the freed count.

The received counts matter when cells are still stored. Take output 3
blocked and port 0's VOQ 3 full, with received 9 and freed 5, and pulse port
0's rx reset, which keeps the VOQ. If the line card restarted from the freed
count it would set sent to 5 and see four free slots where there are none.
Its next four cells would be dropped and reported freed, and when the old
cells finally left, the line card would hold eight credits for four slots.
With the received count it sets sent to 9 and has no credit until the stored
cells leave, which is correct. The egress has the same need, since the line
card's buffer can still hold cells when the slice's tx side resets.

The handshake is full because flagged cells keep arriving for a round trip
after the first. After a core reset every count is 0. If the line card went
back to data after the first flagged cell, it could send four cells to the
blocked output 3, and the next flagged cell, still saying freed 0, would set
its sent count back to 0 and invite four more. In the handshake the line card
sends no data until it receives an unflagged header, so repeated flagged cells
find its counts unchanged, and the ingress takes data only from unflagged
cells after the echo.

The echo itself can be stale. After a handshake the line card goes on
sending flagged cells for one round trip, until our first unflagged header
reaches it. If a tx reset starts a new resync within that round trip, one of
those old flagged cells would be taken as the new echo, and the egress would
restart from a received count that misses the data cells the line card got
in between. So the slice accepts an echo only once 1,024 core cycles (910 ns)
have passed since the reset was released. The line card answers a resync cell
within 500 ns, so every flagged cell of an earlier handshake has arrived by
then, and any flagged cell after it answers the new resync. The wait costs
about a microsecond per reset, which is nothing next to the reset itself.

Clocks, modes and crossings
---------------------------

All clocks are asynchronous to each other.

============== ========= =================================== ==================================
clock          period    source                              domain
============== ========= =================================== ==================================
core_clk       0.888 ns  pin at the southwest corner         top, partition core logic, SRAMs
pN_rxL_clk     2.0 ns    PHY, four per port, any phase       lane input, lane FIFO write side
pN_tx_clk      2.0 ns    PHY transmit PLL                    tx FIFO read side, tx lanes
pclk           10 ns     pin at the southwest corner         APB
test_clk       10 ns     pin at the southwest corner         every flop in scan shift
============== ========= =================================== ==================================

There are two modes. In ``func`` the test inputs are low. In ``shift``,
``test_mode`` and ``scan_en`` are high and every clock root is muxed to
test_clk. The muxes for core_clk and pclk sit at the southwest corner, and
those for the rx and tx clocks at each partition's pins. The slice has 20 scan
chains, two through each partition and four through the top.

The chains are stitched once the clock trees stand. Each chain keeps the flops
of one clock branch (a clock gate's output or a leaf of the tree) together and
goes from branch to branch by place. A link inside a branch shares its whole
clock path, so the timer's on-chip variation cancels on it and it needs no
hold buffer, while a link between two branches pays the variation on the part
that they don't share. A chain changes clock domain only through a lockup flop
on the falling edge, which gives the next domain half a shift cycle of hold.
A link inside a branch still holds by only about 21 ps at the fast corner,
against the 20 ps that the layout's repair keeps in hand for the estimates of
func paths. On paths that only shift has, the top's repair therefore aims at
12 ps and pads no end that already meets its margin, while sign-off keeps the
constraints' 8 ps of hold uncertainty.

While shifting, a partition takes test_clk at two pins. Its core registers
take it at the core_clk pin, behind the top's test mux and core_clk trunk, and
its lane and tx registers at the test_clk pin, behind the partition's own lane
and tx muxes. The partition is built and signed off with both pins as one
clock, so the top must deliver them alike. Its test_clk trunk therefore starts
with a copy of the core_clk test mux, wired to pass test_clk, and is otherwise
built like core_clk's. A port buffer on test_clk feeds both muxes and the
copy, as core_clk's and pclk's do theirs. Without the copy, test_clk reached the partitions 27 ps
(fast) to 45 ps (slow) early, the mux's own delay, and flat timing in shift
missed hold by 24 ps. With it the two pins' latest arrivals agree within 2 ps
at both corners.

Two trunks that share no buffer still differ in the timer's eyes. Each takes
5% on-chip variation, about 23 ps over the two at the fast corner, and the
mux's two test inputs give each trunk an early and a late arc 13 to 20 ps
apart. A path between the two pins loses about 40 ps of hold against its
slack in the partition alone, and no balance at the top removes that. Such
paths are exactly the func crossings: the Gray pointers into their
synchronizers, the FIFO entries and words read across, and the resets into
their synchronizers. While shifting, ``scan_en`` is high by the mode's
definition, and the chain trace proves that every scan flop's SE follows
``scan_en``, so no flop takes its D input and these D hold checks mean
nothing. The partition's shift constraints cut them, as the func constraints
already do, and chain links stay timed. A window of 45 ps on the core_clk pin
in the partition's shift constraints was tried first. It also moved the port
budgets' reference register, padded every lane input and ``scan_in`` with
hold buffers (2,200 more a partition) and broke the top's setup at
``scan_in`` by 72 ps, so it was dropped.

Each port has five asynchronous FIFOs (four lane FIFOs and the tx FIFO). The
tx FIFO has a Gray write pointer into tx_clk and a Gray read pointer back into
core_clk. A lane FIFO has only its Gray write pointer into core_clk, because
its write side never waits and its overflow is judged at the pop (S5 in the
design review), so no read pointer needs to go back. That makes six pointer
buses a port and 48 in the slice. The requirements count 80, which included
the 32 lane read pointers that the first plan used for the overflow flag.
Every pointer that crosses is Gray-coded. A pointer counts modulo twice the
depth. For an even
depth that is not a power of two we use the centre slice of the reflected Gray
code, so the wrap also changes one bit. Each pointer bus has a data path of at
most 700 ps, clock latency excluded, at both corners, and a hold false path.
Its bit-to-bit skew must stay within 150 ps, well under the fastest pointer
update (one core cycle, 0.888 ns), so a synchronizer never samples two
increments mixed. Our own script reports the delay and skew of every bus at
both corners. The only other crossings are the reset synchronizers and the
APB bridge's request and acknowledge handshake, which passes through two-flop
synchronizers in both directions and holds the data steady while it crosses.

Floorplan
---------

The die is a 2:1 rectangle. Ports 0 to 3 sit west to east along the north
edge and ports 4 to 7 along the south edge. The northern partitions are
mirrored about the x axis, so every partition has its lane pins on the die
edge and its core-side pins facing the centre, and the west-to-east order of
the lanes is the same on both edges. Between the two rows lies the central
band with the SRAMs, the crossbar and the arbiter. core_clk, pclk, test_clk,
the APB and the test pins enter at the southwest corner, on the west edge
beside port 4, and run up the west channel to the band.

Lane pins sit in PHY order along the outer edge (rx lanes 0 to 3, then tx
lanes 0 to 3), with each lane's clock in the middle of its 33 bits. That is
269 pins on a 116 um edge, one per 0.43 um. The core-side pins (about 300, the
two 128-bit cell buses among them) sit on the inner edge above or below the
port's own SRAMs.

A lane strip of 4.32 um separates each partition from the die edge. Its six
outer rows hold a buffer for every lane port, right between the top's pin and
the partition's pin, and the rest is the rows' keep-out from the partition.
The scan ports of the partitions' chains sit on the outer edge in the channel
west of their partition, and those of the top's own four chains on the west
edge beside the band, one pair for each quarter of the band's rows.

Partition size
~~~~~~~~~~~~~~

The partition was planned at about 26,000 cells of about 0.15 um2, which is
3,900 um2. At 58% utilization that needs 6,720 um2, so the plan had 116 by
58 um. The deskew depth moves the size most, since each word of depth adds 33
flops to each of the four lane FIFOs, so the depth was to be set between 6
and 12 to come nearest the planned size.

The first synthesis corrected these figures (runs/cell_counts.rst). At depth 8
the partition came to about 15,000 cells, and at depth 12 with the four-cell
tx FIFO to 20,100, so we build depth 12 and the partition stays about a
quarter under its estimate. It is not padded. The top has 23,099 cells of its
own against the 18,000 planned, mostly the 3,072 crossbar data flops and the
counters, so the slice is about 184,000 cells after synthesis against the
planned 226,000. The partition outline first followed from the synthesized
area at 58% (110.3 by 56.7 um), and the routed partition then measured 63.9%,
because scan flops, repair, hold buffers and the clock trees add about 10% to
the area. The outline is now sized from the scan netlist's area grown by 1.11,
which gives 116.2 by 59.4 um and 57.4% after routing (runs/xbar_port_signoff.rst).
That outline, 6,903 um2, and the top's 522.7 by 261.4 um, 136,618 um2, are
now goals of sign-off, at most 6,950 and 137,500 um2, and a later layout must
stay inside them.

The locked sizes, 52,000 cells for the partition and 36,000 for the top, are
twice the estimates above. They are ceilings and not estimates, because
synthesis settings alone move a count by about half, and sign-off holds the
synthesized count to 1.5 times the locked size. Both levels come out far
below it.

Central band
~~~~~~~~~~~~

Each SRAM is 8.36 um wide and 33.6 um tall, with all its signal pins on M4
along one 33.6 um edge. Turned by 90 degrees to face the centre it would be
33.6 um wide, and four per port would not fit under a 116 um partition. We
keep them upright. The two SRAMs of a buffer are placed as a pair, one R0 and
one MY, with their pin edges facing each other across a channel of about 10 um
that holds the buffer's registers. A pair is 2 x 8.36 + 10 = 26.7 um wide, and
a port's input and output pairs with their halos take about 60 um of the
partition's 116 um. The north row of the band holds the SRAMs of ports 0 to 3,
each below its partition, and the south row those of ports 4 to 7.

Along the band's centre line run the eight broadcast buses, 8 x 128 = 1,024
wires, with the broadcast registers, the crossbar muxes and their registers
beneath them, and the arbiter at the middle of the die. The buses run east to
west, so they use the horizontal layers M4 and M6. At half their tracks (96 nm
per wire on M4, 128 nm on M6) they need 1024 / (1/0.096 + 1/0.128) = 56 um of
band height. Over the SRAMs, which block M1 to M4, M6 alone would need
1024 x 0.128 = 131 um, so the buses run between the SRAM rows and never over
them. The band is then 2 x (33.6 + 6 um of halo) + 56 um = 135 um, about 140
um with room for the rows of registers and muxes.

Die size
~~~~~~~~

================================ ========================================= =========
item                             derivation                                um
================================ ========================================= =========
die width                        4 x 116 + 5 channels of 12                524
die height                       2 x 58 + band 140 + two gaps of 3         262
channel between partitions       at most                                   12
band height                      2 x 39.6 + 56, with margin                140
SRAMs per port                   two pairs of 26.7 with halos              60
================================ ========================================= =========

The die is about 524 by 262 um, and as built 522.7 by 261.4 um, with
channels of 11.6 um and 49.4 um of band between the SRAM rows for the buses
(57% of its M4 and M6 tracks). The top's logic is small against the band,
whose height is set by the bus wiring, not by cell area. Partitions route
signals on M2 to M6 and the top on M2 to M7.

Power grid
----------

Each partition has M1 and M2 rails under its rows and M5 and M6 straps over
its whole area, and its power pins are its M6 straps. The top's mesh is M8
and M9, laid through the bump positions, which are given to sign-off as the
power sources, and it joins each partition's M6 straps from M8 through M7. In
the band, M5 and M6 straps cross the SRAMs and connect their M4 supply pins.

Static drop is limited to 3% per rail, shared as 1% inside the partition and
2% in the top, because the two drops add. At 0.7 V that is 7 mV and 14 mV.
Each SRAM counts 2 mW (2.9 mA at 0.7 V), and a port's four SRAMs draw about
11 mA from a patch of about 60 by 34 um, the densest load in the band. The
logic's power comes from the workload run's activity. Strap widths and pitches
are planned estimates, and the first drop analysis sets them.

A row beside an SRAM ends at the SRAM's halo, and its rails past the last M5
strap are fed from one side only. In a pair's channel one strap pair serves
the whole 8.6 um width. Clock buffers switch every cycle, so none stands more
than 1 um past such a strap: after the tree the flow moves each one onto it,
the SRAMs' clock drivers included. Top sign-off run 6 failed at 2.28% on VSS
with two leaf buffers 5 um past a channel's strap. Clock gates stay where the
tree puts them.

Clock tree
----------

core_clk enters at the southwest corner and must reach the far partition, port
3 at the northeast, within 600 ps. The path runs up the west channel to the
band's centre line (about 130 um), along it to the middle of the die (260 um)
and out to port 3's core_clk pin (about 190 um east and 70 um north), about
650 um in all. We tap every partition's pin at the same delay from the middle
of the die, and the partitions' trees are identical, so the far partition sets
the insertion delay for all of them.

====================================================================== ==========
segment                                                                 ps
====================================================================== ==========
test mux and root buffer at the corner                                  40
trunk, 650 um on M5 to M7 with non-default rules, 45 ps per 100 um      290
leaf levels and the partition's own tree                                150
total (limit 600)                                                       480
====================================================================== ==========

The 120 ps left is margin for detours around the SRAMs and for real buffer
delays, and the clock tree's own report replaces these planned figures.

The SRAM clock pins are tapped ahead of the register leaves, and the SRAM
paths' slacks bound the lead. An SRAM moved earlier gains on its read paths
and on hold at its inputs, and loses the same on setup at its inputs. On the
layout of run xbar_top_final_sram_roots, with the SRAMs 34 ps ahead on
average, the worst read path into a register has 565 ps of setup slack at the
slow corner, so the read side needs no lead at all. The worst setup into an
SRAM input has 154 ps, which caps the lead near 150 ps. Hold into the SRAMs is
what the lead is for. An input must hold 58 ps after the SRAM's clock (50 ps
of hold in the SRAM's view and 8 ps of uncertainty), while a register's clock
to output and the shortest wire give about 50 ps at the fast corner. At 34 ps
of lead, 1,554 of the 4,608 SRAM inputs still took 3,053 hold buffers, and the
worst hold slack is 20 ps. The skew limit of 100 ps over every flop and SRAM
caps the lead from the other side, at the latest register less 100 ps, which
was 407 ps against SRAMs at 434 to 455 ps. The lead therefore lies between 0
and about 70 ps before the registers' mean, and within that window each
picosecond more saves hold delay on the SRAM inputs and nothing else. We aim
for about 50 ps, the middle of the window.

Each rx and tx clock drives only its lane logic near the pins, a few hundred flops
in a small area (an rx clock has about 300). The rx data is held only 100 ps
after rx_clk at the pin, so the lane input registers sit on the first level of
the rx clock, at most 80 ps from the pin. Taking the input wire and the flop's
hold as equal, hold slack is then about 100 - 80 - 8 = 12 ps, while at 150 ps
of insertion it would be -58 ps on every data input. The setup side has about
1.2 ns of room (data valid 0.8 ns after the edge, next edge at 2.0 ns, 50 ps
uncertainty), so any hold shortfall is met with delay cells on the inputs.
Since a clock's skew is limited to 80 ps, the deeper FIFO flops sit at most
160 ps from the pin, well inside the 350 ps limit, and the input register to
FIFO paths get delay cells where hold needs them. The tx outputs come straight
from flops, about 0.15 ns after the flop's clock, so even at the 350 ps
insertion limit the 1.1 ns clock to output keeps about 0.6 ns of margin.

As built
~~~~~~~~

A buffer at the core_clk pin feeds the test mux, and a trunk of BUFx16f
buffers runs up the west channel and along the centre line to the middle of
the die, in four equal steps of at most 130 um along the wire. There an H of
BUFx24 and BUFx12f buffers splits into one tap for each column of partitions,
and a BUFx24 beside each partition's core_clk pin drives it. The test mux and
every buffer that the layout script places are SLVT: at the slow corner each
stage costs about 25 to 40 ps, most of it in the cell, and the RVT mux alone
took 62 ps.

Each column's tap feeds two roots for the top's registers nearest to it. The
clock gates hang on one, and each gate, sized for its registers (ICGx2 to
ICGx5, SLVT), drives them without a tree. The free registers hang on the
other, one buffer later, which stands for the gate's delay. The tree builder
makes the tree below each root. Six gates had their registers in two places,
up to 200 um apart, and each far group has a copy of its gate beside it.
Each column's tap also feeds a root for its eight SRAMs, ahead of the
register roots, and each SRAM's two clock pins get a driver of their own fed
from it, placed by the SRAM row's edge outside the pair's channel (release
1.2 puts the SRAMs' clock gates there, behind a root for each SRAM row;
Release 1.2, Clock tree). pclk has a
trunk like core_clk's, two rows above it, and test_clk reaches the
partitions' test_clk pins through a copy of the test mux and a trunk and taps
like core_clk's, a row below, so that the lane and tx registers shift with
the top's. Inside the
partition the trees use SLVT buffers as well.

On the layout of run xbar_top_final_sram_roots, with the parasitics of the
final layouts at the slow corner, the mux output sees 66 ps, the middle of
the die 226 ps, the column taps 339 to 341 ps and the partitions' core_clk
pins 375 to 380 ps. The partitions' own registers see 487 to 507 ps, the
top's registers 442 to 505 ps and the SRAMs 434 to 455 ps. core_clk's
insertion delay is 507 ps against 600, and its skew over all flops and SRAMs
73.3 ps at the slow corner and 51.4 ps at the fast one, against 100.

Every SRAM comes 23 to 45 ps ahead of the top's registers' mean (479 ps),
34 ps on average, inside the window derived above but short of its middle: a
root one buffer ahead of the register roots gives that much. On the layout of
run xbar_top_final_release (release 1.0), built the same way, the SRAMs come
28 to 49 ps ahead, 39 ps on average, and core_clk's insertion is 521 ps with
78 ps of skew at the slow corner (the clock table). A root on the H's halves, one buffer further
ahead, would by the same stage delays put the SRAMs about 105 ps before the
latest registers, over the skew limit; that was estimated, not built. Hold
into the SRAMs is met by repair.

Before, each column had one root for gates and free registers alike, with a
tree below each gate (runs xbar_top_final_columns and
xbar_top_final_shift_tx). The gated registers then came about 100 ps after
the free ones, each gate (ICGx1, RVT) and the buffer below it took about 100
ps of the path, and the insertion delay was 690 ps with 182 ps of skew.
Until run xbar_top_final_sram_roots the SRAMs' drivers took taps in the
register tree. Chosen by an estimate of the drivers' delay, these spread the
SRAMs over 90 ps (run xbar_top_final_gate_copies); chosen again by the delay
as placed, over 53 ps, but on average only 20 ps ahead of the registers and
two of them after the mean (run xbar_top_final_gates).

Release 1.1
-----------

Release 1.1 changes the statistics counters only (interface document,
Registers). Each of the 56 counters becomes 32 bits wide, wraps, and ignores
writes, and the ID register reads 32'h5842_0002. At line rate a 16-bit cell
counter stopped after 526 us, and a clearing write lost the events that came
between the read and the write, so software could not read a rate. In the
RTL the lower halves keep their 1.0 names (``u_registers.counter``), and the
upper halves are registers of their own (``u_registers.counter_high``) that
count when an event meets an all-ones lower half. The read data register
takes all 32 bits. At release 1.1 the change was a patch in eco/ against
the frozen RTL and bench of release 1.0, and release 1.2 holds it in rtl/
and tb/. Synthesis of 1.1 adds 896 scan flops and 169 clock gates to the
top.

The partition does not change, and the top is not laid out again. The
routed top of release 1.0 takes the changed cones of the 1.1 netlist in an
ECO stage, which places the new cells among the old ones, routes only what
changed and repairs only what the change broke (runs/xbar_eco.rst). Each new
upper half starts on its lower half and takes the nearest free site, and the
new cones spread at a density of 0.45 between the register block's rows, by
the SRAM pairs of the band's centre. The new flops join the top's chains
after their lower halves, which lengthens chain 16 to 2,435 flops and chain
17 to 1,763, still shorter than the partitions' chains of 2,666. A new clock
gate hangs on a new leaf buffer on the branch net above its sibling's leaf,
at most 12 gates to a leaf as in the rest of the tree, because the old
leaves were full. Synthesis of 1.1 clocks 608 of the lower halves
ungated, so the 1.0 gates in front of them are taken out and those
registers hang on the gates' leaves. On the ECO'd top core_clk's insertion
is 538 ps and its skew 94.3 ps at the slow corner, against 521 and 78 ps at
release 1.0 (run xbar_top_eco_release).

Release 1.2
-----------

Release 1.2 recovers power and changes no function. The register map, the ID
register (32'h5842_0002), the bench and every latency stay as in release 1.1.
At 1.1 the slice draws 388.4 mW on the bench's workload at the typical corner
(top sign-off run 10), and the SRAMs take about 263 mW of it. The SRAM's
Liberty view charges 1.345 pJ on every rising and every falling edge of rclk
and of wclk, whether or not the cycle reads or writes, which is 6.05 mW per
SRAM and 194 mW for the 32. At line rate a buffer is written in 4 of every 9
core cycles and read about as often, so more than half of those edges do no
work. The partition stays release 1.0's, and the top is laid out again from
the 1.2 sources by its own flow.

SRAM clock gates
~~~~~~~~~~~~~~~~

Each SRAM's wclk comes through a clock gate of its own, enabled by the
buffer's write enable, and its rclk through another, enabled by the read
enable. That is 64 gates for the 32 SRAMs, each driving one clock pin. A gate
(``xbar_clock_gate``) is the kit's integrated clock gate: a latch that is
open while the clock is low, and an AND of the latch and the clock.
Simulation takes the cell's model, which is that latch and AND. One gate for
both clocks, enabled by a write or a read, would leave the clocks running in
0.4425 x 2 - 0.4425^2 = 69% of cycles at line rate, since writes and reads
come nearly independently, and the slice would draw about 328 mW. Separate
gates bring it to about 280 mW by the same view.

A gate's enable is the write or read enable that its SRAM samples at the
same rising edge, so every access clocks its SRAM exactly as before and no
latency changes. The latch takes the enable while the clock is low, in the
second half of the cycle before the edge, and holds it while the clock is
high, so the gated clock carries whole pulses only. The enable must therefore
arrive before the edge at the gate's clock pin, by the gate's setup time, and
stay until the latch has closed. Both are ordinary paths in the constraints,
setup at the slow corner and hold at the fast one, with no exception. The
gate's clock pin sees the edge one gate delay before the SRAM's pin does, so
an enable has that much less setup time at the gate than at the SRAM's own
wen or ren pin.

In a cycle without a write, wclk gets no edge and the memory holds. In a
cycle without a read, rclk gets no edge and the read data holds the word of
the last read. Nothing reads it then: both buffers take read data only in the
cycle after a read, which a read valid registered from the read enable marks,
as at release 1.1. The SRAM model in rtl/macro behaves as the Liberty view
does. Its read data changes only on an rclk edge with ren high, its memory
only on a wclk edge with wen high, and a read of the word being written
returns the old word.

While shifting, scan_en holds every clock gate open at its test enable, the
SRAMs' gates too, so the SRAMs are clocked in every shift cycle as they were
at release 1.1. What they read or write then is not part of the scan state,
and the SRAMs are on no chain. In capture the gates follow their enables as
in func. The RTL ties the test enable low, and the layout joins it to
scan_en with every other gate's.

Clock tree
~~~~~~~~~~

The SRAMs keep the lead that release 1.0 gave them (As built, above). Each
column's tap feeds a root of its own for its eight SRAMs, one buffer ahead of
the register roots. At 1.0 and 1.1 a driver beside each SRAM, fed from that
root, drove the SRAM's two clock pins. At 1.2 the SRAM's two gates stand in
the driver's place. If the tree builder took the gates' clock pins as
ordinary sinks, each SRAM would come one gate delay after the registers, at
about 575 ps with a gate sized for a pair, which is 135 ps of skew against
the limit of 100 and about 60 ps less hold into the SRAMs at the fast corner.

The layout script therefore finds the 64 gates as the clock gates whose
output reaches an SRAM clock pin, takes their clock pins off core_clk before
the tree builder runs, and builds only the register tree, with the counters'
clock gates, by the tree builder. Once that tree stands it hangs each gate on
its column's SRAM root, places the two gates of an SRAM side by side beside
the SRAM row's edge outside the pair's channel, sizes them, and marks them so
that no repair resizes them. A gate on the open end of a rail moves onto the
strap, as every clock buffer there does (Power grid).

The SRAMs' arrival is held against the register tree of 1.2, not against a
fixed time, because that tree is built again with the counters' registers.
Each SRAM pin must come after the latest register less 90 ps, which keeps
the skew limit with 10 ps in hand, and before the registers' mean, at both
corners. Release 1.0 had its SRAMs 28 to 49 ps ahead of that mean at the
slow corner, and 1.2 aims for the same. A gate into one SRAM pin (25 fF) is about as fast as the
driver was into two, so the column roots and stage count stay as they were.

On the layout of run xbar_top_sram_gates_9 each column has two SRAM
roots (SLVT BUFx24), one for the band's north row and one for the south, and
each gate is an SLVT ICGx5 (2.2 fF at its clock pin). The SRAMs see 447 to
474 ps at the slow corner, 23 to 50 ps ahead of the registers' mean (498 ps),
and 5 to 32 ps ahead at the fast corner (the clock table). core_clk's
insertion is 527 ps and its skew 84.2 ps, against 538 and 94.3 ps at release
1.1. With one root for both rows (run xbar_top_sram_gates_2) the north row's
gates saw 95 ps of clock transition against 65 ps in the south, and with
gates of the DC kind, whose clock pins take 5.8 fF (run
xbar_top_sram_gates_1), the SRAMs came at the registers' mean with no lead.

The top's chains now start and end at flops near their scan pins whose
clocks lie within 15 ps of the registers' mean, because those flops are the
slice's port registers in func. A chain that began 490 um from its scan_in
pin missed the pin's budget by 25 ps (run xbar_top_sram_gates_2), and one
that ended on an early leaf put the port registers 45.2 ps from their mean,
against 44.4 ps (sign-off run 11). With the last flop beside its pin, four
LVT buffers behind the port buffer hold each top chain's output back, since
flat timing in shift at the fast corner counts the output budget from the
partitions' later test_clk registers too and found scan_out[17] 12.7 ps
early without them (sign-off run 12).

Power
~~~~~

The aim is at most 300 mW on the sign-off workload, a goal on power_mw in the
top's sign-off configuration. power_mw is the whole slice at the typical
corner: the top's cells and SRAMs with the activity of a netlist simulation of
the workload, annotated on every net and pin (the gated SRAM clocks among
them, so a stopped clock counts as stopped), and each partition with the
power of its own sign-off run. The figures rest on the SRAM's typical-only
Liberty view, whose clock energy has no enable condition, so the saving is an
estimate on that view.
