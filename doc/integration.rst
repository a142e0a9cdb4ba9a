Doubs-XBAR integration notes
============================

The slice ``xbar_top`` is a hard block of 522.72 by 261.36 um that holds
eight copies of the port partition ``xbar_port`` (116.208 by 59.4 um each) and
32 register-file SRAMs. The chip places two slices as independent planes of the
fabric. Each slice needs one core clock, one APB clock, one test clock and the
lane clocks of its eight line cards, and it is fed from the bumps above it on
its own M8 and M9 mesh. The cell format, the credit rules and the registers
are in the interface document, and the reasons for the design are in the
plan.

Unless a figure names another run, it is read from the final layouts of
sign-off run 15, xbar_port_faults_7 (the partition) and xbar_top_faults_8
(the slice), which passed sign-off at both levels (runs/xbar_faults.rst).
The slice's abstract (outline, pins and obstructions) is release 1.1's,
which ``make compare-abstract`` checks.

Hand-off views
--------------

``make handoff`` writes the views of both levels into ``build/handoff/xbar_port``
and ``build/handoff/xbar_top``, from the final layouts, and then reads each view
back in the layout tool and checks it against the RTL's ports. On the layouts
named above the check passed all 22 of its items, and the target took under
3 minutes on two threads from an empty hand-off folder, beside the other own
checks of that run. The views are not committed.

=================================== ========================================================
file                                content
=================================== ========================================================
``LEVEL.gds``                       the final layout. The slice's holds the partition's
                                    layout and each SRAM as an empty cell named
                                    ``fakeregfile_128x64``, to be replaced by the memory's
                                    own layout.
``LEVEL.lef``                       abstract: signal pins, supply pins, and every routing
                                    layer obstructed over the whole outline
``LEVEL_slow.lib``, ``_typical``,   interface timing at each corner, from the routed
``_fast``                           parasitics, one timer session a corner
``LEVEL.v``                         netlist without physical-only cells (taps, fillers,
                                    decaps)
``LEVEL_physical.v``                netlist with every cell and the supply connections
``LEVEL.spef``                      extracted parasitics. ASAP7 has one set of extraction
                                    rules, so one file serves every corner.
``LEVEL_func.sdc``, ``_shift.sdc``  constraints of each mode as the timer holds them on the
                                    final layout, with the reference pins of the port
                                    budgets written out
``check.txt``                       the read-back and check of both levels
=================================== ========================================================

Outline and pins
----------------

The slice is a 2:1 rectangle. Ports 0 to 3 sit west to east along the north
edge and ports 4 to 7 along the south edge, with the northern partitions
mirrored, so port N and port N+4 have their lane pins at the same x. The
lane pins are on M5 at the outer edges, and the pins at the southwest corner
and the top's own scan pins are on M4 at the west edge. No pin is on the east
edge. The signal pins are 2,296, one for each bit of the RTL's ports.

Within a port the lane pins run west to east in PHY order, each rx lane with
its clock in the middle of its 33 bits. For ports 0 and 4 they lie at:

============== ====================================================================
x (um)         pins
============== ====================================================================
22.14          ``pN_rx_rst_n``
22.91 - 34.00  ``pN_rx0_data`` and ``pN_rx0_valid``, with ``pN_rx0_clk`` at 28.28
34.76 - 69.56  rx lanes 1, 2 and 3, alike
70.33 - 92.60  tx lanes 0 and 1 (``pN_txL_data``, ``pN_txL_valid``)
93.37          ``pN_tx_clk``
94.14 - 116.41 tx lanes 2 and 3
117.18         ``pN_tx_rst_n``
============== ====================================================================

The other ports repeat this order from their own first pin. The scan pins of
chains 2N and 2N+1 sit on port N's edge in the channel west of its partition:

====== ============== =============== =====================================================================
ports  first lane pin scan pins (um)  order west to east
====== ============== =============== =====================================================================
0, 4   22.14 um       6.68 - 9.56     ``scan_out[2N+1]``, ``scan_out[2N]``, ``scan_in[2N+1]``, ``scan_in[2N]``
1, 5   149.92 um      134.46 - 137.34 as ports 0 and 4
2, 6   277.74 um      262.28 - 265.16 as ports 0 and 4
3, 7   405.52 um      390.06 - 392.94 as ports 0 and 4
====== ============== =============== =====================================================================

The pins at the southwest corner run up the west edge from y = 6.54 um in this
order: ``core_rst_n``, ``presetn``, the APB inputs (``apb_paddr``,
``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_pwdata``), the APB
outputs (``apb_prdata``, ``apb_pready``, ``apb_pslverr``), ``test_mode``,
``scan_en``, and last the clocks ``core_clk`` (y = 23.05 um), ``pclk`` and
``test_clk`` (y = 23.82 um), which are spaced twice as wide. The scan pins of
the top's chains 16 to 19 sit on the west edge beside the band, at y = 85.36,
115.60, 145.79 and 176.03 um for ``scan_in``, each with its ``scan_out`` 0.38 um
above.

The partition's own pins follow the same order along its lane edge, with its
core-side pins on the opposite edge facing the band.

Clocks
------

All clocks are asynchronous to each other, and each has a built tree inside
the slice. The constraints take every clock with a 50% duty cycle and the
uncertainties below, and every port budget assumes a ``BUFx4_ASAP7_75t_R``
driving each input and 10 fF on each output.

=============== ======== ===================================== ============= ===========================
clock           period   entry                                 uncertainty   insertion, slow / fast
                                                                setup, hold
=============== ======== ===================================== ============= ===========================
``core_clk``    0.888 ns west edge at the southwest corner     25, 8 ps      500 / 349 ps
``pN_rxL_clk``  2.0 ns   lane pin, any phase, one frequency    50, 8 ps      at most 181 / 112 ps
                         per port
``pN_tx_clk``   2.0 ns   lane pin between tx lanes 1 and 2     50, 8 ps      at most 148 / 93 ps
``pclk``        10 ns    west edge at the southwest corner     300, 8 ps     373 / 265 ps
``test_clk``    10 ns    west edge, shift only, held low in    300, 8 ps     570 / 389 ps
                         func
=============== ======== ===================================== ============= ===========================

The insertion delays count from the slice's pin to the last flop or SRAM and
take in the partitions' own trees (run xbar_top_faults_8). The table "Clocks" gives each clock's
earliest and latest arrival and skew at both corners. The timing views count
from the slice's clock pins with no source latency, so the parent adds its own
latency up to those pins.

The lane interfaces are timed at the pins. The rx data and valid of each
lane are valid 0.8 ns after the rising edge of its rx clock at the pin and held
0.1 ns after it. The tx data and valid leave at most 1.1 ns after the rising
edge of tx_clk at the pin. A chip that adds skew between a lane clock and its
data on the way to the pins takes it out of those windows.

The clock muxes of core_clk and pclk sit at the southwest corner, and those of
the lane and tx clocks at each partition's pins. While shifting, every
functional clock pin should be held low, as the testbench does: the shift
constraints hold the tx clock pins low and time the rx clock pins as inputs.

Resets
------

Every reset pin is active low and asynchronous at the pin. Each clock domain
takes each reset that it uses through a two-flop synchronizer of its own, for
the assertion as well as the release, and its flops use the result as a
synchronous reset. A domain therefore enters and leaves reset only on edges of
its own clock, and its clock must run while the reset is held low.

================ ============ ===================================================================
reset            held low     what it clears alone
================ ============ ===================================================================
``core_rst_n``   20 ns        All core_clk state and both sides of every lane and tx FIFO. Every
                              cell in the slice is lost and every port resynchronizes.
``pN_rx_rst_n``  20 ns        Port N's rx lanes, lane FIFOs, deskew lock and partial cell. The
                              VOQs and their credit counts are kept, and port N resynchronizes.
``pN_tx_rst_n``  20 ns        Port N's tx FIFO, tx lanes and egress state. The output buffer
                              keeps its cells, and port N resynchronizes.
``presetn``      40 ns        The pclk side of the APB bridge. An access in progress is
                              abandoned, and the registers keep their values.
================ ============ ===================================================================

No port accepts a transfer while the logic behind it is in reset, and an APB
access waits with ``apb_pready`` low while the core is in reset. Only an
access that the core applied just before its reset took effect completes
during the reset, within 40 ns of ``core_rst_n`` falling (``apb_pready``
rises by the third pclk edge). A read then returns the value from before the reset, and a write has
been cleared by the reset. Every other access waits and completes after the
reset. The interface
document gives the full effect of each reset (Clocks and resets) and the
handshake that follows it (Resynchronization).

The documents set no order between the reset pins. At power-up the testbench
holds every reset low with all clocks running, releases ``core_rst_n`` after
60 ns, then ``presetn``, then each port's rx and tx resets, and writes
``LC_CREDIT`` before traffic starts. Each port then runs its resynchronization
with its line card. In test mode the same sequence runs on test_clk, and
``core_rst_n`` is held for 300 ns, because test_clk reaches the far
synchronizers only after seven of its edges.

Constraints and port budgets
----------------------------

The slice has two modes. In ``func`` the test inputs are low. In ``shift``,
``test_mode`` and ``scan_en`` are high and test_clk drives every register.
The constraints are ``constraints/xbar_top/func.sdc`` and
``constraints/xbar_top/shift.sdc``, and the hand-off writes each of them as the
timer holds it on the final layout.

============================== ====== ============ ============ =========== ==========================
ports                          mode   clock        input max,   output max, counted from
                                                   min          min
============================== ====== ============ ============ =========== ==========================
``pN_rxL_data``, ``_valid``    func   pN_rxL_clk   800, 100 ps              the clock at the pin
``pN_txL_data``, ``_valid``    func   pN_tx_clk                 900, 0 ps   the clock at the pin
APB                            func   pclk         5.5, 0 ns    5.5, 0 ns   the registers' mean clock
                                                                            arrival
``scan_in``, ``scan_out``      func   core_clk     444, 0 ps    444, 0 ps   the registers' mean
                                                                            arrival (unused in func)
``core_rst_n``, ``pN_*_rst_n`` func   core_clk     0                        at most 700 ps to their
                                                                            synchronizers, no hold
``presetn``                    func   pclk         0                        as the other resets
every other port               shift  test_clk     3.0, 0 ns    3.0, 0 ns   the registers' mean
                                                                            arrival
============================== ====== ============ ============ =========== ==========================

A budget counted from the registers' mean clock arrival is written in the
hand-off constraints with a ``-reference_pin``, a register clock pin near the
mean at both corners, so the budget moves with the slice's own insertion
delay. Sign-off also holds the registers on these port paths within 44.4 ps of
the mean arrival, and top sign-off run 15 found them within 16.3 ps. The timing derates
are 5% on cells and nets, early and late, and 10% on the SRAMs, which have a
typical view only.

Power
-----

The slice is fed from the bumps above it. Its M8 straps run along x and its
M9 straps along y, 1.6 um wide, with a pitch of 10.8 um for each net and VSS
half a pitch from VDD. The floorplan script places 45 VDD and 40 VSS bumps
with 16 um pads at 54 um for each net in each direction, and sign-off's drop
analysis takes as the supply the 270 VDD and 240 VSS points where M9 straps of
a bump's net pass under its pad. The abstract's VDD and VSS pins are all the
M8 and M9 straps. M7 straps join the mesh to each partition's M6 straps, which
are the partition's supply pins.

The specification limits the static drop to 3% per rail, and we share it as
1% inside the partition and 2% in the top, both counted from the bump points.
At the plan's 0.7 V that is 7 mV and 14 mV. The partition read 0.34%, and
the top 1.40% on VDD and 1.55% on VSS (sign-off run 15), with 272.3 mW
on the workload and 2 mW counted for each SRAM. The split uses the whole 3%,
so the slice leaves nothing for the parent: the bumps must hold the nominal
supply, and any drop in the package or in a chip grid ahead of the bumps must
be budgeted by the chip on top of the 3%. A chip that feeds the mesh from
other points than these bumps must run the slice's drop analysis again.

Scan
----

The slice has 20 chains. Chains 2N and 2N+1 run through port N, and chains 16
to 19 through the top, each over a quarter of the band's rows. The chains
shift on the rising edge of test_clk with ``test_mode`` and ``scan_en`` high.
Lockup flops on the falling edge join clock domains inside a chain and count
as bits. The scan flops have an inverted output only, so a chain either
passes its pattern as shifted in or inverts it. The chain trace of the final
netlists of sign-off run 15 (the partition of run xbar_port_faults_7 and
the top of run xbar_top_faults_8) reads:

============== ========================== ======= ========= =========
chains         path                       flops   lockups   inverts
============== ========================== ======= ========= =========
2N             through port N             2,670   4         no
2N + 1         through port N             2,669   3         no
16             top, lowest band quarter   1,875   2         yes
17 to 19       top, upper band quarters   1,875   0         yes
============== ========================== ======= ========= =========

Each top chain starts and ends at a flop near its scan pins on the west
edge, whose clock lies near the registers' mean.

Every chain is flushed in simulation on the final netlists. The scan ports
keep a third of the shift cycle (3 ns) outside the slice.

Registers
---------

The APB slave decodes a 12-bit byte address and answers whole 32-bit words.
The register map, the access rules and the outcome of accesses that meet
resets or counter events are in the interface document (Registers, and
Meeting requests). An address of 0x200 or above gives ``apb_pslverr``.

Release 1.1 changes the counters, and software written for 1.0 must change
with it. The addresses stay. Every counter is now 32 bits wide, counts from
zero after a core reset, wraps to zero after 32'hFFFF_FFFF and ignores
writes, so a write no longer clears it. Software reads a rate as the
difference of two reads, taken modulo 2^32, and polls each counter at least
every 30 s, since a cell counter at line rate wraps after 34.5 s. ID reads
32'h5842_0002, against 32'h5842_0001 at release 1.0, so a driver can tell
the two apart and keep the clear-on-write handling for 1.0 only.

Release 1.2 changes no register, no function and no pin. ID still reads
32'h5842_0002, so software for 1.1 runs unchanged and cannot tell the two
apart; they differ in power and layout only.

Limits of the views
-------------------

* The SRAMs' timing rests on their typical view alone, with a 10% derate at
  every corner. No path from a slice input or to a slice output passes through
  an SRAM (the hand-off netlist timed in func at the slow corner), and the
  SRAMs' clock pins hang on clock gates of their own, so no interface arc
  rests on that view. Setup and hold into and out of the SRAMs
  inside the slice and the SRAMs' clock lead in the table "Clocks" rest on
  that view too. The drop analysis counts each SRAM at the specification's
  2 mW.
* The timing views leave out the exceptions that name inner pins. The reset
  pins therefore carry ordinary setup and hold arcs to their clocks, where
  the constraints allow 700 ps and no hold check. Time the resets from the
  hand-off constraints, not from the views.
* The views carry the arcs from test_clk as well as from the functional
  clocks, and they were written with ``scan_en`` low, so a parent timing
  shift should use the shift constraints.
* The abstract obstructs M1 to M9 over the whole outline, so the parent routes
  nothing over the slice. The partition's abstract obstructs M1 to M6, and
  its supply pins are its M6 straps.
* Sign-off checked DRC on 287 of the slice's 1,431 windows and 36 of the
  partition's 72 (sign-off run 15), and its LVS traced metal and
  vias without extracting devices. The GDS is therefore checked as far as
  that and no further.
* Timed from the hand-off netlist, parasitics and shift constraints, the
  layout tool checks the clock muxes at the southwest corner as clock gates
  from the functional clock pins, which carry no clock while shifting, and
  reports a hold miss of about 4.6 ns there. The layout flow and the
  read-back of ``make handoff`` cut these paths, and sign-off's timer finds
  none.

Known limitations and open items
--------------------------------

* While shifting, the partitions' func crossings (Gray pointers into their
  synchronizers, FIFO entries and words read across, resets into their
  synchronizers) run between registers on the partition's core_clk pin and on
  its test_clk pin. Their D hold checks are cut in the partition's shift
  constraints, since no scan flop takes D while ``scan_en`` is high, and the
  chain trace proves that every scan flop's SE follows ``scan_en``. A parent
  that times shift flat must cut them as well.
* Timing into and out of the SRAMs is typical-only, as above.
* DRC was run on sampled windows and LVS on metal only, as above.
* Mutants of the sign-off draws survive: 98 of the top's control draw
  (``ing_dest`` held between cells, stuck at 1) and 16 of the partition's
  (``u_ingress.returned_valid`` stuck at 1), which the equivalence checker
  left unanswered and the open tools proved equal to the RTL at harnesses,
  98 only where the input buffer reads ``ing_dest``
  (runs/function_closure.rst, as 97); and 93 of the top's control draw, the
  verdict's gate on a VOQ reservation for a word 0 one cycle after a cell's
  last word, which only a late-resolving synchronizer reaches and the
  simulation cannot (runs/xbar_faults.rst).
* The bench's twelve runs took 34.8 s in sign-off run 15, under the 40 s that
  the test plan aims at, but 45 s and more on loaded machines
  (doc/test_plan.rst, Run times).
* A single flow from one input to one output gets about a sixth of the line
  rate, since its VOQ holds four credits (the plan, VOQ loop budget).
