Design review
=============

The plan was reviewed by reading and arithmetic before any design work, and a second reading later added the cases S1 to S3.
Rows W1 and W2 are function faults found after layout, and W3 to W10 come from a review of their fixes by reading and arithmetic. Rows E1 to E3 come from the logs of a release run, E4 from the log of a development run of the chip, E5 from a release run's own checks and E6 and E7 from a measurement of release 1.7.1's GDS against two of the kit's layout rules, which sign-off's checks did not show, E8 from the bus plan check of release 1.7.2's routed chip, and D1 to D8 from a review of the fix of W6.
Each row gives the failing case, its severity, the fix that the design now carries, and the test or run that shows it.
Testbench runs are named by their plusargs (``test=NAME``) and are listed in the verification page.
A run marked planned has not been made yet.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Shown by
   * - R1
     - A reset synchronizer on ``spi_sclk`` releases only at the second edge of the first frame, so the R/W bit and the address MSB of that frame are lost.
     - high
     - ``spi_cs_n`` high alone resets the SPI frame logic, and ``rst_n`` does not reach that domain. The core ignores requests during its reset and for the rest of a frame that began then.
     - ``test=resets``: a write and read-back in the first frame after ``rst_n`` releases, and a frame that starts during reset.
   * - R2
     - Two turned replica banks, 1,405.66 um tall, don't fit beside a 300 um square keep-out in a 1,600 um core.
     - high
     - The southwest keep-out is 300 um wide and 150 um tall, the core grows (to 1,965.6 um on the placed chip, with the tiles' real outline), and the west column starts above the keep-out.
     - Chip floorplan run and ``scripts/check_floorplan`` (macro positions and keep-outs).
   * - R3
     - Utilization counted without the tiles' outlines reads 61% at sign-off, where the plan wanted 52%.
     - medium
     - Utilization counts the top's cells, the SRAMs and each tile's whole outline over the core area.
     - ``scripts/check_floorplan`` and ``scripts/utilization.tcl`` on the placed chip, 51.1% (``chip_placed_6ch.rst``), and on the first routed chip, 52.54%, over the limit because the top's cells grew 38% (``chip_route.rst``); the next chip's core is sized for 40% growth of the top's cells.
   * - R4
     - A turned bank's Metal4 supply stripes run east to west, so a crossing Metal5 grid would fence off the ADC and DAC crossings.
     - medium
     - Metal5 straps lie on chosen Metal4 stripes with vias along the overlap, TopMetal1 crosses them, and the gaps carry the crossings.
     - Trial route of one turned bank's 297 nets with no violation (``chip_trial_route.rst``), the chip's power grid run with every SRAM pin connected (``chip_replica_grid.rst``), and the bus-plan comparison on the first routed chip, which found no signal shape over an SRAM off Metal5 but the ADC and DAC wires routed round replica banks 0 and 2 instead of over them (``chip_route.rst``, ``doc/bus_plan.rst``).
   * - R5
     - A falling-edge ``dac_clk`` divider spends the skew budget through the ``clk`` pad's slower fall, and DAC hold drops to about 0.28 ns.
     - high
     - A rising-edge divider and a delay line place each ``dac_clk`` edge about 9 ns after the data change, and a multicycle path pairs the edges.
     - The DAC phase assertion in every testbench run, and sign-off timing of the DAC port budgets on the first routed chip, met at every corner (flat timing, ``dac_clk`` setup +1.04 ns at the slow corner, ``chip_route.rst``).
   * - R6
     - Output port registers on two sides, 0.6 ns apart, put the north group 0.39 ns from the mean arrival.
     - medium
     - Every ``clk`` register that drives an output port is in ``tlt_port_regs`` on one leaf group at the east edge, and the slow outputs' pads stand at the east end of the north side.
     - The port registers placed together beside the ``dac_clk`` pad (``chip_placed_6ch.rst``); sign-off's clocks check and ``scripts/clock_skew.py`` on the first routed chip, port registers within 4 ps of their mean (``chip_route.rst``).
   * - R7
     - With a full LMS update, eight taps at two a cycle don't fit between an error and the next estimate.
     - medium
     - The weight update uses the error of sample n-1, in the RTL and the model alike, and the step-size bound is stated.
     - ``tests/canceller`` bit-exact against the model, including the largest step size, ``test=delay`` (the canceller bit for bit at four delays that read all four replica banks) and ``test=workload``.
   * - R8
     - Counting the steering latency from the accumulator hides stations added to the sample bus.
     - medium
     - Both latency rows count from the FIFO output register; the plan is 18 of 20 cycles and the shared reserve two.
     - Latency assertions in the RTL and ``FIGURE steer_latency_cycles`` in ``test=workload``.
   * - R9
     - Clearing only the write pointer lets the core sample a Gray pointer caught between values and read stale entries; in shift mode a soft reset bit would reset a domain while it shifts.
     - high
     - The core stops the slot, holds the read pointer, resets the ADC domain, waits for the synchronized write pointer to read zero twice, zeroes the read pointer and restarts at half full. In test mode only ``rst_n`` drives reset pins.
     - ``test=resets``: ADC-domain reset in mid-traffic with an access in the first slot after the restart.
   * - R10
     - With ``adc_clk`` stopped, a free-running epoch counter dumps empty epochs and the CORDIC's angle for a zero vector drives the loop away.
     - medium
     - The epoch counts valid samples, an epoch with a slot restart is incomplete, and the loop holds on incomplete epochs and small prompts.
     - ``test=adc_stop``: ``adc_clk`` stopped for more than an epoch, transmit frequency unchanged.
   * - R11
     - A result read late in an epoch mixes words of two epochs.
     - medium
     - A read frame claims the newest complete bank until ``spi_cs_n`` rises, the collector writes the other bank, an overrun bit flags a long claim, and word 0 holds the epoch number.
     - ``test=claim``: a burst read across an epoch end and a claim over two epochs.
   * - R12
     - A prompt station in the spine needs 132 vertical tracks beside the 129 already used, in about 150.
     - medium
     - Each tile's prompt port goes east to the steering input register over the east tile column on Metal5.
     - Global route of the chip without spine overflow (``chip_global_route.rst``) and the bus-plan comparison on the first routed chip, where the prompt bus passes (``chip_route.rst``).
   * - R13
     - Supply pads can't stand on the all-ADC west side, and SPI wires would cross result bank 0.
     - low
     - Core supply pads stand on the north, south and east sides; SPI pads at the west end of the north side and slow outputs at its east end.
     - The pad list in the interface page, and sign-off's IR drop on the first routed chip, fed at the supply pads only: 0.81% (``chip_route.rst``).
   * - S1
     - Each prompt's phase is relative to its own carrier NCO, so two channels started 5 us apart at 100 kHz lock the real carriers half a turn apart.
     - high
     - Each tile sends its carrier NCO phase at the epoch's middle sample with its prompt, and the CORDIC's angle starts at the master's phase minus the own phase.
     - ``test=steer``: channels started at different times, measured phase against the model.
   * - S2
     - One slot drives both receive and transmit, so an ADC-domain reset can stop ``dac_clk`` high and swap I and Q for good.
     - high
     - The transmit generator and the ``dac_clk`` divider run from their own phase counter, which only ``rst_n`` resets; the replica read address comes from the transmit write index.
     - The DAC phase monitor through the ADC-domain reset and FIFO restarts in ``test=resets`` and ``test=fifo``.
   * - S3
     - A write is lost when ``spi_cs_n`` rises soon after the last data bit, because the frame reset clears the request before the core sees it.
     - medium
     - A write frame ends with an 8-bit trailer; the request rises at its first bit and address and data stay stable until ``spi_cs_n`` rises.
     - ``test=spi``: ``spi_cs_n`` raised 5 ns after the last trailer edge, and a frame cut short before the trailer.

Review of the first full pass
-----------------------------

The first whole sign-off of the chip, on the routed chip of run record ``chip_route_plain.rst``, was reviewed in turn.
Its findings and their fixes are below, each with the run that shows it.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Shown by
   * - F1
     - The flow sized the outline from the synthesized cell area on every run, and the documents gave two different dies.
     - low
     - The core (1,995.84 um) and die (2,721.60 um) are constants of the flow, and the floorplan stage stops if a netlist would need more than 54% of the core.
     - The floorplan log of every run (51.4% expected utilization), the Floorplan page and the README.
   * - F2
     - Setup missed by 2.154 ns on the prompt multiplexer after detailed routing, where global route had said -0.33 ns.
     - high
     - The flow's wire RC is fitted to sign-off's extraction (Metal5 had half its capacitance, Metal2 six times its resistance), the steering loop's cells leave the spine after global placement, and rerouted nets may cross the tiles on Metal5. The prompt bus takes a repeated single-cycle route.
     - ``chip_closure.rst``: global route against the extracted chip and detours round the tile column; ``release_1.0.rst``: global route -0.21 ns and sign-off -0.309 ns, on the same multiplexer paths. ``release_1.1.rst``: after the ECO's gate buffers the multiplexer paths are met, and sign-off's worst setup is +0.0028 ns, inside the CORDIC (SIGNOFF PASS).
   * - F3
     - The ECO's own estimate (-0.99 ns) and sign-off (-2.154 ns) disagreed, because the ECO never timed its own routed buffers.
     - medium
     - ECO rounds extract the routed chip and time it at every corner and mode as sign-off reads it, repair and route again while the figures improve, and keep the best database.
     - ``release_1.0.rst``: the stage's last figure, -0.309 ns (TNS -2.047 ns), against sign-off's -0.30882 ns (TNS -2.047 ns) on the same database. Its one round made setup worse (-0.604 ns) and was dropped, so the ECO closed nothing. ``release_1.1.rst``: two rounds, the second kept, whose last figures equal sign-off's to the picosecond (setup +0.002775 ns, hold +0.01888 ns).
   * - F4
     - Hold missed by 0.462 ns at the slow corner at one replica bank's ``B_ADDR``, with the bank's SRAM and address registers on different quadrant taps.
     - high
     - One clock tree below the centre tap, and each replica SRAM on its own buffer from its address registers' branch where they are near.
     - ``release_1.0.rst``: hold met at every corner and mode, +0.0155 ns at worst (fast corner, a replica bank's ``A_BM[24]``). ``release_1.1.rst``: +0.0189 ns at worst (shift mode, fast corner), +0.039 ns in the functional mode, after the ECO's one buffer before a replica bank's ``B_ADDR[4]`` (R4).
   * - F5
     - Clock skew of 0.703 ns over both levels, from a west replica bank register to tile 5.
     - medium
     - One tree in place of four quadrant taps that the tree builder balanced apart, and each tile row delayed at global route to the top's earliest register through the tiles' timing views.
     - ``release_1.0.rst``: ``scripts/clock_skew.py`` on the released chip, 0.450 ns over 8,103 clock pins of both levels at the slow corner, with 3.171 ns of insertion. ``release_1.1.rst``: 0.475 ns, with 3.302 ns of insertion.
   * - F6
     - 20 slew and 6 capacitance pins over their limits, and 0.96 ns of slew at a replica bank's ``A_DIN`` at the typical corner.
     - medium
     - The typical corner in the ECO's repair and timing. A flow-only transition limit of 0.8 ns with a wire length limit of 1,500 um stalled detailed routing and was taken out. After the release, global route repairs slew a second time after its antenna repair.
     - ``release_1.0.rst``: sign-off's electrical check still finds 6 ``A_DIN`` pins of the collector's south bank over the slew limit (0.903 ns against 0.595 ns), and nothing else; ``chip_closure.rst``: the second repair leaves 7 pins at 0.70 ns at worst on a routed chip. ``release_1.1.rst``: the ECO buffers each SRAM input over its slew limit beside the pin (R4), and sign-off's electrical check finds no pin over a limit in any mode or corner.
   * - F7
     - DRC failed on fill density, because the kit's fill left Activ and poly out.
     - medium
     - The flow's own fill (``flow/fill.py``) after the seal ring, on the kit's filler datatypes.
     - ``release_1.0.rst``: sign-off's DRC, density included, finds nothing but the 843 markers of the kit's recommended exit length rule where a bond pad meets its I/O cell, which it counts inside the kit's cells, not as the chip's. ``release_1.1.rst``: the same, with 0 violations.
   * - F8
     - The current density script could not match a seventh of the grid's segments and failed.
     - medium
     - The script rebuilds each rail's metal from the DEF and LEF views, groups the split vias, reads cut limits per area, and fails on any segment it cannot match.
     - ``make check-current-chip``: 696,894 of 696,894 segments on the sign-off run of ``chip_route_plain.rst``, worst ratio 0.610, and three fault cases; ``release_1.0.rst``: 689,469 segments, worst ratio 0.666. ``release_1.1.rst``: 690,345 segments, worst ratio 0.650.
   * - F9
     - The bus plan check held a chip to the previous chip's lengths, and found four mismatches.
     - medium
     - Each bus has bounds from its timing budget, the check holds the routed database to them, and the four mismatches were settled at their cause or in the plan with the reason.
     - ``make check-bus-plan-chip`` and ``make check-bus-plan-fault``, and the Bus plan page. On the released chip (``release_1.0.rst``) one bound is still missed: ``core_dac_data[9]`` is routed 1,631 um against 1,570 um. On the release candidate's chip after its ECO (``release_1.1_candidate.rst``) and on release 1.1's chip (``release_1.1.rst``) every bound is met (R5).
   * - F10
     - Four mutants of the chip's draw survive every bench run (``edge_count[1]`` stuck at 1 in the write-edge compare of ``tlt_spi``, the request synchronizer's first stage inverted in its test-mode bypass, tile 0's NCO clock gate held open by its test enable, and ``own_seen`` of the collector never reset), and only a written argument said that they change no output.
     - medium
     - None of them can be reached by a legal test, so each is proved equivalent to the RTL by a miter of the original against the mutated copy, with the assumptions of each proof stated on the verification page. The design and the draw are unchanged. The control draw's fifth survivor, ``dump_out_valid`` of the last tile stuck at 1, changes only writes to a bank that is not yet readable, and is proved by a chain of five proofs (epoch spacing, the dump chain's order, idle words and mutated tile, and the collector against a bank model that keeps word 8 by content).
     - ``make formal`` (13 proofs, all proved) and ``make formal-fault`` (each harness finds a nearby mutation that does change an output), and sign-off's mutant check in ``build/signoff/tlt_chip.mutants_fix``, whose own proofs still run out of time, so it counts them as survivors (27 of 30 and 18 of 20). ``release_1.1.rst``: sign-off's mutant check passes with the same five survivors.
   * - F11
     - The slot spacing assertion ``rx_valid_spacing`` of ``tlt_rx`` has no disable clause, so ``$past`` values taken in reset, or a start from random states, could fail it.
     - low
     - The assertion is held off while ``rst_n`` is low and for the three edges of its ``$past`` window after it, within its own source lines. Synthesis ignores assertions, and the synthesized ``tlt_rx`` is the same before and after.
     - The ten chip runs from zero, all-ones and three random starts, before and after: the old form failed in none of the 50 runs. A copy of ``tlt_epoch`` with ``rx_valid`` held at 1 fails the new form in ``test=resets``.
   * - C1
     - The chip is about 56,000 standard cells with six tiles, against the plan's estimate of 31,000.
     - low
     - The planned size is corrected to the synthesized figure by unit (README). No function is added or removed to meet the old estimate.
     - The synthesis report of every run (``reports/cells_by_unit.txt``).

Found by the release run
------------------------

The release run (``release_1.0.rst``) found three more faults.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Shown by
   * - R1
     - Four register clock pins of the steering loop's CORDIC see 158.5 ps of slew at the typical corner, against 150 ps. The net is a level-7 branch that drives a leaf buffer and three registers straight, about 1,070 um from its driver.
     - low
     - Registers that a tree net reaches over 600 um from its driver get a buffer of their own beside them (``flow/chip_clock.tcl``).
     - ``release_1.0.rst``: sign-off's clocks check. ``release_1.1_candidate.rst``: 5 registers moved, worst clock pin slew 102.6 ps at the typical corner on the routed chip, no pin over 150 ps, read by a script of the development session that gives the development chip's 158.41 ps as sign-off does. ``release_1.1.rst``: sign-off's clocks check passes, 105.2 ps at worst.
   * - R2
     - ``signoff/pending`` still held the fill density row of the third chip, which the released chip no longer fails, so sign-off's DRC failed on the stale row.
     - low
     - The row is removed, and the pending list holds only the release's three misses, each with its figure, cause and attempts.
     - A sign-off of the released databases with the new list (``release_1.0.rst``, the recording run).
   * - R3
     - The latency checks' netlist run ran out of its 3,600 s limit while the machine was loaded with the chip's sign-off and other runs, and so gave no verdict.
     - low
     - At release 1.0 it was run again with a limit of 5,400 s. At release 1.1.1 the cause was removed: most of the time went to the 0.1 ns clock-to-output delay of every storage cell and the rest to the activity trace, so each flip-flop primitive is replaced by a register with a nonblocking update, the trace, which nothing read, is dropped, and the netlist run's bench output must equal the RTL run's. ``make signoff`` runs the checks after the sign-off runs.
     - ``netlist_latency.rst``: the workload in 52 s where 600 s reached a quarter of it, with the same bench output as the RTL. ``release_1.1.1.rst``: the checks' verdicts on the RTL and the release netlists inside ``make signoff``.

Found after the release
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Shown by
   * - R4
     - The ECO's setup repair began at -1.539 ns where the extracted chip read -0.314 ns, because it timed the nets of its own slew repair on global-route estimates, and its rounds lost setup. The prompt multiplexer's gates have no larger size, so sizing alone stopped at -0.46 ns on the candidate chip.
     - high
     - The ECO sizes first on the extracted wires, then buffers each gate that still drives a failing path with an edge over 0.8 ns, and each SRAM input over its slew limit, and legalizes only new and resized cells. A round that meets timing is kept however small its gain.
     - ``chip_closure.rst``: development chip from -0.314 to +0.013 ns in three rounds. ``release_1.1_candidate.rst``: the candidate's routed chip from -0.614 ns to setup met in one round with gate buffers, and with a buffer before the one SRAM pin short of hold, sign-off's slack, electrical and clocks checks pass (setup +0.0028 ns, hold +0.0189 ns). ``release_1.1.rst``: the same two rounds in one clean ``make signoff``, SIGNOFF PASS.
   * - R5
     - Global placement left the buffers of ``dac_data[6]`` to ``dac_data[9]`` beside the port registers' load logic, 350 um south of the port box, so bit 9's pad wire ran 1,631 um against the plan's 1,570 um.
     - low
     - The buffers are held in the port box with the registers (``flow/chip_chains.tcl``).
     - ``release_1.1_candidate.rst`` and ``release_1.1.rst``: the bus plan check passes on the chip after the new ECO, with the longest DAC way at 1,280 um. ``release_1.3_candidate.rst``: fails again on the gated chip, at 1,778 um through a DAC bit's test multiplexer outside the box; the multiplexers are now held in the box too. ``release_1.3.rst``: the bus plan check passes, with the longest DAC way at 1,053 um.
   * - R6
     - The ECO's new cells and nets were named after the round (``9_eco_1_sram_pin_0``), a name that a Verilog netlist cannot hold, so sign-off's netlist checks (gatesim, equivalence, structure, crossings, power, IR drop) stopped on the development chip.
     - high
     - The names start with a word, and the final stage stops on any cell or net name that starts with a digit.
     - The development chip's sign-off (``chip_closure.rst``); the final stage stops on that chip's ECO database and passes release 1.0's final database. ``release_1.1.rst``: gatesim, equivalence, structure, crossings, power and IR drop pass.
   * - R7
     - The record check compares a run's main figures with ``runs/signoff.csv``, which held release 1.0's figures; the ECO after it moved setup, hold and the excepted endpoints beyond the check's 2%, so a plain ``make signoff`` of the new flow could not pass until the file held the new figures.
     - low
     - ``make signoff SIGNOFF_FLAGS=--record`` gives both sign-off runs ``--record``, and the pending list holds no row for the check. A release run records its figures; the commit after it carries the file.
     - ``release_1.1.rst``: both runs wrote their figures (record not applicable in a recording run), and a run of the figure checks with the record check, without ``--record``, on the same databases afterwards.

Found at release 1.1.1
----------------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Shown by
   * - H1
     - In the shift mode the test multiplexers give the ADC and SPI registers ``clk`` through trees of their own, five (ADC) and seven (SPI) cells below the centre buffer where the core's registers have twelve. These registers see the edge up to 0.44 ns before the core tree's clock pins at the fast corner and 1.02 ns before at the slow corner, which is the 1.024 ns ``clk`` spread of flat timing. The scan stitch orders registers by place alone and sees one clock in this mode, so the chains pass from a multiplexed register to a core register at 52 links with no lockup latch. Of these links, 51 carry the flow's hold delay cells. The link from ``u_spi.spi_miso`` to the scan input of ``u_rx.epoch_cycles[10]`` on chain 3 is a bare wire. At the fast corner its capture clock lags its launch by 0.292 ns against 0.239 ns of clock-to-output and wire delay, and it holds by 0.0189 ns.
     - medium
     - None in release 1.1.1, because the design was frozen. For release 1.2 the flow's stitch keeps each multiplexed tree's registers in one run and ends the run with a lockup latch (``sg13g2_dllrq_1`` with ``RESET_B`` tied high and ``GATE_N`` on that tree's clock), so that the data reaches the core's tree at the falling edge with half a period of hold, and delays each multiplexer's ``clk`` input by buffers until its tree meets the core tree's middle arrival (Scan page). The RTL is unchanged. Closed by the release 1.2 run. The 52 links back into the multiplexed trees gain from the skew (0.323 ns at worst, fast corner) and need no latch. Note that the flow's hold repair read this link at 0.018 ns against its 0.05 ns margin in both ECO rounds and ended at 0.052 and 0.054 ns with no cell added to it, a reading that was not explained. On a tester only the supply and temperature reach the link, since the shift rate and the pin timing do not: shifting at the nominal 1.2 V and at room temperature or above, as the typical corner's +0.081 ns shows, keeps it away from the fast corner's margin.
     - ``release_1.1.1.rst``: sign-off's hold in the shift mode, worst on this link at every corner (+0.1966, +0.0807 and +0.0189 ns at the slow, typical and fast corners). A flat OpenSTA session of both levels on the release databases repeats these slacks to 0.3 ps on all 267 chain links with a multiplexed register at either end, and gives this link +0.4207, +0.2383 and +0.1405 ns without the derate and the hold uncertainty. With a 10% derate in place of 5% it fails by 0.053 ns at the fast corner and 0.027 ns at the typical one. The shift rate and the tester's pin timing do not reach this link, and no test shifts the chains with the layout's delays. ``release_1.2.rst``: two lockup latches on chains 2 and 3 of four chains of 2,077; four links between trees, two through the latches and two without one holding by +0.786/+0.484/+0.302 ns (SPI) and +0.750/+0.460/+0.281 ns (ADC) at the slow, typical and fast corners; a shift-mode spread of 0.461, 0.294 and 0.202 ns; the worst chain link at +0.085 ns at the fast corner and +0.028 ns with a 10% derate; the worst shift-mode hold +0.0324 ns at an SRAM address pin, no longer on a chain link; the flow's slacks within 0.5 ps of sign-off's; and the chains shifted with the layout's delays at the fast and slow corners, all inside one ``make signoff`` with SIGNOFF PASS at both levels. The development build of ``shift_mode.rst`` gave the same figures within 5 ps.
   * - H2
     - ``pps`` is the station's time mark, yet the constraints leave it untimed as a static level, as they do ``lock``, ``irq`` and ``fe_gain``, and it leaves on a 4 mA pad whose edge into the board's 10 pF takes 14.17 ns at the slow corner. The board's time-transfer calibration had no figure for its delay.
     - medium
     - The specification gives these outputs no budget, so no constraint is added and the design is unchanged. ``make output-delay`` (run by ``make signoff``) times each of them from the ``clk`` pin on the extracted chip with 10 pF, rising and falling at the three corners, with the pin's transition, and the Integration page gives the table. The delay of ``pps`` spans 5.2 ns (fast) to 12.4 ns (slow), most of it the pad charging its load, so a board that needs the mark to better than that must calibrate each unit at its own supply and temperature. A later release could give ``pps`` a 16 mA pad and a budget of its own.
     - ``release_1.1.1.rst``: ``make output-delay``, with every pad transition equal to sign-off's slew at the same pin, and ``make output-delay-fault`` (a missing SPEF, a wrong port, an untimed port and a net without parasitics each fail it).
   * - H3
     - Every chip session of the flat timing check printed ``Found 843 unannotated drivers`` and every tile session 59, and the check passed without saying what they were. A routed net left out of a SPEF was timed with no wire and passed unnoticed: the tile without the parasitics of ``accumulator[110]`` gave the same slack.
     - medium
     - The check sorts each unannotated driver by its net in the level's final DEF, and fails on a routed signal net of either level without parasitics and on a driver of no known kind. The 843 are 673 clock tree dummy loads whose output is on no net (319 at the top and 59 in each tile), 128 unused read outputs of the replica banks on one-pin nets without wire, and 42 pad connections made by abutment.
     - ``release_1.1.1.rst``: ``make check-flat-timing`` and ``make check-flat-timing-chip`` with the same counts in every mode and corner, and ``make check-flat-timing-spef-fault``, which names the net left out.

Found in the shift-mode work
----------------------------

The work on row H1 for release 1.2 found the following, each shown on the development build of the new stitch (``shift_mode.rst``) and, where the row says so, on the release 1.2 run (``release_1.2.rst``).

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Shown by
   * - T1
     - The ECO decided whether to repair hold from the worst hold slack with ``test_mode`` held at 0. In that setting the links out of the test-multiplexed trees are timed against ``adc_clk`` and ``spi_sclk``, where the constraints waive hold, so a thin shift-mode link never started a repair. The rounds then took any hold slack of zero or more as met, so a link at 0.018 ns was left below the 0.05 ns margin, as H1's was.
     - medium
     - The ECO notes the worst hold in both settings before it repairs, and repairs in the shift setting of ``test_mode``, ``scan_en`` and ``rst_n`` at 1 (``shift_case`` in ``flow/open.tcl``), and writes each setting's worst hold endpoints before and after its repair. ``make flow-against-signoff`` times the final chip with the rounds' own session in each mode and corner beside sign-off's report and fails a difference over 5 ps.
     - ``shift_mode.rst``: on the routed chip, the lockup latches' links read as untimed with ``test_mode`` at 0 and 3.80 and 4.03 ns in the shift setting. The release 1.1.1 databases were not rebuilt, so the reading of that run's 0.052 and 0.054 ns as the functional setting's figures is inferred from its flow and not shown on them. ``release_1.2.rst``: ``make flow-against-signoff`` inside ``make signoff``, all twelve slacks within 0.5 ps of sign-off's.
   * - T2
     - The ECO's repair times the nets that it adds or changes on estimates, not on their routes. In the development build's first round it read its worst hold after repair at 0.0572 ns, while the same database, extracted after the reroute, gave -0.0065 ns at an SRAM address pin whose new hold buffer the repair had just placed.
     - low
     - None beyond what the rounds already do: every round is judged on its extracted timing in each mode and corner, and the next round repairs from those figures. The second round met hold at 0.0323 ns, and the repair's own figure is written to the log beside it (FLW-121) so that the two can be compared.
     - ``shift_mode.rst``: ECO rounds 1 and 2. ``release_1.2.rst``: the same in round 1 (0.0572 ns read by the repair, -0.007 ns extracted), met in round 2.
   * - T3
     - With ``test_mode`` left free, as the flow's shift-path repair had it at global route and in the ECO, the multiplexed registers take ``adc_clk`` and ``clk`` at once, and at clock tree synthesis the lockup latches' links read as untimed.
     - low
     - The flow repairs hold once in the functional setting and once in the shift setting at clock tree synthesis, global route and the ECO.
     - ``shift_mode.rst``: at clock tree synthesis the latches' links read as untimed with ``test_mode`` free and 3.86 and 4.13 ns in the shift setting, and the shift pass added 4 hold buffers.
   * - T4
     - The floorplan and scan check followed a chain through scan inputs only, so it stopped at the first lockup latch and counted the rest of the chain as loose registers.
     - low
     - The check follows a chain through a lockup latch, fails a multiplexed tree split over several runs or entering another tree without a latch on its own clock, and ``make check-floorplan-chip-fault``, run by CI, removes one latch and expects the failure.
     - ``shift_mode.rst``: four crossings between trees on the placed chip, two through latches.
   * - T5
     - ``tap_a`` and ``enable`` of the tile's channel registers without their reset survived the tile's testbench, neither tested nor proved.
     - low
     - They cannot be caught by a test: the control clock gate is open at the first ``clk`` edge after any reset and loads the write data that the same reset cleared. The proofs ``control_tap`` and ``control_enable`` show both equivalent to the RTL from the state that a reset pulse between two edges leaves, and ``test=stopped_reset`` checks that behaviour at the tile's pins.
     - ``make formal`` (15 proofs proved) and ``make formal-fault`` (15 faults disproved); the tile's sign-off with the new run (Verification page).
   * - T6
     - Sign-off's clock pin slew on the release 1.2 chip is 145.7 ps at the typical corner against its 150 ps limit, on ``u_cordic.stage[4]``. The tree builder hung that register straight on the branch net ``clknet_7_104__leaf_clk_centre_regs``, 541 um by Manhattan distance from its ``sg13g2_buf_8`` with 0.151 pF of wire. The clock stage gives such a register a buffer of its own only beyond 600 um, so this one was left on the branch. Release 1.1.1's worst was 105.2 ps.
     - low
     - None in release 1.2: the limit is met and the flow's rule is unchanged for this release. A later job can choose the registers to separate by the branch net's slew at the typical corner, or lower the distance, and judge it at clock tree synthesis.
     - ``release_1.2.rst``: sign-off's clocks check (145.7 ps, 0 of 3,096 pins over), and the net's report on the final database. ``chip_gating.rst``: the gated chip's clock stage mends every register clock pin over 100 ps of slew on the placement's estimate, by the slew and not by distance alone, and sign-off's clocks check on its routed development build gives 83.5 ps at worst. ``release_1.3.rst``: sign-off's clocks check gives 90.3 ps at the typical corner (0 of 3,100 pins over 150 ps), and a reading of all 3,116 clock pins of the top, one OpenSTA session a corner, gives 132.5 ps at the slow corner and 66.6 ps at the fast corner, so no pin is over 135 ps; closed. ``release_1.4.rst``: the same reading gives 161.0 ps at the slow corner on three ``u_replica.request_index`` registers, on a leaf net whose buffer stands about 570 um from them. ``release_1.6.rst``: ``make clock-pin-slew`` gives 177.5 ps at the slow corner on ``u_replica.request_index[0]`` and two write data registers of ``g_side[0].g_bank[0]`` (116.6 ps typical, 78.1 ps fast), with every other pin under 131 ps. The aim is not met again, and the row is open. ``release_1.7.rst``: on that release's new layout, with the clock stage unchanged, the same reading gives 128.8 ps at the slow corner on ``u_cordic.u_y_even.a[19]`` (88.2 ps typical, 64.7 ps fast), so no pin is over 135 ps; the aim is met on that layout, by its placement and not by a change to the rule, so the rule stays as it is.
   * - G1
     - The top's clock gating plan kept each gate open for the first edge after the core reset's release, as the tile does, with the hold multiplexers removed. At that edge the Gold code would step one chip ahead, the PPS period counter would count one code period, the replica's written count would take a phantom write, LAT_RX would read 0xFFFE, and the register file's read data and acknowledge toggle would load, so a core reset in the middle of a read frame would show the host a valid word in place of the late word.
     - high
     - Each top gate is open only while the core reset is asserted, with the enable ``load | !core_rst_n``. The reset's release comes from the synchronizer's flip-flop just after an edge, so the gate's latch sees the load enable before the first edge after it, and a closed gate then holds as the multiplexer did.
     - ``tests/power/run_bank_duty.sh``: every gated bank holds across each core reset release on release 1.2's RTL in ``test=workload``, ``resets``, ``spi``, ``steer`` and ``claim``; ``tests/power/compare_outputs.sh``: the gated RTL's outputs equal release 1.2's RTL's in every cycle of all ten chip runs; the locked bench passes; the four-state reset simulation passes.
   * - G2
     - The banks that load in every cycle and get a new enable hold valid bits (``prm_seen``, ``product_valid``, ``write_valid_q``, ``fcw_loaded``) whose own input is the enable. Behind a gate each would stick at 1 after its first pulse, the CORDIC would reload in every cycle and the result bank would write in every cycle.
     - high
     - Only the data bits of those banks are gated. Their valid bits stay on the ungated tree.
     - ``tests/power/run_bank_duty.sh`` on release 1.2's RTL: in every cycle in which a bank's data is used, it equals the value that the new enable would have loaded, in five chip runs (the enables skip loads that nothing reads, which the runner lists); ``tests/power/compare_outputs.sh`` as for G1.
   * - G3
     - The transmit frequency words load ``carr_fcw + carr_freq`` and ``code_fcw + code_freq`` in every cycle. An enable on the loop's new frequency misses the code loop's own update, a register write lands a cycle after ``write_core``, and the code word would stay 0 after reset until the first write.
     - high
     - The transmit frequency words stay ungated (0.73 mW).
     - ``runs/power_1.2.rst``, the plan.
   * - G4
     - The plan's first test ran the bank monitor's hold check on the gated RTL, where a register without a clock edge cannot change, so the check could not fail.
     - medium
     - The hold check of each planned enable runs on release 1.2's RTL, and the gated RTL is compared with release 1.2's RTL at the chip's outputs in every cycle of every chip run. Each check is seen to fail once on a wrong enable.
     - ``tests/power/run_bank_duty.sh`` fails with ``-DBANK_DUTY_WRONG_NEW_ENABLE`` (a replica read enable one cycle early: 347 uses differ); ``tests/power/compare_outputs.sh`` fails on a copy of the RTL whose replica read data loads one cycle early (``spi_miso`` differs in ``test=workload`` and ``test=delay``).
   * - G5
     - The plan's table of banks that hold gave 1,188 bits, where its rows add up to 1,335.
     - low
     - The total was restated.
     - ``runs/power_1.2.rst``.
   * - G6
     - The Scan page and the interface table say that ``test_mode`` drives every clock gate's test enable, while the top's gates take ``scan_en``, which they need so that the register file works in the test mode with ``scan_en`` low, as the bench's test-mode run expects.
     - low
     - The pages give both: the tile's gates open on ``test_mode`` and the top's on ``scan_en``.
     - The Scan page, Chains; the interface table's row is the tile's and stays.
   * - W1
     - Two channels on the same signal with still NCOs at different phases (20 and 0 degrees, or 3 and 17 degrees inside one 22.5-degree sector) dump equal prompts, yet ``STEER_PHASE`` reads up to about 21 degrees, because the wipe-off applies its sector's table angle while the start angle carries the NCOs' own phases. With ``steer_enable`` set the loop locks the real carriers that far apart.
     - high
     - The wipe-off carries its angle error from sample to sample (Datapath page, Channel), so the angle that it applies over an epoch is the NCO's mean phase for still, slow and fast NCOs alike, which the start angle ``phi_m - phi_o`` then removes.
     - ``test=steer_still``: the prompt sums' angle difference corrected by the phases is within 1 degree at four phase pairs, and ``STEER_PHASE`` equals the page's arithmetic; on the earlier tile RTL it reads 20.8 degrees for 20 and 0. ``make -C model test``, ``test_steering_same_signal``: 0.60 degrees at worst over still, slow and 100 kHz NCOs, 14.0 degrees with the earlier rule.
   * - W2
     - A core with ten channels at ``EPOCH_LEN`` 20 (80 cycles an epoch) never sets ``STATUS.result_ready`` again, because each tile restarts its dump count at every epoch end and the last tile's words (cycles 95 to 102) are cut, so the collector waits for good.
     - high
     - The epoch counter takes a length below ``2.5 * CHANNELS``, rounded up, as that length (Specification, Sample stream and epochs). The six-channel chip's least length stays 16.
     - ``make bench-core``, ``test=ten_channels``: collections go on at ``EPOCH_LEN`` 20 and ``EPOCH_CYCLES`` reads 100; on the earlier RTL, ``STATUS`` lacks ``result_ready`` and ``irq`` stays low.
   * - W3
     - The first wording of W1's fix promised a steering angle within 1 degree at an ``EPOCH_LEN`` of 2,048. Full-scale prompts of about 450 read 2.3 degrees where the exact angle is 0.2, because the CORDIC starts from ``z >>> 12``.
     - medium
     - The Datapath page gives the wipe-off's share (under 1 degree) and the CORDIC's own error by prompt magnitude apart. The CORDIC is unchanged.
     - ``test=steer_still`` checks both parts apart; the CORDIC figures come from the reference model.
   * - W4
     - Prompts whose product shifts to ``x = y = 0`` (both prompts (-32, 14)) read about 100 degrees, which is not held unless ``STEER_MIN_MAG`` is above 46.
     - medium
     - No change to the design. The Datapath page asks for a ``STEER_MIN_MAG`` of at least 108 where faint prompts can occur.
     - Not covered by a test.
   * - W5
     - The page did not say whether the wipe-off's error ``e`` moves while ``CH_CTRL.enable`` is 0, so a bit-exact model had to guess.
     - medium
     - ``e`` holds with the NCOs while ``enable`` is 0, and a ``CH_CARR_PHASE`` write leaves it.
     - ``make -C model test``, ``test_channel_disabled``; tile bench ``test=stopped_reset`` (a phase load between two enabled epochs).
   * - W6
     - An epoch in which a selected channel is enabled after the middle sample, or its ``CH_CARR_PHASE`` written, reads a wrong angle (up to 162 degrees) that the loop acts on. With the loop running on two channels of one signal, a 103-degree phase step at about sample 816 read 38.0 degrees and an enable at about sample 1,175 read 85.6 degrees, and ``STEER_FREQ`` moved with each.
     - medium
     - The core keeps a disturbed flag per channel, set by a sample at which the channel is disabled, or by a ``CH_CARR_PHASE`` write, a ``CH_CTRL`` write with ``enable`` 0 or a ``CTRL.run`` stop while the epoch runs, and the loop holds an epoch in which the master or the own channel is disturbed (Specification, Hold rules). The Datapath page no longer asks the host to clear ``CTRL.steer_enable``.
     - ``test=steer_disturb``; ``make -C model test``, ``test_steering_disturbed_epochs`` (36.7 and 106.8 degrees without the hold).
   * - W7
     - A still NCO in two bands under a degree wide, at about 32.5 and 57.5 degrees in each quadrant, alternates between the entries below and above its nearest one, and the prompt's magnitude drops by up to 0.9 dB.
     - low
     - No change in this release. The loss is given on the Datapath page. Choosing the nearest entry would hold the loss under 0.45 dB.
     - Not covered by a test.
   * - W8
     - The entries' unequal magnitudes (7.07 and 7.21) pull the correlation angle by up to 0.26 degrees a channel at any epoch length.
     - low
     - Inside the page's bound of 1 degree at 2,048 samples or more.
     - ``test_steering_same_signal``.
   * - W9
     - "The mean phase of its NCO, which is the phase at the middle sample" holds exactly only for a still NCO.
     - low
     - The page says that the NCO's and the signal's phases both refer to the middle of the epoch, so only the tracking error counts.
     - The Datapath page.
   * - W10
     - The pages left open what a ten-channel core does with an ``EPOCH_LEN`` between 16 and 25: which sample is the middle one and what ``EPOCH_CYCLES`` reads.
     - low
     - The middle sample and ``EPOCH_CYCLES`` follow the length used, and the register reads back as written.
     - ``test=ten_channels`` (``EPOCH_CYCLES`` reads 100 at ``EPOCH_LEN`` 20).

Found in release 1.5's run
--------------------------

Release 1.5's chip missed sign-off by 3.6 ps of setup and 0.6 ps of slew at one SRAM pin after its ECO (``release_1.5.rst``).
Its logs and the instance lists of its two ECO rounds gave the causes below.
The ECO of the next flow was run on that release's routed chip before the next release run (``chip_eco_1.5.rst``).

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Shown by
   * - E1
     - The ECO took every net of a cell whose master, place or any pin's net had changed as touched, and took the wires off them all. One rewired SRAM input put all of that SRAM's nets into the reroute: the second round touched 1,019 nets for 14 cell edits (three SRAMs), and the reroute beside them lengthened the wires of the steering multiplexer's ``sg13g2_a221oi_1`` and ``sg13g2_nand3_1`` to 0.10 pF, so the round read -0.389 ns and was dropped.
     - high
     - A cell whose master and place stay counts only the nets that one of its pins left or joined; a new, moved or resized cell counts all of its nets (``flow/chip_eco.tcl``).
     - ``chip_eco_1.5.rst``: on release 1.5's routed chip the first round touched 474 nets (1,886 before) and the second 23 (1,019 before).
   * - E2
     - The ECO buffered a slow-edged driver only on a path that read as failing after its sizing. The CORDIC's ``sg13g2_xnor2_1``, a cell with no larger size, drove 0.08 pF with a 0.99 ns edge on release 1.5's worst path, which read as met when the drivers were chosen and missed by 3.6 ps once routed.
     - medium
     - A driver with an edge over 0.8 ns is buffered when its path is within 0.10 ns of a miss, the setup margin of the flow's repairs (``eco_driver_margin``).
     - ``chip_eco_1.5.rst``: release 1.5's routed chip meets setup by +0.067 ns after two rounds, hold by +0.053 ns and every slew, capacitance and fanout limit, as the flow times it.
   * - E3
     - The flow counted each antenna diode on a net as a load, so its reports listed three fanout misses (a register with seven loads and four diodes read 11 against 8) that sign-off's electrical check passed, and the ECO rounds went on while only these were left.
     - low
     - The flow's timing report counts a fanout without the diodes and notes those pins apart as ``diode_fanouts`` (``flow/chip_sta.tcl``).
     - ``chip_eco_1.5.rst``: release 1.5's final chip reads one limit miss (the SRAM pin) and three diode fanouts, where the earlier count read four misses.
   * - E4
     - The ECO rounds kept a round by its timing alone and did not read the router's remaining violations. On the RTL with the steering loop's hold, a second round's detailed route kept one Metal5 short for 58 iterations before it cleared; a round left with such a short, and better timing, would have been kept and failed the layout checks.
     - medium
     - A round whose route summary counts a router violation is not kept, and the rounds stop at the best one before it; a summary without the count stops the stage (``flow/chip_eco_rounds.py``).
     - Its reader returned 1 on a summary with one violation and stopped the stage on a summary without the count; the release run's ECO summary shows the rounds that it kept.
   * - E5
     - The ECO's clock trim raised the core tree's early registers to within 0.55 ns of its latest, but left out the ADC and SPI trees, which the functional mode clocks apart and the shift mode reaches through their test multiplexers. Release 1.7's latest register came out at 3.262 ns at the slow corner and the ADC tree's earliest at 2.615 ns in the shift mode, so the shift mode's skew read 0.647 ns against its 0.6 ns limit.
     - medium
     - Each round times the shift mode too, and where a multiplexed tree's earliest register is clocked more than ``eco_clock_skew`` before the latest register, one more buffer goes ahead of its multiplexer's test input, which the functional mode never uses (``flow/chip_eco_clock.tcl``). The multiplexer's lookup skips the antenna diode that repair hangs on its functional input.
     - ``chip_eco_1.7.rst``: the ECO of this flow on release 1.7's routed chip puts one buffer ahead of each multiplexer in its first round, and the shift mode then reads the ADC tree's earliest register at 2.753 ns and the SPI tree's at 2.777 ns at the slow corner, against the core tree's 2.692 to 3.263 ns. ``release_1.7.1.rst``: the release run repeats that ECO exactly, and the chip's skew script passes with 0.569 ns in both modes at the slow corner.
   * - E6
     - The chip's flow put an antenna diode beside each tile pin and each gate that a tile drives, and none at the SRAMs' inputs. An SRAM's own Metal2 to its input gate takes up to 81.5 of the technology LEF's cumulative ratio of 200 (a replica bank's address pins, by the LEF's partial metal area over its gate area), and the chip's wire adds to it where no diode or driver joins the net below the level measured. Release 1.7.1's GDS, measured with the macros' own layout and with a diode or driver counted only from the level that joins it, had one such net, to a result bank's ``A_BIST_ADDR[5]``, at 248 on Metal2 against 200.
     - medium
     - A diode beside each SRAM input, its clock and tied pins included, placed with the tiles' diodes before global routing (``flow/chip_clock_balance.tcl``, 1,796 diodes). ``scripts/layout_rules.py`` measures every gate of the chip's GDS in this way, in ``make signoff``; ``make check-layout-rules-fault`` gives it an inverter on a 600 um Metal2 wire.
     - ``release_1.7.2.rst``: ``scripts/layout_rules.py`` on the release's GDS finds no gate over 200 (no marker at all); with the limit lowered to 50 in a probe on the same GDS it marks 2,755 gates, the worst at 198.1 on a standard cell, and the 224 of them inside an SRAM's outline reach at most 115.1.
   * - E7
     - The core ring's two TopMetal2 lines along the north and south sides, 10 um wide, stood 2 um apart over 2,025 um, where the layout rules recommend 5 um beside a TopMetal2 line wider than 5 um over a run of more than 50 um (TM2.bR). Sign-off's DRC runs the kit's deck, which measures the rule as a separation between TopMetal2 and its own wide part; KLayout leaves out such a separation where the two overlap, so the deck did not mark the ring, and it passed two 10 um lines 2 um apart over 100 um in the fault test's layout.
     - low
     - The ring's lines stand 5 um apart (``ring_spacing``, ``flow/tlt_chip.cfg.tcl``). ``scripts/layout_rules.py`` measures the rule as the space between TopMetal2 edges beside a wide part, in ``make signoff``, and the fault test's two close lines fail it.
     - ``release_1.7.2.rst``: no TM2.bR marker on the release's GDS; a probe with the threshold at 5.5 um marks the ring's two 5 um gaps, so the measure reads the ring.
   * - E8
     - No stage of the chip's flow held the planned buses to the bus plan's repeaters, and the ECO put a buffer behind a slow driver without counting the repeaters already on its ways. On release 1.7.2's placement the routed chip carried five repeaters on its fullest prompt ways, and the ECO's first round put three more on one way through the steering multiplexer's gates (``driver_buffer_9_eco_1_8``, ``_19`` and ``_9``), so two prompt ways (``u_core.prm_q[18]`` first) carried eight against the plan's six and ``make check-bus-plan-chip`` failed.
     - medium
     - A repeater guard in every stage that buffers (``flow/bus_guard.tcl``, Bus plan page, Holding the plan in the flow): it traces the ways as the check does, keeps the resizer off the nets of way stages with no room, lets the ECO buffer a driver only where its ways have room and otherwise upsize the driving buffer or move the gate's one load buffer beside it, and stops a stage that leaves a way over its bound. ``make check-bus-guard-fault``, in ``make ci``, gives it seven buffers in a row on one prompt bit.
     - ``release_1.7.3.rst``: the routed database is release 1.7.2's bit for bit; the ECO's first round buffered 18 drivers (20 in release 1.7.2), upsized ``place11149`` and moved ``wire15601`` beside its gate on the two prompt ways with no room, every stage's guard passed, and ``make check-bus-plan-chip`` passes, the prompt ways carrying 0 to 6 repeaters against the plan's 6; it failed on release 1.7.2's chip.

Found in the review of the steering loop's hold
------------------------------------------------

The hold of row W6 and the Datapath and Specification text for it were reviewed by reading and arithmetic, from the requirements and the changed pages alone, before the change was laid out.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Shown by
   * - D1
     - A ``CTRL.run`` stop inside an epoch leaves the tiles' sums of the samples before it in the next epoch, whose count starts again, so the middle sample's phase misses them: 9.0 degrees at an ``EPOCH_LEN`` of 2,048, a stop at sample 1,024 and NCOs 0.1 turn an epoch apart, with no write at all.
     - high
     - ``CTRL.run`` at 0 while an epoch runs sets every channel's disturbed flag, so the epoch that ends next is held.
     - ``test=steer_disturb`` (a stop near the middle sample); ``test_steering_disturbed_epochs`` (the flag).
   * - D2
     - Holding on every ``CH_CARR_FCW`` write stops the loop for good under a host that tracks a channel with a frequency step in every epoch, while the error it avoids is small: ``d * min(k, L - k)^2 / (2 L)`` units of 2^-32 turn for a step ``d`` after sample ``k``, 1 degree at ``L`` = 2,048 only for ``d`` = 46,600 (380 Hz).
     - high
     - A frequency write does not hold. The Datapath page gives the bound and asks for a larger step while ``steer_enable`` is 0.
     - ``test=steer_disturb`` (a step of the master's frequency, not held); ``test_steering_disturbed_epochs`` (a step of 4,096, within 0.09 degrees of the quiet reading plus the same-signal bound).
   * - D3
     - A held epoch clears the lock count, so one phase write to a locked master drops ``lock`` and raises ``lock_change`` though the carriers did not move.
     - medium
     - No change to the design. A held epoch gives no angle that confirms the lock, as with an incomplete epoch, and the Datapath page says that ``lock`` falls.
     - Not covered by a test of its own.
   * - D4
     - A code slew or a tap or source change inside an epoch moves the time at which the prompt is centred and adds the carrier offset between signal and NCO times the shift: 5.3 degrees for a tap change at sample 1,024 with the signal 1 kHz off both NCOs.
     - medium
     - No change to the design. The Datapath page gives the error, which is small while the NCOs track the signal.
     - ``test=steer_disturb`` (a code slew of the master, not held).
   * - D5
     - The text left open at which cycle a write counts. A write takes effect after the samples at the tiles' ports in its cycle, so one in the cycle of the epoch's first sample acts inside the epoch (up to 3.8 degrees at an ``EPOCH_LEN`` of 16) and one in the cycle of its last sample does not.
     - medium
     - The flag's window runs from the cycle of the epoch's first sample to the cycle before that of its last sample, at the tiles' ports, and the Hold rules say so, with the enable value that a sample meets.
     - Not covered by a test: the testbench does not place a write on a given cycle.
   * - D6
     - A ``STEER_SELECT`` channel without a tile gives a prompt of 0, which reads about 100 degrees, and with ``STEER_MIN_MAG`` 0 the loop acts on it.
     - low
     - No change to the design. The Specification selects a prompt of 0 for such a channel, which is faint for any ``STEER_MIN_MAG`` above 0, and row W4 asks for at least 108.
     - ``test=steer`` (master channel 7 with ``STEER_MIN_MAG`` 0).
   * - D7
     - The result bank did not say which epoch its word 2 belongs to, and ``STEER_PHASE`` bit 16 does not give the cause of a hold.
     - low
     - The Interface page gives word 2 as the loop left it after the bank's own epoch. No cause bit is added.
     - ``test=steer_disturb`` and ``test=steer`` compare word 2 with the model in every epoch read.
   * - D8
     - A rewrite of an unchanged ``CH_CARR_FCW`` held the epoch.
     - low
     - Frequency writes no longer hold (D2).
     - As D2.
