Release 1.4
===========

Release 1.4 is the build of commit ``2707d39``.
It puts spare cells into both levels, so that the release's layout can take a metal-only fix, and closes the open points of release 1.3's hand-off: the final stage's summary report, the chain links with a 10% derate, the port registers' spread in sign-off's clock check, and the chip's row in ``signoff/pending``.
It changes no RTL, no target and not the outline, and the testbench and the benches' data are the specification's lock, unchanged.

**This record is partial.** It was written while the release run was still in the chip's sign-off, and is completed when the run, the ``--release`` runs and ``make handoff`` have ended. Until then release 1.2 stays the last signed-off release.

That commit was cloned into ``/work/release14`` beside the specification's lock files, which equal the project's copies, with an empty build folder, and built and judged there by one command::

   make signoff SIGNOFF_FLAGS=--record

The run started at 01:05:25 UTC on 2026-12-24 on 15 cores, with the thread counts that the level configurations pin.
For its first hour a development build of the same flow (below) and CI's run on a clean checkout of the same commit ran beside it, so its times are longer than an idle machine's.
The tile's sign-off had ended by 03:29 with ``SIGNOFF PASS tlt_channel: 27 passed``. The chip's ECO ran three rounds and kept the second, its final stage and GDS with fill ended by 03:20, and by 04:00 its sign-off had passed every check that had ended (all but the mutant and DRC checks, which were still running).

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
