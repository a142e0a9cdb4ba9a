Sign-off run 6 at both levels, on the way to release 1.0
=========================================================

This record holds the runs that were meant to give release 1.0: one
``make signoff`` from a clean clone, as one command. That run gave SIGNOFF
PASS for the partition but not for the top, whose constraints were then
changed twice. The top was rebuilt and signed off again from the same clone,
by make targets, so release 1.0 is not recorded and the repository carries
no tag.

The one command
---------------

A clean clone of commit 69e25e1 ran, with an empty HOME::

    make signoff THREADS=12 SIGNOFF_CORES=14 SIGNOFF_ARGS=--record

The layout half (partition, its views, top) took 16 minutes on twelve
threads. The partition's sign-off then passed with ``--record`` in both
modes::

    SIGNOFF PASS xbar_port: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record

It took 45 minutes (drc 1,600 s, power 2,629 s and ir 2,686 s into the run).
The top's sign-off failed one item after 11 minutes, and the run was stopped::

    FAIL  electrical   12 of 13 items passed, 654 s
            fail port_buffers: 1 ports meet logic with no buffer or pad between: test_clk

The copy of the test mux at the start of the test_clk trunk hung on the port
with no buffer. test_clk now gets a port buffer, as core_clk and pclk have,
and it feeds the two test muxes and the copy alike (commit e18159f).

Two constraint changes at the top
---------------------------------

On the rebuilt top the project's flat timing failed setup in shift by 3.2 ns:
the partitions bound their lane and tx reset pins to 700 ps in shift, while
the top gave its reset ports the shift budget of 3 ns. The reset pins are
asynchronous and held while shifting, so both levels now give them func's
budget of 0 (commit 0cd3b83). The top's repair then met a hold miss of
162 ps at the partitions' ``rx_rst_n`` pins, which the partitions' views time
against their core_clk pins, and the top's shift constraints now cut that
check and keep the 700 ps bound, as func does (commit 8c9df15). The
partition's layout and views did not change with either.

The rebuilt top
---------------

In the same clone, pulled to commit 8c9df15, ``make final-xbar_top THREADS=12``
rebuilt the top from its clock tree step in 6 minutes, and then ran, side by
side, ``signoff run signoff/xbar_top.toml --record -j 12`` and the project's
own checks, four at a time, followed by the targets.

The top's sign-off failed one check, the static drop on VSS::

    FAIL  ir           1 of 2 items passed, 2243 s
            fail drop/VSS: 2.2844 % (at most 2), 16 mV at clkbuf_leaf_8_core_clk_gates0_out (102.33, 173.34)

The worst point is a leaf buffer that the tree builder placed below a clock
gate root, beside an SRAM pair, where the rails are cut to the channel's
width. Run 3 failed the same way at the SRAM clock drivers, which were then
moved out of the pairs' channels; the leaf buffers need the same keep-out.
Every other check that had ended by the end of the session passed: design,
size, structure, placement, crossings, grid, equiv, rtl, bench, macros,
parasitics, electrical, slack (36 of 36), corners, lvs, coverage, power,
gatesim, routing, exceptions, clocks, constrained and sdc. drc, mutants and the later checks had not ended, and the run was
stopped with the session, so it has no verdict line and the top's figures
below are the flow's and the project's own.

The project's own checks on these layouts (partition xbar_port_final_branch_chains,
top xbar_top_final_reset_budgets)::

    PASS gray buses xbar_top: 48 buses, worst delay 161.1 ps (limit 700), worst skew 12.1 ps (limit 150)
    PASS clocks xbar_top: core_clk insertion 519.6 ps, skew 78.4 ps; rx/tx clocks insertion 188.9 ps, skew 71.9 ps
    PASS flat timing func slow: setup 56.2 ps, hold 44.9 ps
    PASS flat timing func fast: setup 228.0 ps, hold 12.6 ps
    PASS flat timing shift slow: setup 548.2 ps, hold 44.9 ps
    PASS flat timing shift fast: setup 623.5 ps, hold 7.5 ps
    scan: all 20 chains flushed
    PASS handoff: 22 of 22 checks passed

The chain traces of both levels, the partition's flush, the SE check's bad
input, and the reset four-state checks of the RTL and of both netlists ran
in the same make call.

Before and after
----------------

Run 5 is the last sign-off before this work, on layouts xbar_port_final_slvt
and xbar_top_final_sram_roots. Hold buffers are counted from the final
databases by instance name, and every other figure is sign-off's.

==================== ================ ================ ============== ============
figure               partition, run 5 partition, run 6 top, run 5     top, run 6
==================== ================ ================ ============== ============
hold buffers (on SI) 1,290 (513)      829 (88)         12,895 (7,298) 2,465 (395)
placed cells         22,801           22,237           73,274         not finished
cell area (um2)      3,704.5          3,659.7          8,691.5        not finished
wire length (um)     121,366          122,668          1,007,579      not finished
power, workload (mW) 11.20            11.37            386.12         not finished
clock power (mW)     3.29             3.54             7.92           not finished
leakage (mW)         0.016            0.016            4.336          not finished
setup slack (ps)     +64.4            +58.8            +71.7          not finished
hold slack (ps)      +17.6            +18.6            +17.0          not finished
static IR drop (%)   0.40             0.39             1.93           not finished
==================== ================ ================ ============== ============

The partition's clock power rose by 0.26 mW while its cells fell by 564. Its
tree was built again on twelve threads, and its hold buffers moved; the rise
was not looked into further.
