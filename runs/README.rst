Runs
====

One row for each run that decided something. Figures are at the slow corner
(1.08 V, 125 C) with 5% derates and 0.3 ns setup uncertainty unless a row says
otherwise. Before the clock tree, clocks are ideal. Records explain each row.

RTL freeze: the RTL is frozen as of the commit "Give every FFT register and tree
sum its own name, so the netlist pairs with the RTL", which followed signoff-1.
A later RTL change needs a reason from a report, a review or a failing test.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - bench-1
     - RTL bench, 8 runs
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - :doc:`bench-1`
   * - synth-1
     - synthesis, ``COLUMNS`` = 1024
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 730,246
     - :doc:`synth-1`
   * - place-1
     - detailed placement
     - +0.441
     - 0.000
     - not run
     - not run
     - not run
     - 943,094
     - :doc:`place-1`
   * - cts-1
     - global route, scripted spine
     - +0.119
     - 0.000
     - +0.065 slow, +0.050 fast
     - 0
     - not run
     - 1,020,292
     - :doc:`cts-1`
   * - route-1
     - detailed route, GDS
     - -0.026 (own extraction)
     - -0.026
     - -0.027 fast
     - 0
     - 0 router markers
     - 1,020,449
     - :doc:`route-1`
   * - signoff-1
     - sign-off of route-1
     - +0.189
     - 0.000
     - -0.014 fast (chain outputs)
     - n/a
     - see record
     - 1,020,449
     - :doc:`signoff-1`
   * - eco-1
     - ECO on route-1
     - +0.202 (own extraction)
     - 0.000
     - +0.018 fast
     - 0
     - 0 router markers; not signed off
     - not measured
     - :doc:`eco-1`
   * - route-2
     - second pass from the frozen RTL, through detailed route
     - +0.495 (own extraction)
     - 0.000
     - -0.006 fast (one chain output)
     - 0
     - 0 router markers
     - 1,037,804
     - :doc:`route-2`
   * - final-2
     - ECO and last repair on route-2, GDS
     - +0.455 (own extraction)
     - 0.000
     - +0.023 fast
     - 0
     - 0 router markers, 0 open nets
     - 1,038,339
     - :doc:`final-2`
   * - signoff-2
     - sign-off of final-2
     - +0.623
     - 0.000
     - +0.052 fast
     - n/a
     - 0 markers, LVS clean
     - 1,038,339
     - :doc:`signoff-2`
   * - mutants-3
     - mutants check and own proofs of two survivors
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - :doc:`mutants-3`
   * - route-3
     - third pass, SRAM rows apart and transition limits, through detailed
       route
     - +0.747 (own extraction)
     - 0.000
     - -0.051 fast (chain outputs, SRAM inputs)
     - 0
     - 0 router markers
     - 1,050,866
     - :doc:`route-3`
   * - spine-cut-1
     - reproduction of open spine nets on route-3
     - n/a
     - n/a
     - n/a
     - n/a
     - 0 router markers, 6 or 2 open nets
     - n/a
     - :doc:`spine-cut-1`
   * - final-3
     - ECO, last repair and views on route-3, GDS
     - +0.762 (own extraction)
     - 0.000
     - +0.051 fast
     - 0
     - 0 router markers, 0 open nets
     - 1,051,566
     - :doc:`final-3`
   * - signoff-3
     - sign-off of final-3, with the own checks
     - +1.010
     - 0.000
     - +0.077 fast; abutted pair -0.022
     - n/a
     - 0 markers, LVS clean, 0 markers along the SRAMs
     - 1,051,566
     - :doc:`signoff-3`
   * - final-4
     - output delay ECO in the repair stage on final-3, GDS and views
     - +0.762 (own extraction)
     - 0.000
     - +0.051 fast; abutted pair +0.016
     - 0
     - 0 router markers, 0 open nets
     - 1,051,566
     - :doc:`final-4`
   * - release-1
     - release 1.0: sign-off of final-4 with the release bars, own checks
     - +1.010
     - 0.000
     - +0.077 fast
     - n/a
     - 0 markers, LVS clean, 0 markers along the SRAMs
     - 1,051,566
     - :doc:`release-1`
   * - antenna-top-1
     - chip-level antenna check of one chain input against the abstract
     - n/a
     - n/a
     - n/a
     - n/a
     - violation past 109.2 um of Metal3, as the gate area implies
     - n/a
     - :doc:`antenna-top-1`
   * - mutants-4
     - mutants with signoff 1.6d, own proof of survivor 10
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - :doc:`mutants-4`
   * - release-2
     - release 1.0.1: full build from an empty folder, sign-off with the
       release bars, own checks
     - +1.010
     - 0.000
     - +0.077 fast; abutted pair +0.016
     - n/a
     - 0 markers, LVS clean, 0 markers along the SRAMs
     - 1,051,566
     - :doc:`release-2`
   * - power-1
     - power by class, unit and phase of release 1.0.1's final database
     - n/a
     - n/a
     - n/a
     - n/a
     - 89.20 mW workload, 36.40 mW real pass (typical)
     - 1,051,566
     - :doc:`power-1`
   * - gate-probe-1
     - bench on copies with a gate enable stuck open or narrowed
     - n/a
     - n/a
     - n/a
     - n/a
     - each probe fails the bench at its assertion
     - n/a
     - :doc:`gate-probe-1`
   * - mutants-5
     - mutants on the gated RTL
     - n/a
     - n/a
     - n/a
     - n/a
     - passes, 4 survivors in the main draw
     - n/a
     - :doc:`mutants-5`
   * - power-2
     - trial-1: control gates and buffer-only tree, routed and extracted
     - +0.502
     - 0.000
     - +0.047 fast after the ECO
     - n/a
     - 79.70 mW workload, 31.78 mW real pass (typical)
     - 1,003,340
     - :doc:`power-2`
   * - trial-2
     - release 1.1 candidate built from nothing: flow, sign-off, own checks,
       power
     - +0.195
     - 0.000
     - +0.044 fast; abutted pair +0.078
     - n/a
     - sign-off fails clocks and electrical; die over its ceiling;
       77.73 mW workload
     - 1,023,418
     - :doc:`trial-2`
   * - probe-gr-1
     - global route of the fixed core, three variants of the stage
     - -0.237, -0.052, +0.072
     - -0.958 to 0.000
     - +0.098 fast
     - 0
     - n/a
     - n/a
     - :doc:`probe-gr-1`
   * - probe-repair-1
     - sign-off clocks and electrical on release-3's ECO database; the repair
       stage's edits before its route
     - +0.579
     - 0.000
     - +0.037 fast
     - n/a
     - 11 data pins and 1 SRAM pin over before the stage, none after its edits
     - n/a
     - :doc:`probe-repair-1`
   * - release-3
     - release 1.1 built from nothing at 740e50e; sign-off with the release
       bars, own checks, power
     - +0.737
     - 0.000
     - +0.055 fast; abutted pair +0.157
     - 0
     - SIGNOFF PASS; 77.77 mW workload, 31.25 mW real pass
     - 1,024,505
     - :doc:`release-3`
   * - fault-probe-1
     - gate assertions for survivors 11 and 109, six stuck gates planted as
       faults, mutants again
     - n/a
     - n/a
     - n/a
     - n/a
     - faults 6 of 6 caught, mutants unchanged at 26 of 30 and 18 of 20
     - n/a
     - :doc:`fault-probe-1`
   * - skew-probe-1
     - detailed route of release-3's placement with long tree nets on
       ``buf_16``; change taken back
     - +0.470
     - 0.000
     - -0.014 fast
     - n/a
     - skew 0.630 ns at detailed route (release-3 0.672 ns), latest register
       0.275 ns over the mean (0.239 ns)
     - n/a
     - :doc:`skew-probe-1`
   * - power-3
     - ``make power`` with spare cells and clock checks on trial-3's final
       netlist
     - n/a
     - n/a
     - n/a
     - n/a
     - 79.50 mW workload, 32.07 mW real pass (typical), spare cells
       0.71 mW; no spare flop clocked, idle stretch closed
     - n/a
     - :doc:`power-3`
   * - trial-3
     - release 1.2 candidate with spares, sign-off PASS, real-pass power
       32.07 mW over its 31.9 mW limit
     - +0.680
     - 0.000
     - +0.049 fast
     - 0
     - 0
     - 1,050,793
     - :doc:`trial-3`
   * - eco-probe-1
     - metal-only ECO on trial-3: PASS_END bit 25 from spare modules 13
       and 11, 17 edits, no cell changed
     - +0.685
     - 0.000
     - +0.049 fast
     - n/a
     - frozen, equiv, slack, clocks, electrical, routing, lvs and drc pass
       (first run: electrical failed, fanout 10)
     - n/a
     - :doc:`eco-probe-1`
