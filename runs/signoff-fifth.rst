Fifth whole sign-off: a clean rebuild repeats run 31
====================================================

The fifth whole sign-off asked whether a checkout with an empty build folder
gives run 31's result again under the limits that now hold the frozen outline
(a goal on ``die_area_um2`` from 41,736.0 to 41,737.5 um2). The checkout was
commit 1842478 on a machine that had never built the project, with build/
linked to an empty folder. ``make synth flow-final views`` rebuilt synthesis,
every layout stage, the GDS and the views in 3 minutes 48 seconds at the pinned
eight threads. The sign-off then ran as ``signoff run signoff/ulverston_crf.toml
-j 10`` without ``--record``, so that ``record`` compared the run with
runs/signoff.csv. It took 45 minutes, with other work on the machine. Its last
lines::

    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS ulverston_crf: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Each of the 17 recorded figures equals run 31's exactly, among them setup
+32.953 ps and hold +9.293 ps, 81,224 cells from synthesis, 14,344 um2 of
cells, 609,510 um of wire and 86.594 mW. The final DEF has the same MD5
(22f1fc6d...) as the one of run 31 in this rebuild's layout, and the views'
sessions printed the same worst slacks as run 31's views (25.68, 26.44 and
272.54 ps). The goals read::

    goals die_area_um2/min pass 41737 (at least 41736)
    goals die_area_um2/max pass 41737 (at most 41738)
    goals bench_pixels_per_lane_cycle pass 0.5394 (at least 0.4)

``faults`` and ``rebuilt`` had nothing to judge in this run, because no fault
and no committed view was listed at commit 1842478. They are judged from the
sixth run on (signoff-sixth.rst).

The stage keys digested each input under its absolute path, so a build folder
copied to another checkout redid every stage although no input had changed.
They now name each input by its path from the project root (commit 2deaeca). The
first build after that change redid every stage once and gave the same final DEF
(MD5 22f1fc6d...).
