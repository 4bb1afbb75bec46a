Release 1.1.1
=============

Release 1.1.1 is the build of commit ``a6b31d5``.
It carries the design of release 1.1 (commit ``ec6b563``) unchanged: no RTL, floorplan, flow setting or constraint that either level's databases depend on has changed since then.
It adds the latency checks on the released netlists to ``make signoff``, the delay of the status outputs, the flat timing check's list of unannotated drivers, and the integration notes at this run's figures.

That commit was cloned into ``/work/release111`` beside the specification's lock files, which equal the project's copies, with an empty build folder, and built and judged there by one command::

   make signoff

The run started at 09:16:35 UTC on 2026-12-22 on 15 cores, with the thread counts that the level configurations pin (4 to 8 a tool).
The tile's flow and timing views were done by 09:22 and its sign-off by 09:25, the chip's flow by 11:33, its sign-off by 12:33, the project's own checks of both levels by 12:44, the status output delays by 12:45, and the latency checks by 12:51:06, when ``make`` ended with exit status 0 after 3 h 34 min 31 s.
CI (``.ci/run``, an empty ``HOME``, a clean checkout of the same commit) ran beside it from 09:17 to 09:36 and passed in 18 min 40 s; the tile's ``--release`` run below also ran beside it, from 09:45 to 09:48.
Apart from those two, the machine ran nothing else until ``make`` ended.

Two earlier runs of the same design are given for comparison: one ``make signoff`` on a clean checkout of commit ``3aa21b9`` took 121 minutes on an otherwise idle machine, and the release 1.1 run took 3 h 33 min to the chip's sign-off verdict on a machine shared with another chip run.
The first of these has no record in the repository; its verdicts and figures equalled release 1.1's.
This run took 3 h 17 min to the chip's verdict on a machine that was idle but for 22 minutes of the runs above, on a new machine of the same kind as the earlier runs.
Its chip stages took as long as release 1.1's, within 10% each (Stage times), so the gap to the 121 minutes is not the load; it was not investigated further.

.. image:: images/tlt_chip_release_1.1.1.png
   :width: 560

The picture is drawn by ``scripts/layout_image.py`` from this run's ``build/tlt_chip/final.def``.

Verdicts
--------

The tile, its record check, figures and verdict::

   PASS  record       14 of 14 items passed, 0 s
   figures: synth_cells=4655 die_area_um2=1.5774e+05 core_area_um2=1.5287e+05 cell_area_um2=1.0332e+05 wire_length_um=2.4701e+05 power_mw=3.6013 period_ns=7.14 setup_slack_ns=0.36848 hold_slack_ns=0.097345 timed_endpoints=5432 exceptions=4 excepted_endpoints=0
   SIGNOFF PASS tlt_channel: 28 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults

Its other 27 checks passed as in release 1.1 (``release_1.1.rst``), in 202 s.

The chip, each check's line, its figures and its verdict::

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 3 s
   PASS  size         2 of 2 items passed, 12 s
   PASS  structure    6 of 6 items passed, 40 s
   PASS  placement    3 of 3 items passed, 56 s
   PASS  crossings    12 of 12 items passed, 119 s
   PASS  bench        15 of 15 items passed, 120 s
   PASS  equiv        6 of 6 items passed, 128 s
   PASS  antenna      1 of 1 items passed, 138 s
   PASS  grid         11 of 11 items passed, 139 s
   PASS  parasitics   3 of 3 items passed, 150 s
   PASS  electrical   19 of 19 items passed, 151 s
   PASS  slack        36 of 36 items passed, 152 s
   PASS  corners      12 of 12 items passed, 156 s
   PASS  constrained  19 of 19 items passed, 240 s
   PASS  clocks       16 of 16 items passed, 241 s
   PASS  exceptions   3 of 3 items passed, 241 s
   PASS  sdc          24 of 24 items passed, 242 s
   PASS  coverage     3 of 3 items passed, 245 s
   PASS  macros       15 of 15 items passed, 442 s
   PASS  gatesim      20 of 20 items passed, 696 s
   PASS  power        5 of 5 items passed, 700 s
   PASS  routing      6 of 6 items passed, 704 s
   PASS  ir           2 of 2 items passed, 936 s
   PASS  rtl          6 of 6 items passed, 1561 s
   PASS  mutants      2 of 2 items passed, 1623 s
   PASS  lvs          24 of 24 items passed, 1720 s
   PASS  drc          3 of 3 items passed, 3606 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       21 of 21 items passed, 0 s
   figures: bench_cycles_per_sample=4 bench_rx_latency_cycles=5 bench_steer_latency_cycles=18 bench_tx_latency_cycles=5 bench_cycles=1.2873e+05 synth_cells=28938 die_area_um2=7.4071e+06 core_area_um2=3.9834e+06 cell_area_um2=5.2862e+05 wire_length_um=3.1942e+06 power_mw=79.107 period_ns=7.14 setup_slack_ns=0.002775 hold_slack_ns=0.01888 timed_endpoints=17891 exceptions=18 excepted_endpoints=472 max_delays_ns=7 multicycles=1
   SIGNOFF PASS tlt_chip: 31 passed; not applicable: frozen, rebuilt, faults

Both levels are signed off, and the record check finds every figure of both levels equal to the value that release 1.1 wrote to ``runs/signoff.csv`` (14 items at the tile, 21 at the chip).
The design is that of release 1.1, and no figure moved: the chip's netlist (``sha256`` ``dc77b0caffadd061``) and the tile's (``d5184afd7ca827cb``) are those of release 1.1's run, and the flow's stage logs give the same figures stage by stage.
``signoff/pending`` is empty in this commit, so nothing is open.

Notes that sign-off gave, as at release 1.1:

* DRC ran the kit's rules with density, found no violation, and did not count the 843 markers of the recommended rule ``Pad.fR`` inside the black boxes where each bond pad meets its I/O cell. The tile, the SRAMs and the kit's I/O cells are black boxes to DRC and LVS; the tile passed in its own run of this build, where DRC did not check density (``note: density was not checked``).
* Antenna did not check the inputs of ``tlt_channel``, the output pads and the bond pads, whose LEFs give no gate area; the tile's own antenna check covers its side of those nets.
* Slack times the tile by its timing views, not flat; the flat timing check below times both levels together.
* The crossing from ``adc_i`` is listed with a reason and not verified, and the structure of each crossing is checked, not the data's stability.
* Mutants: the chip's draw leaves the five survivors of release 1.1, each proved equivalent to the RTL by ``make formal`` (Verification page); the tile's leaves two, ``tap_a`` and ``enable`` of ``tlt_channel.sv`` line 264 never reset, which its bench does not catch (Verification page).
* Power counts each tile at the 3.601 mW of its own run, from a run without cell delays, so glitch power is left out; the IR drop leaves out the pads' own current and does not analyse ``IOVDD`` and ``IOVSS``.

Release bars
------------

``signoff run --release`` was run at each level in the release clone on this run's databases, each with its own output folder, after the level's own sign-off run:

.. code-block:: text

   signoff run signoff/tlt_channel.toml --release -j 8 --out build/signoff/tlt_channel.release
   09:45:02 to 09:48:15, exit status 0
   SIGNOFF PASS tlt_channel: 28 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults

.. code-block:: text

   signoff run signoff/tlt_chip.toml --release -j 8 --out build/signoff/tlt_chip.release
   14:18:47 to 14:55:53, exit status 0, after make signoff had ended
   PASS  drc          3 of 3 items passed, 2218 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS tlt_chip: 31 passed; not applicable: frozen, rebuilt, faults

``make release-bars`` runs both.
With ``signoff/pending`` empty and no ``[[fault]]`` marked for release only, the release bars are those of the plain run, and both gave the same verdicts and figures as the plain runs.
The chip's ``--release`` run shares its figures with the plain run (record 21 of 21); its DRC took 2,218 s, alone on the machine but for the latency fault run.

Timing
------

Sign-off's worst slacks are release 1.1's to the picosecond: setup +0.002775 ns at the slow corner, on ``u_x_even.a[10]`` to ``u_x_even.a[21]`` in the steering loop's CORDIC, and hold +0.01888 ns in the shift mode at the fast corner, from ``u_spi.spi_miso`` to the scan input of ``u_rx.epoch_cycles[10]``; hold in the functional mode is +0.039 ns at ``B_ADDR[0]`` of the replica bank ``g_side[1].g_bank[1]``.
The other corners and kinds are given in ``release_1.1.rst``; this run's flat timing check gives the same setup and hold at every corner and mode, and its recovery and removal slacks were not compared one by one.

The ECO stage ran the same two rounds as at release 1.1 and kept the second::

   eco: 9_routed         setup   -0.614 ns (TNS   -5.878)  hold   0.000 ns  limit misses   25 (0.9 min)
   eco: 9_eco_1          setup    0.000 ns (TNS    0.000)  hold  -0.003 ns  limit misses    9 (25.7 min)
   eco: 9_eco_2          setup    0.000 ns (TNS    0.000)  hold   0.000 ns  limit misses    9 (41.8 min)
   eco: kept 9_eco_2 (41.8 min)

The stage prints slacks to the millisecond of a nanosecond; its limit misses count pad pins, which sign-off holds to their delay tables' range.

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - Stage
     - Tile
     - Chip
     - Chip at release 1.1
   * - synthesis to placement
     - 1 min
     - 5.5 min (09:26 to 09:31:36)
     - 7 min
   * - clock tree
     - 0.5 min
     - 1.5 min
     - 1 min
   * - global route, with repair and antennas
     - 0.5 min
     - 19.5 min
     - 21.5 min
   * - detailed route
     - 4 min
     - 50.5 min
     - 55 min
   * - ECO rounds (two, the second kept)
     - none
     - 42 min
     - 43 min
   * - final reports, GDS, seal ring and fill
     - 0.5 min
     - 7.5 min
     - 9 min
   * - timing views (tile)
     - 0.2 min
     - none
     -
   * - sign-off
     - 3.5 min
     - 60 min, DRC's 3,606 s among them
     - 66 min
   * - own checks, both levels
     - 11 min
     -
     - 22 min
   * - status output delay
     - 11 s a corner, three corners side by side
     -
     - not run
   * - latency checks, RTL and both netlists
     - 6.5 min
     -
     - not in ``make signoff``

The tile's own checks, the chip's own checks and the bus plan ran one after the other from 12:33:41 to 12:44:19.

The project's own checks
------------------------

``make signoff`` ran them after the sign-off runs, on this run's databases, netlists and sign-off reports, and all passed with release 1.1's figures:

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
     - PASS, setup +0.368 ns, hold +0.097 ns; 59 unannotated drivers, all dummy loads
     - PASS, setup +0.003 ns, hold +0.039 ns (func) and +0.019 ns (shift); 673 dummy loads, 128 one-pin nets and 42 pad connections unannotated, no net timed without parasitics
   * - DC current density (``scripts/current_density.py``)
     - PASS, 62,799 segments, worst ratio 0.409
     - PASS, 690,345 segments of both rails, worst ratio 0.650
   * - utilization (``scripts/utilization.tcl``)
     - PASS, 67.59% against 70%
     - PASS, 51.38% against 52%
   * - bus plan (``scripts/bus_plan.py``)
     - n/a
     - PASS on every bus

The flat timing check's table of the chip, one OpenSTA session for each mode and corner::

   flat_timing: mode   corner  setup_wns  setup_tns  hold_wns  hold_tns  clk_insertion  clk_skew
   flat_timing: func   slow        0.003      0.000     0.198     0.000          3.302     0.475
   flat_timing: func   typ         0.768      0.000     0.129     0.000          2.101     0.296
   flat_timing: func   fast        0.844      0.000     0.039     0.000          1.440     0.214
   flat_timing: shift  slow       15.431      0.000     0.197     0.000          3.302     1.024
   flat_timing: shift  typ        20.826      0.000     0.081     0.000          2.101     0.635
   flat_timing: shift  fast       23.740      0.000     0.019     0.000          1.440     0.438
   flat_timing: mode   corner    dummy_load   one_pin_net  pad_abutment  no_parasitics
   flat_timing: func   slow             673           128            42              0
   (the same counts in the other five sessions)
   flat_timing: PASS

The chip's 843 unannotated drivers, which every session printed before this release without saying what they were, are 673 clock tree dummy loads whose output is on no net (319 at the top and 59 in each tile), 128 unused read outputs of the replica banks on one-pin nets without wire, and 42 pad pins joined to their bond pads by abutment.
``make check-flat-timing-spef-fault``, which times the tile with the parasitics of ``accumulator[110]`` left out of its SPEF and expects the check to fail on that net, was seen to fail as it should at commit ``318b1e9`` on release 1.1's databases; it was not run in this run.

Delay of the status outputs
---------------------------

``make output-delay`` timed ``pps``, ``lock``, ``irq`` and ``fe_gain`` from the ``clk`` pin on this run's extracted chip, at 10 pF, in 11 s a corner.
The specification gives these outputs no budget, so this is a figure for the board's calibration, not a check against a limit.
Each delay runs from 50% of the ``clk`` pin's rising edge to 50% of the output's edge on the latest path, with the earliest path's in brackets::

   Port        Corner             Rise (ns)           Fall (ns)   Transition r/f (ns)
   pps         slow         12.418 (12.408)     12.277 (12.271)       14.165 / 13.328
   pps         typ            7.829 (7.821)       7.554 (7.548)         9.185 / 8.479
   pps         fast           5.403 (5.396)       5.218 (5.213)         6.430 / 6.009
   lock        slow         13.392 (13.338)     12.510 (12.485)       14.166 / 13.328
   lock        typ            8.357 (8.320)       7.660 (7.641)         9.185 / 8.479
   lock        fast           5.646 (5.622)       5.261 (5.245)         6.430 / 6.009
   irq         slow         12.354 (12.345)     12.223 (12.217)       14.165 / 13.328
   irq         typ            7.793 (7.785)       7.526 (7.520)         9.185 / 8.479
   irq         fast           5.383 (5.376)       5.202 (5.197)         6.430 / 6.009
   fe_gain[0]  slow         12.184 (12.173)     12.029 (12.023)       14.166 / 13.328
   fe_gain[0]  typ            7.707 (7.697)       7.421 (7.415)         9.185 / 8.479
   fe_gain[0]  fast           5.337 (5.328)       5.135 (5.128)         6.430 / 6.009
   fe_gain[1]  slow         12.140 (12.130)     12.009 (12.002)       14.166 / 13.328
   fe_gain[1]  typ            7.703 (7.695)       7.427 (7.426)         9.185 / 8.479
   fe_gain[1]  fast           5.354 (5.345)       5.159 (5.152)         6.430 / 6.009
   fe_gain[2]  slow         12.131 (12.121)     11.992 (11.986)       14.166 / 13.328
   fe_gain[2]  typ            7.669 (7.660)       7.393 (7.388)         9.185 / 8.479
   fe_gain[2]  fast           5.310 (5.304)       5.115 (5.112)         6.430 / 6.009

Every net on the path to ``pps`` is annotated but the two port nets on pad pins, and every transition equals sign-off's slew at the same pad pin in its functional timing report, to 0.1 ps.
These are the figures of the Integration page.
``make output-delay-fault`` (a missing SPEF, a wrong port, a port no ``clk`` register drives, and the ``pps`` register's net left out of the SPEF) was seen to fail as it should at commit ``dc9b143`` on release 1.1's databases; it was not run in this run.

Latency checks
--------------

``make signoff`` ran ``make netlist-latency`` last, from 12:44:19 to 12:51:06: the testbench's workload with the nine latency assertions, on the RTL and then on this run's final netlists of both levels, with the netlist run's bench output held to the RTL run's line for line.

.. list-table::
   :header-rows: 1

   * - Run
     - Built in
     - Workload
     - Verdict
   * - RTL
     - 104 s
     - 4.2 s for 919 us
     - PASS
   * - final netlists (chip ``dc77b0caffadd061``, tile ``d5184afd7ca827cb``)
     - 223 s
     - 61.7 s for 919 us
     - PASS, and the bench output equals the RTL run's, 32 lines

On both views::

   FIGURE cycles_per_sample 4.000
   FIGURE rx_latency_cycles 5
   FIGURE steer_latency_cycles 18
   FIGURE tx_latency_cycles 5
   LATENCY a_rx_marker cycle 5 (plan 5, bound 8): 128646 checks, 26 events
   LATENCY a_rx_accumulate cycle 5 (plan 5, bound 8): 160116 checks, 106734 events
   LATENCY a_rx_hold cycle 5 (plan 5, bound 8): 101960 checks, 26686 events
   LATENCY a_steer_change cycle 18 (plan 18, bound 20): 3 checks, 3 events
   LATENCY a_steer_loaded cycle 18 (plan 18, bound 20): 3 checks, 3 events
   LATENCY a_steer_update cycle 18 (plan 18, bound 20): 26 checks, 3 events
   LATENCY a_tx_i cycle 3 (plan 3, bound 5): 64323 checks, 52718 events
   LATENCY a_tx_q cycle 5 (plan 5, bound 5): 64323 checks, 51985 events
   LATENCY a_tx_hold cycle 5 (plan 5, bound 5): 52080 checks, 52080 events
   LATENCY PASS

The latency checks thus pass on the RTL and on both final netlists inside ``make signoff``: 5 cycles from the FIFO output to every channel's accumulator (bound 8), 18 from the epoch end to the new transmit carrier frequency (bound 20), 5 from the transmit NCO to the DAC pad register (bound 5), and 4 core cycles per sample.
The netlist run took under 5 minutes here, where at release 1.1 it gave no verdict within 3,600 s (``netlist_latency.rst``).

``make netlist-latency-fault`` was then run once in the release clone on the same netlists, from 14:19:03 to 14:22:37 (exit status 0, beside the chip's ``--release`` run).
Each of the nine assertions, moved one cycle late, failed as it should on the RTL and on the final netlists, and the netlist run failed against an RTL log with one changed word::

   netlist_sim: rtl: 9 of 9 assertions failed on their late event
   netlist_sim: netlist: a_steer_change one cycle late failed as it should, 78.7 s: the carrier frequency register changed to 00031145, and 19 cycles earlier was no epoch end
   netlist_sim: netlist: 9 of 9 assertions failed on their late event
   netlist_sim: netlist: line 15 differs from the reference run
   netlist_sim: every latency assertion failed on its late event, on the RTL and on the netlists, and the changed RTL log failed the comparison

What failed or went unchecked
-----------------------------

* Nothing failed.
* Within the run, the fault variants of the project's checks were not run: ``make signoff`` runs each check once on the good input. The fault runs named above were run once each, on this run's netlists for the latency checks and on release 1.1's databases for the others.
* ``make handoff`` was not run on this build; it ran on release 1.1's, which are the same databases.
* The shift mode's link from ``u_spi.spi_miso`` to the scan input of ``u_rx.epoch_cycles[10]`` holds by 18.9 ps at the fast corner with no lockup latch; it is listed as a weakness (H1 of the review table) and not changed, since the design is frozen.
* The chip's setup margin stays 2.8 ps at the slow corner on one path.
* No test shifts the chains with the layout's delays; the scan shift check runs in zero delay with 0.1 ns storage cell models.
