# Line rate and policy drops in Verilator

We ran all eight ports at line rate in both directions at once, with frames of
64, 1,518 and 2,004 bytes with FCS, on both images, and measured the frame rate
of every egress port against the rate R of the specification (rates and sizes).
Every one of the 48 rate records passed, and so did every ring-full count. A
second, short case checks the policy-drop count of an exact overload, and it
also passed on both images.

## What ran

The RTL was commit 29d2ff7, taken with `git archive 29d2ff7 | tar -x -C
build/rate/src`. The working tree had uncommitted changes to rtl/ at the time
(gw_decap.v, gw_encap.v, gw_fbuf.v, gw_pipeline.v, gw_host.v, gw_reg_file.v,
gw_rgmii_rx.v and gw_sram_subsys.v), and these were not simulated. HEAD moved
to 9888783 during the runs, with no change to rtl/, tb/ or model/
(`git diff 29d2ff7 9888783 -- rtl tb model` is empty). The testbench was that
of 29d2ff7 with the rate record added, built with the flags of tb/tb.mk.

```
python3 model/gencases.py --only long_rate --out build/rate/cases
python3 model/gencases.py --only ci_policydrop --out tests/cases
verilator <TB_VFLAGS of tb/tb.mk> -GVARIANT=0|1 -y build/rate/src/rtl/... tb/*.sv
python3 scripts/run_cases.py run --build build/rate/tb --cases build/rate/cases \
    --pattern 'long_rate64_gre.case' --jobs 1 --timeout 2400 --plusarg +counters
    (and the same for each of the six long_rate cases)
python3 scripts/run_cases.py run --build build/rate/tb --cases tests/cases \
    --pattern 'ci_policydrop_*.case' --jobs 2 --plusarg +counters
```

On a clean checkout `make cases-long tb-long` writes and runs the same cases.
Each long_rate case holds 20.2 ms of traffic after the setup phase (240,488
frames at 64 bytes, 72 MB of case text, 13,144 and 9,992 frames at the larger
sizes, 77 MB each). The MPLS ports send stacks of one to four entries in turn
and the core ports two at 64 bytes and one to four above. Every label is
swapped, so every frame of a stream has one egress length.

| Case | Simulated | Wall time (one core, machine load about 17) |
|---|---|---|
| long_rate64_gre / udp | 24.5 ms | 447 s / 476 s |
| long_rate1518_gre / udp | 24.5 ms | 436 s / 486 s |
| long_rate2004_gre / udp | 24.5 ms | 428 s / 474 s |
| ci_policydrop_gre / udp | 3.3 ms | 44 s / 58 s |

## Rates

The PHY clocks ran at the ppm given in the table and the core clock of the
testbench is exact. The window is 200 us to 20.2 ms of the phase, and the range
is R within 2 us over 20 ms (100 ppm). The measured rate is (n - 1) over the
time from the first to the last frame start in the window. "Wire use" is the
share of the egress wire taken by those frames with preamble and gap. It is 1
when the egress sends back to back and below 1 toward the MPLS side, where the
frames leave 28 bytes shorter than they came. "Received" is the source port's
good-frame counter. GRE and UDP gave the same wire use and counts, because both
add 28 bytes.

| Frame | Egress | Source (ppm) | Expected pps | Range | GRE pps | UDP pps | Wire use | Received | ring_full range | GRE ring_full | UDP ring_full |
|---|---|---|---|---|---|---|---|---|---|---|---|
| 64 | 4 (core) | 0 (+100) | 1116071.4 | 1115959 to 1116184 | 1116071.4 | 1116071.4 | 1.0000 | 30064 | 7469 to 7478 | 7472 | 7472 |
| 64 | 5 (core) | 1 (-100) | 1116071.4 | 1115959 to 1116184 | 1116071.4 | 1116071.4 | 1.0000 | 30058 | 7463 to 7472 | 7466 | 7466 |
| 64 | 6 (core) | 2 (+50) | 1116071.4 | 1115959 to 1116184 | 1116071.4 | 1116071.4 | 1.0000 | 30063 | 7467 to 7477 | 7471 | 7471 |
| 64 | 7 (core) | 3 (-25) | 1116071.4 | 1115959 to 1116184 | 1116071.4 | 1116071.4 | 1.0000 | 30060 | 7465 to 7474 | 7469 | 7469 |
| 64 | 0 (MPLS) | 4 (-100) | 1487946.4 | 1487797 to 1488096 | 1487947.6 | 1487947.6 | 0.9999 | 30058 | 0 to 0 | 0 | 0 |
| 64 | 1 (MPLS) | 5 (+100) | 1488095.2 | 1487946 to 1488245 | 1488095.2 | 1488095.2 | 1.0000 | 30064 | 0 to 0 | 0 | 0 |
| 64 | 2 (MPLS) | 6 (-40) | 1488035.7 | 1487886 to 1488185 | 1488040.5 | 1488040.5 | 1.0000 | 30060 | 0 to 0 | 0 | 0 |
| 64 | 3 (MPLS) | 7 (0) | 1488095.2 | 1487946 to 1488245 | 1488095.2 | 1488095.2 | 1.0000 | 30061 | 0 to 0 | 0 | 0 |
| 1518 | 4 (core) | 0 (+100) | 79821.2 | 79813 to 79830 | 79821.2 | 79821.2 | 1.0000 | 1643 | 26 to 32 | 28 | 28 |
| 1518 | 5 (core) | 1 (-100) | 79821.2 | 79813 to 79830 | 79821.2 | 79821.2 | 1.0000 | 1643 | 26 to 31 | 28 | 28 |
| 1518 | 6 (core) | 2 (+50) | 79821.2 | 79813 to 79830 | 79821.2 | 79821.2 | 1.0000 | 1643 | 26 to 31 | 28 | 28 |
| 1518 | 7 (core) | 3 (-25) | 79821.2 | 79813 to 79830 | 79821.2 | 79821.2 | 1.0000 | 1643 | 26 to 31 | 28 | 28 |
| 1518 | 0 (MPLS) | 4 (-100) | 81266.3 | 81258 to 81275 | 81266.3 | 81266.3 | 0.9817 | 1643 | 0 to 0 | 0 | 0 |
| 1518 | 1 (MPLS) | 5 (+100) | 81282.5 | 81274 to 81291 | 81282.5 | 81282.5 | 0.9819 | 1643 | 0 to 0 | 0 | 0 |
| 1518 | 2 (MPLS) | 6 (-40) | 81271.1 | 81263 to 81280 | 81271.1 | 81271.1 | 0.9818 | 1643 | 0 to 0 | 0 | 0 |
| 1518 | 3 (MPLS) | 7 (0) | 81274.4 | 81266 to 81283 | 81274.4 | 81274.4 | 0.9818 | 1643 | 0 to 0 | 0 | 0 |
| 2004 | 4 (core) | 0 (+100) | 60916.2 | 60910 to 60923 | 60916.2 | 60916.2 | 1.0000 | 1249 | 15 to 20 | 17 | 17 |
| 2004 | 5 (core) | 1 (-100) | 60916.2 | 60910 to 60923 | 60916.2 | 60916.2 | 1.0000 | 1249 | 14 to 20 | 16 | 16 |
| 2004 | 6 (core) | 2 (+50) | 60916.2 | 60910 to 60923 | 60916.2 | 60916.2 | 1.0000 | 1249 | 14 to 20 | 17 | 17 |
| 2004 | 7 (core) | 3 (-25) | 60916.2 | 60910 to 60923 | 60916.2 | 60916.2 | 1.0000 | 1249 | 14 to 20 | 16 | 16 |
| 2004 | 0 (MPLS) | 4 (-100) | 61752.7 | 61746 to 61759 | 61752.7 | 61752.7 | 0.9861 | 1249 | 0 to 0 | 0 | 0 |
| 2004 | 1 (MPLS) | 5 (+100) | 61765.1 | 61758 to 61772 | 61765.1 | 61765.1 | 0.9863 | 1249 | 0 to 0 | 0 | 0 |
| 2004 | 2 (MPLS) | 6 (-40) | 61756.4 | 61750 to 61763 | 61756.5 | 61756.5 | 0.9861 | 1249 | 0 to 0 | 0 | 0 |
| 2004 | 3 (MPLS) | 7 (0) | 61758.9 | 61752 to 61766 | 61758.9 | 61758.9 | 0.9862 | 1249 | 0 to 0 | 0 | 0 |

Toward the core every egress port sent back to back at exactly the core wire's
rate, for all three sizes. Toward the MPLS side every port forwarded every frame
it received, and the rate followed the source's offset to within 5 ppm. The
source 100 ppm fast (port 5) left at the egress line rate, as it should with an
exact core clock. It gained three frames on its egress over the phase, which
its ring held, so it dropped nothing. The counts of frames forwarded and sent
matched the received counts exactly on those ports.

The worst latency over all frames was 42.1 us toward the core at 64 bytes,
about the 46 frames that a full ring holds. Only the first eight frames of
each case found their egress idle (at most 824 ns), so the 2 us limit was
sampled by those alone.

## Policy drops of an exact overload

`ci_policydrop` sends 600 minimum frames at line rate from each MPLS port into
its own core port, at the ppm of ports 0 to 3 above. The model writes the bound
of the specification (rates and sizes) for each context's `forwarded` and
`ring_full` counters and the egress port's frames sent.

| Image | MPLS port | Egress | Forwarded range | Forwarded | ring_full range | ring_full | Steady fraction alone |
|---|---|---|---|---|---|---|---|
| GRE, UDP | 0 (+100 ppm) | 4 | 490 to 499 | 496 | 101 to 110 | 104 | 150 |
| GRE, UDP | 1 (-100 ppm) | 5 | 490 to 500 | 496 | 100 to 110 | 104 | 150 |
| GRE, UDP | 2 (+50 ppm) | 6 | 490 to 500 | 496 | 100 to 110 | 104 | 150 |
| GRE, UDP | 3 (-25 ppm) | 7 | 490 to 500 | 496 | 100 to 110 | 104 | 150 |

The 46 frames that the ring takes in before it is full explain the difference
from 25 %. Over the 20 ms of long_rate64 the same bound was 7,469 to 7,478 on
port 4, and 7,472 of its 30,064 frames were dropped (24.85 %). The case ran in 44 s against 27 s for
ci_basic_gre on the same loaded machine at the same time. On the timings of the
earlier CI summary (ci_basic 16 to 18 s) that would be about 28 to 30 s, so it
was added to the CI set, at the limit of what it can take. The setup phase is
most of its time.

## Checks seen to fail

| Input | Result |
|---|---|
| Rate record of port 4 with MIN raised to 1,116,072 (one above the measured rate), 0.4 ms 64-byte case | `FAIL phase line_rate_64 line 9977: port 4 forwards 1116071.4 frames/s, expected 1116072 to 1127243` |
| `ring_full` range of context 0 moved to 111 to 130 in ci_policydrop_gre | `FAIL phase overload line 5202: counter 0620 reads 104, expected 111 to 130` |
| RTL copy with the TX MAC gap one byte long (13 bytes, which the PHY model accepts), 1 ms 64-byte case | first `counter 0498 reads 1153, expected 1157 to 1167`, then all eight rate records, for example port 4 at 1,106,194.7 pps against 1,113,281 to 1,118,862 and port 0 at 1,470,588.2 against 1,484,226 to 1,491,667 (19 later failures with +keep_going) |
| Stand-in testbench that passes without printing `TBRATE`, run through scripts/run_cases.py | `FAIL fake_rate 1 rate records but 0 TBRATE lines` |

The first version of the rate probe took frame starts from every rising edge
of TX_CTL, and it counted three frames for each one. The SIM model of the ODDR
(gw_oddr.v) shows the old half for a delta cycle after the clock edge, so
TX_CTL glitches. The probe now samples TX_CTL with the PHYs' transmit data, 2 ns
after each TXC edge.

## Not checked

- Our core clock was exact. An offset c of the core clock moves R toward the
  core and the 64-byte limit toward the MPLS side by c, and this was not run.
- A loss below the 100 ppm of the range (one frame in 10,000) would pass the
  rate records. The ring-full and forwarded counts of the overloaded ports
  are bounded to a few frames, and those of the other ports exactly.
- Every stream used one frame size and one egress port of its own. Mixed
  sizes, pops (which shorten the frame) and several sources into one egress
  port are covered by the burst and drift cases for correctness only.
- The long cases on the uncommitted RTL edits listed above. A copy of that
  rtl/ taken at 13:15 passed ci_policydrop_gre (496 forwarded and 104
  dropped per port, as before) and a 1 ms version of long_rate64_gre, and
  nothing longer. The long cases must be run again once the edits land,
  because gw_fbuf.v sets the ring-full counts.
- The gate-level netlist.
