Old cells at the tx pins after a port reset
===========================================

An rx reset of a port clears its lanes, deskew and ingress, but not its egress
or tx FIFO. The ingress drops ``synced`` at the first core edge on which it
sees the synchronized reset, and from the next edge on the egress builds only
flagged idle cells. The cells that it had already decided still go out, so a
line card that was reset together with the port's rx reset receives old
unflagged headers and data cells, and old resync cells during a handshake,
for some time after the pins fall. The interface document needs that time,
during which the line card ignores what it receives. Run rx_reset_tail_1
measured it on the RTL of commit 9fa18e5, for the rx reset and also for the tx and core resets.
The testbench package was the working copy, whose uncommitted additions for
error injection these runs do not use.

A cell is old when the egress decided it (``egr_take`` or the start of an
idle cell) at or before the core edge on which ``u_ingress`` first sees its
``rst_n`` low. That edge clears ``synced``, but the decision on it still read
the old value. The probe checks that the first cell decided after it carries
the resync flag, and this held at every rx reset. Each cell at the tx pins is
matched to its decision by type, flag, freed counts and sent count, so the
last old cell is known exactly. The figure is the time from the fall of
``pN_rx_rst_n`` to the tx_clk edge that launches word 3 of that cell. The line
card samples the word one edge (2 ns) later. A negative figure means that the
last old cell had left before the pin fell.

For the tx and core resets the egress and the tx FIFO are reset as well, so
every cell at the pins between the fall and the restart marker is old. There
we give the last word 3 of a whole cell and the last word with valid high,
which can belong to a cell cut short.

Method
------

Each seed draws a core_clk phase, a tx_clk phase per port, and rx lane phases
with up to 6 ns of skew. A reset hits a random port 300 ns plus up to one
marker period (514 ns) after the port has resynchronized, with its pin held
low for 20 to 40 ns, so that it meets the tx frame, the egress and the three
clocks at any point. A core reset is measured at all eight ports. The loads
are:

====== ========================================================================
load   traffic
====== ========================================================================
idle   none, so the egress sends only idle cells
light  a cell from every input to a random output every 40 to 160 ns
line   every input saturated, and two more inputs sending only to the port
       under reset, so that its tx FIFO stays full
burst  no other traffic, and one cell from each of five inputs to the port
       under reset, 20 to 80 ns before the reset
====== ========================================================================

The burst load was added because the line load keeps four cells ahead of
each decision, while the longest tail needs a tx FIFO that fills from empty
at the egress's spacing limit just as the reset arrives.

Results
-------

Sixteen seeds of 100 resets for every reset and load:

===== ===== ====== ======== ======= ======= ============================
reset load  resets mean     p99     max     old cells left at the pin
===== ===== ====== ======== ======= ======= ============================
rx    idle  1,600  11.9 ns  23.4 ns 25.7 ns 0 or 1
rx    light 1,600  12.4 ns  26.0 ns 29.7 ns 0 to 3
rx    line  1,600  27.8 ns  32.9 ns 34.3 ns 3 or 4
rx    burst 1,600  22.2 ns  38.4 ns 42.0 ns 0 to 4
===== ===== ====== ======== ======= ======= ============================

Every load passed the bench's scoreboard, and no probe saw a cell at the tx
pins that differed from its decision. The latest old idle cell came 25.7 ns
after the pin, and the latest old data cell 42.0 ns after it. No resync cell
was the last old cell, because no reset fell inside a handshake.

The tx and core resets end the old cells within a few nanoseconds. Over
every load (6,400 tx resets, and 6,400 core resets each measured at eight
ports). The middle columns are for the last whole old cell:

===== ===== ====== ======== ======= ======= ==========================
reset load  resets mean     p99     max     last valid word, max
===== ===== ====== ======== ======= ======= ==========================
tx    idle  1,600  -10.4 ns 1.8 ns  2.0 ns  4.0 ns
tx    light 1,600  -9.5 ns  1.9 ns  2.0 ns  4.0 ns
tx    line  1,600  -2.0 ns  1.9 ns  2.0 ns  4.0 ns
tx    burst 1,600  -6.6 ns  1.9 ns  2.0 ns  4.0 ns
core  idle  12,800 -6.2 ns  5.8 ns  6.4 ns  8.4 ns
core  light 12,800 -5.6 ns  5.9 ns  6.4 ns  8.4 ns
core  line  12,800 0.0 ns   6.0 ns  6.4 ns  8.4 ns
core  burst 12,800 -5.5 ns  5.8 ns  6.4 ns  8.4 ns
===== ===== ====== ======== ======= ======= ==========================

The pin to the synchronized reset took 0.89 to 1.78 ns for the rx reset (two
core flops), 2.0 to 4.0 ns for the tx reset (two tx_clk flops) and 5.6 to
8.4 ns for the core reset (five core flops, then two tx_clk flops).

Bound
-----

The longest rx case is a tx FIFO that was empty until the egress decided four
cells at its spacing of four core cycles, the last of them on the edge where
``synced`` clears. The tx FIFO holds four cells, and the egress's room check
counts the cell on the lanes among them, so three cells can be ahead of the
last old one. Only the first of the four waits for the crossing and a slot.

============================================================== ==========
step                                                           worst
============================================================== ==========
pin to the edge where ``synced`` clears, three core cycles     2.66 ns
decision to the write pointer, ten core cycles                 8.88 ns
write pointer through two tx_clk flops                         4.0 ns
``cell_ready`` to word 0 at a slot start, four tx_clk cycles   8.0 ns
marker                                                         2.0 ns
word 0 to word 3                                               6.0 ns
a lone cell                                                    31.5 ns
three cells ahead, each 8 ns at the pins less 3.55 ns spacing  13.3 ns
total                                                          44.9 ns
============================================================== ==========

The measured 42.0 ns lies within it. The rest needs the pin to fall just
after a core edge, the slowest crossing and the longest slot wait with the
marker in it, all on one reset. With a full tx FIFO the cells ahead are ready
when their slots come, and the bound is the last read that the egress saw
(before the pin) plus four cells and a marker, 34 ns. The line load's
34.3 ns is a case in which one cell ahead missed its slot by a few
nanoseconds, which puts it in between.

For the tx reset the lanes launch at most one more word after the tx_clk
synchronizer, so the bound is two tx_clk cycles (4 ns). For the core reset it
is five core cycles and two tx_clk cycles (8.44 ns).

Command
-------

``make -f tools/reset_tail.mk reset-tail`` with ``BUILD`` set to a scratch
folder, and the defaults otherwise (all three resets, four loads, seeds 1 to
16, 100 resets a run, two runs at a time on cores 13 and 14). It took
9 min 20 s. The target writes ``figures.txt`` beside the logs and fails on a
run without a passing verdict or a zero exit status, on a testbench line that
the figures script does not take, on a run with fewer measurements than
resets, and on a reset and load without measurements. ``make -f
tools/reset_tail.mk test-reset-tail`` shows three of these. A three-reset run
passes, a run of no resets fails with "no resets measured", a log with one
reset line altered fails with "line not understood", and one cut before its
verdict fails with "verdict missing".

The testbench is ``tests/cases/rx_reset_tail_tb.sv`` with a probe per port in
``tests/cases/rx_reset_tail_probe.sv``. It takes the line card model and the
testbench package of tb/ as they are, and
``tests/cases/rx_reset_tail_figures.py`` makes the figures.

Note that the bench's scoreboard accepts a cell lost in the tx FIFO at a tx
reset only when the next cell of its flow arrives before another tx reset of
the port. Under the burst load, flows are sparse and the first full run
failed on all sixteen tx seeds with losses reported in the wrong window. The
testbench now sends one more cell of every open flow after each tx reset at
light and burst load. The losses themselves are those that the plan lists
for a tx reset.

Not measured
------------

* Resets inside a handshake, so an old resync cell as the last old cell. Its
  timing is that of an idle cell.
* The line card's own reset. The model keeps its counts, as the handshake
  requires of a line card that was not reset, and only the slice's timing is
  measured.
* Wire, pad and clock-to-output delays, which the RTL does not have.
* Clocks off their nominal frequency, and lane skews beyond 6 ns.
* The joint worst case of the bound. No run placed the pin, the crossing, the
  slot and the marker at their worst on one reset.
