Three RTL faults: the mended sources laid out and signed off
==============================================================

Simulation at the slice's and the partition's ports found three faults in
the RTL of release 1.1 with the SRAM clock gates of release 1.2. Two change
a level's netlist (the ingress in the partition, the register block in the
top), so both levels were laid out again from the mended sources by their
own flows, with no ECO, and signed off by sign-off run 15.

The faults
----------

.. list-table::
   :header-rows: 1
   :widths: 25 40 40

   * - fault
     - cause
     - mend
   * - a good cell dropped as a VOQ overflow after a cell whose CRC-32
       failed, with three cells held
     - the stored cell in flight kept its VOQ reservation until the edge
       after its verdict whether or not it committed, and the full flag is
       registered
     - the reservation stops counting in the cycle of the verdict unless the
       cell commits, and in the cycle it is abandoned. The flag that the
       reservation alone fills is gated by the verdict at the store decision,
       for a word 0 one cycle after the last word
   * - an APB read across the start of a core reset returns 0 or bits of its
       value
     - ``read_data`` was cleared by the core reset between the core's
       acknowledge and the pclk side's sample two to three pclk cycles later
     - ``read_data`` has no reset. It is loaded only by a read, in the cycle
       before acknowledge rises
   * - presetn during a waiting access trips the slave's assertion
     - the pclk side runs two cycles while presetn passes its synchronizer and
       can answer the access that the reset requester dropped
     - the assertion allows pready in the cycle a waiting access phase is
       dropped and the two after, and fires on any other pready outside an
       access phase

Each fault has a test in the bench, run on the RTL before the mend (commit
6b0a756) and after it (commit a3b82a4):

=========== ================================================== ======================== ==================
run         case                                               before the mend          after the mend
=========== ================================================== ======================== ==================
errors      idle cell turned into a data header for VOQ d      8 of 8 seeds fail        8 of 8 seeds pass
            with a failing CRC-32, then a good cell to d, with
            2, 3 and 4 cells held behind blocked outputs
reset_core  20 reads of ID and LC_CREDIT, each met by a core   6 of 6 seeds fail        6 of 6 seeds pass
            reset 0 to 50 ns after its setup edge
reset_core  six writes to LC_CREDIT waiting for pready while   6 of 6 seeds stop on the 6 of 6 seeds pass
            presetn falls between two pclk edges               assertion
=========== ================================================== ======================== ==================

The failing lines before the mend::

    input 0 VOQ 0 holds 3 cells after a good cell behind a CRC-32 error with 3 held, expected 4
    register 000 reads 00000000, completed 33.1 ns after the reset pin fell, expected 58420002
    %Error: xbar_apb.sv:101: Assertion failed in xbar_tb.dut.u_apb: pready outside an access phase

The counters run's check of a poll read across a core reset now takes only
the count before the reset, for a read that the requester sees within 40 ns
of the pin's fall, or a count of the new reset period. It fails on the old
register block on seeds 1 and 8 only, so the read sweep of reset_core is the
test that fails every seed. The mended assertion was seen to fire on a pclk
side that holds pready after an access (tests/cases/apb_pready_after_access.patch,
apb run, seed 1).

On the mended register block the counters run first failed once: "port 6
RX_CELLS reads 118 at core cycle 12617, but 0 to 0 events reached the pins
around it". Traces showed a bench fault. After its core reset the run wrote
LC_CREDIT while the poll started a read in the same pclk cycle, the bus
carried the write, and the poll took the read data register's old value,
which the old register block had cleared. The APB requester now serves one
transfer at a time, and the run leaves LC_CREDIT at its reset value.

The deskew can pop two words in consecutive core cycles, so a word 0 can
reach stage 1 in the verdict cycle of the cell before. That case is mended
by reasoning from the RTL; no bench run was seen to place a word 0 there.

Layout runs
-----------

The partition's and the top's flows ran at twelve threads on the mended
sources, and each fault that sign-off or the project's checks found in a
layout went into the flow before the next run (runs.csv,
xbar_port_faults_1 to 7 and xbar_top_faults_3 to 8):

=================== ============================================================= ===================================
run                 found                                                         change
=================== ============================================================= ===================================
xbar_port_faults_1  slew on nine scan enable pins, 0.3228 ns against 0.32         slew margin of 30% (no effect)
xbar_port_faults_2  the same pins at 0.3274 ns; under case analysis the timer     one repair of the scan enable tree
                    gives the scan enable tree ideal slews (16 ps against 339)    with scan_en free
xbar_top_faults_3   four M5 violations between rdata_out[42] and [43] of the      a second router call (no effect),
                    upper SRAM of output buffer 3, where their access vias meet   then the nets routed again round a
                                                                                  0.4 um blockage: no violation
xbar_top_faults_6   574 top pins 48 nm off release 1.1's abstract: the            the partition's core fixed at
                    partition's outline, sized from its cells, grew 0.162 um      release 1.0's 114.048 x 57.24 um
xbar_top_faults_7   hold in shift at the fast corner -3.0 ps at port 5's          the repair aims 15 ps higher at the
                    rx0_data[27] (120 ends), which the repair's two-corner        shift inputs' hold
                    session read at +1.2 ps
xbar_top_faults_8   nothing: sign-off's slack, electrical and parasitics, flat
                    timing, clocks, chains, reset checks, hand-off views and the
                    abstract all pass
=================== ============================================================= ===================================

The last change costs 2,579 cells at the top (69,741 against 67,162), most
of them hold buffers on the partitions' lane inputs, which toggle in func
too.

Sign-off run 15
---------------

``make signoff THREADS=12 SIGNOFF_CORES=12 SIGNOFF_ARGS=--record`` on a
clean clone of commit aa5cbc5 with an empty HOME.

It ended with exit 0 after 67.6 minutes. The layouts equal those of runs
xbar_port_faults_7 and xbar_top_faults_8 byte for byte (DEF compared)::

    SIGNOFF PASS xbar_port: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS xbar_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
    PASS flat timing func slow: setup 43.9 ps, hold 46.0 ps
    PASS flat timing func fast: setup 217.9 ps, hold 12.7 ps
    PASS flat timing shift slow: setup 555.9 ps, hold 46.0 ps
    PASS flat timing shift fast: setup 630.5 ps, hold 12.7 ps
    PASS clocks xbar_top: core_clk insertion 500.2 ps, skew 74.3 ps; rx/tx clocks insertion 181.1 ps, skew 56.1 ps
    PASS targets: utilization 56.5%; channels widest 11.62 um; SLVT share slice 7.2%; IR drop VDD 1.74%; IR drop VSS 1.87%
    PASS handoff: 22 of 22 checks passed
    PASS abstract xbar_top: 5 of 5 items equal the earlier release's (522.72 BY 261.36 um, 2298 pins)

The chain traces, flushes and reset checks of both levels, the SRAM model
test, the Gray buses and the bad-input tests of the own checks passed too.

=========================== ======================= =======================
figure                      partition               top
=========================== ======================= =======================
setup, hold (worst mode)    +47.3 ps, +18.6 ps      +67.5 ps, +5.2 ps
hold, shift at FF           +18.6 ps                +5.2 ps
placed cells                22,418                  71,807
power on the workload       11.08 mW                272.3 mW (slice)
static drop                 0.34%                   1.40% VDD, 1.55% VSS
mutants, all / control      93.3% / 100%            96.7% / 85%
lines / branches            100% / 100%             99.7% / 99.2%
bench time, twelve runs     33.2 s                  34.8 s
=========================== ======================= =======================

Against run 12 (release 1.2's SRAM gates without the mends) the slice's
power fell from 274.6 to 272.3 mW, the partition's from 11.37 to 11.08 mW,
and each SRAM clock pin still rises in 0.411 of the core cycles.

The partition's draw left survivors 16 (as at release 1.0) and 19, which
sets the reservation of a stored cell in flight never to make its VOQ full.
No run had sent a cell beyond the credit while the cell that filled the VOQ
was in flight. Commit c2827ca adds that to the errors run: on the mutant the
run fails (the ingress assertion voq_never_over_full fires on port 0's VOQ
6), and on the RTL the bench passes 57 of 57 items. On that commit,
``signoff run --only bench,coverage,mutants,gatesim`` of the partition on
run 15's layouts passed all four (mutants 96.7% / 100%, survivor 16 alone,
bench 36.8 s), ``--only gatesim`` of the top passed 24 of 24, and CI
(``.ci/run`` on a clean clone, 713 s) passed both levels' bench, the top's
coverage and its mutant draw with the same survivors as run 15.

The top's draw left survivors 13 (the counter carry), 95 and 98 (94 and 97
before the mend, as at release 1.0) and 93, new in the mended ingress:
``commit`` stuck at 0 in the verdict's gate at the store decision. That gate
serves a word 0 that reaches stage 1 one core cycle after the last word of
the cell before. Words leave the deskew at 500 MHz into a 1.125 GHz core, so
a pointer synchronizer shows two words in consecutive core cycles only when
it resolves late, which the simulation does not model. The mutant is
therefore beyond any run of the bench, and the gate stands on the reasoning
above alone.

Not run on these layouts: DRC beyond sign-off's sampled windows, LVS with
device extraction, and timing or power of the SRAMs beyond their
typical-only view, as for every earlier release.
