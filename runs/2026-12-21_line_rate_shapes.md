# Line rate with mixed sizes, pops, four-entry stacks, groups and fan-in

The release 1.0 rate cases sent one frame size per case and one stream per
egress port. We added five more shapes, each on both images and each checked
like long_rate64, with a rate record for every loaded egress port and the
counters of every source: mixed frame sizes, popped labels and four-entry
stacks at minimum frames, labels that name equal-cost groups, and minimum
frames from several sources into one egress port. All ten long cases
passed on both images. Every loaded egress port forwarded within its range,
and every counter lay within the model's range. In the equal-frame cases
every core port, and in long_fanin both fan-in ports, sent back to back at the
rate R of the specification. In the mixed case the core ports ran at 95 % of their wire
rather than at the limit, because the generator drops some frames with an
unknown label to keep their frame rate predictable.

## What ran

The RTL was commit ab5b5b6 (`git log -1 --format=%h -- rtl`) and the
testbench that of commit f951b3b, both taken with `git archive HEAD rtl tb`
into /var/cache/mplsgw/rates/src and built with the flags of tb/tb.mk. The working
tree held an uncommitted edit to rtl/core/gw_pipeline.v at the time, and it was
not simulated. The cases came from the model in the working tree, whose group
support (CONTROL.1, member slots of type 2) was not committed yet either.

```
python3 model/gencases.py --only long_ratemixed     (and long_ratepop, long_ratestack4,
                                                      long_rategroups, long_fanin)
make -f src/tb/tb.mk TB_OUT=/var/cache/mplsgw/rates/tb TB_JOBS=2 tb-build
python3 scripts/run_cases.py run --build /var/cache/mplsgw/rates/tb --cases tests/cases \
    --pattern 'long_ratemixed_gre.case' --jobs 1 --timeout 5400 --plusarg +counters
    (one run for each of the ten cases, at most four at a time)
```

The generators are in model/genrates.py, and `make cases-long` writes these
cases with the others. Every case holds 20.2 ms of traffic after its setup
phase and uses the ppm figures of the release rate cases, and the core clock of
the testbench is exact. The machine load was about 18 on 15 cores. After the
last edit to model/genrates.py, long_ratemixed (both images) and
long_rategroups_gre were written again and matched the simulated files byte
for byte, and so did long_fanin (both images) before the edit that only moved
a comment and restored its 20.2 ms. The pop and four-entry files were not
compared.

| Case | Traffic | Frames | Simulated | Wall time GRE / UDP |
|---|---|---|---|---|
| long_ratemixed | mixed sizes between opposite ports | 37,253 / 37,311 | 24.4 ms | 448 s / 461 s |
| long_ratepop | 64 bytes, every label popped | 240,480 | 24.5 ms | 476 s / 467 s |
| long_ratestack4 | four entries, 64 bytes (MPLS side) and 69 bytes (core side) | 233,725 | 24.5 ms | 421 s / 391 s |
| long_rategroups | 64 bytes, every label names a group | 240,488 | 28.7 ms | 452 s / 445 s |
| long_fanin | 64 bytes, four and three sources into one port | 240,480 | 24.7 ms | 1,913 s / 1,918 s |

The setup of long_rategroups writes 72 member slots and 32 labels more than
the others, which takes 4.2 ms.

## How the ranges are set

The pop, four-entry and group cases send equal frames between opposite ports,
so their ranges come from the rate R and the policy-drop bound of the
specification (rates and sizes), as in long_rate64. The MPLS ports pop the
top of a stack of two to four entries, and the core ports pop the top of a
stack of one or two, so half of their frames leave as IPv4 or IPv6 packets
without a stack. A four-entry stack does
not fit in a 64-byte core frame behind the outer headers and the payload tag,
so long_ratestack4 sends 69-byte frames on the core ports, the smallest that
hold it. long_rategroups writes two groups for each egress port with member
counts 1 to 8 across each direction (36 member slots of type 2 per direction,
all members of a group on one port), points two labels at each group and sets
CONTROL.1 before the traffic. The case file sends frames to every member of
every group (3, 7, 11 and 15 members on the ports of each side), from 916 to
15,075 frames a member.

In long_ratemixed every port sends back to back. Three frames in four come
from a mix of seven 64-byte, four 570-byte and one 1,518-byte frame in twelve,
and the fourth has a random size from 64 to 2,004 bytes. Toward the core, encapsulation adds 28 bytes to every
frame, so the core wire cannot carry a whole mixed stream. The ring would then
choose which frames to drop, and a long frame needs more room than a short
one, so the frame rate would depend on its choices. We keep the forwarded load
inside the wire instead. The generator follows the model's ring bound for each
stream, and a frame that would not fit behind the frames queued ahead of it
carries an unknown label and is dropped by the lookup (`label_invalid`). Every
other frame is `expect`, and all counters are exact.

The rate of such a stream follows its ingress. The generator takes each
frame's earliest and latest egress start, with every frame ready 0 to 2 us
after its ingress end and otherwise queued behind the frame before it. It puts
each end of the window in a gap of at least 400 ns between the latest start of
one frame and the earliest start of the next, which a long frame leaves behind
it. Exactly the frames in between then start in the window, and the range is
their count over the longest and the shortest possible span, about 100 ppm
either way as in long_rate64.

long_fanin sends minimum frames at line rate from all four MPLS ports into
core port 5 and from core ports 4, 5 and 6 into MPLS port 3, while core port 7
sends to MPLS port 2 alone. Each source pipeline has its own ring at the
egress, every ring stays full, and the egress serves the rings in turn, one
frame each. A source with k - 1 others therefore forwards one egress frame
time in k, and the policy-drop bound of the specification holds with t
replaced by k t. The first commits of the sources lie within 2 us of each
other, and a ring that commits early can take that many frame times more, so
the bound is widened by ceil((spread + 2 us) / t) + 1 frames each way. The
egress port's `tx_frames` range is the sum over its sources.

## Rates

"Wire use" is the share of the egress wire taken by the frames in the window
with preamble and gap, as printed by the testbench. "Received" is the source
port's good-frame counter. GRE and UDP gave the same wire use and received
counts in these three cases.

| Case | Egress | Source (ppm) | Expected pps | Range | GRE pps | UDP pps | Wire use | Received | ring_full range | GRE ring_full | UDP ring_full |
|---|---|---|---|---|---|---|---|---|---|---|---|
| pops | 4 (core) | 0 (+100) | 1,157,407.4 | 1,157,291 to 1,157,524 | 1,157,407.4 | 1,157,407.4 | 1.0000 | 30,063 | 6,631 to 6,641 | 6,635 | 6,635 |
| pops | 5 (core) | 1 (-100) | 1,157,407.4 | 1,157,291 to 1,157,524 | 1,157,407.4 | 1,157,407.4 | 1.0000 | 30,057 | 6,625 to 6,635 | 6,629 | 6,629 |
| pops | 6 (core) | 2 (+50) | 1,157,407.4 | 1,157,291 to 1,157,524 | 1,157,407.4 | 1,157,407.4 | 1.0000 | 30,062 | 6,630 to 6,639 | 6,634 | 6,634 |
| pops | 7 (core) | 3 (-25) | 1,157,407.4 | 1,157,291 to 1,157,524 | 1,157,407.4 | 1,157,407.4 | 1.0000 | 30,059 | 6,627 to 6,637 | 6,631 | 6,631 |
| pops | 0 (MPLS) | 4 (-100) | 1,487,946.4 | 1,487,797 to 1,488,096 | 1,487,952.4 | 1,487,952.4 | 0.9999 | 30,057 | 0 to 0 | 0 | 0 |
| pops | 1 (MPLS) | 5 (+100) | 1,488,095.2 | 1,487,946 to 1,488,245 | 1,488,095.2 | 1,488,095.2 | 1.0000 | 30,063 | 0 to 0 | 0 | 0 |
| pops | 2 (MPLS) | 6 (-40) | 1,488,035.7 | 1,487,886 to 1,488,185 | 1,488,040.5 | 1,488,040.5 | 1.0000 | 30,059 | 0 to 0 | 0 | 0 |
| pops | 3 (MPLS) | 7 (+0) | 1,488,095.2 | 1,487,946 to 1,488,245 | 1,488,095.2 | 1,488,095.2 | 1.0000 | 30,060 | 0 to 0 | 0 | 0 |
| 4 entries | 4 (core) | 0 (+100) | 1,116,071.4 | 1,115,959 to 1,116,184 | 1,116,071.4 | 1,116,071.4 | 1.0000 | 30,063 | 7,468 to 7,478 | 7,472 | 7,472 |
| 4 entries | 5 (core) | 1 (-100) | 1,116,071.4 | 1,115,959 to 1,116,184 | 1,116,071.4 | 1,116,071.4 | 1.0000 | 30,057 | 7,462 to 7,472 | 7,466 | 7,466 |
| 4 entries | 6 (core) | 2 (+50) | 1,116,071.4 | 1,115,959 to 1,116,184 | 1,116,071.4 | 1,116,071.4 | 1.0000 | 30,062 | 7,467 to 7,477 | 7,471 | 7,471 |
| 4 entries | 7 (core) | 3 (-25) | 1,116,071.4 | 1,115,959 to 1,116,184 | 1,116,071.4 | 1,116,071.4 | 1.0000 | 30,059 | 7,465 to 7,474 | 7,468 | 7,468 |
| 4 entries | 0 (MPLS) | 4 (-100) | 1,404,353.9 | 1,404,213 to 1,404,495 | 1,404,360.7 | 1,404,360.7 | 0.9437 | 28,369 | 0 to 0 | 0 | 0 |
| 4 entries | 1 (MPLS) | 5 (+100) | 1,404,634.8 | 1,404,494 to 1,404,776 | 1,404,629.2 | 1,404,629.2 | 0.9439 | 28,374 | 0 to 0 | 0 | 0 |
| 4 entries | 2 (MPLS) | 6 (-40) | 1,404,438.2 | 1,404,297 to 1,404,579 | 1,404,440.4 | 1,404,440.4 | 0.9438 | 28,370 | 0 to 0 | 0 | 0 |
| 4 entries | 3 (MPLS) | 7 (+0) | 1,404,494.4 | 1,404,353 to 1,404,635 | 1,404,494.9 | 1,404,494.9 | 0.9438 | 28,371 | 0 to 0 | 0 | 0 |
| groups | 4 (core) | 0 (+100) | 1,116,071.4 | 1,115,959 to 1,116,184 | 1,116,071.4 | 1,116,071.4 | 1.0000 | 30,064 | 7,469 to 7,478 | 7,472 | 7,472 |
| groups | 5 (core) | 1 (-100) | 1,116,071.4 | 1,115,959 to 1,116,184 | 1,116,071.4 | 1,116,071.4 | 1.0000 | 30,058 | 7,463 to 7,472 | 7,466 | 7,466 |
| groups | 6 (core) | 2 (+50) | 1,116,071.4 | 1,115,959 to 1,116,184 | 1,116,071.4 | 1,116,071.4 | 1.0000 | 30,063 | 7,467 to 7,477 | 7,471 | 7,471 |
| groups | 7 (core) | 3 (-25) | 1,116,071.4 | 1,115,959 to 1,116,184 | 1,116,071.4 | 1,116,071.4 | 1.0000 | 30,060 | 7,465 to 7,474 | 7,469 | 7,469 |
| groups | 0 (MPLS) | 4 (-100) | 1,487,946.4 | 1,487,797 to 1,488,096 | 1,487,950.0 | 1,487,950.0 | 0.9999 | 30,058 | 0 to 0 | 0 | 0 |
| groups | 1 (MPLS) | 5 (+100) | 1,488,095.2 | 1,487,946 to 1,488,245 | 1,488,095.2 | 1,488,095.2 | 1.0000 | 30,064 | 0 to 0 | 0 | 0 |
| groups | 2 (MPLS) | 6 (-40) | 1,488,035.7 | 1,487,886 to 1,488,185 | 1,488,040.5 | 1,488,040.5 | 1.0000 | 30,060 | 0 to 0 | 0 | 0 |
| groups | 3 (MPLS) | 7 (+0) | 1,488,095.2 | 1,487,946 to 1,488,245 | 1,488,095.2 | 1,488,095.2 | 1.0000 | 30,061 | 0 to 0 | 0 | 0 |

Every core port sent back to back at R in all three cases. A popped frame
leaves 24 bytes longer than it came (88 bytes with FCS), so long_ratepop
forwarded 1,157,407 pps and dropped 22 % by policy, fewer than the 25 % of
long_rate64. The MPLS ports forwarded every frame at the rate of its source,
and at our exact clock for the fast source on port 5, as before. The 69-byte
frames of long_ratestack4 left as 64-byte frames and used 94 % of the MPLS
wire. With groups, the rates, the received counts and every ring_full count
were those of long_rate64 in the release record (7,472, 7,466, 7,471 and
7,469), so selecting a member cost no forwarding capacity.

The mixed streams differ between the images, because the model draws them
from a seed per image, so each image has its own range.

| Egress | Source (ppm) | GRE range | GRE pps | GRE wire use | GRE frames | UDP range | UDP pps | UDP wire use | UDP frames | Forwarded GRE / UDP | label_invalid GRE / UDP |
|---|---|---|---|---|---|---|---|---|---|---|---|
| 4 (core) | 0 (+100) | 226,949 to 226,996 | 226,972.4 | 0.9525 | 4,537 | 227,350 to 227,397 | 227,373.7 | 0.9542 | 4,547 | 4,601 / 4,590 | 142 / 141 |
| 5 (core) | 1 (-100) | 227,601 to 227,648 | 227,624.5 | 0.9537 | 4,548 | 221,091 to 221,136 | 221,113.9 | 0.9521 | 4,421 | 4,605 / 4,476 | 142 / 142 |
| 6 (core) | 2 (+50) | 223,657 to 223,703 | 223,680.1 | 0.9510 | 4,473 | 228,732 to 228,779 | 228,755.2 | 0.9517 | 4,570 | 4,520 / 4,630 | 144 / 145 |
| 7 (core) | 3 (-25) | 223,250 to 223,296 | 223,272.8 | 0.9545 | 4,463 | 219,296 to 219,341 | 219,318.3 | 0.9482 | 4,385 | 4,516 / 4,430 | 140 / 147 |
| 0 (MPLS) | 4 (-100) | 232,832 to 232,880 | 232,856.1 | 0.9711 | 4,658 | 223,205 to 223,250 | 223,227.5 | 0.9694 | 4,460 | 4,709 / 4,518 | 0 / 2 |
| 1 (MPLS) | 5 (+100) | 221,953 to 221,998 | 221,975.9 | 0.9719 | 4,435 | 233,097 to 233,144 | 233,120.6 | 0.9706 | 4,658 | 4,481 / 4,711 | 0 / 1 |
| 2 (MPLS) | 6 (-40) | 228,642 to 228,688 | 228,664.7 | 0.9718 | 4,569 | 231,793 to 231,840 | 231,816.3 | 0.9713 | 4,635 | 4,623 / 4,687 | 0 / 0 |
| 3 (MPLS) | 7 (+0) | 229,403 to 229,450 | 229,426.8 | 0.9710 | 4,585 | 232,278 to 232,325 | 232,301.6 | 0.9701 | 4,645 | 4,630 / 4,690 | 0 / 1 |

The unknown label took 140 to 147 frames of each MPLS port (about 3 % of
its 4,577 to 4,775) and 0 to 2 of each core port, the latter after runs of the
largest frames. Every forwarded frame was matched and counted exactly, and
every measured rate lay within 2 ppm of the middle of its range, which was 101
to 104 ppm wide either way. The core ports used 95 % of their wire rather than
all of it. The model's ring bound takes every commit as late as 2 us after the
frame and holds every word until then, so the generator drops more frames
than the ring would have to. The MPLS ports used 97 %, because decapsulation
removes 28 bytes. Idle-egress frames left within 865 ns, and frames queued
behind long ones waited up to 25.2 us.

The first generation of long_ratemixed stopped with `stream of port 5 is not
sure to reach port 1`. The ring bound could not rule out a full ring after a
run of 2,004-byte frames toward the MPLS side, so the core ports now follow the
same rule as the MPLS ports.

## Fan-in and policy drops

| Egress | Sources | Range | GRE pps | UDP pps | Wire use | TX_FRAMES range | GRE | UDP |
|---|---|---|---|---|---|---|---|---|
| 5 (core) | 0, 1, 2, 3 | 1,115,959 to 1,116,184 | 1,116,071.4 | 1,116,071.4 | 1.0000 | 22,700 to 22,756 | 22,729 | 22,729 |
| 3 (MPLS) | 4, 5, 6 | 1,487,946 to 1,488,245 | 1,488,095.2 | 1,488,095.2 | 1.0000 | 30,417 to 30,462 | 30,444 | 30,444 |
| 2 (MPLS) | 7 | 1,487,946 to 1,488,245 | 1,488,095.2 | 1,488,095.2 | 1.0000 | 30,060 to 30,060 | 30,060 | 30,060 |

| Source (ppm) | Egress | Received | Forwarded range | GRE | UDP | ring_full range | GRE | UDP |
|---|---|---|---|---|---|---|---|---|
| 0 (+100) | 5 | 30,063 | 5,675 to 5,689 | 5,683 | 5,683 | 24,374 to 24,388 | 24,380 | 24,380 |
| 1 (-100) | 5 | 30,057 | 5,675 to 5,689 | 5,682 | 5,682 | 24,368 to 24,382 | 24,375 | 24,375 |
| 2 (+50) | 5 | 30,062 | 5,675 to 5,689 | 5,682 | 5,682 | 24,373 to 24,387 | 24,380 | 24,380 |
| 3 (-25) | 5 | 30,059 | 5,675 to 5,689 | 5,682 | 5,682 | 24,370 to 24,384 | 24,377 | 24,377 |
| 4 (-100) | 3 | 30,057 | 10,139 to 10,154 | 10,148 | 10,148 | 19,903 to 19,918 | 19,909 | 19,909 |
| 5 (+100) | 3 | 30,063 | 10,139 to 10,154 | 10,148 | 10,148 | 19,909 to 19,924 | 19,915 | 19,915 |
| 6 (-40) | 3 | 30,059 | 10,139 to 10,154 | 10,148 | 10,148 | 19,905 to 19,920 | 19,911 | 19,911 |
| 7 (+0) | 2 | 30,060 | 30,060 to 30,060 | 30,060 | 30,060 | 0 to 0 | 0 | 0 |

Both fan-in ports sent back to back at R from one end of the window to the
other. The rings were served in turn, so the four MPLS sources forwarded 5,682
or 5,683 frames each whatever their ppm, and the three core sources 10,148
each, near the middle of their ranges of 15 and 16 frames. The frames that waited
longest left 259 us after they were received. That is the time MPLS port 3
needs to send three full rings of 128 decapsulated minimum frames (8 words
each) in turn. Core port 7 sent every frame to MPLS port 2, as in long_rate64.

We stopped the first run of long_fanin after 21 minutes, because it was far
slower than the other cases. The testbench tries each egress frame against
the list of every source of its port in turn and searches a list of maybe
records to its end, so the run time grows with the square of the case length.
A 5.2 ms version passed on both images in 268 s and 259 s, with every count
in range, and the 20.2 ms case then passed in 32 minutes. It ran from a copy
of its case files, which the generator writes again byte for byte.

## Checks seen to fail

| Input | Result |
|---|---|
| 1 ms fan-in case from the first version of the fan-in bound, which counted a decapsulated minimum frame as the 15 words of the 60 bytes it is sent with (the ring holds 8) | `FAIL phase fanin_64 line 24240: counter 0478 reads 1873, expected 1668 to 1713` on both images (frames sent by MPLS port 3) |
| RTL copy whose egress restarts its round-robin search at ring 0 after every frame (`last_start <= 2'd3` in gw_egress.v), the corrected 1 ms fan-in case, GRE | `FAIL phase fanin_64 line 24240: counter 0478 reads 1747, expected 1847 to 1892`, 14 later failures. MPLS port 0 forwarded 1,162 frames into core port 5 against 317 to 332 and ports 1 to 3 forwarded 46 each, while the rate record of port 5 still passed at 1,116,071.4 pps |
| RTL copy with a 13-byte TX gap (gw_rgmii_tx.v), the same fan-in case | `FAIL phase fanin_64 line 24244: port 5 forwards 1106194.7 frames/s, expected 1113281 to 1118862`, 2 later failures (ports 3 and 2 at 1,470,588.2 pps) |
| The same RTL copy, 1 ms mixed case, GRE | passed, for example port 4 at 207,336.7 pps against 206,828 to 207,878 |
| The 1 ms mixed case with the top label of frame 100 of MPLS port 0 changed to the unknown label, GRE | `FAIL phase mixed port 4: unexpected frame of 594 bytes, closest src 0 line 2134 (88 bytes)`, 120 later failures, among them port 4 at 206,087.0 pps against 206,828 to 207,878. The unchanged case passed |

The 1 ms cases were written by the same generators with a 1 ms stream and
are not kept. The 13-byte gap passes the mixed case because its egress ports
are idle 2 to 9 % of the time. A slower transmitter only queues the frames a
little longer and sends the same frames in the window, so the records of that
case check that every frame leaves at the rate its ingress sets, and one
frame lost in a window fails them. The wire limit itself is checked by the
equal-frame cases and long_fanin.

## Not checked

- The ring's choice of frames in a mixed-size overload. long_ratemixed keeps
  the core ports below their wire limit with dropped frames, so no egress ran
  mixed sizes back to back, and the rate records of that case follow the
  ingress. A loss of wire time at the core egress would show there only as
  latency.
- Fan-in with mixed sizes, and fan-in of two sources.
- Member rewrites, label moves and resets under traffic with groups (those
  belong to the ci_ecmp cases), and CONTROL.2 and CONTROL.3.
- An offset of our core clock, as in the release rate record.
- The two RTL copies (round-robin and TX gap) on anything but 1 ms GRE cases.
- The gate-level netlist, and the uncommitted edit to gw_pipeline.v.
