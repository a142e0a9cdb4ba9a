Top scan, lane port buffers and clock tree
==========================================

These runs rebuilt both levels from the committed files on eight threads,
after the partition outline was grown to 116.2 by 59.4 um. They gave the top
its own scan chains, a buffer at every port, test_clk taps to the
partitions, and repair in both modes. Timing is the flow's own report of each
stage, and from the final stage on it reads the final layout's parasitics.
Sign-off figures come from ``signoff run --only`` on the final layout.

Scan and port buffers
---------------------

The top's 6,604 flops became scan flops after the floorplan, and four chains
of 1,651 flops (scan bits 16 to 19) were stitched after global placement, with
two lockup flops where chain 16 passes between core_clk and pclk. A chain
first ran across the band from its port, and the functional budget of 444 ps
on ``scan_out`` was missed by 28 ps at placement. Each chain now starts at the
west end of the lowest row of its quarter of the band and folds back through
its rows, and its ports sit on the west edge beside that quarter. Placed setup
went from -27.7 ps to +15.1 ps. The chain traces and flushes pass on the final
netlists of both levels, all 20 chains with the partitions inside.

The lane strip between the die edge and the partitions grew from 1.08 um to
4.32 um, with six rows along each edge, and the flow's port buffering put a
buffer on each of the 2,216 ports. Sign-off's ``port_buffers`` then flagged
only ``core_clk`` and ``pclk``, which the flow leaves out as clocks, and the
partition's ``scan_out[0]``, which the last flop of the chain drove along with
its logic. Both now get buffers of their own.

Shift-mode hold
---------------

The first top sign-off missed output hold in shift by 194 ps on the tx lanes.
The partition's views put the tx registers on the tx_clk pin, so the top timed
them from the tx clock ports, which reach the partition with no latency. While
shifting, these registers really take test_clk through the partition's tx
mux. The views now also carry the lane and tx registers' arcs from the
test_clk pin, the top's shift constraints clock only ``test_clk``, and
test_clk reaches the partitions through a trunk and taps like core_clk's. With
repair in both modes, sign-off's slack passes in shift at both corners.

The final layout holds 11,740 hold buffers, and nearly all of them end at a
scan flop's SI input (4,974 SI pins against 247 D pins). Neighbouring flops of
a chain often hang on different clock-gate branches whose arrivals differ by
up to 150 ps. This is a known weakness of the stitching, which orders by place
and not by clock branch.

Placement check
---------------

With rows in the lane strips, sign-off's placement check stopped without a
verdict::

    RESULT 1 vector::_M_range_check: __n (which is 463) >= this->size() (which is 461)

The check indexes rows from the lowest one and failed at the first cell of a
placement group above the gap between the strip's rows and the band's. Rows
now run over the whole core and the macros' keep-outs cut them. The check then
flagged six cells that lay where the arbiter's region overlapped its
neighbours' by one row or a few sites. The floorplan script now makes those
regions give way to the arbiter's, and stops if any two regions overlap.
Sign-off's placement check passes on the final layout.

Clock tree
----------

The flow's timing report had run its own extraction of the routed database,
which gave the clock trunk's nets about a sixth of the capacitance that the
final layout's parasitics give (2.3 fF against 14 fF per segment). That put
the partitions' clock pins at 252 ps, and the earlier records quoted it. With
the final parasitics the same layout gives 451 ps. The report now reads the
final parasitics.

Two changes of the tree were tried on that basis. A trunk step of 130 um in
place of 80 um, and a register root at each column's tap in place of one tree
from the die centre, left the arrivals within 20 ps of before. Leaving the
clock gates with up to 12 registers to drive them without a tree, and driving
the partitions' pins straight from the column taps, made the estimate at the
registers up to 120 ps later, and both were taken back. The layout of run
xbar_top_final_columns keeps the first two changes and adds the port buffers.

========================================= ================ ================
core_clk at the slow corner               before (11:09)   final_columns
========================================= ================ ================
partitions' clock pins                    449 to 480 ps    460 to 465 ps
top registers                             up to 660 ps     545 to 698 ps
SRAMs                                     from 448 ps      516 to 607 ps
all flops and SRAMs, insertion and skew   660 / 213 ps     698 / 182 ps
========================================= ================ ================

Both stay over the limits of 600 ps and 100 ps. The trunk holds the plan's 45
ps per 100 um, but the test mux (50 ps), the H to the columns (150 ps) and the
three levels under each clock gate add about 200 ps to the plan's budget.

Final layout
------------

============================= ================================
figure                        xbar_top_final_columns
============================= ================================
die                           522.7 x 261.4 um
cells, standard cell area     70,929, 9,015 um2
slow setup, fast hold (flow)  +36.2 ps, +19.4 ps
sign-off slack                passes, both modes, both corners
sign-off electrical           passes
sign-off placement            passes
flat timing, func             setup +47.8 ps, hold +18.8 ps
flat timing, shift            hold -62.4 ps (see below)
Gray buses                    248.2 ps, skew 53.3 ps
============================= ================================

Flat timing in shift misses hold on D pins inside the partitions, where lane
and tx logic meets core logic, because the core registers take test_clk
through the top's core_clk tree and the lane registers through the
partition's test_clk pin. While scan_en is high no flop takes its D input, but
the cells' hold checks on D have no condition. Sign-off times the top with the
partition's views and does not see these paths. The item stands in
signoff/pending.

The layout that sign-off's run 3 reads (run xbar_top_final_shift_tx) was built
the same way, after the shift constraints began to hold the tx clock ports
low. The flow then gave +29.7 ps of slow setup and +12.7 ps of fast hold,
core_clk at 538 to 690 ps at the registers, and flat timing in func +28.4 ps
of setup and +12.7 ps of hold.
