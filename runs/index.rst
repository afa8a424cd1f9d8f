Runs
====

Each row is one run that decided something. WNS and TNS are setup at SS in ``func`` and hold is the
worst hold slack at FF, all with the constraints' uncertainty and derates. A dash means that the
stage was not reached. The records beside this table give the reports' lines and what each run
changed.

=====  ==========  =====================  =========  ===========  ========  ========  =====  =======================
Run    Level       Stage reached          WNS (ps)   TNS (ps)     Hold      Overflow  DRC    Area
=====  ==========  =====================  =========  ===========  ========  ========  =====  =======================
R1     oce_slice   detailed placement     +252.0     0            +3.7      -         -      23,913 um^2 core, 45.1%
R2a    oce_top     detailed placement     -324.1     -452,133     -         -         -      501.7 x 336.7 um die
R2b    oce_top     global route (trial)   -169.4     -1,470       -         0         -      501.7 x 336.7 um die
R3     both        synthesis (counts)     -          -            -         -         -      see record
R4     oce_top     detailed placement     -65.6      -65.6        -         -         -      501.7 x 336.7 um die
R5     oce_slice   GDS, sign-off PASS     +146.9     0            +8.5      0         0      23,913 um^2 core, 46.6%
R6     oce_top     global route           -126.8     -4,725       +15 (SS)  0         -      501.7 x 336.7 um die
R7     oce_top     global route (e)       +0.35      0            -12.0     190       -      501.7 x 336.7 um die
R8g    oce_top     detailed route (stop)  +0.36      0            -9.2      0         4,747  501.7 x 336.7 um die
R8i    oce_top     GDS, sign-off FAIL     -79.5      -1,302       -10.1     0         448    501.7 x 336.7 um die
R9     oce_top     grid on R8's route     -          -            -         -         -      IR 1.13% VDD, 1.37% VSS
R10    oce_top     GDS streamed again     -          -            -         -         20     501.7 x 336.7 um die
R11    oce_top     global route (trials)  -103.1     -9,422       -13.0     -         -      501.7 x 336.7 um die
R12    oce_top     routed repair (stop)   +6.4 est.  0            +4.8 (e)  -         -      501.7 x 336.7 um die
R13a   oce_slice   GDS, sign-off FAIL     +21.9      0            +13.2     0         0      23,913 um^2 core, 46.2%
R13b   oce_slice   GDS, sign-off PASS     +74.6      0            +8.8      0         0      23,913 um^2 core, 46.2%
R15    oce_slice   ECO 1, sign-off PASS   +146.4     0            +8.2      -         0      23,913 um^2 core, 46.6%
R16    oce_top     ECO 2, global route    -96.2      -13,399      -4.7      -         -      501.7 x 336.7 um die
R14q   oce_top     detailed route (stop)  +0.94      0            +6.6      0         79     501.7 x 336.7 um die
R17    oce_slice   ECO 1, sign-off PASS   +69.7      0            +8.5      -         0      23,913 um^2 core, 46.2%
R18s   oce_top     detailed route         -155.8 e   -17,495      -16.4     0         0      501.7 x 336.7 um die
R18t   oce_top     GDS, sign-off FAIL     -31.8      -377.6       +1.8      0         0      501.7 x 336.7 um die
R19u2  oce_top     GDS, sign-off FAIL     -95.3      -3,727       +3.5      0         0      501.7 x 336.7 um die
R19u3  oce_top     GDS, timing checks     -90.1      -3,446       +5.4 f    0         0 f    501.7 x 336.7 um die
R19u4  oce_top     GDS, sign-off OPEN     -7.7       -8.1         +5.0      0         0      501.7 x 336.7 um die
R19u5  oce_top     GDS, sign-off PASS     +2.5       0            +0.1      0         0      501.7 x 336.7 um die
R19b0  oce_top_b0  ECO 2, sign-off PASS   +1.2       0            +7.2      0         0      501.7 x 336.7 um die
R20u6  oce_top     GDS, sign-off PASS     +2.4       0            +10.0     0         0      501.7 x 336.7 um die
R20b0  oce_top_b0  ECO 2, sign-off PASS   +1.6       0            +9.1      0         0      501.7 x 336.7 um die
R21s   oce_slice   GDS, sign-off FAIL     +107.3     0            +9.6      0         0      23,913 um^2 core, 46.2%
R21t   oce_top     detailed placement     -          -            -         -         -      501.7 x 336.7 um die
R22s   oce_slice   GDS, sign-off PASS     +107.3     0            +9.6      0         0      23,913 um^2 core
R22t   oce_top     routed repair round 1  -106.3     -4,055       -1.8      0         0      501.7 x 336.7 um die
R23t   oce_top     routed repair round 1  -41.2      -296.7       +4.4      0         0      501.7 x 336.7 um die
R24r   oce_top     detailed route         -43.3      -1,226.8     -5.1      0         0      501.7 x 336.7 um die
R24t   oce_top     routed repair round 1  -6.5       -23.8        -11.5     0         0      501.7 x 336.7 um die
R24u   oce_top     routed repair round 1  -15.0      -28.4        -11.5     0         0      501.7 x 336.7 um die
R25r   oce_top     routed repair round 3  -22.2      -296.8       +9.4      0         0      501.7 x 336.7 um die
R25a   oce_top     GDS, sign-off FAIL     +11.5      0            +9.4      0         0      501.7 x 336.7 um die
R25b   oce_top     GDS, sign-off PASS     +11.5      0            +10.4     0         0      501.7 x 336.7 um die
R26a   oce_top     GDS, sign-off PASS     +11.2      0            +9.8      0         0      501.7 x 336.7 um die
R26s   oce_slice   ECO 1, sign-off PASS   +109.7     0            +10.2     -         0      23,913 um^2 core, 46.2%
R26e   oce_top_b0  ECO 2 route (killed)   -          -            -         -         -      501.7 x 336.7 um die
R26b0  oce_top_b0  ECO 2, sign-off PASS   +11.1      0            +10.0     0         0      501.7 x 336.7 um die
R27s   oce_slice   GDS, sign-off PASS     +143.1     0            +9.2      0         0      23,913 um^2 core
R27t   oce_top     global route (fail)    -58.6 p    -679.7 p     -         59        -      501.7 x 336.7 um die
R27u   oce_top     global route           -4.7       -4.7         +15.0     0         -      501.7 x 336.7 um die
R28a   oce_top     global route (fail)    -          -            -         493       -      501.7 x 336.7 um die
R28b   oce_top     global route           -13.0      -225.2       +12.4     0         -      501.7 x 336.7 um die
R28r   oce_top     detailed route         +10.6      0            -0.6      0         0      501.7 x 336.7 um die
R28r1  oce_top     repair round 1         +7.7       0            +3.1      0         0      501.7 x 336.7 um die
R28r2  oce_top     repair round 2         +13.4      0            +5.7      0         0      501.7 x 336.7 um die
R28s   oce_slice   ECO 1, sign-off PASS   +143.5     0            +8.8      -         0      23,913 um^2 core, 46.2%
R29r   oce_top     repair round 3         +7.3       0            +5.7      0         0      501.7 x 336.7 um die
R29t   oce_top     GDS, sign-off PASS     +15.0      0            +8.4      0         0      501.7 x 336.7 um die
R30b0  oce_top_b0  ECO 2, sign-off PASS   +13.7      0            +9.2      0         0      501.7 x 336.7 um die
R31    oce_top     RTL bench, mutants     -          -            -         -         -      -
R32g   oce_top     global route           -26.6      -87.2        -15.9     0         -      501.7 x 336.7 um die
R32r   oce_top     detailed route         -46.1      -386.9       -15.7     0         0      501.7 x 336.7 um die
R32r3  oce_top     repair round 3         +2.2       0            +8.4      0         0      501.7 x 336.7 um die
R32s   oce_slice   sign-off PASS again    +143.1     0            +9.2      0         0      23,913 um^2 core
=====  ==========  =====================  =========  ===========  ========  ========  =====  =======================

The records are *R1: slice trial synthesis and placement*, *R2: top trial placement*, *R3: cell
counts at the first synthesis*, *R4: top timing in the RTL*, *R5: slice first full pass*, *R6: top clock tree and
global route*, *R7: top first full pass*, *R8: top route and first sign-off run*, *R9: top power grid and IR
drop*, *R10: the top's GDS merge and the M4 markers at the pin edges*, *R11: top clock balance at
both corners*, *R12: routed repair of the top*, *R13: slice regions and scan order by clock
leaf*, *R15: ECO 1 on the routed slice*, *R16: ECO 2 on the top's routed database*, *R17: ECO 1 on the re-planned slice* and *R18: top detailed route to zero, and repair on the routed estimate* and *R19: top from synthesis, with the routed repair in both modes* and *R20: flat timing at the slice inputs, mended in the routed repair* and *R21: first make signoff from a clean checkout (stopped)* and *R22: the release run goes on, and the first repair round's route stalls* and *R23: balance delay taken back from the branches that launch setup misses* and *R24: the release build's top on the new placement, routed and repaired* and *R25: the release build's last round, the final swaps and the top's sign-off* and *R26: the release run signs off the base, and B0 is built on it* and *R27: the top's repairs and the clock-path limit, first builds* and *R28: the top's placement density at the west edge, and the B0 slice* and *R29: the release build's last round, final swaps and the top's sign-off* and *R30: the B0 top of the mended RTL signed off, and the release runs* and *R31: the top's status order and FAIL window, in the RTL*. R19u2, R19u4 and R19u5 are sign-off's whole runs on build u after two, four and five routed repair rounds (R19u4's hold figure is func's; shift misses by 0.5 ps at FF; R19u5's is shift's at FF, func's is +5.6 ps), and R19b0 is the B0 top's whole run, ECO 2 on build u after one shift-hold round, R20u6 is sign-off's whole run on build u after its sixth round and the flat-timing Vt swap, R20b0 the B0 top's whole run on that base, R21s the slice's sign-off run in the first build from a clean checkout (failed on its record check alone) and R21t that build's top, stopped at detailed placement (DPL-0036), and R19u3 is sign-off's timing checks alone after the third (its hold and DRC figures, marked f, are the flow's). R13a's sign-off failed only on the record of
R5's figures, and R13b's whole run with ``--record`` passes. R17 is ECO 1 on R13b, which replaces R15 as the B0 slice. R18s's figures are the routed repair's timing of build s's extracted wires before it stopped (marked e), and R18t's are sign-off's on build t after one round of routed repair; its hold figure is func at FF, and shift misses by 2.3 ps at FF. R14q's timing is the flow's after the tree, and its DRC figure the
detailed route's count when it was stopped. R16's figures are the flow's estimates at global route, with both corners in one
session. R7's figures and R8g's are the flow's after the clock tree's repair, since
the top's global route repairs nothing. R8g's DRC figure is the detailed route's count when it was
stopped, and R8i's timing is sign-off's on the routed top. R9 and R10 rebuilt only the grid or the stream of
build i, R11's figures come from the trials' own timing at global route (build n), which reads
build i differently from sign-off, and R12's are the resizer's estimates before its route was
stopped (marked est. and (e)). R22s is the release build's slice sign-off with ``--record``. R22t's figures are the flow's final timing of the release build's first route, the start of its first repair round (hold is shift's at FF; func's is +3.5 ps), and its DRC figure is that route's. R23t's are the flow's timing of the release build's extracted wires after its first repair round, with the launch trim (hold is shift's at FF; func's is +6.1 ps), and its DRC figure is the round's whole route's. R24r's and R24t's are the flow's timing of the release build's second placement (the request skid placed freely) after its first detailed route and after its first repair round with the scripts of commit 87d3b2a (hold is the worse of func and shift at FF; R24t's hold at SS is -10.3 ps in func and -17.9 ps in shift), and their DRC figures are the routes' own. R24u is the same first round again with the scripts of commit 6ee4922 (hold mend, 15 ps setup margin); its hold at SS is -12.8 ps in func and -20.5 ps in shift. R25r's figures are the flow's timing of the release build's extracted wires after its third round (hold is shift's at FF; func's is +10.4 ps), and its DRC figure is the round's whole route's. R25a and R25b are sign-off's whole runs with ``--record`` on the release build's final top, before and after the clock swap of the final swaps (commit 6634da0); R25a failed on port skew alone (51.1 ps), and its hold figure is the worse mode's at FF. R26a is sign-off's whole run with ``--record`` on the release build's final top with the boundary repeaters, and its hold figure is shift's at FF (func's is +10.4 ps); the ``--release`` run on the same top gave the same figures. R26s is the B0 slice's whole run with ``--record`` on the release build (R22's ECO 1), R26e ECO 2's first route on the release top, killed by the kernel for memory, and R26b0 the B0 top's whole run with ``--record``, ECO 2 on the release top after its hold-only round (its hold figure is shift's at FF; func's is +10.4 ps). R27s is sign-off's whole run with ``--record`` on the new release folder's slice, built from empty with the clock tree to the 80 ps limit, and R27t is the first top build of the mended RTL, stopped by its global route's overflow; its timing (marked p) is placement's, before the tree. R27u is the second top build, the edge regions at 32% and the clock wires mended, with the flow's figures after its global-route repair (both corners in one session). R28a is the third top build of R27's final RTL, stopped by its global route's overflow at the west region's east side, and R28b the build with the placer's target density at 0.45, with the flow's figures after its global-route repair (both corners in one session). R28s is the B0 slice's whole run with ``--record`` on the release folder's slice (R27s). R28r is R28b's first detailed route, with flat timing's figures on its extraction at the start of the first routed repair round (func). R28r1 is the same build after its first routed repair round, flat timing's figures at the start of round 2 (hold is shift's at FF; func's is +5.0 ps). R28r2 is the same build after its second round, flat timing's figures at the start of round 3 (hold is the worse mode's at FF, equal in both). R29r is the same build after its third round, flat timing's figures on that round's extraction (hold is the worse mode's at FF, equal in both). R29t is sign-off's whole run with ``--record`` on the final top of that build, after the boundary repeater, the whole route again and the final swaps; its hold figure is the worse mode's at FF, equal in both. R30b0 is sign-off's whole run with ``--record`` on the B0 top of R29's build, ECO 2 after its shift-hold round; its hold figure is shift's at FF (func's is +10.4 ps). R31 is the RTL of the top's status order and ``FAIL`` window mends, with sign-off's bench, mutant and coverage checks of both revisions and no layout. R32g is the first top build of R31's RTL, in a new release folder with the slice kept by its stage key, with the flow's figures after its global-route repair (both corners in one session, 0 overflowing gcells, 16.03% of the resources used); the hold repair left its worst hold at ``status_queue.sts_data[60]`` (RSZ-0064), and the build stopped there, before detailed route. R32r is that build's first detailed route, with flat timing's figures on its extraction at the start of round 1 (hold is shift's at FF), and R32r3 the same build after its third round, flat timing's figures (hold is the worse mode's at FF, equal in both; two slice scan outputs over their slew limit). R32s is the A0 slice's whole run with ``--record`` in that folder, with R27s's figures; the B0 slice's run gave R28s's. *R32: the top of R31's RTL, routed and repaired, and both slices signed off again* is their record.
