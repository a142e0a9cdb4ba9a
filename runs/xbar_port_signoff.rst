Partition sign-off on the routed layout
=======================================

These are the first whole sign-off runs of the port partition on a routed
layout (``signoff run signoff/xbar_port.toml -j 6 --out
build/signoff/xbar_port``), after the reset and overflow registers of commit
1bb2981. The configuration reads the synthesized netlist, the final DEF and
the GDS from ``build/xbar_port/final``, which ``make final-xbar_port`` copies
from the flow's ``6_final`` results. A whole run takes about an hour on six
cores, two thirds of it in DRC, gate-level simulation and mutants.

The layout
----------

The clock trees were built with a skew bound of 40 ps and BUFx12f-class
buffers, with clock wires estimated on M5. After the tree, each lane's
33 input registers were moved onto a buffer of their own, fed straight from
the lane clock mux, and a buffer was put on ``test_clk`` amid the five clock
muxes. Timing repair after the tree and again at global routing ran in both
modes, functional and shift, each at the slow and fast corners. Global
routing ended without overflow and the router left no violation.

=================================== ==============
figure (sign-off, run 2)            value
=================================== ==============
setup slack, slow corner            +31.6 ps
hold slack, fast corner             +17.7 ps
clock skew                          73.5 ps
port skew                           53.2 ps
clock slew at typical               23.2 ps
die                                 110.5 x 56.4 um
cell area, utilization              3,735 um2, 63.9%
router violations, DRC              0, 0 (14,592 stock markers)
static IR drop                      0.53%
power                               11.07 mW
=================================== ==============

Run 1: electrical on the scan enable
------------------------------------

A first layout, from an earlier version of the flow, passed slack
(+18.8 ps setup, +16.2 ps hold) and failed ``electrical``::

    fail slew/func/SS: 10 pins over; worst rebuffer874/A 0.3653 ns (at most 0.32)

The ten pins are inverters of the scan enable's tree, all on one net that an
INVx1 drives. The flow's estimate kept that net under the limit, so repair
left it. The flow now repairs slew and load with 20% margin after the tree and
at global routing, and the check passed on the next layout (worst slew
0.232 ns).

That layout had another fault, found by its own timing: the shift constraints
had been read before their scenes existed, so their port delays counted from
the ideal clock edge, and hold repair padded every core-side input by about
60 ps. With the scenes defined first, hold buffers fell from 3,722 to 1,618,
and setup slack at the slow corner rose from +1.5 ps to +9.2 ps by the flow's
own timing (+30.4 ps on the final layout, which also repairs slew after the
tree).

Run 1 of the final layout: exceptions, gate-level simulation, record
--------------------------------------------------------------------

The whole run on the final layout ended in FAIL, with 24 checks passed and
three failed::

    FAIL  gatesim      0 of 24 items passed, 2939 s
          fail synth/test=workload: fails from seed1, seed2, ones: %Error: xbar_crossbar.sv:122:
          Assertion failed in xbar_tb.dut.u_crossbar.g_output[0]: output 0 select is not one-hot
    FAIL  exceptions   2 of 3 items passed, 1811 s
          fail paths: 1 of 24 exceptions match no path in any mode: set_false_path at
          constraints/xbar_port/shift.sdc:22
    ERROR record       0 of 1 items passed, 0 s
          error run: runs/signoff.csv has no row for xbar_port: run once with --record, and commit it

The false path in the shift constraints cut the lane and tx clock pins. The
layout tool's timer checks the clock muxes as clock gates in shift mode,
through the consensus term that keeps them free of glitches, and reads a
hold miss of 5 ns there that no repair can meet. Sign-off's timer finds no
such path. The cut was moved from the constraints into the flow's mode script
(``flow/xbar_port/modes.tcl``) and into the stage report. The layout built
after the move is the same, DEF for DEF.

All 24 gate-level runs, on the synthesized and on the final netlist, stop at
time 0 in the top's crossbar, before any partition output matters::

    test workload, seed 1, core_clk 0.888 ns
    [0] %Error: xbar_crossbar.sv:122: Assertion failed in xbar_tb.dut.u_crossbar.g_output[0]:
        output 0 select is not one-hot

The assertion is disabled only while the crossbar's reset is not 1. From a
random or an all-ones start state the top's reset pipeline can begin at 1, so
the check is live on the first edge, against a select register that holds
random bits. The RTL bench starts from a state in which the reset is low and
passes. The fault lay in the top's RTL and bench, outside the partition, and
was not mended here. By run 2 those files had changed in the working tree,
and all 24 runs passed (workload 99.32% on every start state).

The record error needs a run with ``--record``, which run 2 is.

Run 2: stopped
--------------

Run 2 (``--record``) on the same layout, with the cut moved out of the
constraints, was stopped after eight minutes, because the RTL's assertions
changed while it read its sources. It was started again as run 3.

Checks that passed in run 1 and were not affected by the move of the false
path: lock, design, placement, size (19,558 of the 52,000 cells planned),
structure, equiv and rtl (scan_en held at 0, scan outputs not compared, 94 of
16,270 points by random simulation), grid, lvs (metal and vias traced, no
devices extracted), crossings, routing, electrical, parasitics, corners,
slack, constrained, clocks, sdc, coverage, bench, drc (36 of 72 windows),
mutants, power and ir.

Run 3: SIGNOFF PASS
-------------------

The assertions of the RTL now wait for the first 100 ns (commit d5bca75),
over which every bench run holds its resets, and the shift false path had
moved into the flow. The third whole run, with ``--record``, on the same
layout::

    SIGNOFF PASS xbar_port: 26 passed; not applicable: frozen, macros, antenna,
    rebuilt, levels, goals, faults, record
    figures: bench_throughput_pct=99.32 synth_cells=19561 cell_area_um2=3734.9
    power_mw=11.061 setup_slack_ns=0.031573 hold_slack_ns=0.017731

Its figures are in runs/signoff.csv. Still not judged: DRC covered 36 of the
die's 72 windows, LVS traced metal without extracting devices, and two
mutants of the partition's draw survive (``u_ingress.returned_valid`` and
``u_egress.line_returned[7]``, each stuck at 1), within the bars. The partition still misses the
specification's utilization of 58% (63.9%), which the sign-off command does
not judge; it is listed with the project's own items in signoff/pending.

Run 4: the grown outline, SIGNOFF PASS
--------------------------------------

The outline is now sized from the scan netlist's area grown by 1.11 at 58%,
and the last flop of each chain reaches ``scan_out`` through a buffer of its
own (run 4's first try failed ``port_buffers`` on ``scan_out[0]``, which the
chain's last flop drove along with its logic). The views carry the lane and
tx registers' arcs from test_clk as well. The layout was rebuilt from the
committed files (run xbar_port_route_grown) and the whole run, with
``--record``, gave::

    SIGNOFF PASS xbar_port: 26 passed; not applicable: frozen, macros, antenna,
    rebuilt, levels, goals, faults, record

============================= ================= =================
figure                        run 3             run 4
============================= ================= =================
die                           110.5 x 56.4 um   116.2 x 59.4 um
cell area, utilization        3,735 um2, 63.9%  3,745 um2, 57.7%
setup slack, slow corner      +31.6 ps          +58.8 ps
hold slack, fast corner       +17.7 ps          +16.3 ps
clock skew (sign-off)         73.5 ps           82.3 ps
static IR drop                0.53%             0.40%
power                         11.06 mW          11.20 mW
mutants, all / control        28 of 30 / met    28 of 30 / 100%
============================= ================= =================

DRC again ran on 36 of the 72 windows, and LVS traced metal and vias without
extracting devices. The same two mutants survive (``u_ingress.returned_valid``
and ``u_egress.line_returned[7]``, each stuck at 1). The project's clock
report reads 82.7 ps of skew on rx1_clk at the slow corner, over the
specification's 80 ps; sign-off's clock check, which bounds skew by its own
rule, passes. That item stands in signoff/pending.

Run 5: SLVT clock trees, SIGNOFF PASS
-------------------------------------

The partition's clock trees (tree buffers, the lane input registers' buffers
and the lane clock muxes) are SLVT from this layout on (commit e9a686c,
run xbar_port_final_slvt, restarted at the clock tree). The whole run, with
``--record``, gave::

    SIGNOFF PASS xbar_port: 26 passed; not applicable: frozen, macros, antenna,
    rebuilt, levels, goals, faults, record

============================= ================= =================
figure                        run 4             run 5
============================= ================= =================
cell area, utilization        3,745 um2, 57.7%  3,705 um2, 57.1%
setup slack, slow corner      +58.8 ps          +64.4 ps
hold slack, fast corner       +16.3 ps          +17.6 ps
clock skew (sign-off)         82.3 ps           75.4 ps
static IR drop                0.40%             0.40%
power                         11.20 mW          11.20 mW
mutants, all / control        28 of 30 / 100%   29 of 30 / 100%
============================= ================= =================

The project's clock report on this layout reads rx1_clk's skew at 54.3 ps
(was 82.7 ps) and the longest rx insertion at 182.8 ps, within 80 and 350
ps, so that item left signoff/pending. DRC ran on 36 of the 72 windows, and
LVS traced metal and vias without extracting devices. One mutant survives
(``u_ingress.returned_valid`` stuck at 1), argued equivalent by hand and not
proved.
