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

The design is not signed off. It has reached placement at both levels; the
clock tree, routing and sign-off are open (see Status).

## Documents

| Document | Contents |
| --- | --- |
| doc/plan.rst | specification: units, data flow, engine, lookup, clocks and gates, resets, floorplan, power grid, test |
| doc/interface.rst | ports, stream and frame handling, context entry, keys, ring packets, registers, resets, ordering |
| doc/design_review.rst | review findings, their fixes and the tests that cover them |
| runs/index.rst | table of runs and a record of each |

## Targets and results

Figures name the run that made them (runs/index.rst). Slack is at the slow
corner after placement, before timing repair.

| Target | Specification | Result | Run |
| --- | --- | --- | --- |
| core clock | 1.000 GHz | partition WNS +14.0 ps, TNS 0 | P2 |
| | | top WNS -11.7 ps, TNS -13.3 ps | T2 |
| mac_clk | 212.5 MHz +100 ppm | partition WNS +2336 ps | P2 |
| ring_clk | 100 MHz | top WNS +4463 ps | T2 |
| throughput per port | 13.598 Gb/s or more | 13.604 Gb/s (lowest port) | B1 |
| lookup, request to last beat | 10 core cycles or less | 8 cycles, assertion in `fpe_ctx_pipe` | B1 |
| partition cells (estimate) | about 27,000 | 47,206 logic cells at synthesis (S = 2) | P2 |
| top's own cells (estimate) | about 15,000 | 37,018 | T1 |
| utilization at floorplan | 52% | partition 52.0%, top 52.1% | P2, T2 |
| die aspect | about 1.2 | 1.20 (358.56 x 299.16 um) | T2 |
| channels between partitions | 12 um or less | 8 um | T2 |
| SLVT share | 35% or less | partition 5.4%, top 4.8% | P2, T1 |
| clock insertion, skew, gate enables | see doc/plan.rst, Clocks | not measured yet | |
| hold at FF | no violation | not repaired yet | |
| routing layers | M1-M6 partition, M1-M7 top | not routed yet | |
| static IR drop | 0.5% partition, 1.5% top | not measured yet | |
| DRC, LVS | clean | not run yet | |

The sizing parameter S (round units of the XTS engine, `ROUND_UNITS`) is
2, the setting nearest the partition estimate. The true sizes are above.

## Status

Run so far: the testbench (all 16 items pass), the reference model's self
test, the four-state simulation, the scan shift simulation of both placed
levels, placement of both levels and `signoff run --early` on both. Not
run yet: clock tree, routing, GDS, the full `signoff run` of either level,
flat timing, the trunk report, IR drop, DRC and LVS. Open items stand in
signoff/pending.

## Tools

The project needs the machine's `signoff` command (the sign-off), and
OpenROAD with OpenROAD-flow-scripts, Yosys with read_slang, Verilator 5,
Icarus Verilog 13, KLayout's Python module and Python 3. `.ci/run` checks
for them and installs the few Debian packages it calls.

## Test

```
make ci
```

runs `signoff run signoff/fpe_top.toml --only lock,design,bench`, the
partition's flow through placement, `signoff run --early` on both levels
and the floorplan checks of both levels. Further targets:

| Target | What it does |
| --- | --- |
| `make model-test` | reference model against FIPS 197 and IEEE 1619 vectors |
| `make four-state` | four-state simulation of `fpe_top`, control outputs known after reset |
| `make port-place`, `make top-place` | flow of each level through placement |
| `make scan-shift-port`, `make scan-shift-top` | shift through every scan chain of the placed level |
| `make check-floorplan`, `make check-floorplan-top` | placed design held to the floorplan targets |
