Doubs-XBAR design review
========================

The plan was reviewed against the requirements before any design work, by
reviewers who had no part in it. Each finding below was worked through the
plan as it then stood, step by step, and the plan now carries every fix. A
second reading of the fixed plan by hand gave five more cases, S1 to S5, which
were fixed the same way. The last columns name the testbench run or the
physical check that must show each fix holds, and its status.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 25 14 10

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - R1
     - Output 6 has one credit left and inputs 2 and 5 request it. The credit
       was tested at the grant but taken at the accept, and the output was
       held only during the transfer, so it grants input 2 in one cycle and
       input 5 in the next. Both accept, the counter reaches -1 and a 33rd cell
       enters a 32-cell buffer while two transfers meet at one mux.
     - high
     - The grant takes the credit and reserves the output, and a declined
       grant returns both. Grant and accept overlap the last two cycles of a
       transfer, so transfers still run every four cycles.
     - model, hotspot
     - fixed; arbiter model and hotspot run pass (bench at f6a0fcd)
   * - R2
     - At depth 8 the deskew must take 12 ns of skew. The late lane's marker
       lands at 12 ns and is seen after two synchronizer flops at about
       14.5 ns. A registered lock pops at 16.3 ns, but the early lane
       overwrote its marker at 16 ns. A write side that waited on a stale full
       flag would drop a word instead.
     - high
     - Lane writes never wait. Lock and the first pop happen on the edge after
       the second synchronizer flop. The specification derives the 3.5 ns
       against the 4 ns of the two spare words.
     - skew, Gray-bus delay table at both corners
     - fixed; skew run passes at 20 ns; Gray bus table within limits on the partition's clock-tree database (estimate)
   * - R3
     - Port 3's lane FIFOs are empty at pointer 8. An rx reset alone returns
       the write pointers to 0, and the still locked core side reads eight
       stale words, so an old cell passes its CRC and enters its VOQ twice. A
       tx reset alone sends the last two cells again.
     - high
     - Each FIFO is reset when either side is, with each reset synchronized
       into the other clock. An rx reset drops lock and abandons the partial
       cell, and a tx reset stops the egress taking cells.
     - reset_rx, reset_tx, reset_core
     - fixed; reset_rx, reset_tx and reset_core runs pass
   * - R4
     - A core reset alone clears the VOQs and restarts the freed counts at 0
       while the line card still counts 9 sent against 7 freed. It stops
       sending to that destination for good, or overruns the VOQ if it reads
       the wrap as nine frees.
     - high
     - After a reset that clears credit state the port resynchronizes with
       flagged idle cells carrying the true counts. The ingress drops data
       until the line card's echo.
     - model, reset_core
     - fixed; credit model and reset_core run pass
   * - R5
     - A cell with a bad header check loses its VOQ credit until an rx reset,
       which does not touch the core-side counts, so at a bit error rate of
       1e-12 a loaded VOQ loses all four credits within hours. A tx reset
       discards cells already charged to the line card, and a full-VOQ drop
       keeps its credit.
     - high
     - Every ingress header carries the line card's sent count for one
       destination in rotation, and a gap against the received count is
       reported freed. A full-VOQ drop is reported freed at once.
     - model, errors
     - fixed; credit model and errors run pass
   * - R6
     - With a marker every 256 lane cycles, always between cells, 255 cycles
       remain and three of them can hold no cell. No port can exceed 63 of
       63.75 cells (98.8%), so the throughput figure can never reach 99%.
     - medium
     - A marker after every 64 cell slots, a period of 257 lane cycles. Line
       rate is one cell per 8.03 ns.
     - workload (throughput_pct at least 99)
     - fixed; workload reads 99.33
   * - R7
     - Four credits per VOQ exactly cover a 256 ns loop, but about 65 ns of it
       lies inside the slice, including two queued idle cells in the tx FIFO,
       and freed credits ride together in one header. The port falls below
       line rate.
     - medium
     - The loop is budgeted at 192 ns, keeping one credit spare. The egress
       queues an idle cell only when the tx FIFO holds less than one cell. The
       line card gets 125 ns, and the slice's share, 76 ns on average and 90
       ns at most at 20 ns of lane skew (run voq_loop_1), takes up to 23 ns of
       the spare credit.
     - workload, with the line card model at its full share
     - fixed; workload reads 99.33 with the line card at its 125 ns share
   * - R8
     - The SRAM's 212 signal pins lie on one 33.6 um edge. Turned R90 to face
       the centre it is 33.6 um wide, so four per port need 134 um under a
       115 um partition and sixteen per row need 538 um in a 510 um die. Over
       the SRAMs M6 alone needs 131 um of height for the buses, not 110 um.
     - medium
     - The SRAMs stay upright, each pair R0 and MY with the pins facing
       across a narrow channel. The band is 2 x (33.6 um plus halos) plus
       about 56 um of bus region, about 140 um.
     - floorplan check in CI, top placement and global route with no overflow
     - fixed; floorplan check passes on the placed top; the routed top has no DRC marker
   * - R9
     - RX data is held 100 ps after rx_clk at the pin. With 150 ps of rx clock
       insertion at the input register, hold slack is about -58 ps on all 132
       data inputs of every partition, and -258 ps at the 350 ps limit.
     - medium
     - The lane input registers sit on the first level of the rx clock next to
       the pins, at most 80 ps of insertion. Any shortfall is met with delay
       cells on the inputs.
     - sign-off hold at the fast corner on the rx ports, clock insertion
       report per rx clock
     - fixed; partition sign-off hold and port skew pass at all corners

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 25 14 10

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - S1
     - Output 3 is blocked and port 0's VOQ 3 holds four cells (received 9,
       freed 5). An rx reset of port 0 keeps the VOQ, but the resync cells
       carry only the freed count, so the line card restarts at sent 5 and
       sees four free slots. Its next four cells are dropped and reported
       freed, and once the old cells leave it holds eight credits for four
       slots. The egress has the same fault when the line card still holds
       cells.
     - high
     - Resync cells from the slice carry the received counts in the payload,
       and the line card's echo carries its received and returned counts.
       Each sender restarts its sent count from the receiver's received count.
     - resync, reset_rx, reset_tx, model
     - fixed; credit model, reset_rx, reset_tx and model runs pass
   * - S2
     - Port 2's egress is taking a cell when p2_tx_rst_n falls just before a
       core_clk edge. With an unsynchronized assertion the reset reaches the
       synchronous-reset flops as data inside their setup window, so a word
       counter and a request flop can disagree, or the output buffer's read
       pointer can take part of an increment. That buffer is not reset, so it
       skips or repeats cells until a core reset. An rx reset meeting an
       ingress commit has the same hazard.
     - high
     - Every reset is synchronized into every domain that uses it, for
       assertion as well as release, and each FIFO side is reset by either
       side's reset, each synchronized on its own.
     - reset_tx, reset_rx (reset edge swept across the core_clk period),
       sign-off clock-domain crossing check
     - fixed; sign-off crossings pass on the partition; RTL simulation cannot show the setup-window case
   * - S3
     - After a core reset every count is 0, and flagged cells keep reaching
       the line card for a round trip. On the first the line card sets sent to
       0 and sends four cells to the blocked output 3. The next flagged cell
       still says freed 0, so the line card sets sent back to 0 and sends four
       more, and eight cells arrive for four slots.
     - high
     - A full handshake. The line card sends only flagged idle cells until it
       receives an unflagged header, and the ingress takes data only from
       unflagged cells after the echo.
     - resync, reset_core, model
     - fixed; credit model, reset_core and model runs pass
   * - S4
     - A burst error changes a cell's destination from A to B and the 8-bit
       header check still passes. The CRC-32 fails, so the cell is dropped,
       but a slot of VOQ B is reported freed. B's freed count stays one too
       high, the line card sees five credits for four slots, and a fifth cell
       is dropped whenever B congests.
     - high
     - A cell whose CRC-32 fails has its whole header ignored, destination and
       credit fields included. Its credit comes back through the sent count of
       a later good cell.
     - errors
     - fixed; errors run passes
   * - S5
     - At depth 8 and 12 ns of skew the pop comes at about 13.8 to 15.4 ns and
       the early lane reuses the entry at 16 ns, so no data is lost. The read
       pointer needs two rx_clk flops to return, so the write side sees only
       pops before about 12 ns and flags overflow on every word at any skew
       above about 10 ns.
     - medium
     - Overflow is detected in core_clk at the pop, when a lane's
       synchronized write pointer is more than DESKEW_DEPTH ahead of its read
       pointer. The returned read pointer is not used for it.
     - skew
     - fixed; skew run keeps LANE_ERR at 0 at 20 ns

Found while writing the specification
-------------------------------------

Two more faults came up while the specification was written from the fixed
plan. They are worked the same way.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 25 14 10

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - P1
     - A handshake ends and the slice sends unflagged headers, but the line
       card goes on echoing flagged cells for one round trip. A tx reset of
       the same port within that time starts a new resync, and one of the old
       echoes is taken as its answer. The egress restarts from a received
       count that misses the k data cells sent in between, so it overruns the
       line card by k cells or stalls for good.
     - high
     - The slice accepts an echo only 1,024 core cycles (910 ns) after the
       reset is released. The line card answers within 500 ns, so every old echo
       has arrived by then.
     - resync (tx reset within one loop time after a handshake)
     - fixed; credit model with the wait passes, reset_rx and model runs pass
   * - P2
     - The egress loop is about 174 ns, which holds 22 cells at line rate, but
       the line card receive credit reset to 16. A port left at its reset
       value could not send at line rate.
     - medium
     - LC_CREDIT resets to 32.
     - apb (reset value), workload
     - fixed; apb run checks the reset value, workload passes

Release 1.2 plan
----------------

The change of release 1.2 (plan, Release 1.2: each SRAM's clocks gated on
its accesses, and the top laid out again) was reviewed against the
requirements by a reviewer with no part in it, who read only the
requirements and the changed plan. Four findings, P1 to P4, were known
before that review from a first reading of the change against the RTL of
release 1.1 and the SRAM's Liberty view, and G1 to G5 came from the review.
Figures in the failing cases are estimates from the Liberty tables and the
release 1.1 clock table, not from a run. Each row names the run or check
that shows its fix, with its result.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 25 14 10

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - P1
     - One gate for both clocks of an SRAM, enabled on a write or a read.
       Writes and reads each come in 0.4425 of cycles at line rate and
       nearly independently, so the clocks still toggle in 0.689 of cycles.
       The SRAM clock pins then take 133.5 mW instead of 193.7 mW, and the
       slice about 328 mW against the aim of 300 mW.
     - high
     - wclk gated by the write enable and rclk by the read enable, each by a
       gate of its own, one gate a clock pin (about 280 mW).
     - top sign-off power against the goal on power_mw; the power record's
       fraction of cycles with an edge at each SRAM clock pin
     - fixed; each SRAM clock pin rises in 0.411 of the workload's core
       cycles (every cycle at 1.1), and the slice draws 274.6 mW against
       the goal of 300 (top sign-off run 12)
   * - P2
     - Release 1.0 taps the SRAMs ahead of the registers on purpose (their
       own root per column), for hold into the SRAMs and time on the read
       path. If the tree builder balanced the new gates' clock pins as
       ordinary sinks, each SRAM would come one gate delay after the
       registers: about 575 ps with a gate sized for a pair, 135 ps of skew
       against 100 ps, and hold into the SRAMs about 60 ps worse at the fast
       corner against a top hold margin of +8.4 ps.
     - high
     - Each gate stands on its SRAMs' own root in place of the driver there,
       sized so that the SRAMs arrive where release 1.0 had them; only the
       register tree, with the counters' gates, is built by the tree builder.
     - clock report at both corners with the SRAMs' lead; top sign-off hold
       at the fast corner
     - fixed; the SRAMs lead the registers' mean by 23 to 50 ps at the slow
       corner and 5 to 32 ps at the fast one, core_clk's skew is 84.2 ps
       (clock table, run xbar_top_sram_gates_9); top hold at the fast
       corner +12.6 ps (top sign-off run 12)
   * - P3
     - A gate driving a pair carries about 50 to 58 fF. The smallest gate
       exceeds its capacitance limit and the next gives about 330 ps of
       transition against the SRAM clock pin's 227 ps limit.
     - medium
     - One gate for each SRAM clock pin (25 fF), an SLVT ICGx5: about 57 ps
       of transition by its Liberty table.
     - sign-off slew and capacitance checks (electrical)
     - fixed; electrical passes (top sign-off run 12), and the SRAM clock pins
       see 47 to 51 ps of transition at the slow corner (a query of run
       xbar_top_sram_gates_7's layout with the flow's parasitics,
       outside the project's checks)
   * - P4
     - The plan asks for a test that the SRAM model's read data holds without
       ren, but the bench is locked for the job, already has sign-off's twelve
       runs, and cannot see the behaviour, since the crossbar and egress load
       read data only on a registered read valid.
     - medium
     - A test of its own outside the bench, as a make target, seen to fail
       once on a model whose read data changes without ren.
     - ``make test-sram-model`` and its bad-model run
     - fixed; the model passes (3,044 reads, 3,038 holds, 241 reads of the
       word being written), the bad copy fails at its first rclk edge
       without ren, and every SRAM clock pin of the buffer RAM rises exactly
       in its enable's cycles
   * - G1
     - The plan held the SRAMs to a fixed 434 to 465 ps, taken from release
       1.0's register tree. The 1.2 tree carries the counters' registers
       too, and on the ECO'd 1.1 top core_clk reached 538 ps, so an SRAM at
       434 ps would give 104 ps of skew, while one at 465 ps would lead the
       1.0 mean by only 14 ps. The fast corner was not stated.
     - high
     - The plan holds each SRAM pin between the latest register less 90 ps
       and the registers' mean, at both corners, and aims for release 1.0's
       lead.
     - clock report at both corners (insertion, skew, SRAMs' lead)
     - fixed; every SRAM comes after the latest register less 90 ps and
       before the mean at both corners (clock table, run
       xbar_top_sram_gates_9)
   * - G2
     - The gate's clock pin sees the edge a gate delay before the SRAM pin,
       so the enable has that much less setup time than the SRAM's own wen
       or ren. The input buffer's write enable comes from the partition,
       whose clocks are the latest in the design, and the read enable from
       the arbiter's accept logic; the plan gave no budget.
     - medium
     - The enables stay ordinary paths, timed at the gates' clock pins at the
       slow corner with the 25 ps of uncertainty; a short class would be
       met by placing its gates by its logic or registering its enable.
     - top sign-off setup at the slow corner; flat timing across the
       partition boundary
     - fixed; the worst enable reaches its gate with 205 ps of setup slack at
       the slow corner and 84 ps of hold slack at the fast one (the same
       query), top sign-off setup passes (run 12), and flat timing passes in both
       modes (run xbar_top_sram_gates_7)
   * - G3
     - The plan moved every clock buffer on a rail's open end onto the strap
       but left clock gates where the tree put them. The SRAM gates are clock
       gates that the tree does not place, and eight a port now stand where
       four drivers did, in the band's densest load, where two leaf buffers
       5 um past a strap once broke the drop limit.
     - medium
     - The layout script places the SRAM gates beside the SRAM row's edge
       outside the pair's channel and moves those on an open rail end onto
       the strap, as the drivers were.
     - top sign-off static drop on VDD and VSS; the targets report's drop for
       the slice
     - fixed; the drop is 1.43% on VDD and 1.59% on VSS in the top and 1.82% and 1.95% for the slice
       (top sign-off run 12 and report-targets)
   * - G4
     - If the power analysis gave the gated clock nets the clock's own
       activity, or lost their annotation on renamed nets, the SRAM pins
       would be charged in every cycle and the report would stay near
       388 mW. The plan did not say what power_mw covers.
     - medium
     - The plan states that power_mw is the whole slice at the typical
       corner, from the workload's netlist simulation annotated on every
       net, gated clocks included, with each partition's own run.
     - top sign-off power (annotation of at least 95% of pins) and the power
       record's edge fraction at each SRAM clock pin
     - fixed; sign-off annotated 100% of pins, and the SRAM clock pins show
       the workload's 0.411 of cycles, not the clock's (top sign-off run 12,
       make report-sram-clocks)
   * - G5
     - The plan did not say how the gates are kept off the register tree,
       who sizes them, or whether repair may resize them.
     - low
     - The plan states the steps: the layout script finds the 64 gates by
       their outputs, keeps their clock pins off core_clk while the tree is
       built, hangs them on the column SRAM roots, sizes them and marks them
       against resizing.
     - the layout script stops unless it finds exactly 64 gates and two for
       each SRAM; the clock report's SRAM sinks
     - fixed; the layout script found 64 gates, two on each SRAM, in every
       run since xbar_top_sram_gates_1
