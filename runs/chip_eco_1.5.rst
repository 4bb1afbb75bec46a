Chip ECO on release 1.5's routed chip
=====================================

Release 1.5's chip missed sign-off by 3.6 ps of setup on one CORDIC endpoint and by 0.6 ps of slew at one replica bank's ``A_DIN[1]`` (``release_1.5.rst``).
Its ECO had reached -0.004 ns in the first round and -0.389 ns in the second, and kept the first.
This run repeats the ECO stage of the next flow on that release's routed database, to see whether it closes before a new release run.

What was run
------------

The ECO rounds alone (``python3 flow/chip_eco_rounds.py``, with the environment that ``make`` gives the stage) ran in a scratch folder from release 1.5's ``9_routed.odb`` and its tile abstract, on 2026-12-25 from 02:42 to 03:21 UTC, with the flow's pinned thread counts.
The flow is deterministic at those counts, and the stages before the ECO are unchanged, so a clean build of the same commit reaches the same routed database and this ECO.
The routed chip's first measure repeats release 1.5's (``-1.694 ns``, TNS ``-6.616 ns``, hold ``-0.017 ns``).

Causes, from release 1.5's logs
-------------------------------

* The second round's log reads ``The ECO touched 1019 nets`` after one resize, one driver buffer, eleven SRAM pin buffers and one chain delay.
  The instance lists of the two rounds' databases differ in 21 lines, three of them SRAMs whose one pin had been rewired; the ECO took every net of such a cell into the reroute, and the rerouted region lengthened the steering multiplexer's wires (``sg13g2_a221oi_1`` at 0.10 pF, 1.78 ns), so ``own_q[10]`` read -0.389 ns.
* The first round's worst path ran through ``u_core.u_steering.cell_1115`` (``sg13g2_xnor2_1``, 0.08 pF, 0.99 ns edge, 0.92 ns delay), which the ECO did not buffer because the path read as met when it chose its drivers.
* ``A_DIN[1]`` of ``g_side[1].g_bank[1]`` shares its net with ``A_DIN[9]``, ``[17]`` and ``[25]``: the replica bank writes one data net into four byte lanes, from a ``sg13g2_buf_4`` about 1 mm away.
  The first round buffered three of the four lanes and left the fourth on the long wire.
* Three fanout misses in the flow's reports (``steer_min_mag[9]`` 11, ``canc_delay[9]`` 9, ``place12467`` 9) are antenna diodes: ``steer_min_mag[9]`` drives seven gates and four ``sg13g2_antennanp``.

Design review rows E1 to E3 give the fixes.

Figures
-------

From the rounds' log, one OpenSTA session per mode and corner on each round's extracted chip::

   9_routed         setup   -1.694 ns (TNS   -6.616)  hold  -0.017 ns  limit misses   24
   9_eco_1          setup    0.000 ns (TNS    0.000)  hold   0.000 ns  limit misses    1
   9_eco_2          setup    0.000 ns (TNS    0.000)  hold   0.000 ns  limit misses    0
   kept 9_eco_2

The routed chip's count of 24 was made with the earlier count, diodes included; from the first round on, the count leaves the diodes out (18 on the routed chip in a second scratch run).
The first round's one miss was ``A_DIN[8]`` of the same bank at 0.60 ns, the lane next to the one buffered.

The kept round's summaries (worst setup, worst hold)::

   corner slow func  setup_wns  0.0674  hold_wns 0.1758  limit_misses 0  diode_fanouts 3
   corner typ  func  setup_wns  0.7116  hold_wns 0.1045  limit_misses 0  diode_fanouts 3
   corner fast func  setup_wns  0.7896  hold_wns 0.0526  limit_misses 0  diode_fanouts 3
   shift mode: setup 15.88 ns or more, hold the same as the functional mode at each corner

Against release 1.5's kept round (from its run)::

   9_eco_1 (release 1.5)  setup -0.0036 ns at the slow corner, one SRAM pin over its slew limit
   9_eco_2 (this run)     setup +0.0674 ns, hold +0.0526 ns, no pin over a limit

The rounds' own lines::

   round 1: Resized 61 instances; Buffered 13 gates that drive a failing path with a slow edge or a pin over its slew limit;
            Buffered 36 SRAM inputs over their slew limit or near it; Inserted 16 hold buffers;
            Delayed 85 chain links short of hold with a 10% derate; The ECO touched 474 nets.
   round 2: Resized 1 instances; Buffered 1 gates ...; Buffered 8 SRAM inputs ...; Inserted 1 hold buffers;
            Delayed 1 chain links ...; The ECO touched 23 nets.
   router violations 0, antenna violations 0 after each round

The worst paths of the kept round at the slow corner are inside the CORDIC (``atan_even[4]`` to ``u_x_even.a[15]``, +0.07 ns) and the steering multiplexer (+0.12 ns).

What was not run
----------------

Sign-off was not run on this database: the final stage, the GDS and ``signoff run`` come with the release run of the same flow.
The flow's slacks were within 0.5 ps of sign-off's in release 1.2's ``make flow-against-signoff``, and release 1.5's kept round read the same -0.0036 ns as its sign-off.
A second variant, one buffer for all the byte lanes of a net at an SRAM, was started and stopped before its first round ended, since this one closed; it is not in the flow.
