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

.. list-table:: Runs and lockup latches of the ``scan-stitch`` development build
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

Shift-mode timing in the flow
-----------------------------

The flow repairs hold twice at clock tree synthesis, global route and the ECO: once in the functional setting, and once with ``test_mode``, ``scan_en`` and ``rst_n`` held at 1 as the shift mode holds them.
With ``test_mode`` left free instead, the multiplexed registers take ``adc_clk`` and ``clk`` at once, and the lockup latches' links are not timed at all.
