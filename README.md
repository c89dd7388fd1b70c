# suwon-fpe

suwon-fpe is the frame encryption engine of a 16-port 16GFC storage
encryption switch. One block serves four Fibre Channel ports: it parses the
frames that the MACs redirect to it, encrypts (writes) or decrypts (reads)
the payloads of tracked exchanges with XTS-AES-256, regenerates their CRC,
and passes every other frame unchanged. Firmware installs contexts and keys
over a ring. The block is built in ASAP7 at 1.0 GHz as a partition,
`fpe_port`, hardened once and placed four times along the south edge, under
a top level, `fpe_top`, that holds the context pipelines, the key store,
the ring node with the counters, the core clock trunk with its regional
gates and seven SRAM macros along the north edge.

![fpe_top after global placement](runs/fpe_top_placed.png)

The partition `fpe_port` after routing, fill and GDS (run R1):

![fpe_port routed](runs/fpe_port_r1.png)

The design is not signed off. The partition has been routed to GDS and
through a full `signoff run` twice (R1 on the first session's flow, R2 on
this pass's: SIGNOFF OPEN, every failure listed); the top has been taken through its clock tree and global
route (run T5), whose stage then stopped on congestion in its incremental
route after repair. See Status.

## Documents

| Document | Contents |
| --- | --- |
| doc/plan.rst | specification: units, data flow, engine, lookup, clocks and gates, resets, floorplan, power grid, test |
| doc/interface.rst | ports, stream and frame handling, context entry, keys, ring packets, registers, resets, ordering |
| doc/design_review.rst | review findings, their fixes and the tests that cover them |
| runs/index.rst | table of runs and a record of each |

## Targets and results

Figures name the run that made them (runs/index.rst). Slack is at the slow
corner, hold at the fast corner. R1 and R2 figures come from `signoff run` on
the routed partition unless marked otherwise.

| Target | Specification | Result | Run |
| --- | --- | --- | --- |
| core clock, partition | 1.000 GHz | routed: setup met at every corner (SS +0.2 ps) | R2 |
| core clock, top | 1.000 GHz | +0.9 ps after the tree (placement parasitics); not routed | T5 |
| mac_clk | 212.5 MHz +100 ppm | partition routed: met | R2 |
| ring_clk | 100 MHz | top WNS +4460 ps after placement | T3 |
| hold at FF | no violation | partition routed: -1.2 ps (1 endpoint, cfg_enable input) | R2 |
| throughput per port | 13.598 Gb/s or more | 13.604 Gb/s (lowest port) | B1 |
| lookup, request to last beat | 10 core cycles or less | 8 cycles, assertion in `fpe_ctx_pipe` | B1 |
| partition cells (estimate) | about 27,000 | 47,548 logic cells at synthesis (S = 2); 57,451 routed without taps and fill | R2 |
| top's own cells (estimate) | about 15,000 | 36,705 placed | T3 |
| utilization at floorplan | 52% | partition 52.0%, top 51.8% | P3, T5 |
| die | about 1.2 times as wide as tall | 359.9 x 300.2 um (1.20), 108,043 um2 | T5 |
| channels between partitions | 12 um or less | 8 um | T5 |
| SLVT share | 35% or less | partition 5.2% routed; top 4.8% placed | R2, T3 |
| core_clk inside the partition | 350 ps or less, skew 80 ps or less | 257.5-320.0 ps, skew 62.5 ps (routed, trunk report) | R2 |
| mac_clk | 350 ps or less, skew 80 ps or less | 216.8-244.9 ps, skew 28.1 ps inside the partition | R2 |
| core_clk to partition pin | 250 ps or less | 239-260 ps with placement estimates after the tree; not routed | T4 |
| block-wide skew, gated share | 100 ps, 95% | not measured on a routed top; 99.3% of sinks behind a regional gate after the tree | T4 |
| SRAM clock ahead of its registers | about 50 ps (R8) | 55.6 to 125.6 ps after the tree | T4 |
| gate enables | setup and hold met, no exception | partition: worst -2.4 ps by the flow's extraction, +0.2 ps by sign-off's (R1: -76.8 ps); top after the tree: met | R2, T4 |
| routing layers | M1-M6 partition, M1-M7 top | partition: no signal above M6 | R2 |
| static IR drop | 0.5% partition, 1.5% top | not measured: the workload fails on the final netlist | R2 |
| DRC, LVS | clean | partition: clean (deck on 36 windows; LVS by trace, the kit has no deck) | R2 |

The sizing parameter S (round units of the XTS engine, `ROUND_UNITS`) is
2, the setting nearest the partition estimate. The true sizes are above.

## Status

RTL freeze: commit 92787b2 ("RTL freeze: coverage joins CI"). From then on
an RTL change needs a reason from a report, a review finding or a failing
test. The RTL is unchanged since the first layout pass.

Run in this pass: the partition through route, GDS and a full
`signoff run` (R1, then R2 on the mended flow: setup met at every corner,
hold -1.2 ps on one endpoint, DRC and LVS clean); the top through its tree and global route (T5; 31 edges over, then the
stage stopped on congestion in its incremental route after repair), after
a new SRAM row cut its global-route overflow from 19,925 to 127 edges (F1);
the trunk report and the target script on the routed partition. Found and
fixed in the flow, not yet in a routed run: buffer trees on `scan_en` and
the test enable (R1 routed `scan_en` as one 10,641-pin net), scan output
port buffers, the response registers' clock gate and 500 ps budget (R2).
Open: the final partition netlist fails gate simulation although `equiv`
proves it equal to the synthesized netlist, which passes (cause not
found); the top is not routed, so its sign-off run, flat timing, the
block-wide trunk figures and IR drop were not run. Every open item stands
in signoff/pending with its figure.

## Tools

The project needs the machine's `signoff` command (the sign-off), and
OpenROAD with OpenROAD-flow-scripts, Yosys with read_slang, Verilator 5,
Icarus Verilog 13, OpenSTA (`sta`, for flat timing), KLayout's Python module and Python 3. `.ci/run` checks
for them and installs the few Debian packages it calls.

## Test

```
make ci
```

runs `signoff run signoff/fpe_top.toml --only lock,design,bench,mutants,coverage`,
the partition's flow through placement, `signoff run --early` on both
levels, the floorplan checks of both levels and the four-state simulation,
in about 25 minutes from a clean clone with an empty HOME. Further targets:

| Target | What it does |
| --- | --- |
| `make signoff` | both levels to GDS, then `signoff run` on each, the trunk report, flat timing, the target script and scan shift on the final databases; prints the time it took |
| `make port-final`, `make top-final` | one level to GDS; `port-cts`, `port-route`, `top-cts`, `top-route` stop earlier |
| `make trunk-report` | clock insertion, skew, gating share and gate enables of both levels (tests/trunk_report.tcl, .py) |
| `make flat-timing` | both netlists linked, each copy with the partition's parasitics, every mode and corner (tests/flat_timing.tcl) |
| `make targets-port`, `make targets-top` | utilization, aspect, channels, SLVT share and routing layers (tests/targets.tcl) |
| `make model-test` | reference model against FIPS 197 and IEEE 1619 vectors |
| `make four-state` | four-state simulation of `fpe_top`, control outputs known after reset |
| `make scan-shift-port`, `make scan-shift-top` | shift through every scan chain of the newest database of the level |
| `make check-floorplan`, `make check-floorplan-top` | placed design held to the floorplan targets |
| `make picture-top`, `make picture-final` | layout pictures, drawn by flow/scripts/layout_picture.py |

`make signoff` has not yet been run whole: the top has not reached GDS.
