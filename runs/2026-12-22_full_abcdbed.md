# make full from a clean checkout of abcdbed

`make full` ran once from a fresh clone of `abcdbed` (RTL of `27441c9`) with
an empty `build/` and HOME, from 14:06 to 14:49 (43 minutes), and exited 2.
It is not release 1.3, because the read-wait proof has not closed and is
not part of the run.

Passed: synthesis, clock, DSP and copy checks; place and route of both
images on four seeds with every clock met and no hold violation (the same
figures as `runs/2026-12-22_crossing_copy_pnr.md`, worst core_clk 140.4 MHz
on UDP seed 3); shell comparison, shell-membership and copy checks on all
eight routed netlists; `make model`; the four-state run of both images with
its planted fault caught; all 38 long cases; line coverage 97.7% of 2,156
RTL lines (`COVERAGE PASS`); `make group-cost`.

Failed: `unit-lag-long`. The four runs of the main pattern fail the too-weak
check as before (worst target read wait 222.6 ns under 506 ns). Three runs
of the runt pattern fail the lookup watch's tracking rule, with one word in
about 30 ms that showed off the watch's model of the response crossing:

    FAIL lookup watch pipeline 1, tracking: 0 label and 1 next-hop words showed off the crossing model (at 29588.190 us)

Its cause was not analysed. The netlist smoke test and `make ooc` ran, but
their verdicts were not read out of the log for this record.
