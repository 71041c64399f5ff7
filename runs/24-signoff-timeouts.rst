Release run with doubled sign-off time-outs
===========================================

Commit 2eb1d66 gives the sign-off configurations of releases 1.1 to 1.4 (``signoff/pka.toml``,
``signoff/pka_eco.toml``, ``signoff/pka_spare.toml`` and ``signoff/pka_metal.toml``) sign-off's documented time-out
setting, ``patience = 2``, which the configurations of releases 1.5 and 1.6 already had. Every tool's time-out is
doubled; the bench's becomes 80 s against the design's 40 s. The reason written in each file is run 23's: with the six
sign-off runs side by side, the twelve bench runs of release 1.4 took 37.7 s of their 40 s. Nothing else changed: no
RTL, constraint, flow script, setting, limit, layout, bench run, plusarg, mutant, check or goal.

Run 24 is the release run of commit 2eb1d66.

Release run
-----------

A clean clone of 2eb1d66 beside the locked files ran ``make signoff`` at the default settings (``THREADS`` 4, six
sign-off runs side by side at two threads each), with an empty ``HOME``. It took 7,607 s (127 minutes): 34 minutes to
build the six layouts with their views, own checks and self-tests, and 93 minutes for the six sign-off runs. Each run
ended in ``SIGNOFF PASS``, with the record check passing:

.. list-table::
   :header-rows: 1
   :widths: 30 14 12 22 22

   * - Configuration
     - Minutes
     - Checks
     - Bench runs, seconds
     - Share of the 80 s time-out
   * - ``signoff/pka.toml``
     - 67
     - 30
     - 22.0
     - 27 %
   * - ``signoff/pka_eco.toml``
     - 71
     - 31
     - 30.0
     - 37 %
   * - ``signoff/pka_spare.toml``
     - 77
     - 31
     - 29.2
     - 36 %
   * - ``signoff/pka_compact.toml``
     - 87
     - 31
     - 37.9
     - 47 %
   * - ``signoff/pka_167.toml``
     - 92
     - 31
     - 39.2
     - 49 %
   * - ``signoff/pka_metal.toml``
     - 93
     - 31
     - 38.4
     - 48 %

The bench seconds are sign-off's ``rtl_simulation_s``, the twelve runs' time together. Every bench took less than half
of its time-out, so ``make signoff`` keeps six runs side by side as its default. The margin is thin. Release 1.5's
bench took 39.2 s, 0.8 s under half of its time-out, and the bench time rises with the load. Release 1.4's took
36.6 s in a trial before this run, in which only the six configurations' bench checks ran side by side (``signoff run
--only bench`` on the files of 2eb1d66), and 38.4 s here beside the other checks. On a machine slower than this one (15 cores, 47 GB) run ``make signoff
SIGNOFF_PARALLEL=3``.

The routed DEFs had the MD5s of runs 20 and 22:

.. list-table::
   :header-rows: 1
   :widths: 14 36 50

   * - Release
     - Routed DEF
     - MD5
   * - 1.1
     - ``build/layout/final.def``
     - 55c28b17848384019ed5a8cc381525d3
   * - 1.2
     - ``build/eco/layout/final.def``
     - 98911da178439a672a4144c6f23978be
   * - 1.3
     - ``build/spare/layout/final.def``
     - 39a41c1a7e2b451713bed50b8dccb909
   * - 1.4
     - ``build/metal/layout/final.def``
     - 769e6e17b588c0c73c5b3429953f18cd
   * - 1.5
     - ``build/g167/layout/final.def``
     - 90872b0d8e7666cf55296a6743a21779
   * - 1.6
     - ``build/compact/layout/final.def``
     - 3f8341359c1553e499d5f2b7b4ecffc0

Sign-off's figures lie within 0.05 % of the 84 figures recorded in ``runs/signoff.csv`` (setup +0.537 ns, +0.466 ns
and +1.331 ns for releases 1.4, 1.5 and 1.6; hold +0.059, +0.058 and +0.066 ns; power 45.31, 53.13 and 44.23 mW). The
own checks that ``make signoff`` runs gave the figures of runs 15, 19 and 22 as rounded in the README: SRAM clock leads of 0.307 to
0.361 ns (release 1.4), 0.704 to 0.765 ns (1.5) and 0.316 to 0.378 ns (1.6), and the farthest control and datapath
spares at 374.5 and 189.8 um (1.4), 382.0 and 184.9 um (1.5) and 366.1 and 172.6 um (1.6).

CI passed on a clean clone of 2eb1d66 with an empty ``HOME`` in 1,056 s, while the release run built its layouts.

Not run or not judged
---------------------

* No ``signoff run --release`` was run; run 23 ran the derivative's, and run 20 the grade's.
* Sign-off reports the checks ``rebuilt``, ``levels`` and ``faults`` as not applicable to every configuration, and
  ``frozen`` to ``signoff/pka.toml``, as in run 23.
* The bench's time-out is taken as the design's 40 s times the patience, as sign-off's help describes the setting;
  no bench was run into its time-out.
