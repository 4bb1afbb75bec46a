Shift mode: runs, lockup latches and a balanced shift clock
============================================================

This development run built the chip with the new scan stitch and shift-mode clock, routed it, and ran sign-off and the new checks on it.
It is not a release run. The flow at commit ``0f5533f`` built the chip from synthesis to the kept ECO round, from 16:39 to 19:08 UTC, on a new machine, beside the project's other runs. The tile is release 1.1.1's, the same netlist.
The last signed-off release is still 1.1.1.

Stitch and shift clock
----------------------

The stitch keeps each test-multiplexed tree's registers as one run and closes it with a lockup latch where it enters the core tree::

   [INFO FLW-0023] The adc_clk tree's 154 registers go on chain 2.
   [INFO FLW-0023] The spi_sclk tree's 61 registers go on chain 3.
   [INFO FLW-0024] Chain 2 takes the adc_clk run after u_core.u_tx.u_gold_code.g1\[6\]$_DFFE_PN1P_, 82 um from its start.
   [INFO FLW-0024] Chain 3 takes the spi_sclk run after u_core.u_rx.u_epoch.length\[11\]$_DFFE_PN1P_, 26 um from its start.
   [INFO FLW-0025] Added 2 lockup latches.

All four chains hold 2,077 registers, as before.
At clock tree synthesis the flow delays each multiplexer's ``clk`` input until its tree's middle arrival meets the core tree's at the slow corner::

   [INFO FLW-0131] Delayed the adc_clk multiplexer's clk input by 4 buffers: its tree's middle arrival 2.780 ns, the core tree's 2.802 ns at the slow corner.
   [INFO FLW-0131] Delayed the spi_sclk multiplexer's clk input by 3 buffers: its tree's middle arrival 2.786 ns, the core tree's 2.802 ns at the slow corner.

The shift pass of the hold repair at clock tree synthesis added 4 hold buffers.
Sign-off's structure, crossings and equivalence checks passed on the clock tree database, with the two latches listed as allowed.

.. list-table:: Shift-mode ``clk`` spread over every register and macro clock pin, flat over both levels (``make check-skew-chip``)
   :header-rows: 1

   * - Corner
     - Release 1.1.1
     - This run
   * - slow
     - 1.024 ns
     - 0.465 ns
   * - typical
     - not measured
     - 0.298 ns
   * - fast
     - not measured
     - 0.205 ns

The functional mode gives an insertion of 3.227 ns and a skew of 0.437 ns at the slow corner over 8,103 clock pins (release 1.1.1: 3.302 and 0.475 ns).
The chains pass between clock trees at four links: two through the lockup latches, with at least 20.2 ns of hold, and two into the runs without a latch, holding by 0.285 ns (ADC) and 0.303 ns (SPI) at the fast corner.
The worst chain link holds by 0.085 ns at the fast corner, and by 0.028 ns with a 10% derate in place of the constraints' 5%, where release 1.1.1's H1 link failed by 0.053 ns.
The Scan page gives each link at every corner.

Route and ECO
-------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - synthesis to placement
     - 7.5 min, from 16:39
     - chains as above
   * - clock tree
     - 2 min
     - setup +0.03 ns, hold +0.05 ns on placement estimates
   * - global route
     - 13.5 min
     - setup -0.11 ns, TNS -0.98 ns
   * - detailed route and antennas
     - 108 min
     - 5 Metal5 shorts left between prompt nets near the spine at the core's middle height; 1 antenna violation
   * - ECO rounds (two, the second kept)
     - 17.5 min
     - no router or antenna violation

Detailed routing took twice release 1.1.1's 50.5 min, most of it in the last 20 iterations on the shorts, which the ECO's reroute cleared.

::

   eco: 9_routed         setup   -0.877 ns (TNS   -4.804)  hold  -0.014 ns  limit misses   18
   eco: 9_eco_1          setup    0.000 ns (TNS    0.000)  hold  -0.006 ns  limit misses   12
   eco: 9_eco_2          setup    0.000 ns (TNS    0.000)  hold   0.000 ns  limit misses   12

In round 1 the repair read its own worst hold at 0.0572 ns (FLW-121), while the extracted database gave -0.0065 ns at ``B_ADDR[4]`` of a replica SRAM, whose new hold buffer the repair had just placed on estimated wires (review row T2).
Round 2 repaired it from the extracted figures, to +0.0323 ns.

Sign-off
--------

The final stage, GDS, seal ring and fill, and sign-off ran outside ``make`` on a copy of the kept database, from 19:48 UTC, after one fix.
The first sign-off stopped on the IR drop check, because the seven shift delay buffers had no supply connection: ``dont_touch`` had kept ``global_connect`` from them.
The flow now connects their supply pins itself (``557c077``) and stops the clock tree stage on any cell without supply, which fails on this run's clock tree database (``FLW-132 spi_sclk_shift_delay_2/VDD has no supply``).
The routed database was patched by a short script that connected the 14 supply pins, and the final stage ran on it.

``signoff run`` gave ``SIGNOFF FAIL tlt_chip: 27 passed; failed: lvs, electrical, levels, record``.

.. list-table::
   :header-rows: 1

   * - Check
     - Cause
     - Follow-up
   * - ``lvs``, ``levels``
     - the build folder held no sign-off run of the tile, which ``make signoff`` runs first (``inside/tlt_channel: nothing shows that this macro is clean``)
     - passed when run again with release 1.1.1's tile run beside it (below)
   * - ``electrical``
     - three pins of one steering net, ``u_core.u_steering.cell_566/B`` and its antenna diode among them, at 2.59 ns of slew against 2.507 ns at the slow corner
     - the ECO now buffers the driver of every pin over its slew limit (``02fb28c``). A trial round on the kept database buffered that one gate, left the slow corner with only the three pad pins that sign-off holds to their tables, and moved no slack by more than 1 ps.
   * - ``record``
     - ``power_mw`` 57.671 against 79.107, because the tiles counted no power without their own run; ``excepted_endpoints`` 270 against 472
     - power: 79.279 mW when run again (below). The excepted endpoints fall with the chain links that cross between ``clk`` and the multiplexed trees' clocks, from 104 to 4, whose scan inputs the crossing exceptions cover in the functional mode. This count was not checked endpoint by endpoint.

Run again with release 1.1.1's tile run copied beside it (``signoff run --only lvs,levels,power,ir,record``), LVS, levels, power, IR drop and the power figure's record item passed: 79.279 mW (release 1.1.1: 79.107 mW), and a static drop of 9.48 mV on ``VDD`` and 9.63 mV on ``VSS`` (release 1.1.1: 9.53 and 8.32 mV), both under the 2% bar.

Every other check of the first run passed, among them timing (setup +0.1028 ns at the slow corner, hold +0.0323 ns at the fast corner, both modes), DRC with the flow's fill (3,131 s), routing, antennas, structure, crossings, equivalence, gatesim, IR drop and mutants.
The release run renews the record from its own figures.

Flow against sign-off
---------------------

``scripts/flow_against_signoff.py`` times the final database with the ECO rounds' own session and the final SPEFs in each mode and corner, beside sign-off's report.
Every slack agrees within 0.4 ps::

   mode   corner  kind   flow_ns   signoff_ns  difference_ps
   func   slow    setup   +0.1028     +0.1028           -0.0
   func   slow    hold    +0.2323     +0.2323           +0.0
   func   typ     setup   +0.7511     +0.7511           -0.0
   func   typ     hold    +0.1191     +0.1191           -0.0
   func   fast    setup   +0.8226     +0.8226           +0.0
   func   fast    hold    +0.0323     +0.0323           -0.0
   shift  slow    setup  +16.4543    +16.4540           +0.3
   shift  slow    hold    +0.2323     +0.2323           +0.0
   shift  typ     setup  +18.3803    +18.3800           +0.3
   shift  typ     hold    +0.1191     +0.1191           -0.0
   shift  fast    setup  +18.9406    +18.9410           -0.4
   shift  fast    hold    +0.0323     +0.0323           -0.0

Its fault case, a copy of sign-off's report with the fast shift-mode hold lowered by 10 ps, failed as it should (``shift fast hold +10.0 ps``).
The difference that row H1 left open lay inside the ECO's repair session, not in these figures: that session judged hold with ``test_mode`` at 0, where the chain links out of the multiplexed trees are waived crossings (review row T1).
On this run's routed database, the lockup latches' links read as untimed with ``test_mode`` at 0 and at 3.80 and 4.03 ns in the shift setting.

Scan shift
----------

``scripts/scan_shift.py`` shifted a pattern through the four chains of the final netlists, through both lockup latches, in zero delay (68 s), and with the SDF of each corner written from the final SPEFs::

   scan_shift: 8310 of 8310 chain clock pins within 10 ps of STA's arrival, worst 6.2 ps at u_core.g_channel[5].u_channel/accumulator[102]$_DFF_PN0_ (1.2310 against 1.2248 ns)
   scan_shift: 0 timing check violations on 8310 chain elements
   scan_shift: worst hold margin 0.1763 ns at u_core.u_collector.code_own[24]$_DFFE_PN0P_ (chain 3)
   scan_shift: PASS, 4 chains of 2077, 2077, 2077, 2077 registers, fast corner delays, 689 s

   scan_shift: 0 timing check violations on 8310 chain elements
   scan_shift: worst hold margin 0.4343 ns at u_core.u_tx.spread_cos[7]$_DFF_PN0_ (chain 2)
   scan_shift: PASS, 4 chains of 2077, 2077, 2077, 2077 registers, slow corner delays, 913 s

The slow corner's first run stopped on a hold check of an SRAM BIST pin written without an edge, which the script now reads as both edges.
The SDF fault cases ran on the tile (``scan_sdf.rst``), not on this chip.

Layout
------

.. image:: images/tlt_chip_shift_mode.png
   :width: 480

Not done
--------

* No ``make signoff`` on a clean checkout: the release run of this work is still to come, and with it ``--release``, ``make handoff`` and the latency checks.
* The flow's three later fixes (supply pins of the delay buffers, the clock tree stage's supply check, the ECO's slew buffering) have not run end to end: the first was applied to this database by a patch, the third in one trial round.
* Of the own checks only the scan shift (both kinds), the skew check and the flow comparison ran on this chip. Flat timing, current density, utilization, the bus plan, the status output delays and the latency checks did not.
