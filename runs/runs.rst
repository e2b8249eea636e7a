Runs
====

One row for each run that reached a stage; a record of each run that decided
something is beside this file. Timing is at the slow corner (SS, 0.63 V,
100 C) with the flow's gen5 constraints, OCV and uncertainty, and ideal clocks
before the clock tree. Figures marked sign-off are the sign-off command's
worst slack over its modes, with its own parasitics.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold
     - Overflow
     - DRC
     - Area
     - Record
   * - S1
     - synthesis
     - -328
     - 
     - not run
     - not run
     - not run
     - 105,897 cells
     - S1_first_synthesis.rst
   * - S2
     - synthesis
     - -188
     - -22.2
     - not run
     - not run
     - not run
     - 95,062 cells, 24,074 um2
     - S1_first_synthesis.rst
   * - P1
     - global placement, stopped in the scan stitch
     - 
     - 
     - not run
     - not run
     - not run
     - 
     - P2_first_placement.rst
   * - P2
     - detailed placement
     - -328.9
     - -396.8
     - not run
     - not run
     - not run
     - 55.7% of the core
     - P2_first_placement.rst
   * - P3
     - detailed placement
     - -184.8
     - -16.4
     - not run
     - not run
     - not run
     - 55.7% of the core
     - P2_first_placement.rst
   * - P4
     - detailed placement
     - -85.9
     - -1.12
     - not run
     - not run
     - not run
     - 94,044 cells
     - P4_insert_queue_head.rst
   * - P5
     - detailed placement
     - -48.9
     - -1.00
     - not run
     - not run
     - not run
     - 97,287 cells, 27,592 um2, 56% of the core
     - P4_insert_queue_head.rst
   * - P6
     - detailed placement
     - -4.2
     - -0.004
     - not run
     - not run
     - not run
     - 102,227 cells, 56.4% of the core
     - P7_final_placement.rst
   * - P7
     - detailed placement
     - 0
     - 0
     - not run
     - not run
     - not run
     - 102,227 cells, 55.3% of the core
     - P7_final_placement.rst
   * - P8
     - detailed placement
     - -115.9
     - -16.7
     - not run
     - not run
     - not run
     - 102,227 cells
     - R1_first_route.rst
   * - P9
     - detailed placement
     - 0
     - 0
     - not run
     - not run
     - not run
     - 102,227 cells, 55.3% of the core
     - R1_first_route.rst
   * - R1
     - detailed route and fill
     - +39.7
     - 0
     - +3.6 ps (FF)
     - 18 edges at global route
     - 0
     - 120,241 cells without fill
     - R1_first_route.rst
   * - R2
     - GDS and the full sign-off run, working build of e90e044
     - +39.7 (flow)
     - 0
     - +3.6 ps (FF, flow)
     - cleared by detailed route
     - 0
     - 120,241 cells without fill
     - R1_first_route.rst; R3 rebuilt the same layout
   * - R3
     - make signoff in a clean checkout of e6d4313
     - -222.5 (sign-off, shift SS); +46.0 in gen5
     - 
     - +4.6 ps (sign-off, FF)
     - 
     - 0
     - 120,234 cells, 57.9%
     - R3_first_full_pass.rst
   * - R4
     - GDS, own checks and part of the sign-off run, working build of d0aca2a
     - +56.0 (flow); +48.3 (sign-off, shift SS)
     - 0
     - +5.1 ps (sign-off, FF)
     - 
     - 
     - 57.6% (floorplan check)
     - R3_first_full_pass.rst
   * - R5
     - make signoff in a clean checkout of 24065c8, stopped at the clock tree check
     - not run
     - 
     - not run
     - 
     - 
     - 
     - R3_first_full_pass.rst
   * - R6
     - make signoff --record in a clean checkout of c5e64f9, SIGNOFF PASS
     - +47.7 (sign-off, gen5 SS)
     - 0
     - +3.7 ps (sign-off, FF)
     - 
     - 0
     - 120,037 cells, 57.8%
     - R3_first_full_pass.rst
   * - R7
     - make signoff --record in a clean checkout of 1b1cb95; slack failed in shift SS, the timing audit had not reported when recorded
     - -3.2 (sign-off, shift SS reset path); +58.4 (sign-off, gen5 SS)
     - -0.006 (3 endpoints)
     - +7.8 ps (sign-off, FF)
     - 
     - 0 (110 of 546 windows)
     - 58.8% (floorplan check)
     - R7_closure.rst
   * - C10
     - working build of b009b6a: own checks and the sign-off slack and electrical checks only
     - +37.7 (sign-off, gen5 SS)
     - 0
     - +7.1 ps (sign-off, FF)
     - 
     - not run
     - 58.9% (floorplan check)
     - R7_closure.rst
   * - R8
     - make signoff --record in a clean checkout of 8d75a42, SIGNOFF PASS (without the release bars)
     - +37.7 (sign-off, gen5 SS)
     - 0
     - +7.1 ps (sign-off, FF)
     - 
     - 0 (110 of 546 windows)
     - 102,220 cells, 58.9% (floorplan check)
     - R8_live_records.rst
   * - L1
     - working build of the live-record RTL, tag entries without clock gates: own checks
     - not run
     - 
     - not run
     - 
     - 0 (router)
     - 109,883 cells, 61.0%
     - R8_live_records.rst
   * - L2
     - working build, a clock gate for each tag row: own checks
     - not run
     - 
     - not run
     - 
     - 0 (router)
     - 106,368 cells, 60.7%
     - R8_live_records.rst
   * - L3
     - working build, a clock gate for each 16 rows: own checks, sign-off slack and electrical
     - +33.0 (sign-off, gen5 SS)
     - 0
     - +6.5 ps (sign-off, FF)
     - 
     - 0 (router)
     - 108,441 cells, 61.1%
     - R8_live_records.rst
   * - L4
     - working build, L3 with a leaf slew aim of 40 ps: own checks, sign-off slack and electrical
     - +61.2 (sign-off)
     - 0
     - +9.0 ps (sign-off)
     - 
     - 0 (router)
     - 108,441 cells, 60.7%
     - R8_live_records.rst
   * - R9
     - make signoff with --record and --release together in a clean checkout of fb94029; own checks passed, the sign-off command stopped at SIGNOFF ERROR (the flags need runs of their own)
     - not run
     - 
     - not run
     - 
     - 0 (router)
     - 108,441 cells, 60.7% (floorplan check)
     - R8_live_records.rst
   * - R10
     - make signoff SIGNOFF_FLAGS=--record in a clean checkout of 40953dc (fb94029's design): SIGNOFF PASS, 29 passed
     - +61.2 (sign-off, gen5 SS)
     - 0
     - +9.0 ps (sign-off, FF)
     - 
     - 0 (deck, 110 of 546 windows)
     - 108,434 cells, 60.7%
     - R10_release.rst
   * - M1
     - the sign-off command's mutant check alone (--only mutants) on e7d9617, the bench with the all-rows generation_wrap cases, working build: 29 of 30 and 20 of 20
     - not run
     - 
     - not run
     - 
     - not run
     - 
     - R10_release.rst
   * - R11
     - make signoff SIGNOFF_FLAGS=--release in a clean checkout of 89f39cc (release 1.0), release bars, figures compared with R10's record: SIGNOFF PASS, 30 passed
     - +61.2 (sign-off, gen5 SS)
     - 0
     - +9.0 ps (sign-off, FF)
     - 
     - 0 (deck, 110 of 546 windows)
     - 108,434 cells, 60.7%
     - R10_release.rst
   * - E1
     - make eco1-layout: ECO 1 on release 1.0's routed database (88 cells, 190 nets rerouted, no repair), working build of e257edd; read flag +64.7 ps at global route
     - +64.7 (global route, read flag)
     - 
     - +57.9 ps (read flag)
     - 0
     - 0 (router)
     - 88 cells added
     - R12_eco1.rst
   * - R12
     - signoff run of the ECO configuration with --record, working build of e257edd: SIGNOFF PASS, 30 passed
     - +61.2 (sign-off, gen5 SS)
     - 0
     - +9.0 ps (sign-off, FF)
     - 
     - 0 (deck, 110 of 546 windows)
     - 109,779 cells (patched RTL's synthesis), 61.2%
     - R12_eco1.rst
   * - R13
     - signoff run of the release 1.0 configuration, working build of e257edd (the bench of e7d9617): 20 checks passed, stopped before the mutant and timing audits to free the machine for R14
     - passed (slack 63 of 63; no report written)
     - 
     - passed
     - 
     - not run
     - 
     - R12_eco1.rst
   * - R14
     - make signoff ECO1_SIGNOFF_FLAGS=--release SIGNOFF_JOBS=6 in a clean checkout of 8215a27: both layouts rebuilt byte for byte, own checks passed on both, 31 bad inputs failed; the ECO run was stopped by the kernel for want of memory, release 1.0's run by hand after 12 checks passed
     - not reached
     - 
     - not reached
     - 
     - not reached
     - 
     - R12_eco1.rst
   * - R15
     - signoff run of the ECO configuration with --release, alone in R14's clean checkout of 8215a27: SIGNOFF PASS, 31 passed, record 20 of 20 (release 1.1)
     - +61.2 (sign-off, gen5 SS)
     - 0
     - +9.0 ps (sign-off, FF)
     - 
     - 0 (deck, 110 of 546 windows)
     - 88 cells added, 61.2%
     - R12_eco1.rst
   * - R16
     - signoff run of the release 1.0 configuration, -j 9, alone, working build of 0afebbc (the bench of e7d9617): SIGNOFF PASS, 30 passed, mutants 29 of 30 and 20 of 20, peak 31.7 GiB, 77 min
     - +61.2 (sign-off, gen5 SS)
     - 0
     - +9.0 ps (sign-off, FF)
     - 
     - 0 (deck, 110 of 546 windows)
     - 108,434 cells
     - R16_eco2.rst
   * - E2a
     - ECO 2 stage, first plan (a gate on every stage-6 walk result, 56 cells): global route
     - -252.2 (new paths, global route); -94.5 after repair
     - 
     - +36.1 ps
     - 
     - not judged
     - 56 cells added
     - R16_eco2.rst
   * - E2
     - ECO 2 stage, second plan (late free, 38 cells): detailed route, fill, final report, GDS
     - +47.5 (new paths, global route)
     - 
     - +29.3 ps
     - 
     - 0 (router)
     - 38 cells added, 100 nets rerouted
     - R16_eco2.rst
   * - R17
     - make signoff SIGNOFF_FLAGS=--record in a clean checkout of d76d421: three layouts rebuilt byte for byte, own checks pass on release 1.2's layout, 31 bad inputs fail, SIGNOFF PASS woodrush_psd_eco2 (30 passed), exit 0, 70 min, peak 36.8 GiB
     - +61.2 (sign-off, gen5 SS)
     - 0
     - +9.0 ps (sign-off, FF)
     - 
     - 0 (deck, 110 of 546 windows)
     - 38 cells added, 61.2%
     - R16_eco2.rst
   * - R18
     - signoff run of the ECO 2 configuration with --release on R17's build brought to 8aae26c: SIGNOFF PASS, 31 passed, record 20 of 20 (release 1.2), 60 min, peak 35.3 GiB
     - +61.2 (sign-off, gen5 SS)
     - 0
     - +9.0 ps (sign-off, FF)
     - 
     - 0 (deck, 110 of 546 windows)
     - 38 cells added, 61.2%
     - R16_eco2.rst
   * - B12
     - make release-build RELEASE=1.2: release 1.2 rebuilt from 8aae26c in a clone, MD5 sums of DEF, netlist and SPEF equal to runs/releases.md5
     - 
     - 
     - 
     - 
     - 0
     - 1.2's layout
     - R19_release_2.0.rst
   * - T1-T9
     - release 2.0 layout trials to GDS, judged by the own clock tree check (insertion 320.4 to 343.6 ps, skew 56.1 to 82.1 ps)
     - 
     - 
     - 
     - 0
     - 0
     - 104,815 cells synthesized, 61.5 to 61.8% routed
     - R19_release_2.0.rst
   * - R19
     - signoff-run of release 2.0's configuration at -j 7 on the working build of 0865a71, beside the own checks: SIGNOFF FAIL, 30 passed, failed record (release 1.2's recorded figures), 85 min
     - +32.8 (sign-off, gen5 SS)
     - 0
     - +7.6 ps (sign-off, FF)
     - 
     - 0 (deck, 110 of 546 windows)
     - 61.8% routed, power 57.0 mW
     - R19_release_2.0.rst
   * - R20
     - make signoff SIGNOFF_FLAGS=--record in a clean checkout of c636db1 with an empty HOME: layout byte for byte R19's, SIGNOFF PASS, 29 passed (lock not applicable in the clone), own checks pass, 32 bad inputs fail, make's exit 0 in 108 min, peak 33.2 GiB used on the machine (14.0 GiB free)
     - +32.8 (sign-off, gen5 SS)
     - 0
     - +7.6 ps (sign-off, FF)
     - 
     - 0 (deck, 110 of 546 windows)
     - 61.8% routed, power 57.0 mW
     - R20_release_2.0_signoff.rst
   * - B13, B14
     - make release-build RELEASE=1.0, then RELEASE=1.1, at 407dd83: releases 1.0 and 1.1 rebuilt from 89f39cc and 8215a27 in clones, MD5 sums of DEF, netlist and SPEF equal to runs/releases.md5
     - 
     - 
     - 
     - 
     - 
     - 1.0's and 1.1's layouts
     - R20_release_2.0_signoff.rst
   * - R21
     - signoff run of release 2.0's configuration with --release at -j 7 on R20's build at 407dd83: SIGNOFF PASS, 31 passed, lock 3 of 3, record 20 of 20, 95 min, peak 31.7 GiB used on the machine
     - +32.8 (sign-off, gen5 SS)
     - 0
     - +7.6 ps (sign-off, FF)
     - 
     - 0 (deck, 110 of 546 windows)
     - 61.8% routed, power 57.0 mW
     - R20_release_2.0_signoff.rst
   * - S3
     - synthesis of release 2.0's RTL (63f0e02) with the current script, for the size of release 2.1's mends
     - 
     - 
     - not run
     - not run
     - not run
     - 106,590 cells, 33,314 registers, 25,460 um2
     - R22_release_2.1.rst
   * - V1, V2
     - the release 2.1 bench on release 2.0's RTL (V1: limits and errors fail, ten runs pass) and on release 2.1's RTL (V2: 12 of 12 in Verilator and in the simulator)
     - 
     - 
     - 
     - 
     - 
     - 
     - R22_release_2.1.rst
   * - U1
     - release 2.1's first RTL (lost-fetch rows with the generation) to GDS in the working folder, the flow's own timing
     - +33.9
     - 0
     - +2.4 ps (FF)
     - 0 after detailed routing
     - 0
     - 111,956 cells synthesized, 64.3% routed
     - R22_release_2.1.rst
   * - R22
     - make signoff on U1's RTL in the working folder, stopped 30 min into the sign-off run once the own checks had failed (utilization 64.3%, the scan enable walk); 17 sign-off checks had passed by then
     - 
     - 
     - 
     - 
     - 
     - 64.3% routed
     - R22_release_2.1.rst
   * - U2
     - release 2.1's RTL to GDS and hand-off views in a second working folder, the flow's own timing
     - +22.8
     - 0
     - +3.0 ps (FF)
     - 30 tracks at global route, 0 after detailed routing
     - 0
     - 110,069 cells synthesized, 57.3% at the floorplan, 59.1% placed, 63.5% routed
     - R22_release_2.1.rst
   * - B15
     - make release-build RELEASE=2.0 at e704573: release 2.0 rebuilt from 407dd83 in a clone in 4.9 min, MD5 sums of DEF, netlist and SPEF equal to runs/releases.md5 (R19's and R20's)
     - 
     - 
     - 
     - 
     - 0
     - 2.0's layout
     - R22_release_2.1.rst
   * - R23
     - make signoff SIGNOFF_FLAGS=--record in a clean checkout of 10f2d0a: layout and hand-off views byte for byte U2's, own checks pass but the floorplan check (utilization 63.5%); the sign-off run stopped before its first check (SIGNOFF ERROR, two lists of open items), and the run was stopped during the bad inputs
     - 
     - 
     - 
     - 
     - 
     - 63.5% routed
     - R22_release_2.1.rst
   * - R24
     - make signoff SIGNOFF_FLAGS=--record in a clean checkout of ec9f76b with an empty HOME: layout and views byte for byte U2's, SIGNOFF PASS, 30 passed with lock 3 of 3, own checks pass but the floorplan check's utilization (63.5% against our 62%), 32 bad inputs fail, make's exit 2 in 111 min, peak 33.7 GiB used on the machine (13.5 GiB free)
     - +26.8 (sign-off, gen5 SS)
     - 0
     - +5.8 ps (sign-off, FF)
     - 
     - 0 (deck, 110 of 546 windows)
     - 110,062 cells (size check), 63.5% routed, power 57.4 mW
     - R22_release_2.1.rst
   * - R25
     - signoff run of the configuration with --release at -j 7 on R24's build at 8b5f2e0: SIGNOFF PASS, 31 passed, lock 3 of 3, record 20 of 20, mutants 28 of 30 and 19 of 20, 116 min, peak 34.6 GiB used on the machine (a .ci/run beside it)
     - +26.8 (sign-off, gen5 SS)
     - 0
     - +5.8 ps (sign-off, FF)
     - 
     - 0 (deck, 110 of 546 windows)
     - 63.5% routed, power 57.4 mW
     - R22_release_2.1.rst
   * - V3, V4
     - the release 2.2 bench on release 2.1's RTL (V3: errors fails with the new case at N's SQ beat 21 only, eleven runs pass) and on release 2.2's RTL (V4: 12 of 12 in Verilator and in the simulator)
     - 
     - 
     - 
     - 
     - 
     - 
     - R26_release_2.2.rst
   * - U3
     - release 2.2's RTL to GDS and hand-off views in a working folder, the flow's own timing
     - +47.9
     - 0
     - +5.3 ps (FF)
     - 37 tracks after repair at global route, on edges with free tracks; 0 after detailed routing
     - 0
     - 109,916 cells synthesized, 34,041 registers, 26,073 um2; 57.2% at the floorplan, 59.0% placed, 63.6% routed
     - R26_release_2.2.rst
   * - B16
     - make release-build RELEASE=2.1 at f6ac374: release 2.1 rebuilt from 8b5f2e0 in a clone in 4.1 min, MD5 sums of DEF, netlist and SPEF equal to runs/releases.md5 (U2's, R23's and R24's)
     - 
     - 
     - 
     - 
     - 0
     - 2.1's layout
     - R26_release_2.2.rst
   * - R26
     - make signoff SIGNOFF_FLAGS=--record in a clean checkout of f6ac374 in a folder with no locked limits beside it: layout and hand-off views byte for byte U3's; stopped 26 min into the sign-off run (lock not applicable, 11 checks passed by then) to run it again where the lock is compared (R27)
     - 
     - 
     - 
     - 
     - 
     - 63.6% routed
     - R26_release_2.2.rst
   * - R27
     - make signoff SIGNOFF_FLAGS=--record in a clean checkout of f6ac374 beside the working folder, under env -i with a new HOME: layout and views byte for byte U3's, SIGNOFF PASS, 30 passed with lock 3 of 3; the own checks that read FLOW_HOME could not run there (mended in d7c3f15), so make's exit was 2 in 90 min, peak 35.5 GiB used on the machine
     - +56.6 (sign-off, gen5 SS)
     - 0
     - +7.3 ps (sign-off, FF)
     - 
     - 0 (deck, 110 of 546 windows)
     - 109,909 cells (size check), 63.6% routed, power 56.9 mW
     - R26_release_2.2.rst
   * - R28
     - make signoff SIGNOFF_FLAGS=--release in a clean checkout of c6a5e7b beside the working folder, under env -i with a new HOME: layout and views byte for byte U3's, SIGNOFF PASS, 31 passed with lock 3 of 3 and record 20 of 20, mutants 28 of 30 and 20 of 20, own checks pass but the floorplan check's utilization (63.6% against our 62%), 32 bad inputs fail, make's exit 2 in 83 min, peak 33.6 GiB used on the machine (13.6 GiB free)
     - +56.6 (sign-off, gen5 SS)
     - 0
     - +7.3 ps (sign-off, FF)
     - 
     - 0 (deck, 110 of 546 windows)
     - 63.6% routed, power 56.9 mW, skew 67.7 ps, insertion 334.6 ps
     - R26_release_2.2.rst
