Partition placement after the reset and overflow registers
==========================================================

The partition was synthesized and placed again after two RTL changes
(commit 1bb2981). The deskew's lane overflow flag now has a register of its
own ahead of the lock logic, and ``core_rst_n`` enters one local flop
(``core_reset_n``) that drives the partition's core reset, the ingress and the
reset synchronizers into the rx and tx clocks. Both runs used
``make place-xbar_port`` on six threads. Timing is the flow's placed report
(``build/xbar_port/place/timing_*.txt``): one corner per session, ideal
clocks, placement wire estimates and the committed functional constraints.

Constraints that followed the change
------------------------------------

The bound on the core reset into the lane and tx synchronizers started at the
``core_rst_n`` port. After the change that port reaches only the local flop,
so the exception started nowhere, and synthesis timed the flop's output into
the five synchronizers as a ``core_clk`` to lane-clock path. Its report read::

    Endpoint u_core_reset_tx/stage1$_DFF_P_/D, slack -141.3917
    Startpoint core_reset_n$_DFF_P_/CLK, rising edge of core_clk
    Note: [FLOW-040] ... the clock of 2000 ps is missed by 140 ps, at rx0_clk,
          rx1_clk by 140 ps, rx2_clk by 140 ps, rx3_clk by 140 ps, tx_clk by 140 ps

The ``set_max_delay`` and ``set_false_path -hold`` pair now starts at the
``core_reset_n`` flop with its written reason unchanged, and the sign-off
crossing entry names ``core_reset_n`` in place of the port. Synthesis then
met the core clock with 44 ps to spare by its estimate (19,561 cells,
5,331 registers).

Results
-------

===================================== ============== ==============
figure                                before change  after change
===================================== ============== ==============
setup, worst, slow corner             +35.7 ps       +98.4 ps
setup, worst, fast corner             +147.4 ps      +253.7 ps
hold, worst, slow corner              +17.2 ps       +23.2 ps
hold, worst, fast corner              +7.7 ps        +7.7 ps
total negative slack, both corners    0              0
instances (cells, taps and end caps)  22,717         22,173
die                                                  110.5 x 56.4 um
===================================== ============== ==============

Before the change, the synthesis estimate's worst path ran from
``core_rst_n`` into the ingress VOQ counts, with the reset fan-out of about
2,000 loads charged to the port's 444 ps budget, and the lane overflow compare
fed the lock logic through 17 levels. Placement repair closed both at
+35.7 ps. After the change the worst slow-corner path is a port path of the
egress credit test, from ``cfg_lc_credits[0]`` through seven majority gates to
``u_egress.credit_ok`` (+98.4 ps), followed by the ingress CRC-32 compare into
``u_ingress.crc_ok_q``. The Gray-pointer and FIFO bounds keep more than 340 ps
of their 700 ps.

The previous run's path reports were overwritten by this one, so its figures
above are the summary lines that it left, and its decisive paths are those
named by the synthesis estimate at the time.
