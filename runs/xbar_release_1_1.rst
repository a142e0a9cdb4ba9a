Release 1.1: sign-off run 10
============================

Sign-off run 10 is the release run of release 1.1 at commit 138fac8. A clean
clone, with an empty HOME, ran::

    make signoff THREADS=12 SIGNOFF_CORES=12 SIGNOFF_ARGS=--record

It gave SIGNOFF PASS for the partition and for the ECO'd top, every own
check passed, ``compare-release-port`` among them, and the hand-off views
passed 22 of 22. The command ended with exit status 0 after 90.5 minutes.

Sign-off run 8, at commit fd39b87, was the first try: it gave SIGNOFF PASS
at both levels and passed every own check but ``compare-release-port``,
which rebuilds the partition of release 1.0 for the file-by-file comparison
and had taken the job slots and ``-k`` of make signoff's parallel own checks,
so that it stopped at that partition's placement (exit status 2 after 92
minutes). Commit 890b115 runs it alone with ``-j1``. Sign-off run 9, a clean
clone of 890b115, ended with the session that ran it, after the partition's
sign-off, and nothing of it is recorded. Between 890b115 and 138fac8 only the
carry run (a test input outside the bench's list), documents and records
changed.

The one command
---------------

The layouts of both levels, the partition's views and the ECO stage took 12
minutes, the partition's sign-off 24.5, the top's 50 and the own checks 4
(from the log's times and the output files' times). The verdicts::

    SIGNOFF PASS xbar_port: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS xbar_top: 29 passed; not applicable: lock, antenna, rebuilt, faults, record

``frozen``, not applicable at release 1.0, passed at the top::

    PASS  frozen       3 of 3 items passed, 243 s
    PASS  goals        ... cells_moved 116 (at most 500), nets_rerouted 9254 (at most 15000)

The top's slowest checks, with the seconds into its run at which each
ended::

    PASS  ir           2 of 2 items passed, 2552 s
    PASS  mutants      2 of 2 items passed, 2695 s
    PASS  drc          3 of 3 items passed, 2988 s

The own checks, as the command printed them::

    scan: all 20 chains flushed
    scan: all 2 chains flushed
    PASS gray buses xbar_top: 48 buses, worst delay 161.1 ps (limit 700), worst skew 12.1 ps (limit 150)
    PASS clocks xbar_top: core_clk insertion 538.1 ps, skew 94.3 ps; rx/tx clocks insertion 188.9 ps, skew 71.9 ps
    PASS flat timing func slow: setup 27.9 ps, hold 40.3 ps
    PASS flat timing func fast: setup 222.8 ps, hold 8.5 ps
    PASS flat timing shift slow: setup 548.2 ps, hold 40.3 ps
    PASS flat timing shift fast: setup 623.5 ps, hold 8.5 ps
    PASS targets: utilization 56.4%; channels widest 11.62 um; SLVT share slice 8.3%; IR drop VDD 2.13%; IR drop VSS 2.18%
    PASS test-compare-release: built  xbar_port/final/xbar_port.def   differs  line 276: ...
    54 of 56 files equal the earlier release's, 2 changed as allowed, 0 differ or are missing
    PASS handoff: 22 of 22 checks passed

The ECO's compare points and its equivalence proofs (``make
equivalence-eco``: six proofs register by register along the chain from the
1.0 netlist to the ECO'd final netlist, and one from that netlist to the 1.1
RTL with registers free) all ended equivalent with exit status 0; their log
lines from this run are in tools/logs/eco_proofs_release_1_1.txt.

The chain traces read chains 16 and 17 at 2,435 and 1,763 flops, the
others as at release 1.0, and every chain flushed on the ECO'd netlist. The
final DEFs of the partition and of the ECO'd top are byte for byte those of
sign-off run 8, and runs/signoff.csv, which the run rewrote with its figures,
came out unchanged from run 8's; the top's DEF is also the one of run
xbar_top_eco_ungated, built earlier from the same commits' scripts.
``make doc-tables RUN=xbar_top_eco_release PORT_RUN=xbar_port_final_release``,
run afterwards in the same clone on run 10's layouts, rewrote the clock table
(doc/clocks.rst) and the Gray bus table (doc/gray_buses.rst) unchanged.

The partition against release 1.0
---------------------------------

In run 10, ``compare-release-port`` rebuilt the partition of commit 9f3577b
on its own, with one job, and compared it with this run's partition file by
file::

    54 of 56 files equal the earlier release's, 2 changed as allowed, 0 differ or are missing

The synthesized netlist, the final DEF, netlist and SPEF, the LEF and the
three timing views, and every flow input of the partition are equal byte for
byte, and the GDS is equal but for its dates. The two sign-off inputs that
changed are the slice's specification and its reference model, whose edits
since release 1.0 are on the top alone. The partition's sign-off figures
equal sign-off run 7's (setup +58.8 ps, hold +18.6 ps, 0.39% drop, 11.37 mW).

Figures
-------

=========================== ======================= ======================
figure                      release 1.0 (run 7)     release 1.1 (run 10)
=========================== ======================= ======================
top setup / hold            +84.8 / +16.1 ps        +37.2 / +8.4 ps
top placed cells            63,268                  69,849
top cell area               8,041.6 um2             8,884.6 um2
top power, workload         386.99 mW               388.40 mW
top wire length             979,795 um              1,064,377 um
top drop, VDD / VSS         1.73% / 1.82%           1.74% / 1.82%
slice drop, VDD / VSS       2.13% / 2.18%           2.13% / 2.18%
core_clk insertion / skew   520.8 / 78.0 ps         538.1 / 94.3 ps
flat timing func            +56.2 / +17.4 ps        +27.9 / +8.5 ps
bench runs (all 12)         48 s                    39.6 s
mutants, all / control      100% / 90%              96.7% / 90%
coverage, lines / branches  100% / 99.6%            99.7% / 99.2%
=========================== ======================= ======================

The mutant draw of release 1.1 has a new survivor, 12: the upper half's
increment with bit 0 of its constant inverted, so that the upper half never
counts. No run of the list reaches 65,536 events on one counter; the carry
run of ``make test-counter-carry``, outside the list, catches it
(doc/test_plan.rst). 94 and 97 survive as at release 1.0. The bench's
twelve runs took 39.6 s in this run (sign-off's rtl_simulation_s figure), 41.1
s in sign-off run 8 on a machine that carried other jobs, 36.8 s in CI at
fd39b87 and 45 s in CI at af6e23c; the 40 s aim is a note of sign-off, not a
check, and it is not held reliably (doc/test_plan.rst, Run times).

Not judged in full, as at release 1.0: DRC runs on sampled windows, LVS
traces metal and vias without extracting devices, and the SRAMs rest on
their typical-only view.
