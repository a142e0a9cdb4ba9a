Function closure: survivors, throughput spread and the APB slave
=================================================================

This record covers better tests or proofs for the mutants
that survived the last sign-off runs, the workload over eight seeds, and a
check of the APB slave at its pins. The RTL and the sign-off draw are
unchanged. Every run below used four cores (7 to 10) of a machine shared with
other work, so wall times are loose. Logs were in /var/cache/doubs-xbar/tests
(``seeds``, ``proof`` and ``mk`` for the proofs, ``bench_faults``, ``signoff_top`` and
``signoff_port``).

Mutant 19: the deskew's write position
--------------------------------------

Survivor 19 of the top draw sticks one term of the Gray-to-binary conversion
of ``write_position_q`` at 1. In the mutated netlist the term is the one that
feeds bit 0, so the position read for the overflow test is off by one word
whenever its bit 1 is 0 (4 reads as 5, 5 as 4, 8 as 9 and so on). Tracing the
mutated netlist put the mutant in lane 0 of port 6. The skew run gives port 6
its earliest lane on lane 2 and its latest on lane 0, so lane 0 was always
one or two words from its writer and the change never reached the flag.

The skew run now repeats the 22 ns step with the roles swapped: lane 0 leads
and lane 2 trails by 22 ns. At that skew the plan has the overwritten words
pass the pop unflagged, fail their checks, and the next marker count the lane
error. A flag at the pop instead drops lock with at most the cell under it
damaged, which is what the 24 ns step already expects. So the run now fails
at 22 ns if no more cells than lane errors fail a check. The skew run with
the mutant on, and on the RTL, before the check was tightened from "at least
as many" to "more than":

====================================== ============== ==============
22 ns step                             RTL            mutant 19
====================================== ============== ==============
latest lane slipped (as before)        1 lane, 10     1 lane, 10
earliest and latest swapped            1 lane, 36     1 lane, 1
====================================== ============== ==============

(lane errors, then CRC-32 and header errors together, over two markers.) The
first version of the check asked for at least as many failed cells as lane
errors and would have let the mutant's one damaged cell pass, so it was
tightened before the sign-off run below, where the mutant now fails the skew
run::

    BENCH FAIL at 15553.300 ns: port 6 at 22 ns of skew, earliest and latest lanes swapped:
    1 lane errors but only 1 cells failed a check, so the lane was flagged at a pop

The check was seen only on the one seed that the skew run uses. Other seeds
were not tried.

Mutants 94, 97 and 16: proofs
-----------------------------

We found no way for a pin of the slice to show the other three survivors, so
each was taken to a proof of the mutated ingress against the RTL. The mutations are
patches in tests/cases, and ``make proof-mutants`` runs the
equivalence checker first and the open tools where it gives no answer.

Mutant 94 (top, port 1) inverts the capture of ``end_received``, so the field
is loaded in every cycle but the one with word 3 in stage 1. It is read only
in the next cycle, and the header register cannot change between the two,
because word 3 was at the deskew in the cycle before. Mutant 97 (top, port 3)
loads ``ing_dest`` in every cycle. It then follows ``cell_dest`` one cycle
late, as the RTL does at word 0, except after a reset that clears stage 2 in
the cycle that loads ``cell_dest``. Mutant 16 (partition) sticks
``u_ingress.returned_valid`` at 1. The egress then copies ``returned`` in
every cycle, which differs from the RTL's copy only from an egress reset until
the next handshake, while the egress may not take a cell.

==== ===================== ============================== =======================================
     unit proved           equivalence checker            open tools
==== ===================== ============================== =======================================
94   ``xbar_ingress``      no answer (twice, after 444 s  proved by Yosys ``equiv`` with
                           and 377 s, from two starting   ``end_received`` unpaired, 788 of 788
                           states)                        points, 302 s of CPU
97   ``xbar_ingress``      not run                        differs: ABC ``pdr`` finds the
                                                          reset case in frame 3
97   ``xbar_ingress_use``  no answer (from reset,         undecided: ``pdr`` 900 s
                           555 s)
16   ``xbar_credit_pair``  no answer (from reset,         undecided: ``pdr`` 900 s; no difference
                           560 s)                         in 7 frames of ``bmc3``
==== ===================== ============================== =======================================

So 94 is proved equal to the RTL at every output of the ingress. 97 is not:
at the ingress's own pins the reset case shows on ``ing_dest``, which is why
the harness ``xbar_ingress_use`` compares ``ing_dest`` only in the cycles in
which the input buffer reads it (``ing_valid`` or ``ing_commit``). That
harness rests on reading the input buffer and the arbiter, and its proof did
not finish. 16 was taken with the egress (``xbar_credit_pair``, the two as
xbar_port wires them), and that proof did not finish either. Both stay
survivors. A localization abstraction ahead of ``pdr`` (``&gla``) gave
counterexamples on the abstract models, in frame 5 for 16 and frame 260 for
97. BMC on the full model of 16 found no difference in 7 frames, so its
counterexample is spurious. The one of 97 was not checked, and neither
settles anything.

The equivalence checker ran on 16 and 97 through the make targets of
tools/, and on 94 by hand before those targets existed, with the same
netlist and reference but its own job files. The target's own run of 94 was
not made. It was not run on 97 at the ingress's own pins, where the open
tools had already found the difference.

Throughput over eight seeds
---------------------------

The workload (5 us of warm-up, 60 us window) on the bench of this record,
once for each seed:

==== ============= ======================= ==================== =============
seed throughput %  lowest output (port, %) idle output slots    wall time, s
==== ============= ======================= ==================== =============
1    99.32         0, 99.3                 103                  18.4
2    99.52         7, 99.5                 83                   40.3
3    99.52         0, 99.5                 115                  18.0
4    99.68         1, 99.7                 103                  37.8
5    99.67         0, 99.7                 84                   19.8
6    99.53         2, 99.5                 103                  40.0
7    99.33         1, 99.3                 121                  18.6
8    99.49         6, 99.5                 101                  37.6
==== ============= ======================= ==================== =============

The figure ranged from 99.32% to 99.68%, a spread of 0.36 points, and no seed
fell under 99%. Every input carried 100.0% on every seed, so each figure is an
output's. The even seeds ran beside two proofs on the same cores, which
doubled their wall time.

The bench now counts what it sees at each idle output slot. Over all seeds
and ports there were 813 idle slots of 478,128 (0.17%):

* the line card's buffer was never full at one,
* the slice held on average 6.7 cells for the idle output between its rx and
  tx pins, against 25.7 over all slots, and only 2 idle slots had none,
* 1.6 inputs on average had no VOQ credit left for the idle output, against
  2.7 over all slots.

The cause is taken up in the plan's throughput section.

APB slave at its pins
---------------------

Every run now checks at the pins that ``apb_pready`` is high only in an
access phase, and the apb run adds back-to-back transfers with ``apb_psel``
held high: a write and then a read of LC_CREDIT (twice), of a counter, of ID
and of an address outside the map. The slave starts each access in its setup
phase without reading ``apb_penable``. It still passes, because ``pready`` is
registered one cycle after the access starts and the setup phase lasts one
cycle. The requester holds ``apb_penable`` high until ``pready``, as APB asks,
so the check would also catch a requester that does not.

Both checks were seen to fail on the broken requester of tests/cases
(``scripts/bench_faults.sh``, with the RTL's own pready assertion allowed to
fire beside the bench's)::

    caught  enable_pulse: BENCH FAIL at 1223.300 ns: apb_pready high outside an access phase (psel 1, penable 0)
    caught  write_data: BENCH FAIL at 2213.300 ns: register 004 reads 00000016 right after a write of 0000a517, expected 00000017

The first version of the pready message printed ``apb_psel`` and
``apb_penable`` as they stood after the edge (``psel 0``), which misled, so it
now prints the sampled values. The sign-off runs below were made before that
change, which touches only the message. The apb run without a fault, on the
fault build with the new message, still ends in BENCH PASS.

Sign-off runs
-------------

Both levels ran ``signoff run signoff/NAME.toml --only
lock,design,bench,coverage,mutants -j 4`` on this bench, side by side on the
same four cores, with their own output folders. Both ended in SIGNOFF PARTIAL,
as ``--only`` gives, with all five checks passed::

    PASS  mutants      2 of 2 items passed, 3158 s
          note: survivor 94 (control): rtl/xbar_ingress.sv:226: u_port1.u_ingress.word3_at_s1 inverted ...
          note: survivor 97 (control): rtl/xbar_ingress.sv:310: 's2_valid && s2_index == 2'd0' stuck at 1 ...
    SIGNOFF PARTIAL xbar_top (not signed off): 5 passed; not run: gatesim, size, ...

================================ ======================== ========================
figure                           top, run 5 (before)      top, this record
================================ ======================== ========================
mutants, all                     29 of 30 (19 survives)   30 of 30 (19 caught by skew)
mutants, control                 18 of 20 (94, 97)        18 of 20 (94, 97)
lines, branches                  100%, 99.6%              100%, 99.6%
workload figure                  99.32                    99.32
bench runs in all                58 s                     60 s
wall time                        (whole sign-off run)     53 min
================================ ======================== ========================

================================ ======================== ========================
figure                           partition, run 5         partition, this record
================================ ======================== ========================
mutants, all                     29 of 30 (16 survives)   29 of 30 (16 survives)
mutants, control                 20 of 20                 20 of 20
lines, branches                  100%, 100%               100%, 100%
bench runs in all                45 s                     54 s
wall time                        (whole sign-off run)     44 min
================================ ======================== ========================

The only uncovered branch is still the ``else`` at rtl/xbar_registers.sv:149.
The bench's run times come from runs made while the other level's run shared
the cores, so they read high, as before.

What was not done
-----------------

* Survivors 97 and 16 are not proved and not killed. Both are argued equal
  to the RTL above, which is no proof. The harness of 97 also rests on a
  reading of the input buffer and the arbiter.
* The new 22 ns check was seen only on the skew run's one seed.
* The bench's runs took 60 s together in the top run and 54 s in the
  partition's, over the 40 s that they should keep to. The earlier runs read
  58 s and 45 s on the same bench minus these changes, and the workload alone
  takes 18 to 47 s of it. The new skew step adds 2 us of simulated time to
  the skew run (19 to 21 us), and the apb run still ends at 17 us.

Proofs after the release run
----------------------------

Both survivors are now proved equal to the RTL by the open tools, at the
outputs of their harnesses and from a start of zeros, as the sign-off's mutant
check takes it. The equivalence checker still gives no answer on either. These
runs used two cores (13 and 14) beside another sign-off run, with TESTS_DIR in
/var/cache/doubs-xbar/proofs (``final`` and ``final_inv`` for the make targets
below, ``mk`` for the equivalence checker and ``neg`` for the bad inputs).

What settled them is a change in scripts/mutant_proof.sh. ABC's scorr
(signal correspondence, proved by induction) now runs ahead of pdr in place of
``&lcorr``. It merges every register and gate that the two copies share, and
the internal signals that stay constant, so pdr only has to find the facts
that tie the remaining registers together. After ``&lcorr``, pdr was still
undecided after 900 s on both.

A harness can also bring its own miter, in which the invariants that the
proof needs are further terms of its ``fail`` output (``make open-NAME
NAME_method=invariants``). A proof of ``fail = 0`` proves the invariants along
with the outputs, so nothing rests on them unproved, and scorr alone then
reduces ``fail`` to a constant 0 in seconds. The invariants of 16 are these:

* While ``synced`` is high and ``returned_valid`` is low, both copies of
  ``line_returned`` equal the ingress's ``returned``.
* From the second cycle of ``synced`` (``synced_delay[0]`` high), the two
  copies of ``line_returned`` agree.
* From the third cycle, the two copies of ``credit_ok`` agree. This is the
  first cycle in which ``take_allowed`` lets a take read it.
* Every other register of the egress is equal in both copies.

Those of 97 are these:

* While ``cell_store`` is high, the design's ``ing_dest`` equals
  ``cell_dest``, except in the cycle in which the cell's word 0 is at stage 2.
* While ``s2_last`` is high, ``end_store`` equals ``cell_store``.

The mutant's ``ing_dest`` is always the ``cell_dest`` of the cycle before, so
with these two the copies agree whenever ``ing_valid`` or ``ing_commit`` is
high.

Because xbar_ingress_use rests on a reading of the input buffer, we added a
larger harness for 97, xbar_ingress_buffer. It holds the ingress and the input
buffer that it feeds in xbar_top, with every input and reset free, and
compares every output of both except ``ing_dest``. ``commit_voq`` counts only
with ``commit``. The register files are replaced by their pins, and the write
address and data count only while the write enable is high. With the register
file's model kept in, the miter had 34,492 registers and scorr had not
finished after 1,500 s. Two readings of the RTL stay unproved: the arbiter uses
``commit_voq`` only in its ``arrive`` term, together with ``commit``, and the
register file's model writes nothing while ``wen_in`` is low. The miter of this
harness adds a third invariant, that the two copies of ``ing_dest`` agree while
``ing_valid`` or ``ing_commit`` is high. Without the invariants, scorr left 279
registers and pdr was undecided after 600 s.

====== ==================== ========================================== ======== ===========
mutant unit                 run                                        time, s  verdict
====== ==================== ========================================== ======== ===========
16     xbar_credit_pair     equivalence checker, budget 2,700 s        2,377    no answer
16     xbar_credit_pair     ``make open-port16``                       195      proved
16     xbar_credit_pair     ``make open-port16`` with invariants       30       proved
97     xbar_ingress_use     equivalence checker, budget 3,000 s        2,796    no answer
97     xbar_ingress_use     ``make open-top97``                        142      proved
97     xbar_ingress_use     ``make open-top97`` with invariants        11       proved
97     xbar_ingress_buffer  equivalence checker, budget 600 s          557      no answer
97     xbar_ingress_buffer  ``make open-top97buffer`` (invariants)     14       proved
97     xbar_ingress_buffer  scorr and pdr without invariants           600      undecided
====== ==================== ========================================== ======== ===========

The equivalence checker ran through its make targets in tools/, on one core
with one thread (``TESTS_THREADS=1``) and the budget of the table
(``TESTS_EQ_BUDGET``), where the earlier runs had four threads. Each run ended
without a relation between the registers of the two designs. The times
of the open tools are wall times of the make target on one core, Yosys
included. Each target leaves its log in TESTS_DIR/open/NAME (``pdr.log``, or
``scorr.log`` and ``iprove.log`` where scorr decides alone)::

    proved   xbar_credit_pair with mutant_port16_returned_valid.patch: scorr leaves 934 registers and 21642 gates, then pdr: Property proved.  Time =    95.01 sec
    proved   xbar_ingress_use with mutant_top97_ing_dest.patch: scorr leaves 240 registers and 6750 gates, then pdr: Property proved.  Time =   131.55 sec
    proved   xbar_ingress_buffer with mutant_top97_ing_dest.patch: scorr leaves the miter's output constant at 0

Each path was seen to fail on a bad input. Only the first of these is a make
target. The others were edits of the miters in ``neg``, made for this check
alone.

=============================================================== ================
bad input                                                       result
=============================================================== ================
``make proof-faults`` (xbar_credit_pair, mutant 97's patch)     differs, frame 3
xbar_ingress_use, ``ing_dest`` also compared at its own pins    differs, frame 3
xbar_ingress_use, first invariant without ``cell_store``        differs, frame 2
xbar_ingress_buffer, ``commit_voq`` compared without ``commit`` differs, frame 4
=============================================================== ================

The equivalence checker can take hint files that pair registers and state
invariants, so they could carry the invariants above. The pages that describe
their form are not installed on this machine, and none of the lines we tried
was accepted, because each stopped at a register name that the checker did not
know. No run with hints was made.

The path of 94 (Yosys's equiv passes) was run again with the changed script,
and still proves 788 of 788 points (``make open-top94``, 309 s).

In short:

* Mutant 16 is proved equal to the RTL at every output of xbar_credit_pair,
  from a start of zeros, by ABC's scorr and pdr, and again by scorr with the
  four invariants above. The equivalence checker gave no answer.
* Mutant 97 is proved equal at every output of xbar_ingress_use and of
  xbar_ingress_buffer, from a start of zeros, by the same tools. These
  outputs count ``ing_dest``, ``commit_voq`` and the write pins of the
  register files only where they are read. It is not equal at the ingress's
  own pins. The step from xbar_ingress_buffer to the
  slice rests on the two readings above, which no tool checked. The
  equivalence checker gave no answer.

Still open:

* No proof starts from an arbitrary power-up followed by a reset, as the
  equivalence checker's jobs do.
* The sign-off still counts both mutants as survivors, because its own
  analysis stops after about a minute. Both levels stay within their bars.
* ABC's dprove on the miter of 16 with invariants was undecided after 296 s,
  where scorr alone decides it. We did not look into why.
