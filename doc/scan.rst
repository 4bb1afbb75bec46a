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
The project's scan shift simulation (``scripts/scan_shift.py``) shifts a pattern through the final tile's chain of 869 registers and through the four chains of the final chip, 2,077 registers each through the tiles' netlists (``release_1.1.1.rst``).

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
