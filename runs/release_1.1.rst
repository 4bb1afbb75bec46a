Release 1.1
===========

Release 1.1 is the build of commit ``ec6b563``.
That commit was cloned into ``/work/release3`` beside the specification's lock files, with an empty build folder, and built and judged there by one command::

   make signoff SIGNOFF_FLAGS=--record

``SIGNOFF_FLAGS=--record`` makes both levels' sign-off runs write their figures to ``runs/signoff.csv``, which is how a release renews the figures that the record check compares with; the commit after it carries that file and this record, and changes no file that the flow or sign-off's other checks read.
The run started at 21:34 UTC on 2026-12-21 on 15 cores, with the thread counts that the level configurations pin (4 to 8 a tool).
The tile's flow and sign-off were done by 21:44, the chip's flow by 00:01, its sign-off by 01:07, and the project's own checks of both levels by 01:29, when ``make`` ended with exit status 0.

.. image:: images/tlt_chip_release_1.1.png
   :width: 560

The picture is drawn by ``scripts/layout_image.py`` from this run's ``build/tlt_chip/final.def``.

Verdicts
--------

The tile, its figures and its verdict::

   N/A   record       12 figures were written to runs/signoff.csv, not compared
   figures: synth_cells=4655 die_area_um2=1.5774e+05 core_area_um2=1.5287e+05 cell_area_um2=1.0332e+05 wire_length_um=2.4701e+05 power_mw=3.6013 period_ns=7.14 setup_slack_ns=0.36848 hold_slack_ns=0.097345 timed_endpoints=5432 exceptions=4 excepted_endpoints=0
   SIGNOFF PASS tlt_channel: 27 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults, record

The tile's twelve figures equal those already in ``runs/signoff.csv``, so the file's tile rows did not change.

The chip, each check's line, its figures and its verdict::

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 3 s
   PASS  size         2 of 2 items passed, 11 s
   PASS  structure    6 of 6 items passed, 36 s
   PASS  placement    3 of 3 items passed, 54 s
   PASS  antenna      1 of 1 items passed, 92 s
   PASS  equiv        6 of 6 items passed, 97 s
   PASS  bench        15 of 15 items passed, 111 s
   PASS  crossings    12 of 12 items passed, 140 s
   PASS  parasitics   3 of 3 items passed, 158 s
   PASS  grid         11 of 11 items passed, 158 s
   PASS  electrical   19 of 19 items passed, 158 s
   PASS  slack        36 of 36 items passed, 161 s
   PASS  corners      12 of 12 items passed, 166 s
   PASS  coverage     3 of 3 items passed, 170 s
   PASS  clocks       16 of 16 items passed, 221 s
   PASS  constrained  19 of 19 items passed, 221 s
   PASS  sdc          24 of 24 items passed, 222 s
   PASS  exceptions   3 of 3 items passed, 222 s
   PASS  macros       15 of 15 items passed, 260 s
   PASS  gatesim      20 of 20 items passed, 617 s
   PASS  power        5 of 5 items passed, 791 s
   PASS  routing      6 of 6 items passed, 915 s
   PASS  ir           2 of 2 items passed, 1014 s
   PASS  rtl          6 of 6 items passed, 1454 s
   PASS  lvs          24 of 24 items passed, 1628 s
   PASS  mutants      2 of 2 items passed, 1736 s
   PASS  drc          3 of 3 items passed, 3935 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   figures: bench_cycles_per_sample=4 bench_rx_latency_cycles=5 bench_steer_latency_cycles=18 bench_tx_latency_cycles=5 bench_cycles=1.2873e+05 synth_cells=28938 die_area_um2=7.4071e+06 core_area_um2=3.9834e+06 cell_area_um2=5.2862e+05 wire_length_um=3.1942e+06 power_mw=79.107 period_ns=7.14 setup_slack_ns=0.002775 hold_slack_ns=0.01888 timed_endpoints=17891 exceptions=18 excepted_endpoints=472 max_delays_ns=7 multicycles=1
   SIGNOFF PASS tlt_chip: 30 passed; not applicable: frozen, rebuilt, faults, record

Both levels are signed off.
``signoff/pending`` was empty in this commit, so nothing was open.
The record check was not applicable in this run, because a run with ``--record`` writes its figures and does not compare them.
A later run of the figure checks and the record check alone, without ``--record``, on the same databases in the same clone (``signoff run signoff/tlt_chip.toml --only size,bench,slack,exceptions,power,routing,record``) is given under Record check below.
``signoff run --release`` was not run; with the pending list empty it applies the same bars, and no ``[[fault]]`` is marked for release only.

Notes that sign-off gave and that bear on what it judged:

* DRC ran the kit's 863 rules with density, found 0 violations, and did not count the 843 markers of the kit's recommended rule ``Pad.fR`` (a metal exit of 7 um from a pad opening) that lie inside black boxes where each bond pad meets its I/O cell, as at release 1.0. The tile, the SRAMs and the kit's I/O cells are black boxes to DRC and LVS; the tile passed in its own run of this build.
* LVS compared 189,966 instances, 38,485 nets and 46 ports of the top.
* Slack times the tile by its timing views, not flat; the project's flat timing check below times both levels' netlists and parasitics together.
* Mutants: the chip's draw leaves five survivors, the same as before (``edge_count[1]`` of ``tlt_spi``, the request synchronizer's test-mode bypass, tile 0's NCO clock gate test enable, ``own_seen`` of the collector, and ``dump_out_valid`` of the last tile), each proved equivalent to the RTL by ``make formal`` (Verification page).
* Power counts each tile at the 3.601 mW of its own sign-off run; the activity comes from a run without cell delays, so glitch power is left out.

Timing
------

Sign-off's worst slack of each kind and corner in the functional mode:

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup (ns)
     - Hold (ns)
     - Recovery (ns)
     - Removal (ns)
     - DAC output setup / hold (ns)
   * - slow
     - +0.0028
     - +0.198
     - +0.139
     - +0.872
     - +0.800 / +1.977
   * - typical
     - +2.724
     - +0.129
     - +2.837
     - +0.496
     - +0.768 / +2.908
   * - fast
     - +4.179
     - +0.039
     - +4.386
     - +0.296
     - +0.844 / +3.488

The worst setup path is now inside the steering loop's CORDIC, ``u_x_even.a[10]`` to ``u_x_even.a[21]``, at +0.0028 ns: the prompt multiplexer paths, which missed by 0.309 ns at release 1.0, are met after the ECO's gate buffers.
The worst hold is +0.01888 ns in the shift mode at the fast corner, from ``u_spi.spi_miso`` to the scan input of ``u_rx.epoch_cycles[10]``; in the functional mode it is +0.039 ns at ``B_ADDR[0]`` of the replica bank ``g_side[1].g_bank[1]``.
The setup margin is thin: 2.8 ps at the slow corner on one path.

Electrical: no pin over its slew, capacitance or fanout limit in any mode or corner; the 18 pad pins that face the board are held to their delay tables' range as the configuration lists them.
Clocks: the worst register clock pin slew is 105.2 ps (limit 150 ps) at ``g_side[0].return_6[7]``, and the port registers of ``clk`` spread 0.155 ns from their mean at the slow corner (limit 0.5 ns in sign-off's check; 0.3 ns in the project's own check below).

The chip through the flow
-------------------------

Every stage up to detailed routing has the same inputs as the run of ``b205033`` (``release_1.1_candidate.rst``) and gave the same figures: global route read -0.12 ns and the routed, extracted chip -0.614 ns (TNS -5.878 ns) at the slow corner, on the prompt multiplexer paths.
The ECO stage then ran its rounds, each timed by the stage on its own extraction, one session per mode and corner, as sign-off times them:

.. list-table::
   :header-rows: 1

   * - Database
     - Setup, slow (ns)
     - Hold, fast, func / shift (ns)
     - What the round did
   * - routed
     - -0.614 (TNS -5.878)
     - +0.0027 / +0.0027
     - 0 router and 0 antenna violations; 11 limit misses at the slow corner by the stage's count, pad pins aside
   * - round 1
     - +0.0014
     - -0.0033 / -0.0032
     - 47 cells sized up on 44 failing endpoints; an ``sg13g2_buf_4`` beside each of 5 prompt multiplexer gates with an edge over 0.8 ns; 8 SRAM inputs over their slew limit buffered; 8 hold buffers; 1,127 nets touched and routed again; antennas repaired (11 nets, then 0)
   * - round 2, kept
     - +0.0028
     - +0.039 / +0.0189
     - one ``sg13g2_buf_4`` before ``B_ADDR[4]`` of the replica bank ``g_side[1].g_bank[1]``, which round 1 had left 3.3 ps short of hold; 331 nets routed again

Round 2 met timing, so the stage kept it and stopped.
Its last figures equal sign-off's to the picosecond: setup +0.002775 ns, and hold +0.01888 ns.
Both rounds routed with no router or antenna violation, and the design area that the flow reports (placed cells and macros at their outlines) was 2,046,453 um2 after round 1 and 2,046,509 um2 after round 2.
The stage's own count of limit misses, pad pins aside, fell from 11 to 3 in round 1: three fanouts of 9 to 11 against 8, which count antenna diodes; sign-off counts those diodes as capacitance and not as fanout, and reads the worst fanout there as 8 of 8.

A parallel run, in a clone of the same commit whose build folder held copies of the candidate run's tile and routed chip, ran the same ECO stage from 21:55 and reached the same figures in each round; its chip was judged by sign-off without the tile's sign-off folder beside it, so its levels and LVS checks failed for want of the tile's verdict, and its power left out the tiles (57.5 mW).
It is named here only because it showed, an hour before this run, that DRC passes on this chip (``PASS drc 3 of 3``); this run's own DRC is the one above.

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - Stage
     - Tile
     - Chip
   * - synthesis to placement
     - 1 min
     - 7 min (21:44 to 21:51)
   * - clock tree
     - 0.5 min
     - 1 min
   * - global route, with repair and antennas
     - 0.5 min
     - 21.5 min
   * - detailed route
     - 4 min
     - 55 min
   * - ECO rounds (two, the second kept)
     - none
     - 43 min
   * - final reports, GDS, seal ring and fill
     - 0.5 min
     - 9 min
   * - timing views (tile)
     - 1 min
     - none
   * - sign-off
     - 4 min
     - 66 min, DRC's 3,935 s among them, beside the other checks
   * - own checks, both levels
     - 22 min
     -

The chip ran beside the parallel run above (6 to 8 threads), so its times are those of a shared machine.

The project's own checks
------------------------

``make signoff`` ran them after the sign-off runs, on this run's databases, netlists and sign-off reports, and all passed:

.. list-table::
   :header-rows: 1

   * - Check
     - Tile
     - Chip
   * - scan shift (``scripts/scan_shift.py``)
     - PASS, 1 chain of 869 registers
     - PASS, 4 chains of 2,077 registers each, through the tiles' netlists
   * - four-state reset (``scripts/four_state.py``)
     - PASS, no output unknown after reset
     - PASS, no output unknown after reset
   * - clock insertion, skew and port register spread at the slow corner (``scripts/clock_skew.py``)
     - PASS, 1.301 ns, 0.113 ns, 46 ps
     - PASS, 3.302 ns at a replica SRAM's ``B_CLK``, 0.475 ns over 8,103 clock pins of both levels, 41 ps
   * - flat timing over both levels (``scripts/flat_timing.py``)
     - PASS, setup +0.368 ns, hold +0.097 ns
     - PASS, setup +0.003 ns, hold +0.039 ns (func) and +0.019 ns (shift), both netlists with their extracted parasitics in one session a corner
   * - DC current density (``scripts/current_density.py``)
     - PASS, 62,799 segments, worst ratio 0.409
     - PASS, 690,345 segments of both rails, worst ratio 0.650 (a 14-cut Via1 to Via4 stack of ``VSS``)
   * - utilization (``scripts/utilization.tcl``)
     - PASS, 67.59% against 70%
     - PASS, 51.38% against 52%, core 1,995.84 um
   * - bus plan (``scripts/bus_plan.py``)
     - n/a
     - PASS on every bus; longest DAC way 1,280 um; no shape over an SRAM or a tile off Metal5, none above Metal5

At the typical and fast corners the chip's clock insertion is 2.101 and 1.440 ns, its skew 0.296 and 0.214 ns, and its port register spread 38 and 36 ps.
Flat timing also prints the spread of ``clk`` arrivals in the shift mode, 1.024 ns at the slow corner (0.969 ns at release 1.0); the skew limit is held in the functional mode by the skew script, and the shift mode meets setup by 15.4 ns and hold by 0.019 ns.

IR drop and power
-----------------

Sign-off's static analysis at the testbench's workload activity and the typical corner, fed at the supply pads' pin shapes on TopMetal2:

.. list-table::
   :header-rows: 1

   * - Level
     - Power
     - ``VDD`` worst drop
     - ``VSS`` worst rise
     - Limit
   * - tile
     - 3.60 mW
     - 0.047% (0.57 mV)
     - 0.03% (0.38 mV)
     - 1%
   * - chip
     - 79.1 mW
     - 0.79% (9.53 mV)
     - 0.69% (8.32 mV)
     - 2%

Of the chip's 79.1 mW, 22.1 mW are the six tiles and six SRAMs, 20.1 mW the pads, 17.0 mW the clock network, 17.0 mW the registers and 2.8 mW the logic.

Record check
------------

After the run, in the same clone, whose ``runs/signoff.csv`` the run had written, from 01:30 to 01:45::

   signoff run signoff/tlt_chip.toml --only size,bench,slack,exceptions,power,routing,record -j 4 --out build/signoff/tlt_chip.record_check

::

   PASS  size         2 of 2 items passed, 8 s
   PASS  routing      6 of 6 items passed, 278 s
   PASS  slack        36 of 36 items passed, 337 s
   PASS  bench        15 of 15 items passed, 353 s
   PASS  exceptions   3 of 3 items passed, 422 s
   PASS  power        5 of 5 items passed, 431 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PARTIAL tlt_chip (not signed off): 7 passed; not run: lock, design, coverage, ...

The 16 items are the check that every figure of the run has a row, and 15 of the chip's 19 rows, each equal to its recorded value; the three area rows and the timed endpoint count come from checks that this run left out.
The run is no sign-off (``--only``); it shows that the recorded figures hold for a run that does not record.

Hand-off views and latency
--------------------------

``make handoff`` was run in the release clone after the run, on its databases and sign-off runs, from 01:29:36 to 01:32:24 (168 s, beside the latency run below).
It built and checked all 25 views, copied both levels' reports from sign-off runs with the verdict PASS, and read the static IR drop as sign-off gave it (``tlt_chip`` ``VDD`` 9.54 mV, 0.79%, ``VSS`` 8.32 mV, 0.69%).

``make netlist-latency`` was started in the release clone at 01:29.
Its RTL run passed, with the latencies of the plan: 5 cycles from the FIFO output to every channel's accumulator (bound 8), 18 from the epoch end to the new transmit carrier frequency (bound 20), 5 from the transmit NCO to the DAC pad register (bound 5), and 4 core cycles per sample.

Its netlist run, the same workload on both levels' final netlists with the latency assertions bound to their registers, built in 574 s and then ran out of the script's limit of 3,600 s (``exit status timeout``, ``netlist_sim: FAIL``), from 01:41 to 02:41, on a machine that also ran CI for 20 minutes of that hour.
It gave no verdict, so the latency checks are not shown on release 1.1's netlists by this script; at release 1.0 the same run took 36 to 86 minutes by the machine's load (``netlist_latency.rst``).
A second run of the netlist view with a limit of 9,000 s was started in the release clone at 02:47, on a machine otherwise idle, and had not ended when this record was committed.
Sign-off's gatesim check passes the testbench on release 1.1's final netlist, and its goals check holds the four latencies as the RTL bench measures them.

Against release 1.0
-------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.0
     - Release 1.1
   * - chip verdict
     - SIGNOFF FAIL: setup, SRAM pin slew and clock pin slew missed, and a stale pending row
     - SIGNOFF PASS, 30 checks
   * - setup, slow corner
     - -0.309 ns, 17 endpoints
     - +0.0028 ns
   * - hold
     - +0.0155 ns
     - +0.0189 ns
   * - SRAM input slew, slow corner
     - 6 pins over, 0.903 ns against 0.595 ns
     - none over
   * - clock pin slew, typical corner
     - 158.5 ps, 4 pins over
     - 105.2 ps
   * - bus plan
     - ``core_dac_data[9]`` 1,631 um against 1,570 um
     - PASS, 1,280 um
   * - clock insertion / skew, slow corner
     - 3.171 ns / 0.450 ns
     - 3.302 ns / 0.475 ns
   * - cell area (standard cells, top)
     - 526,891 um2
     - 528,618 um2
   * - wire length
     - 3,182 mm
     - 3,194 mm
   * - power
     - 78.9 mW
     - 79.1 mW
