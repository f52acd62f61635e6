# Euphonium-BC

Euphonium-BC is the two-dye base caller of the sequencing chip. For each subtile of up
to 1,024 clusters it fits a four-component bivariate Gaussian mixture to the corrected
red and green intensities by expectation-maximization, seeded with the subtile's
mixture from the previous cycle, and calls every cluster's base with a 6-bit quality.
It is built in ASAP7 at 1.0 GHz as eight hardened `caller` partitions around a top
level, `euphonium`, that holds the stream dispatcher, a shared four-lane solver, the
AXI4-Lite registers and the call outputs.

![caller after routing](runs/caller_route.png)

The picture shows one `caller` after routing (run `caller-route-2`, whose placement `caller-route-3` kept): the two mixture
SRAMs at the north corners, the four buffer SRAMs below them in the two macro columns,
the logic between the columns, and the pins along the south edge, which faces the
spine of the top level.

**Status: not signed off.** The RTL is frozen at commit df4f131. Both levels are taken
from the RTL to GDS by `make signoff`. The partition is routed and passes sign-off
(SIGNOFF PASS, run `caller-route-3`). The top level is routed without violations and
has a GDS (run `euphonium-route-6`, shown below), and `signoff run` has reported on it
in both modes: it fails on timing, slew and clock slew alone. Its function checks
(equiv, rtl, gatesim), power, ir, port skew, drc and lvs pass, and every scan chain of
both levels shifts. Still open at the top: setup on the scan ports (−97.9 ps at SS),
one hold path between two spare-flop trees (−31.6 ps), data slew at the channel
buffers, clock slew at the registers of two copied clock gates, and the clock
insertion limit, which this trunk and the partition's own latency cannot meet. What is
open is listed in `signoff/pending`, each with its figure and cause.

![euphonium after routing](runs/euphonium_route.png)

The picture shows the routed top (run `euphonium-route-6`): the eight partitions in two
rows with their pin edges toward the spine, the spine's cells between them, the plain
channels, and the narrow west and south margins.

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| core clock, setup at SS with 5% OCV | 1.0 GHz | `caller` +11.1 ps, hold +1.5 ps at FF, sign-off; top −97.9 ps setup (scan_in[0] to `u_caller0`), −31.6 ps hold at SS (one spare-flop scan link), sign-off; flat over both levels −267.3 ps setup, −23.3 ps hold (missed) | `caller-route-3`, `euphonium-route-6` |
| subtile throughput | at most 21,500 cycles | 21,219 cycles | top bench `workload` |
| call latency | fixed, at most 24 cycles | 22 cycles on every call | `make latency` |
| partition utilization | 54% at the floorplan | 52.5% at the floorplan, 56.3% routed | `caller-route-3` |
| SLVT share | at most 25% of cells | 0.4% of `caller`'s cells, 3.1% of the top's, routed | `caller-route-3`, `euphonium-route-6` |
| cells, `caller` | 26,000 planned | 54,437 synthesized, 58,755 routed | `caller-route-3` |
| cells, `euphonium` | 12,000 planned | 28,604 synthesized, about 19,500 of them in the solver; 37,080 routed | `euphonium-route-6` |
| clock insertion delay | 595 ps with 5% derate | `caller` 263 ps inside; flat over both levels clk 653.8 ps, aclk 654.7 ps (missed; the partitions' registers alone reach 613.3 ps) | `caller-route-3`, `euphonium-route-6` |
| clock skew | 100 ps over the hierarchy | 33 ps inside `caller`; flat over both levels clk 114.0 ps (missed), aclk 39.5 ps | `caller-route-3`, `euphonium-route-6` |
| static IR drop | 1.5% per level | `caller` 0.30%; top 1.22% on VDD, 1.36% on VSS (sign-off, supplies ideal at the top's M7 pins) | `caller-route-3`, `euphonium-route-6` |
| power | no limit | `caller` 51.8 mW; top 425.6 mW in all, the eight partitions included | `caller-route-3`, `euphonium-route-6` |
| spare cells, 20 um reach | 2% of each level | `caller` 2.95% of cell area, worst cell 14.1 um; top 8.40%, worst cell 14.8 um | `caller-route-3`, `euphonium-route-6` |
| metal-stepping changes | at most 30 spare gates each | floor 16, flag 14 | `make eco` |
| channels between partitions | at most 12 um | 10.8 um | `euphonium-route-6` |
| mutants and coverage | 85% of 30, 70% of 20; 90% lines and branches | `caller` 100%, 100%; top 30 of 30, 17 of 20; lines 99.8%, branches 98.9% | `signoff --only mutants,coverage` |
| DRC, LVS | no class beyond a stock block's | `caller` clean; top passes sign-off's drc (its deck on 522 of the die's 2,607 windows) and lvs | `caller-route-3`, `euphonium-route-6` |

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification, interface, integration notes, floorplan, verification, design review |
| `model/` | bit-exact reference model, its tests, and the generators of the tables and vectors |
| `rtl/` | SystemVerilog: `common/` (packages, wrappers), `caller/`, `top/` |
| `tb/` | the top-level and partition testbenches, and behavioural models of the SRAMs and the clock gate |
| `tests/cases/` | vectors written by `model/gen_vectors.py`, and bad inputs for the flow checks |
| `constraints/` | SDC by level and mode, and the flow's own SDC |
| `flow/` | ORFS configuration and hook scripts by level |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `runs/` | run table, run records, layout pictures and the sign-off figures (`signoff.csv`) |
| `eco/` | the two metal-stepping changes as patches, and their spare-cell counts |
| `scripts/` | the project's own checks and the layout picture |

## Tools

The project needs the installed tools of the ASAP7 flow: OpenROAD-flow-scripts with
OpenROAD and Yosys (with `read_slang`), Verilator, Icarus Verilog, KLayout and
Python 3 with pytest. Sign-off is the installed `signoff` command, which the project
requires and does not contain. Only a run of it that ends in SIGNOFF PASS at every
level counts as sign-off.

## Use

```
make ci                     # the test command: model tests, benches, mutants and coverage,
                            # the partition through placement with its checks, the early
                            # sign-off runs, and the project's checks that need no routed level
make signoff                # both levels to GDS, signoff run on each, then the project's checks
make caller-final           # partition to GDS, in build/caller
make euphonium-final        # top level to GDS, in build/euphonium (after the partition's views)
make eco                    # the two metal-stepping changes: benches, spare counts, reach
make NUM_CORES=8 ...        # threads of the checks; the flow's threads are fixed for each level
```

`build/` may be a link to a folder elsewhere. A flow stage runs again only when the
content of its inputs changes. The sign-off configuration and the project's checks
are described in `doc/signoff.rst`.
