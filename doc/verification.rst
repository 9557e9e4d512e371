Verification
============

The testbench ``halftone_tb`` drives every port of ``halftone_engine`` and holds ``scan_en``, ``test_mode`` and ``scan_in`` at 0. ``clk_core`` runs at the period given by ``+period_ns`` (8.333 ns by default) and ``clk_axi`` at twice that period, with rising edges aligned. The reference model, the package ``halftone_model``, was written from the interface specification before the RTL. It computes each enabled ink's beats from the page's pixels, the configuration written for the page and the mask tile. The scoreboard compares them beat by beat in order for each ink, and the order between inks is free. The model also holds the register map with its reset values, strobes, checks and responses, and the tile as written through the mask window.

Every run checks the ports. A beat or response stays valid and unchanged until it is accepted, no control output is unknown once a reset has acted, and ready and valid outputs are 0 while the logic behind them is in reset. ``s_axis_tready`` must rise within four cycles of the synchronized core release, and no response may come without a request. A watchdog fails a run after 30,000 core cycles without a transfer. A run ends with ``BENCH PASS`` only when every check passed. Ports are sampled and driven on falling edges of ``clk_core``, so the bench runs alike in both simulators.

.. list-table::
   :header-rows: 1

   * - Run
     - Content
     - Covers
   * - ``+test=workload``
     - one page of eight lines of 3,072 pixels, six inks, four passes with bias, source always valid and sink always ready; prints ``page_rate_mpix_s``, fails below 0.99 pixel a core cycle, and gives the activity for power
     - throughput
   * - ``+test=passes +seed=1``
     - drops on every region boundary and line turnaround in five tile patterns, for 1, 2, 4 and 8 passes and every bias shift, then random pages and pages whose out-of-order levels reach the error clamp, then the shared coverage stores: 36 pages of one to seven regions a line (widths 2 to 98, most ending in a two-column region) with a tile that puts most positions in pass 0 and strong bias, each width without stalls, with input gaps of one to three cycles, with output back-pressure in bursts and with both, so that both lanes of every pair write back and read in neighbouring cycles on both phases of their port
     - DR-1, coverage ports, mutants 12 and 18 (see `Mutants`_)
   * - ``+test=random +seed=2 +reseed=11``
     - random widths, heights, configurations and ink enables, random stalls on both streams, framing faults and ``PAGE_ACTIVE`` reads during pages, in two rounds of 18 pages, the second with every random source started again from seed 11
     - DR-1, DR-3, DR-6
   * - ``+test=enables +seed=3``
     - back-to-back pages that change the ink enables, pages with no ink among them, under heavy output back-pressure, then each ink alone on pages of one and two beats whose two columns lie in two mask words, alone and with a page queued behind, reading ``PAGE_ACTIVE`` and writing the tile until the page has delivered
     - DR-3, DR-6
   * - ``+test=backtoback +seed=4``
     - back-to-back pages, each with a new width, pass count, thresholds, levels and offsets written during the page before
     - DR-6
   * - ``+test=starve +seed=5``
     - input gaps of up to 400 cycles in mid-line at widths of 2, 3,070 and 3,072 among others
     - DR-9
   * - ``+test=mask +seed=6``
     - mask window with strobes and its latency, tile writes during a page and in pauses between its lines (SLVERR and the old tile in the output), a tile write racing a page's first beat, and the mask window and registers with the core in reset
     - DR-7, DR-8, R2-1
   * - ``+test=registers +seed=7``
     - reset values, strobes, refused values, unmapped addresses, address bits 1:0, ``FIRST_INK``, a write and a read together, back-to-back accesses in every channel order under back-pressure, and access latency
     - register file, R2-3
   * - ``+test=widths +seed=8``
     - serpentine turnarounds at widths of 2 and 3,072 and at widths that are not multiples of 6, 16 or 32, and each framing fault alone with the clearing of ``FRAME_ERR``
     - framing
   * - ``+test=resets +seed=9``
     - each reset alone and both together in mid-page at the minimum length of 8 core cycles, the next page offered before the reset ends, a register access in the first cycle after it, and resets inside mask writes with and without a page
     - DR-4
   * - ``+test=reset_phase +seed=10``
     - a reset of the core, of the register file or of both, asserted in each of 36 consecutive core cycles of a mask read or write, followed by an access in the first cycle after it
     - DR-4, R2-4
   * - ``+test=latency +seed=12``
     - the cycle of each enabled ink's first drop beat, exactly as the interface specification gives it: six inks after idle gaps of 0 to 7 cycles and each ink alone on an idle block, which puts each lane's first tile word at four of its eight slot waits (the input takes a beat every other cycle, and in this run the accepting edge always falls on the same parity of ``n``), and the first page after a core reset (the run's first page, offered long after the initial reset, and eight pages offered 20 to 27 cycles after a core reset of minimum length, with six inks or one); two pages queued back to back, whose second page must offer no drop beat sooner than 18 + 47 cycles after the first page's last one; then the beats accepted with ``m_axis_tready`` low from before the page's first beat, for each ink alone, six inks and a random set of two or more, each page then completed and checked against the model
     - latency and buffering, I-1, mutants 9 and 10

The reset runs are repeated from three random start states of the design (``make bench-random-start``). A short four-state simulation (``make xcheck``) holds both resets from an all-unknown start and requires every output but the two data buses to be known once the resets have acted. It fails on a design whose ``m_axis_tvalid`` register has no reset (``tests/cases/reset_x_broken.v``).

Count saturation at 63 and the lower error clamp cannot be reached, because a region takes at most 16 drops a line and its counts halve between lines, so at most about 32 drops stand in one count. ``FIRST_INK`` is not exercised with fewer than six lanes.

Release 1.4
-----------

Release 1.4's model and testbench changes were first patches applied to a copy of ``tb/``, with the RTL patch, and are now part of ``tb/``, which equals the locked testbench. The twelve runs stay, and the new tests sit in them. The checks of release 1.3 whose values release 1.4 changes are held to the new values: ``ID`` reads 0x48540206, ``STATUS`` may carry bit 2, 0x020 has left the list of unmapped addresses for 0x028, and the idle check and the random run's status probe also check ``PAGE_DONE`` and ``PAGE_COUNT`` against the model.

.. list-table::
   :header-rows: 1

   * - Run
     - Release 1.4 tests
   * - ``+test=registers +seed=7``
     - ``ID``; a page of two pixels, with inks and with none, that opens and ends between two reads of ``STATUS`` (``PAGE_ACTIVE`` 0 in both, ``PAGE_DONE`` 0 then 1, the count one higher); each W1C clear, a write of 0 and writes under strobes 1100, 0010, 0001 and 1110; writes to ``PAGE_COUNT`` under several strobes, answered SLVERR with nothing changed
   * - ``+test=backtoback +seed=4``
     - three six-ink pages queued at once, then an ink page followed by a page with no ink, each next first beat accepted before the page before has delivered, with ``PAGE_ACTIVE`` 1 in every poll between them and the count five higher
   * - ``+test=latency +seed=12``
     - the set edges measured from swept reads (a dropped beat, and the end of a page with no ink of one beat and of two), then a set meeting a clear at 24 offsets for each bit, alternating the two bits so that both phases of the input are reached, each hitting the clear's edge and the next one
   * - ``+test=resets +seed=9``
     - the core reset and the register-file reset alone in mid-page, with reads of ``STATUS`` and ``PAGE_COUNT`` from the first cycle after each; a page with no ink that ends, and a dropped beat, during a register-file reset (both bits clear, the page counted); sets swept across the register-file reset's release
   * - ``+test=reset_phase +seed=10``
     - each reset alone swept across a write that clears ``FRAME_ERR`` or ``PAGE_DONE``: the core reset onto the clear's edge and the next, the register-file reset onto the ``clk_axi`` edges on either side of it; then the first-cycle reads, a new set kept and a new clear
   * - ``halftone_count_tb``, ``+test=count_wrap +count_deposit`` (``make count-wrap``)
     - a second bench around ``halftone_tb`` that writes 65,534 into the page count after reset, then three pages reading 65,535, 0 and 1 (939 core cycles)
   * - ``+test=count_wrap`` (``make count-wrap``)
     - the full wrap from the ports, 65,534 pages of one beat with no ink and three checked ones (263,411 core cycles, 7 s in the simulator)

Neither wrap run is part of sign-off or CI. Sign-off's bench may not reach inside the design, and its mutant check could not build the second bench, whose path into the design does not exist in the flattened design that it mutates; as an extra bench of sign-off it passed the coverage check once.

Each new test was run on release 1.3's RTL, where each fails (``runs/eco_bench_on_release_1_3.txt``): ``ID`` reads 0x48540106, ``PAGE_DONE`` never sets, ``PAGE_COUNT`` answers SLVERR, a framing fault at the clear's edge is lost, and a fault at the register-file reset's releasing edge is kept. A check changed to a wrong edge fails on the patched RTL (a one-beat page expected at the fourth edge, and the releasing edge left out of the held edges).

The bench derives the core reset's acting edge from the specification's rule, since no port shows it, and takes the register-file synchronizer's release depth from its measured assertion depth. The general model leaves ``PAGE_DONE`` undecided while a page is open across a clear or a register-file reset and learns it at the next idle read; the dedicated tests check those cases exactly. Mid-traffic reads of ``PAGE_COUNT`` are checked as a range.

Release 1.5
-----------

Release 1.5 keeps release 1.4's function and testbench, and splits the clock gates by region (design plan, section Next full build of release 1.5). Four checks cover the split.

.. list-table::
   :header-rows: 1

   * - Check
     - What it shows
   * - ``make split-equivalence``
     - release 1.4's RTL (commit beab12b) synthesized by the same script and proved equal to that RTL, then the synthesized netlist proved equal to it register by register, with every clock gate read as its flip-flops' enable and copies of a gate allowed; ``make split-equivalence-case`` gives one coverage-port capture slice the delayed answer's enable and must end NOT-EQUIVALENT
   * - ``make clock-gating``
     - every one of the 658 gates in simulation: each of the 239 copies of a unit gate against its unit's idle rule, and each of the 419 bank gates against its bank's load condition, in reset too; the two failing cases hold one copy of the unpacker's gate open and the PASSES register's gate closed
   * - ``make scan-shift``
     - the flush through all eight chains and the captures, with every gate copy counted in capture; the 198 spare flip-flops are left out of the chains by name
   * - clock check
     - every net below each of the 658 gates within 200 um, and every register pair joined by a path within 0.150 ns at the slow corner

The split's proof holds ``scan_en`` at 0 and leaves ``test_mode`` free. ``make test-enable-case`` gives the unpacker's control copy of its gate (``u_stream_unpacker.g_region[1].u_clock_gate``) ``scan_en`` as its test enable in place of ``test_mode``, on one line of a copy of the RTL and on the cell's SCE pin in a copy of the placed netlist. The proof ends NOT-EQUIVALENT and names that copy first. The scan flush, the 72 captures and the clock-gating check all pass on it, because the scan bench drives both test enables together and the clock-gating bench ties both to 0, so only the proof tells the two signals apart. The same copy with its test enable tied to 0 is caught by the proof and by the flush. A bank gate given ``test_mode`` in place of ``scan_en`` has not been run.

Mutants
-------

The sign-off mutant check draws 30 mutants over all modules and 20 more in control logic, and the runs must catch 26 and 14 of them. The draw stays the same while the RTL is unchanged, so a mutant keeps its number.

The bank gates of release 1.2 changed the RTL and with it the draw. On the gated RTL the check catches 27 of 30 and 18 of 20. No survivor lies in the gates or their enables. The survivors are these, and no check at the ports can catch them.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why it survives
   * - 18, ``coverage_valid`` of lane 4's coverage tracker read as 0 where a write-back is issued
     - A write-back can meet a command still in flight only two cycles after the lane issued a read, which needs two region ends a few pixels apart. As with mutant 18 of the earlier draw, no page produces that spacing.
   * - 27, a bit of the carry limit -224 in lane 1's bias unit inverted
     - The limit applies to carries that no input reaches (see above).
   * - 28, bit 4 of a count stuck at 1 in the saturation test of lane 5's coverage tracker
     - A count reaches at most 32, so the test for 63 never changes a result.
   * - 106, the previous drop of lane 2 taken in every cycle, not only when a pixel enters the loop
     - The previous drop is read only when the pending flag is set, which needs the previous pixel to have entered the loop in the cycle just before. In any other cycle the extra update is overwritten before it is read.
   * - 107, lane 2's first error-line word address set to 8 instead of 0 at page start
     - Every error-line address of the page moves by 8 words modulo 512, and the store maps them one to one, so the same errors come back.

The table below lists the survivors of the draw of release 1.1, with the test written for each, or the reason why no check at the ports can catch it.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Test
     - Result
   * - 8, ``lane_idle`` of lane 4 stuck at 1
     - ``lane_tail_pages`` in ``+test=enables``. Each ink alone runs pages of one and two beats whose two columns lie in two mask words. After the page's last beat has been taken, the lane waits for two fetches in its own mask slot while the packer is idle, which lasts longer than the unpacker's drain count. Until the page has delivered, the test reads ``PAGE_ACTIVE`` and writes the tile, with the page alone and with a page of the same configuration queued behind it.
     - caught by ``+test=enables +seed=3``
   * - 9, bit 1 of the free count inverted in the ready of lane 2's pixel FIFO
     - ``+test=latency +seed=12``. Each ink alone, six inks and a random set of two or more run a page with ``m_axis_tready`` low from before its first beat, and the number of beats accepted must equal the specification's 62 or 46 exactly.
     - caught by ``+test=latency +seed=12`` in the mutant check on c915812. The mutant lowers ready at 7 and 6 free entries and raises it at 5. With ink 2 among six inks, or among the random set, the input stops after 45 beats instead of 46, while with ink 2 alone the count still comes to 62. No pixel is lost, which is why no other run saw it.
   * - 10, enable of the unpacker's clock gate stuck at 1
     - ``+test=latency +seed=12``. The first page after a core reset must offer each ink's first drop beat in cycle ``63 + w`` exactly. The clock gating check of `Own checks`_ also fails on this mutant.
     - caught by ``+test=latency +seed=12`` in the mutant check on c915812. With the gate held open the settle count completes while the block is idle after the reset, so the first page after it starts 14 cycles early.
   * - 12, a new command of lane 3's coverage port marked as having waited
     - ``test_coverage_pairs`` in ``+test=passes +seed=1``: 36 pages of one to seven regions a line (widths 2 to 98), a tile that holds most positions in pass 0, strong bias, and input gaps and output bursts in four combinations, so that both lanes of every pair write back and read on both phases of their port
     - survives. A read that did not wait is answered after six cycles instead of seven, and the answer still carries the right counts, because the capture register holds them in that cycle. The lane reads region ``r+2`` right after the write-back of region ``r`` and needs it some 16 pixels later, so the early answer changes no count and no cycle at the ports. The pages fail on a port that drops a waited write-back, or answers an unwaited read with the next cycle's data.
   * - 18, lane 4's write-back issued in the cycle after another command
     - ``test_coverage_pairs``, as above
     - survives. It acts only when a write-back is pending in the cycle after the lane issued a read, which needs two region ends a few pixels apart, the first at a region whose write-back starts a read. Only a line's last region can be shorter than 16 columns, and it never follows such a region closely enough. A copy of the design with a probe on that condition saw it in no cycle of the twelve runs.
   * - 29, the carry limit below -224 changed
     - none
     - survives. The limit applies to carries that no input reaches (see above).
   * - 31, bit 4 of a region count stuck at 1 in the test for 63
     - none
     - survives. A count reaches at most 32, so the saturation test at 63 never changes a result.

With these tests the mutant check on c915812 catches 26 of 30 over all modules and 17 of 20 in control, which meets both bars. Before the ``latency`` run existed, the survivors were also run against ten of the runs (``random``, ``enables``, ``starve``, ``backtoback``, ``passes``, ``widths``, ``mask``, ``resets``, ``reset_phase`` and ``registers``) with seeds 100 to 129 and a random start state, 300 runs each, on the bench that the mutant check built. None of them failed, while mutants 3 and 8 failed on the first seed tried. Mutants 12, 18, 29 and 31 remain survivors for the reasons above.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Command
     - Fails on
   * - kit cells only in the wrappers
     - ``tests/check_kit_cells.sh``
     - ``tests/cases/kit_cell_outside_wrapper.v``
   * - scan flush through all eight chains, and capture cycles from the workload in which every flip-flop must take the RTL's next state and every bank gate is seen loading and holding its bank
     - ``make scan-shift``
     - a netlist with two scan inputs swapped (``make scan-shift-case``), and copies of the placed netlist with the enable of one bank gate tied high and tied low (``make scan-capture-case``)
   * - clock slew, length of the gated nets, skew, memory lead and fanout, with the gates, buffers and insertion delays of gated and ungated sinks
     - ``make clock-check`` (both grades)
     - a tree stripped from the largest copy of lane 0's gate, a tightened slew limit, lane 0's largest configuration gate driving its registers straight, a branch buffer placed 400 um away, a leaf net twenty times as heavy, a memory branch net 30 times as heavy, and a leaf buffer swapped for a delay cell, the last also at the 140 MHz grade (``make clock-check-case``)
   * - clock gate enables against the rules of the plan, and every bank gate open in exactly the cycles in which its bank loads
     - ``make clock-gating``
     - a copy of the unpacker with its gate enable tied to 1 and one with its configuration's bank gate held open (``make clock-gating-case``), and a copy of the register file with the pass-count register's gate held closed (``make clock-gating-case-closed``)
   * - no TopMetal2 in the GDS
     - ``make topmetal2-check``
     - a generated GDS with TopMetal2 shapes (``make topmetal2-check-case``)
   * - floorplan and scan targets
     - ``make floorplan-check``, ``make place-check``
     - a damaged floorplan (``make check-cases``)
   * - floorplan and scan targets on the final layout, with the ``scan_en`` tree through buffers, inverters and delay cells to every scan flip-flop and bank gate
     - ``make final-check``
     - a copy of the final database with one scan flip-flop's and one bank gate's test enable cut from the tree (``make final-check-case``)
   * - output streams of the two kits' netlists
     - ``make compare-streams``
     - two logs that differ in one beat (``make compare-streams-case``)
   * - setup of every clock gate's enable at the slow corner, at each grade's period
     - ``make enable-budget``
     - the 140 MHz constraints with ``clk_core`` 3 ns faster (``make enable-budget-case``)
   * - ``scan_en`` timed in ``shift`` mode into the test enable of every scan flip-flop and bank gate, in setup and hold, at each grade and corner
     - ``make scan-enable-check``
     - release 1.7's ``shift`` constraints, which hold ``scan_en`` at 1 (``make scan-enable-check-case``)
   * - hand-off views against each other, and the Liberty view of each grade, mode and corner against the timer's own paths at the ports
     - ``make handoff-check``
     - a renamed LEF pin, a moved GDS label, a setup arc 0.5 ns longer, a ``shift`` clock-to-output arc 50 ps longer, a fast view that carries the slow view's arcs at both grades, and a missing view (``make handoff-check-case``)
   * - each grade's hand-off views timed alone against that grade's sign-off
     - ``make handoff-timing``
     - a setup slack moved by 0.5 ns at each grade (``make handoff-timing-case``)

The clock check (``tests/check_clocks.tcl``) runs one session for each mode and corner on a database with a clock tree. It follows each clock from its port through buffers, inverters and clock gates to the register and memory clock pins, and judges the figures below. ``make clock-check`` reads the final layout with the hand-off parasitics of each corner, whose wire capacitance is scaled as sign-off's (1.12 at slow, 0.88 at fast). On another routed database the check extracts the wires itself with the kit's via resistances from the technology LEF, because the flow's database keeps the placement's values, a tenth of the kit's. Slew and path skew are not judged on the placement estimate, which puts the tree's slews far above the limit.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Judged at
   * - fanout of every tree net
     - 8
     - every corner
   * - slew at the clock port, at every buffer, inverter and gate input, at every gate output and at every register and memory clock pin
     - 150 ps
     - the typical corner, on extracted or given wires
   * - slew at every tree pin, where the constraints set a clock-path limit
     - that limit
     - every corner
   * - length of every tree net below a clock gate
     - 200 um
     - every corner
   * - skew between registers joined by a path
     - 150 ps
     - the slow corner, on extracted or given wires
   * - distance of a port interface's register from the interface's mean arrival
     - 300 ps
     - every corner
   * - memory clock ahead of the registers on the memory's pins
     - 0.60 to 1.05 ns
     - the slow corner

The length of a net is the half-perimeter of the box round its pins' centres, and the routed length is reported beside it. The limit is the repeater spacing of the memory branches, and it holds from the gate's output net down to the registers. The skew between registers joined by a path is the capture register's clock arrival less the launch register's, over the worst setup path and the worst hold path of every register endpoint. Paths from ports and memories, and paths to ports, memories and gates, are left out. Arrivals are read without on-chip variation. The spread of the arrivals over each clock's registers, memories left out, is reported as well. It is the clock skew of sign-off, and the two agree when the check reads sign-off's parasitics. Every session also reports the worst slew of each kind of pin, the longest gated and ungated nets, the mean, least and greatest insertion delay of the gated and the ungated registers of each clock, and the gate and buffer counts. ``make clock-check`` lists the worst slews at the typical corner beside those at the slow and fast corners.

Each failing case on the flow's own databases is run beside the untouched database in the same mode and corner, and the case passes only where the check adds the findings of its own damage and no other. The known findings of a release therefore can't hide a case.

The clock gating check (``tests/clock_gating_tb.sv``) runs the RTL with the kit's cell models through five short pages, the second with three of the six inks, the third with four under a sink that stalls 7 cycles in every 16, the fourth cut by a core reset of eight cycles after its first beats, and the fifth as the first page after that reset, and holds the enable of every clock gate inside the design to the rules in the clocking section of the plan. On mutant 10 it finds the unpacker's gate open in every idle cycle, which the testbench sees only through the later start of the first page after a core reset. Before the first page it writes the pass count, the bias and every ink's registers, writes and reads the tile through the mask window and reads a register, and every ink's column offset is 15, so that every one of the 275 bank gates loads at least once. Each bank gate's output is sampled around every rising edge of its clock, and the gate must pass the edge exactly when its bank's load condition holds, taken from the signals around the bank. A gate that never opens fails as well.

The scan check takes its capture states from the ``workload`` run of the testbench on the RTL. A second top module beside the bench (``tests/scan_states.sv``) records, a quarter period before every rising edge of ``clk_core``, the register bit behind every scan flip-flop of the netlist, the enable of every clock gate and every input port. The netlist's flip-flop names give the register bits, and a register with a reset value of 1 is held inverted in its reset flip-flop. The run starts every register at 0, so that no recorded bit is unknown, and a cycle can be captured once both reset inputs are high.

Each capture shifts a recorded state into the eight chains and applies one rising edge of ``clk_core`` with that cycle's input ports. ``scan_en`` and ``test_mode`` are 0 for the capture edge, so every gate follows its own enable and the flip-flops take their resets from the synchronizers, as in functional mode. ``clk_axi`` rises with the capture edge exactly where it rose at that edge of the workload and is held low otherwise, so no capture edge is one that the workload lacks. The result is shifted out while the next state goes in, and every compared flip-flop must hold the RTL's value after the edge. The chains set neither the memories nor their output registers, so a flip-flop is left out when its D input, or the enable of a gate on its clock, is reached through logic from a memory output. That rule takes out the ten SRAM capture registers (544 flip-flops) and nothing else, and the check prints the count.

The bank gates are the clock gate cells of the netlist other than the units' ``u_clock_gate``. A gate is seen open in a capture when an edge reaches it (its clock rises and every gate above it is open), its enable is 1 at the pin and in the RTL, and its bank takes at least one new value. It is seen closed when an edge reaches it, its enable is 0, and the D pin of at least one of its flip-flops differs from the flip-flop's value, so that an edge let through would show. The captures are chosen from the record by a fixed rule. The cycle in the middle third of the run that loads most banks and the last cycle that shows a gate come first. Then the cycle that shows the most loads, and closed gates, that the chosen cycles lack is taken until none is left, and among equals the one farthest from those chosen. A closed gate is sought at the last edge that reaches it within eight cycles before a load, where its input often holds the value that it loads next, at up to two such cycles a gate. A gate that the RTL loads in a capturable cycle but that no capture shows loading fails as held closed. A gate that no state of the workload can show one way is printed as a NOTE with its reason.

On the routed netlist of release 1.2 (``build/flow/6_final.v``) the check chooses 73 cycles from 18 to 26,448 of the workload's 26,450. They cover the tile writes, the register writes, the page start, the whole page and the reads of ``STATUS`` after it, and 47 of them let ``clk_axi`` rise. Every compared flip-flop takes the RTL's next state in every capture, and the whole check takes about 45 s. The placed netlist (``build/flow/3_3_place.v``) gives the same figures.

.. list-table::
   :header-rows: 1

   * - Figure
     - Count
   * - scan flip-flops compared in each capture
     - 9,649 of 10,193
   * - flip-flops left out (error-line capture of each lane, capture of each coverage store and of the mask store)
     - 544
   * - bank gates, over 6,047 flip-flops
     - 275
   * - seen open
     - 249
   * - seen closed
     - 259
   * - seen both ways
     - 243

.. list-table::
   :header-rows: 1

   * - Bank gates not seen both ways
     - Seen
     - Reason
   * - the SRAM capture registers: ``u_quantizer.u_capture_gate`` of every lane, ``u_capture_gate`` of every coverage port and of the mask reader (10)
     - neither way
     - their flip-flops are left out, though the enables agree with the RTL in every capture
   * - ``u_register_file`` ``g_global[0]`` and ``g_global[4]``, ``g_kind[0]`` and ``g_kind[1]`` of every ink and ``g_kind[2]`` of ink 0 (15)
     - closed only
     - the workload writes none of these registers, so the gates open only while the synchronized reset is still low, and load the reset values again
   * - ``u_mask_reader.u_read_data_gate``
     - closed only
     - the workload never reads the tile, so the gate opens only while the synchronized reset is still low
   * - ``u_configuration_gate`` of every lane (6)
     - open only
     - before the page the lane's gate is closed, so no edge reaches the bank, and during the page the registers hold the values that it loaded

``make scan-capture-case`` ties the enable of lane 0's pixel FIFO entry 0 high, then low, in copies of the placed netlist. Tied high, the entry takes the pixel bus in 41 of the 73 captures, where the workload holds it. Tied low, it keeps its value in the two captures where the workload loads it, and the gate is reported held closed. No other gate or flip-flop fails in either copy, and the flush passes in both.

The views check (``tests/check_views.py``) holds each Liberty view to the timer's own paths on the final layout. For each mode and corner, ``tests/port_paths.tcl`` times ``6_final.odb`` with that corner's SPEF and the mode's hand-off SDC without its driving cells, as the views are written. For every port it gives the worst setup and hold constraint against the clock at the clock port, and the worst late and early clock-to-output delay, each for both edges of the port. The check reads the views' tables at zero input and clock transitions, and at an output at the SDC's 10 fF plus the pin's own capacitance, which a chip's timer adds to the net. The delay arcs carry no derate, so they are scaled by the mode's late or early derate before they are compared. Setup and hold arcs must agree with the timer within 0.1 ps, since the tables hold them to 0.01 ps. Clock-to-output arcs must agree within 5 ps, because they are interpolated linearly in load and their late and early values stand a little apart from the timer's. On the release 1.2 layout every one of the 1,152 arcs of each of the six views agrees, the constraints within 0.01 ps and the delays within 2.1 ps. On the release 1.3 layout one arc fails in the two ``shift`` views at typical and fast: the setup arc of ``s_axi_rready`` falling is 0.36 ps and 0.23 ps from the timer's path. A timer session on the final layout gives the ``sg13g2_nand3b_1`` on that path the 0.071 ns output edge of its ``B`` input, where the path's own input gives 0.055 ns, so the timer's path is a little slower than the arc. The failure is listed in ``signoff/pending``.

Every arc of a view needs a timer path and every timer path an arc. The 22 sampled ports, from each interface and the scan chains, must have both in every mode and corner, except ``test_mode`` in both modes and ``scan_en`` in ``func``, which case analysis holds and which must have neither. The resets are bounded by ``set_max_delay`` alone and are not compared. The views of the two modes differ in their transition ranges, in a setup arc on ``rst_axi_n`` and in the arcs of ``scan_en``, which only the ``shift`` views carry, so the check tells them apart by their library names, which must also give the corner's voltage and temperature.

The scan enable check (``tests/check_scan_enable.tcl``) follows ``scan_en`` in the hand-off netlist from its port through the buffers, inverters and delay cells of its tree to the test enables that it reaches, and any other load fails it. Under each grade's ``shift`` constraints, at each corner with that corner's hand-off parasitics, every one of these test enables must be timed from the port in setup and hold, and no slack may be negative. It reports the test enables by kind and clock, with the worst setup and hold slack and their paths. The floorplan check requires the tree to reach the scan flip-flop of every chain and every bank gate. The check is static timing only: no simulation changes ``scan_en`` late in its budget, since the scan flush and capture runs change it at a falling edge of the clock without cell delays.
