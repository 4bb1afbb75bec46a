Release 1.4
===========

Release 1.4 is the build of commit ``2707d39``.
It puts spare cells into both levels, so that the release's layout can take a metal-only fix, and closes the open points of release 1.3's hand-off: the final stage's summary report, the chain links with a 10% derate, the port registers' spread in sign-off's clock check, and the chip's row in ``signoff/pending``.
It changes no RTL, no target and not the outline, and the testbench and the benches' data are the specification's lock, unchanged.

**Release 1.4 is not signed off.** The tile passes sign-off with its spares in place. The chip passes every sign-off check but the mutant check, which stays open in ``signoff/pending`` as a ``tool:`` row (below), so its verdict is ``SIGNOFF OPEN`` and its ``--release`` run fails.
Release 1.2 stays the last signed-off release.

That commit was cloned into ``/work/release14`` beside the specification's lock files, which equal the project's copies, with an empty build folder, and built and judged there by one command::

   make signoff SIGNOFF_FLAGS=--record

The run started at 01:05:25 UTC on 2026-12-24 on 15 cores, with the thread counts that the level configurations pin.
For its first hour a development build of the same flow (below) and CI's run on a clean checkout of the same commit ran beside it, so its times are longer than an idle machine's.
The chip's ECO ran three rounds and kept the second, and its final stage and GDS with fill ended by 03:20.
The tile's sign-off had ended by 03:29, and the chip's ended at 04:35:51, its DRC check taking 4,281 s beside the other checks.
The project's own checks of both levels, the status output delays, the latency checks and the flow's timing beside sign-off's followed, and ``make`` ended at 05:44:16 with exit status 0 after 4 h 38 min 51 s (``real 278m50.534s``).
``make`` exits 0 on an open verdict, so exit status 0 does not mean that the chip is signed off.

.. image:: images/tlt_chip_release_1.4.png
   :width: 560

The picture is drawn by ``scripts/layout_image.py --spares`` from this run's ``build/tlt_chip/final.def``; each red square marks a spare cluster.

Reproducibility
---------------

The release commit's flow equals that of the development build in ``/work/dev`` (branch of commits ``7ab4eb4`` to ``2707d39``), which built both levels to their final databases before this run, except that its chip ECO rounds 2 and 3 ran with two message numbers of ``flow/chip_eco.tcl`` changed in between (``FLW-0171`` and ``FLW-0172`` became ``FLW-0173`` and ``FLW-0174``), which changes no result.
The two builds' final DEFs have the same sha256 at both levels, so the next job's ECO can rebuild this release's databases from the release commit:

.. list-table::
   :header-rows: 1

   * - File
     - sha256, release run
     - Development build
   * - ``build/tlt_channel/final.def``
     - ``79fafb53be1a77fe8374702a1858bc0af7b55d57cd5feaef2276811dfa6c782b``
     - the same
   * - ``build/tlt_chip/final.def``
     - ``ae8bad5ab9c808f652c7412bac482406053c190e5747f87d532066845d771819``
     - the same
   * - ``build/tlt_channel/final.gds``
     - ``db7cc8c91ff92b44bee4cd282d1c403cd804470947753d4dd1d4a573a9ac86f0``
     - not streamed in the development build
   * - ``build/tlt_chip/final.gds``
     - ``d0f1e1e9f3b38c45b29bf250fee6f0e5f80a72a116471e8f9949872d0a6bbfdc``
     - not streamed in the development build

Verdicts
--------

The tile, its figures and verdict::

   N/A   record       12 figures were written to runs/signoff.csv, not compared
   figures: synth_cells=4655 die_area_um2=1.5774e+05 core_area_um2=1.5287e+05 cell_area_um2=1.0404e+05 wire_length_um=2.5278e+05 power_mw=3.6195 period_ns=7.14 setup_slack_ns=0.23515 hold_slack_ns=0.098056 timed_endpoints=5432 exceptions=4 excepted_endpoints=0
   SIGNOFF PASS tlt_channel: 27 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults, record

The chip's figures, the mutant check's line and the verdict (every other check passed: lock, design, size, structure, crossings, antenna, placement, equiv, grid, bench, parasitics, electrical, slack, coverage, corners, macros, clocks, constrained, exceptions, sdc, power, gatesim, routing, ir, rtl, lvs, drc, levels and goals)::

   OPEN  mutants      1 of 2 items passed, 2302 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent); ... [open: tool: 25 of 30 caught, one short of 85%. ...]
   PASS  drc          3 of 3 items passed, 4281 s
   figures: bench_cycles_per_sample=4 bench_rx_latency_cycles=5 bench_steer_latency_cycles=18 bench_tx_latency_cycles=5 bench_cycles=1.2873e+05 synth_cells=27159 die_area_um2=7.4071e+06 core_area_um2=3.9834e+06 cell_area_um2=5.1405e+05 wire_length_um=3.1284e+06 power_mw=61.038 period_ns=7.14 setup_slack_ns=0.095257 hold_slack_ns=0.050193 timed_endpoints=18014 exceptions=18 excepted_endpoints=298 max_delays_ns=7 multicycles=1
   SIGNOFF OPEN tlt_chip (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, faults, record

No ``[[allow]]`` entry was added for the spares: the structure, equivalence, crossings, constrained and LVS checks passed at both levels with the spares in place and nothing listed for them.

Release bars
------------

``make release-bars`` ran ``signoff run --release`` at each level in the release clone on this run's databases, each with its own output folder, from 04:35:51, beside the end of ``make signoff``'s own checks:

.. code-block:: text

   signoff run signoff/tlt_channel.toml --release -j 8 --out build/signoff/tlt_channel.release
   PASS  record       14 of 14 items passed, 0 s
   SIGNOFF PASS tlt_channel: 28 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults

.. code-block:: text

   signoff run signoff/tlt_chip.toml --release -j 8 --out build/signoff/tlt_chip.release
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF FAIL tlt_chip (not signed off): 30 passed; failed: mutants; not applicable: frozen, rebuilt, faults

It ended at 05:21 with exit status 2 from ``make``: at a release nothing may stay open, so the open mutant check fails the chip there, even as a ``tool:`` row; every other check passed, and the record check found all 21 of the chip's figures and all 14 of the tile's equal to those that this run wrote.

``make handoff`` ran after it in the same clone, from 05:21:11 to 05:23:35, beside the last own checks, and built and read back 25 views into ``build/handoff``, listed in its ``manifest.sha256``::

   handoff: tlt_chip VDD static IR drop 7.39 mV, 0.62%
   handoff: tlt_chip VSS static IR drop 6.82 mV, 0.57%
   handoff: tlt_chip reports copied from a sign-off run with the verdict OPEN
   handoff: 25 views in build/handoff, listed in manifest.sha256

Spare cells
-----------

Both levels' final databases, read by ``scripts/check_spares`` inside ``make signoff`` (``make check-spares``, ``make check-spares-chip``):

.. list-table::
   :header-rows: 1

   * - Level
     - Clusters
     - Spare cells
     - Placed standard cells
     - Standard-cell area
     - Farthest row site from a cluster (limit)
   * - ``tlt_channel``
     - 4
     - 56
     - 5,900 (0.95% spares)
     - 0.153 mm\ :sup:`2`
     - 194.8 um at (394.8, 5.7) (200 um)
   * - ``tlt_chip``
     - 39
     - 546
     - 36,837 (1.48% spares)
     - 2.170 mm\ :sup:`2`
     - 293.4 um at (658.3, 364.8) (300 um)

Every spare is whole and held in place, every unused spare's inputs are on its cluster's ties, and none stands in a macro's keep-out, at both levels.
Of the chip's 39 clusters, 27 stand on the 32 points of the quincunx lattice that fell in free area and 12 were added where a site was still over the limit; four stand in the spine.
At global placement the tile held 56 spares among 5,437 cells (1.03%) and the chip 546 among 32,927 (1.66%), so the 1% aim holds in the tile; at the chip the distance rule over its ring-shaped standard-cell area sets the count.
The spare maps of both levels are on the Floorplan page (``doc/spare_map_tlt_channel.rst`` and ``doc/spare_map_tlt_chip.rst``, written by ``scripts/spare_map.tcl`` from the development build's final databases, whose DEFs equal this run's).

Power, before and after: the tile's ``power_mw`` moved from 3.6013 to 3.6195 and the chip's from 61.155 to 61.038 (sign-off's figures of release 1.3 and of this run).
The spares themselves take 0.0088 uW in a tile and 0.0860 uW at the top, 0.14 uW over the chip, by their Liberty leakage at the typical corner (``scripts/spare_power.tcl`` on the final databases); their inputs are tied, so they switch nothing.
The rest of each move comes from the new placement, clock tree and repair around the held clusters (the tile's wire length grew 2.3%, the chip's fell 0.6%), and from the 90 delay cells on chain links at the top; it was not split further.

Final summary report
--------------------

``build/tlt_chip/reports/final_summary.txt`` now comes from one OpenROAD session for each mode and corner with sign-off's constraints and the final parasitics (``flow/final_reports.py`` running ``flow/chip_sta.tcl``), and ``make flow-against-signoff`` holds its slacks to sign-off's within 5 ps::

   mode   corner  setup_wns  setup_tns   hold_wns   hold_tns limit_misses
   func   slow      +0.0953    +0.0000    +0.1199    +0.0000            2
   func   typ       +0.8110    +0.0000    +0.0959    +0.0000            2
   func   fast      +0.8464    +0.0000    +0.0502    +0.0000            2
   shift  slow     +15.9826    +0.0000    +0.1200    +0.0000            1
   shift  typ      +18.6904    +0.0000    +0.0959    +0.0000            1
   shift  fast     +19.1118    +0.0000    +0.0502    +0.0000            1

Before (release 1.3) the report read -5.01 ns of setup and -3.47 ns of hold from a session with the slow and fast corners loaded together; sign-off reads setup +0.095257 ns (slow, functional) and hold +0.050193 ns (fast, functional) in this run, which the summary gives to the tenth of a picosecond.
``make flow-against-signoff`` in this run compared the summary with sign-off's report: every slack within 0.4 ps in every mode and corner (``func slow setup +0.0953 +0.0953 +0.0``, ``shift slow setup +15.9826 +15.9830 -0.4``, ``func fast hold +0.0502 +0.0502 +0.0``), PASS.
The two limit misses that the summary counts are two repair buffers over the kit's fanout of 8 as OpenSTA counts it (``place11347``, 11 loads, and ``place11835``, 10); sign-off's electrical check, which leaves antenna diodes aside, passed in every mode and corner.

Chain links
-----------

The links short with a 10% derate were found and their cause is on the Scan page (Chain links with a wider derate): a chain link is mostly a bare wire from ``Q`` to ``SCD``, so its hold rests on the two registers' clock arrivals, and links that join distant leaves, or an ungated leaf and a gated one, lose another 5% of their unshared clock path to the wider derate.
Before the fix, on a routed chip of the release 1.3 flow after its first ECO round (a development build of commit 4869234), the skew script found 43 links short with the derate, the worst ``u_regs.cfg_addr[4]`` to ``u_rx.u_gain.mag_total[14]`` at -0.057 ns (+0.034 ns with the constraints' 5%), and failed on it; release 1.3's record gives -0.040 ns.
In this run the first ECO round delayed 90 links that held by less than 0.02 ns with the derate, 51 of them short of hold, by a ``sg13g2_dlygate4sd1_1`` each before the ``SCD`` pin (``FLW-0173`` lines of ``9_eco_1.log``; by capturing unit: canceller 35, receive interface 19, register file 13, dump collector 13, transmit generator 6, steering 4); the worst was ``u_replica.g_side[0].g_bank[0].u_bank.read_word[2]`` at -0.068 ns. The kept second round found none left.
In this run's skew script (``make check-skew-chip``) every chain link holds at the fast corner with the 10% derate: the worst is +0.017 ns, ``u_rx.gain_clip[11]`` to ``u_regs.irq_mask[1]``, and +0.074 ns with the constraints' 5% (``u_canceller.reference[31]`` to ``u_canceller.window[31]``); the tile's worst is +0.047 ns with the derate.
Both lockup latches stay, and hold into them by +0.123 and +0.152 ns at the fast corner; the two links without a latch hold by +0.205 and +0.226 ns; the shift-mode skew is 0.528 ns at the slow corner.

Port registers in sign-off's clock check
----------------------------------------

Sign-off's port skew for ``clk`` counts each port register's clock arrival from the mean arrival over all the top's ``clk`` registers, not from the port registers' own mean, which the skew script uses.
The port registers hang on the ungated register tree (``clk_centre_regs``) in one leaf group, while 1,959 of the top's 3,098 registers hang behind the 44 clock gates, whose branches add the gate feed buffers, the gates' delay buffers and the gate itself, and so set the mean.
``scripts/port_clock_trace.tcl`` gives each port register's arrival against that mean, one session with sign-off's constraints, and the clock path of the earliest and latest:

* On the routed chip of the release 1.3 flow after its first ECO round, at the slow corner: mean 2.984 ns, the port registers at 2.821 to 2.854 ns (-0.163 to -0.130 ns), ``dac_data[5]`` earliest on ``clkbuf_leaf_152``, while gated leaves reach 3.20 ns (``u_collector.u_bank0.write_data[6]``, behind ``u_write_port_gate`` and its delay buffer). Release 1.3's sign-off read the same shape, 0.156 ns on ``dac_data[5]``, and the candidate of 3fe8c4e 0.064 ns.
* In this release (the development build, whose DEF is this run's): mean 2.886 ns, the port registers at 2.864 to 2.872 ns (-0.023 to -0.014 ns).

So the cause is the balance of the gated branches against the ungated register tree, which the clock stage's gate delay rounds set anew in each build, and not the port box: the port registers' own spread stays within 33 ps in both builds.
Sign-off's clock check in this run reads 0.024 ns for ``clk`` at the slow corner (``dac_data[4]`` at 2.701 ns against a mean of 2.725 ns), 0.031 ns typical and 0.027 ns fast, against the requirements' 0.3 ns (release 1.3: 0.156 ns).
Its ``port_skew_ns`` figure, 0.161 ns, is now the shift mode's, on ``u_rx.u_epoch.count[9]`` at the typical corner against the shift mode's limit of 1.2 ns.

Mutant check
------------

The chip's row in ``signoff/pending`` now starts with ``tool:``.
In this run's mutant folder, as in release 1.3's draw re-run at ``patience = 4`` and ``16`` (Verification page), each of the five survivors' proof logs (``mutants/proofs/proof8.log``, ``14``, ``16``, ``23``, ``24``) is empty, and each command runs ABC under ``prlimit --cpu=20``: the proof was stopped at its 20 s CPU limit before a verdict, not left undecided at its frame limit.
The limit is 20 s at patience 16 as at 4; both runs drew the same mutants with the same verdicts (25 of 30, 17 of 20), in 1,013 s and 1,024 s.
Survivor 16 is proved by ``make formal`` to change no output of ``tlt_spi`` under any inputs, from its reset state of zeros, which is sign-off's own rule for replacing a mutant; the other four are proved only under the chip's legal use.
Had sign-off replaced 16, the draw would hold 25 caught of 29 and one new mutant, and whether the check would pass rests on that one, which no run shows.
Neither the design, the draw nor the locked bench was changed.

Timing
------

Sign-off's worst slacks: setup +0.0953 ns at the slow corner, from ``u_steering.u_cordic.atan_even[4]`` to ``u_steering.filter_step[25]``, and hold +0.0502 ns at the fast corner in both modes, from ``u_tx.code_word[4]`` to ``u_tx.code_fraction[4]``.
The DAC outputs meet their budget by +0.811 ns at worst (typical corner, ``dac_data[2]``).
The ECO stage::

   9_routed         setup   -1.304 ns (TNS   -5.006)  hold  -0.050 ns  limit misses   20
   9_eco_1          setup   -0.141 ns (TNS   -0.141)  hold   0.000 ns  limit misses    7
   9_eco_2          setup    0.000 ns (TNS    0.000)  hold   0.000 ns  limit misses    6
   9_eco_3          setup    0.000 ns (TNS    0.000)  hold   0.000 ns  limit misses    6
   kept 9_eco_2

The first round left the reset tree's recovery path to a replica bank's ``port_b_word[4]`` at -0.141 ns, through a string of ``sg13g2_buf_1`` repair buffers; the second round's sizing closed it.

Clock pin slew
--------------

Sign-off's clock check gives 128.1 ps at worst at the typical corner (limit 150 ps), on ``u_replica.request_index[7]``; release 1.3 gave 90.3 ps.
Read one OpenSTA session a corner over the top's 3,165 register clock pins on this run's final database and extracted wires: 161.0 ps at the slow corner, 128.1 ps typical and 106.2 ps fast, the same three registers ``u_replica.request_index[7]``, ``[10]`` and ``[11]`` worst at each; every other pin is under 124 ps.
**So three clock pins are over 135 ps at the slow corner, and release 1.3's figure (no pin over 135 ps at any corner) does not hold.**
Cause: the leaf net ``clknet_3_3__leaf_u_core_u_canceller_u_replica_request_clk`` is driven by a ``sg13g2_buf_16`` at (1303.2, 706.9) um and reaches the three registers at about (885, 865) um, some 570 um of routed wire away, beside a far buffer that the clock stage's slew mending added for its other loads. The mending judges slew on the placement's estimate, and these three pins stayed under its 100 ps there.
It is not fixed in this release: a fix (a buffer beside the three registers, by the ECO's clock trim on the extracted wires) needs another run of the flow. The tile's worst clock pin is 43.2 ps at the typical corner.

Own checks, latency checks and hand-off
---------------------------------------

Inside ``make signoff`` unless named:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Tile: scan shift in zero delay and with the fast and slow corners' SDF; four-state reset; skew; flat timing; current density (worst ratio 0.3751); utilization; spares
     - all PASS
   * - Chip: scan shift, zero delay, and with the SDF at the fast and slow corners
     - PASS, 4 chains of 2,076, 2,076, 2,080 and 2,080 registers, tiles included; 280 s, and 2,122 and 2,069 s side by side
   * - Chip: four-state reset simulation
     - PASS
   * - Chip: skew script
     - PASS, insertion 3.180 ns and skew 0.528 ns at the slow corner in both modes (0.434 typical, 0.357 fast); every chain link holds with the 10% derate
   * - Chip: flat timing over both levels
     - PASS, setup +0.095 ns slow, hold +0.050 ns fast, in both modes
   * - Chip: current density
     - PASS, worst ratio 0.6995 of 680,564 segments (release 1.3: 0.7804)
   * - Chip: utilization
     - PASS, 51.01% against 52% (release 1.3: 50.85%)
   * - Chip: spares (``make check-spares-chip``)
     - PASS, 39 clusters, 546 cells, farthest row site 293.4 um
   * - Chip: bus plan
     - PASS, longest DAC way 1,152 um against the plan's 1,570 um (release 1.3: 1,053 um)
   * - Status output delay (``make output-delay``)
     - done; ``pps`` 12.02 ns slow, 7.56 ns typical, 5.21 ns fast, rising, at 10 pF
   * - Latency checks, RTL and both final netlists (``make netlist-latency``)
     - PASS: 5, 18 and 5 cycles, 4 cycles per sample
   * - Flow against sign-off, and the final summary report (``make flow-against-signoff``)
     - PASS, every mode and corner within 0.4 ps

Figures that moved from release 1.3
-----------------------------------

``runs/signoff.csv`` is renewed from this run.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3
     - Release 1.4
     - Cause
   * - tile ``setup_slack_ns``
     - 0.368477
     - 0.235151
     - Another placement around the four held clusters; the worst path is now ``channel[0]`` to ``code_slew[10]``. Not traced further.
   * - tile ``cell_area_um2``, ``wire_length_um``
     - 103,321 and 247,013
     - 104,041 and 252,781
     - The 56 spare cells (about 700 um\ :sup:`2`) and their tie wires; placement around them.
   * - tile ``power_mw``
     - 3.6013
     - 3.6195
     - The new placement and tree; the spares' own leakage is 0.009 uW.
   * - tile ``hold_slack_ns``
     - 0.097345
     - 0.098056
     - Another placement and repair.
   * - chip ``power_mw``
     - 61.155
     - 61.038
     - Clock power 8.766 to 8.549 mW (another tree), macros 22.148 to 22.256 mW (the tiles' new power), the 90 chain delay cells and the spares beside; not split further.
   * - chip ``cell_area_um2``
     - 507,626
     - 514,054
     - 546 spare cells (about 6,900 um\ :sup:`2`) and 90 delay cells, less other repair.
   * - chip ``wire_length_um``
     - 3,148,127
     - 3,128,350
     - Another placement; not traced net by net.
   * - chip ``setup_slack_ns``, ``hold_slack_ns``
     - 0.097775 and 0.050968
     - 0.095257 and 0.050193
     - Another placement and repair; the worst setup path moved to the CORDIC's ``atan_even`` into the loop filter.
   * - chip ``timed_endpoints``, ``excepted_endpoints``
     - 17,991 and 252
     - 18,014 and 298
     - The new cells (spare flip-flops, delay cells) and another repair; not traced endpoint by endpoint.

What failed or went unchecked
-----------------------------

* The chip's mutant check (above), so the chip is ``SIGNOFF OPEN`` and this release is not signed off.
* Three clock pins over 135 ps at the slow corner (above).
* The mutant check's ``patience`` was raised only in a copy of the configuration, for one run; the release uses the committed ``patience = 4``.
* The split of the power moves by cause, and the endpoint count moves, were not traced.
* The development build's chip was not streamed to GDS, so only its DEFs are compared.
