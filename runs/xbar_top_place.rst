Top floorplan, placement, clock tree and route
==============================================

The slice top was floorplanned, placed, clocked and routed with the make
targets of the top (``place-xbar_top`` to ``final-xbar_top``) on four threads,
from the synthesized netlist of ``make synth-xbar_top``, the committed
functional constraints and the partition's views (``build/xbar_port/views``),
first those of its placed layout and then those of its routed one. Timing is
the flow's own report of each stage (``build/xbar_top/reports``): one corner
per session, ideal clocks and placement wire estimates up to placement,
propagated clocks after the tree, extracted wires after routing. Overflow at
placement is the total of a trial global route on M2 to M7. Every figure of
the partition's paths rests on its abstract, and every SRAM figure on the
register file's typical-only view, so both are estimates.

Floorplan
---------

The partition is now 110.5 by 56.4 um, against the 115 by 58 um of the
stand-in that the earlier top run placed on. The old rule took the die height
from the band (broadcast buses at half the tracks of M4 and M6) and the width
at 2:1; with the narrower partition that gives 514 um, and channels of 14.6 um,
over the 12 um limit. The floorplan script now takes the widest die that the
channel limit allows and reports how much of the bus region's M4 and M6 tracks
the 1,024 bus wires need::

    channels of 12.0 um       (4 x 110.538 + 5 x 12.0) / 2 -> height 250.56 um at most
    die                         501.12 x 250.56 um; channels 11.79 um; bus region 51.06 um, 55.0% of its M4 and M6 tracks

The script stops when the buses would need more than 60% of those tracks. The
die centre no longer falls on the 10.8 um mesh pitch, so the M8 and M9 straps
are offset to put a VSS crossing under the centre bump, and the bump feed
points follow (45 VDD and 32 VSS bumps, 270 and 192 points). Rows between the
SRAM rows and the die edges are removed: the rails in the 4.3 um gap under the
partitions' core pins had no via to the straps (32 warnings from the grid), and
those rows were too short for taps.

Crossbar placement
------------------

In the earlier run the crossbar's registers were fenced into the whole bus
region and its gates were free, so the crossbar gathered around the arbiter.
Now each group has a region of its own, found from the registers' RTL names:
the input register of each port under its input SRAM pair, the broadcast
register on the band's centre line at that pair's x, and the output mux and
register (``g_output[d]``, ``write_data``, ``write_valid``, ``write_word``)
under the output pair. Every unnamed gate whose loads all lie in one group joins
it, which takes about 580 gates of each output's 8:1 mux into its output
region and 2,000 gates into the arbiter's at the die centre.

With the partition's real views the broadcast paths then failed by up to
313 ps. Each broadcast bit drives one mux gate in each of the eight output
groups, spread over 420 um, and repair built trees that ran back and forth
across the band. The worst path went east to x = 227 um, back west to 53 um
and east again to 455 um, through 27 buffers::

    Startpoint: u_crossbar.broadcast_data[622]$_DFFE_PP_
    Endpoint: u_crossbar.write_data[1006]$_DFFE_PP_
       rebuffer12959 (204.9, 126.4)   ...   rebuffer12950 (53.5, 124.7)
       load_slew26920 (386.4, 124.5)  ...   _41683_ (455.8, 108.3)
                            -312.7   slack (VIOLATED)

``flow/xbar_top/bus.tcl`` now gives every broadcast bit a chain of buffers,
one at each column's output pairs, west and east of its register, each feeding
that column's two output groups and the next buffer (4,096 buffers, kept from
the placer's buffer removal). With the taps fenced into boxes on the centre line
the trial route overflowed by about 3,000 at the boxes' edges, since every bus
wire ends and starts again there; placed freely near their columns they
overflowed by 270 to 430. BUFx4f taps still got slew buffers between them and
left eight ends at -70 ps; BUFx6f taps meet.

The remaining misses were scan paths. In func mode ``scan_in`` and
``scan_out`` keep half a core cycle outside the slice, and the wire from the
southwest corner to the far partitions took up to 700 ps. Chains 2N and 2N+1
run only through port N, so their four pins now sit on the outer edge in the
channel west of that partition; the floorplan check holds them there.

Results
-------

====================================== ============ ============ ============ ============
figure                                 stand-in     views        bus chains   BUFx6f taps
====================================== ============ ============ ============ ============
setup, worst, slow corner              +43.0 ps     -312.7 ps    -69.8 ps     +58.9 ps
total negative slack, slow corner      0            -20.5 ns     -0.37 ns     0
failing ends, slow corner              0            195          8            0
hold, worst, slow corner               +47.0 ps     +50.8 ps     +51.2 ps     +51.9 ps
hold, worst, fast corner               +3.6 ps      +3.5 ps      +1.8 ps      +2.7 ps
setup, worst, fast corner              +304.3 ps    -8.1 ps      +270.3 ps    +245.7 ps
trial global route overflow (total)    26           301          269          425
cells (with taps and end caps)         47,736       61,392       58,646       58,679
standard cell area                     4,906 um2    6,534 um2    6,198 um2    6,288 um2
====================================== ============ ============ ============ ============

The stand-in column has arc-less partition Liberty, so its slacks leave out
every path into and out of the partitions. The die is 501.12 by 250.56 um in
all four; standard cells fill 13.5% of the rows, which cover the band only.
These four runs took the partition's views of its placed layout. On the views
of its routed layout, with the SRAM pairs and the core edge of the sections
below, the same placement gives +61.2 ps of setup and +51.4 ps of hold at the
slow corner, +2.7 ps of hold at the fast one, and a trial overflow of 316 (at
most 4 tracks on one gcell edge). It passes ``make check-floorplan-xbar_top``
on every item.

Clock tree
----------

The flow's own tree builder, given the whole core_clk net, reached registers
between 47 and 1,073 ps with 1,025 ps of skew and 1,689 ps of slew. The tree
is now built as the plan draws it (``flow/xbar_top/pre_cts.tcl``): a buffer
beside the test mux, a trunk of BUFx16f every 80 um up the band's west end and
along its centre line to the die centre, an H of BUFx12f to the four columns,
and a BUFx24 beside each partition's core_clk pin at the band's edge. A
BUFx12f at the centre feeds the top's registers and clock gates, and the tree
builder makes the tree below it and below every clock gate. The SRAMs' clock
pins (25 fF each) come off the net before the tree and each SRAM gets a
driver after it, fed from the register tree's net whose arrival lies about
50 ps, plus the driver, ahead of the registers' mean. Unbounded, the tree
builder spread the registers over 200 ps to help data paths; it now has
``-max_skew 50``. pclk's tree starts at the die centre as well, behind a trunk
like core_clk's, for shift mode (see the sign-off figures below).

The views of the partition's placed layout had 1.5 pF on core_clk (no tree
inside), which made every partition path meaningless; the top's tree was
judged only on the views of the routed partition, whose pin takes 2.8 fF.

====================================== ============ ============
core_clk arrival (extracted, routed)   slow         fast
====================================== ============ ============
top registers, earliest to latest      328 to 470   181 to 256
top registers, 1% to 99%               336 to 425   186 to 231
top registers, mean                    397          217
partitions' core_clk pins              252          145
SRAM clock pins                        339 to 362   187 to 201
====================================== ============ ============

The partition's own tree adds about 140 ps behind its pin, so its registers
sit near the top's mean. Insertion stays under the specification's 600 ps,
but the spread of the top's registers is 142 ps at the slow corner, over its
100 ps. The latest registers are the input buffers' ``active_slot`` and
``active_voq``, five registers behind one clock gate, for which the tree
builder put three levels of buffers (85 ps) behind the gate. Letting every
gate drive its registers directly (all 1,010 gates have eight or fewer) pulled
the 1% to 99% spread to 44 ps but made the mean 45 ps later than the
partitions, and routed setup and hold then failed by 45 and 38 ps, so that
change was taken back.

Route
-----

The first detailed routes left 2,245 and 2,133 spacing faults, almost all on
M4 at the pins of the SRAM pairs in columns 2 and 3. An M5 strap of the SRAM
grid ran 0.12 um from the mirrored SRAMs' pins, and the pairs sat differently
on the sites and M5 tracks from column to column; pairs in columns 0 and 1 had
routed clean. The SRAM straps now keep 0.7 um from both long edges, and every
pair sits alike on a 0.432 um grid (sites and M5 tracks). Forty faults were
grid straps on M7 ending 9 nm past the top die edge; the core now stops at the
partitions' outer edges. The third route closed with no faults.

====================================== ============ ============ ============ ============
routed, extracted                      slow         fast         slow, pclk   fast, pclk
                                                                 trunk        trunk
====================================== ============ ============ ============ ============
setup, worst                           -25.6 ps     +233.0 ps    +39.9 ps     +248.3 ps
total negative slack                   -51.3 ps     0            0            0
hold, worst                            +22.7 ps     +2.5 ps      +14.5 ps     +2.3 ps
router faults                          0                         0
standard cell area                     7,469 um2                 7,224 um2
====================================== ============ ============ ============ ============

In the first of these two routes, the two failing ends ran from
``u_port7/ing_dest`` into ``u_input_buffer7.tail``: the partition's clock pin
is about 80 ps ahead of the top's registers, and hold buffers on that path cost
setup at the slow corner::

    u_port7/ing_dest[1] (xbar_port)          271.0  523.0
    hold48318/Y (BUFx4_ASAP7_75t_R)           38.2  582.6
    ...
    u_input_buffer7.tail[3]$_DFFE_PP_/D             1189.2
                                             -25.6   slack (VIOLATED)

The second route, with pclk's tree moved behind its own trunk (next section),
placed and repaired differently and met setup by 39.9 ps. The GDS
(``build/xbar_top/final/xbar_top.gds``) merges the partition's final GDS.

Sign-off figures of the routed top
----------------------------------

``signoff run signoff/xbar_top.toml --only slack,electrical`` on the last
routed top (its own extraction, the partition by its views) meets func setup
with +21.4 ps and func hold at every corner. It fails three items, all
outside func timing:

=============================== ============ ====================================================
item                            worst (SS)   cause
=============================== ============ ====================================================
output_hold/shift               -193.8 ps    1,072 tx lane outputs, launched from the partitions'
                                             own test_clk, about 190 ps ahead of the top's mean
hold/shift                      -99.7 ps     20 ends from pclk's registers into the core
electrical:port_buffers                      2,130 ports reach a partition or logic unbuffered
=============================== ============ ====================================================

The first run on the earlier route also had hold failures at ``apb_prdata``
(16 ends) and the pclk-to-core ends at -170 ps. While shifting both trees
carry test_clk, and pclk's was about 200 ps shorter; behind a trunk like
core_clk's it now is about 100 ps shorter, and the ``apb_prdata`` ends pass.
Timing the tx outputs at the pins was refused (``against`` may stand only in
the locked limits), and a negative ``-min`` output delay makes their hold
worse, so the tx outputs keep the plain budget. The early run passes on the
final constraints (five checks, none failing).

Open
----

- Port buffers: the lane strip holds no rows, so the lane ports have no
  buffers. Rows along the die edge (a wider edge strip, paid for from the
  partition gap so that the bus region keeps its tracks) would hold them,
  together with ``DONT_BUFFER_PORTS = 0``.
- Shift-mode hold at the tx outputs: test_clk reaches the partitions' test_clk
  pins with no tree, so their tx registers run about 190 ps ahead of the
  top's. Taps for those pins equal to the core_clk taps would line them up.
- Shift-mode hold from pclk's registers into the core: 100 ps left; a longer
  pclk trunk or hold repair in shift mode.
- core_clk skew among the top's registers is 142 ps at the slow corner, over
  the specification's 100 ps (89 ps from 1% to 99%). The tail are the input
  buffers' ``active_slot`` and ``active_voq``, which the placer spread 100 um
  apart behind one clock gate; regions for each buffer's control registers or
  copies of such gates would shorten them. The SRAMs' clock pins sit 35 to
  58 ps ahead of the registers' mean, not a fixed 50.
- No repair runs after detailed routing; the margin left at the slow corner
  is 39.9 ps by the flow's extraction.
- The trial global route at placement overflows by about 300 (at most 4 tracks
  on one gcell edge); the flow's global route then left 2,200 and detailed
  routing closed with no faults.
- A hold margin of 20 ps in the placement repair, under ideal clocks, added
  11,744 buffers and broke setup; the margin now applies only behind the tree.
- The top's registers are not scan flops yet, so the chain check stays a note,
  and shift-mode hold on their D pins is timed as if they were plain flops.
