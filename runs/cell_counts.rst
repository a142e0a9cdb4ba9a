Cell counts after the first full synthesis
==========================================

Both levels were synthesized with ``make synth-xbar_port synth-xbar_top``
from the RTL as it stood with every unit in the file lists and
DESKEW_DEPTH at 12. The partition run's command line, log and reports are in
``build/xbar_port/synth/run``, the top's in ``build/xbar_top/synth/run``
(``record.json`` holds the command, ``cells.txt`` the counts). The libraries
are the slow corner's LVT, RVT and SLVT flavours, and the top sees the
partition as a black box.

=================================== ========== ========== ==========
level                               cells      registers  SLVT share
=================================== ========== ========== ==========
partition ``xbar_port``             20,100     5,326      1.7 %
top ``xbar_top``, own cells         23,099     6,604      0.1 %
slice, 8 x partition + top          183,899    49,212
plan                                226,000
=================================== ========== ========== ==========

The top's own figure leaves out its 32 ``fakeregfile_128x64`` instances and
the eight partitions. The slice comes out at 81% of the planned size: the
partition is 23% under its estimate of 26,000 cells and the top 28% over its
18,000.

After placement and its timing repair the partition holds 22,717 instances:
21,905 cells (every flop swapped for its scan twin, seven lockup flops, port,
repair and scan-enable buffers) and 812 taps and end caps. Repair moved cells
to the faster flavours, and the placed partition is 11.9% SLVT against the
specification's 28%.

Synthesis at medium effort left the egress CRC-32 as a chain of 45 XOR levels
(838 ps over the core clock); high effort builds it as a tree, and both levels
now use it. The partition's estimate then misses the core clock by 8 ps, on
the path from ``core_rst_n`` into the ingress VOQ counts, which placement
repair closes.
