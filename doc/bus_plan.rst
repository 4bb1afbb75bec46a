Bus plan
========

The long buses of the chip are planned here with their ends and width, and with bounds that follow from each bus's timing budget at the slow corner (1.08 V, 125 C): the greatest routed length of each register stage, the repeaters that a stage may carry, the layers it may use and its stations, which are the pipeline registers on the bus.
``make check-bus-plan-chip`` holds every routed chip to these bounds, as described in Checking the routed chip below.

.. list-table::
   :header-rows: 1
   :widths: 10 10 12 9 17 14 16 12

   * - Bus
     - From
     - To
     - Width
     - Layer
     - Stations
     - Routed length
     - Repeaters
   * - ADC data
     - west pads
     - capture register
     - 16
     - Metal1 to Metal5, only Metal5 over replica banks 0 and 1
     - none
     - at most 3,050 um
     - at most 4
   * - sample bus
     - canceller
     - six tile inputs
     - 35
     - Metal1 to Metal5, Metal2 and Metal4 along the spine
     - one (``tlt_sample_station``)
     - at most 10,260 and 10,120 um by stage
     - at most 11 and 11 by stage
   * - replica write
     - transmit generator
     - four replica banks
     - 21 (8 data, 12 index, valid)
     - Metal1 to Metal5, Metal5 across the tile array
     - two (write station, bank input register)
     - at most 8,210, 9,240 and 10,230 um by stage
     - at most 9, 10 and 11 by stage
   * - replica read
     - four replica banks
     - canceller
     - 2 x 8
     - Metal1 to Metal5, Metal5 across the tile array
     - three (bank read register, byte select, return hop)
     - at most 250, 5,140, 10,260 and 8,210 um by stage
     - at most 1, 6, 11 and 9 by stage
   * - prompt
     - six tiles
     - steering input register
     - 6 x 49
     - Metal1 to Metal5, Metal5 over the east tile column
     - none, a repeated single-cycle route with the multiplexer in the steering band
     - at most 5,000 um
     - at most 6
   * - configuration
     - register file
     - six tile inputs
     - 41
     - Metal1 to Metal5, Metal2 and Metal4 along the spine
     - none
     - at most 10,120 um
     - at most 11
   * - dump chain
     - each tile
     - the next tile, and tile 5 to the collector
     - 6 x 49
     - Metal1 to Metal5, Metal2 and Metal4 along the spine
     - none
     - at most 5,780 um
     - at most 7
   * - DAC
     - DAC pad registers
     - east pads
     - 11
     - Metal1 to Metal5, only Metal5 over replica banks 2 and 3
     - none
     - at most 1,570 um, and the eleven ways within 2,100 um of each other
     - at most 2, and the four delay cells of dac_clk

A routed length is the length of the routed wire along one way, from the pin that drives a bit to the pin of the next register or end, through the repeaters and gates on the way.
Where a bus has stations, each stage between two registers has its own bound, listed from the source.
The repeaters of a stage are the buffers, inverters and delay cells on one way, and Repeater spacing below gives the fewest that a stage needs.

The sample bus is 35 bits wide because ``smp_mid`` was added to mark the epoch's middle sample, at which every tile latches its carrier phase.
The replica write bus leaves the transmit generator as 21 wires: 8 data bits, the 12-bit sample index and its valid.
The four bank enables of the first plan do not cross the die, because each bank's enable is decoded from the valid and the two top index bits at the write station and the bank.
The replica write width is counted at the transmit generator, and the replica read width where the bus crosses to the canceller, after each column of banks has selected the byte that the canceller needs.
The prompt bus is 6 x 49 bits because ``prm_phase`` was added to carry each tile's carrier phase to the steering loop, so that the loop locks the real carriers and not the two channels' NCOs (design review, S1).

Delay of a repeated wire
------------------------

The bounds rest on the delay per mm of a wire repeated by ``sg13g2_buf_8`` at the slow corner.
One stage is a buffer driving a wire segment into the next buffer: the cell's delay comes from its Liberty tables at the segment's whole capacitance, the wire's from the Elmore delay, and the far-end slew that the next buffer sees from both.
The figure is the stage delay over its length at the spacing that gives the least delay per mm.
It is worked out with three sets of wire parasitics: the layer RC that the flow uses for its estimates (the platform's ``setRC.tcl``), the sheet resistance and area and edge capacitance of the technology LEF, and a fit to the extracted parasitics of the routed chip.
The fit takes the slow-corner SPEF of the sign-off run of the third routed chip (run record Routed chip with a plain clock trunk), with the capacitance of 7,190 nets over 100 um and the resistance of 2,756 two-pin nets, against their routed length on each layer.
``python3 scripts/bus_plan.py DATABASE --work DIR --fit SPEF`` repeats the fit.

.. list-table::
   :header-rows: 1

   * - Layer
     - Flow r, c
     - LEF r, c
     - Extracted r, c
     - Flow
     - LEF
     - Extracted
     - Plan
   * - Metal2
     - 2.535 ohm/um, 0.1691 fF/um
     - 0.515 ohm/um, 0.0930 fF/um
     - 0.438 ohm/um, 0.1629 fF/um
     - 0.489 ns/mm at 680 um
     - 0.188 ns/mm at 2,140 um
     - 0.265 ns/mm at 2,090 um
     - 0.489 ns/mm at 680 um
   * - Metal3
     - 1.543 ohm/um, 0.1828 fF/um
     - 0.515 ohm/um, 0.0920 fF/um
     - 0.440 ohm/um, 0.1333 fF/um
     - 0.426 ns/mm at 850 um
     - 0.186 ns/mm at 2,150 um
     - 0.230 ns/mm at 1,990 um
     - 0.426 ns/mm at 850 um
   * - Metal4
     - 0.631 ohm/um, 0.1665 fF/um
     - 0.515 ohm/um, 0.0918 fF/um
     - 0.438 ohm/um, 0.1656 fF/um
     - 0.298 ns/mm at 1,470 um
     - 0.186 ns/mm at 2,160 um
     - 0.268 ns/mm at 2,080 um
     - 0.298 ns/mm at 1,470 um
   * - Metal5
     - 0.684 ohm/um, 0.0857 fF/um
     - 0.515 ohm/um, 0.0888 fF/um
     - 0.440 ohm/um, 0.1538 fF/um
     - 0.196 ns/mm at 1,880 um
     - 0.182 ns/mm at 2,200 um
     - 0.255 ns/mm at 1,860 um
     - 0.255 ns/mm at 1,860 um

Each layer is planned at its slowest set.
The flow's resistance of Metal2 and Metal3 is three to six times the extracted one, which makes those two layers the slowest, and the LEF leaves out the coupling to neighbouring wires, which sets Metal5 by the extraction.
The bounds of every bus use the slowest layer, Metal2 at 0.489 ns/mm, because every bus runs on Metal2 somewhere between its ends.
With 5% OCV that is 0.513 ns/mm.
A bus routed on Metal5 alone would go about twice as far.

Repeater spacing
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Repeater spacing
     - Length
   * - shortest that pays
     - 940 um
   * - longest run
     - 2,830 um

The delay per mm hardly changes near the best spacing.
Below 940 um it rises more than 20% above the best on at least one layer and set, so a stage of greatest length L needs no more than L / 940 um repeaters, rounded up, which gives the Repeaters column.
Delay cells that pad a hold path count among them.
One ``sg13g2_buf_8`` drives at most 2,830 um of the slowest wire before the slew at the far end reaches the Liberty's limit of 2.507 ns, so a stage of length L needs at least L / 2,830 um repeaters, rounded up, less one.
Both spacings are the slowest case over the four layers and the three sets of parasitics.

Timing budget of each stage
---------------------------

A stage from one ``clk`` register to the next has the clock period of 7.143 ns (140 MHz) less the setup uncertainty (0.21 ns), the specification's clock skew limit (0.6 ns), the capturing register's setup time, and the launching register's clock-to-output delay and the logic on the way.
The rest is wire, at 0.513 ns/mm.
The constraints round the period to 7.14 ns, which the rounding of the lengths absorbs.
OCV adds 5% to the launch, the logic and the wire.
The figures come from the slow Liberty of the kit and of the tile's abstract.

.. list-table:: Launch, capture and logic at the slow corner
   :header-rows: 1

   * - Item
     - Delay
     - Source
   * - register clock to output
     - 0.53 ns
     - ``sg13g2_sdfrbpq_1`` into 50 fF
   * - register setup
     - 0.51 ns
     - ``sg13g2_sdfrbpq_1`` with a 0.5 ns data slew
   * - tile prompt output
     - 1.10 ns
     - the tile's slowest ``prm_`` output into 47 fF, 2.12 ns, less the tile's shortest internal clock path, 1.02 ns
   * - tile dump output
     - 0.72 ns
     - ``dump_out`` into 47 fF, 1.74 ns, less 1.02 ns
   * - tile input setup
     - 0.58 ns
     - the worst input setup, -0.61 ns, plus the tile's longest internal clock path, 1.19 ns
   * - SRAM read access
     - 5.42 ns
     - ``B_CLK`` to ``B_DOUT`` into 64 fF, the largest load in the SRAM's tables
   * - SRAM write setup
     - 0 ns
     - every ``A_`` input setup is negative
   * - one level of logic
     - 0.50 ns
     - ``sg13g2_a221oi_1`` into 20 fF with a 0.2 ns input slew, the slowest gate of the prompt multiplexer

The tile's outputs and inputs are referred to its internal registers, because the clock skew limit covers every register of both levels.

.. list-table:: Greatest routed length of each stage
   :header-rows: 1

   * - Bus and stage
     - Launch
     - Logic
     - Capture
     - Wire budget
     - Greatest length
   * - sample bus, canceller to station
     - register
     - none
     - register
     - 5.267 ns
     - 10,260 um
   * - sample bus, station to tiles
     - register
     - none
     - tile input
     - 5.197 ns
     - 10,120 um
   * - replica write, transmit generator to write station
     - register
     - 2 levels
     - register
     - 4.216 ns
     - 8,210 um
   * - replica write, write station to bank input register
     - register
     - 1 level
     - register
     - 4.742 ns
     - 9,240 um
   * - replica write, bank input register to SRAM
     - register
     - 1 level
     - SRAM
     - 5.252 ns
     - 10,230 um
   * - replica read, SRAM to bank read register
     - SRAM read
     - none
     - register
     - 0.132 ns
     - 250 um
   * - replica read, bank read register to byte select
     - register
     - 5 levels
     - register
     - 2.642 ns
     - 5,140 um
   * - replica read, byte select to return hop
     - register
     - none
     - register
     - 5.267 ns
     - 10,260 um
   * - replica read, return hop to canceller
     - register
     - 2 levels
     - register
     - 4.216 ns
     - 8,210 um
   * - prompt, tile to steering input register
     - tile prompt
     - 4 levels
     - register
     - 2.568 ns
     - 5,000 um
   * - configuration, register file to tiles
     - register
     - none
     - tile input
     - 5.197 ns
     - 10,120 um
   * - dump chain, tile to tile
     - tile dump
     - none
     - tile input
     - 4.997 ns
     - 9,730 um
   * - dump chain, tile 5 to the collector
     - tile dump
     - 4 levels
     - register
     - 2.967 ns
     - 5,780 um

The logic levels are the most that the netlist puts on a way of that stage.
Both kinds of dump chain way share one stage, so the bus takes the smaller bound.
Only the first stage of the replica read bus is tight: the SRAM's read access takes 5.42 ns of the cycle, so the bank's read register must stand within 250 um of routed wire of its ``B_DOUT`` pin.

Unrepeated buses
~~~~~~~~~~~~~~~~

The ADC and DAC wires cross the replica banks, where no repeater can stand, and the plan lets their drivers carry them the whole way.
Their bound is the longest wire that the driver may load within its Liberty's ``max_capacitance``, at 0.1665 fF/um, the largest capacitance of Metal4 and Metal5 in the three sets, since these wires run north to south on Metal4 and east to west on Metal5.

.. list-table::
   :header-rows: 1

   * - Bus
     - Driver
     - Limit
     - Load at the end
     - Greatest length
   * - ADC data
     - ``sg13g2_IOPadIn`` (``p2c``)
     - 0.512 pF
     - 2.6 fF (register ``D``)
     - 3,050 um
   * - DAC
     - ``sg13g2_sdfrbpq_1``, ``sg13g2_mux2_1`` or ``sg13g2_dlygate4sd3_1``
     - 0.300 pF
     - 37.1 fF (pad ``c2p``)
     - 1,570 um

The ADC timing is far from binding: the data arrive at most 14 ns into the 28.57 ns ``adc_clk`` period, and a 3 mm unrepeated wire adds well under 1 ns.
Longer wire only helps the 2 ns hold side.

The DAC wires must also agree with each other, because ten data pins and ``dac_clk`` meet the DAC's 6 ns setup and 2 ns hold at each ``dac_clk`` edge (Interface, Port timing).
The data change every two ``clk`` cycles, so each pin's eye is 14.286 ns wide.

.. list-table:: DAC eye at the pins, slow corner
   :header-rows: 1

   * - Item
     - Time
   * - eye between data changes, 2 x 7.143 ns
     - 14.286 ns
   * - DAC setup and hold, 6 + 2 ns
     - -8.000 ns
   * - pad rise against pad fall, ``sg13g2_IOPadOut16mA`` at 10 pF with a sharp input (4.27 and 4.05 ns), once for setup and once for hold
     - -0.440 ns
   * - clock uncertainty, 0.21 ns for setup and 0.05 ns for hold
     - -0.260 ns
   * - 5% OCV on the data path (8.50 ns) and the ``dac_clk`` path (8.04 ns) after their common clock point, for setup and for hold
     - -1.653 ns
   * - placement of the edge: one delay cell of the ``dac_clk`` line (0.60 ns), and the edge's move against the data between the slow and fast corners (0.45 ns)
     - -1.050 ns
   * - left for the spread of the eleven wires' delays
     - 2.883 ns

The path delays, the delay cell and the move between corners are those of ``dac_data[0]`` in the sign-off run of the third routed chip, where the edge sits 1.08 ns before the middle of that pin's eye at the slow corner and 1.53 ns before it at the fast corner.
A DAC wire is driven by an X1 cell, and its rising edge at the pad, the slower one, grows by 1.34 ns per mm on average up to 1,570 um (the driver's delay into the wire, the wire's own delay and the pad's delay at the slower input slew), and by 1.45 ns per mm beyond.
The 2.88 ns therefore allow the ways to differ by 2,100 um.
That is more than the greatest length, so every DAC wire within 1,570 um meets the eye, and the equal lengths of the first plan are not needed.
The ``dac_clk`` way carries the four delay cells of its line besides any repeater.

Stations and latency
--------------------

The fixed latencies from the FIFO output register to every channel's accumulator and to the transmit carrier frequency register both pass the sample bus, so a station on it costs both.
The plan uses 5 of 8 cycles on the first and 18 of 20 on the second, which leaves a reserve of two cycles for the sample bus.
A station added later comes out of that reserve and is entered in the table above.
Timing alone asks for no station on any bus.
Apart from the first stage of the replica read bus, whose bound comes from the SRAM's access time, every greatest length is 5,000 um or more, and a way from one corner of the core to the opposite one is 3,992 um.

The replica buses carry the transmit reference, which the canceller reads many samples after it was written, so their stations come off no latency budget.
The configuration bus and the dump chain have no latency bound.
The ADC and DAC wires have no station, and their timing is held by the port budgets.

The sample bus station may stand anywhere that keeps both of its stages within their bounds.
The first plan put it in the spine, but just south of the tile array it keeps the canceller's 35 wires out of the spine, whose vertical tracks are the scarcest on the chip, and both stages have more than 3.7 ns of slack there.

Prompt bus
----------

The prompt bus carries 6 x 49 bits from the tiles to the steering loop's prompt multiplexer and the steering input register, with up to 5.8 mm on one way and about 352 mm of wire in all on the routed chip.
Its worst path at sign-off runs from tile 1's ``prm_q[4]`` to ``master_q[4]`` of the steering input register with -2.154 ns of slack at the slow corner.

.. list-table:: Worst prompt path at sign-off, slow corner
   :header-rows: 1

   * - Point
     - Time
   * - ``prm_q[4]`` leaves tile 1 (clock at the tile pin 1.985 ns, clock to output 2.007 ns)
     - 3.993 ns
   * - required at ``master_q[4]``
     - 9.258 ns
   * - budget for the multiplexer and the wire
     - 5.266 ns
   * - used: four gates of the multiplexer and two buffers, of which an ``sg13g2_o21ai_1`` into 318 fF takes 3.567 ns and an ``sg13g2_a221oi_1`` 2.477 ns
     - 7.419 ns

On that chip the multiplexer's gates stood along the spine, so each X1 gate drove up to 1.3 mm of wire, and the way turned back through a buffer west of the tile array.
The three options below were weighed against that path.

.. list-table:: Options for the prompt bus
   :header-rows: 1

   * - Option
     - Timing
     - Latency
     - Change
   * - repeated single-cycle route, with the multiplexer in the steering band
     - The multiplexer takes 2.0 ns at local loads, and the wire 0.513 ns/mm on the slowest layer or 0.268 ns/mm on Metal5. Against the 5.266 ns of the sign-off path, the present 5.8 mm ways would keep +0.29 ns on the slowest layer and +1.71 ns on Metal5, and a direct route of about 1.5 mm +2.50 ns. The plan's own budget allows 5,000 um on any layer mix and 9,500 um on Metal5.
     - none, 18 of 20 cycles
     - The flow only. The steering loop's cells, multiplexer included, are held in the steering band through placement, and each prompt wire takes up to one repeater.
   * - one station
     - a full cycle for each of the two stages
     - one cycle, 19 of 20, and the sample bus reserve falls to one
     - The RTL after its freeze gets 294 registers at the tiles or 97 after the multiplexer, and the latency check and the architecture's latency table change with it. A station in the spine was rejected for its tracks (design review, R12).
   * - two-cycle exception backed by an assertion
     - 12.41 ns for the multiplexer and wire
     - one cycle, 19 of 20
     - The RTL after its freeze delays ``prm_seen`` by one register, so that the steering loop reads the input register only two cycles after the prompt changes. The constraints take a multicycle path of 2 from the tiles' ``prm_`` pins to the steering input register, backed by an assertion that ``prm_i``, ``prm_q`` and ``prm_phase`` hold for two cycles after ``prm_valid``.

The exception is not sound with the RTL as frozen: the product register takes ``master_i`` one cycle after ``prm_seen`` rises, before a two-cycle path has settled.

The prompt bus takes the first option, a repeated single-cycle route with no station.
It keeps the steering latency at 18 of 20 cycles and needs no change to the frozen RTL, where a station or the exception would each cost a cycle and an RTL change.
Global placement moves the steering loop's cells, the multiplexer's gates among them, out of the spine into the steering band (``flow/chip_spine.tcl``), and repair then buffers each prompt over the east tile column.

Crossings over macros
---------------------

No repeater can stand over an SRAM or a tile, so every crossing over one is listed here.
A bus may also run round a macro where that is no longer, as the ADC wires of the south pads do round replica bank 0.

.. list-table::
   :header-rows: 1

   * - Crossing
     - Wires
     - Over
     - Length over the macro
   * - ADC data
     - up to 16
     - replica banks 0 and 1
     - 136.97 um
   * - DAC data and ``dac_clk``
     - up to 11
     - replica banks 2 and 3
     - 136.97 um
   * - prompt
     - 294
     - the east tile column
     - about 400 um
   * - replica write, between the transmit generator and banks 0 and 1
     - 21
     - the tile array
     - about 900 um, two tiles and the spine
   * - replica read, between banks 2 and 3 and the canceller
     - 8
     - the tile array
     - about 900 um, two tiles and the spine
   * - sample bus, configuration bus and dump chain, where the spine is full
     - any
     - either tile column
     - up to 397 um, one tile

The ADC wires of pads W03 to W07 reach capture registers placed level with the gap between banks 0 and 1, so they climb between the pad ring and bank 0 and turn east through that gap.
Every such way is monotone, so it is no longer than one over the bank, and the ADC ports keep 13.8 ns of setup slack and 1.08 ns of hold slack at the slow corner.

Checking the routed chip
------------------------

You compare a routed chip with this plan by ``make check-bus-plan-chip``.
It runs ``scripts/bus_plan.py`` on ``build/tlt_chip/final.odb``, or on the database that you name with ``BUS_PLAN_DB``, and writes its report to ``build/own_checks/bus_plan/``, or to ``BUS_PLAN_WORK``.
The script reads the tables of this page, so they are the only copy of the plan's figures.
It first works out the wire delays and the repeater spacings again from the kit's Liberty, the flow's layer RC, the technology LEF and the extracted parasitics in the wire table, and fails if a figure of the wire or spacing table is more than 2% away (10 um for a spacing), or if a repeater count does not follow from its greatest length.
The netlist names of each bus's source, stations and ends are kept in the script beside the words of its From and To cells, and the check stops when those words or any other cell can't be read.

Each bus is traced from its source through buffers, inverters, delay cells and the planned station registers to its ends.
The trace also passes the few gates of select logic in front of the replica banks, the canceller, the steering input register and the dump collector, and the test multiplexer on the low DAC bits, but never a multiplexer's select input.
It passes no gate on the ADC, sample and configuration buses.
The length of each net on a way is the routed distance from its driving pin to the pin that the way continues from, along the detailed route.

.. list-table::
   :header-rows: 1

   * - Column
     - Measured as
     - Passes when
   * - From, To
     - the cell that drives each bit, and the cells that the bit reaches
     - every bit comes from the planned source and reaches its planned ends, six tiles on the sample and configuration buses
   * - Width
     - the bits that leave the source, or for the replica read bus the nets that leave the last register before the canceller, counted per tile or per side where the bus has copies
     - it equals the plan
   * - Layer
     - the layers of the bus's wires, its Metal5 length over each macro, and every run longer than 10 um along the spine
     - the wires use Metal1 to Metal5, cross no SRAM that the cell does not name, run on Metal5 over the tiles that the cell names, and on Metal2 and Metal4 along the spine
   * - Stations
     - the registers on each way between the source and the end
     - every way has the planned number
   * - Routed length
     - each stage of each way, and for the DAC the spread of the eleven longest ways
     - no stage is longer than its bound, and the DAC ways differ by no more than the bound
   * - Repeaters
     - the buffers, inverters and delay cells on each stage of each way, less the four delay cells of ``dac_clk``
     - no stage has more than its bound, or fewer than its length over 2,830 um, rounded up, less one

Over the whole chip, every signal shape over an SRAM or a tile must be on Metal5, apart from the wire inside the outline within 2 um of the macro's own pin on that net.
A tile's abstract leaves a strip about 1 um wide open along its edges, and the router runs wires in it, so shapes that reach no more than 1 um into a tile are counted and listed, but not failed.
No signal may use TopMetal1 or TopMetal2.
A bus net without a routed wire or without a routed way between the two pins of a way fails the check, and so does an unparsed line and a measuring session that runs longer than 30 minutes.

``make check-bus-plan-fault`` feeds the check two bad inputs, and passes only if the check fails on each and names the fault.
The first is a copy of the routed chip from ``tests/cases/bus_plan_bad.tcl``, with one ADC wire moved from Metal5 to Metal3 where it crosses a replica bank and one DAC wire given a 2 x 1,000 um detour.
The second is a copy of this page from ``tests/cases/bus_plan_bad_plan.py``, with the Metal5 delay of the wire table lowered by a quarter.

Holding the plan in the flow
----------------------------

Every stage of the chip's flow that adds buffers holds the ways of these buses to the Repeaters column (``flow/bus_guard.tcl``): the placement, the clock tree stage's repair, both repairs of the global route stage, and each ECO round.
The guard reads the bounds from this page by ``scripts/bus_plan.py --bounds``, and traces the ways with ``scripts/bus_ways.tcl``, the trace of the check above, so it counts the repeaters and delay cells of each register stage of each way as the check counts them.
A way stage's room is its bound less its count, and a net's room is the least room of the way stages through it.

- Before each resizer repair, the nets with no room left are marked do-not-touch, so that the resizer buffers none of them, and the marks are taken off after the repair.
- The ECO's own buffering asks for room before it puts a buffer behind a slow driver. Where the driver's net has none, a driver that is itself a buffer takes one size larger, at least ``eco_driver_buffer`` and at most ``sg13g2_buf_8``; a gate whose one load is a buffer takes that buffer beside it, one size larger, so that the gate drives a short wire; any other driver is left as it is and named in the log (FLW-0196). An SRAM pin that needs a buffer on a way with no room stops the round (FLW-0197).
- Each of these stages ends with a trace of every way. It writes each bus's fullest way stage and its room to ``reports/STAGE_bus_repeaters.txt``, and stops the stage where a way stage carries more than its bound (FLW-0194). An ECO round that stops so is not kept, and the rounds keep the best database before it.

``make check-bus-guard-fault``, in ``make ci``, runs the guard on the chip after global placement, where it passes and holds no net, then on the same chip with seven buffers added in a row behind the first tile's ``prm_q[0]`` pin, where it must stop and name a prompt way stage over the plan's six.

Result on the routed chip
-------------------------

The check was run on a copy of the third routed chip (run record Routed chip with a plain clock trunk), ``build/tlt_chip/final.odb`` of that run, by ``make check-bus-plan-chip BUS_PLAN_DB=... BUS_PLAN_WORK=build/bus_plan_check``.
It measured the 3,493 nets of the eight buses in 17 s and failed on four counts, two buses with two counts each.

.. list-table::
   :header-rows: 1

   * - Bus
     - Longest stage, plan and routed
     - Repeaters a stage, plan and routed
     - Result
   * - ADC data
     - 3,050 um, 1,396 um
     - 4, none
     - pass
   * - sample bus
     - 10,260 and 10,120 um, 458 and 3,881 um
     - 11 and 11, 1 and 2
     - pass
   * - replica write
     - 8,210, 9,240 and 10,230 um, 2,063, 1,310 and 1,366 um
     - 9, 10 and 11, 3, 1 and 6, with up to 2 delay cells in the last
     - pass, 21 wires at the transmit generator
   * - replica read
     - 250, 5,140, 10,260 and 8,210 um, 1,096, 932, 102 and 1,045 um
     - 1, 6, 11 and 9, 5, 1, 0 and 1
     - fail in the first stage: 112 of 128 ways over 250 um, 110 with more than one repeater
   * - prompt
     - 5,000 um, 5,797 um
     - 6, 9
     - fail: 2 ways over 5,000 um, 9 with more than six repeaters
   * - configuration
     - 10,120 um, 4,051 um
     - 11, 3
     - pass
   * - dump chain
     - 5,780 um, 1,804 um
     - 7, 6
     - pass
   * - DAC
     - 1,570 um, 1,550 um, ways from 288 to 1,550 um against 2,100 um of spread
     - 2, 1, and the four delay cells of ``dac_clk``
     - pass

Every bus has its planned width, stations and ends, no signal shape stands over an SRAM or a tile off Metal5, and none uses TopMetal1 or TopMetal2.
The sample bus, configuration bus and dump chain leave the spine in places and cross the tiles on Metal5 (43, 59 and 86 mm of wire over tiles), and the stage of 3,881 um on the sample bus against a spine of 1,229 um is such a detour.

Both failures agree with sign-off timing of the same chip.
The first stage of the replica read bus fails because global placement keeps the bank read registers away from their pins.
On the west side they stand 270 to 310 um east of the banks' pin edge, and on the east side beside the pin edge but low, with bank 3's 32 registers at y = 794 to 1,062 um against a bank that starts at 1,255 um.
Their ways run up to 1,096 um (bank 3, ``B_DOUT[16]``) through up to five buffers.
Sign-off gives -0.149 ns at ``g_side[1].bank_data[17]``.
The flow now places, after global placement and in the way that ``flow/chip_chains.tcl`` holds the port registers beside the ``dac_clk`` pad, each read register whose ``D`` comes straight from a replica bank's ``B_DOUT`` pin on the row nearest that pin, just outside the bank's 20 um halo on its pin side, and marks it FIRM (``flow/chip_banks.tcl``).
This takes 92 of the 128 registers ``u_core.u_canceller.u_replica.g_side[s].bank_data[n]``, and the other 36, whose ``D`` passes a multiplexer first, are left to placement.
The ways should then come to about 40 um with no buffer, which also keeps the ``B_DOUT`` load within the SRAM's tables.
The prompt bus fails because its multiplexer's gates stand along the spine, which the decision in Prompt bus settles.

On the released chip (run record ``release_1.0.rst``) ``make check-bus-plan-chip`` finds one mismatch: ``core_dac_data[9]`` runs 1,631 um from its port register to its pad, 61 um over the DAC bound, while sign-off meets every DAC budget with 0.85 ns of setup margin at worst.
Timing-driven global placement had buffered the pad branch of bits 6 to 9 and left the buffers where the registers first stood, beside the registers' own load logic 350 um south of the port box, so the pad wire ran back past the register.
The flow now holds those buffers in the port box with the registers (``flow/chip_chains.tcl``).
On the gated chip's candidate of commit 3fe8c4e (run record ``release_1.3_candidate.rst``) the check failed again on ``dac_register[2]``, whose test multiplexer, outside the box, stood 330 um from its register beside the register's other load, so its way ran 1,778 um. The flow now holds the four test multiplexers of the DAC bits in the box as well; at placement they stand within 20 um of their registers, and no routed chip has been checked with it.
On the release candidate's chip after its ECO (run record ``release_1.1_candidate.rst``), and on release 1.1's signed-off chip (run record ``release_1.1.rst``), the check passes on every bus, with the longest DAC way at 1,280 um.
The replica read and prompt buses keep their bounds there: the replica read bus's longest stage is 1,464 um with at most one repeater, and the prompt bus's 3,464 um with at most five.
On release 1.1's chip they are 1,475 um with at most one repeater, and 3,372 um with at most six.
No signal shape stands over an SRAM or a tile off Metal5, and none above Metal5.
Sign-off gives -2.154 ns at ``master_q[4]``.

The four mismatches that the previous check found on this chip are resolved as follows.

.. list-table::
   :header-rows: 1

   * - Mismatch
     - Cause
     - Resolution
   * - ADC wires round replica bank 0, not over it on Metal5
     - The 16 capture registers stand level with the gap between banks 0 and 1 (y = 1,228 to 1,418 um), so the wires from pads W03 to W07, which face bank 0, climb up to 800 um. Over an SRAM only Metal5 may carry a signal, and it runs east to west, so they climb between the pad ring and bank 0 and turn east through the gap. Pads W01 and W02 stand below the bank.
     - The plan now lets the ADC and DAC wires cross their banks, on Metal5 only, or pass round them, because a monotone way is no longer either way and the ADC ports keep 13.8 ns of setup slack. Spreading the capture registers along the bank column to put every wire over bank 0 would stretch the ``adc_clk`` tree over 1.9 mm for nothing.
   * - sample station outside the spine
     - Nothing in the flow places ``tlt_sample_station``, and global placement put 33 of its registers in a row just south of tile 0 (y = 677 to 718 um) and ``arr_epoch`` and ``arr_mid`` west of the tile array.
     - The plan now bounds the station's two stages instead of its place, for the reason in Stations and latency. Both stages are far within their bounds.
   * - replica write measured 76 wide against 22
     - The check counted the nets after the last register before the banks, which are each bank's own input registers, four sets of 19.
     - The check now counts this bus where it leaves the transmit generator, 21 wires, and the plan gives 21 with the reason under the bus table.
   * - DAC bits of unequal length
     - The eleven ways run from the port registers beside the ``dac_clk`` pad to pads spread over 1.6 mm of the east side, 288 to 1,550 um.
     - The plan now derives the allowed spread from the DAC eye, 2,100 um, and the greatest length from the drivers' load limit, 1,570 um, and the chip meets both.

The check compares no crossing with the crossing table beyond the SRAMs and tiles that a bus's Layer cell names, and it does not measure delay: a way that meets its bounds but whose gates drive long wires can still fail timing, which sign-off finds.
