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

The design is not signed off. Both levels are placed, and the partition
has been taken once through its clock tree and global route; detailed
routing, GDS and sign-off are open (see Status).

## Documents

| Document | Contents |
| --- | --- |
| doc/plan.rst | specification: units, data flow, engine, lookup, clocks and gates, resets, floorplan, power grid, test |
| doc/interface.rst | ports, stream and frame handling, context entry, keys, ring packets, registers, resets, ordering |
| doc/design_review.rst | review findings, their fixes and the tests that cover them |
| runs/index.rst | table of runs and a record of each |

## Targets and results

Figures name the run that made them (runs/index.rst). Slack is at the slow
corner, hold at the fast corner. Placement figures leave out 384
registers behind a synthesis clock gate with a constant enable, which the
timer does not clock (runs G1 and P3).

| Target | Specification | Result | Run |
| --- | --- | --- | --- |
| core clock | 1.000 GHz | partition WNS -41.8 ps (1 endpoint), top WNS +41.7 ps, after placement | P3, T3 |
| mac_clk | 212.5 MHz +100 ppm | partition WNS +2337 ps | P3 |
| ring_clk | 100 MHz | top WNS +4460 ps | T3 |
| throughput per port | 13.598 Gb/s or more | 13.604 Gb/s (lowest port) | B1 |
| lookup, request to last beat | 10 core cycles or less | 8 cycles, assertion in `fpe_ctx_pipe` | B1 |
| partition cells (estimate) | about 27,000 | 47,368 logic cells at synthesis (S = 2) | P3 |
| top's own cells (estimate) | about 15,000 | 36,705 placed | T3 |
| utilization at floorplan | 52% | partition 52.0%, top 52.0% | P3, T3 |
| die | about 1.2 times as wide as tall | 359.9 x 300.2 um (1.20) | T3 |
| channels between partitions | 12 um or less | 8 um | T3 |
| SLVT share | 35% or less | partition 5.1%, top 4.8% | P3, T3 |
| core_clk inside the partition | 350 ps or less, skew 80 ps or less | 277-318 ps, skew 41 ps (partition alone) | G1 |
| mac_clk | 350 ps or less, skew 80 ps or less | 262-286 ps, skew 25 ps | G1 |
| core_clk to partition pin, block-wide skew, gated share | 250 ps, 100 ps, 95% | not measured yet | |
| gate enables | setup and hold met, no exception | partition: one gate's enable -85.7 ps | G1 |
| hold at FF | no violation | partition -9.3 ps after repair | G1 |
| routing layers | M1-M6 partition, M1-M7 top | partition global route: no overflow | G1 |
| static IR drop | 0.5% partition, 1.5% top | not measured yet | |
| DRC, LVS | clean | not run yet | |

The sizing parameter S (round units of the XTS engine, `ROUND_UNITS`) is
2, the setting nearest the partition estimate. The true sizes are above.

## Status

Run so far: the testbench (all 17 items pass), mutants (the partition
passes; the top catches 24 of 30, under its bar of 26, listed), coverage
(99.3% of lines, 98.3% of branches), the reference model's self test, the
four-state simulation, the scan shift simulation of both placed levels,
placement of both levels, `signoff run --early` on both, and one clock
tree and global route of the partition. Not run yet: detailed routing,
GDS, the full `signoff run` of either level, flat timing, the trunk report,
IR drop, DRC and LVS. Every open item stands in signoff/pending.

## Tools

The project needs the machine's `signoff` command (the sign-off), and
OpenROAD with OpenROAD-flow-scripts, Yosys with read_slang, Verilator 5,
Icarus Verilog 13, KLayout's Python module and Python 3. `.ci/run` checks
for them and installs the few Debian packages it calls.

## Test

```
make ci
```

runs `signoff run signoff/fpe_top.toml --only lock,design,bench,mutants`,
the partition's flow through placement, `signoff run --early` on both levels
the floorplan checks of both levels and the four-state simulation, in
about 20 minutes. Further targets:

| Target | What it does |
| --- | --- |
| `make model-test` | reference model against FIPS 197 and IEEE 1619 vectors |
| `make four-state` | four-state simulation of `fpe_top`, control outputs known after reset |
| `make port-place`, `make top-place` | flow of each level through placement |
| `make scan-shift-port`, `make scan-shift-top` | shift through every scan chain of the placed level |
| `make check-floorplan`, `make check-floorplan-top` | placed design held to the floorplan targets |
| `make port-cts`, `make port-route` | partition through clock tree and global route |
| `make picture-top` | the layout picture above, drawn from the placed top |
