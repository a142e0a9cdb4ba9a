Release 1.2: sign-off runs 11 to 14
===================================

Sign-off run 15 later signed off these sources together with the mends of
three RTL faults (runs/xbar_faults.rst). What follows is the record of the
SRAM clock gates' own runs. Four runs of
``make signoff THREADS=12 SIGNOFF_CORES=12 SIGNOFF_ARGS=--record``, each on a
clean clone with an empty HOME, found one fault each in turn, and the fix of
the last stood checked by a layout run and partial sign-off runs only.

========= ======== =================================================================
run       commit   outcome
========= ======== =================================================================
11        801b30b  partition PASS; top FAIL on one item of clocks (port skew), every
                   own check passed; exit 2 after 62.9 minutes
12        c5f7b5e  partition PASS, top PASS (28 passed); the project's flat timing
                   in shift at the fast corner failed hold by 12.7 ps; exit 2 after
                   62.5 minutes
13        f2090bf  stopped after the top's parasitics check failed on twelve nets
14        4912ef6  stopped when its layout, checked beside it, failed the same way
========= ======== =================================================================

Run 11 failed one item of the top's clocks check::

    fail port_skew/func/SS/core_clk: 0.045203 ns (at most 0.0444), u_input_buffer4.voq_free[0]$_DFF_P_/CLK at 0.4104, mean 0.4556; 1 of 8 port registers over

The eight port registers in func are the flops at the ends of the top's four
chains, and chain 16's last flop stood on an early leaf. Commit c5f7b5e ends
every top chain at a flop near its scan pin whose clock lies within 15 ps of
the registers' mean.

Run 12 gave SIGNOFF PASS at both levels, with the port registers within
23.4 ps of their mean, but the project's flat timing failed::

    FAIL flat timing shift fast: setup 623.6 ps, hold -12.7 ps

at scan_out[17] (and by 10.4 ps at scan_out[18]). The chains' last flops now
stood beside their pins, and the flat run counts the output budget from the
partitions' later test_clk registers too. Commit f2090bf puts four LVT
buffers behind each top chain's port buffer: two left 4.9 ps (run
xbar_top_sram_gates_6), four gave +14.6 ps on those outputs and flat timing
passed at both corners in both modes (run xbar_top_sram_gates_7).

Run 13 failed the top's parasitics check::

    fail SS: 12 of 76640 loaded nets have no or partial parasitics (unrouted or open?): scan_out_delay_16_0, scan_out_delay_16_1, scan_out_delay_16_2, scan_out_delay_17_0, scan_out_delay_17_1 and 7 more

The nets between the new delay buffers were routed, but each had the name of
the instance that drives it, and the parasitics of a net so named were not
found. Commit 4912ef6 first placed the buffers 2 um apart, which did not
help: a parasitics check on run 14's layout, beside that run, failed the
same way, and run 14 was stopped. The nets now carry names of their own
(``scan_out_delay_B_S_out``), checked as the section The last fix gives.

Run 12, the most complete
-------------------------

The verdicts::

    SIGNOFF PASS xbar_port: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS xbar_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

The own checks, as the command printed them::

    xcheck: 16 control outputs known in all 4878 samples after reset
    xcheck: 34 control outputs known in all 4878 samples after reset
    xcheck: 16 control outputs known in all 4878 samples after reset
    PASS test-compare-release: built  xbar_port/final/xbar_port.def   differs  line 276: '    - FILLER_0_1022 FILLER_ASAP7_75t_R + SOURCE DIST + PLACE' ag
    sram-model good: PASS
    sram-model bad: FAIL, as required: rdata_out changed at 15.318 ns on an rclk edge without ren_in
    xcheck: 34 control outputs known in all 4878 samples after reset
    PASS gray buses xbar_port: 6 buses, worst delay 161.1 ps (limit 700), worst skew 12.1 ps (limit 150)
    PASS clocks xbar_port: core_clk insertion 128.4 ps, skew 15.0 ps; rx/tx clocks insertion 182.1 ps, skew 71.9 ps
    PASS gray buses xbar_top: 48 buses, worst delay 161.1 ps (limit 700), worst skew 12.1 ps (limit 150)
    PASS targets: utilization 56.4%; channels widest 11.62 um; SLVT share slice 8.3%; IR drop VDD 1.82%; IR drop VSS 1.95%
    wclk: mean 0.411, min 0.409, max 0.413 of core cycles with a rising edge
    rclk: mean 0.411, min 0.409, max 0.413 of core cycles with a rising edge
    PASS clocks xbar_top: core_clk insertion 518.2 ps, skew 83.4 ps; rx/tx clocks insertion 188.9 ps, skew 71.9 ps
    PASS flat timing func slow: setup 7.9 ps, hold 44.9 ps
    scan: all 20 chains flushed
    PASS flat timing func fast: setup 206.7 ps, hold 13.2 ps
    PASS flat timing shift slow: setup 548.3 ps, hold 44.9 ps
    FAIL flat timing shift fast: setup 623.6 ps, hold -12.7 ps
    scan: all 2 chains flushed
    scan: all 2 chains flushed
    PASS handoff: 22 of 22 checks passed
    47 of 57 files equal the earlier release's, 10 changed as allowed, 0 differ or are missing
    PASS abstract xbar_top: 5 of 5 items equal the earlier release's (522.72 BY 261.36 um, 2298 pins)
    PASS test-compare-abstract: pins_sha256          differs  455259959b

Power
-----

The power check runs the workload (``+test=workload``) on the final netlist
at the typical corner and adds each partition's power from its own sign-off
run. The SRAMs are charged by their Liberty view, whose clock energy comes on
every edge of a clock pin, and by the specification's 2 mW each. Release
1.1's figures are those of top sign-off run 10 on its ECO'd top.

========================== ============== ==============
group (mW)                 1.1 (run 10)   1.2 (run 12)
========================== ============== ==============
total, slice               388.40         274.62
top's cells: clock         8.73           8.22
top's cells: sequential    6.35           6.43
top's cells: combinational 19.60          20.47
macros                     353.72         239.49
of which the 32 SRAMs      262.75         148.52
of which the 8 partitions  90.97          90.97
internal / switching       211.8 / 17.2   98.1 / 17.2
leakage                    4.40           4.39
========================== ============== ==============

The slice draws 274.6 mW against 388.4 mW, under the goal of 300 mW. The SRAMs' share falls from 262.8 mW (68% of the slice) to 148.5 mW (54%), and the partitions' stays at 90.97 mW (33%). Of the SRAMs' figure, 64.0 mW is the configuration's 2 mW each; the rest is their Liberty power, 198.8 mW against 84.5 mW. The 64 gates themselves draw about 0.6 mW, against 1.1 mW for the 32 drivers that they replace.

The fraction of core cycles in which each SRAM clock pin rises comes from
``make report-sram-clocks``, which reads the sign-off run's final netlist and
the workload's activity and follows each SRAM clock pin to its driver:

========================== ============== ==============
SRAM clock pins             1.1 (run 10)   1.2 (run 12)
========================== ============== ==============
wclk, rising edges a cycle  1.000          0.411
rclk, rising edges a cycle  1.000          0.411
========================== ============== ==============

Every one of the 64 pins lies within 0.409 to 0.413 on the workload at 1.2, and at 1.000 on run 10 (each driver output toggles with core_clk). Writes and reads each come in about 41% of cycles, a little under line rate's 44%.

The saving is an estimate on the SRAM's typical-only view, which has no
enable condition on its clock energy and no separate energy for a cycle that
reads or writes, and on the 2 mW that the configuration adds for each SRAM
whatever it does. The delay buffers of the later commits add sixteen cells
to run 12's layout; run 11's, without the chain changes, read 275.01 mW.

Release 1.1 listed that a run of the power check alone read about 91 mW less
than a full run on the same top, for a cause not found. The two runs' notes
show the cause. Top sign-off run 10 notes "each xbar_port counts with the
11.37 mW of its own run", while the power-only run of xbar_top_eco_ungated
notes "the power of fakeregfile_128x64, xbar_port is only what Liberty and
power.macro_mw state", because the partition's report beside it came from a
partial run. Its macro power was 262.75 mW against 353.72 mW, and the
difference, 90.97 mW, is the eight partitions' 11.37 mW each. The item is
closed: a power-only run must find the partition's full sign-off report, or
its figure leaves out the partitions.

Timing, clocks and layout
-------------------------

Sign-off slacks in ps, from each run's figures:

========================== ========================== ==========================
figure                     1.1 (run 10)               1.2 (run 12)
========================== ========================== ==========================
setup, func SS / TT / FF   +37.2 / +177.0 / +230.5    +19.9 / +141.9 / +210.6
hold, func SS / TT / FF    +40.2 / +20.1 / +8.4       +51.0 / +31.5 / +12.6
setup, shift SS / TT / FF  +639.8 / +668.3 / +683.4   +640.0 / +668.5 / +683.6
hold, shift SS / TT / FF   +40.2 / +20.1 / +8.4       +51.0 / +31.5 / +10.7
static drop (worse rail)   1.82%                      1.59%
placed cells (top)         69,849                     72,854
cell area (top), um2       8,884.6                    9,125.1
wire length (top), um      1,064,377                  1,040,750
========================== ========================== ==========================

Run 12's layout is byte for byte that of run xbar_top_sram_gates_5, where
``make report-clocks`` read core_clk at 518.2 ps of insertion and 83.4 ps of
skew at the slow corner. The clock and Gray bus tables (doc/clocks.rst,
doc/gray_buses.rst) and the pictures come from run xbar_top_sram_gates_9,
the layout of the last fix, which differs from it by the sixteen delay
buffers and the repairs that followed: core_clk 526.5 ps of insertion and
84.2 ps of skew at the slow corner, the SRAMs 23 to 50 ps ahead of the
registers' mean.
The slice's abstract equals release 1.1's in runs 11 and 12
(``make compare-abstract``, 5 of 5 items), and the partition rebuilt from
release 1.0's commit equals this one's in every built file (47 of 57 files
equal, the 10 others inputs of the partition's bench that changed as
allowed: the slice's bench, its top RTL and the documents).

.. image:: ../doc/layout_top.png
   :width: 600

The last fix
------------

Commit 8222360 names the nets between the delay buffers on their own. Its
layout, run xbar_top_sram_gates_9 (the flow at twelve threads, as make
signoff runs it), was checked by parts:

* ``signoff run signoff/xbar_top.toml --only parasitics,clocks,slack,electrical``:
  parasitics 3 of 3, slack 36 of 36, electrical 13 of 13 and clocks 13 of
  13 passed. Setup holds by +71.0 ps and hold by +5.1 ps (shift, fast
  corner, scan_in[5] into port 2's chain, +10.7 ps in run 12), and the port
  registers lie within 23.9 ps of their mean at the slow corner::

      port_skew/func/SS/core_clk 0.023882 ns (at most 0.0444), u_output_buffer4.egr_data[38]$_DFFE_PP_/CLK at 0.4414, mean 0.4653; 0 of 8 port registers over
* ``make report-flat-timing``: func +49.9 ps setup and +14.3 ps hold, shift
  +548.3 ps setup and +3.2 ps hold.
* ``make scan-chains-xbar_top scan-flush-xbar_top``: chains 16 to 19 of
  1,875 flops each, and all 20 chains flushed.
* ``make doc-tables``: core_clk within its limits at both corners.

The partition, its sign-off and the own checks that read only it are those
of runs 11 and 12. Power, drop, DRC, LVS, the bench on the netlists, the
mutants and the hand-off views of this layout were not run.

Not checked, and misses
-----------------------

* No run of ``make signoff`` has passed release 1.2 as one command. Run 12's
  sign-off passed at both levels on a layout without the delay buffers, and
  the layout with them has passed only the checks named above.
* Flat timing in shift at the fast corner holds by only 3.2 ps (run
  xbar_top_sram_gates_9, scan_in[5] into port 2's chain; 1.1 ps at
  ``apb_pready`` on run xbar_top_sram_gates_7), since its port budgets count
  from the partitions' test_clk registers too.
* The power figures are estimates on the SRAM's typical-only view.
* Sign-off's hold margin in shift at the fast corner fell to +5.1 ps on the
  last fix's layout (scan_in[5] into port 2's chain), from +10.7 ps in run 12.
* The checks of the SRAM gates' enables (setup and hold slack at their pins,
  and the SRAM clock pins' transition) are a query of the layout with the
  flow's parasitics, outside the project's checks; sign-off's slack and
  electrical checks cover them as ordinary paths and pins.
