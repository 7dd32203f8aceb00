.. ==========================================================================
.. runs.rst  Implementation runs
.. ==========================================================================

====
Runs
====

Each run that decided something has a record beside this file. Slacks are
at SS with 5% derates (10% on the SRAMs) and 27 ps of setup uncertainty;
WNS is 0 where every endpoint met, and the slack is given instead. Areas are
of standard cells, taps included.

The following table lists the runs.

===================  =======  ======  ======================  ==================  =====  ========  ========  =====  ==========
Run                  Commit   Level   Stage reached           WNS (slack)         TNS    Hold      Overflow  DRC    Area (um2)
===================  =======  ======  ======================  ==================  =====  ========  ========  =====  ==========
slice_lanes          b0e9eb0  slice   synthesis, LANES 6-8    -                   -      -         -         -      -
slice_place_1        b0e9eb0  slice   placement               0 (+52.3)           0      +11.3     -         -      4,608
slice_route_trial    b0e9eb0  slice   global route            stopped (DRT-0073)  -      -         0         -      -
slice_place_2        5e97388  slice   placement               0 (+55.3)           0      +11.3     -         -      4,622
slice_place_2        5e97388  slice   detailed route (draft)  0 (+10.4)           0      +8.7      0         0      4,923
engine_place_1       5e97388  engine  placement               0 (+35.3)           0      +10.7     -         -      3,018
slice_place_3        ba90e23  slice   placement               0 (+70.4)           0      +11.3     -         -      4,639
slice_place_3        ba90e23  slice   detailed route (draft)  0 (+43.8)           0      +10.2     0         0      4,983
engine_place_2       2511b0f  engine  placement               0 (+65.0)           0      +10.6     -         -      3,009
engine_route_trial   ba90e23  engine  detailed route (draft)  not timed           -      -         0         73     -
engine_route_trial   80adb88  engine  placement               0 (+65.7)           0      +11.1     -         -      3,011
engine_route_trial   80adb88  engine  detailed route (draft)  0 (+63.0)           0      +4.1      0         0      3,147
engine_crossings     ee66065  engine  crossings, 6 of 8 pass  -                   -      -         -         -      -
engine_crossings     de963b9  engine  placement               0 (+61.9)           0      +11.0     -         -      3,010
slice_signoff_1      6de066a  slice   sign-off, FAIL          0 (+43.1)           0      +5.1 FF   0         0      5,310
slice_signoff_2      159f9a7  slice   sign-off, PASS          0 (+43.3)           0      +9.7 FF   0         0      5,288
engine_clock         f07548f  engine  timing and crossings    0 (+53.3)           0      +1.9      0         -      -
engine_signoff_1     ca919b6  engine  sign-off, FAIL          0 (+30.0)           0      +0.4      0         256    3,415
slice_eco_1          f2b264f  slice   ECO, sign-off FAIL      0 (+37.0)           0      +9.4      -         0      5,370
slice_eco_1          f2b264f  slice   ECO, sign-off PASS      0 (+37.0)           0      +9.4      -         0      5,298
slice_cells_1        6cd49d2  slice   detailed route          0 (+44.4)           0      +7.6 FF   0         0      5,023
power_grid_2         02e97bb  engine  sign-off, stopped       -                   -      -         -         -      -
release_1            43855cb  slice   sign-off, FAIL record   0 (+57.8)           0      +7.3 FF   0         0      4,957
release_1            43855cb  engine  sign-off, FAIL record   0 (+24.0)           0      +9.8 FF   0         0      3,381
release_2            9797f41  slice   sign-off, PASS          0 (+57.8)           0      +7.3 FF   0         0      4,957
release_2            9797f41  slice   ECO, sign-off PASS      0 (+40.0)           0      +7.3 FF   -         0      4,967
release_2            9797f41  engine  sign-off, PASS          0 (+24.0)           0      +9.8 FF   0         0      3,381
release_2            9797f41  engine  ECO, sign-off PASS      0 (+24.0)           0      +9.8 FF   0         0      3,381
cells_2              ac89449  slice   detailed route (draft)  0 (+43.6)           0      -         0         -      4,613
cells_2              ac89449  engine  detailed route (draft)  0 (+23.3)           0      -         0         -      -
release_3            a0e2647  slice   sign-off, FAIL faults   0 (+47.8)           0      +7.4 FF   0         0      4,545
release_3            a0e2647  engine  sign-off, stopped       -                   -      -0.3 FF   0         -      -
release_3            79fc3f0  slice   sign-off, PASS          0 (+47.8)           0      +7.4 FF   0         0      4,545
release_3            79fc3f0  slice   ECO, sign-off PASS      0 (+38.0)           0      +7.5 FF   -         0      4,563
release_3            79fc3f0  engine  sign-off, PASS          0 (+46.2)           0      +9.2 FF   0         0      3,096
release_3            79fc3f0  engine  ECO, sign-off PASS      0 (+46.2)           0      +9.2 FF   0         0      3,096
release_4            965d63b  slice   sign-off, PASS          0 (+47.8)           0      +7.4 FF   0         0      4,545
release_4            965d63b  slice   ECO, sign-off PASS      0 (+38.0)           0      +7.5 FF   -         0      4,563
release_4            965d63b  engine  sign-off, PASS          0 (+46.2)           0      +9.2 FF   0         0      3,096
release_4            965d63b  engine  ECO, sign-off PASS      0 (+46.2)           0      +9.2 FF   0         0      3,096
area_1               3a9356a  slice   placement               0 (+67.8)           0      +26.6     -         -      4,492
area_1               3a9356a  slice   detailed route          0 (+39.6)           0      +26.1     0         0      4,632
area_1               3a9356a  engine  placement               0 (+65.4)           0      +11.4     -         -      2,946
area_1               3a9356a  engine  detailed route          0 (+40.0)           0      +22.1     3         0      3,129
area_1               3a9356a  slice   sign-off, PASS          0 (+49.2)           0      +8.6 FF   0         0      4,565
area_1               3a9356a  engine  sign-off, 3 not run     0 (+46.3)           0      +8.7 FF   3         0      3,072
release_5            3a9356a  slice   sign-off, PASS          0 (+49.2)           0      +8.6 FF   0         0      4,565
release_5            3a9356a  slice   ECO, sign-off PASS      0 (+25.1)           0      +8.6 FF   -         0      4,582
release_5            3a9356a  engine  sign-off, PASS          0 (+46.3)           0      +8.7 FF   3         0      3,072
release_5            3a9356a  engine  ECO, sign-off PASS      0 (+46.3)           0      +8.7 FF   3         0      3,072
release_5            3a9356a  all     own checks, FAIL        -                   -      -         -         -      -
release_6            7437830  slice   sign-off, PASS          0 (+39.6)           0      +9.9 FF   0         0      4,542
release_6            7437830  slice   ECO, sign-off PASS      0 (+32.9)           0      +9.9 FF   -         0      4,559
release_6            7437830  engine  sign-off, PASS          0 (+39.3)           0      +9.7 FF   5         0      3,124
release_6            7437830  engine  ECO, sign-off PASS      0 (+39.3)           0      +9.7 FF   5         0      3,124
release_7            e231257  slice   sign-off, PASS          0 (+39.6)           0      +9.9 FF   0         0      4,542
release_7            e231257  slice   ECO, sign-off PASS      0 (+32.9)           0      +9.9 FF   -         0      4,559
release_7            e231257  engine  sign-off, PASS          0 (+39.3)           0      +9.7 FF   5         0      3,124
release_7            e231257  engine  ECO, sign-off PASS      0 (+39.3)           0      +9.7 FF   5         0      3,124
scan_skew_1          1637e08  engine  timing, 2.0 with 2 ns   0 (+39.3)           0      -1987 FF  5         -      3,124
mutants_1            437ea50  both    bench and mutants       -                   -      -         -         -      -
release_8            0866894  slice   sign-off, PASS          0 (+39.6)           0      +9.9 FF   0         0      4,542
release_8            0866894  slice   ECO, sign-off PASS      0 (+32.9)           0      +9.9 FF   -         0      4,559
release_8            0866894  engine  sign-off, PASS          0 (+38.4)           0      +6.1 FF   1         0      3,010
release_8            0866894  engine  ECO, sign-off PASS      0 (+38.5)           0      +6.1 FF   1         0      3,010
power_1              0866894  both    power of release_8      -                   -      -         -         -      -
power_2 (trial A)    8714f9a  slice   GDS, power check        0 (+37.2)           0      +9.7 FF   -         -      4,651
power_2 (trial B)    8714f9a  slice   GDS, power check        0 (+44.7)           0      +10.0 FF  -         -      4,600
power_2 (trial W)    5a0611c  slice   sign-off, record only   0 (+42.0)           0      +7.7 FF   3         0      4,458
release_9            58b4329  slice   ECO, sign-off FAIL      -                   -      -         -         -      -
release_10           9bc0ce4  slice   sign-off, PASS          0 (+42.0)           0      +7.7 FF   3         0      4,458
release_10           9bc0ce4  slice   ECO, sign-off PASS      0 (+35.5)           0      +7.7 FF   -         0      4,473
release_10           9bc0ce4  engine  sign-off, PASS          0 (+36.5)           0      +8.9 FF   1         0      3,043
release_10           9bc0ce4  engine  ECO, sign-off PASS      0 (+36.5)           0      +8.9 FF   1         0      3,043
release_11           886c58e  slice   release run, PASS       0 (+42.0)           0      +7.7 FF   3         0      4,458
release_11           886c58e  slice   ECO, release run, PASS  0 (+35.5)           0      +7.7 FF   -         0      4,473
release_11           886c58e  engine  release run, PASS       0 (+36.5)           0      +8.9 FF   1         0      3,043
release_11           886c58e  engine  ECO, release run, PASS  0 (+36.5)           0      +8.9 FF   1         0      3,043
release_12           8e658ca  slice   sign-off, PASS          0 (+42.0)           0      +7.7 FF   3         0      4,458
release_12           8e658ca  slice   ECO, sign-off PASS      0 (+35.5)           0      +7.7 FF   -         0      4,473
release_12           8e658ca  engine  sign-off, PASS          0 (+36.5)           0      +8.9 FF   1         0      3,043
release_12           8e658ca  engine  ECO, sign-off PASS      0 (+36.5)           0      +8.9 FF   1         0      3,043
release_12           8e658ca  slice   release run, PASS       0 (+42.0)           0      +7.7 FF   3         0      4,458
release_12           8e658ca  slice   ECO, release run, PASS  0 (+35.5)           0      +7.7 FF   -         0      4,473
release_12           8e658ca  engine  release run, PASS       0 (+36.5)           0      +8.9 FF   1         0      3,043
release_12           8e658ca  engine  ECO, release run, PASS  0 (+36.5)           0      +8.9 FF   1         0      3,043
===================  =======  ======  ======================  ==================  =====  ========  ========  =====  ==========

Placed slacks rest on ideal clocks, and hold is not repaired before the
tree. Routed slacks of the drafts rest on the layout tool's own extraction.
Sign-off rows give sign-off's own figures: setup at SS, hold at the worst
corner (FF), overflow at the end of global routing and the DRC deck's
markers; their areas are of placed cells without fill. The hold of the
engine_clock and engine_signoff_1 rows is the worst over both modes and all
corners, and the engine's area is that of its own cells.
