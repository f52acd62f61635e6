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

**Status: not signed off.** The RTL is frozen at commit df4f131; the figures below
come from the flow at commit d5273f8. Both levels are taken from the RTL to GDS by
`make signoff`, with an ECO stage after routing at each level. The partition passes
sign-off (SIGNOFF PASS, run `caller-route-3`), and so does its metal stepping with the
accumulation floor (SIGNOFF PASS, run `stepping-1`). The top level is routed without
violations and has a GDS (run `euphonium-route-9`, shown below). Its sign-off fails on
three checks alone: setup on the AXI read data path (−87.9 ps at SS, met at TT and
FF), clock slew and port skew on a few registers, and data slew at two channel
buffers; its levels check passed once the partition's sign-off had been repeated on
the partition's regenerated GDS. Hold is met at every corner. Equiv, rtl, gatesim, power, ir, routing, drc
and lvs pass, and every scan chain of both levels shifts. The clock insertion limit
is out of reach of this trunk and the partition's own latency, and the flat checks
over both levels fail with it. The top's metal stepping was made on a copy of
`euphonium-route-6`, not yet on the flow's current top, and `make signoff` does not yet
sign off the steppings. Release 1.0
is not marked, since the top is not signed off. What is open is listed in
`signoff/pending`, each with its figure and cause.

![euphonium after routing](runs/euphonium_route.png)

The picture shows the routed top (run `euphonium-route-9`): the eight partitions in two
rows with their pin edges toward the spine, the spine's cells between them, the plain
channels, and the narrow west and south margins.

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| core clock, setup at SS with 5% OCV | 1.0 GHz | `caller` +11.1 ps, hold +1.5 ps at FF, sign-off; top −87.9 ps setup at SS (AXI read data, 11 endpoints), +39.1 ps at TT, hold +3.2 ps at FF, sign-off; flat over both levels −87.9 ps setup (the same AXI path), hold +0.3 ps, partitions' worst +19.7 ps (missed) | `caller-route-3`, `euphonium-route-9` |
| subtile throughput | at most 21,500 cycles | 21,219 cycles | top bench `workload` |
| call latency | fixed, at most 24 cycles | 22 cycles on every call | `make latency` |
| partition utilization | 54% at the floorplan | 52.5% at the floorplan, 56.3% routed | `caller-route-3` |
| SLVT share | at most 25% of cells | 0.4% of `caller`'s cells, 2.9% of the top's, routed | `caller-route-3`, `euphonium-route-9` |
| cells, `caller` | 26,000 planned, corrected to 54,437 at trial synthesis | 54,437 synthesized (48,839 without buffers and ties, against a sign-off bar of 78,000), 58,755 routed | `caller-route-3` |
| cells, `euphonium` | 12,000 planned, corrected to 28,604 at trial synthesis | 28,604 synthesized (26,665 without buffers and ties, bar 36,000), 22,721 of them in the solver; 37,056 routed | `euphonium-route-9` |
| cells, eight partitions and the top | 220,000 planned, corrected to about 507,000 routed | 464,100 synthesized, 507,096 routed | `caller-route-3`, `euphonium-route-9` |
| die area | `caller` at most 26,100 um2, `euphonium` at most 258,800 um2 | 26,059.2 um2 (184.896 by 140.940 um), 257,559.1 um2 (780.624 by 329.940 um) | `caller-route-3`, `euphonium-route-9` |
| clock insertion delay | 595 ps with 5% derate | `caller` 263 ps inside; flat over both levels clk 674.9 ps, aclk 678.8 ps (missed; the partitions' registers alone reach 616.0 ps) | `caller-route-3`, `euphonium-route-9` |
| clock skew | 100 ps over the hierarchy | 33 ps inside `caller`; flat over both levels clk 126.6 ps (missed; the top's registers 548.3 to 674.9 ps, the partitions' 577.1 to 616.0 ps), aclk 66.0 ps | `caller-route-3`, `euphonium-route-9` |
| static IR drop | 1.5% per level | `caller` 0.30%; top 1.22% on VDD, 1.36% on VSS with the partitions' power (sign-off's ir check, supplies ideal at the top's M7 pins) | `caller-route-3`, `euphonium-route-9` |
| power | no limit | `caller` 51.8 mW; top 425.4 mW in all, the eight partitions included | `caller-route-3`, `euphonium-route-9` |
| spare cells, 20 um reach | 2% of each level | `caller` 2.95% of cell area, worst cell 14.1 um; top 8.44% of cell area, worst cell 15.1 um | `caller-route-3`, `euphonium-route-9` |
| metal-stepping changes | at most 30 spare gates each | accumulation floor 4 spare NOR2 cells in the routed partition, SIGNOFF PASS; singular-fit flag 15 spare cells on a copy of `euphonium-route-6`, equivalent to its patched RTL, failing only the base's own slack, clocks and electrical misses | `stepping-1` |
| accumulator clock-gate enables | at least 100 ps of setup slack for the stepping | 317.5 ps at SS on sign-off's parasitics | `caller-route-3`, `make enable-slack` |
| channels between partitions | at most 12 um | 10.8 um | `euphonium-route-9` |
| mutants and coverage | 85% of 30, 70% of 20; 90% lines and branches | `caller` 100%, 100%; top 30 of 30, 17 of 20; lines 99.8%, branches 98.9% | `signoff --only mutants,coverage` |
| DRC, LVS | no class beyond a stock block's | `caller` clean; top passes sign-off's drc (its deck on 522 of the die's 2,607 windows) and routing, and lvs | `caller-route-3`, `euphonium-route-9` |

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
| `eco/` | the two metal-stepping changes as patches, their ECO scripts on the routed databases, and the spare-cell counts |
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
make stepping               # both changes as ECOs on the routed levels (see doc/metal_stepping.rst)
make stepping-xor           # front-end and middle-of-line layers of base and stepping GDS, which must not differ
make views                  # hand-off views of each level and revision into build/views
make NUM_CORES=8 ...        # threads of the checks; the flow's threads are fixed for each level
```

`build/` may be a link to a folder elsewhere. A flow stage runs again only when the
content of its inputs changes. The sign-off configuration and the project's checks
are described in `doc/signoff.rst`.
