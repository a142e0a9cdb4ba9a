Top sign-off
============

Run 1
-----

The first whole run of the top (``signoff run signoff/xbar_top.toml -j 4
--out build/signoff/xbar_top``) read the routed top of commit 0e45b6f's
scripts with the partition's routed views (layout run
xbar_top_route_pclk_trunk). It had not finished when the session ended:
gatesim, drc and levels were still running. What it had judged:

============== ======== ===================================================
check          verdict  cause
============== ======== ===================================================
lock, design   pass
size, lvs      pass
grid, macros   pass
routing        pass
clocks, sdc    pass
constrained    pass
exceptions     pass
coverage       pass
corners        pass
rtl, equiv     error    the final netlist could not be read
structure      error    the same
crossings      error    the same
power, ir      error    the same
parasitics     fail     4,154 of 69,770 loaded nets without parasitics
placement      fail     5 repair buffers outside their regions
electrical     fail     2,130 ports with no buffer
slack          fail     shift-mode hold only (functional mode met)
============== ======== ===================================================

The netlist reader stopped on::

    ERROR: Cannot add cell `\bus0_tap0' because a signal with the same name
    was already created

The bus taps (``flow/xbar_top/bus.tcl``) and the clock tree's own buffers
(``pre_cts.tcl``, ``post_cts.tcl``) gave each new output net its buffer's
name. A Verilog netlist keeps instances and nets in one name space, so the
sign-off netlist could not be read, and the same 4,154 nets lost their
parasitics. The scripts now name the nets apart (``_out``). The layout was
not rebuilt in this session. A copy of the routed DEF with the 4,155 nets
renamed, which is what the mended scripts give, passed rtl, equiv,
crossings and power (``--only``, build/eco/signoff); structure failed there
only on the top's unstitched scan ports and the APB inputs that the design
does not read, which are now listed under [[allow]] with their reason.

Slack in shift mode::

    fail output_hold/shift/SS: -0.19375 ns, u_port4/tx3_data[0] to p4_tx3_data[0];
         1072 of 1106 endpoints miss
    fail hold/shift/SS: -0.099738 ns, u_apb.write_data[1] to u_registers.access_data[1];
         20 of 11366 endpoints miss

test_clk reaches the partitions' test_clk pins with no balanced taps, so
their tx registers run about 190 ps ahead of the top's, and pclk's tree in
shift is about 100 ps shorter than core_clk's. Both need test_clk taps built
like core_clk's. Every item stands in signoff/pending.

Run 2
-----

Run 2 (``signoff run signoff/xbar_top.toml -j 7 --record``) read the layout of
run xbar_top_final_columns: the top's own scan chains, port buffers in the
lane strips, test_clk taps, contiguous rows and regions apart, and the
partition's views with their test_clk arcs. It ended in FAIL, with 24 checks
passed (among them slack in both modes, electrical, placement, parasitics,
rtl, equiv, structure, crossings, gatesim, mutants, coverage, lvs and DRC on
287 of the die's 1,431 windows)::

    ERROR power / ir / levels: macro.report: there is no file build/signoff/xbar_port/report.json
    FAIL  clocks: port_skew/func/SS/core_clk: 0.046241 ns (at most 0.0444),
          u_registers.read_data[18]$_SDFFE_PP0P_/CLK at 0.5282, mean 0.5744; 1 of 8 port registers over
    FAIL  constrained: clock/shift: 8 register clock pins have no clock: u_port0/tx_clk, ...

The partition's own run 4 was still going when run 2 started, and had emptied
its folder, so power, ir and levels had no partition report to read. The
constrained miss came from the shift constraints, which timed the tx clock
ports as inputs and so left the partitions' tx_clk pins without a clock. The
tx muxes in the partitions pass test_clk while shifting, so the ports are now
held low in shift (constraints commit d1d45cb), and an early run on the
placed top passed constrained, exceptions and sdc with it. The port skew miss
is the first flop of the top's chain 16, which takes ``scan_in[16]`` in func
mode 1.8 ps beyond the 5% of the period that sign-off allows around the mean
arrival. The chains are stitched before the tree exists, so the flops at the
scan ports are not chosen by their clock arrival.

Run 3
-----

Run 3 (``signoff run signoff/xbar_top.toml -j 8 --record``) read the layout
of run xbar_top_final_shift_tx, built with the tx clock ports held low in
shift, after the partition's run 4 had passed. It ended in FAIL with 27 checks
passed and two failed, whose rows went into signoff/pending while the run
went (the run reads the list when it starts)::

    SIGNOFF FAIL xbar_top (not signed off): 27 passed; failed: ir, clocks

============== ======== ===================================================
check          verdict  figure or cause
============== ======== ===================================================
slack          pass     +27.9 ps setup, +12.2 ps hold, func and shift
electrical     pass     every port buffered
placement      pass     legal, taps in place
constrained    pass     tx clock ports held low in shift
power          pass     386.5 mW on the workload
ir             fail     2.07% VDD, 2.37% VSS against 2%
clocks         fail     port skew 50.6 ps against 44.4 ps on one flop
drc            pass     0 on 287 of 1,431 windows
gatesim        pass     24 runs on the synthesized and final netlists
mutants        pass     29 of 30, 18 of 20
coverage       pass     100% of lines, 99.6% of branches
levels         pass     partition run 4 on the same GDS and RTL
============== ======== ===================================================

The drop misses only at 4 VDD and 39 VSS nodes, around the SRAM clock
drivers. Each is a BUFx12f that switches the two clock pins of an SRAM
(50 fF) every cycle. It stands in the last row of a pair's channel, at the
SRAM row's edge, whose rails meet few straps::

    fail drop/VDD: 2.0744 % (at most 2), 14.5 mV at core_clk_u_output_buffer1.u_ram.u_low (222.372, 189.27)
    fail drop/VSS: 2.3746 % (at most 2), 16.6 mV at _27619_ (102.357, 189.54)

The port skew miss is the first flop of the top's chain 16, which takes
``scan_in[16]`` in func mode::

    fail port_skew/func/SS/core_clk: 0.050584 ns (at most 0.0444),
         u_registers.read_data[18]$_SDFFE_PP0P_/CLK at 0.5223, mean 0.5729; 1 of 8 port registers over

Both items stand in signoff/pending.

Run 4: SIGNOFF PASS
-------------------

Run 4 (``signoff run signoff/xbar_top.toml -j 10 --record``) read the layout
of run xbar_top_final_gates (commit ecdce59: the new core_clk tree of
runs/xbar_top_clock_tree.rst, the SRAM clock drivers outside the pairs'
channels, and the partition views of run xbar_port_final_slvt), after the
partition's run 5 had passed. Two ``--only`` runs on the same layout had
shown the clocks and ir checks passing, so their rows left signoff/pending
before this run started::

    SIGNOFF PASS xbar_top: 29 passed; not applicable: frozen, antenna, rebuilt,
    faults, record

============== ======== ===================================================
check          verdict  figure or cause
============== ======== ===================================================
slack          pass     +53.4 ps setup, +16.6 ps hold, func and shift
electrical     pass     every port buffered
placement      pass     legal, taps in place
equiv          pass     the eight copies of clock gates included
power          pass     386.5 mW on the workload
ir             pass     1.81% VDD, 1.88% VSS against 2%
clocks         pass     port skew 18.2 ps against 44.4 ps (core_clk, slow)
drc            pass     0 on 287 of 1,431 windows
gatesim        pass     24 runs on the synthesized and final netlists
mutants        pass     29 of 30, 18 of 20
coverage       pass     100% of lines, 99.6% of branches
levels         pass     partition run 5 on the same GDS and RTL
============== ======== ===================================================

The worst drop is still at SRAM clock drivers, now by the SRAM row's edge
outside the channel::

    pass drop/VDD: 1.8131 % (at most 2), 12.7 mV at core_clk_u_input_buffer5.u_ram.u_high (171.882, 105.57)
    pass drop/VSS: 1.8786 % (at most 2), 13.2 mV at core_clk_u_output_buffer4.u_ram.u_high (102.222, 104.76)

Not judged in full: DRC ran on 287 of the 1,431 windows, LVS traced metal
and vias without extracting devices, and timing into the SRAMs rests on
their typical-only view. The mutants that survive are 19 (a deskew write
position term stuck at 1), 94 and 97 (two conditions in the ingress), as in
run 3. Sign-off's own ``clock_skew`` figure reads 114 ps; it is no bar, and
the specification's core_clk skew over every flop and SRAM, inside the
partitions too, is the project's clock report's 62.6 ps.

Run 5: SIGNOFF PASS on the layout with SRAM clock roots
-------------------------------------------------------

In run 4's layout the SRAMs came on average only 20 ps ahead of the
registers' mean, against the plan's lead of about 50 ps. Each column's tap
now feeds a root of its own for its eight SRAMs (commit 89ede64, run
xbar_top_final_sram_roots), and run 5 (``signoff run signoff/xbar_top.toml
-j 10 --record``) read that layout::

    SIGNOFF PASS xbar_top: 29 passed; not applicable: frozen, antenna, rebuilt,
    faults, record

============== ================================== ==================================
check          run 4 (xbar_top_final_gates)       run 5 (xbar_top_final_sram_roots)
============== ================================== ==================================
slack          +53.4 ps setup, +16.6 ps hold      +71.7 ps setup, +17.0 ps hold
ir             1.81% VDD, 1.88% VSS               1.80% VDD, 1.93% VSS
clocks         port skew 18.2 ps (limit 44.4)     port skew 13.8 ps (limit 44.4)
power          386.5 mW                           386.1 mW
placed cells   72,250                             73,274
drc            0 on 287 of 1,431 windows          0 on 287 of 1,431 windows
mutants        29 of 30, 18 of 20                 29 of 30, 18 of 20
coverage       100% of lines, 99.6% of branches   100% of lines, 99.6% of branches
============== ================================== ==================================

The worst drop stays at the SRAM clock drivers by the SRAM rows' edges::

    pass drop/VDD: 1.7983 % (at most 2), 12.6 mV at core_clk_u_input_buffer5.u_ram.u_high (171.882, 105.57)
    pass drop/VSS: 1.9259 % (at most 2), 13.5 mV at core_clk_u_output_buffer4.u_ram.u_high (102.222, 104.76)

The same three mutants survive as in runs 3 and 4. DRC ran on 287 of the
1,431 windows, LVS traced metal and vias without extracting devices, and
timing into the SRAMs rests on their typical-only view. Sign-off's own
``clock_skew`` figure reads 118 ps; the project's clock report gives the
specification's measure, 73.3 ps at the slow corner.
