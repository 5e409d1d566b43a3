Runs
====

Each run that decided something has a record here. Timing is at the slow
corner (SS, 0.63 V, 100 C), with ideal clocks before the tree.

=== ========================== ================ ========= ========= ======= ======== ===== ============================
run record                     stage reached    WNS       TNS       hold    overflow DRC   area
=== ========================== ================ ========= ========= ======= ======== ===== ============================
01  01_first_synthesis.rst     global place     -122.9 ps -357 ns   n/a     n/a      n/a   48,417 um2, 268,796 cells
02  02_throughput.rst          RTL bench        n/a       n/a       n/a     n/a      n/a   0.974 and 0.937 beats/cycle
03  03_trial_placement.rst     detailed place   -12.4 ps  -12.4 ps  n/a     n/a      n/a   46,900 um2, 237,712 cells
04  04_own_checks.rst          global place     n/a       n/a       n/a     n/a      n/a   make test: 5 passed, 0 failed
05  05_bench_quality.rst       RTL bench        n/a       n/a       n/a     n/a      n/a   98.7% lines, 27 of 30 mutants
06  06_window_words.rst        synthesis        n/a       n/a       n/a     n/a      n/a   47,963 um2, 257,808 cells;
                                                                                               1.000 and 1.000 beats/cycle
07  07_trial_clock_tree.rst    clock tree       -147.3 ps -29.8 ns  -109.7  n/a      n/a   36,302 um2, 269,177 cells
                                                                    ps (FF)                (RTL of run 03)
08  08_frozen_rtl.rst          detailed place   -17.2 ps  -69.3 ps  -10.6   n/a      n/a   35,305 um2, 257,316 cells
                                                                    ps (FF)
08  08_frozen_rtl.rst          clock tree       -76.5 ps  -19.7 ns  -88.9   n/a      n/a   37,547 um2, 277,257 cells
                                                                    ps (FF)
08  08_frozen_rtl.rst          global route     +0.2 ps   0         -1.0 ps 0        n/a   flow's view; stopped in
                                                                                           hold repair, no database
09  09_routing.rst             global route     -37.1 ps  -3.28 ns  -1.0 ps 0        n/a   37,627 um2, 278,256 cells
09  09_routing.rst             detailed route   n/a       n/a       n/a     n/a      n/a   out of memory at 49 GB
10  10_bench_cases.rst         synthesized      n/a       n/a       n/a     n/a      n/a   48 of 48 gate simulations;
                               netlist                                                     0.771 beats/cycle (DR-14)
11  11_full_pass.rst           global route     0.0 ps    0         +0.4 ps 0        n/a   37,301 um2, 273,703 cells
11  11_full_pass.rst           sign-off         -31.4 ps  n/a       -13.9   0        234   37,306 um2 and taps, 52.76%;
                                                                    ps (FF)                17 LVS shorts
12  12_clock_tree.rst          global route     -0.65 ps  n/a       0.0 ps  0        n/a   260,768 cells; flow's view
12  12_clock_tree.rst          detailed route   -36.1 ps  -1.69 ns  -12.3   0        0     53.61%, 273,328 instances;
                                                                    ps (FF)                flow's extraction, own STA
12  13_timing_eco.rst          sign-off         -36.1 ps  -1.68 ns  -12.3   0        0     53.61%; no LVS short;
                                                                    ps (FF)                VDD drop 2.61%
13  13_timing_eco.rst          ECO, detailed    +5.8 ps   0         +5.0 ps n/a      n/a   ECO's own timer; route
                               route                                (FF)                   stopped by DRT-1231
14  14_eco_reroute.rst         ECO, detailed    +10.1 ps  0         +8.0 ps 0        0     ECO's own timer; 586 cells
                               route                                (FF)                   added, every net routed again
14  14_eco_reroute.rst         sign-off         -49.6 ps  -0.435 ns -40.3   0        0     53.65%; hold misses below
                                                                    ps (FF)                moved clock nets
15  15_new_build.rst           detailed route   -26.4 ps  -2.12 ns  -16.2   0        0     new synthesis (binary
                                                                    ps (FF)                ``choice_kind``); scratch STA
                                                                                           on the flow's SPEF
15  15_new_build.rst           ECO, detailed    -19.9 ps  -0.220 ns -9.1 ps 0        0     583 cells added; scratch
                               route                                (FF)                   STA on the flow's SPEF
16  16_signoff.rst             sign-off         -19.9 ps  -0.220 ns -9.1 ps 0        0     53.60%, 262,411 cells; RTL
                               (run 15's ECO)                       (FF)                   comparison passes; VDD drop
                                                                                           2.60%; 21 slew misses (FF)
17  17_eco_trial.rst           ECO, detailed    -20.6 ps  -0.168 ns -22.3   0        0     trial ECO ``eco16`` on run
                               route                                ps (FF)                15; scratch STA on the
                                                                                           flow's SPEF
18  18_eco_groute.rst          ECO, detailed    -21.5 ps  -0.513 ns -15.1   0        0     trial ECO ``eco18`` on run
                               route                                ps (FF)                15, repair on global-route
                                                                                           parasitics; scratch STA
19  19_incremental_route.rst   ECO, detailed    n/a       n/a       n/a     0        3,799 route of changed nets only;
                               route (stopped)                                             DRT-1231 in the third
                                                                                           iteration, stopped
20  20_threshold_eco.rst       threshold ECO    +10.4 ps  0         +0.6 ps n/a      n/a   474 cells to their threshold
                                                                    (FF)                   twins, no wire moved; ECO's
                                                                                           own timer, three corners
20  20_threshold_eco.rst       sign-off         +8.7 ps   0         +2.4 ps 0        0     53.60%, 262,411 cells; 253
                               (threshold ECO)                      (FF)                   port registers over 50 ps
                                                                                           (tree buffers swapped); VDD
                                                                                           drop 2.60%; 24 slew misses
21  21_data_path_eco.rst       threshold ECO    +10.1 ps  0         +2.4 ps n/a      n/a   179 cells, data path only;
                                                                    (FF)                   no port register over 50 ps;
                                                                                           scratch STA, one corner a
                                                                                           session
22  22_wire_eco_trial.rst      ECO, detailed    +10.4 ps  0         +2.4 ps n/a      0     7 buffers on run 20, 14 nets
                               route                                (FF)                   routed; no slew miss, clock
                                                                                           pin 29.8 ps at TT; scratch STA
23  23_wire_eco_signoff.rst    ECO, detailed    +10.1 ps  0         +0.4 ps 0        0     7 buffers on run 21, 14 nets
                               route                                (FF)                   routed; ECO's own timer,
                                                                                           three corners
23  23_wire_eco_signoff.rst    sign-off         +9.9 ps   0         +2.4 ps 0        0     53.60%, 262,418 cells; port
                               (buffer ECO)                         (FF)                   skew 49.2 ps, 0 over; no
                                                                                           slew miss; VDD drop 2.60%
24  24_repaired_rtl.rst        RTL bench        n/a       n/a       n/a     n/a      n/a   16 of 16, four lanes 12 of
                                                                                           12; 0.784 beats/cycle (DR-14)
24  24_repaired_rtl.rst        detailed place   -36.4 ps  -443 ps   -18.1   n/a      n/a   run 24a, 50 ps pin skew;
                                                                    ps (FF)                259,186 cells, 35,382 um2
24  24_repaired_rtl.rst        clock tree       n/a       n/a       -66.6   n/a      n/a   run 24a, hold repair's worst
                               (stopped)                            ps                     of both corners, stalled
                                                                                           after 5,152 buffers; no
                                                                                           database
24  24_repaired_rtl.rst        detailed place   -36.4 ps  -443 ps   -18.1   n/a      n/a   run 24b, which still read
                                                                    ps (FF)                run 24a's stage SDC; 51.7%
                                                                                           at global place, floorplan
                                                                                           rules pass
24  24_repaired_rtl.rst        clock tree       n/a       n/a       -66.6   n/a      n/a   run 24b, the same stall on
                               (stopped)                            ps                     the same endpoint; no
                                                                                           database
24  24_repaired_rtl.rst        detailed place   -45.1 ps  -685 ps   -11.6   n/a      n/a   run 24c, run 23's SDC;
                                                                    ps (FF)                259,341 cells, 35,397 um2
24  24_repaired_rtl.rst        clock tree       0.0 ps    0         +8.3 ps n/a      n/a   run 24c; 275,143 cells,
                                                                    (FF)                   37,343 um2, SLVT 17.1%
24  24_repaired_rtl.rst        global route     +0.1 ps   0         +0.7 ps 0        n/a   run 24c; 275,211 cells,
                                                                    (FF)                   37,355 um2, SLVT 17.2%
24  24_repaired_rtl.rst        detailed route   -51.6 ps  -1.79 ns  -17.5   0        0     run 24d, the same stages as
                                                                    ps (FF)                24c up to global route;
                                                                                           52,613 um2 with macros;
                                                                                           ECO script's timer on the
                                                                                           flow's extraction
24  24_repaired_rtl.rst        ECO, detailed    n/a       n/a       n/a     0        0     run 24d, every net routed
                               route                                                       again in 3 h 10 min; not
                                                                                           timed, build folder lost
25  25_present_wait.rst        RTL bench        n/a       n/a       n/a     n/a      n/a   16 of 16, four lanes 12 of
                                                                                           12; empty lists 1.000 (0.867
                                                                                           before); 0.833 beats/cycle
                                                                                           (DR-14)
25  25_present_wait.rst        clock tree       -6.6 ps   -40 ps    +8.3 ps n/a      n/a   274,106 cells, 37,289 um2,
                                                                    (FF)                   SLVT 17.3%; 5,572 hold
                                                                                           buffers
25  25_present_wait.rst        global route     -1.3 ps   -7.0 ps   -0.4 ps 0        n/a   274,251 cells, 37,310 um2
                                                                    (FF)
25  25_present_wait.rst        detailed route   -33.7 ps  -4.70 ns  -10.2   0        0     2 h 10 min at 12 threads;
                                                                    ps (FF)                52,568 um2 with macros; ECO
                                                                                           script's timer, flow's
                                                                                           extraction
25  25_present_wait.rst        ECO, detailed    -13.0 ps  -219 ps   -9.0 ps n/a      1     344 cells added, every net
                               route                                (FF)                   routed again in 1 h 55 min;
                                                                                           one short on M2; threshold
                                                                                           ECO's timer, own extraction
25  25_present_wait.rst        threshold ECO    +10.8 ps  0         +0.9 ps n/a      1     403 cells swapped; one port
                                                                    (FF)                   register 53.7 ps after the
                                                                                           mean on its timer
25  25_present_wait.rst        buffer ECO       n/a       n/a       n/a     n/a      586   7 buffers and the short's
                                                                                           nets; route stopped at 586
                                                                                           violations; not a sign-off
                                                                                           candidate
26  26_wire_retry.rst          buffer ECO       n/a       n/a       n/a     n/a      209   run 25's database again;
                               (stopped)                                                   port register's clock buffer
                                                                                           to SLVT; session ended in the
                                                                                           second iteration at 90%; no
                                                                                           database
27  27_rebuild.rst             global route     -1.3 ps   -7.0 ps   -0.4 ps 0        n/a   empty build folder; every
                                                                    (FF)                   figure equal to run 25's up
                                                                                           to here, each stage about
                                                                                           twice as long
27  27_rebuild.rst             detailed route   n/a       n/a       n/a     0        69231 first iteration 93,191 as in
                               (stopped)                                                   run 25; second iteration at
                                                                                           30% when recorded
28  28_second_rebuild.rst      detailed route   n/a       n/a       n/a     0        0     empty build folder again;
                                                                                           run 25's counts for four
                                                                                           iterations, eight in all
28  28_second_rebuild.rst      timing ECO       +1.4 ps   0         +8.0 ps n/a      1     the ECO's own timer before
                               (routing)                            (FF)                   its route of every net, and
                                                                                           that route's counts, as in
                                                                                           run 25
=== ========================== ================ ========= ========= ======= ======== ===== ============================

Hold is the worst hold slack at FF. The DRC column counts the detailed
router's own violations; sign-off's DRC deck passed run 11. From run 07 on, timing after the tree
is read with the functional SDC by ``make report`` (placement parasitics,
propagated clocks). ``placement.png`` is the placed database of run
24c, instances coloured by module, and ``layout.png`` the routed
database of run 24d before its ECOs. The detailed-route rows of runs 12 and 24 are the ECO
script's own timing of the routed database with the flow's extraction, not
sign-off's, and so are the ECO rows of runs 13 and 14. The DRC column of
the sign-off rows counts the violations of sign-off's routing check.
