Release 1.0: sign-off run 7 at both levels
==========================================

Release 1.0 is commit 9f3577b. A clean clone of it gave SIGNOFF PASS at both
levels in one ``make signoff``, as one command, and every own check and the
hand-off views passed in the same command. The commits after it change only
documents and records. The release is named by its commit; the repository
holds no tag.

The one command
---------------

A clean clone of commit 9f3577b ran, with an empty HOME::

    make signoff THREADS=12 SIGNOFF_CORES=12 SIGNOFF_ARGS=--record

It ended with exit status 0 after 122 minutes: the layouts of both levels
and the partition's views took 13 minutes, the partition's sign-off 39, the
top's 67 and the own checks 3 (from the output files' times). The verdicts::

    SIGNOFF PASS xbar_port: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS xbar_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

``record`` is not applicable because it writes the figures to
runs/signoff.csv and compares nothing. The top's slowest checks, with the
seconds into its run at which each ended::

    PASS  ir           2 of 2 items passed, 2558 s
    PASS  mutants      2 of 2 items passed, 3185 s
    PASS  drc          3 of 3 items passed, 4015 s
    PASS  goals        2 of 2 items passed, 0 s

The project's own checks in the same command, on the layouts
xbar_port_final_release and xbar_top_final_release::

    PASS gray buses xbar_top: 48 buses, worst delay 161.1 ps (limit 700), worst skew 12.1 ps (limit 150)
    PASS clocks xbar_top: core_clk insertion 520.8 ps, skew 78.0 ps; rx/tx clocks insertion 188.9 ps, skew 71.9 ps
    PASS flat timing func slow: setup 56.2 ps, hold 44.9 ps
    PASS flat timing func fast: setup 226.4 ps, hold 17.4 ps
    PASS flat timing shift slow: setup 548.2 ps, hold 44.9 ps
    PASS flat timing shift fast: setup 623.5 ps, hold 11.1 ps
    PASS targets: utilization 56.4%; channels widest 11.62 um; SLVT share slice 8.0%; IR drop VDD 2.13%; IR drop VSS 2.18%
    scan: all 20 chains flushed
    PASS handoff: 22 of 22 checks passed

The chain traces of both levels, the partition's flush, the SE check's bad
input and the reset four-state checks of the RTL and of both netlists ran in
the same call and passed.

What changed since run 6
------------------------

Run 6 (below) passed the partition and every top check that had ended except
the static drop on VSS::

    FAIL  ir           1 of 2 items passed, 2243 s
            fail drop/VSS: 2.2844 % (at most 2), 16 mV at clkbuf_leaf_8_core_clk_gates0_out (102.33, 173.34)

The drop map showed the cause. The rows in an SRAM pair's channel are 8.6 um
wide and have one VSS strap, at 97.4 um in that channel. The rail beyond it
is fed from one side only, and it rose from 9.1 mV at the strap to 16.0 mV
5 um further on, where two leaf buffers of the tree and a register stood. The
rows' outer ends beside the SRAMs are fed the same way. On run 6's layout,
52 clock buffers and 172 clock gates stood more than 1.5 um past the last
strap of such a rail end.

After the tree, the flow now moves each clock buffer that stands more than
1 um past such a strap onto it, once the cells are legal, and legalizes again
(commits cde0576 and 9f3577b). The first version ran before the SRAMs' clock
drivers had rows and missed them. The second moved 65 buffers, and no clock
buffer was left more than 1.5 um past a strap; the clock gates were not
moved. On the rebuilt top, ``signoff run --only ir`` passed at 1.79% on VSS
and 1.72% on VDD (run xbar_top_ir_rail_ends), and the worst points were then
the SRAMs' own supply pins. Run 7 read 1.82% and 1.73%.

Before and after
----------------

Run 5 is the last sign-off before the work on chains and shift timing, on
layouts xbar_port_final_slvt and xbar_top_final_sram_roots. Hold buffers are
counted from the final databases by instance name; every other figure is
sign-off's. Run 6's top figures were not recorded, since that run was
stopped.

==================== ============== ============== ============== ============== ==============
figure               partition, 5   partition, 6/7 top, 5         top, 6         top, 7
==================== ============== ============== ============== ============== ==============
hold buffers (on SI) 1,290 (513)    829 (88)       12,895 (7,298) 2,465 (395)    2,679 (379)
placed cells         22,801         22,237         73,274         not recorded   63,268
cell area (um2)      3,704.5        3,659.7        8,691.5        not recorded   8,041.6
wire length (um)     121,366        122,668        1,007,579      not recorded   979,795
power, workload (mW) 11.20          11.37          386.12         not recorded   386.99
clock power (mW)     3.29           3.54           7.92           not recorded   8.15
leakage (mW)         0.016          0.016          4.336          not recorded   4.376
setup slack (ps)     +64.4          +58.8          +71.7          not recorded   +84.8
hold slack (ps)      +17.6          +18.6          +17.0          not recorded   +16.1
static IR drop (%)   0.40           0.39           1.93           2.28 (VSS)     1.82 (VSS)
==================== ============== ============== ============== ============== ==============

The partition's layout of run 7 is the same as run 6's, byte for byte in its
DEF and netlist. Hold buffers on the SRAMs' inputs went from 3,053 (run 5) to
603 (run 6) and 614 (run 7). The partition's clock power rose by 0.26 mW
from run 5 while its cells fell by 564; its tree was built again on twelve
threads and its hold buffers moved, and the rise was not looked into further.

Run 6, for the record
---------------------

A clean clone of commit 69e25e1 ran the same command with ``SIGNOFF_CORES=14``.
The partition passed (45 minutes). The top's sign-off failed
``electrical`` after 11 minutes, since test_clk had no port buffer ahead of
the copy of the test mux at the start of its trunk, and the run was stopped.
test_clk then got a port buffer (commit e18159f). Flat timing of the rebuilt
top then failed setup in shift by 3.2 ns at the partitions' lane and tx reset
pins, which the top gave the shift budget of 3 ns while the partitions bound
them to 700 ps; both levels now give them func's budget of 0 (commit
0cd3b83). The top's repair then met a hold miss of 162 ps at the partitions'
``rx_rst_n`` pins, and the top's shift constraints now cut that check and keep
the 700 ps bound, as func does (commit 8c9df15). The top, rebuilt in the same
clone by make targets, failed only the drop on VSS above; drc and mutants had
not ended when that session stopped, so that run has no verdict line.
