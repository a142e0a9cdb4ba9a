Release 1.1: the counters ECO on the routed top
===============================================

Release 1.1 makes the 56 statistics counters 32 bits wide, free-running and
blind to writes, and moves the ID register to 32'h5842_0002 (interface
document, Registers). The RTL and bench change is eco/, applied by make to a
copy of the frozen sources. The top is not laid out again: an ECO stage takes
the routed top of release 1.0 and carries the change into it, and the
partition is the one of release 1.0, file for file.

Release 1.2 applied eco/ to rtl/ and tb/ and lays the top out again, so the
make targets, scripts and stage named below stand at commit 138fac8, which
rebuilds release 1.1.

The stage
---------

``make final-eco-xbar_top`` rebuilds the base from the unchanged sources of
release 1.0 (the partition, its views, the top to detailed routing on twelve
threads), synthesizes the 1.1 sources with the script of 1.0, and then runs
these steps:

1. Compare points. The equivalence checker proves the 1.0 and 1.1 netlists
   point by point, with the registers that only 1.1 has cut out
   (scripts/eco_points.py, ``make eco-points``). 20,412 of 21,326 shared
   points are equal and 914 differ: the D inputs of the 896 lower counter
   halves and 18 read data bits (31:16, and 1:0 for the ID). No point is left
   undecided, and no other point differs.
2. ECO netlist. scripts/eco_netlist.py starts from the routed 1.0 netlist,
   copies in the D and enable cones of every register of the register block
   from the 1.1 netlist, and sweeps what no longer drives anything. The 896
   upper halves are new scan flops, each stitched into the chain right after
   its lower half, which keeps each chain on one clock branch: chain 16 grows
   by 784 flops to 2,435 and chain 17 by 112 to 1,763. 169 clock gates come
   with them. Synthesis of 1.1 clocks 608 of the lower halves ungated, so
   the 114 gates of 1.0 in front of them become clock buffers, which the
   router then drops, and those registers hang on the gates' leaf nets.
3. Placement. The router takes the new netlist on the routed layout and keeps
   every cell that still serves. Each upper half starts on its lower half.
   The new cone cells start at the mean place of their pins and are spread
   alone to a density of 0.45, with every old cell locked. The upper halves
   then go back onto their lower halves and take the nearest free sites, and
   each new clock gate goes to the middle of its registers.
4. Clock. Each new gate hangs on a new leaf buffer (BUFx12f, at most 12
   gates, as the tree's own leaves) on the branch net above its sibling's
   leaf. A branch buffer left with more than 12 loads becomes BUFx16f, and a
   gate whose registers stand more than 6 um away becomes ICGx4.
5. Repair and routing. Every cell and net that the change does not touch is
   held and locked. Repair at global route and on extracted parasitics
   (three rounds) moves no cell and uses no larger scan flop, and hold repair
   pads only the ends that miss by 12 ps. Only the changed nets are routed.
6. Finish. Fill, GDS merge and the final netlist and parasitics, by the
   flow's own steps.

The stage is tools/top_eco.tcl, run on eight threads; it restarts only when
the ECO netlist, its script or the base database changes in content.

How the stage came to its form
------------------------------

Every layout below met setup and hold with no routing violation; what
decided was core_clk's skew over every register and SRAM of the slice, from
the clock report, against the limit of 100 ps. Release 1.0 reads 78.0 ps with
the latest register at 520.8 ps (run xbar_top_final_release). The earliest
sink is an SRAM at 443 to 444 ps on every layout, so the latest register has
to stay under 544 ps.

=============================== ============================================== ======== ======= ==========
run                             stage as run                                   skew     latest  setup (1)
=============================== ============================================== ======== ======= ==========
xbar_top_eco_sibling_leaves     gates on their siblings' leaves, read data     119.7 ps 564.0   +33.8 ps
                                registers 31:16 moved beside the lower bits
xbar_top_eco_gate_places        read data stays, gates placed after legalizing 126.9 ps 570.4   +32.7 ps
xbar_top_eco_leaf_spread        gates spread over the branch's leaves, at      116.1 ps 562.8   +30.7 ps
                                most 16 loads a leaf
xbar_top_eco_leaf_copies        a copy of each leaf buffer for its new gates   117.9 ps 561.3   +33.5 ps
xbar_top_eco_gates_x5           every new gate ICGx5                           114.8 ps 558.5   +31.4 ps
xbar_top_eco_halves_held        upper halves held through the placer           110.9 ps 554.2   -24.2 ps
xbar_top_eco_halves_back        upper halves back onto their lower halves      97.0 ps  541.9   -7.4 ps
                                after the placer
xbar_top_eco_held_locked        untouched cells locked through the repairs     111.5 ps 554.9   +19.6 ps
xbar_top_eco_branch_copies      copies per branch net, no larger scan flops    101.1 ps 545.0   -6.8 ps
xbar_top_eco_gates_x4           ICGx4 for gates with far registers             95.6 ps  538.8   +21.1 ps
xbar_top_eco_ungated            1.0 gates of ungated lower halves made         94.3 ps  538.1   +28.1 ps
                                buffers (the stage of this release)
=============================== ============================================== ======== ======= ==========

(1) Setup slack of the stage's own timing after routing, at the slow corner.

Three things made the new registers late. First, the placer pulled the upper
halves after their logic, 20 um from their lower halves on the median, so a
new gate drove about 10 fF against its sibling's 2.5 fF and took 45 ps
against 23. Held in place through the placer they stayed close (1.5 um on
the median), but the logic then spread further and setup fell to -24 ps;
put back after the placer they stay within 1.2 um on the median and setup
holds. Second, the new gates doubled their siblings' leaves from 12 to 24
loads, which made the old registers 15 ps later too. Spread over the other
leaves of the branch, the last gates sat 50 to 79 um from their leaf. A new
leaf buffer for each leaf doubled the branch nets' loads instead, so the
copies are now shared per branch net. Third, repairs resized some lower
halves to SDFHx4, whose clock pin loaded the old gates, and moved 1,367
untouched cells while legalizing new buffers, clock leaf buffers among them;
the stage now locks untouched cells and uses no larger scan flop. The repair
of clock trees that the router offers changed nothing on the held tree, and
timing-driven incremental placement stopped with an internal error of the
placer (run xbar_top_eco_timing_driven, the stage of run
xbar_top_eco_halves_back with that option), so neither is used.

The new gates do not hang on existing leaf nets. Each hangs on a new leaf
buffer whose input is the existing branch net of its sibling's leaf, one
level above the leaves, so the tree above the leaves keeps its cells,
but for the sizes of branch buffers that took more than 12 loads.
Joining the existing leaves was tried twice (runs
xbar_top_eco_sibling_leaves and xbar_top_eco_leaf_spread) and broke the skew
limit both times.

The proof that found a fault
----------------------------

The ECO layouts up to run xbar_top_eco_gates_x4 met timing, and sign-off's
slack, limit and [frozen] checks passed on two of them, yet their final
netlists were not the 1.1 design. Neither the bench on the netlist nor
sign-off's equiv check was run on them. Compared with the 1.1 netlist, register by register
with the clock gates unfolded into enables, 608 lower counter halves had
another next state. Synthesis of 1.1 clocks those lower halves ungated
(their enable went into the D logic), while the ECO netlist had left them
behind their 1.0 gates, with the 1.0 enable, which is low when a counter
reads 16'hFFFF. Those lower halves would have stopped at all ones while
their upper halves counted on. No bench run reaches 65,536 events on one
counter, so only the proof showed it. The ECO netlist now makes each such
1.0 gate (114 of them) a clock buffer, which the router drops, so that those
registers hang on the gate's leaf net; the stage's other steps are
unchanged (run xbar_top_eco_ungated).

Before and after
----------------

Before is the top of release 1.0: its slack as sign-off read it on the top
rebuilt from its sources here (run xbar_top_base_slack, equal to sign-off
run 7's), and its power, wire length and drop from sign-off run 7. After is
the ECO'd top of release 1.1 from sign-off run 10, whose figures equal run
8's (runs/xbar_release_1_1.rst).
Slack is in ps, at the slow (SS), typical (TT) and fast (FF) corners.

========================== ======================== ========================
figure                     release 1.0              release 1.1
========================== ======================== ========================
setup, func, SS / TT / FF  +84.8 / +181.5 / +234.2  +37.2 / +177.0 / +230.5
hold, func, SS / TT / FF   +48.9 / +32.5 / +16.2    +40.2 / +20.1 / +8.4
setup, shift, SS / TT / FF +639.8 / +668.3 / +683.4 +639.8 / +668.3 / +683.4
hold, shift, SS / TT / FF  +48.9 / +32.5 / +16.1    +40.2 / +20.1 / +8.4
power, workload, TT        386.99 mW                388.40 mW
wire length                979,795 um               1,064,377 um
static drop, VDD / VSS     1.73% / 1.82%            1.74% / 1.82%
placed cells (top)         63,268                   69,849
cell area (top)            8,041.6 um2              8,884.6 um2
core_clk insertion / skew  520.8 / 78.0 ps          538.1 / 94.3 ps
========================== ======================== ========================

Runs of the power check alone gave about 91 mW less on both tops (296.0 mW
on release 1.0's, run xbar_top_base_power, and 297.4 mW on release 1.1's),
so power is compared between full sign-off runs; the cause of that
difference was not found. Setup at the slow
corner fell by 47.6 ps, to the read path from the access address through
the 32-bit read mux into read_data, whose cone the ECO placed among the
old cells. Hold at the fast corner fell by 7.8 ps; the stage pads only ends
that miss by 12 ps.

What changed
------------

Sign-off's [frozen] check compares the final layout with the routed base
and holds the ports, the pin shapes and the outline to it; it passed, with
these figures (the configuration's own targets are at most 500 cells moved
and 15,000 nets routed again):

============== ======= ===============================================================
figure         count   what
============== ======= ===============================================================
cells_added    6,903   896 upper halves, 169 clock gates, 16 leaf buffers, the cones and
                       their repair and hold buffers
cells_removed  322     cones of 1.0 that no longer drive anything, and 114 clock gates
cells_resized  175     sizes and threshold voltages changed by repair, and the branch
                       buffer made BUFx16f
cells_moved    116     cells that a repair resized or whose nets changed
nets_rerouted  9,254   of about 76,000
============== ======= ===============================================================

The picture (doc/layout_top_eco.png, ``make image-eco-xbar_top``) shows the
added cells in green over the final layout: the register block between two
SRAM pairs of the band and the rows around it, with the wires hidden.

.. image:: ../doc/layout_top_eco.png
   :width: 600

Proofs
------

``make equivalence-eco`` proves the final netlist of the ECO'd top equal to
the 1.1 RTL in three proofs that chain, each with scan_en and test_mode held
low and the partitions and SRAMs compared at their pins. The 1.1 netlist, its
copy with every clock gate unfolded into an enable, and the ECO'd netlist,
unfolded the same way, are proved equal register by register, and the 1.1 RTL
is proved equal to the unfolded 1.1 netlist with the registers free. The two
scan lockup latches of the layout are cut, their outputs left free. In the
release run (sign-off run 10) all seven proofs, six register by register
(synth_self: unfold_golden, unfold_revised, compare; final: unfold_golden,
unfold_revised, compare) and the one against the RTL with the registers free,
ended equivalent with exit status 0, and in both chains the golden side's
23,098 compare points were proved equal; the log lines are in
tools/logs/eco_proofs_release_1_1.txt.

A direct proof of the ECO'd netlist against the RTL gave no answer (exit 2,
no relation found between the registers), since the layout's clock gates
and the RTL's enables do not pair. Sign-off's own equiv check (the final
netlist against the 1.1 netlist) and rtl check passed in the release run as
well. ``make eco-points`` lists the compare points of the 1.0 and 1.1
netlists: of 21,326 shared points 20,412 are equal and 914 differ, all of
them the expected ones, and none is left undecided. That listing ends with
exit 2 by design, since points differ; only its unfolding proofs end with
exit 0.

What failed or went unchecked
-----------------------------

* The new gates hang one level above the existing leaves, on new leaf
  buffers, not on existing leaf nets (see above).
* The proofs hold scan_en and test_mode low; the chains are checked by the
  chain traces and flushes of the ECO'd netlist, not by a proof.
* The ECO layouts before run xbar_top_eco_ungated met timing with the
  saturating lower halves; the proof found that fault, and the bench could
  not have. No bench run of the sign-off list reaches the carry into
  an upper half (runs/xbar_release_1_1.rst, doc/test_plan.rst).
* A run of the power check alone reads about 91 mW less than a full
  sign-off run on the same top. The cause was found at release 1.2
  (runs/xbar_release_1_2.rst, Power): such a run found only a partial
  report of the partition, so it counted no partition power.
