# Euphonium-BC

Euphonium-BC is the two-dye base caller of the sequencing chip. For each subtile of up
to 1,024 clusters it fits a four-component bivariate Gaussian mixture to the corrected
red and green intensities by expectation-maximization, seeded with the subtile's
mixture from the previous cycle, and calls every cluster's base with a 6-bit quality.
It is built in ASAP7 at 1.0 GHz as eight hardened `caller` partitions around a top
level, `euphonium`, that holds the stream dispatcher, a shared four-lane solver, the
AXI4-Lite registers and the call outputs.

![euphonium after routing](runs/euphonium_route.png)

The picture shows the routed top level (run `euphonium-route-14`, the main line's flow since 705795f): the eight partitions
in two rows with their pin edges toward the spine, the spine's cells between them
(the solver, the link hub, the dispatcher, the AXI slave and the registers), the plain
channels, the port wires up the middle channel, and the narrow west and south margins.

## Release 1.0

Release 1.0 is commit 9329f65. Its figures come from one call of `make signoff` in a
fresh clone of that commit, with `build/` linked to the project's build folder, so that
the flow stages whose inputs had not changed were taken as they stood and the rest ran
again (run record `runs/euphonium_route_11.rst`). The RTL is frozen at df4f131. The
partition's database is that of `caller-route-3`; the top's is `euphonium-route-11`,
the routing of `euphonium-route-10` with the top's own ECO step; the metal stepping of
both levels is `stepping-3`. Every figure below names its run, and those named
`caller-route-3`, `euphonium-route-11` and `stepping-3` come from that call, which
signed off, checked and XORed both revisions of both levels in two lanes in 3 hours
10 minutes, and exited with an error for the project's checks (below). After 9329f65
the project's flat timing and scan shift checks changed (cfc84c7), and then the top's
flow (729a5d5 and 9c7a5c5, below); the RTL did not change. The figures of this
section and of the table below are release 1.0's.

**Signed off:** `caller`, base and stepping (SIGNOFF PASS, 28 checks each).

**Not signed off:** `euphonium`, base and stepping. The base's sign-off ends SIGNOFF
OPEN on two checks, each a row of `signoff/pending` with its figure and cause: clock
slew up to 72.9 ps at TT on 10 of 4,884 clock pins against 60 ps, and data slew up to
0.369 ns at SS on 19 pins against 0.32 ns, most of them channel buffers' inputs at the
far end of a 141 um run. Setup and hold are met at every corner in both modes (+6.6 ps
setup at SS, +1.4 ps hold at FF), and the other 27 checks pass (drc, lvs, routing,
equiv, gatesim, power, ir and levels among them). The stepping's run ends
SIGNOFF OPEN on the same two checks at the same pins, with setup and hold met (+7.6 ps
setup at SS, +1.5 ps hold at FF), and passes equivalence to its patched RTL, the
frozen base, the goals (no cell added, removed, resized or moved), the patched benches
on the RTL and both netlists, drc, lvs and levels. Of the project's
checks over both levels, flat timing, four-state, latency, the partition's scan shift
and the layout checks pass; the clock tree check fails on `clk` (insertion 707.4 ps
against 595 ps, skew 157.6 ps against 100 ps), as the partition's own latency and the
trunk to its pin already exceed the insertion limit. The top's scan shift check failed
in that call without a verdict: the C++ compiler crashed (bus error in `cc1plus`)
while building the simulation beside the other lanes' runs. Run again on its own after the call, on the same netlists
(`make euphonium-scan-shift`), it passes: four chains of up to 12,069 flops shift exactly.

**After release 1.0.** Flat timing now also reads slew against the libraries' limits
over the whole hierarchy (cfc84c7). Run by `make flat-timing` on release 1.0's routed
levels, it fails: 263 pins over their limit at SS, 244 of them inside the partitions,
behind data inputs that the top drove from buffers up to 200 um away (worst 1,165.8 ps
against 320 ps), which neither level's sign-off saw. The scan shift check now builds
once more with one job when the compiler dies on a signal (`make scan-shift-crash-case`
plants such a crash).

**The call of `make signoff` on 937630c** (`runs/euphonium_route_13.rst`), in a fresh
clone with `build/` linked to the project's build folder, took the bases as they stood
(`caller-route-3`, `euphonium-route-13`) and ran for 1 hour 50 minutes. `caller`: SIGNOFF
PASS (27 checks). `euphonium`: SIGNOFF OPEN, 26 checks pass (setup +7.2 ps at SS, hold
+1.9 ps at FF, clocks, drc, lvs, equiv, gatesim, power 425.9 mW among them), open
electrical (`u_link_hub/place12519/A`, 0.327 ns against 0.32 ns at SS) and ir (1.89% on
VSS against 1.5%). Both runs recorded their figures in `runs/signoff.csv`. The clone lay
outside the checkout's folder, so sign-off's lock check read not applicable there; run in
the checkout on the same limits, it passes at both levels. Of the project's checks,
four-state, latency, both scan shift checks, both layout checks and the gating case pass;
flat timing and the clock check fail as before. The top's metal stepping stopped: its
change found no free AOI21x1 within 20 um of `u_registers/status[2]` on this placement,
and the layer XOR then compared the top's GDS with `stepping-3`'s, which the failed step
had left (9 of 17 layers differ). The change and the stepping target are mended since
(44125d7, 9189e70); the stepping has not run through with them. No release comes from
this call.

**The main line's top since 705795f** is `euphonium-route-14`
(`runs/euphonium_route_14.rst`), built by `make euphonium` with `caller-route-3` on the
flow of 705795f: the grid's halo above and below the partitions is half a row less than
the rows', so that the spine's edge rails have their vias; a buffer stands beside each
partition scan output; and after the timing repair at global routing, long nets' drivers
go up a size while the estimate reads their slew over 192 ps. A run of the top's
sign-off on it (not a call of `make signoff`) passes slack (+5.0 ps setup at SS, +2.2 ps
hold at FF), clocks, drc, lvs, routing, equiv, gatesim and the benches, and keeps
electrical open on one pin: `channel_buffer_270/A`, 0.3455 ns at SS, at the far end of
a channel run that global routing put on M3 (row `euphonium*:electrical`). Its ir, levels
and power checks, run again beside the partition's sign-off run (the first run's build
folder had none), pass: 1.22% on VDD and 1.36% on VSS, 425.9 mW in all; the pending row
`euphonium*:ir` is removed. Flat timing
on it meets setup (+5.0 ps, +7.4 ps across the partitions' boundary) and hold (+1.5 ps),
and misses only at the same pin (row `flat_timing`). The flat clock check misses as
before: `clk` 707.3 ps and skew 159.4 ps, `aclk` 643.1 ps (row `clock_tree`). No call of
`make signoff` has run on this flow, so no release comes from it. The metal stepping on
it (`stepping-4`, run with the stepping targets, not in a call of `make signoff`) goes
through with the mended change: the top's flag takes 15 spare gates, both layer XORs are
empty (17 layers), `caller_stepping` ends SIGNOFF PASS (28 checks) and
`euphonium_stepping` SIGNOFF OPEN with 28 checks passed (equiv, frozen, goals, drc, lvs
among them; setup +4.3 ps, hold +2.9 ps) and the base's one electrical pin open. Three global-route stages of a
further pass, `euphonium-route-15`, which sized up the channel runs' drivers too, were
judged and stopped (`runs/euphonium_route_15.patch`).

## Targets and results

Each figure names its run. The base is release 1.0's first revision; the stepping adds
the accumulation floor in `caller` and the singular-fit flag at the top by metal and via
layers alone.

| target | limit | base | stepping |
|---|---|---|---|
| core clock, setup at SS with 5% OCV, and hold | 1.0 GHz; hold met at every corner | `caller` +11.1 ps setup, +1.5 ps hold at FF (`caller-route-3`, sign-off); top +6.6 ps setup at SS, +150.2 at TT, +183.6 at FF; hold +1.4 ps at FF, +11.6 at SS, +7.7 at TT (`euphonium-route-11`, sign-off; hold −1.8 ps at FF in `euphonium-route-10`) | `caller` +12.0 ps setup, +1.1 ps hold (`stepping-3`, sign-off); top +7.6 ps setup at SS, +150.2 at TT, +182.6 at FF; hold +1.5 ps at FF, +11.4 at SS, +7.6 at TT (`stepping-3`, sign-off) |
| flat timing over both levels | met at SS and FF in both modes; no pin over its library's slew limit | setup +6.6 ps, hold +1.5 ps in both modes (`euphonium-route-11` with `caller-route-3`); slew, read since cfc84c7 (`make flat-timing` on the same levels, after the call): 263 pins over at SS, 244 inside the partitions, worst 1,165.8 ps against 320 ps (missed) | not run on the stepping |
| subtile throughput | at most 21,500 cycles | 21,219 cycles (top bench `workload`, sign-off of `euphonium-route-11`) | 21,219 cycles (sign-off of `stepping-3`, on the patched benches) |
| call latency | fixed, at most 24 cycles | 22 cycles on every call (`make latency`, in `make signoff` of release 1.0) | not run on the stepping |
| partition utilization | 54% at the floorplan | 52.5% at the floorplan, 56.3% routed (`caller-route-3`) | unchanged: no instance moves |
| SLVT share | at most 25% of cells | 0.4% of `caller`'s cells (`caller-route-3`), 1.9% of the top's (`euphonium-route-11`: 713 cells, 23 more after its ECO step) | unchanged |
| cells, `caller` | 26,000 planned, corrected to 54,437 at trial synthesis | 54,437 synthesized (48,839 without buffers and ties, against a sign-off bar of 78,000), 58,755 routed (`caller-route-3`) | unchanged; 4 spares take logic |
| cells, `euphonium` | 12,000 planned, corrected to 28,604 at trial synthesis | 28,604 synthesized (26,665 without buffers and ties, bar 36,000), 22,721 of them in the solver; 37,518 routed (`euphonium-route-11`) | unchanged; 15 spares take logic |
| cells, eight partitions and the top | 220,000 planned, corrected to about 507,000 routed | 464,100 synthesized, 507,558 routed (`caller-route-3`, `euphonium-route-11`) | unchanged |
| die area | `caller` at most 26,100 um2, `euphonium` at most 258,800 um2 | 26,059.2 um2 (184.896 by 140.940 um), 257,559.1 um2 (780.624 by 329.940 um) (`caller-route-3`, `euphonium-route-11`) | unchanged |
| clock insertion delay | 595 ps with 5% derate | `caller` 263 ps inside; flat over both levels clk 707.4 ps (missed; the partitions' registers alone reach 618.5 ps), aclk 585.0 ps (`euphonium-route-11`) | not run on the stepping |
| clock skew | 100 ps over the hierarchy | 33 ps inside `caller`; flat over both levels clk 157.6 ps (missed; the top's registers 549.8 to 707.4 ps, the partitions' 580.9 to 618.5 ps), aclk 39.5 ps (`euphonium-route-11`) | not run on the stepping |
| clock slew | 60 ps at TT | `caller` passes (`caller-route-3`); top 72.9 ps on 10 of 4,884 clock pins (missed; `euphonium-route-11`) | `caller` passes (`stepping-3`); top 72.9 ps on the base's 10 pins (missed; `stepping-3`) |
| static IR drop | 1.5% per level | `caller` 0.30% (`caller-route-3`); top 1.22% on VDD, 1.36% on VSS with the partitions' power, supplies ideal at the top's M7 pins (`euphonium-route-11`) | `caller` 0.30% (`stepping-3`); top 1.22% on VDD, 1.36% on VSS (`stepping-3`) |
| power | no limit | `caller` 51.8 mW (`caller-route-3`); top 425.7 mW in all, the eight partitions included (`euphonium-route-11`) | `caller` 51.8 mW (`stepping-3`); top 425.7 mW in all (`stepping-3`) |
| spare cells, 20 um reach | 2% of each level | `caller` 2.95% of cell area, worst cell 14.1 um (`caller-route-3`); top 8.26% of cell area, worst cell 15.2 um (`euphonium-route-11`) | 4 of each partition's spare cells and 15 of the top's take logic (`stepping-3`); the others stay on their ties |
| metal-stepping changes | at most 30 spare gates each, equivalent to the patched RTL, XOR of base and stepping empty on every front-end and middle-of-line layer | none in the base | accumulation floor 4 spare NOR2 cells, equivalent, XOR empty; singular-fit flag 15 spare cells (AOI21x1 4, INVx1 4, NOR2x1 3, NAND2x1 2, SDFHx1 2), equivalent, XOR empty (`stepping-3`) |
| accumulator clock-gate enables | at least 100 ps of setup slack for the stepping | 317.5 ps at SS on sign-off's parasitics (`caller-route-3`, `make enable-slack`) | 316.8 to 334.1 ps at SS on the stepping's sign-off parasitics (`stepping-3`, `make stepping-enable-slack`) |
| channels between partitions | at most 12 um | 10.8 um (`euphonium-route-11`) | unchanged |
| mutants and coverage | 85% of 30, 70% of 20; 90% lines and branches | `caller` 100%, 100%; top 30 of 30, 17 of 20; lines 99.8%, branches 98.9% (sign-off of `caller-route-3`, `euphonium-route-11`) | the stepping benches: `corner` and `status_clear` on the patched RTL and the final netlists |
| DRC, LVS | no class beyond a stock block's | `caller` clean (`caller-route-3`); top passes sign-off's drc (its deck on 522 of the die's 2,607 windows), routing and lvs (`euphonium-route-11`) | `caller` passes drc and lvs; top passes drc (522 of 2,607 windows), routing and lvs, with no cell added, removed, resized or moved and the 32 touched nets routed again (`stepping-3`) |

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
make signoff                # both revisions of both levels to GDS, ECOs included: signoff run on
                            # each, the project's checks, the stepping's spare counts and layer XOR,
                            # in two lanes on 7 and 8 threads (logs in build/logs/signoff-*.log)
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
