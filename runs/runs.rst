Runs
====

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Cells / area
   * - 01 first synthesis
     - 9586933
     - synthesis
     - -0.964
     - -40.37
     - not timed
     - not routed
     - not run
     - 25,833 + 6 SRAMs / 968,535 um2
   * - 02 carry-save products
     - 758f3f7
     - synthesis
     - +0.569
     - 0
     - not timed
     - not routed
     - not run
     - 28,534 + 6 SRAMs / 998,635 um2
   * - 03 first placement
     - 598b062
     - detailed placement
     - +0.354
     - 0
     - -0.692 (slow, before the tree)
     - trial route: 31 tracks
     - not run
     - 53.6% utilization

   * - 04 first full pass
     - 4d8d7ae
     - GDS, whole sign-off (FAIL: crossings, record)
     - +0.452
     - 0
     - +0.063
     - global route: 57 to 66 gcell edges over the reduced capacity, all with free tracks
     - 0
     - 556,420 um2 cells, 55.0%
   * - 05 frozen outline
     - 4048dbb
     - GDS, whole sign-off (PASS)
     - +0.581
     - 0
     - +0.073
     - global route: 111 tracks on 92 gcell edges over the reduced capacity, all with free tracks
     - 0
     - 558,008 um2 cells, 56.2%
   * - 06 erase under the masks
     - cc4bf4c
     - GDS, whole sign-off (FAIL: electrical, record)
     - +0.459
     - 0
     - +0.052
     - not recorded
     - 0
     - 560,660 um2 cells
   * - 07 SRAM load limit read
     - a7cd551
     - GDS, whole sign-off (PASS)
     - +0.965
     - 0
     - +0.102
     - global route: 61 tracks on 44 gcell edges over the reduced capacity, all with free tracks
     - 0
     - 556,580 um2 cells, 56.1%
   * - 08 release 1.0
     - e84c2f8
     - clean checkout, GDS, whole sign-off and release run (PASS)
     - +0.965
     - 0
     - +0.102
     - as run 07
     - 0
     - 556,580 um2 cells, 56.1%

   * - 09 clock gating
     - 934b941
     - GDS, whole sign-off (FAIL: record, before the figures were recorded)
     - +1.372
     - 0
     - +0.059
     - global route: 26 tracks on 21 gcell edges over the adjusted capacity, all with free tracks
     - 0
     - 557,743 um2 cells, 56.2%; 46.68 mW
   * - 10 release 1.1
     - 934b941
     - clean checkout, GDS, whole sign-off and release run (PASS)
     - +1.372
     - 0
     - +0.059
     - as run 09
     - 0
     - 557,743 um2 cells, 56.2%; 46.68 mW
   * - 11 release 1.2 ECO
     - 7630687
     - ECO on run 10's routed layout, GDS, whole sign-off of the ECO configuration (PASS)
     - +0.544
     - 0
     - +0.059
     - incremental global route of the touched nets
     - 0
     - 562,537 um2 cells, 56.4%; 46.60 mW; 852 cells added, 345 removed
   * - 12 release 1.2
     - 10f7131
     - clean checkout, both configurations' whole sign-off and the ECO's release run (PASS)
     - +0.544
     - 0
     - +0.059
     - as run 11
     - 0
     - as run 11
   * - 13 release 1.3 spare cells
     - a1db453
     - spare cell ECO on run 12's routed layout, GDS, whole sign-off of the spare configuration (PASS)
     - +0.537
     - 0
     - +0.059
     - tie nets only, every start wire held
     - 0
     - 574,702 um2 cells, 57.1%; 46.60 mW; 900 cells added, 0 removed, 225 nets routed
   * - 14 release 1.3
     - ca981e5
     - clean checkout, the three configurations' whole sign-off and the spare configuration's release run (PASS)
     - +0.537
     - 0
     - +0.059
     - as run 13
     - 0
     - as run 13
   * - 15 release 1.4 metal-only change
     - 64b3d7c
     - metal-only change on run 14's routed layout, GDS, whole sign-off of the metal configuration (PASS)
     - +0.537
     - 0
     - +0.059
     - the 16 changed nets only, every other wire held
     - 0
     - 574,702 um2 cells, 57.1%; 45.31 mW; no cell added, 16 nets rerouted, Metal2 to Metal5 and Via1 to Via4 differ
   * - 16 release 1.4
     - e3dfe63
     - clean checkout, the four configurations' whole sign-off and the metal configuration's release run (PASS)
     - +0.537
     - 0
     - +0.059
     - as run 15
     - 0
     - as run 15
   * - 17 release 1.5 grade, first layout
     - e909e44
     - 6.00 ns grade from synthesis to GDS, whole sign-off (FAIL: bench at 6.00 ns and the checks that run it)
     - +0.507
     - 0
     - +0.056
     - global route: 27 tracks on 21 gcell edges over the reduced capacity, all with free tracks
     - 0
     - 571,680 um2 cells, 56.9%; 53.46 mW; SRAM leads 0.71 to 0.75 ns; 47 spare clusters, 2.09%
   * - 18 grade, lead before the tree
     - be5334d
     - as run 17, the planned lead in the pre-tree constraints (FAIL: bench, as run 17)
     - +0.485
     - 0
     - +0.060
     - global route: 41 tracks on 36 gcell edges over the reduced capacity, all with free tracks
     - 0
     - 568,390 um2 cells, 56.7%; 53.13 mW; 46 spare clusters, 2.08%
   * - 19 release 1.5 grade
     - 51c537b
     - as run 18 with the grade's bench and the spares within 2%, whole sign-off of the grade (PASS)
     - +0.466
     - 0
     - +0.058
     - global route: 29 tracks on 24 gcell edges over the reduced capacity, all with free tracks
     - 0
     - 569,324 um2 cells, 56.8%; 53.13 mW, 56.99 uJ; SRAM leads 0.70 to 0.77 ns; 43 spare clusters, 1.93%
   * - 20 release 1.5
     - 383fcc6
     - clean checkout, the five configurations' whole sign-off and the grade's release run (PASS)
     - +0.466
     - 0
     - +0.058
     - as run 19
     - 0
     - as run 19
   * - 21 release 1.6 compact
     - 8b0ea9c
     - the compact derivative's plan as written, synthesis to GDS, whole sign-off (frozen pins and record fail)
     - +1.331
     - 0
     - +0.066
     - global route: 1,711 tracks on 489 gcell edges over the reduced capacity, none short of tracks
     - 0
     - 571,202 um2 cells, 56.0%; 44.23 mW, 56.00 uJ; die 1,754,035 um2; 42 spare clusters
   * - 22 release 1.6 compact
     - 1cca1cc
     - as run 21 with the frozen table on ports and pin order, whole sign-off recorded (PASS)
     - +1.331
     - 0
     - +0.066
     - as run 21
     - 0
     - as run 21
   * - 23 release 1.6
     - 5f5e9d3
     - clean checkout, make signoff with the six configurations side by side (PASS, 126 min) and the derivative's
       release run (PASS)
     - +1.331
     - 0
     - +0.066
     - as run 21
     - 0
     - as run 22
   * - 24 release run, doubled time-outs
     - 2eb1d66
     - clean checkout, make signoff at the default settings with every configuration's time-outs doubled (PASS for
       all six, 127 min; slowest bench 39.2 s of 80 s)
     - +0.537 (1.4), +0.466 (1.5), +1.331 (1.6)
     - 0
     - +0.059 (1.4), +0.058 (1.5), +0.066 (1.6)
     - as runs 15, 19 and 21
     - 0
     - routed DEFs byte-equal to runs 20 and 22
   * - 25 release run, release 1.7 metal fill
     - 82ef73c
     - clean checkout, make signoff at the default settings (PASS for all six, 123 min; slowest bench 42.05 s of
       80 s), then make -k -j3 fill-all (43 min)
     - with fill: +0.395 (1.4), +0.466 (1.5), +1.330 (1.6)
     - 0
     - with fill: +0.0606 (1.4), +0.0595 (1.5), +0.0648 (1.6)
     - as runs 15, 19 and 21
     - released layouts as run 24; filled streams: lvs clean, drc fails only AFil.g and TM2.c, which the chip
       must meet
     - as runs 20 and 22, with 389,977 (1.4), 395,532 (1.5) and 347,984 (1.6) fill shapes
   * - 26 release run, release 1.8 views, power and outline of the filled streams
     - e577134, then 31eda3c
     - clean checkout, make signoff SIGNOFF_PARALLEL=3 (PASS for all six, 182 min; slowest bench 38.45 s of 80 s),
       then make -k -j3 fill-all (43 min)
     - as run 25
     - 0
     - as run 25
     - as runs 15, 19 and 21
     - as run 25; fill 7.200 um from the outline on every layer
     - as run 25; with fill 45.97, 53.95 and 44.93 mW
   * - 27 release run, release 1.9 views from sign-off's extraction and pin plan check
     - b6121e1, then c3651b3
     - clean checkout, make signoff (PASS for all six, 124 min; slowest bench 22.01 s of 80 s), then make
       signoff-build (23 min) and make -k -j3 fill-all (36 min)
     - as run 25
     - 0
     - as run 25
     - as runs 15, 19 and 21
     - as run 26; every pin as planned
     - as run 26
   * - 28 release run, release 1.10 DONE on the edge at which BUSY falls, metal-only on releases 1.4, 1.5 and 1.6
     - e181920
     - clean checkout, make signoff-build (69 min), then the three mends' sign-off side by side at 4 threads (PASS
       for all three, 51 to 54 min)
     - +0.532 (1.4), +0.467 (1.5), +1.331 (1.6)
     - 0
     - +0.059 (1.4), +0.058 (1.5), +0.066 (1.6)
     - 0 routing, 7, 7 and 8 nets rerouted
     - clean
     - as runs 15, 19 and 21, no cell changed; 45.31, 53.13 and 44.23 mW

Synthesis figures are report_checks at the slow corner with ideal clocks.
Placement figures are the slow corner with ideal clocks and the ``func``
constraints. Figures of runs 04 to 24 are sign-off's, worst over every mode
and corner, on extracted parasitics. ``runs/signoff.csv`` holds the figures
of run 09 for ``signoff/pka.toml``, of run 11 for ``signoff/pka_eco.toml``,
of run 13 for ``signoff/pka_spare.toml``, of run 15 for
``signoff/pka_metal.toml``, of run 19 for ``signoff/pka_167.toml``, of run
22 for ``signoff/pka_compact.toml`` and of run 28 for the three
configurations of release 1.10, which sign-off compares on later runs. Runs
17 to 20 are recorded in the run record Release 1.5, the 6.00 ns speed grade
of release 1.4, runs 21 to 23 in Release 1.6, the compact derivative of
release 1.4, run 24 in Release run with doubled sign-off time-outs, run 25
in Release 1.7, metal fill of releases 1.4, 1.5 and 1.6, run 26 in Release
1.8, views, outline, power and rules of the filled streams, run 27 in
Release 1.9, hand-off views from sign-off's extraction, and run 28 in
Release 1.10, DONE on the edge at which BUSY falls. Run 25's slack figures
with fill are the fill stage's timing, which equals sign-off's timing checks
on each layout's model with its fill tied to ``VSS``.
