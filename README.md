# Pontypool-FQU

Pontypool-FQU is the footprint coverage-mask query unit of the texture unit.
For each shader lane it takes a texture coordinate and its screen
derivatives, and returns the texel groups that the anisotropic footprint
touches as a 64-bit mask over an 8x8 window, with the window's anchor and the
mip level. It is built in ASAP7 for 943 ps (1.06 GHz) at SS, 0.63 V, 100 C,
as a hard macro of eight `fqu_tile` partitions, the `fqu_top` logic and six
SRAM macros, placed 96 times on the chip.

![Routed top level, run top-enable-copy after its ECO](runs/fqu_top_top-enable-copy.png)

Release 1.0 is not made: the top is not signed off. The tile has SIGNOFF
PASS in its recorded run (27 checks) and in its release run (28 checks,
`signoff run signoff/fqu_tile.toml --release`), on the tile of run
`release-1.0` (commit 0d7deee), which run `top-enable-copy` keeps. The top
of run `top-enable-copy` (commit e2e6026) meets setup and hold after its
ECO: the merge slots' clock gates now get enable logic of their own ahead
of placement, which took the last setup miss (-20.2 ps at SS, the far
tiles' return valid into the gate copies' enables) away, and cells that
still failed on the extraction of the ECO's wires moved to SLVT. Its
recorded sign-off run passes 26 checks, DRC and LVS among them, and fails
electrical (slew at two scan enable buffers' inputs, 0.340 ns against
0.32 ns), levels (the tile's sign-off run is on an earlier stream of the
same tile GDS and was not repeated) and slack only on a pending row for
setup that no longer covered a failure, removed since (run record
`top-enable-copy`). Flat timing passes at SS in both modes and
misses hold at FF by 6.0 ps on the tiles' return data into the merge. The open items are in
`signoff/pending`.

RTL freeze: declared at commit f79569a. Since then the RTL changed twice
for a named reason: the register file's rotating allocation (0418807, a
review finding) and the order of the top's scan chains through the tiles
(0d7deee, the route stage's timing report).

## Targets and results

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Core clock at SS, tile, placed | 943 ps, WNS >= -47 ps | +47.9 ps | `trial-placement`, bae4a02 |
| Core clock at SS, top, placed | 943 ps, WNS >= -47 ps | +5.9 ps (density 0.45) | `top-enable-copy`, e2e6026 |
| Sustained rate, p <= 4, 8 keys | 8.0 cycles a wave | 8.0 | bench `test=workload`, `tile-closure` sign-off |
| Sustained rate, p = 16 | 32.0 cycles a wave | 28.4 | bench `test=p16`, `tile-closure` sign-off |
| Tile cells | about 25,000 (50,000 locked) | 44,342 at synthesis, 46,332 final | `release-1.0-attempt`, 0d7deee |
| Top's own cells | about 18,000 (36,000 locked) | 35,022 at synthesis (with 14 macros); 49,204 final after the ECO | `release-1.0-attempt`, 0d7deee; `top-enable-copy`, e2e6026 |
| Macro cells | none set | 419,860 (eight tiles of `release-1.0-attempt` and the top of `top-enable-copy`) | both |
| Tile outline | 1:2, 56% at the floorplan, die at most 12,700 um2 | 79.38 x 158.76 um, 55.6%, 12,602 um2 | `release-1.0-attempt`, 0d7deee |
| Top die | at most 139,200 um2 | 346.14 x 399.60 um, 138,318 um2 | `release-1.0-attempt`, 0d7deee |
| Tile setup at SS, routed | WNS >= 0 | +19.6 ps | `release-1.0-attempt`, 0d7deee |
| Tile hold at FF, routed | WNS >= 0 | +1.1 ps | `release-1.0-attempt`, 0d7deee |
| Top setup at SS, routed | WNS >= 0 | met after the ECO (sign-off slack check; the flow reads +14.8 ps); -20.5 ps before it | `top-enable-copy`, e2e6026 |
| Top hold at SS and FF | no violation | met (sign-off slack check after the ECO; the flow reads +16.4 ps SS, +2.0 ps FF) | `top-enable-copy`, e2e6026 |
| Top port registers' clock | within 47.15 ps of the registers' mean | -22.5 to +20.6 ps SS, -14.0 to +16.2 ps FF (flow, after the ECO); sign-off clocks check passes | `top-enable-copy`, e2e6026 |
| Top routing | no overflow, no router violation | 0 and 0; sign-off routing and LVS checks pass | `top-enable-copy`, e2e6026 |
| SLVT share | at most 28% per level | tile 0%, top 113 cells (0.2%) | `release-1.0-attempt`, `top-enable-copy` |
| Static IR drop | 0.5% tile, 2.5% top | tile 0.145%, top 2.313%, estimate (typical-only SRAM models) | `release-1.0-attempt`; `top-enable-copy`, e2e6026 |
| Tile power, workload | none set | 5.62 mW | `release-1.0-attempt`, 0d7deee |
| Top power, workload | none set | 120.4 mW with the eight tiles, estimate (typical-only SRAM models) | `release-1.0`, 307d9db |
| Sign-off | SIGNOFF PASS at both levels | tile PASS (recorded and release runs of `release-1.0`); top FAIL, 26 checks passed, failed electrical (two slews), levels (tile run on an earlier GDS stream) and slack only on a stale pending row | `top-enable-copy`, e2e6026 |

The tile's final count is 1,990 cells over its synthesis, from the scan
stitching, the clock tree and repair. Both levels are far over their
estimates; doc/plan.rst, section Sizes, gives the reasons.

`tb/run_rate.sh` measures the sustained rate on sets in which every lane
has exactly p probes (commit 7aad90f, the RTL of 0418807):

| p | Bound (cycles a wave) | Measured |
|---|---|---|
| 1, 2, 4 | 8 | 8.000 |
| 5 | 10 | 10.000 |
| 8 | 16 | 16.000 |
| 12 | 24 | 24.000 |
| 16 | 32 | 32.000 |

## Hand-off views

`make handoff` (also the last step of `make signoff`) writes, for each
level, into `build/handoff/LEVEL/`: the GDS of the database after the ECO,
the LEF abstract, Liberty at SS, TT and FF in functional and shift mode
(each written in a session with one corner loaded, without port drivers or
derates), the final netlist, the extracted parasitics (one set of
extraction rules stands for every corner), the SDC of every mode, pin and
clock reports, and a check of each view against its database at a sample
of ports. `build/handoff/manifest.json` names each file with its checksum,
the commit and the run. Views are built, never committed. The chip team's
notes are in doc/integration.rst. In this release attempt the views were
built for the tile only, since the top was not routed.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification (`plan.rst`), interface (`interface.rst`), review table (`design_review.rst`) |
| `rtl/` | SystemVerilog RTL, one module per file |
| `model/` | bit-exact reference model, its self-test and the case generator |
| `tests/cases/` | generated test cases |
| `tb/` | top-level testbench, unit benches, simulation models of the SRAM macros |
| `constraints/` | SDC by level and mode |
| `flow/` | Yosys and OpenROAD scripts, one per stage |
| `scripts/` | floorplan check and flow helpers |
| `signoff/` | sign-off configurations, locked limits and open items |
| `runs/` | run table, run records and layout pictures |

## Tools

The flow needs Yosys (with `read_slang`), OpenROAD, OpenSTA, Verilator,
Icarus Verilog (the four-state reset simulation), KLayout, Python 3, GNU
make and the ASAP7 platform of OpenROAD-flow-scripts in
`$FLOW_HOME/platforms/asap7`. Sign-off is the installed `signoff` command,
which the project needs as a tool. Only its SIGNOFF PASS counts as signed
off. Every package named in the requirements is used as named; none was
replaced.

## Use

| Command | Does |
|---|---|
| `make tile` | the tile from synthesis through routing, the ECO, GDS and views |
| `make top` | the top from synthesis through routing, the ECO and GDS, after the tile's views (12 threads; about 3 hours) |
| `make signoff` | both levels, a recorded `signoff run` on each (the tile's while the top is built), the own checks, the floorplan checks and the hand-off views; `SIGNOFF_RELEASE=1` adds a release run of each level |
| `make handoff` | the hand-off views of both levels from the databases after the ECO (`HANDOFF_RUN` names the run in the manifest) |
| `tb/run_rate.sh` | the sustained rate at p = 1, 2, 4, 5, 8, 12 and 16 |
| `make own-checks` | flat timing, four-state reset simulation and scan shift on the final netlists |
| `make check-tile`, `make check-top` | floorplan and target check on a placed database |
| `tb/run_bench.sh` | all runs of the top-level bench in Verilator |
| `python3 model/test_model.py` | model self-test |
| `python3 model/gen_cases.py` | regenerates `tests/cases/` |
| `bash .ci/run` | the landing checks (the test command) |

`build/` holds every result. It may be a link to a cache folder, and `make`
rebuilds any stage whose inputs have changed in content.
