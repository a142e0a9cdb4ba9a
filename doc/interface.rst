Doubs-XBAR interface
====================

This is what a user of the slice sees: the pins of ``xbar_top``, the pins of
the port partition ``xbar_port``, the cell format on the lanes, the credit
messages, the registers, and what happens when requests meet on one address or
resource. The plan explains why it is built this way.

Clocks and resets
-----------------

All clocks are asynchronous to each other.

============== ========== ======== ==================================================
clock          period     source   drives
============== ========== ======== ==================================================
core_clk       0.888 ns   pin      partition core logic, top logic, all 32 SRAMs
pN_rxL_clk     2.0 ns     PHY      lane L input register and lane FIFO write side
pN_tx_clk      2.0 ns     PHY      tx FIFO read side and the four transmit lanes
pclk           10 ns      pin      APB slave
test_clk       10 ns      pin      every flop in scan shift (``test_mode`` high)
============== ========== ======== ==================================================

The four rx clocks of one port have one frequency and any phase. All resets
are active low and asynchronous at the pins. Inside, each clock domain samples
a reset through its own two-flop synchronizer, for assertion as well as for
release, and every flop uses the synchronized reset as a synchronous reset.
A reset pin must be held low for at least 20 ns (``presetn``: 40 ns), so that
every domain that it reaches sees it.

================ ======================================================================
reset            what it clears, alone
================ ======================================================================
core_rst_n       Everything on core_clk: VOQs, output buffers, arbiter, credit counts,
                 counters, configuration registers. Both sides of every lane and tx
                 FIFO. Every port then resynchronizes its credits (see below). Every
                 cell held in the slice is lost.
pN_rx_rst_n      Port N's four rx lanes and their FIFOs (both sides), deskew lock and
                 the partial cell at the ingress. The VOQs and the VOQ credit counts
                 are kept. Port N resynchronizes.
pN_tx_rst_n      Port N's tx FIFO (both sides) and tx lanes, and the egress state. The
                 output buffer keeps its cells and the egress takes none while the
                 reset lasts. Port N resynchronizes.
presetn          The pclk side of the APB bridge. An access in progress is abandoned
                 (see "Meeting requests"). Registers and counters keep their values.
================ ======================================================================

No interface accepts a transfer while the logic behind it is in reset: the
ingress stores no cell, the egress takes no cell from the output buffer, and
an APB access waits (``apb_pready`` low) while core_clk logic is in reset.
The one exception is an APB access that the core applied just before its
reset took effect. Its ``apb_pready`` can still rise up to the third pclk
edge after ``core_rst_n`` falls, so it completes within 40 ns of the fall. A
read that completes then returns the value
from before the reset, and a write that completes then has been cleared by
the reset. Every other access waits and completes after the reset.

Cells on the lanes
------------------

A cell is 64 bytes, sent as four 128-bit words. Word w goes out in one lane
cycle, with lane L carrying bits [32L+31:32L]. Byte b of the cell is bits
[8(b mod 16)+7 : 8(b mod 16)] of word b/16. A lane cycle with valid high
carries a cell word, and the four words of a cell are sent in four
consecutive lane cycles. A lane cycle with valid low and data equal to the
lane marker is a marker. Any other lane cycle with valid low is idle.

================ ================= ==============================================
item             value             note
================ ================= ==============================================
lane marker      32'h7E5A_C300 + L lane number L in the low two bits
marker period    257 lane cycles   one marker, then 64 cell slots of 4 cycles
cell slot        4 lane cycles     a whole cell (valid high) or 4 idle cycles
line rate        64 cells / 257    one cell every 8.03 ns
================ ================= ==============================================

The transmitter sends the marker on all four lanes in the same lane cycle.
The receiver locks when a marker heads all four lanes, and takes the next four
word cycles as word 0 to 3 of a cell.

Header and CRC
~~~~~~~~~~~~~~

Bits [63:0] of word 0 are the header and bits [127:96] of word 3 are the
CRC-32. The CRC-32 is the Ethernet one (polynomial 0x04C11DB7, reflected,
initial value and final XOR 32'hFFFF_FFFF) over bytes 0 to 59, and its value
is bits [127:96] of word 3 (byte 60 holds its low byte). Python's
``zlib.crc32`` over the 60 bytes gives it.

The header check, bits [63:56], is a CRC-8 with polynomial 0x07, initial value
0, no reflection, over header bits 55 down to 0 taken most significant bit
first (bit 55 enters first). Type values other than data and idle fail the
header check.

Header from the line card (ingress):

========= ======== ==============================================================
bits      field    meaning
========= ======== ==============================================================
[1:0]     type     2'b01 data, 2'b10 idle
[2]       resync   resync flag (only on idle cells)
[5:3]     dest     destination port of a data cell (0 on idle cells)
[8:6]     sdest    destination whose sent count follows
[12:9]    sent     cumulative data cells sent to ``sdest`` before this cell, mod 16
[20:13]   ret      cumulative egress cells that the line card has freed, mod 256
[28:21]   recv     cumulative egress data cells that the line card has received, mod 256
[55:29]   zero     sent as 0, ignored
[63:56]   check    header check
========= ======== ==============================================================

Header to the line card (egress):

========= ======== ==============================================================
bits      field    meaning
========= ======== ==============================================================
[1:0]     type     2'b01 data, 2'b10 idle
[2]       resync   resync flag (only on idle cells)
[5:3]     src      input port that the data cell came from (0 on idle cells)
[37:6]    freed    eight 4-bit counts, VOQ d at [4d+9:4d+6]: cumulative cells of
                   this port's VOQ d freed or dropped, mod 16
[45:38]   sent     cumulative egress data cells sent before this cell, mod 256;
                   not a count in a resync cell
[55:46]   zero     sent as 0
[63:56]   check    header check
========= ======== ==============================================================

A resync idle cell from the slice also carries, in bits [95:64] of word 0, the
eight 4-bit received counts of this port's VOQs (VOQ d at [4d+67:4d+64]).
Every other payload bit of an idle cell is 0. A data cell's payload (word 0
bits [127:64], words 1 and 2, word 3 bits [95:0]) passes through the slice
unchanged.

Credit loops
~~~~~~~~~~~~

The line card may hold at most four cells in flight or stored per VOQ. For VOQ
d of a port it keeps ``sent[d]`` and the last ``freed[d]`` that it received,
and may send to d while ``(sent[d] - freed[d]) mod 16 < 4``. The slice keeps
``received[d]`` and ``freed[d]``. For the egress, the slice may send a data cell
while ``(sent - ret) mod 256 < LC_CREDITS``, and idle cells always.

While the port is synchronized, at the end of a cell whose CRC-32 and header
check both pass, the ingress:

1. compares ``sent`` with its ``received[sdest]``. A difference g (mod 16, not
   0) means g cells were lost on the link: ``received[sdest]`` and
   ``freed[sdest]`` both advance by g, and the lost-cell counter counts one
   event. A line card that keeps to its credits never makes g larger than 4.
2. takes ``ret`` as the egress's returned count.
3. for a data cell to d: ``received[d]`` advances by 1. If the VOQ was full
   (``received[d] - freed[d]`` was 4 when word 0 arrived), the cell is dropped
   and ``freed[d]`` advances at once. Otherwise the cell is committed to VOQ d.
   The full test is made at word 0 and holds for the whole cell, even if a slot
   frees meanwhile.

The line card does the same with the egress header's ``sent``. A gap against
its own received count means egress cells were lost on the way, and it
counts them as received and freed, so they come back in ``ret``. The
``sent`` field of a resync cell is not a count (it reads 0 after a tx or core
reset), and the line card ignores it.

A cell whose header check fails is dropped and counted, and its header is
ignored. A cell that fails both checks counts in HDR_ERR only. A cell whose
CRC-32 fails is dropped and counted and its header is ignored too, even when
the header check passes, because a corrupted destination can pass the 8-bit
check. In both cases the credit comes back
through the sent count of a later good cell. ``freed[d]`` also advances by one
for each pulse on ``voq_free[d]``, when a stored cell has left the VOQ. During
a resynchronization the ingress reads only the resync flag and the ``ret`` and
``recv`` fields of good cells, so ``received[d]`` does not move.

Resynchronization
~~~~~~~~~~~~~~~~~

After a core reset, or an rx or tx reset of the port, the port runs a
handshake with the line card before any data cell moves:

1. The egress sends only resync idle cells, with the true ``freed[d]`` in the
   header and ``received[d]`` in the payload. The ingress drops every data cell,
   uncounted. Cells that fail a check are counted as at any other time.
2. The line card, on each resync cell, sets ``sent[d] = received[d]`` and its
   freed counts from the header, and sends only resync idle cells (its echo),
   with ``ret`` and ``recv`` true, until it receives a header without the flag.
3. On the first good resync cell from the line card that arrives at least
   1,024 core cycles (910 ns) after the reset is released, the egress sets
   its sent count to ``recv`` and its returned count to ``ret``, and from then
   on sends unflagged cells. The ingress accepts data cells again, and only from
   unflagged cells. Later resync cells from the line card are ignored.
4. The line card, on the first unflagged header after its echo, returns to
   normal operation.

The wait in step 3 keeps a stale echo out. After a handshake the line card
goes on sending flagged cells for one round trip, and a new resync that began
within that time would otherwise take one of them, with an old ``recv``, as
its echo. The line card must answer a resync cell within 500 ns, from the
slice's tx pins to its rx pins, so 910 ns covers every echo in flight from an
earlier handshake. This holds while a resync cell of the new round gets
through within about 360 ns of the reset's end. A link that corrupts every
cell for longer than that must be reset again once it is sound.

The line card does not start a resync of its own. A line card reset is
followed by an rx reset of its port, asserted with it. Cells that the slice
built before that reset took effect, old resync cells and unflagged headers
among them, leave the tx pins for up to 45 ns after ``pN_rx_rst_n`` falls
(42 ns measured in run rx_reset_tail_1). For 50 ns after its own reset,
counted at the slice's tx pins, the line card therefore ignores everything
that it receives from the slice. While a tx or core reset lasts the
transmit lanes are idle (valid low, data 0), and they start with a marker.

Partition ``xbar_port``
-----------------------

Lanes (L = 0 to 3)

================ ===== ======= ==========================================
port             dir   width   clock and timing
================ ===== ======= ==========================================
rxL_clk          in    1       500 MHz from the PHY
rxL_data         in    32      rxL_clk; valid 0.8 ns after, held 0.1 ns
rxL_valid        in    1       rxL_clk; as data
tx_clk           in    1       500 MHz from the PHY
txL_data         out   32      tx_clk; at most 1.1 ns clock to output
txL_valid        out   1       tx_clk; as data
================ ===== ======= ==========================================

Core side, all on core_clk

================ ===== ======= ================================================
port             dir   width   meaning
================ ===== ======= ================================================
core_clk         in    1       core clock (test_clk in shift mode)
core_rst_n       in    1       core reset, already synchronized to core_clk
rx_rst_n         in    1       asynchronous rx reset of this port
tx_rst_n         in    1       asynchronous tx reset of this port
ing_valid        out   1       a word of a cell to store
ing_word         out   2       its index, 0 to 3, in order
ing_dest         out   3       destination VOQ, held for the whole cell
ing_data         out   128     the word
ing_commit       out   1       the cell whose four words were sent is complete
                               and good; one cycle, with ing_dest
voq_free         in    8       one-cycle pulse per cell that left VOQ d
egr_avail        in    1       the output buffer holds a whole cell not yet taken
egr_take         out   1       one-cycle pulse: take the head cell
egr_valid        in    1       a word of the taken cell
egr_data         in    128     the word; word 0 carries the source in [5:3]
cfg_lc_credits   in    8       line card receive credits (static)
stat_rx_cell     out   1       pulse: data cell committed
stat_tx_cell     out   1       pulse: data cell written to the tx FIFO
stat_crc_error   out   1       pulse: cell dropped for its CRC-32
stat_hdr_error   out   1       pulse: cell dropped for its header check
stat_voq_drop    out   1       pulse: data cell dropped for a full VOQ
stat_lost_cell   out   1       pulse: a sent-count gap was recovered
stat_lane_error  out   1       pulse: lane FIFO overflow or marker out of line
status_locked    out   1       deskew locked
status_resync    out   1       resynchronization in progress
================ ===== ======= ================================================

Test

================ ===== ======= ================================================
port             dir   width   meaning
================ ===== ======= ================================================
test_clk         in    1       shift clock, muxed onto the rx and tx roots
test_mode        in    1       high in shift mode, selects test_clk
scan_en          in    1       scan shift enable
scan_in          in    2       chain inputs
scan_out         out   2       chain outputs
================ ===== ======= ================================================

The ingress sends the words of a cell in order, not always in consecutive
cycles, and never starts a cell for a VOQ whose ``received - freed`` is 4.
``ing_commit`` comes with word 3 or later, before the next word 0. A cell
whose words were sent but which is never committed is abandoned, and the next
word 0 overwrites its slot.

After ``egr_take`` in cycle t, ``egr_valid`` is high in cycles t+3 to t+6 with
words 0 to 3. ``egr_avail`` in cycle t+1 already counts the take. The egress
takes at most one cell in any four cycles.

Slice ``xbar_top``
------------------

Every lane pin, lane clock and lane reset of port N (0 to 7) is the
partition's with the prefix ``pN_`` (``p3_rx2_data``, ``p3_tx_clk``,
``p3_rx_rst_n``). The rest:

================ ===== ======= ================================================
port             dir   width   meaning
================ ===== ======= ================================================
core_clk         in    1       1.125 GHz
core_rst_n       in    1       asynchronous core reset
pclk             in    1       APB clock
presetn          in    1       asynchronous APB reset
apb_paddr        in    12      byte address
apb_psel         in    1
apb_penable      in    1
apb_pwrite       in    1
apb_pwdata       in    32
apb_prdata       out   32
apb_pready       out   1
apb_pslverr      out   1       high for an address outside the map
test_clk         in    1       shift clock
test_mode        in    1       high in shift mode
scan_en          in    1       scan shift enable
scan_in          in    20      chains 2N and 2N+1 run through port N, 16 to 19
                               through the top
scan_out         out   20
================ ===== ======= ================================================

The chains shift on the rising edge of test_clk with ``test_mode`` and
``scan_en`` high. Lockup flops on the falling edge join clock domains inside a
chain and count as bits. The scan flops have only an inverted output, so a
chain either passes its pattern as shifted in or inverts it, as the table
gives. These are the chains of the final layouts of sign-off run 15, the
partition of run xbar_port_faults_7 and the top of run xbar_top_faults_8,
as the chain trace reads them. Each chain keeps the flops of one clock
branch together.

============== ========================== ======= ========= =========
chains         path                       flops   lockups   inverts
============== ========================== ======= ========= =========
2N             through port N             2,670   4         no
2N + 1         through port N             2,669   3         no
16             top, lowest band quarter   1,875   2         yes
17 to 19       top, upper band quarters   1,875   0         yes
============== ========================== ======= ========= =========

Registers
---------

APB accesses are 32 bits wide, and PADDR[1:0] is ignored. Each port has
seven event counters of 32 bits that count up from zero after a core reset,
wrap from 32'hFFFF_FFFF to zero, and are never cleared by an access. A write to a counter is taken and
ignored. A read returns the count as it stood at the start of the core cycle
in which the access is applied, so an event that reaches the counter in that
cycle is in the next read.

============= ========= ====== ===========================================================
address       name      access meaning
============= ========= ====== ===========================================================
0x000         ID        RO     32'h5842_0002 (release 1.1)
0x004         LC_CREDIT RW     [7:0] line card receive credits, reset 32; [31:8] read 0
                               and ignore writes
0x008         STATUS    RO     [7:0] deskew locked, by port; [15:8] resync in progress,
                               by port, from the reset's assertion until the handshake
                               ends; [31:16] read 0
0x100 + 0x20N RX_CELLS  RO     port N data cells committed
0x104 + 0x20N TX_CELLS  RO     port N data cells sent
0x108 + 0x20N CRC_ERR   RO     port N cells dropped for CRC-32
0x10C + 0x20N HDR_ERR   RO     port N cells dropped for the header check
0x110 + 0x20N VOQ_DROP  RO     port N data cells dropped for a full VOQ
0x114 + 0x20N LOST      RO     port N sent-count gaps recovered
0x118 + 0x20N LANE_ERR  RO     port N lane overflows and markers out of line, while locked
0x11C + 0x20N RESERVED  RO     0
============= ========= ====== ===========================================================

Other addresses below 0x200 read 0 and ignore writes; an address of 0x200 or
above gives ``apb_pslverr``.

Software reads a rate as the difference of two reads of a counter, taken
modulo 2^32, divided by the time between them. It needs no clear, and no
event is lost or counted twice between two reads, whatever the timing of the
accesses against the events. Each counter takes on average at most one
event a cell time (8.03 ns at line rate), so 32 bits wrap after 2^32 events,
34.5 s at line rate, and a poll every 30 s or faster never misses a wrap. The error
counters have the same width as the cell counters because a failing link can
raise them on every cell. A core reset sets every counter to zero, and
software that sees a count fall takes the last value read before it as lost.

ID[31:16] reads 16'h5842 (the characters XB) and ID[15:0] the release.

======= ============== ===============================================================
release ID             counters
======= ============== ===============================================================
1.0     32'h5842_0001  16 bits, stop at 16'hFFFF, cleared by any write
1.1     32'h5842_0002  32 bits, wrap, not cleared by an access
======= ============== ===============================================================

Meeting requests
----------------

=============================================== =========================================
case                                            outcome
=============================================== =========================================
two inputs granted one output in one cycle      cannot happen: each output grants one
                                                input a cycle, and the grant takes the
                                                credit and reserves the output
one input granted by several outputs            the input accepts one (round robin); the
                                                others get their credit and output back
VOQ write and read of one slot                  cannot happen: the ingress writes only the
                                                tail slot, which the arbiter sees only
                                                after the commit, and a slot is reused
                                                only after ``voq_free``
output buffer written and read in one cycle     both happen; they are different cells
                                                (read of a whole cell only)
APB write to a counter and an event in the      the write is ignored; the event is counted
same cycle
APB read of a counter and an event in the same  the read returns the value before the
cycle                                           event, and the next read counts it
back-to-back reads of one counter               each returns the count at its own core
                                                cycle; no event is lost or counted twice
core reset during an APB access                 the access waits and completes after the
                                                reset (a write is applied to the reset
                                                registers, a read returns the value
                                                since the reset), unless the core had
                                                applied it, which completes within 40
                                                ns (Clocks and resets)
core reset as a counter read completes          the read returns the count before the
                                                reset; every count is lost with the
                                                reset
APB reset during an access                      the access is abandoned; a write may or
                                                may not have taken effect
rx reset during a cell                          the partial cell is abandoned (never
                                                committed), lost and not counted
tx reset during a cell to the PHY               the cells in the tx FIFO are lost; the
                                                egress restarts its sent count from the
                                                line card's ``recv`` at the resync
core reset                                      all cells held are lost
ingress word and core reset in one cycle        the reset wins
=============================================== =========================================
