Mutants on the three-lane RTL
=============================

The sign-off's mutants check draws 30 mutants over all modules and 20 more in
control logic. The first run failed before any mutant was judged: with no
mutant applied, every bench run failed on the RTL as the mutation tool reads
it. Each lane wrote a bank's address byte through a data-dependent
part-select, which that copy read as zero, so every lane fetched bank word 0.
The lanes now select each bank's byte by comparing bank numbers, and the
baseline passes.

======================================== =========== ============ =================
Run                                      All (of 30) Control (20) Verdict
======================================== =========== ============ =================
RTL 2979c4a, bench of ten runs           22          16           fail (26 needed)
RTL 2979c4a, bench of eleven runs        23          16           fail (26 needed)
RTL 2979c4a, bench of twelve runs        23          16           fail (26 needed)
======================================== =========== ============ =================

The second row is ``signoff run signoff/ulverston_crf.toml --only mutants`` on
commit b8f0e2d (786 s at four threads). The survivors of the main draw, from
its mutants.csv:

========== ============================================================ =====================================
Survivor   Mutant                                                       Why no bench run fails
========== ============================================================ =====================================
2          crf_cdc_request.sv:42, ~ack_sync stuck at 1 in the commit    Ends like the correct design in every
           request                                                      sequence the bench reaches
3          crf_seq.sv:1085, need_q bit stuck at 1 in the need order     Only slows the workload (0.535)
12         crf_clock_gate.sv:10, scan_en stuck at 1 at one lane's gate  Holds the gate open; no port changes
18         ulverston_crf.sv:332, busy slot mask bit 3 stuck at 0        No wrong write seen in any case
19         crf_lane.sv:452, tile wait state compare                     Only slows the workload (0.513)
25         crf_fill.sv, near_x_q bit 8 stuck at 1                       Needs tiles 256 columns apart
26         crf_fill.sv:163, tile_x_q bit 6 inverted in run gathering    Needs tiles 64 columns apart
========== ============================================================ =====================================

The case ``wide`` (64 boxes on an 8,192-pixel frame, tiles 64 and 256 columns
apart on one tile row) was added for survivors 25 and 26. The third row is the
CI run on commit 372c838, which includes it: 25 and 26 still survive, so the
queued runs it forms are not yet the ones these mutants change. The
control draw passes (97, 99, 103 and 112 survive). Survivors 3 and 19 keep the
workload above the specification's 0.4 pixels per lane per cycle, so no check
taken from the specification can catch them, and survivor 12 changes only
power. The check stays open in signoff/pending with its figure.
