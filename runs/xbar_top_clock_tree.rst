core_clk tree within its limits, and rx1_clk's skew
===================================================

These runs took core_clk from 690 ps of insertion and 182 ps of skew (run
xbar_top_final_shift_tx) to 503 ps and 63 ps (run xbar_top_final_gates), and
with every SRAM clocked ahead of the registers from a root of its own, to
507 ps and 73 ps (run xbar_top_final_sram_roots), against limits of 600 and
100 ps, and rx1_clk's skew inside the partition from 82.7 ps to 54.3 ps,
against 80. Each top layout run used eight threads; the partition's run used
four from its clock tree on, after a placement on eight. Figures marked "estimate" come from
the project's clock report (``scripts/clock_sinks.tcl`` and
``scripts/clock_report.py``, as ``make report-clocks`` runs them) on the
clock tree stage's database with parasitics estimated from placement; the
others read the final layouts' extracted parasitics. All are at the slow
corner unless the fast one is named.

Where the delay was
-------------------

The path from the core_clk pin to the latest register of run
xbar_top_final_shift_tx, read on its final parasitics:

====================================================== ========= =========
stage                                                  arrives   takes
====================================================== ========= =========
port buffer (BUFx16f, LVT)                             27 ps     27 ps
test mux (OA222x2, RVT)                                89        62
trunk, five BUFx16f (LVT) to the middle of the die     295       206
H half and column tap                                  414       119
register root, and three tree levels                   582       168
clock gate (ICGx1, RVT) and the buffer below it        690       108
====================================================== ========= =========

A trunk buffer took about 30 ps of the 40 ps a step, and its wire of 87 um
on M6 about 11 ps (1.5 kOhm and 15 fF in the SPEF), so the cells set the
delay, not the wire. Of the top's 6,545 registers, 5,529 hang below one of
1,010 clock gates, most with five to eight registers; the tree builder
balances a root's sinks, the gates' clock pins among them, but not the delay
through a gate, so the gated registers came about 55 ps (median) to 100 ps
after the free ones.

Runs
----

============================ ======================================================= ============= ===========
run                          change                                                  insertion     skew
============================ ======================================================= ============= ===========
xbar_top_final_shift_tx      (before) one root a column, a tree under every gate     690.4         181.8
xbar_top_cts_gates_trial     SLVT trunk, H, taps and mux; trunk steps of at most     566.2         123.6
                             130 um along the wire; a root for the gates and one a   (estimate;    (estimate;
                             buffer later for the free registers; gates sized and    was 729.5)    was 211.6)
                             without a tree; SRAM drivers out of the pair channels
xbar_port_final_slvt         partition: SLVT tree buffers, lane input buffers and    rx1 182.8     rx1 54.3
                             lane muxes                                              (partition)   (was 82.7)
xbar_top_cts_far_trees       a tree under each of the six gates whose registers      596.5         158.0
                             lie in two places                                       (estimate)    (estimate)
xbar_top_final_gate_copies   a copy of each such gate beside its far group instead   507.2         92.3
xbar_top_final_gates         each SRAM driver's tap chosen again, twice, by its      503.4         62.6
                             delay as placed                                         (fast 349.3)  (fast 43.0)
xbar_top_final_sram_roots    the SRAMs' drivers fed from a root of their own at      506.8         73.3
                             each column tap, ahead of the register roots            (fast 355.5)  (fast 51.4)
============================ ======================================================= ============= ===========

The trial ran on the old placement and partition views from the clock tree
stage only. Four registers behind two gates came 50 ps after the rest: the
active slot registers of each input buffer lie partly by the buffer and
partly by the arbiter, up to 200 um from their gate. A tree under those six
gates (xbar_top_cts_far_trees) made it worse, with three levels below each;
a copy of the gate beside the far group (eight copies) ended it.

In xbar_top_final_gate_copies the SRAMs spread from 415 to 503 ps, in two
groups: the drivers' taps had been chosen by one estimated driver delay for
all. Choosing each tap again by the driver's delay as placed put them at 441
to 494 ps, and the skew fell from 92.3 to 62.6 ps.

xbar_top_final_gates is the layout that the top's sign-off run 4 read
(SIGNOFF PASS). Its flow report reads setup +33.4 ps at the slow corner and
hold +16.8 ps at the fast one (70,186 cells, router 0 violations). The SRAMs
there came on average only 20 ps ahead of the registers' mean of 478 ps, and
two came after it, against the plan's lead of about 50 ps: near some SRAMs
the register tree has only late buffers.

In xbar_top_final_sram_roots each column's tap feeds a BUFx16f root for its
eight SRAMs, one buffer ahead of the register roots. Every SRAM then comes
23 to 45 ps (mean 34 ps) ahead of the registers' mean of 479 ps. Its flow
report reads setup +45.3 ps slow and hold +18.8 ps fast (71,210 cells,
router 0 violations), flat timing in func +52.4 ps setup and +17.3 ps hold.
The mux output arrives at 66 ps, the middle of the die at 226 ps, the column
taps at 339 to 341 ps, the partitions' core_clk pins at 375 to 380 ps, the
partitions' registers at 487 to 507 ps, the top's registers at 442 to 505 ps
and the SRAMs at 434 to 455 ps. This is the layout that the top's sign-off
run 5 reads.

With the partition's SLVT tree, its own core_clk arrivals fell from 133 to
150 ps to 112 to 127 ps, its flow report on the final layout reads setup
+57.2 ps (slow) and hold +17.3 ps (fast), and its rx clocks reach at most
182.8 ps of insertion with 57.5 ps of skew (rx3).
