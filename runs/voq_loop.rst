VOQ loop: the slice's share for lone cells
==========================================

The plan's VOQ loop budget gave the slice about 65 ns of the loop, counted
at 12 ns of lane skew. The slice is built with a deskew depth of 12, which
takes 20 ns, and the egress sends an idle cell only when its tx FIFO is
empty. Run voq_loop_1 measured the slice's share on the RTL of commit
a3b82a4 at both skews, with one cell in the slice at a time, so no arbitration waits are in
the figures.

The share of a cell runs from its first word at the rx pins (word 0 on the
port's earliest lane, at the lane clock edge that drives it) to the last word,
at the tx pins of the same port, of the first egress cell whose header's freed
count for that VOQ covers the cell. Each seed draws new rx lane phases for
every port (the earliest and the latest lane exactly the skew apart, the
other two anywhere between), a new tx_clk phase per port and a new core_clk
phase. Each cell goes from a random input to a random other output, after a
quiet time of 200 ns plus up to one marker period (514 ns), so that it meets
the tx frame and the egress at a random point. The figures script fails a
cell whose earliest and latest word 0 at the pins are not exactly the skew
apart.

Results
-------

Sixteen seeds of 200 cells at each skew, 3,200 cells per skew:

========== ======== ======== ======== ========
lane skew  cells    min      mean     max
========== ======== ======== ======== ========
20 ns      3,200    63.9 ns  76.2 ns  90.2 ns
12 ns      3,200    55.9 ns  68.1 ns  82.3 ns
========== ======== ======== ======== ========

The means of the steps, against the plan's table (whose figures are for
12 ns of skew):

================================================================ ====== ======= =======
step                                                             plan   12 ns   20 ns
================================================================ ====== ======= =======
deskew, with the lane skew                                       16     18.2    26.2
rest of the words, CRC-32 check and commit                       10     8.7     8.7
arbitration and transfer until the last word leaves the VOQ      8      7.1     7.1
header wait for the next egress cell                             8      13.1    13.2
tx FIFO write and its crossing                                   13     11.9    11.9
slot start or marker, and the four lane cycles                   10     9.1     9.1
total                                                            65     68.1    76.2
================================================================ ====== ======= =======

Each step ends at a signal that the testbench samples half a clock after the
edge that registered it, and is timed at that edge:

======================= ================================================================
boundary                signal
======================= ================================================================
start                   word 0 on the earliest rx lane, at the pins
deskew pop              ``deskew_valid`` with ``deskew_data`` equal to word 0 at the pins
commit                  ``ing_commit`` of the port with the cell's VOQ
transfer start          ``input_start`` and ``input_voq`` of the arbiter
last word read          ``voq_free`` of the port for the VOQ
header decision         ``egr_take`` or the idle start of ``u_egress``, with ``cell_freed``
                        covering the cell
tx FIFO write           ``write_count`` of ``u_tx_fifo`` on core_clk
ready on tx_clk         ``write_gray_tx`` of ``u_tx_fifo`` showing that count
end                     word 3 of the freeing cell at the tx pins
======================= ================================================================

Note that the plan puts the wait for a slot start in its tx FIFO row. Here it
is in the last row, whose mean of 9.1 ns is 3.1 ns of slot wait and 6 ns from
the first to the last word.

Causes
------

Two steps take longer than the plan allows, and the skew adds 8 ns to the
first of them. The other four come in 0.9 to 1.3 ns under it.

* The deskew row counts from the pins. The lane's input register and the FIFO
  write take two lane cycles before the late lane's word is in its FIFO, and
  the pop follows 1.8 to 2.7 ns later, so the step is the skew plus 5.8 to
  6.7 ns. The plan's 3.5 ns starts at the write.
* The header wait is 13.1 ns on average and up to 27.5 ns. With no data cell
  for the output, the egress starts an idle cell only once its tx FIFO is
  empty again as core_clk sees it, so a header leaves in one egress slot of
  three. Of 3.41 million egress slots over both skews, 33.4% carried a cell,
  and every freeing header went out on an idle cell. The waits spread
  roughly evenly from 1.8 to 24 ns. Of the 6,400, 202 exceed 24.2 ns, about
  as often as a marker falls into a cycle of three slots (one cycle in 21),
  but that cause was not traced cell by cell.

The bench's line card takes 125 ns of the loop on average (it acts 119 ns
after sampling the last word of an egress cell). With the slice's mean at
20 ns of skew the loop is 201 ns, 9 ns over the 192 ns budget of three cells,
and with the slice's longest share 215 ns. Both are within the 257 ns that
four credits cover at uniform load.

At 12 ns the figures lie about 2 to 3 ns above the earlier measurement of 54
to 79 ns, mean 65 ns. The boundaries of that measurement are not recorded, so
the difference was not traced.

Lines from the figures file::

    skew 20.0 ns: 3200 cells over 16 seeds (1 2 3 4 5 6 7 8 9 10 11 12 13 14 15 16)
      rx lane spread measured at the pins 20.000 to 20.000 ns
      slice share, first rx word to the last tx word of the freeing header: min 63.884 mean 76.155 max 90.235 ns
      step header wait for the next egress cell: min 1.776 mean 13.180 max 27.528 ns
      marker between the header's ready on tx_clk and its first word: 48 of 3200
      egress slots carrying a cell: 573896 of 1717767 (33.4%)

Command
-------

``make -f tools/loop.mk voq-loop`` with ``LOOP_DIR`` set to a scratch folder
under build/, and the defaults otherwise (skews of 20 and 12 ns, seeds 1 to
16, 200 cells, three runs at a time on cores 12 to 14). It took 50 s. The
target writes ``figures.txt`` beside the logs and fails on a run without a
passing verdict or a zero exit status, on a line of the testbench that the
figures script does not take, on a cell whose rx lanes are not the skew
apart, and on a skew with no cells. ``make -f tools/loop.mk test-voq-loop``
shows three of these. A three-cell run passes, a run of no cells fails with
"no cells measured", a log with one cell line altered fails with "line not
understood", and one whose first cell reads 18 ns of spread fails with "ns
apart at the pins". A run cut short by its time limit was also seen to fail
the target, on its exit status and its missing verdict.

The testbench is ``tests/cases/voq_loop_tb.sv`` with a probe per port in
``tests/cases/voq_loop_probe.sv``. It takes the line card model and the
testbench package of tb/ as they are, and ``tests/cases/voq_loop_figures.py``
makes the figures.

Not measured
------------

* Cells to the input's own output. There the freeing count can ride on the
  data cell itself, and the steps above would not apply.
* Any load beyond one cell, so arbitration against other inputs, data cells
  ahead in the tx FIFO and freed counts that share a header are not in the
  figures.
* Wire and clock-to-output delays. The RTL has none, so the 0.8 ns of the
  lane pointer's flop and bus in the plan's Lane deskew timing is missing, and
  can move a pop by one core cycle at some phases.
* Skews between 12 and 20 ns, lane slips, and clocks off their nominal
  frequency.
* The line card's share, which is the bench's constant and was not changed.
