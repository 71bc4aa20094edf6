Runs
====

One row a run that decided something. Timing is at SS in the functional mode
unless noted. Records give the cause and fix of each.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - synth-1024-mux
     - synthesis
     - clock target out of reach by 9.2 ns
     - not read
     - not read
     - n/a
     - n/a
     - 12,925
     - first synthesis and the choice of size
   * - synth-sweep
     - synthesis at 768 to 1,024
     - +96 to +139, ideal clocks, no wire load
     - 0
     - +6
     - n/a
     - n/a
     - 11,200 at 768
     - first synthesis and the choice of size
   * - place-768-norepair
     - placement
     - -2.4
     - -2.4
     - +2.5
     - not run
     - not run
     - not read
     - placement at 768 stabilizers
   * - place-768
     - placement
     - +26.6
     - 0
     - +7.9
     - not run
     - not run
     - 12,638
     - placement at 768 stabilizers
   * - place-768-rowread
     - placement
     - +108.1
     - 0
     - +10.2
     - not run
     - not run
     - 12,638
     - placement at 768 stabilizers
   * - route-R1
     - routed
     - +28.6
     - 0
     - +34.0 (shift -96.2)
     - 0
     - 0
     - not read
     - clock trees, routing and the final layout
   * - route-R3
     - routed
     - +3.5
     - 0
     - +42.2 (shift -4.8)
     - 16 edges at first
     - 0
     - not read
     - clock trees, routing and the final layout
   * - route-final
     - routed, GDS
     - +30.9
     - 0
     - +46.8 (FF +12.7, shift +9.3)
     - 0
     - 0
     - 13,038
     - clock trees, routing and the final layout
   * - signoff-final
     - whole sign-off, OPEN
     - +40.8
     - 0
     - +8.8 (shift, FF)
     - 0
     - 0
     - 12,948 with SRAMs
     - whole sign-off of the final layout
   * - route-clocks-base
     - routed, GDS
     - +29.3
     - 0
     - +46.2 (FF +12.1, shift +6.9)
     - 0
     - 0
     - 13,062
     - clock margins of the routed layout
   * - route-clocks
     - routed, GDS, sign-off timing only
     - +36.3 (sign-off +45.5)
     - 0
     - +41.8 (FF +15.0, shift +8.3)
     - 0
     - 0
     - 13,106
     - clock margins of the routed layout
   * - hold-old-chains
     - routed, GDS
     - +29.3
     - 0
     - +46.2 (FF +12.1, shift +6.9)
     - 0
     - 0
     - 13,062
     - hold buffers by kind, and scan chains stitched by clock branch
   * - hold-branch-chains
     - routed, GDS
     - +35.4
     - 0
     - +28.9 (FF +11.5, shift +9.4)
     - 0
     - 0
     - 12,975
     - hold buffers by kind, and scan chains stitched by clock branch
   * - hold-branch-chains-clocks
     - routed, GDS
     - +15.6
     - 0
     - +28.4 (FF +13.2, shift +9.0)
     - 0
     - 0
     - 12,945
     - hold buffers by kind, and scan chains stitched by clock branch
   * - shift-hold-budgets
     - routed, GDS, sign-off timing only
     - +52.8 (sign-off +62.0)
     - 0
     - +29.4 (FF +14.7, shift +4.6)
     - 0
     - 0
     - 12,928
     - clock margins of the routed layout
   * - close-xoff-buffer
     - routed, GDS, sign-off timing only, FAIL
     - +36.7
     - 0
     - +6.6 (shift, FF)
     - 0
     - 0
     - not read
     - closure of the routed layout with the new round window
   * - close-port-buffers
     - routed, GDS, sign-off timing only, FAIL
     - +45.5
     - 0
     - +6.6 (shift, FF)
     - 0
     - 0
     - not read
     - closure of the routed layout with the new round window
   * - close-tx-branch
     - routed, GDS, sign-off timing only
     - +25.1
     - 0
     - +6.1 (shift, FF)
     - 0
     - 0
     - not read
     - closure of the routed layout with the new round window
   * - close-tx-eco
     - routed, GDS, sign-off timing only
     - +50.2
     - 0
     - +6.4 (shift, FF)
     - 0
     - 0
     - not read
     - closure of the routed layout with the new round window
   * - release-1.0
     - whole sign-off, PASS, and every own check
     - +48.0
     - 0
     - +7.8 (shift, FF)
     - 0
     - 0
     - 9,354 (cells)
     - release 1.0
   * - gating-trial-49
     - routed, sign-off timing, clocks and power only (scratch RTL with 49
       gates)
     - +98.1
     - 0
     - +7.3 (shift, FF)
     - 0
     - not run
     - not read
     - clock gating (58.7 mW)
   * - gated-1
     - routed, flow targets FAIL (core_clk 341.3 ps, skew 96.6 ps)
     - not read
     - not read
     - not read
     - 0
     - not run
     - not read
     - clock gating
   * - gated-2
     - routed, sign-off timing, clocks and power only
     - +78.7
     - 0
     - +5.2 (rx2 pins, SS)
     - 0
     - not run
     - not read
     - clock gating (53.0 mW)
   * - gated-3
     - whole sign-off, FAIL (electrical: clock gate test enable slew; record)
     - +77.9
     - 0
     - +7.8 (shift, FF)
     - 0
     - 0
     - 9,390 (cells)
     - clock gating (51.8 mW)
   * - release-1.1-census
     - whole sign-off PASS; hold census FAIL (scan hop buffers into gated
       registers unclassified)
     - +57.8
     - 0
     - +6.9 (shift, FF)
     - 0
     - 0
     - 9,532 (cells)
     - release 1.1
   * - release-1.1
     - whole sign-off, PASS, and every own check
     - +57.8
     - 0
     - +6.9 (shift, FF)
     - 0
     - 0
     - 9,532 (cells)
     - release 1.1
   * - eco-trial-route
     - ECO to detailed route, the route in a session of its own
     - not read
     - not read
     - not read
     - 0
     - 2,222 router violations
     - not read
     - release 1.2
   * - eco-trial-hold
     - ECO to GDS; setup and hold repaired
     - +45.8 (flow)
     - 0
     - +7.1 (shift, FF, flow)
     - 0
     - 0
     - 67 cells added by repair
     - release 1.2
   * - eco-trial-equiv
     - whole ECO sign-off, FAIL (equiv, rtl and gatesim on
       access_rdata[14]; record)
     - +57.2
     - 0
     - +7.0 (shift, FF)
     - 0
     - 0
     - 9,542 (cells)
     - release 1.2
   * - eco-trial-scan
     - ECO to GDS; floorplan check FAIL (a scan_en leaf at 32 loads)
     - +46.1 (flow)
     - 0
     - +7.1 (shift, FF, flow)
     - 0
     - 0
     - not read
     - release 1.2
   * - release-1.2
     - both sign-offs PASS, and every own check on both layouts
     - +57.6
     - 0
     - +6.8 (shift, FF)
     - 0
     - 0
     - 9,539 (cells)
     - release 1.2
   * - d1024-synth
     - synthesis of the derivative at 1,024
     - -80.4, ideal clocks, no wire load
     - -13,835
     - not read
     - n/a
     - n/a
     - 12,691
     - derivative at 1,024
   * - d1024-free
     - derivative to GDS; flow's lane targets FAIL (rx3 capture clock
       205.0 ps, rx3 pin hold -14.7 ps)
     - +65.0
     - 0
     - -14.7 (rx3 pins, SS)
     - 0
     - 0
     - not read
     - derivative at 1,024
   * - d1024-regions
     - derivative to GDS; flow's lane targets FAIL (rx6 capture clock
       206.3 ps)
     - +63.0
     - 0
     - +2.5 (rx6 pins, SS)
     - 0
     - 0
     - not read
     - derivative at 1,024
   * - d1024-columns
     - derivative to GDS, flow targets met; whole sign-off 28 checks PASS,
       record FAIL (no row yet); floorplan check FAIL (scan_en net of 25)
     - +57.3 (flow), +69.4 (sign-off)
     - 0
     - +6.2 (shift, FF)
     - 0
     - 0
     - 11,442 (cells)
     - derivative at 1,024
   * - d1024-scan-level
     - make signoff, release 1.1 and 1.2 PASS; derivative's sign-off
       electrical FAIL (scan_en level-2 slew 0.76 ns), then killed for
       memory
     - +57.3 (flow)
     - 0
     - +6.7 (shift, FF, flow)
     - 0
     - 0
     - not read
     - derivative at 1,024
   * - d1024-make
     - make signoff from a clean checkout: release 1.1 and 1.2 PASS; the
       derivative's sign-off FAIL (clocks port skew 45.0 ps against 44.4,
       power and ir on the workload's 4 ns reg_clk)
     - +57.6 (1.2), derivative not read
     - 0
     - +6.8 (1.2, shift, FF)
     - 0
     - 0
     - 9,539 (1.2, cells)
     - derivative at 1,024
   * - d1024-first-pass
     - derivative to GDS from a clean checkout, SIGNOFF PASS (28 checks),
       every flow target and own check passed
     - +107.2
     - 0
     - +3.9 (shift, FF)
     - 0
     - 0
     - 11,400 (cells)
     - derivative at 1,024
   * - d1024-hold10
     - derivative's ECO stage with a 10 ps hold target, sign-off's size,
       placement, parasitics, slack, clocks, electrical and corners checks
       passed (goals not judged without the bench)
     - +107.1
     - 0
     - +12.2 (FF, both modes)
     - 0
     - 0
     - 11,490 (cells)
     - release 2.0
   * - d1024-bench3
     - derivative's bench in sign-off's bench check, before and after the
       third attempt under the same load
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - release 2.0 (52.1 s to 35.2 s)
   * - release-2.0
     - make signoff from a clean checkout of d2cae63: SIGNOFF PASS on
       corona_sag (28), corona_sag_eco (29) and corona_sag_1024 (28), every
       own check on the three layouts; --release on the three
     - +57.6 (768), +107.1 (1,024)
     - 0
     - +6.8 (768, shift FF), +12.2 (1,024, FF)
     - 0
     - 0
     - 9,539 and 11,490 (cells)
     - release 2.0
   * - g1250-synth
     - synthesis of the speed grade at 800 ps
     - -143.7 without wires or repair; -4.1 on the core by synthesis's layout estimate
     - not read
     - not read
     - n/a
     - n/a
     - 9,285.0 (cells, LEF)
     - speed grade: closure
   * - g1250-layout1
     - global routing of the grade on the derivative's settings, capture clock 160 ps
     - +38.1 at placement
     - 0
     - -40.5 (tx pins, placement)
     - 2 edges
     - n/a
     - 14,747 (cells and SRAMs)
     - speed grade: closure (G1, G2)
   * - g1250-layout2
     - global routing with tx delay cells, the tree not weighing tx hold, M2 and M4 keeping back less
     - +4.4 at global routing
     - 0
     - +3.7
     - 1 edge
     - n/a
     - 14,930 (cells and SRAMs)
     - speed grade: closure (G2)
   * - g1250-place
     - GDS at a placement density of 0.60 with routability; 0.58 stopped at the scan-select check
     - +1.2 (flow, tx0_data[5])
     - 0
     - +1.8 (SS), +13.9 (FF)
     - 0
     - 0
     - 74,000 (cells)
     - speed grade: closure (G3)
   * - g1250-layout
     - GDS with the beat flops' scan loads split off and the tx paths held, BUFx2 delay cells; sign-off's slack (42 items), electrical, corners, equiv, rtl, lvs and crossings passed before the run was stopped
     - +18.2 (flow, tx1_frame)
     - 0
     - +1.4 (SS), +14.0 (FF)
     - 0
     - 0
     - 74,000 (cells)
     - speed grade: closure
   * - g1250-delay
     - GDS with HB1xp67 delay cells; sign-off's lvs, equiv and crossings passed, its rtl check and then the run were ended by the machine running out of memory
     - +10.3 (flow, a tx pin)
     - 0
     - +7.8 (SS), +13.9 (FF), +8.4 (shift FF)
     - 0
     - 0
     - 74,045 (cells)
     - speed grade: closure
   * - g1250-bench
     - the locked bench at 800 ps through sign-off: 22 of 24 runs pass
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - speed grade: closure (G4)
   * - release-2.1
     - make signoff SIGNOFF_PARTS=2 from a clean checkout of 454218c: SIGNOFF PASS on corona_sag (28) and corona_sag_eco (29), FAIL on corona_sag_1024 (rtl time-out under memory pressure) and corona_sag_1024_1250 (gatesim time-out; bench, coverage, mutants open); --release PASS on corona_sag (29) and corona_sag_1024 (29), the ECO's not ended when recorded; every own check, view, proof and equivalence that had ended passed; the ECO's views and two sequential equivalence checks had not ended when recorded
     - +57.6 (768), +107.1 (1,024), +78.9 register and +21.1 tx output (grade)
     - 0
     - +6.8 (768, shift FF), +12.2 (1,024, FF), +8.4 (grade, shift FF)
     - 0
     - 0
     - 9,539, 11,490 and 11,594 (cells)
     - release 2.1
   * - ci-2fd8a6e
     - .ci/run on a clean clone of 2fd8a6e with an empty HOME and nothing else running: 22 of 22 steps passed in 1,031 s, the sign-off steps 784 s (release 1.1), 895 s (release 1.2), 1,031 s (derivative) and 210 s (speed grade), the flows through placement 751 s (release 1.1), 1,005 s (derivative) and 926 s (speed grade)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - CI time on an idle machine (design review DR12); README, CI
