# Core wire overloaded with mixed sizes (long_rateover)

long_ratemixed keeps its forwarded load inside the core wire with unknown
labels, so its rings never chose a drop. long_rateover sends the same size mix
back to back from every MPLS port with every label routed, which offers each
core port 105 % of its wire, and leaves the choice to the ring. The core ports
send toward the MPLS side as in long_ratemixed. Both images passed. Every core
port sent back to back over its whole window, against guaranteed floors of
99.990 % to 99.9999 %, and the ring dropped 2.3 to 2.6 % of each MPLS port's
frames (4.9 % of its bytes). Every dropped frame was counted `ring_full`, and
every other frame left unchanged and in order.

## What ran

These figures come from the release 1.1 RTL (commit `ab9742c`) with the
testbench and generator of `d3ff1b3`, before the lookup changes of release
1.2 were simulated with it. The release 1.2 run (`2026-12-22_release_1_2.md`)
ran both cases again on the RTL of `cb69b51`, and both passed with the same
floors, every core port at 1,000,000 millionths of its wire and 0 ns idle over
its window, idle-egress frames within 778.5 ns.

```
python3 model/gencases.py --only long_rateover_ --out <folder>
make TB_OUT=<folder>/tb tb-build
python3 scripts/run_cases.py run --build <folder>/tb --cases <folder> \
    --pattern 'long_rateover_*.case' --jobs 2 --timeout 5400 --plusarg +counters
```

| Case | Frames | Simulated | Wall time |
|---|---|---|---|
| long_rateover_gre | 37,055 | 24.36 ms | 423 s |
| long_rateover_udp | 37,382 | 24.36 ms | 410 s |

The machine load was 11 to 17 on 15 cores. `make cases-long` writes both cases
with the others. Written from the committed model with and without the new
generator, the other 32 long cases matched byte for byte, and the two new
files matched the simulated ones.

## How the case is checked

The model cannot tell which frames the ring drops, so every frame into a core
port is `maybe` and may count `ring_full`. A `maybe` record may be skipped but
never matched out of order, so a frame that leaves must be unchanged and in
order. Three new records tie the rest down. For every port a `balance` record
requires the good frames received to equal the sum of the 15 context counters,
and two `sent` records require the context's `forwarded` count and the egress
port's frames sent to equal the frames seen on the egress pins. With the
model's zero ranges for the other reasons, every frame not seen on the wire
must then be counted `ring_full`.

The `wire` record bounds the share of the wire over the frames that start in
a window. The window opens when the ring has surely refused a word (0.44 to
0.60 ms into the stream) and closes with the stream. From there on the wire can
only idle after a drop, by at most (L1 + L2 - 4,080) x 8 ns + 2 us, where L1
is the refused frame and L2 a later one (specification, rates and sizes). The
floor charges every frame of the window with that bound and divides by the
shortest span the window allows. Only pairs of frames over 3,830 bytes
together are charged, and the streams held up to four frames per port that
start such a pair.

## Core ports (MPLS to core)

"Received" is the source port's good frames, "frames" those that started in
the window. Wire use is in millionths of the wire.

| Image | Egress | Source (ppm) | Window from | Floor | Wire use | Frames | Received | Forwarded | ring_full |
|---|---|---|---|---|---|---|---|---|---|
| GRE | 4 | 0 (+100) | 579.6 us | 999,954 | 1,000,000.0 | 4,379 | 4,618 | 4,503 | 115 |
| GRE | 5 | 1 (-100) | 595.5 us | 999,953 | 1,000,000.0 | 4,430 | 4,662 | 4,547 | 115 |
| GRE | 6 | 2 (+50) | 458.1 us | 999,945 | 1,000,000.0 | 4,387 | 4,597 | 4,487 | 110 |
| GRE | 7 | 3 (-25) | 506.6 us | 999,999 | 1,000,000.0 | 4,395 | 4,618 | 4,504 | 114 |
| UDP | 4 | 0 (+100) | 455.9 us | 999,946 | 1,000,000.0 | 4,458 | 4,664 | 4,552 | 112 |
| UDP | 5 | 1 (-100) | 440.7 us | 999,944 | 1,000,000.0 | 4,492 | 4,710 | 4,595 | 115 |
| UDP | 6 | 2 (+50) | 456.3 us | 999,959 | 1,000,000.0 | 4,374 | 4,588 | 4,469 | 119 |
| UDP | 7 | 3 (-25) | 577.2 us | 999,904 | 1,000,000.0 | 4,435 | 4,659 | 4,550 | 109 |

Every core port printed `idle_ns 0` for its window, for example

```
wire phase overload port 4 frames 4379 span_ns 19617424 idle_ns 0 millionths 1000000.0 range 999954 1000001 line 74514
```

The streams offered 105.1 % of the core wire. The ring dropped about one frame
in 40 but one byte in 20, because a long frame is written for longer and so
meets a full ring more often. The dropped frames averaged 1,054 to 1,160 bytes
with FCS against 544 to 559 bytes for all frames. The floor of GRE port 7 is
999,999 because its stream had no pair of frames that could leave an idle
time. Idle-egress frames left within 776 ns (GRE) and 850 ns (UDP), and frames
queued behind a full ring waited up to 36.9 us.

## MPLS ports (core to MPLS)

These streams are those of long_ratemixed with their own seed, so their rate
records are set the same way.

| Image | Egress | Source (ppm) | Range | pps | Wire use | Received | Forwarded | label_invalid |
|---|---|---|---|---|---|---|---|---|
| GRE | 0 | 4 (-100) | 225,005 to 225,051 | 225,028.2 | 0.9702 | 4,554 | 4,553 | 1 |
| GRE | 1 | 5 (+100) | 234,204 to 234,252 | 234,228.5 | 0.9707 | 4,735 | 4,735 | 0 |
| GRE | 2 | 6 (-40) | 231,805 to 231,852 | 231,828.9 | 0.9713 | 4,681 | 4,681 | 0 |
| GRE | 3 | 7 (+0) | 227,257 to 227,304 | 227,280.6 | 0.9710 | 4,590 | 4,590 | 0 |
| UDP | 0 | 4 (-100) | 231,797 to 231,845 | 231,821.2 | 0.9707 | 4,682 | 4,682 | 0 |
| UDP | 1 | 5 (+100) | 235,742 to 235,790 | 235,766.5 | 0.9700 | 4,774 | 4,773 | 1 |
| UDP | 2 | 6 (-40) | 230,927 to 230,974 | 230,950.3 | 0.9695 | 4,670 | 4,668 | 2 |
| UDP | 3 | 7 (+0) | 230,159 to 230,206 | 230,182.5 | 0.9711 | 4,635 | 4,635 | 0 |

## The worst pattern of the bound

The bound is largest for 64 minimum frames followed by two frames of 2,000
bytes, repeated, where it allows 1.8 % idle time. A 3 ms GRE case that sends
this pattern from all four MPLS ports (written by a script in the build folder
and not kept) passed with floors of 980,305 to 980,802. Every core port still
sent back to back (`idle_ns 0`) and dropped 65 frames, so the 2 us latency
term of the bound is where its margin lies.

## Existing cases

The testbench change moved the window search of `rate` records into a
function shared with `wire` records. All 38 ci cases passed with it on the
committed RTL, and so did long_ratemixed_gre and long_rate64_udp, whose rates
equal those of earlier records (226,972.4 pps on port 4 of long_ratemixed_gre,
1,116,071.4 pps on the core ports of long_rate64).

## Checks seen to fail

The short cases are long_rateover with a 1.5 ms stream, written by the same
generator into the build folder.

| Input | Result |
|---|---|
| long_rateover_gre with the floor of port 4 raised to 1,000,001 | `FAIL phase overload line 74514: port 4 uses 1000000.0 millionths of its wire, expected 1000001 to 1000002` |
| short GRE case, the same change | fails at line 5795 alike |
| short GRE case with the base of `sent 0600 4` set to 1 | `FAIL phase overload line 5807: counter 0600 reads 348, but port 4 sent 348 frames over a base of 1` |
| short GRE case with `ring_full` of context 0 left out of its `balance` record | `FAIL phase overload line 5799: counter 0400 reads 354, the sum of its 14 parts is 348` |
| RTL copy whose frame buffer never reports `ring_full`, short GRE case | `FAIL phase overload line 5799: counter 0400 reads 354, the sum of its 15 parts is 348`, 3 later failures |
| RTL copy with a 13-byte TX gap, short GRE case | `FAIL phase overload line 5795: port 4 uses 998079.3 millionths of its wire`, 3 later failures. The rate records of the MPLS ports passed |
| RTL copy whose rings hold 768 words, short GRE case | `FAIL phase overload line 5795: port 4 uses 997339.2 millionths of its wire`, 2 later failures. Port 6 idled 4,432 ns and port 5 408 ns, port 7 not at all |

The unchanged short cases passed on both images.

## Not checked

- The commit-to-wire time of long frames was not measured. The bound uses the
  2 us latency limit, and the claim that the wire never idles rests on the
  runs above and the 0.37 us of the latency section.
- Several sources into one core port with mixed sizes. The bound assumes one
  source ring per egress port.
- An offset of our core clock.
- The RTL copies and the worst pattern on anything but GRE and short streams.
- The `TBWIRE` count check of scripts/run_cases.py was not seen to fail.
- The gate-level netlist.
