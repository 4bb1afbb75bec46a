Scan
====

Every register of the chip is a scan register on one of four chains.
The chains shift at 25 MHz in test mode, in on ``adc_i[3:0]`` and out on ``dac_data[3:0]``, so scan needs no pads of its own.
The six SRAMs are not on a chain, and their BIST inputs are tied off.

Chains
------

Each tile has one chain between its ``scan_in`` and ``scan_out`` ports, declared in its RTL.
The tile's flow swaps every flip-flop for its scan twin and stitches the chain by location.
At the top, chain c passes tile c and, where the chip has it, tile c + 4, so chains 0 and 1 pass two tiles and chains 2 and 3 one.
The flow balances the chain lengths with the top's registers.
With 869 scan registers a tile and 3,094 at the top, each chain holds 2,077 registers, of which chains 0 and 1 take 339 from the top and chains 2 and 3 take 1,208.

The top's registers are stitched by place, in bands, except those that a test multiplexer clocks in test mode.
The 154 registers of the ``adc_clk`` tree and the 61 of the ``spi_sclk`` tree stay together as one run each, on the chain whose band holds their mean height, spliced in after the core register nearest the run's start.
Where a run enters the core tree, a lockup latch (``sg13g2_dllrq_1``, ``RESET_B`` tied high) closes it.
Its ``GATE_N`` takes the clock of the run's last register, so the latch opens while that clock is low and the core register after it takes the data half a shift period after its launch.
The link from a core register into a run needs no latch, and the skew script lists its hold slack at every corner.

.. list-table:: Runs and lockup latches of the release 1.2 chip (``release_1.2.rst``)
   :header-rows: 1

   * - Tree
     - Registers
     - Chain
     - Lockup latch
   * - ``adc_clk``
     - 154
     - 2
     - ``scan_lockup_adc``
   * - ``spi_sclk``
     - 61
     - 3
     - ``scan_lockup_spi``

The floorplan and scan check (``scripts/check_floorplan``) follows the chains through the latches, and fails a multiplexed tree that lies in more than one run or enters another tree without a latch on its own clock.

.. list-table::
   :header-rows: 1

   * - Chain
     - Scan input
     - Tiles
     - Scan output
   * - 0
     - ``adc_i[0]``
     - 0 and 4
     - ``dac_data[0]``
   * - 1
     - ``adc_i[1]``
     - 1 and 5
     - ``dac_data[1]``
   * - 2
     - ``adc_i[2]``
     - 2
     - ``dac_data[2]``
   * - 3
     - ``adc_i[3]``
     - 3
     - ``dac_data[3]``

In test mode ``tlt_port_regs`` drives ``dac_data[3:0]`` from the chain outputs, and ``dac_data[9:4]`` keep their DAC register.
``scan_en`` drives the scan enable of every scan register at both levels.

Each synchronizer's second stage follows its first stage directly on the chain, so no chain ends on a synchronizer's first stage.
Clock gates use the kit's gate with a test enable (``tlt_clock_gate``).
In the tile ``test_mode`` drives that enable, so every gated clock of the tile runs throughout test mode.
At the top ``scan_en`` drives it, so every top gate is open while the chains shift, and with ``scan_en`` at 0 the top's gates follow their load enables in test mode too.
The register file must hold its values there, as the test-mode host writes and reads it between resets.

Shift mode
----------

The ``shift`` mode times the chains at both levels.

.. list-table::
   :header-rows: 1

   * - Setting
     - Value
   * - ``test_mode``
     - 1
   * - ``scan_en``
     - 1
   * - ``clk`` period
     - 40 ns (25 MHz)
   * - ``adc_clk`` and ``spi_sclk`` registers
     - on ``clk``, through the test-mode clock multiplexers
   * - reset pins
     - driven by ``rst_n`` alone, held high while shifting
   * - ``dac_clk``
     - not used
   * - tester inputs
     - change from 5 ns to 10 ns after the ``clk`` edge, later than the clock's insertion of about 3.5 ns
   * - tester outputs
     - strobed up to 10 ns before the next ``clk`` edge

The Clocking page describes what test mode does to the clocks, the synchronizers and the resets.
The Integration page gives the order in which the pins enter and leave test mode.

Shift simulation
----------------

``scripts/scan_shift.py`` traces every chain through the final netlist by its scan inputs and then shifts a random pattern, 96 bits longer than the longest chain, through all chains at once in Icarus Verilog.
The bench holds ``test_mode`` and ``scan_en`` at 1, releases ``rst_n`` after three cycles, and keeps the tester's timing of the table above: it changes the scan inputs 5 ns after each ``clk`` edge and strobes the scan outputs 10 ns before the next.
A chain passes when its 96 pattern bits leave it after exactly its traced length, bit for bit, and no sample after that is unknown.
In zero delay on release 1.2's netlists the tile's chain held 869 registers and each of the chip's four chains 2,077 through the tiles' netlists, chains 2 and 3 through one lockup latch each (``release_1.2.rst``).

The trace passes buffers, inverters, delay cells and pads.
It also passes a lockup latch without counting a shift cycle: an ``sg13g2_dllrq_1`` whose ``D`` is on the chain, whose ``RESET_B`` is tied high, and whose ``GATE_N`` is on the launching register's clock.
That clock is taken back from the register's ``CLK`` pin through buffers, inverters and clock gates, and ``GATE_N`` must meet it with the same polarity, so that the latch closes at the launching edge and passes the new bit at the falling edge.
A latch that fails either rule stops the check.

.. list-table::
   :header-rows: 1

   * - Target
     - Level
     - Delays
   * - ``make check-scan``, ``make check-scan-chip``
     - tile, chip
     - none, with a clock-to-output delay of 0.1 ns on every storage cell
   * - ``make check-scan-sdf``, ``make check-scan-sdf-chip``
     - tile, chip
     - SDF of the fast and the slow corner (``--sdf CORNER``)
   * - ``make check-scan-sdf-fault``
     - tile
     - fast corner SDF with one capture clock 1 ns after its data, and with one hold window of 1 ns
   * - ``make check-scan-latch``
     - tile
     - none and fast corner, with a lockup latch put into one scan link, and a latch on the inverted clock

With ``--sdf`` the script first writes the corner's SDF in OpenSTA (``scripts/scan_sdf.tcl``).
It reads the final netlists and each level's SPEF under its instance path, as the flat timing check does, with the shift mode's constraints, and prints every register clock pin's arrival without the derate.
Icarus then simulates the kit's cell, pad and SRAM models with their specify blocks (``-gspecify -ginterconnect``, without ``FUNCTIONAL``), and takes the minimum of each SDF triple at the fast corner and the maximum at the slow corner.

Icarus 13 cannot take all of the SDF, so the script gives it a rewritten copy and reports how much it changed.

.. list-table::
   :header-rows: 1

   * - Construct
     - What Icarus does
     - What the script does
   * - ``IOPATH`` under ``COND``
     - ignores it
     - leaves it out. Each has an unconditional ``IOPATH`` of the same arc, which Icarus applies, and the script fails if one has none.
   * - ``TIMINGCHECK``
     - ignores it. The kit's ``$setuphold`` only copy their delayed signals, so a notifier never changes and no table primitive turns unknown.
     - leaves it out, and checks the windows of every chain element with a probe (below)
   * - ``INTERCONNECT`` at a bit of a top-level bus port, or at an inout pad pin
     - cannot insert it
     - delays the port in the bench by the wire's delay
   * - ``INTERCONNECT`` across a tile's boundary
     - cannot insert it
     - gives the wire from the tile's input port to the load, or from the driver to the tile's output port and on from there, so that each load keeps its delay
   * - ``IOPATH`` at a bit of an SRAM bus pin (``A_CLK`` to ``A_DOUT[0]``)
     - stops reading the file there, with a syntax error, so that no later cell is annotated
     - leaves it out, so the SRAM keeps its model's 1 ns
   * - ``INTERCONNECT`` at a bit of an SRAM bus pin, or through a bit of a tile's bus port
     - cannot insert it
     - leaves it out and counts it. No chain passes these wires.
   * - an instance name that holds a dot
     - splits an ``INTERCONNECT`` pin path at every dot, escaped or not
     - renames the instance in copies of the netlists and the SDF
   * - ``ifnone`` on the flip-flops' falling clock path
     - drops it at compile time
     - nothing, because no output changes on that edge
   * - the models' time precision of 10 ps
     - rounds each annotated delay to it
     - copies the models with a precision of 1 ps
   * - negative hold of a flip-flop's ``SCD`` or a latch's ``D``
     - samples the data at the clock edge, because the ``$setuphold`` delayed signals are plain copies, so a bit that arrives after the hold window has closed but before the edge is taken a cycle early
     - delays that input in the model copies by the instance's negative hold from the SDF, as a simulator with negative timing checks does

The copy is written as one file for the top and one for each tile instance, which is annotated in the tile's scope.
Any message from the annotation fails the run.

Only the cells and wires that a chain bit or a chain clock can pass are annotated: the fan-in of every chain element's clock, scan data, scan enable and reset pins and of the scan outputs, back to the flip-flops, SRAMs and ports, at both levels.
This keeps the run time down, since Icarus scans a net's whole fanout for each wire it inserts on it.
The rest keep zero delay, which changes no chain bit, because none of their values reaches a chain while ``scan_en`` is high.
With ``--full-sdf`` the script annotates everything.
On the tile both ways give the same figures.

A run with nothing annotated must not pass, so the bench also measures what the SDF should have set.
Every chain register's clock-to-output delay, each direction, must equal its ``IOPATH`` within 1.5 ps, and every chain element's clock arrival must lie within 10 ps of STA's arrival at that pin.

Icarus evaluates no timing check, so a probe on each chain element's pins applies the SDF's windows: setup and hold of ``SCD`` (``D`` of a latch) and ``SCE`` at the closing edge, recovery and removal of ``RESET_B``, and the clock's pulse widths.
The probes count every violation, and one violation fails the run.
They also report the worst setup and hold margins and any scan input that changes in the last quarter of a period.
Note that a capture clock late enough to take the bit launched at the same edge looks like a setup with room to spare at the capture register's pins, so that fault shows as a chain one bit short and a race line, not as a violation.
The ``D`` pins, the clock gates and the SRAMs are not checked, because no chain bit passes them while shifting.

The tile's results at both corners, the fault cases and the chip's run time are in ``scan_sdf.rst``.

Clock trees in the shift mode
-----------------------------

In the shift mode the test multiplexers (``u_core.u_adc_clock_mux.u_cell`` and ``u_core.u_spi_clock_mux.u_cell``) give the 154 ADC-domain and 61 SPI-domain registers ``clk`` through trees of their own.
Each multiplexer's ``clk`` input is delayed by buffers beside it (``adc_clk_shift_delay_N`` and ``spi_sclk_shift_delay_N``) until its tree's middle arrival meets the core tree's at the slow corner.
The stitch keeps each multiplexed tree's registers as one run on a chain and closes the run with a lockup latch (``scan_lockup_adc`` and ``scan_lockup_spi``, an ``sg13g2_dllrq_1`` with ``GATE_N`` on that tree's clock and ``RESET_B`` tied high).
The latch passes the run's last bit on the falling edge, so the core register after it has half a period of hold.
The link into a run has no latch and relies on the trees being balanced.

The skew script (``scripts/clock_skew.py``) times each corner in each mode in a session of its own, because with several corners loaded a generated clock's latency mixes them.
A register belongs to a multiplexed tree when its clock pin lies in the fanout of that multiplexer's output, and to the core tree otherwise.
You run it with ``make check-skew`` on the tile and ``make check-skew-chip`` on the chip.
In the shift mode it checks the following.

.. list-table::
   :header-rows: 1

   * - Figure
     - Pins
     - Limit
   * - ``clk`` insertion and skew
     - every register and macro clock pin of both levels, the multiplexed trees' registers included
     - skew at most 0.6 ns at every corner
   * - links between clock trees
     - every scan link whose launching and capturing registers sit on different trees, and every link that a lockup latch launches, each with its hold slack
     - no negative hold slack on a link between trees without a lockup latch
   * - worst chain link hold
     - every ``SCD`` pin and lockup latch ``D`` pin, at every corner, and at the fast corner again with a 10% derate (0.90 early, 1.10 late) in place of the constraints' 5%; the spare flip-flops are left out
     - no negative hold at the fast corner with the 10% derate (from release 1.4; reported only before), and the links short of it are listed

The functional mode keeps its own limits (Clocking, Core clock tree), and the port register spread is checked in the functional mode only.

Chain links with a wider derate
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A chain link is a path from one register's ``Q`` to the next register's ``SCD``, and most have no logic on them, so their hold rests on the clock arrivals alone.
The chains are stitched by place, in height bands, and pass from one unit to the next, so many links join registers on distant leaves of the tree, or an ungated leaf to a gated one, whose clock paths share only the trunk.
A 10% derate in place of the constraints' 5% takes another 5% of that unshared clock path from the link's hold, which the flow's hold repair, held to its 0.05 ns margin with the constraints' derate, leaves out.
On the routed chip of the release 1.3 flow after its first ECO round (a development build of commit 4869234), the skew script found 43 links short of hold with the 10% derate at the fast corner, the worst ``u_regs.cfg_addr[4]`` to ``u_rx.u_gain.mag_total[14]`` at -0.057 ns, where the constraints' derate gives +0.034 ns at worst; the worst ones join the register file, the collector, the replica banks and the transmit generator to the receive interface and the steering loop.
Release 1.3 recorded the worst at -0.040 ns.

From release 1.4 each round of the chip's ECO (``flow/chip_eco.tcl``) times every ``SCD`` pin and lockup latch ``D`` pin in the shift mode with the 10% derate, on the extracted wires at every corner, and puts a ``sg13g2_dlygate4sd1_1`` before each that holds by less than 0.02 ns (``chain_link_margin``), beside its register.
The scan input's setup has nanoseconds to spare in the shift mode, and in the functional mode such a path is a direct ``Q`` to ``SCD`` wire with over 6 ns of setup slack.
The skew script now fails a chip or tile whose worst chain link is short of hold with the 10% derate, and the ECO round's log lists each delayed link with its slack (``FLW-0173``).
The same check failed on the routed chip of the release 1.3 flow above, as it should.
``make check-skew-shift-fault`` takes the delay buffers off both multiplexers' ``clk`` inputs and expects the shift-mode skew to fail at the slow corner, and then also joins each latch's load to the latch's input and expects a link between trees to fail hold.

The chip figures below come from the release 1.2 chip (``release_1.2.rst``), timed with ``make check-skew-chip`` inside its ``make signoff``, which passed in both modes.
In the functional mode that run gives ``clk`` an insertion of 3.222 ns and a skew of 0.436 ns over 8,103 clock pins at the slow corner, with a port register spread of 34 ps at worst (``spi_sclk``, slow corner).
The development chip of ``shift_mode.rst`` (flow at commit 0f5533f) gave the same figures within 5 ps.

.. list-table:: Shift-mode clock arrivals on the routed chip
   :header-rows: 1

   * - Corner
     - Clock pins
     - Insertion
     - Skew
     - Core tree
     - ADC tree
     - SPI tree
   * - slow
     - 8,318
     - 3.222 ns
     - 0.461 ns
     - 2.785 to 3.222 ns
     - 2.761 to 2.780 ns
     - 2.772 to 2.838 ns
   * - typical
     - 8,318
     - 2.055 ns
     - 0.294 ns
     - 1.774 to 2.055 ns
     - 1.761 to 1.775 ns
     - 1.766 to 1.807 ns
   * - fast
     - 8,318
     - 1.401 ns
     - 0.202 ns
     - 1.202 to 1.401 ns
     - 1.199 to 1.210 ns
     - 1.201 to 1.226 ns

The chains hold 8,310 timed link ends (8,308 ``SCD`` pins and the two latch inputs) and pass between trees at four links.

.. list-table:: Links between clock trees on the routed chip, hold slack at the slow, typical and fast corners
   :header-rows: 1

   * - From
     - To
     - Lockup latch
     - Hold slack
   * - ``u_rx.u_adc_reset.stage2`` (ADC tree)
     - ``u_tx.u_gold_code.g1[5]`` (core tree)
     - ``scan_lockup_adc``
     - 20.716, 20.430 and 20.233 ns, with 0.394, 0.223 and 0.130 ns into the latch
   * - ``u_spi.req_wdata[23]`` (SPI tree)
     - ``u_rx.u_epoch.length[14]`` (core tree)
     - ``scan_lockup_spi``
     - 21.443, 20.839 and 20.464 ns, with 0.510, 0.289 and 0.169 ns into the latch
   * - ``u_tx.u_gold_code.g1[6]`` (core tree)
     - ``u_rx.sample_i[6]`` (ADC tree)
     - none
     - 0.750, 0.460 and 0.281 ns
   * - ``u_rx.u_epoch.length[11]`` (core tree)
     - ``u_spi.frame_busy`` (SPI tree)
     - none
     - 0.786, 0.484 and 0.302 ns

The worst hold over all chain links is 0.332, 0.181 and 0.085 ns at the slow, typical and fast corners, and 0.028 ns at the fast corner with the 10% derate, none of them on a link between trees.
On the development chip ``make check-skew-shift-fault`` passed; it was not run on the release chip.
Without the shift delay the ADC tree arrives at 2.229 ns and the SPI tree at 2.360 ns at the slow corner, and the shift-mode skew grows to 0.999 ns (slow), 0.630 ns (typical) and 0.432 ns (fast), so the fault is caught at the slow and typical corners.
With the latches bypassed as well, the two links out of the runs fail hold at every corner, by up to 0.450 ns (ADC) and 0.206 ns (SPI) at the slow corner.

Release 1.1.1 passed from the multiplexed trees to the core tree at 52 links without a latch (Design review, H1).
On a netlist written from the clock tree database of the flow before the new stitch (commit 54da8b2) and timed without the chip's own wires (``--chip-spef none``), the script lists 104 links between trees, 52 out of the multiplexed trees and 52 back into them, none with a latch, and 51 of the 52 outward links fail hold there before the flow's hold repair.
The same kind of netlist from the new stitch's clock tree database (commits 8503449 and 0f5533f, which give equal figures) shows the four links above, all holding, and a shift-mode skew of 0.232 ns at the slow corner.
Without the chip's wires the fault case there gives 0.604 ns, only 4 ps over the limit, so the fault case is meant for the routed chip.

The routed tile of the same build (``make check-skew``) has one tree and no link between trees.
Its shift-mode figures equal its functional ones (insertion 1.301 ns and skew 0.113 ns at the slow corner), and its worst chain link holds by 0.332, 0.188 and 0.097 ns at the three corners and by 0.040 ns at the fast corner with the 10% derate.

Test mode with scan_en low
--------------------------

With ``test_mode`` at 1 and ``scan_en`` at 0 every register takes its functional input on each ``clk`` edge that its clock gate passes, and the chip can be driven from its pins as a tester would.

* The core leaves reset with ``rst_n`` itself, so the ``dac_clk`` register first rises at the first ``clk`` edge after ``rst_n`` rises.
* The ADC inputs are captured on every ``clk`` edge. The slot still reads one sample in four, so the FIFO overflows and restarts over and over, and ``STATUS.fifo_overflow`` is set a few cycles after the reset.
* The SPI frame logic runs on ``clk``, and ``rst_n`` alone resets it. It counts every ``clk`` edge from the release of ``rst_n``, so a frame begins at the first edge after ``rst_n`` rises, and each frame needs a reset of its own. The host presents bit k of the frame before edge k and samples ``spi_miso`` before the edge after the one that drove it, as in functional mode.
* ``spi_cs_n`` has no effect. The frame flag that tells the core a frame is active rises at the frame's first edge and falls only with ``rst_n``.

Because every frame starts from a reset, a value written in test mode can't be read back in test mode. It shows at the pins that a register drives, ``fe_gain`` or ``irq``.

Shift-mode timing in the flow
-----------------------------

The flow repairs hold twice at clock tree synthesis, global route and the ECO: once in the functional setting, and once with ``test_mode``, ``scan_en`` and ``rst_n`` held at 1 as the shift mode holds them.
With ``test_mode`` left free instead, the multiplexed registers take ``adc_clk`` and ``clk`` at once, and the lockup latches' links are not timed at all.
