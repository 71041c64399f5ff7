Honeyeater-PKA release notes
============================

Honeyeater-PKA is delivered as one flat hard macro ``pka`` in IHP SG13G2, with six 256x64 SRAMs, an outline of
1,802.40 x 1,126.44 um and 132 pins on the south edge. Releases 1.1 to 1.5 fit the same slot of the chip. Release 1.1
is the base layout, and releases 1.2, 1.3 and 1.4 are changes made on it one after another, each with every earlier
wire held. Release 1.5 implements release 1.4 again at a shorter engine period. Release 1.6 is a compact derivative of
release 1.4 with four 64x64 SRAMs, on a smaller outline of its own. Release 1.10 mends releases 1.4, 1.5 and 1.6 by a
metal-only change on each, in their slots. Each release still builds from its own commit, and every figure below names
the run that measured it. The runs table in ``runs/`` gives every run's commit and figures.

A later release keeps every known weakness of the releases before it unless its section says it is closed. If you
integrate a release, read its section and the known weaknesses of the releases below it.

Release 1.10
------------

Release 1.10 is commit e181920. It mends releases 1.4, 1.5 and 1.6 so that ``DONE`` is set on the ``clk`` edge at
which ``BUSY`` falls, by a metal-only change on each of their routed layouts, and it states by edges what the
documents left loose at the end of a run, at ``READY`` and at the random-number port. Run 28, its release run, made
every figure here but the picture, which was drawn from the same routed DEF before it, and the run record Release
1.10, DONE on the edge at which BUSY falls, gives them all.

What changes for you
~~~~~~~~~~~~~~~~~~~~

In releases 1.1 to 1.6 the sequencer clears ``eng_busy`` and pulses a registered ``eng_done`` on the same edge, and
the register block sets ``DONE`` from it one edge later. A ``STATUS`` read executed one edge after ``BUSY`` falls
therefore returns ``BUSY`` 0 and ``DONE`` 0 (0x00000010 with ``READY`` set), and a write of 1 to ``DONE`` executed at
that edge is lost, because the late setting wins. Firmware that polls ``STATUS`` until ``BUSY`` is 0 and judges the
run from that read takes a completed run for a refused or aborted one. Firmware that waits for ``DONE`` or
``reg_irq``, as the interface guide's steps say, is not affected.

Release 1.10 sets ``DONE`` on the edge at which ``BUSY`` falls, so every ``STATUS`` read after that edge shows
``DONE`` at 1 until you clear it, and a write of 1 to ``DONE`` after that edge clears it. ``BUSY`` still falls at edge
1 + C, an ``ABORT`` executed one edge before still leaves ``DONE`` at 0, a write of 1 to ``DONE`` executed at that edge
still loses, and ``reg_irq`` rises and falls at the same edges as before. The one difference is the mend itself: after
a write of 1 to ``DONE`` executed one edge after the fall of ``BUSY``, ``DONE`` stays 0 and ``reg_irq`` does not rise
for that run. The specification's section Release 1.10 mend
of DONE at the end of a run gives the rule and a table of the accesses around the fall of ``BUSY``.

Each mend takes the slot, outline, pins and SDC of the release that it changes. Take the netlist, the stream, the SPEF
and the models anew (the integration notes, section Release 1.10). The models' port figures lie within 4.1 ps of the
release's own. Release 1.10 has no filled stream.

How it was made
~~~~~~~~~~~~~~~

A third RTL patch, ``eco/done_rtl.patch``, makes the sequencer drive ``eng_end``, high in the scrub's last cycle unless
an abort arrives in it, which is the D value of the ``eng_done`` flop. The register block sets ``DONE`` from it and
holds ``regs_irq`` low while ``eng_done`` is high, which keeps ``regs_irq`` on release 1.4's edges. In each layout the
change takes ``eng_end`` from the flop's D net through a spare buffer to the gate that forms the next ``DONE``, and
gates the D input of ``regs_irq`` with a spare mux. No cell is added, removed, moved or resized. The base layers,
placement and clock tree are frozen, and 7 nets (releases 1.4 and 1.5) or 8 (release 1.6) are rerouted with every
other wire held. Only Metal2 to Metal5 and Via1 to Via4 differ in the streams.

.. figure:: layout_done.png

   The region of the mend on release 1.4 (``make done-picture`` on the routed DEF that run 28 rebuilt byte-equal),
   243 um wide and 214 um high. The spare
   buffer of cluster 10 (upper left) takes ``eng_end`` to the register block, and the spare mux of cluster 03
   (left of centre) gates ``regs_irq``, whose flop lies at the lower right.

.. list-table:: Figures of release 1.10, run 28
   :header-rows: 1
   :widths: 22 18 20 20 20

   * - Figure
     - Limit
     - Mend of 1.4
     - Mend of 1.5
     - Mend of 1.6
   * - Sign-off
     - ``SIGNOFF PASS``
     - ``signoff/pka_done.toml``, PASS
     - ``signoff/pka_167_done.toml``, PASS
     - ``signoff/pka_compact_done.toml``, PASS
   * - Setup, every mode and corner
     - Slack >= 0
     - +0.532 ns at 7.30 ns (release 1.4: +0.537 ns)
     - +0.467 ns at 6.00 ns (+0.466 ns)
     - +1.331 ns at 7.30 ns (+1.331 ns)
   * - Hold, every mode and corner
     - Slack >= 0
     - +0.059 ns
     - +0.058 ns
     - +0.066 ns
   * - Workload power
     - The release's goal
     - 45.31 mW of 56.0
     - 53.13 mW of 68.1
     - 44.23 mW of 45.31
   * - Static IR drop
     - 1 %
     - 0.057 %
     - 0.052 %
     - 0.053 %
   * - Cells added, removed, moved or resized
     - None
     - None
     - None
     - None
   * - Nets rerouted
     - Exactly as planned
     - 7
     - 7
     - 8
   * - Stream layers that differ from the release's
     - Metal and via layers
     - Metal2 to Metal5, Via1 to Via4
     - The same
     - The same
   * - Spares left, farthest control and datapath cell
     - 400 um and 200 um
     - 669, 375 um, 190 um
     - 643, 382 um, 185 um
     - 628, 366 um, 173 um
   * - Equivalence of the final netlist with the mended RTL
     - Proved
     - Proved, in sign-off and by ``make done-equivalence``
     - Proved
     - Proved
   * - Models against OpenROAD's figures on the released SPEF
     - 5 ps
     - 3.2 ps
     - 1.5 ps
     - 2.2 ps
   * - DRC, LVS, antennas and routing
     - Clean
     - Clean
     - Clean
     - Clean
   * - Coverage, lines and branches; mutants, all and control
     - 90 %; 85 % and 70 %
     - 99.7 %, 99.2 %; 96.7 %, 100 %
     - The same
     - 99.7 %, 99.2 %; 96.7 %, 100 %

A new bench test, ``run_end``, executes a ``STATUS`` read and, in other runs, a write of 1 to ``DONE`` at each edge
from one before to two after the fall of ``BUSY``, over three ``pclk`` phases, and checks the values of the
specification's table and the edges of ``reg_irq``. It is release 1.10's bench patch, ``eco/done_bench.patch``, on
release 1.4's bench, and the erase test runs it at its end, so sign-off's bench runs it on every mend. It fails on the
RTL of releases 1.4 and 1.6 at exactly one edge after the fall of ``BUSY``, and passes on the mended RTL of all three
and on the three routed netlists. Release 1.4's mended RTL was also built with two lanes in run 28. The commit after
it adds the mends of releases 1.5 and 1.6 and the self-test of release 1.6 at two lanes, which passed in development
and CI. The interrupt test of release 1.4's bench patch expected the old behaviour at that edge, and now expects the
write to clear ``DONE``. Eight mutants of the mended lines each fail ``run_end``, the interrupt test or the erase
test. The proof of the order of ``reg_irq`` and ``reg_ack`` runs on release 1.10's register block too, with a property
that ``DONE`` is set on every edge of ``eng_end`` and cleared by an accepted write of 1 on any other.

Known weaknesses
~~~~~~~~~~~~~~~~

* Release 1.10's layouts have no filled stream, no views with fill and no timing or power with fill. The filled
  streams of releases 1.4 to 1.6 do not hold the mend's wires.
* The proof that a refused write leaves ``reg_irq`` as it was assumes, on release 1.10's register block alone, the
  engine's run order: ``eng_end`` only while ``eng_busy`` is high and at most once after each start, and ``eng_done``
  only in the cycle after ``eng_end``. These follow from the sequencer's RTL and were not proved. With both left free,
  a pulse of ``eng_done`` while ``DONE`` is already set pulls ``regs_irq`` low for a cycle, which the sequencer cannot
  produce because a start clears ``DONE``.
* The ``run_end`` test at two lanes covers case 0 and one seed, and its run length comes from the reference model,
  which the vector file checks at four lanes only. At 6.00 ns the test reaches its edges by stretching one high phase
  of ``clk``, and at 7.30 ns an access aimed at the edge at which ``BUSY`` falls lands only when its ``pclk`` edge
  lies 0.09 to 0.29 ns after a ``clk`` edge, which holds exactly in the simulator alone.
* Releases 1.1 to 1.3 set ``DONE`` one edge late as well and are not mended. Release 1.4 replaces them in their
  slot.
* The ``reg_irq`` rise check that ``run_end`` shares with the interrupt test resolves the rise to two or three
  ``clk`` edges at one phase, so the test relies on its three phases.
* The planted fault of the new ``DONE`` property covers the setting from ``eng_end``. The half in which an accepted
  write clears ``DONE`` failed once on a planted fault outside the proof's script and is not in it.
* Run 28 ran the sign-off of the three mends alone. The six configurations of releases 1.1 to 1.6 were not signed
  off again, because no input of theirs changed, and their routed DEFs, rebuilt in the same run, are byte-equal to
  those of runs 20 to 27.
* Each bench's twelve runs took 38.2 to 48.8 s of simulation by the sum of their simulators' wall times, with the
  three sign-off runs side by side at four threads each, above half of the 80 s time-out for two of them.

Release 1.9
-----------

Release 1.9 is commit c3651b3. It changes no RTL, constraint, layout, fill, limit or sign-off configuration. It writes
the SPEF and the Liberty models without fill of every release, 1.1 to 1.6, from the extraction that sign-off's timing
makes, and it adds a check of the pin plan on every routed layout. Run 27, its release run, made every figure here.
The run record Release 1.9, hand-off views from sign-off's extraction gives them all.

What changes for you
~~~~~~~~~~~~~~~~~~~~

Take ``pka_slow.spef``, ``pka_fast.spef`` and the four models ``pka_MODE_CORNER.lib`` of your release anew and time the
block again. Every other view of each views folder is byte-equal to release 1.8's: the netlist, the abstract,
``pka.gds``, the SDC of both modes and, in releases 1.4 to 1.6, the views with fill and the filled stream, but for the
dates in its records. The old models were optimistic at many ports, most of them hold figures, so a chip that met hold
at the block's inputs, or setup at its outputs, against them may now show misses there. The new SPEF names its divider
``|``, which your reader must take from the header.

How it was made
~~~~~~~~~~~~~~~

The views recipe, which every release's views target shares, now copies the routed DEF and extracts it in OpenROAD with
the kit's rules, as sign-off's timing does, and each corner's SPEF carries its capacitance factor in its unit line
alone. The models are written from it as before, one session per mode and corner. In run 27 each new SPEF equals the
parasitics of that release's sign-off run at the same corner but for its date line. The layout tool's own extraction,
from which the earlier views came, gave about a sixth of the wire resistance of sign-off's extraction on release 1.4
(median per net) and more coupling capacitance, so its delays were mostly shorter, and an input's earliest arrival that
meets hold came out earlier than sign-off's.

The views' checks now also require each SPEF to give parasitics to every loaded net of the netlist, and each model's
port figures to match the same figures taken in OpenROAD from the routed DEF and the SPEF within 5 ps. A SPEF without
the net ``reg_ack`` fails the first, and the layout tool's extraction, given in place of the new SPEF, fails the second.
The views with fill now require the released SPEF to equal the fill stage's extraction without fill but for its date
line, so the two sets differ by the fill alone (the integration notes, section Views with fill). The SRAM path reports
of releases 1.5 and 1.6 (``make grade-sram-paths``, ``make compact-sram-paths``) read the released SPEF too, so their
figures now come from sign-off's extraction. In run 27 release 1.6's K bank, for example, reads an input hold slack of
+0.256 ns at the slow corner, against +0.236 ns on release 1.8's views in the same run.

The table compares the models of releases 1.4 to 1.6 with the port figures that OpenROAD takes from the routed DEF on
the new SPEF, before (the models of release 1.8) and after (the models of release 1.9). A figure is an input's latest
arrival that meets setup, its earliest arrival that meets hold, or an output's latest or earliest clock-to-output. A
model is optimistic where it lets your check pass that sign-off's timing fails: a later setup or earlier hold figure at
an input, an earlier late or later early figure at an output. The seventh column counts the figures that were optimistic
by more than 5 ps for setup and for hold.

.. list-table:: Models against OpenROAD's figures on the new SPEF (run 27)
   :header-rows: 1
   :widths: 9 7 6 9 33 8 12 8 8

   * - Release
     - Mode
     - Corner
     - Before, largest (ps)
     - Where, model against OpenROAD (ns), and side
     - Before, median (ps)
     - Before, optimistic by over 5 ps (setup, hold)
     - After, largest (ps)
     - After, median (ps)
   * - 1.4
     - ``func``
     - slow
     - 101.4
     - ``rng_data[11]`` hold on ``clk``, 0.318 against 0.419, optimistic for hold
     - 5.5
     - 12, 59 of 224
     - 1.9
     - 0.1
   * - 1.4
     - ``func``
     - fast
     - 76.8
     - ``rng_data[11]`` hold on ``clk``, 0.165 against 0.242, optimistic for hold
     - 9.5
     - 35, 74 of 224
     - 2.2
     - 0.2
   * - 1.4
     - ``shift``
     - slow
     - 101.4
     - ``rng_data[11]`` hold on ``clk``, 0.318 against 0.419, optimistic for hold
     - 6.0
     - 19, 67 of 252
     - 3.2
     - 0.1
   * - 1.4
     - ``shift``
     - fast
     - 78.6
     - ``scan_out[6]`` late on ``clk``, 1.203 against 1.282, optimistic for setup
     - 10.3
     - 43, 82 of 252
     - 2.2
     - 0.2
   * - 1.5
     - ``func``
     - slow
     - 55.4
     - ``rng_data[19]`` hold on ``clk``, 1.007 against 1.063, optimistic for hold
     - 7.5
     - 27, 65 of 224
     - 1.1
     - 0.1
   * - 1.5
     - ``func``
     - fast
     - 57.1
     - ``rng_ready`` late on ``clk``, 1.019 against 1.076, optimistic for setup
     - 10.5
     - 35, 75 of 224
     - 1.2
     - 0.2
   * - 1.5
     - ``shift``
     - slow
     - 65.1
     - ``scan_in[5]`` hold on ``clk``, 0.699 against 0.764, optimistic for hold
     - 7.9
     - 34, 73 of 252
     - 1.6
     - 0.1
   * - 1.5
     - ``shift``
     - fast
     - 72.5
     - ``scan_out[6]`` late on ``clk``, 1.199 against 1.272, optimistic for setup
     - 11.1
     - 42, 83 of 252
     - 1.2
     - 0.3
   * - 1.6
     - ``func``
     - slow
     - 94.8
     - ``rng_valid`` setup on ``clk``, 6.737 against 6.832, pessimistic for setup
     - 3.7
     - 6, 33 of 224
     - 1.6
     - 0.2
   * - 1.6
     - ``func``
     - fast
     - 81.8
     - ``rng_ready`` late on ``clk``, 1.064 against 1.146, optimistic for setup
     - 8.2
     - 34, 74 of 224
     - 0.7
     - 0.1
   * - 1.6
     - ``shift``
     - slow
     - 94.8
     - ``rng_valid`` setup on ``clk``, 39.438 against 39.532, pessimistic for setup
     - 4.2
     - 13, 42 of 252
     - 2.2
     - 0.2
   * - 1.6
     - ``shift``
     - fast
     - 81.7
     - ``rng_ready`` late on ``clk``, 1.064 against 1.146, optimistic for setup
     - 8.8
     - 41, 82 of 252
     - 1.1
     - 0.2

Releases 1.1 to 1.3 differ in the same way as release 1.4, since they share its layout but for the later changes:

* Release 1.1: up to 100.6 ps before (the hold of ``rng_data[11]`` on ``clk``, ``func`` slow, optimistic), medians of
  5.5 to 10.3 ps, and 11 to 43 setup and 61 to 83 hold figures optimistic by over 5 ps; up to 3.2 ps after.
* Release 1.2: up to 101.4 ps before (the same figure), medians of 5.6 to 10.3 ps, and 12 to 43 setup and 61 to 83
  hold figures optimistic by over 5 ps; up to 3.2 ps after.
* Release 1.3: up to 101.4 ps before (the same figure), medians of 5.6 to 10.3 ps, and 12 to 43 setup and 61 to 83
  hold figures optimistic by over 5 ps; up to 3.2 ps after.

After the change no figure of any release, mode or corner lies more than 3.2 ps from OpenROAD's, and none is
optimistic by more than 5 ps.

Apart from sign-off's frozen check, which compares the pins of releases 1.2 to 1.5 with those of the release before
and only the order of release 1.6's with release 1.4's, no check held the pins of a release to the plan beyond their
side and layers, nor release 1.6's 0.48 um step.
``scripts/pin_plan.py`` now holds each routed DEF, and in the landing test each placed DEF, to the pin plan of its
settings: the order of the port groups with one empty slot between them, one shape per port on the south edge, the
layer of each slot, the centre-to-centre step (0.96 um, or 0.48 um in release 1.6), the first slot's place on the
foot between the bottom-row SRAMs and the pin size. Every release passes it in run 27, and a port moved by one step
fails. This closes release 1.6's weakness that no check measured its pin step.

Known weaknesses
~~~~~~~~~~~~~~~~

* The layout flow's timing after detailed routing, and the ECO scripts' timing, still read the layout tool's own
  extraction, which closure used. Sign-off's timing judges every layout afresh on its own extraction.
* The pin plan check builds its slots from the ports that a DEF holds, so it fails on the steps around a missing
  port without naming it. The placed layout check and the abstract check of the views count the 132 ports.
* Views built from the commits of earlier releases still come from the layout tool's extraction.

This closes release 1.8's weakness that the views without fill came from the layout tool's own extraction.

Release 1.8
-----------

Release 1.8 is commit 31eda3c. It changes no layout, netlist, constraint or fill. It adds the timing views that go with
the filled streams of releases 1.4, 1.5 and 1.6, measures the fill against the outline and the power and IR drop with
fill, and corrects what release 1.7 said about the fill rules that sign-off checks. Run 26, its release run, made every
figure here except those named as a development run's or as earlier runs'. The run record Release 1.8, views,
outline, power and rules of the filled streams gives them all.

What changes for you
~~~~~~~~~~~~~~~~~~~~

Each views folder of releases 1.4, 1.5 and 1.6 now holds two sets of timing views. Time ``pka_filled.gds`` with
``pka_filled_func_slow.lib`` and the other models and SPEF whose names begin with ``pka_filled_``, and ``pka.gds``
with the views of earlier releases. The netlist, the abstract and the SDC serve both streams. The block's fill lies
at least 7.20 um inside the outline on every layer, so your wires can come as near the outline as the abstract
allows. Budget your supply for the power with fill in the table below.

How it was made
~~~~~~~~~~~~~~~

``make metal-fill-views``, ``make grade-fill-views`` and ``make compact-fill-views`` copy the fill stage's extraction
with the fill tied to ``VSS``, at both corners, into the views folder, and write each mode's model at each corner in a
session of its own, from the released database, the model constraints and that extraction, as the models without
fill are written. Each model passes the project's model check against the filled layout's port figures within 5 ps,
and those figures agree within 5 ps with the same figures taken again in the timer that sign-off uses. Each SPEF
with fill annotates every loaded net of the netlist and adds capacitance to the extraction without fill.

The fill targets now measure every fill shape's distance to the outline. The fill stage fills the core alone, which
lies 7.20 um (west and east) and 7.56 um (south and north) inside the outline, so the least distance is 7.200 um on
every layer of every release, against 0.42 um (MFil.c) on Metal1 to Metal5 and 3.00 um (TM1Fil.c) on TopMetal1. The
fill was therefore not drawn again, and the timing with fill and the decks of release 1.7 stand (run 26 ran them
again with the same results).

Sign-off's power and ir checks ran on each layout without fill and on two models of it with the fill tied to ``VSS``
and to ``VDD``. Each rail's drop with fill comes from the model whose fill is on the other rail, since a rail that
carries the fill is in pieces that the drop analysis cannot judge.

.. list-table::
   :header-rows: 1
   :widths: 31 23 23 23

   * - Figure (without fill, with fill)
     - Release 1.4
     - Release 1.5
     - Release 1.6
   * - Power at the workload (goal)
     - 45.31, 45.97 mW (56.0 mW)
     - 53.13, 53.95 mW (68.1 mW)
     - 44.23, 44.93 mW (45.31 mW)
   * - Workload energy
     - 57.36, 58.20 uJ
     - 56.99, 57.87 uJ
     - 56.00, 56.88 uJ
   * - Static drop, ``VDD``
     - 0.0567, 0.0593 %
     - 0.0520, 0.0536 %
     - 0.0529, 0.0548 %
   * - Static drop, ``VSS``
     - 0.0434, 0.0455 %
     - 0.0473, 0.0496 %
     - 0.0441, 0.0463 %
   * - Largest difference of a filled model from the filled layout, ``func`` slow
     - 2.0 ps
     - 1.1 ps
     - 1.4 ps

Release 1.6's goal is release 1.4's power without fill (45.31 mW). With fill, release 1.6 draws 0.38 mW less than that
goal and 1.04 mW less than release 1.4 with fill. Every drop stays under the block's share of 1 %. This closes release
1.7's weaknesses that the delivered SPEF and Liberty views hold no fill and that no power or IR drop was computed with
fill.

Release 1.7 listed as a weakness that the kit's deck checks only two of the fill's own rules (MFil.a2 and MFil.c)
and that the deck reads 2.0 um and 0.6 um for MFil.a1 and MFil.b. Both were wrong, and the item is taken out of its
list. Sign-off's drc runs the kit's extra rules too, which
check MFil.a1 at 1.00 um, MFil.b at 0.42 um, MFil.d, and TM1Fil.a, TM1Fil.b and TM1Fil.d, and no deck reads those two
values of the kit's rule values file. Every rule of the Layout Rules' sections Metal(n):filler and TopMetal1:filler is
checked by sign-off, and none has a marker on any filled stream. No check of the project's own was written for them.

``make signoff`` now runs three sign-off runs side by side by default. In run 26 its slowest bench, release 1.5's, took
38.45 s of its 80 s time-out, where with six release 1.6's had taken 42.05 s in run 25. Of the two widths that release
runs have timed, three is the one that kept every bench under half of its time-out. ``make signoff`` then takes 182
minutes, against 123 with six. This closes release 1.7's weakness that the default of six let a bench pass half of its
time-out.

Known weaknesses
~~~~~~~~~~~~~~~~

* The views without fill come from the layout tool's own extraction, and the views with fill from the extractor of
  sign-off's timing. In a development run on release 1.4 in the ``func`` mode at the slow corner, the two
  extractions without fill differ at a port figure by up to 101 ps (the hold of ``rng_data[11]``), more than the
  fill moves one (up to 87 ps). The views without fill of every release are made this way, and they are not changed
  here. The other releases, modes and corners were not compared.
* The drop with fill is read from two models, each of which leaves the rail that carries the fill unjudged, and the
  power comes from the grounded-fill extraction, which gives each wire the most capacitance that the fill can add.
* The views with fill hold the grounded-fill model's timing, which is not a bound on every slack (release 1.7).

Release 1.7
-----------

Release 1.7 is commit 82ef73c. It changes no layout, netlist or constraint. It draws metal fill on copies of the
routed layouts of releases 1.4, 1.5 and 1.6, hands each filled stream over as an added view, ``pka_filled.gds``, and
times each layout with its fill against sign-off. Run 25, its release run, made every figure here, and the run record
Release 1.7, metal fill of releases 1.4, 1.5 and 1.6 gives them all.

What changes for you
~~~~~~~~~~~~~~~~~~~~

You can take ``pka_filled.gds`` in place of ``pka.gds`` for releases 1.4, 1.5 and 1.6 and keep your own fill off the
block on Metal1 to TopMetal1, since the block's fill is the one that was timed. You still fill TopMetal2 over the
block, and your chip must make up the Activ that the block lacks for the kit's global 35 %. Every other view is as
before. The integration notes, section Metal density and fill, give the figures and what your fill must do.

How it was made
~~~~~~~~~~~~~~~

``make metal-fill``, ``make grade-fill`` and ``make compact-fill`` copy each routed database and run the layout tool's
density fill on the copy twice: with the installed flow's IHP fill rules, read in place, and then on Metal1 to Metal5
with the kit's least width and spacings (shapes of 1 x 1 to 5 x 2 um, 0.42 um from wires and fill), since the flow's
rules alone left Metal2 under 25 % in some 800 um windows and every layer from Metal1 to Metal5 under the kit's global
35 % in development runs. TopMetal2 fill is removed. In release 1.4 the fill keeps 1.0 um from two nets near the scan
inputs, whose slew passed the specification's 0.50 ns at the slow corner without the keep-out in a development run.
With fill, Metal1 to Metal5 lie at 35.49 to 46.73 % over each block and 30.49 to 48.15 % in every 800 um window, and
TopMetal1 at 40.08 to 40.23 %.

The timing with fill ties every fill shape to ``VSS`` in the extraction, the largest load that the fill can add, and
reads what sign-off's timing reads. Without fill it gives sign-off's figures to 0.1 ps. ``make fill-selftest`` plants a
negative slack, an SRAM lead outside its window, a 10 ps residual and an extraction that misses the fill, and run 25
found each in all three releases.

.. list-table::
   :header-rows: 1
   :widths: 31 23 23 23

   * - Figure (without fill, with fill)
     - Release 1.4
     - Release 1.5
     - Release 1.6
   * - Worst setup slack, slow corner
     - +0.537, +0.395 ns
     - +0.466, +0.466 ns
     - +1.331, +1.330 ns
   * - Worst hold slack, fast corner
     - +0.0593, +0.0606 ns
     - +0.0580, +0.0595 ns
     - +0.0655, +0.0648 ns
   * - SRAM clock leads, slow corner
     - 0.2956 to 0.3694, 0.2822 to 0.3808 ns
     - 0.7246 to 0.7890, 0.7495 to 0.8107 ns
     - 0.3119 to 0.3623, 0.3124 to 0.3597 ns
   * - Wire capacitance, as extracted
     - 359.5, 394.7 pF
     - 337.0, 373.1 pF
     - 325.8, 360.6 pF

Sign-off's decks on each filled stream (run 25): lvs passes, and drc, with the kit's extra and density rules, finds no
marker but the global minimum of Activ (32.58 to 33.28 % of 35 %) and of TopMetal2 (0 % of 25 %), which the block leaves
to the chip. Sign-off's verdict on the filled streams is therefore ``SIGNOFF FAIL`` on those two rules. That is not a
block failure, and the released sign-off of each layout is unchanged. This closes release 1.1's weakness that the
block carries no metal fill and its density rules were not checked, for releases 1.4, 1.5 and 1.6. It stays open
for releases 1.1 to 1.3.

Known weaknesses
~~~~~~~~~~~~~~~~

* The grounded-fill extraction gives each wire the most capacitance that the fill can add, which is not a bound on
  every slack, since a later capture clock can gain a path more than its data loses. Setup and hold were timed with
  this model only, and no floating-fill extraction was made.
* The delivered SPEF and Liberty views hold no fill, so arcs through the clock tree come about 0.06 to 0.13 ns later
  on the mean with the fill than the models give at the slow corner.
* The data slew with fill comes within 21 ps (release 1.5) and 29 ps (release 1.4) of the 0.50 ns limit. Release
  1.4's keep-out names two nets of its own layout and serves no other layout.
* The fill stage's own timing has no typical corner, which only sign-off's checks on the grounded-fill models timed.
  No crosstalk, power or IR drop was computed with fill. Releases 1.1 to 1.3 have no filled stream.
* In the release run, with ``make signoff``'s default of six runs side by side, release 1.6's bench took 42.05 s,
  over half of its 80 s time-out, which the default was meant to keep. It passed, and the default is unchanged until
  a whole sign-off at three side by side has been timed.

Sign-off time-outs after release 1.6
------------------------------------

Commit 2eb1d66 changes no design. It gives the sign-off configurations of releases 1.1 to 1.4 the setting that those
of releases 1.5 and 1.6 already had, ``patience = 2``, which doubles every tool's time-out in sign-off, so that the
bench's twelve runs have 80 s against the design's 40 s. Side by side in run 23 release 1.4's bench had taken 37.7 s of
its 40 s, so a loaded or slower machine could have ended ``make signoff`` on a time-out with nothing wrong in the
design. No bench run, check, goal or limit changed.

In its release run (run 24), a clean checkout of 2eb1d66 ran ``make signoff`` at the default settings to
``SIGNOFF PASS`` for all six configurations in 127 minutes, with every routed DEF byte-equal to the release commits'
(runs 20 and 22). The slowest bench, release 1.5's, took 39.2 s, under half of its 80 s, so ``make signoff`` keeps
six runs side by side. This closes release 1.6's weakness that release 1.4's configuration kept the default
time-outs. The margin to half of the time-out was 0.8 s on this 15-core machine, so on a slower one run ``make
signoff SIGNOFF_PARALLEL=3``. The build guide lists every make target, the run times and each release's
hand-off views.

Release 1.6
-----------

Release 1.6 is commit 5f5e9d3. It is a compact derivative of release 1.4 for a cost-reduced chip. Its ladder and
partial-sum banks L0, L1, P0 and P1 use the kit's 64x64 SRAM, since each holds at most 33 words, and K and X keep the
256x64 SRAM. The function, the ports and every cycle at the ports are release 1.4's at 7.30 ns, so your firmware
stays as with release 1.4. The outline is 1,675.20 x 1,047.06 um, 13.6 % below release 1.4's die, so it needs a slot
of its own. Its layout is built in ``build/compact`` and signed off with ``signoff/pka_compact.toml``. The
specification, section Release 1.6 compact derivative, gives its memory map, floorplan, outline and targets. Its views
are written by ``make compact-views`` into ``build/compact/views``.

Its figures are those of run 22, the sign-off of ``signoff/pka_compact.toml`` on the layout of run 21
(commit 1cca1cc). In the release run (run 23), a clean checkout of 5f5e9d3 ran ``make signoff`` to ``SIGNOFF PASS``
for all six configurations in 126 minutes, with the routed DEFs of releases 1.1 to 1.5 equal to run 20's and the
derivative's equal to run 22's, and ``signoff run signoff/pka_compact.toml --release`` passed too.

What changes for you
~~~~~~~~~~~~~~~~~~~~

Take every view anew and give the block its own slot (the integration notes, section Release 1.6). The 132 ports
keep their names, layers, shapes and order on the south edge, but they step by 0.48 um instead of 0.96 um, so pins on
one layer stand 0.96 um apart. The netlist and GDS hold both SRAM macros, so your merge and LVS need the 64x64 macro's
views too. The SDC and port budgets are release 1.4's. The scan chains keep eight chains of about the same lengths in
a new order, and the derivative has 42 spare clusters of release 1.3's mix, placed by its own flow.

How it was made
~~~~~~~~~~~~~~~

The derivative is release 1.4's RTL with one patch of its own (``compact/rtl.patch``): the SRAM wrapper takes a word
count and asserts on every enabled address, and the erase writes the 64-word banks at addresses 0 to 63 only. The
flow keeps release 1.4's arrangement of the SRAMs, sizes the outline at 56 % and 1.6:1, narrows the channel to
91.84 um and keeps its P-row gap free of cells. The first layout routed with no violation, and no ECO was needed
(design review, rows Z1 to Z8).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.4 (run 15)
     - Release 1.6 (run 22)
   * - Die
     - 2,030,295 um\ :sup:`2`
     - 1,754,035 um\ :sup:`2`
   * - Setup, hold
     - +0.537 ns, +0.059 ns at 7.30 ns
     - +1.331 ns, +0.066 ns at 7.30 ns
   * - SRAM clock lead
     - 0.31 ns to 0.36 ns
     - 0.32 ns to 0.38 ns
   * - Workload power and energy
     - 45.31 mW, 57.36 uJ
     - 44.23 mW, 56.00 uJ (goal 45.31 mW)
   * - Cells, utilization
     - 34,638, 57.1 %
     - 34,007, 56.0 %

Known weaknesses
~~~~~~~~~~~~~~~~

* Sign-off's frozen check compares only the order of the pins with release 1.4's, since its pin check compares
  places too. The layout check holds their side and layers, and no check measures their 0.48 um step.
* The gap between P0 and P1 carries 334 nets on 382 upright tracks, so a change that adds nets across the P row may
  not route. The locked ceiling leaves room for a channel of up to 104.2 um.
* The bank-depth assertion is in the RTL only, since synthesis removes the two address bits that it watches. The
  netlists are held to it by their equivalence to the RTL.
* The bench's twelve runs took up to 38 s of the 40 s that the design gives them on a loaded machine, so the
  configuration doubles every tool's time-out.
* ``make signoff`` runs the six sign-off runs side by side, where the benches run slower. In run 23 release 1.4's
  twelve bench runs took 37.7 s of their 40 s, and its released configuration keeps sign-off's default time-outs.
  On a slower machine run ``make signoff SIGNOFF_PARALLEL=3``.
* Every weakness of release 1.4 and earlier that concerns the RTL, the bench or the checks holds for the derivative
  too.

Release 1.5
-----------

Release 1.5 is commit 383fcc6. It is a speed grade of release 1.4 for an engine clock from a generator whose
shortest period is 6.00 ns (166.7 MHz), with the same jitter allowance. It runs release 1.4's RTL with the same
cycles at every port, so your firmware stays as with release 1.4. It keeps release
1.4's outline, pins, pin order, supply pins and SRAM places, so you place it in release 1.4's slot. Its layout is its
own, built in ``build/g167`` and signed off with ``signoff/pka_167.toml``, whose power goal is 68.1 mW on the
workload. The specification, section Release 1.5 speed grade at 6.00 ns, derives its SRAM clock lead of
0.75 ± 0.10 ns and its targets. Its views are written by ``make grade-views`` into ``build/g167/views``.

Its figures are those of run 19, the sign-off of ``signoff/pka_167.toml`` on the files of commit 51c537b, recorded
at commit 383fcc6. In the release run (run 20), a clean checkout of 383fcc6 ran ``make signoff`` to ``SIGNOFF PASS``
for all five configurations, with the routed DEFs of releases 1.1 to 1.4 equal to run 16's, and ``signoff run
signoff/pka_167.toml --release`` passed too.

What changes for you
~~~~~~~~~~~~~~~~~~~~

Take every view anew (the integration notes, section Release 1.5). The abstract has release 1.4's size, pins, pin
shapes and layers, and differs from it only in obstructions and antenna data. The functional SDC clocks ``clk`` at
6.00 ns, and the port budgets are unchanged. The register port counts the same ``clk`` and ``pclk`` cycles, but at
6.00 ns ``reg_ack`` can rise 4 ``pclk`` edges after the request is taken, one edge earlier than at 7.30 ns. The eight
scan chains keep their lengths and change their order. The spares are 43 clusters of release 1.3's mix, placed by the
grade's own flow, and their plan is written to ``build/g167/layout/spare_plan.txt``.

How it was made
~~~~~~~~~~~~~~~

The SRAM read path sets the period: at 6.00 ns release 1.4's layout keeps only +0.07 ns on it and misses setup by
0.748 ns on the scrub counter's path through release 1.2's patch. The grade synthesizes release 1.4's RTL for speed,
with the planned SRAM clock lead of 0.75 ns stood in as a pin latency, and the released flow builds the lead into the
tree as a stated target (design review, rows Y1 to Y10). Run 19 is the third layout. Its spares stay within 2 % of
the routed cells, and its bench is release 1.4's with a third patch that steps the phase of ``pclk`` where 20 ns and
6.00 ns leave a phase bin or an aimed span out of reach.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.4 (run 15)
     - Release 1.5 (run 19)
   * - Setup, hold
     - +0.537 ns, +0.059 ns at 7.30 ns
     - +0.466 ns, +0.058 ns at 6.00 ns
   * - SRAM clock lead
     - 0.31 ns to 0.36 ns
     - 0.70 ns to 0.77 ns
   * - Workload power and energy
     - 45.31 mW, 57.36 uJ
     - 53.13 mW, 56.99 uJ (goal 68.1 mW)
   * - Cells, utilization
     - 34,638, 57.1 %
     - 34,199, 56.8 %

Known weaknesses
~~~~~~~~~~~~~~~~

* The kit's SRAM Liberty gives no minimum cycle time, so that the SRAMs cycle at 6.00 ns at the slow corner is an
  assumption that no check covers (row Y7).
* The bench reaches the phase bins and spans of 6.00 ns only by stepping the phase of ``pclk`` once where needed.
  The simulator still never resolves a synchronizer late.
* The read path is the worst path, with 0.47 ns, and the lead rests on the tree builder's latency target. A change
  of the tree or of the SRAM places needs the clock report's lead check again.
* The grade's twelve bench runs take 34 s together in sign-off (run 19), close to the 40 s that the bench is given,
  since the phase sweep of the ``port`` run steps ``pclk`` 146 times at 6.00 ns. From release 1.6's commit the
  grade's configuration doubles every tool's time-out, so that a slower machine does not stop the bench.
* Every weakness of release 1.4 and earlier that concerns the RTL, the bench or the checks holds for the grade too.

Release 1.4
-----------

Release 1.4 is commit e3dfe63. Its figures are those of run 15 (commit 64b3d7c), the sign-off of
``signoff/pka_metal.toml``. In the release run (run 16), a clean checkout of e3dfe63 ran ``make signoff`` to
``SIGNOFF PASS`` for all four configurations (``pka``, ``pka_eco``, ``pka_spare``, ``pka_metal``), and ``signoff run
signoff/pka_metal.toml --release`` passed too.

What changes for you
~~~~~~~~~~~~~~~~~~~~

``reg_irq`` is low by the acknowledge of the write that clears ``DONE`` or ``IRQ_EN``, so a level-sensitive interrupt
input no longer sees the interrupt after the handler has cleared it (the specification, section Release 1.4
metal-only change, and the design review, rows X1 to X14). If you integrate release 1.4, you can take ``reg_irq``
into a level-sensitive input directly and drop the workaround that releases 1.3 and earlier need.

The fix costs register-port latency. ``regs_irq`` is gated with the next values of ``DONE`` and ``IRQ_EN``, and the
acknowledge synchronizer has a third stage. ``reg_ack`` therefore rises one ``pclk`` edge later, and an access back
to back takes up to two cycles more. The workload run is 2.3% longer than release 1.3's. Scan chain 7, on ``pclk``,
has 86 flops in place of 85. The interface, the specification's sections Register access and Crossings, and the
integration notes give the rule, the access costs and the longer chain.

How it was made
~~~~~~~~~~~~~~~

The change is wired into release 1.3's layout on four of its spares (a flop, an AND gate, an ``o21ai`` and a mux) in
clusters 04 and 44. No cell is added, removed, moved or resized. The base layers, placement and clock tree are
frozen, 16 nets are rerouted with every other wire held, and one clock pin is joined (the used spare flop). Only
Metal2 to Metal5 and Via1 to Via4 differ in the GDS.

.. figure:: layout_metal.png

   The region of release 1.4's change (``make metal-picture``, run 15), 170 um wide and 290 um high. The used spares
   of cluster 04 (right of centre) and cluster 44 (lower middle) and the rerouted nets run from the register block
   above to the port's synchronizers in the port channel below.

.. list-table:: Figures of release 1.4, run 15
   :header-rows: 1
   :widths: 18 24 38 20

   * - Figure
     - Limit
     - Measured
     - Source
   * - Setup, every mode and corner
     - Slack >= 0 at 7.30 ns
     - +0.537 ns (slow, ``func``), on the scrub's path from ``counter`` to K's write data
     - Sign-off ``slack``
   * - Hold, every mode and corner
     - Slack >= 0
     - +0.059 ns (fast)
     - Sign-off ``slack``
   * - ``reg_irq`` at a write that clears ``DONE`` or ``IRQ_EN``
     - Low by the ``pclk`` edge at which ``reg_ack`` rises, unless a run ends since. Refused writes leave it.
     - Holds in 638 clearing writes and 320 keeping and refused writes, a W1C swept across a run's end, both resets in
       each cycle of a clearing write and 73 phase bins at 7.3 ns and 9.1 ns, with one edge of margin for a late
       synchronizer. Release 1.3's RTL fails. The 8 mutants of the patched lines are killed.
     - ECO bench run ``port``, ``make metal-bench-selftest``, ``make metal-irq-netlist``, ``make metal-mutants``,
       ``make metal-formal``
   * - Register port latency
     - At most two ``pclk`` cycles more an access
     - One edge more to ``reg_ack``, 10 cycles an access back to back against 8
     - ECO bench run ``port``
   * - Metal-only change
     - No cell added, removed, moved or resized. Base layers, placement and clock tree frozen. Only the plan's 16 nets
       rerouted.
     - None added, removed, moved or resized. 16 nets rerouted. Only Metal2 to Metal5 and Via1 to Via4 differ. One
       clock pin joined (the used spare flop).
     - Sign-off ``frozen`` and the goals of ``signoff/pka_metal.toml``, ``make metal-masks``
   * - Clock trees
     - Fanout 8, typical clock slew <= 150 ps
     - ``clk`` tree unchanged to 0.2 ps (skew 0.215 ns, insertion delay +0.2 ps), slew 64 ps, SRAM clocks 0.31 to
       0.36 ns early at slow, 59 clock gates. ``pclk`` skew 0.015 ns with one sink more.
     - Sign-off ``clocks``, ``make record-report``, ``make metal-own-checks``
   * - Power, 2,048-bit workload
     - At most 56.0 mW
     - 45.3 mW over a run 2.3% longer than release 1.3's: registers 15.6 mW, SRAMs 15.3 mW, clock trees 5.4 mW,
       logic 9.0 mW
     - Sign-off ``power`` and its goal
   * - Energy of the workload run
     - Recorded
     - 57.36 uJ, against 57.67 uJ for release 1.3, whose 46.6 mW spread 0.5% more energy
     - Sign-off ``power``
   * - Scan
     - Full scan, eight chains
     - 4,263 flops on seven ``clk`` chains of 596 or 597 and one ``pclk`` chain of 86. 128 bits shift through each. The
       44 tied spare flops left are on no chain, and the check names them.
     - ``make scan-check``, ``make metal-own-checks``
   * - Distance to the nearest spare of each kind
     - Control at most 400 um, datapath 200 um, medians 100 um
     - As release 1.3's with the four used spares left out
     - ``make metal-distance``
   * - Mutants
     - 85% of all, 70% in control
     - 90% and 95% by the testbench alone, which is what counts at a release. 96.7% and 100% with the bank mask checker
       as an extra bench, which alone kills 20, 23 and 96 (each weakening one bank's mask). Survivor 18 is proved
       unable to reach a port on both sequencers.
     - Sign-off ``mutants``, ``make mutant-proofs``, ``make eco-mutant-proofs``, ``make eco-mask-mutants``
   * - Equivalence
     - Each changed layout equal to its patched RTL
     - The patched, spared and changed layouts all proved, with scan enable held low
     - ``make eco-equivalence``, ``make spare-equivalence``, ``make metal-equivalence``, sign-off ``equiv`` and
       ``rtl``
   * - Hand-off views
     - GDS, LEF, netlist, SPEF, Liberty at both corners
     - LEF with antenna data, equal to release 1.3's. Liberty of both modes at both corners, each within 5 ps of the
       layout at every port.
     - ``make metal-views``
   * - TopMetal2 spacing (TM2.bR)
     - No violation
     - Nothing drawn on TopMetal2
     - ``make tm2-check``

Release 1.4's other figures (result, erased operands, cells, utilization, outline, pins, IR drop, data slew, routing,
DRC, LVS and coverage) are in the targets table of the project's front page.

Known weaknesses of release 1.4
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The simulator never resolves a synchronizer late. The bench holds the order of ``reg_irq`` and ``reg_ack`` with one
  edge of margin and a second clock period, and the formal proof (``make metal-formal``) models the synchronizers.
* A run that ends one cycle after a clearing write can still give ``reg_irq`` a low pulse of one ``pclk`` cycle
  before it rises again, as in release 1.3. The set-wins exception of the rule allows it.
* No ``o21ai_1`` of the layout could drive the ``irq_en`` D net to a cluster, so the change formed that term again
  from stronger nets. If you plan a later fix that needs a weak gate's output, you must do the same or use a
  cluster's repeater.
* No pattern generator runs on the longer chain 7.
* The ``clk``-side and SRAM weaknesses of releases 1.1 to 1.3 remain.

Release 1.3
-----------

Release 1.3 is commit ca981e5. Its figures are those of run 13 (commit a1db453), the sign-off of
``signoff/pka_spare.toml``. In the release run (run 14), a clean checkout ran ``make signoff`` to ``SIGNOFF PASS`` for
all three configurations (``pka``, ``pka_eco``, ``pka_spare``), and ``signoff run signoff/pka_spare.toml --release``
passed too. Its layout is the one that release 1.4 starts from.

Release 1.3 adds 675 spare cells and 225 tie cells to release 1.2's routed layout, so that a fault found after
tape-out can be fixed in the metal and via layers alone (the specification, section Spare cells, and the design
review, rows W1 to W8). The spares form 45 clusters, each of gates, a flop, a clock gate, a repeater and a hold delay
cell. Every cell of release 1.2 keeps its place and every one of its wires is held. If you integrate release 1.3, its
ports and timing are those of release 1.2, and the integration notes list the spares by cluster.

.. figure:: layout_spare.png

   Release 1.3's layout with its spare clusters highlighted (``make spare-picture``, run 13): four rows over band A,
   two over band B and one in the port channel, each only where logic lies near.

.. list-table:: Figures of release 1.3, run 13
   :header-rows: 1
   :widths: 18 24 38 20

   * - Figure
     - Limit
     - Measured
     - Source
   * - Setup and hold
     - Slack >= 0
     - +0.537 ns and +0.059 ns
     - Sign-off ``slack``
   * - Spare cells on release 1.2's layout
     - Ports, pins, pin order, outline, placement, clock tree and netlist frozen but for the spares. 900 cells added,
       none removed, moved or resized, only the 225 tie nets routed.
     - 900 added. None removed but 1,348 fill cells, each listed. None moved or resized. 225 nets routed. Clock skew
       0.215 ns as in release 1.2, with skew and insertion delay within 0.4 ps of release 1.2's.
     - Sign-off ``frozen`` and the goals of ``signoff/pka_spare.toml``, ``make spare-frozen-check``
   * - Distance to the nearest spare of each kind
     - Control at most 400 um, datapath 200 um, medians 100 um
     - Control 375 um (median 89 um), datapath 190 um (median 86 um)
     - ``make spare-distance``
   * - Reach of each spare kind, slow corner
     - As the specification gives, slew <= 0.45 ns
     - ``a221oi_1`` 90 um, up to ``and2_1`` and ``mux2_1`` 365 um. ``buf_2`` 0.25 ns over 400 um.
     - ``make spare-reach``
   * - Utilization
     - 56%
     - 57.1% with the spares (cell area 574,702 um2)
     - Sign-off ``placement``
   * - Power, 2,048-bit workload
     - At most 56.0 mW
     - 46.6 mW
     - Sign-off ``power`` and its goal
   * - Hand-off views
     - GDS, LEF, netlist, SPEF, Liberty at both corners
     - LEF equal to release 1.2's but for the order of the two supply pins
     - ``make spare-views``

Release 1.3 also closes release 1.2's test gaps. Aborts in scrub cycle 255 and in the cycle after it behave as
specified (design review, row V7). The scrub check finds 1,660 scrub writes of four scrubs all stored under the
current mask (``make eco-scrub-mask``). A bank mask checker, run as an extra bench, kills mutants 20, 23 and 96 in
sign-off's mutant check.

Known weaknesses of release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* No planted metal-only fix has been run through sign-off, so each spare kind's reach (the specification, section
  Spare cells) is held by ``make spare-reach``, a timing run into RC lines, not by the layout. That check was added
  after the release run, and it corrected two reach figures of the specification (``nand2_1`` 230 um, ``inv_1``
  355 um).
* The spare flops and clock gates are on no scan chain, with their test enables tied.
* Sign-off counts an extra bench only outside a release. At ``--release`` its mutant figures are 90% and 95%, with
  20, 23 and 96 as survivors, which no bench that sees only the ports can kill.
* The bank mask checker looks at erases only. The scrub check runs four cases with the random port always valid and
  no abort or reset in a scrub.
* ``reg_irq`` can fall up to two ``pclk`` edges after the acknowledge of the write that clears it, as in every
  earlier release. If you connect it to a level-sensitive input, your handler can be entered once more after
  ``DONE`` is cleared, so it must read ``STATUS`` and ignore an interrupt with ``DONE`` at 0.

Release 1.2
-----------

Release 1.2 is commit 10f7131. Its figures are those of run 11 (commit 7630687), the sign-off of
``signoff/pka_eco.toml``. In the release run (run 12), a clean checkout ran ``make signoff`` to ``SIGNOFF PASS pka``
for release 1.1's configuration and ``SIGNOFF PASS pka_eco`` for the ECO's, and ``signoff run signoff/pka_eco.toml
--release`` passed too. Its layout is the one that release 1.3 starts from.

Release 1.2 is an ECO on release 1.1's routed layout that ends every run with a 256-cycle scrub, so that after
``DONE`` no window word reads back XORed with two masks of its bank (the design review, rows V1 to V13). If you
integrate release 1.2, every run is 256 cycles longer than with release 1.1. The RTL and testbench changes are
patches in ``eco/``, and the frozen RTL, flow and constraints still give release 1.1's routed DEF byte for byte. The
netlist patch is proved register by register against the patched RTL's synthesis before placement.

.. figure:: layout_eco.png

   Release 1.2's layout with the cells that the ECO added highlighted (``make eco-picture``, run 11). They lie in
   band B, beside the sequencer and the K and X banks.

.. list-table:: Figures of release 1.2, run 11
   :header-rows: 1
   :widths: 18 24 38 20

   * - Figure
     - Limit
     - Measured
     - Source
   * - Setup and hold
     - Slack >= 0
     - +0.544 ns and +0.059 ns
     - Sign-off ``slack``
   * - ECO on release 1.1's layout
     - Ports, pins, pin order, outline, placement and clock tree frozen. At most 1,000 cells added, 500 removed and
       3,000 nets rerouted, none moved or resized.
     - 852 added, 345 removed (each listed), 2,133 nets rerouted, none moved or resized
     - Sign-off ``frozen`` and the goals of ``signoff/pka_eco.toml``
   * - Window after a run
     - Every word reads as written or 0
     - The failing case's five reads and 6 x 66 words after each checked run read as the interface gives. Release
       1.1 fails the same bench.
     - ECO bench runs ``erase``, ``refuse``, ``stalls`` and ``sweep``, ``make eco-bench-selftest``, ``make
       eco-erase-after-run``
   * - Clock tree
     - Fanout 8, typical clock slew <= 150 ps
     - Skew 0.215 ns against 0.193 ns, because the router moved some clock wires beside the patch
     - Sign-off ``clocks``, ``make eco-own-checks``
   * - Utilization
     - 56%
     - 56.4%
     - Sign-off ``placement``
   * - Power, 2,048-bit workload
     - At most 56.0 mW
     - 46.6 mW
     - Sign-off ``power`` and its goal
   * - Ports against release 1.0
     - No change at the ports
     - Not run, because the scrub changes the ports by design
     - ``make release-diff-check``
   * - Hand-off views
     - GDS, LEF, netlist, SPEF, Liberty at both corners
     - LEF equal to release 1.1's but for the antenna data of ``scan_in[0]``
     - ``make eco-views``

Known weaknesses of release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The scrub writes each bank's current mask about 200 times in every run (design review, row V11), which a power
  analysis could average.
* The ECO's testbench does not run the scrub at L = 2 at the ports. Only the clock-gate trace pairs run at L = 2 on
  the patched RTL.
* The bench patch changes one expected value, the run length, by the scrub's 256 cycles, in the cycle check and in
  the stall run's measure of waits.
* Sign-off timed the ECO's routed wires about 0.28 ns worse than the layout tool, so the ECO's repairs keep 0.35 ns
  in hand.
* The router rerouted the net of ``scan_in[0]`` beside the patch, so release 1.2's abstract differs from release
  1.1's in that pin's antenna data.
* No test aborts in the scrub's last cycle, no check reads the scrub's masked writes, and sign-off's mutant check has
  no extra bench that kills mutants 20, 23 and 96. Release 1.3 closes these three gaps.

Release 1.1
-----------

Release 1.1 is commit 934b941. Its figures are those of run 10, the release run from a clean checkout, which ended
with ``SIGNOFF PASS pka``. They equal those of run 09, whose record gives the paths, clock trees, hold cells and the
power of each register group before and after the gating. Its layout is the one that release 1.2 starts
from, and ``make signoff`` still signs it off beside the later releases.

Release 1.1 adds fine-grain clock gating (the design review, rows U1 to U16). It takes 46.7 mW on the 2,048-bit
workload against 62.8 mW for release 1.0, within the goal of 56.0 mW, 11% below release 1.0's 62.81 mW. If you
integrate release 1.1, nothing changes at the ports against release 1.0. Release 1.1's RTL in ``rtl/`` is frozen, and
every later change of it is a patch in ``eco/``.

.. figure:: layout.png

   The routed layout of release 1.1 (``make picture``, run 09): the SRAMs in two columns of three, the standard cells
   and their Metal3 routing between them, and the vertical TopMetal1 supply straps.

.. list-table:: Figures of release 1.1, run 10
   :header-rows: 1
   :widths: 18 24 38 20

   * - Figure
     - Limit
     - Measured
     - Source
   * - Setup and hold
     - Slack >= 0
     - +1.372 ns and +0.059 ns
     - Sign-off ``slack``
   * - Throughput at 2,048 bits
     - <= 9,700 cycles per exponent bit
     - 9,649, one cycle of crossing jitter above the model
     - Sign-off ``bench``, run ``+test=workload``
   * - Standard cells
     - About 30,000 (limit 60,000)
     - 24,749 after synthesis, plus six SRAMs
     - Sign-off ``size``
   * - Utilization
     - 56%
     - 56.2% (cell area 557,743 um2)
     - Sign-off ``placement``
   * - Clock tree
     - Fanout 8, typical clock slew <= 150 ps
     - Skew 0.193 ns, 59 clock gates
     - Sign-off ``clocks``
   * - Clock-gate enables
     - None depends on the exponent
     - 59 enables equal in five pairs of runs of different exponents
     - ``make gate-trace-check``
   * - Ports against release 1.0
     - No change visible at the ports
     - Every output equal in 3,018,975 cycles of random traffic, runs, aborts and resets
     - ``make release-diff-check``
   * - Static IR drop
     - 3% per rail, 1% of it for the block
     - 0.058% at the assumed chip grid's crossings, and 0.058% at half the grid's density
     - Sign-off ``ir``, ``make ir-half-grid``
   * - Data slew
     - At most 0.5 ns (the specification, section Timing)
     - 0.441 ns (slow)
     - Sign-off ``electrical``, ``make repair-report``
   * - Power, 2,048-bit workload
     - At most 56.0 mW
     - 46.7 mW (46.68 mW)
     - Sign-off ``power`` and its goal

``make mutant-proofs`` proves mutants 17, 96 and 13 of release 1.0's draw. Mutant 17 is 18 in release 1.1's draw.

Known weaknesses of release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Releases 1.2, 1.3 and 1.4 keep these.

* Three mutants of release 1.1's draw (20, 23 and 95, each weakening one bank's mask) survive the locked testbench,
  which cannot see a consistent mask at the ports. The own mask check kills all three, but only the locked testbench
  counts at the release.
* Mutant 13 of release 1.0's draw is not in the new draw, and its proof now holds ``scan_en`` low.
* Hold slack at the fast corner fell from +0.102 ns to +0.059 ns, with the port's held request behind a gate as the
  worst path.
* Clock skew doubled to 0.193 ns, because gated subtrees are balanced coarsely.
* Glitches on the clock-gate enables are not simulated, and no pattern generator measures test coverage of the
  enables.
* The DRC density rules were not checked, which sign-off notes. The block carries no metal fill, so its density
  figures in the integration notes are left to the chip's fill.
* The SRAM macros are checked as the kit's black boxes, the IR-drop figure rests on the chip grid assumed in the
  integration notes, and glitch power is not counted.
* The erase and mask checks run on the RTL only, because they follow internal signals that the flat netlist does not
  keep.
* There is no model of the typical corner.

The design review lists each finding with the test or run that covers it.

Release 1.0
-----------

Release 1.0 is commit e84c2f8, with the figures of run 08, the release run, which equal those of run 07. From a clean
checkout ``make signoff`` and ``signoff run signoff/pka.toml --release`` both ended with ``SIGNOFF PASS pka``. It
still builds from its commit.

.. list-table:: Figures of release 1.0, run 08
   :header-rows: 1
   :widths: 40 60

   * - Figure
     - Measured
   * - Setup and hold
     - +0.965 ns and +0.102 ns
   * - Cells after synthesis
     - 28,738, plus six SRAMs
   * - Utilization
     - 56.1% (cell area 556,580 um2)
   * - Power, 2,048-bit workload
     - 62.8 mW (62.81 mW)

Release 1.0 delivers the specification, the interface, the integration notes and the design review, the reference
model and its vectors, the RTL with the erase fix of review row T1, the testbench (locked since this release), the
constraints with the data slew limit, the layout flow from synthesis to GDS, the hand-off views and their checks, the
own checks, and the whole sign-off and release runs.

The block is one flat level, so sign-off's timing is its flat timing and no separate flat-timing check applies. The
constraints set no clock-path slew limit, so the clock slew is judged by sign-off's own bar alone. Both hold for every
later release.
