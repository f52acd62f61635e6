# Euphonium-BC

Euphonium-BC is the two-dye base caller of the sequencing chip. For each subtile of up
to 1,024 clusters it fits a four-component bivariate Gaussian mixture to the corrected
red and green intensities by expectation-maximization, seeded with the subtile's
mixture from the previous cycle, and calls every cluster's base with a 6-bit quality.
It is built in ASAP7 at 1.0 GHz as eight hardened `caller` partitions around a top
level, `euphonium`, that holds the stream dispatcher, a shared four-lane solver, the
AXI4-Lite registers and the call outputs.

![euphonium after routing](runs/euphonium_route.png)

The picture shows the routed top level (run `euphonium-route-16`, the main line's flow since bf524a7): the eight partitions
in two rows with their pin edges toward the spine, the spine's cells between them
(the solver, the link hub, the dispatcher, the AXI slave and the registers), the plain
channels, the port wires up the middle channel, and the narrow west and south margins.

## After release 1.1

The project's build folder did not survive a change of machine, so every result of
this section was made again by `make` from the committed files (run record
`runs/singular_flag.rst`). No call of `make signoff` ran on this revision; its steps
ran as their own targets (`signoff-caller`, `signoff-euphonium`, `project-checks`,
`stepping-euphonium`, `stepping-signoff-euphonium`, `stepping-xor-caller`,
`stepping-xor-euphonium`). Both bases
rebuilt to their records: the partition to the figures of `caller-route-3` (54,437
cells synthesized, 58,755 cells and 8,294.8 um2 routed) and the top to those of
`euphonium-route-16` (28,604 cells synthesized, 38,482 cells and 5,405.8 um2 routed,
the ECO stages at setup +1.3 ps and hold +2.6 ps). Signed off again, `caller` ends
SIGNOFF PASS (28 checks) and `euphonium` SIGNOFF PASS (29 checks, setup +1.3 ps at SS,
hold +2.0 ps at FF), each with every figure of its row in `runs/signoff.csv`. The
partition's stepping on the rebuilt partition signs off (`make stepping-signoff-caller`:
SIGNOFF PASS, 28 checks) with every figure of `stepping-6`, and its layer XOR is empty.

**STATUS.SINGULAR.** The requirements set the singular-fit flag when the solver finds
a non-positive covariance determinant for any instance, and the solver computes the
determinant of every component, also of one that it keeps for zero weight. The
stepping of release 1.1 (`stepping-6`, made by `eco/singular_flag.patch` and
`eco/singular_flag.tcl` as they stand at b73139f) set the flag only for a component
kept for a non-positive determinant, so a zero-weight component with a negative
determinant left it clear: subtile 77 of the bench's `corner` run reads `STATUS` 0x4
on that RTL where 0xC is due. The patch, the model, the bench and the ECO script now
take the flag from the determinant test of every component (`doc/metal_stepping.rst`).
On the patched RTL the benches of both levels pass, and so do the top's mutants and
coverage. The patch needs 19 spare gates against the limit of 30 (`make eco`). The
top's stepping with the change is `stepping-8`: it takes 20 spares, routes in one
attempt to no violation, and its sign-off ends SIGNOFF PASS (29 checks: setup +1.1 ps at SS, hold +3.0 ps at FF,
equivalence to the patched RTL, frozen, goals with no cell added, removed, resized or
moved and 312 nets rerouted, drc on 522 windows, lvs, IR 1.36% at worst, 425.9 mW, the
patched benches with 21,219 cycles a subtile). Its layer XOR finds no difference on any
of its 17 front-end and middle-of-line layers. A
first layout, `stepping-7`, wired the subtractor's leading-bit QN about 70 um to the
set gate and missed setup at SS by 97.8 ps into lane 1's multiplier; the test of the
difference now stands beside the subtractor.

**Project checks.** `make project-checks` ran on the routed levels and failed on the
clock tree check alone. The top's floorplan check now runs among them, with a faulty
case (`make euphonium-floorplan-case`); its rule for `scan_in[0]` to `scan_in[3]`
follows the pin plan, which puts them at the channel between `u_caller0` and
`u_caller1`, beside their only loads. On the routed top the check passes and the case
fails on its planted faults. The clock tree check takes insertion and skew over the
register and SRAM sinks of both clocks together, because `clk` and `aclk` meet in
paths that are timed as synchronous: 696.9 ps and 153.7 ps, the figures that `clk`
gave alone, since `aclk`'s sinks (583.5 to 656.4 ps) lie within the range of `clk`'s
(543.2 to 696.9 ps); row `clock_tree` of `signoff/pending`. The other checks pass
with the figures of the call on b73139f. Flat timing and the clock check also ran on
the stepping of both levels: setup +1.1 ps and hold +1.1 ps in both modes, no pin over
its slew limit; the clock check fails there as well, at 697.1 ps and 153.8 ps.

## The call of `make signoff` on b73139f

One call of `make signoff` ran in a fresh clone of b73139f beside the checkout, with
`build/` linked to the project's build folder, from 19:10 to 22:00 (run records
`runs/euphonium_route_16.rst` for the bases, `runs/stepping_6.rst` for the stepping). It
took the bases as they stood: `caller-route-3` and `euphonium-route-16`, the top built by
`make euphonium` on the flow of bf524a7, in which global routing has no M3 in the south
row's channels, so that every channel run lies on M5 to M7. The RTL is frozen at
df4f131. The figures of the table below come from this call unless a figure names
another run; the bases' figures equal those of the call on 2e7928c, which ran on the
same databases.

**Signed off:** `caller` (SIGNOFF PASS, 28 checks) and `euphonium` (SIGNOFF PASS, 29
checks: setup +1.3 ps at SS, hold +2.0 ps at FF, electrical with no pin over its slew
limit at any corner, clocks, drc on 522 of the die's 2,607 windows, lvs, routing, equiv,
gatesim, ir 1.22% on VDD and 1.36% on VSS, power 425.9 mW with the eight partitions, the
benches, mutants and coverage among them); and both levels' metal stepping,
`caller_stepping` (SIGNOFF PASS, 28 checks) and `euphonium_stepping` (SIGNOFF PASS, 29
checks). It is the first call in which all four runs end SIGNOFF PASS. Each run recorded
its figures in `runs/signoff.csv`.

**The project's checks:** four-state, call latency (22 cycles on every call), both scan
shift checks (four chains of up to 12,069 flops at the top), flat timing (setup +1.3 ps,
hold +1.5 ps in both modes, no pin over its slew limit, none inside the partitions),
both layout checks and the gating case pass. The clock tree check fails (row
`clock_tree` of `signoff/pending`): `clk` insertion 696.9 ps against 595 ps and skew
153.7 ps against 100 ps, `aclk` insertion 656.4 ps. A later trial with SLVT clock trees
at both levels (`runs/euphonium_route_17.rst`, flow changes in
`runs/euphonium_route_17.patch`) reached 646.6 ps and 125.1 ps, with the partitions'
registers at 556.7 to 598.7 ps, but its routed top missed hold on the flow's own
extraction (−10.8 ps, on paths from the `scan_en` port) and had no sign-off, so the main
line keeps the flow of b73139f.

**The metal stepping in the call** (stepping lane, `stepping-6`): each level's change
took its spares (4 NOR2x1 in `caller`, 15 cells at the top), and each level routed in one
attempt to no violation. The top's stepping had stopped with DRT-1231 (no access point)
in every attempt since the call on 2e7928c. The cause, found on the base alone: the
router reads each routed net's pins again from its wires in every box of its first three
passes, and a wire end that the base's router left on a box edge on a pin's M2 shape,
with the pin's access point beyond that edge, stops it. Since b73139f the stepping
destroys the wires of such nets before its route (`eco/access_risk.tcl`: 33 nets in
`caller`, 25 at the top). `caller_stepping` SIGNOFF PASS (28 checks, setup +12.2 ps,
hold +1.1 ps; enables 316.8 to 334.1 ps); `euphonium_stepping` SIGNOFF PASS (29
checks: setup +1.2 ps at SS, hold +3.0 ps at FF, electrical 13 of 13, equiv to the
patched RTL, frozen, goals with no cell added, removed, resized or moved and 306 nets
rerouted, drc on 522 windows, lvs, ir 1.36%, power 425.9 mW, the patched benches with
21,219 cycles a subtile). The layer XOR of base and stepping GDS finds no difference on
any of its 17 front-end and middle-of-line layers at either level.

The call exited with an error for the clock tree check alone (`project-checks`). Release 1.1 is b73139f,
with the figures of this call: both levels signed off in both revisions, and the clock
tree check open, as it was in release 1.0.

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
flow (729a5d5 and 9c7a5c5); the RTL did not change. The figures of this section are
release 1.0's; those of the table below come from the call on b73139f.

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

**Between release 1.0 and the call on b73139f** two more calls of `make signoff` ran.
The call on 937630c (`euphonium-route-13`, `runs/euphonium_route_13.rst`): `caller`
SIGNOFF PASS, the top SIGNOFF OPEN on electrical and ir. The top was then built once more
as `euphonium-route-14` (`runs/euphonium_route_14.rst`: one pin over its slew limit, at
the end of a channel run that global routing put on M3), with the trial
`euphonium-route-15`, which was stopped at global routing, and as `euphonium-route-16`.
The call on 2e7928c (`runs/euphonium_route_16.rst`) signed off both base levels with the
figures of the table below, and its stepping lane stopped when the top's detailed
routing stopped with DRT-1231 (the cause and the change that mends it are above).

## Targets and results

Each figure names its run. The base column and the partition's stepping come from the
call of `make signoff` on b73139f (`caller-route-3`, `euphonium-route-16`,
`stepping-6`), whose figures the rebuilt bases and the partition's stepping repeat in
their own sign-off runs of this revision (section "After release 1.1"); the top's
stepping is `stepping-8`, from its own sign-off run, unless a figure names another run. The
stepping adds the accumulation floor in `caller` and the singular-fit flag at the top by
metal and via layers alone; its runs are named in each cell.

| target | limit | base | stepping |
|---|---|---|---|
| core clock, setup at SS with 5% OCV, and hold | 1.0 GHz; hold met at every corner | `caller` +11.1 ps setup, +1.5 ps hold at FF (`caller-route-3`); top +1.3 ps setup at SS, +2.0 ps hold at FF (`euphonium-route-16`) | `caller` +12.2 ps setup, +1.1 ps hold at FF (`stepping-6`); top +1.1 ps setup at SS, +3.0 ps hold at FF (`stepping-8`) |
| flat timing over both levels | met at SS and FF in both modes; no pin over its library's slew limit | setup +1.3 ps, hold +1.5 ps in both modes, +24.4 ps setup and +18.9 ps hold across the partitions' boundary; no pin over its slew limit, none inside the partitions (`euphonium-route-16` with `caller-route-3`) | setup +1.1 ps, hold +1.1 ps in both modes, +23.9 ps and +18.8 ps across the boundary; no pin over its slew limit (`stepping-8`, both levels) |
| subtile throughput | at most 21,500 cycles | 21,219 cycles (top bench `workload`, sign-off of `euphonium-route-16`) | 21,219 cycles (sign-off of `stepping-8`, on the patched benches) |
| call latency | fixed, at most 24 cycles | 22 cycles on every call (`make latency`) | not run on the stepping |
| partition utilization | 54% at the floorplan | 52.5% at the floorplan, 56.3% routed (`caller-route-3`) | unchanged: no instance moves |
| SLVT share | at most 25% of cells | 258 cells, 0.4% of `caller`'s (`caller-route-3`); 511 cells, 1.3% of the top's (`euphonium-route-16`) | unchanged |
| cells, `caller` | 26,000 planned, corrected to 54,437 at trial synthesis | 54,437 synthesized (48,839 without buffers and ties, against a sign-off bar of 78,000), 58,755 routed (`caller-route-3`) | unchanged; 4 spares take logic |
| cells, `euphonium` | 12,000 planned, corrected to 28,604 at trial synthesis | 28,604 synthesized (26,665 without buffers and ties, bar 36,000), 22,721 of them in the solver; 38,482 routed (`euphonium-route-16`) | unchanged; 20 spares take logic (`stepping-8`) |
| cells, eight partitions and the top | 220,000 planned, corrected to about 507,000 routed | 464,100 synthesized, 508,522 routed (`caller-route-3`, `euphonium-route-16`) | unchanged |
| die area | `caller` at most 26,100 um2, `euphonium` at most 258,800 um2 | 26,059.2 um2 (184.896 by 140.940 um), 257,559.1 um2 (780.624 by 329.940 um) (`caller-route-3`, `euphonium-route-16`) | unchanged |
| clock insertion delay | 595 ps with 5% derate | `caller` 263 ps inside (`caller-route-3`); flat over both levels clk 696.9 ps (missed; the partitions' registers alone reach 575.0 to 615.0 ps), aclk 656.4 ps at a lock-up latch (missed) (`euphonium-route-16`); over both clocks 696.9 ps (missed) | flat over both levels and both clocks 697.1 ps (missed) (`stepping-8`) |
| clock skew | 100 ps over the hierarchy | 34.0 ps inside each partition; flat over both levels clk 153.7 ps (missed; the top's registers 543.2 to 696.9 ps), aclk 72.9 ps (`euphonium-route-16`); over both clocks 153.7 ps (missed) | flat over both levels and both clocks 153.8 ps (missed) (`stepping-8`) |
| clock slew | 60 ps at TT | `caller` passes (`caller-route-3`); top passes (`euphonium-route-16`) | `caller` passes (`stepping-6`); top passes (`stepping-8`) |
| static IR drop | 1.5% per level | `caller` 0.30% (`caller-route-3`); top 1.22% on VDD, 1.36% on VSS with the partitions' power, supplies ideal at the top's M7 pins (`euphonium-route-16`) | `caller` 0.30% (`stepping-6`); top 1.22% on VDD, 1.36% on VSS (`stepping-8`) |
| power | no limit | `caller` 51.8 mW (`caller-route-3`); top 425.9 mW in all, the eight partitions included (`euphonium-route-16`) | `caller` 51.8 mW (`stepping-6`); top 425.9 mW in all (`stepping-8`) |
| spare cells, 20 um reach | 2% of each level | `caller` 2.95% of cell area, worst cell 14.1 um (`caller-route-3`); top 8.10% of cell area, worst cell 15.1 um (`euphonium-route-16`) | 4 of each partition's spare cells take logic (`stepping-6`) and 20 of the top's (`stepping-8`); the others stay on their ties |
| metal-stepping changes | at most 30 spare gates each, equivalent to the patched RTL, XOR of base and stepping empty on every front-end and middle-of-line layer | none in the base | accumulation floor 4 spare NOR2 cells, equivalent, XOR empty (`stepping-6`); singular-fit flag from every determinant 20 spare cells (AOI21x1 3, INVx1 4, NAND2x1 5, NOR2x1 2, OAI21x1 3, two of them as inverters, SDFHx1 3), equivalent, XOR empty (`stepping-8`) |
| accumulator clock-gate enables | at least 100 ps of setup slack for the stepping | 317.5 ps at SS on sign-off's parasitics (`caller-route-3`, `make enable-slack`) | 316.8 to 334.1 ps at SS on the stepping's sign-off parasitics (`stepping-6`, `make stepping-enable-slack`) |
| channels between partitions | at most 12 um | 10.8 um (`euphonium-route-16`) | unchanged |
| mutants and coverage | 85% of 30, 70% of 20; 90% lines and branches | pass at both levels in the call; release 1.0's run of the same RTL and benches gave `caller` 100%, 100%, top 30 of 30, 17 of 20, lines 99.8%, branches 98.9% | the stepping benches: `corner` and `status_clear` on the patched RTL and the final netlists |
| DRC, LVS | no class beyond a stock block's | `caller` clean (`caller-route-3`); top passes sign-off's drc (its deck on 522 of the die's 2,607 windows), routing and lvs (`euphonium-route-16`) | `caller` passes drc and lvs (`stepping-6`); top passes drc (522 of 2,607 windows), routing and lvs (`stepping-8`); no cell added, removed, resized or moved at either level |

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
