Scan chains by clock branch and shift timing at the partitions' pins
======================================================================

These runs rebuilt both levels from the layouts of sign-off run 5
(xbar_port_final_slvt and xbar_top_final_sram_roots) in a build folder of
their own, at six threads for the partition and eight for the top. Hold
buffers are counted from the final databases by instance name, and the flat
timing figures come from ``make report-flat-timing`` on the same layouts. The
sign-off figures of the result are in the release run
(runs/xbar_release.rst).

Hold buffers on the scan inputs
-------------------------------

On the layouts of run 5 the top held 12,895 hold buffers and the partition
1,290. Of these, 7,298 and 513 sat on the way into a scan flop's SI pin. The
chains were stitched after global placement, in serpentine order by rows, so
that neighbouring flops often hung on different clock gates or tree leaves.
A link between two branches pays the timer's 5% on-chip variation on the part
of the clock path that the two flops don't share.

The chains are now stitched once the trees stand, in the clock tree step.
Each chain keeps the flops of one branch (the net on their clock pins, a gate's
output or a leaf) together, and visits the branches in serpentine order of
their centres by bands of 10 um. Run xbar_top_chains_by_branch gave the top
1,099 branch changes over its 6,604 flops, the minimum. The SI hold buffers
fell to 85 in the partition and to 5,080 at the top.

At the top most links inside a branch still took one buffer. With the whole
clock path shared, such a link holds by about 21 ps at the fast corner
(clock to output 35 to 38 ps, less 6 to 8 ps of hold and 8 ps of
uncertainty), just over the repair's margin of 20 ps, which is there for the
estimates of func paths. Two settings of the top's layout address that. In
shift the repair counts test_clk's hold uncertainty as 0 rather than 8 ps, so
it aims at 12 ps on paths that only shift has, and the repair pads no end that
already meets its margin. The second one mattered most: at global route the
repair had added 6,390 hold buffers for 362 ends under the margin.

============================== ============ ============ =========== ==========
run                            top hold     top on SI    port hold   port on SI
============================== ============ ============ =========== ==========
xbar_top_final_sram_roots      12,895       7,298        1,290       513
xbar_top_chains_by_branch      11,406       5,080        852         85
xbar_top_shift_crossings       9,078        4,197        828         86
xbar_top_hold_missed_only      2,730        412          828         86
============================== ============ ============ =========== ==========

The SRAM inputs' hold buffers fell with them, from 3,053 on 1,554 inputs to
750 on 503.

test_clk at the partitions' two clock pins
------------------------------------------

Flat timing in shift missed hold by 17.2 ps (slow) and 24.0 ps (fast) on
run 5. While shifting, a partition's core registers take test_clk through
the top's test mux and core_clk trunk, and its lane and tx registers through
the top's test_clk trunk. The mux was on one path only, and test_clk reached
the partitions 27 ps (fast) to 45 ps (slow) ahead. The test_clk trunk now
starts with a copy of the mux, wired as the mux is while shifting so that it
passes test_clk. A first run also had three buffers of delay after the copy
and overshot (test_clk 33 ps late at the fast corner, flat hold -22.4 ps the
other way), so they were taken out. With the copy alone the latest arrivals
at the two pins agree within 2 ps at both corners::

    fast  u_port0/clkbuf_0_core_clk/A   228.6 .. 248.8 ps
    fast  u_port0/test_clock_buffer/A   237.1 .. 250.4 ps
    slow  u_port0/clkbuf_0_core_clk/A   311.2 .. 342.3 ps
    slow  u_port0/test_clock_buffer/A   323.1 .. 343.2 ps

The spread within each pin comes from the mux's two test inputs (A2 and C1),
which the timer takes as an early and a late arc. With the run 5 partition,
flat timing in shift then missed by 6.6 ps at the fast corner and passed by
12.8 ps at the slow one. Every path still under 5 ps was a func crossing
between the two pins (fast corner)::

    FAIL    8    -6.6 u_tx_fifo.read_gray  -> u_tx_fifo.u_read_pointer_sync/stage1 D
    FAIL  509    -5.4 u_tx_fifo.words      -> u_tx_lanes.lane_data D
    FAIL   23    -2.7 u_tx_fifo.write_gray -> u_tx_fifo.u_write_pointer_sync/stage1 D
    FAIL    1    -0.6 p6_rx_rst_n          -> u_rx_reset_core/stage1 D

Such a path lost 39 ps of hold at the fast corner and 43 to 58 ps at the slow
one against its slack in the partition alone: the variation on two trunks
that share no buffer and the mux's arcs. A window of 45 ps on the partition's
core_clk pin in its shift constraints was tried first (run
xbar_port_shift_window). The port budgets of shift count from the register
nearest the mean arrival, which is a core register, so the window also
padded every lane input and ``scan_in``. The partition's hold buffers rose
from 852 to 3,056, its cell area by 4.7% at the tree step, and the view's
setup at ``scan_in[0]`` from 16 to 83 ps to 196 to 272 ps, which left the
top 71.8 ps short there. It was dropped.

The paths concerned are the func crossings, whose hold checks the func
constraints already cut. While shifting, ``scan_en`` is high by the mode's
definition, and no scan flop takes its D input. The chain trace now proves
that every scan flop lies on a chain and that its SE follows ``scan_en``
through buffers, and it fails on a netlist with one SE tied low
(``make scan-enable-bad-xbar_port``). The partition's shift constraints cut
the D hold checks of those crossings, and chain links stay timed. Flat timing
then passed (run xbar_top_hold_missed_only)::

    PASS flat timing func slow: setup 32.9 ps, hold 46.1 ps
    PASS flat timing func fast: setup 218.1 ps, hold 14.2 ps
    PASS flat timing shift slow: setup 4040.2 ps, hold 46.1 ps
    PASS flat timing shift fast: setup 4340.0 ps, hold 14.2 ps

The Gray buses came out at 161.1 ps and 12.3 ps of skew at worst, core_clk
at 505.2 ps of insertion and 82.5 ps of skew (slow), and the rx and tx clocks
at 189.1 ps and 72.0 ps. All 20 chains flushed on the final netlists.

Not checked here: sign-off itself, power from the workload and the wire
length, which the release run gives. The partition keeps the repair's
padding of ends near the margin, since its own SI links took only 86 buffers.
