Release 1.9, hand-off views from sign-off's extraction
======================================================

Release 1.9 changes no RTL, constraint, layout, fill, limit or sign-off configuration. It writes the SPEF and the
Liberty models without fill of every release, 1.1 to 1.6, from the extraction that sign-off's timing makes, instead
of the layout tool's own, and it adds a check of the pin plan on every layout. Release 1.9 is commit c3651b3. Run 27
is its release run, and every figure below is run 27's.

Two extractions
---------------

Up to release 1.8 the views recipe extracted the routed database in the layout tool's own session, and the models
were written from that SPEF. Sign-off's timing, and the views with fill, extract the routed DEF in OpenROAD with the
same kit rules. Both SPEF files of release 1.4 at the slow corner, from run 27, hold the same 34,440 nets:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Sum over every net
     - Layout tool's extraction
     - Sign-off's extraction
   * - Total capacitance, slow corner
     - 411.36 pF
     - 402.67 pF
   * - Ground capacitance
     - 170.52 pF
     - 246.07 pF
   * - Coupling capacitance
     - 240.84 pF
     - 156.60 pF
   * - Resistance
     - 1.461 Mohm
     - 6.065 Mohm

The layout tool's extraction gives each net about a sixth of the resistance (median ratio 0.167 per net) and moves part
of the ground capacitance into coupling. Its wires are therefore mostly faster, and the models written from it set an
input's earliest arrival that meets hold too early and an output's clock-to-output too early. In release 1.8's models of
release 1.4, in the ``func`` mode at the slow corner, the largest difference from OpenROAD's figures on sign-off's
extraction is the hold of ``rng_data[11]``, 0.318 ns in the model against 0.419 ns, so a chip that meets hold at that
pin against the model can miss it by 101 ps.

Change
------

The views recipe, which every release's views target shares, now copies the routed DEF and extracts it in OpenROAD
with the fill stage's script (``flow/fill_parasitics.tcl``), which writes each corner's file with the capacitance
factor in its unit line alone, 1.12 at the slow corner and 0.88 at the fast one. The four models are written from it
as before, one session per mode and corner. The layout tool's extraction (``flow/parasitics.tcl``) is kept as a
planted input of the self-test. In run 27 every released SPEF of every release equals the parasitics of its sign-off
run at the same corner but for the date line, so the delivered parasitics are those that sign-off timed.

The views' check gains two parts, and the self-test two planted inputs:

* Each SPEF is read with the netlist at its corner (``flow/check_spef.tcl``), and every net with a load must have
  parasitics. The drivers without parasitics are counted with their reason: the spare cells' outputs, which drive
  no net (675, 671, 645 and 630 in releases 1.3 to 1.6), and in release 1.6 ``net2259``, a buffer output with no
  load and no wire. A SPEF without the net ``reg_ack`` fails (``spef: FAIL net reg_ack, driven by output10987/X,
  has no parasitics in …``).
* The same port figures are taken in OpenROAD from the routed DEF, the released SPEF and the mode's model
  constraints (``flow/def_figures.tcl``), and each model's own figures must match them within 5 ps
  (``scripts/compare_figures.py``). The layout tool's extraction, written again by the self-test and given in place
  of the released SPEF with only its divider line changed to ``|``, fails by 100.7 ps on release 1.1 (the hold of
  ``rng_data[11]``), 55.8 ps on release 1.5 and 94.5 ps on release 1.6.

The self-test's copy of the layout tool's extraction is the file that release 1.8's recipe released. Without its date
line, release 1.1's has the MD5 a36a9268… in both the self-test and the views that ``make signoff`` wrote on
b6121e1 in this run, and so do those of releases 1.5 and 1.6.

The model check of earlier releases stands, and every model passed it within 2.2 ps of the layout's figures.
Every model also matches OpenROAD's figures within 3.2 ps.

Before and after
----------------

The before column compares the models of release 1.8, which ``make signoff`` wrote on b6121e1 in this run, with the port
figures that OpenROAD takes on the new SPEF; the after column the models of release 1.9 with the same figures. The
release notes' section Release 1.9 gives releases 1.4 to 1.6 at every mode and corner. Largest differences over both
modes and both corners:

.. list-table::
   :header-rows: 1
   :widths: 12 58 30

   * - Release
     - Before, largest (ps), figure, mode and corner
     - After, largest (ps)
   * - 1.1
     - 100.6, hold of ``rng_data[11]`` on ``clk``, ``func`` slow, optimistic
     - 3.2
   * - 1.2
     - 101.4, the same
     - 3.2
   * - 1.3
     - 101.4, the same
     - 3.2
   * - 1.4
     - 101.4, the same (0.318 ns in the model against 0.419 ns)
     - 3.2
   * - 1.5
     - 72.5, late clock-to-output of ``scan_out[6]`` on ``clk``, ``shift`` fast, optimistic
     - 1.6
   * - 1.6
     - 94.8, setup of ``rng_valid`` on ``clk``, both modes at slow, pessimistic
     - 2.2

Releases 1.4, 1.5 and 1.6 at each mode and corner, and the counts of figures optimistic by more than 5 ps, are in the
release notes.

Views with and without fill
---------------------------

The views with fill now require the released SPEF to equal the fill stage's extraction without fill but for its date
line, which held in every release at both corners, so the two sets of views differ by the fill alone. A released SPEF
with one net's capacitance raised by 1 % fails that check. The fill moves the port figures of the models' sessions by up
to 180.0 ps (the late clock-to-output of ``scan_out[1]`` in release 1.5's ``shift`` mode at the slow corner), and by 3.2
to 18.9 ps at the median (the integration notes, section Views with fill, give each mode and corner). The views with
fill are byte-equal to those of release 1.8's development runs (section Release run), since their inputs did not change.

Pin plan
--------

``scripts/pin_plan.py`` reads the pin plan from the layout settings through ``scripts/pin_plan_settings.tcl``
(``flow/settings.tcl`` and the grade's or derivative's file) and holds a DEF's signal ports to it. Every routed DEF
passed:

.. code-block:: text

   pin plan: reading build/layout/final.def
   pin plan: PASS steps: 125 steps of 0.96 um inside groups, 6 of 1.92 um across gaps
   pin plan: 6 passed, 0 failed
   pin plan: reading build/eco/layout/final.def
   pin plan: PASS steps: 125 steps of 0.96 um inside groups, 6 of 1.92 um across gaps
   pin plan: 6 passed, 0 failed
   pin plan: reading build/spare/layout/final.def
   pin plan: PASS steps: 125 steps of 0.96 um inside groups, 6 of 1.92 um across gaps
   pin plan: 6 passed, 0 failed
   pin plan: reading build/metal/layout/final.def
   pin plan: PASS steps: 125 steps of 0.96 um inside groups, 6 of 1.92 um across gaps
   pin plan: 6 passed, 0 failed
   pin plan: reading build/g167/layout/final.def
   pin plan: PASS steps: 125 steps of 0.96 um inside groups, 6 of 1.92 um across gaps
   pin plan: 6 passed, 0 failed
   pin plan: reading build/compact/layout/final.def
   pin plan: PASS steps: 125 steps of 0.48 um inside groups, 6 of 0.96 um across gaps
   pin plan: 6 passed, 0 failed

The first slot, ``reg_req``, lies at 835.20 um in releases 1.1 to 1.5 and at 804.48 um in release 1.6, where the plan
puts it, and every pin is 0.20 x 0.72 um. The self-test moves ``rst_n`` in release 1.6's placed DEF by one step (0.48 um
east) and ``scan_mode`` in release 1.1's by 0.96 um, and both fail on their steps (``pin plan: FAIL steps: ... rst_n
0.96 um after clk, planned 0.48 um``).

Release run
-----------

A clean clone of b6121e1 beside the locked files, with an empty ``HOME``, ran ``make signoff`` at its defaults
(``THREADS`` 4, three sign-off runs side by side at two threads each). The clone was then fast-forwarded to the
release commit c3651b3, whose changes touch no input of the six sign-off runs (the views recipe and its checks, the
pin plan check, the views with fill's checks and ``make signoff-build``), and ran ``make signoff-build``, which
redid the views of every release with their checks, the views' self-tests of releases 1.1, 1.5 and 1.6 and the pin
plan checks, and then ``make -k -j3 fill-all``.

``make signoff`` took 7,457 s (124 minutes), about 22 minutes of build and 102 of sign-off. Every run ended in
``SIGNOFF PASS``, and every routed DEF had the MD5 of runs 20 and 22 to 26 (55c28b17…, 98911da1…, 39a41c1a…,
769e6e17…, 90872b0d… and 3f834135…).

.. list-table::
   :header-rows: 1
   :widths: 34 14 26 26

   * - Configuration
     - Minutes
     - Bench runs, seconds
     - Share of the 80 s time-out
   * - ``signoff/pka.toml``
     - 44
     - 13.29
     - 17 %
   * - ``signoff/pka_eco.toml``
     - 47
     - 18.03
     - 23 %
   * - ``signoff/pka_spare.toml``
     - 49
     - 17.32
     - 22 %
   * - ``signoff/pka_metal.toml``
     - 51
     - 21.27
     - 27 %
   * - ``signoff/pka_compact.toml``
     - 51
     - 22.01
     - 28 %
   * - ``signoff/pka_167.toml``
     - 54
     - 21.92
     - 27 %

The first three ran side by side, and the last three followed as places came free. CI ran beside the build steps
and the first minute of the sign-off runs, and development view runs beside the build steps and the first minutes of
the first three. Nothing else ran beside
the sign-off runs. Every bench took well under half of its time-out, against up to 38.45 s at the same width in run
26, and the sign-off runs took 102 minutes against 149. What made run 26 slower was not found.

``make signoff-build`` on c3651b3 took 1,372 s and passed. It wrote the SPEF and the models of every release again,
with their checks, and of the hand-off views only those changed: ``pka.gds``, ``pka.lef``, ``pka.v``,
``pka_func.sdc`` and ``pka_shift.sdc`` of every release kept the MD5 that ``make signoff`` had given them on
b6121e1, and every ``pka_slow.spef``, ``pka_fast.spef`` and ``pka_MODE_CORNER.lib`` changed. It also ran the own
checks and self-tests of ``make signoff`` again, every one passing.

``make -k -j3 fill-all`` then took 2,140 s (36 minutes) and ended with exit code 2, because each deck run ends in
``SIGNOFF FAIL`` on AFil.g and TM2.c alone, as in runs 25 and 26. Everything else passed, and every planted fault of
the fill comparison, the outline measurement, the power comparison and the views with fill was found, the released
SPEF with one net's capacitance raised by 1 % among them. The deck runs took 13 to 18 minutes side by side and each
power run 186 to 215 s. The power with fill is that of run 26 (45.97, 53.95 and 44.93 mW). The models, port
figures and SPEF with fill are byte-equal to those of release 1.8's development runs (the SPEF but for its date
line), the filled streams too but for the dates in their library and cell records, and ``doc/layout_fill.png`` has
the committed picture's pixels.

CI passed on clean clones with an empty ``HOME``: on c3651b3 in 649 s, beside the build steps, and on 8f33d90 (the
release commit with the tools guide's update) in 563 s, beside ``make fill-all``.

Not run
-------

* The layout flow's timing after detailed routing, and the ECO scripts' timing, still read the layout tool's
  extraction (placement, the clock tree and global routing time on estimates). Closure used it, and sign-off's
  timing judges each layout afresh, so it was not changed.
* Views of the typical corner, and the models at other loads and input slews than the constraints'.
* A check in the pin plan that names a missing port. The plan is built from the ports that the DEF holds, so a
  missing port shows only as wrong steps, and the placed layout check and the abstract check of the views count the
  132 signal ports.
