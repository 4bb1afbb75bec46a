Scan shift with the layout's delays
===================================

``scripts/scan_shift.py --sdf CORNER`` was run for the first time, on the tile's final netlist and SPEFs of the build of commit ``e88cc70`` (tile netlist ``d5184afd7ca827cb``, the netlist of releases 1.1 and 1.1.1), copied into the worktree's build folder.
The chip's final netlist did not exist yet, so the chip path was run on a netlist written from a copy of the chip's clock tree database of the same build (``7_cts.odb``), without chip parasitics.
The Scan page describes the check, and what it rewrites or leaves out of the SDF for Icarus 13.

Tile
----

``make check-scan-sdf`` passed at both corners in 1 min 15 s, one corner after the other, beside other runs::

   scan_shift: 869 of 869 chain registers show their SDF clock-to-output delay
   scan_shift: 869 of 869 chain clock pins within 10 ps of STA's arrival, worst 4.9 ps at accumulator[102]$_DFF_PN0_ (0.4920 against 0.4871 ns)
   scan_shift: 0 timing check violations on 869 chain elements
   scan_shift: worst hold margin 0.2023 ns at epoch_sum[167]$_DFF_PN0_ (chain 0)
   scan_shift: PASS, 1 chains of 869 registers, fast corner delays, 39 s

.. list-table::
   :header-rows: 1

   * - Figure
     - Fast corner
     - Slow corner
   * - run time (SDF, compile, annotation and 965 shift cycles)
     - 32 to 39 s
     - 35 to 54 s
   * - bits compared at ``scan_out``
     - 96, after exactly 869 cycles, no unknown sample
     - 96, after exactly 869 cycles, no unknown sample
   * - SDF written by OpenSTA
     - 5,701 cells, 17,078 ``IOPATH``, 13,869 ``INTERCONNECT``, 880 ``TIMINGCHECK`` blocks
     - the same counts
   * - annotated in Icarus (cells and wires that a chain bit or clock passes)
     - 1,514 cells, 5,167 ``INTERCONNECT``
     - the same
   * - chain registers showing their SDF clock-to-output delay
     - 869 of 869
     - 869 of 869
   * - largest difference of a chain clock pin's arrival from STA's
     - 4.9 ps
     - 3.4 ps
   * - timing check violations on chain elements
     - 0
     - 0
   * - worst hold margin (scan input change after the closing edge, less the SDF hold)
     - 0.2023 ns, ``epoch_sum[167]``
     - 0.4771 ns, ``epoch_sum[162]``

The simulated clock arrivals lie 1.8 ps after STA's on average, from -0.1 to +4.9 ps, over the tile's chain at the fast corner: each stage's delay is rounded to the simulation's 1 ps.
Annotating every cell and wire (``--full-sdf``) gave the same figures at the slow corner.

What Icarus could not take, and what the script did instead:

.. list-table::
   :header-rows: 1

   * - Construct
     - Tile
     - Chip (clock tree netlist)
   * - ``IOPATH`` under ``COND``, left out
     - 6,075, each with an unconditional ``IOPATH`` of the arc, at most 45.9 ps (fast) and 134.7 ps (slow) apart, all on logic cells that no chain passes
     - 73,747, at most 47.8 ps apart (fast)
   * - ``TIMINGCHECK``, left to the probes
     - 880 blocks
     - 8,380 blocks
   * - ``IOPATH`` at a bit of an SRAM bus pin, left out
     - none
     - 384
   * - ``INTERCONNECT`` at a bit of an SRAM bus pin, left out
     - none
     - 256
   * - ``INTERCONNECT`` at a top-level bus port bit or pad pin, moved to the bench
     - 96 bits (the data buses)
     - 29 port bits
   * - ``INTERCONNECT`` across a tile's boundary, given through the tile's port
     - none
     - 58
   * - instances renamed for a dot in the name
     - 257
     - 30,750

Two of these were found on the way, and each first gave a failure that the check's own tests caught.
A dotted instance name broke 723 wires of the tile, whose chain then came out after 770 cycles instead of 869.
On the chip, the first SRAM cell's ``IOPATH A_CLK A_DOUT[0]`` stopped Icarus reading the file, so that the 2,490 top-level chain registers after it kept zero delay, and the clock-to-output comparison listed them.

Fault cases
-----------

``make check-scan-sdf-fault`` passed in 1 min 19 s.
The generator (``tests/cases/scan_sdf_bad.py``) took the fast corner's SDF and picked ``dump_ready``, whose scan input comes straight from ``write_data[28]``.

* With that register's clock wire 1.1704 ns longer, 1 ns more than the launching register's clock-to-output and scan wire, the chain came out one cycle short, and the probes showed the scan input changing 0.87 ns before the setup window, with no timing check violation::

     scan_shift: chain 0 (scan_in to scan_out): pattern expected after 869 cycles, found after [868] cycles, 0 unknown bits at the output
     scan_shift: race: the scan input of dump_ready$_DFFE_PN0P_ (chain 0) changes 0.8701 ns before the setup window of its closing edge

* With its ``SCD`` hold set to 1 ns, the chain shifted correctly and the probe counted 282 hold violations, one for each change of its scan input, and failed the run.

``make check-scan-latch`` passed in 42 s.
A ``sg13g2_dllrq_1`` put between ``write_data[28]`` and ``dump_ready`` (``tests/cases/scan_shift_latch.py``), with ``GATE_N`` on the launching register's clock leaf, left the chain at 869 registers in zero delay and with the fast corner's delays, where the latched register's scan input now changes 19.72 ns before its edge.
With ``GATE_N`` on the inverse of that clock, the trace stopped with ``lockup latch scan_lockup_latch has GATE_N on the inverse of the clock of write_data[28]$_DFF_PN0_``.
The zero-delay check and its fault twin passed unchanged after the bench moved to the tester's timing.

Chip
----

The chip's clock tree netlist has 69,646 cells in the SDF, and its chains 2,077 registers each.
Without chip parasitics OpenSTA gives its own wires no delay, so these runs show that the chip path works and how long it takes, not how the chip shifts.

.. list-table::
   :header-rows: 1

   * - Run
     - Annotation
     - Whole run
     - Result
   * - fast, cells and wires that a chain passes (14,143 cells, 47,882 ``INTERCONNECT``)
     - 121 s
     - 12 min 23 s
     - PASS, 8,308 of 8,308 registers with their clock-to-output delay, clock arrivals within 4.4 ps of STA's, no violation, worst hold margin 0.0107 ns at ``u_rx.rx_i[6]``
   * - slow, the same
     - 117 s
     - 11 min 34 s
     - PASS, 8,308 of 8,308, within 2.9 ps, no violation, worst hold margin 0.0680 ns at ``u_rx.rx_i[6]``
   * - fast, every cell and wire (``--full-sdf``)
     - 708 s
     - 20 min 30 s
     - PASS, the same figures as the first row

Before the models held the scan input by its negative hold, chains 2 and 3 of this netlist came out 21 and 30 cycles short.
At 51 links, among them ``u_spi.req_addr[11]`` to ``u_rx.u_epoch.length[13]``, the bit launched by a register on a multiplexed clock tree arrived between the end of the capture register's hold window and its clock edge, and the kit's model took it at the edge.
At the three of these links that were timed in OpenSTA on the same netlist, STA holds the bit by 0.064 to 0.077 ns without derate and uncertainty.
The worst hold margin of the passing fast run, 0.0107 ns at ``u_rx.rx_i[6]`` from ``u_rx.sample_i[1]``, agrees with STA's hold slack of that link on the same netlist without derate and uncertainty, 0.0111 ns.
On the placed netlist, without a clock tree, annotating every cell and wire took about 31 min, and with only those that a chain passes the annotation had not ended after 20 min when it was stopped.
Three stack samples of that run were all in Icarus's check of a net's fanout as it inserts a wire, and the placed clock net has over 3,000 loads.

``make check-scan-sdf-chip`` runs both corners on the final netlists with the chip's SPEFs.
From these runs it should take about 12 to 13 min a corner, 25 min in all, and about 21 min a corner with ``--full-sdf``, as long as the final netlist's cells and wires stay near these counts.

What failed or went unchecked
-----------------------------

* ``make check-scan-sdf-chip`` has not run, because the chip's final netlist and SPEFs did not exist. The chip path ran only on the clock tree netlist without chip parasitics, so no chip figure above says how the final chip shifts.
* Icarus evaluates no timing check. The probes check the chain elements' scan data, scan enable, reset and clock pins against the SDF's windows; the ``D`` pins, the clock gates and the SRAMs are not checked.
* A late capture clock that takes the bit launched at the same edge gives no timing check violation at the capture register's pins. It shows as a chain one bit short and as a race line.
* The functional logic that feeds only ``D`` pins keeps zero delay unless ``--full-sdf`` is given, and the SRAMs keep their models' 1 ns read delay.
* The wires at bits of the SRAM bus pins and through bits of a tile's bus ports are left out. No chain passes them.
* The probes' windows come from the SDF values that the simulation takes, the minimum at the fast corner and the maximum at the slow corner, without OCV derate or clock uncertainty, so a margin here is not STA's slack.
* No chip netlist with a lockup latch existed. The latch handling ran only on the tile with a latch put in by the generator.
* A first test run of ``make check-scan-latch`` in the worktree, whose build held only the copied final files, rebuilt the tile from synthesis to detailed routing with the flow's own thread counts (up to 8 in routing) before the check. The rebuilt database was identical to the copied one, and the final files were left as copied.
