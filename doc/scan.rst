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
With the first synthesis' counts of 889 registers a tile and about 2,900 at the top, each chain holds about 2,070 registers, of which chains 0 and 1 take about 290 from the top and chains 2 and 3 about 1,180.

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
Clock gates use the kit's gate with a test enable (``tlt_clock_gate``), and ``test_mode`` drives that enable, so every gated clock runs throughout test mode.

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
In zero delay on release 1.1.1's netlists the tile's chain held 869 registers and each of the chip's four chains 2,077 through the tiles' netlists (``release_1.1.1.rst``).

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

Test mode with scan_en low
--------------------------

With ``test_mode`` at 1 and ``scan_en`` at 0 every register takes its functional input on each ``clk`` edge, and the chip can be driven from its pins as a tester would.

* The core leaves reset with ``rst_n`` itself, so the ``dac_clk`` register first rises at the first ``clk`` edge after ``rst_n`` rises.
* The ADC inputs are captured on every ``clk`` edge. The slot still reads one sample in four, so the FIFO overflows and restarts over and over, and ``STATUS.fifo_overflow`` is set a few cycles after the reset.
* The SPI frame logic runs on ``clk``, and ``rst_n`` alone resets it. It counts every ``clk`` edge from the release of ``rst_n``, so a frame begins at the first edge after ``rst_n`` rises, and each frame needs a reset of its own. The host presents bit k of the frame before edge k and samples ``spi_miso`` before the edge after the one that drove it, as in functional mode.
* ``spi_cs_n`` has no effect. The frame flag that tells the core a frame is active rises at the frame's first edge and falls only with ``rst_n``.

Because every frame starts from a reset, a value written in test mode can't be read back in test mode. It shows at the pins that a register drives, ``fe_gain`` or ``irq``.

Open items
----------

In the shift mode the ADC and SPI registers see the ``clk`` edge up to 0.44 ns (fast corner) and 1.02 ns (slow corner) before the core tree's clock pins, and the chains pass from them to core registers at 52 links without a lockup latch. The thinnest of these links, from ``u_spi.spi_miso`` to ``u_rx.epoch_cycles[10]`` on chain 3, holds by 18.9 ps at the fast corner (``release_1.1.1.rst``), so a later release should stitch each multiplexed tree's registers as one run closed by a lockup latch (Design review, Found at release 1.1.1, H1).
