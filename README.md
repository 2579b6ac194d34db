# Pontypool-FQU

Pontypool-FQU is the footprint coverage-mask query unit of the texture unit.
For each shader lane it takes a texture coordinate and its screen
derivatives, and returns the texel groups that the anisotropic footprint
touches as a 64-bit mask over an 8x8 window, with the window's anchor and the
mip level. It is built in ASAP7 for 943 ps (1.06 GHz) at SS, 0.63 V, 100 C,
as a hard macro of eight `fqu_tile` partitions, the `fqu_top` logic and six
SRAM macros, placed 96 times on the chip.

![Routed top level, run top-east-pair, build P2](runs/fqu_top_top-east-pair.png)

Release 1.0 is run `release-1.0-repair` at commit 7723428: both levels are
signed off. One `make signoff SIGNOFF_RELEASE=1` (3 h 8 min) gave SIGNOFF
PASS for `fqu_tile` in its recorded (27 checks) and release (28) runs and
for `fqu_top` in its recorded (29) and release (30) runs, passed flat timing
in both modes at SS and FF, the four-state reset simulation (94 checks), the
scan shift (18) and the floorplan checks, and built the hand-off views with
their manifest. Release 1.0 has three known faults:

- Its level selection takes the four bits below Lmaj's leading one as the
  fraction of log2 Lmaj, which is up to an eighth of a level low, so it
  selects a level one lower than the specification on about 1% of random
  lanes. The RTL, model, cases and bench now use the exact truncated log2
  (cdc36c9).
- Its top IR figure (2.317%) comes from an analysis that fed every M9 strap
  as an ideal source. Sign-off now feeds the top from bumps at a 50 um
  pitch, as the plan states (b87c805); the top of build P2 of run
  `top-east-pair` reads 1.82% so.
- It does not rebuild from its commit: a second build from an empty folder
  repeated the tile and the top through its power grid, but its placement
  differed and its top missed port skew and hold (runs/top-rebuild.rst).

Both levels are signed off on the current RTL, in separate builds and
not yet in one release run. Run
`level-log2` (runs/level-log2.rst) built the tile at cdc36c9 and again at
490fa51 on the fixed outline of 79.38 x 158.76 um (SIGNOFF PASS, 27 checks,
setup +5.5 ps at SS, hold +6.3 ps at FF, IR 0.167%); the same tile signed
off with equal figures three more times in runs `top-record-loop` and
`top-east-pair`. The top's misses on the current RTL came from the merge's
record loop, which spread round the east SRAM pair, and from clock nets
that global routing took round the SRAMs. Run `top-record-loop`
(runs/top-record-loop.rst) packs the loop's logic between the east register
file and the east SRAM pair after global placement, and routes globally by
resistance; its detailed routing did not converge with that part of the
band filled to 60 to 88%. Run `top-east-pair` (runs/top-east-pair.rst)
moves the east SRAM pair 20.25 um east, which widens that part from 33.7 to
54.0 um. Its build P1 (6f96342) was the first top routed on the current
RTL; its sign-off run failed hold at FF (two endpoints, -5.4 ps), one pin
2.7 ps over the slew limit, and IR (2.94% on VSS at the east register file
against the top's 2.5% share). Build P2 (86358fd) gives the register files
M5 straps of their own and adds a last ECO session for what the flavour
session leaves: SIGNOFF PASS fqu_top (29 checks), setup +2.1 ps at SS,
hold +5.5 ps at FF, IR 1.82% on VSS and 1.46% on VDD from bumps at 50 um,
0.67% SLVT; the own checks, the floorplan, SLVT and bump checks and the
hand-off views passed or were built on it. P2 was built by `make top` in a
second checkout of 86358fd and its sign-off run and checks were started by
hand there, not by one `make signoff`; no release run was made.

The run records in runs/ hold the history of the builds and their causes.
RTL freeze was declared at commit f79569a. Since then the RTL changed four
times for a named reason: the register file's rotating allocation
(0418807), the order of the top's scan chains through the tiles (0d7deee),
the merge's return register stage (8b2d05e) and the exact truncated log2
(cdc36c9). The sustained rate is unchanged by all four.

## Targets and results

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Core clock at SS, tile, placed | 943 ps, WNS >= -47 ps | +47.9 ps | `trial-placement`, bae4a02 |
| Core clock at SS, top, placed | 943 ps, WNS >= -47 ps | +8.2 ps (density 0.45); -3.2 ps with the exact log2, the record loop packed and the east SRAM pair moved | `release-1.0-clean`, 2e04fc7; `top-east-pair` P2, 86358fd |
| Sustained rate, p <= 4, 8 keys | 8.0 cycles a wave | 8.0 | bench `test=workload`, `tile-closure` sign-off |
| Sustained rate, p = 16 | 32.0 cycles a wave | 28.4 | bench `test=p16`, `tile-closure` sign-off |
| Tile cells | about 25,000 (50,000 locked) | 44,342 at synthesis, 46,332 final (release 1.0); 44,218 at synthesis, 46,607 final with the exact log2 | `release-1.0-clean`, 2e04fc7; `level-log2` L2, 490fa51 |
| Top's own cells | about 18,000 (36,000 locked) | 35,022 at synthesis (with 14 macros), 51,687 final after the ECO (release 1.0); 36,647 at synthesis (sign-off's count), 55,803 final with the exact log2 | `release-1.0-clean`, 2e04fc7; `top-east-pair` P2, 86358fd |
| Macro cells | none set | 422,343 (eight tiles and the top) | `release-1.0-clean`, 2e04fc7 |
| Tile outline | 1:2, 56% at the floorplan, die at most 12,700 um2 | 79.38 x 158.76 um, 12,602 um2, now fixed; 55.6% (release 1.0), 55.4% with the exact log2 | `release-1.0-clean`, 2e04fc7; 490fa51 |
| Top die | at most 139,200 um2 | 346.14 x 399.60 um, 138,318 um2 (release 1.0); 346.14 x 401.76 um, 139,065 um2 on the fixed tile outline | `release-1.0-clean`, 2e04fc7; `top-east-pair` P2, 86358fd |
| Tile setup at SS, routed | WNS >= 0 | +19.6 ps (flow and sign-off) | flow `release-1.0-clean`, 2e04fc7; sign-off `release-1.0-repair`, 7723428 |
| Tile hold at FF, routed | WNS >= 0 | +6.1 ps (3 cells moved to a slower flavour in the ECO; flow and sign-off) | flow `release-1.0-clean`, 2e04fc7; sign-off `release-1.0-repair`, 7723428 |
| Top setup at SS, routed | WNS >= 0 | +5.8 ps after the ECO (release 1.0); +2.1 ps after the ECO with the exact log2 (sign-off +2.105 ps and flow), -41.9 ps before it | `release-1.0-repair`, 7723428; `top-east-pair` P2, 86358fd |
| Top hold at SS and FF | no violation | +6.3 ps at FF (release 1.0, sign-off); +5.5 ps at FF (sign-off +5.528 ps and flow, both modes), +14.1 ps at SS (flow); flat timing hold +17.5 ps at SS and +5.3 ps at FF (functional), +10.7 ps at FF (shift) | `release-1.0-repair`, 7723428; `top-east-pair` P2, 86358fd |
| Top port registers' clock | within 47.15 ps of the registers' mean | -26.0 to +15.3 ps SS, -15.9 to +13.4 ps FF (flow, after the ECO); sign-off clocks check passes | `top-east-pair` P2, 86358fd |
| Top routing | no overflow, no router violation | 0 and 0 in the flow (route stage converged in seven passes); router's check 0 standing markers; sign-off routing and DRC pass | `top-east-pair` P2, 86358fd |
| SLVT share | at most 28% per level, on each level's database after the ECO | tile 0 of 46,592 cells (L2) by `check_slvt`; top 372 of 55,659 cells, 0.67% | `level-log2` L2, 490fa51; `top-east-pair` P2, 86358fd |
| Static IR drop | 0.5% tile, 2.5% top | tile 0.167% (own pins); top 1.82% VSS, 1.46% VDD from bumps at 50 um, estimate (typical-only SRAM models); 2.94% in build P1 before the register files' M5 straps | tile `level-log2` L2, 490fa51; top `top-east-pair` P2, 86358fd |
| Tile power, workload | none set | 5.62 mW | `release-1.0-repair`, 7723428 |
| Top power, workload | none set | 125.6 mW with the eight tiles, estimate (typical-only SRAM models) | `top-east-pair` P2, 86358fd |
| Sign-off | SIGNOFF PASS at both levels | release 1.0: tile PASS (recorded 27 checks, release 28), top PASS (recorded 29, release 30). Current RTL: tile PASS (recorded 27), top PASS (recorded 29), in separate builds; no release run | `release-1.0-repair`, 7723428; `level-log2` L2, 490fa51, again in `top-east-pair`; `top-east-pair` P2, 86358fd |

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
notes are in doc/integration.rst, whose hand-off tables come from the
views of run `release-1.0-repair`. The FF views move each clock-to-output
table to the database's earliest arrival at the SDC's 5 fF port load, so
that output hold reads as the database has it; the SS and TT views keep the
latest arrival, and their output hold is optimistic.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification (`plan.rst`), interface (`interface.rst`), review table (`design_review.rst`) |
| `rtl/` | SystemVerilog RTL, one module per file |
| `model/` | bit-exact reference model, its self-test and the case generator |
| `tests/cases/` | test cases: generated ones name their generator, the rest are hand-written |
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
| `make tile` | the tile from synthesis through routing, the ECO, GDS, views and the router's check over the whole die |
| `make top` | the top from synthesis through routing, the ECO, GDS and the router's check over the whole die, after the tile's views (12 threads; about 3 hours) |
| `make signoff` | both levels, a recorded `signoff run` on each (the tile's while the top is built), the own checks, the floorplan, SLVT and bump checks and the hand-off views; `SIGNOFF_RELEASE=1` adds a release run of each level |
| `make handoff` | the hand-off views of both levels from the databases after the ECO (`HANDOFF_RUN` names the run in the manifest) |
| `tb/run_rate.sh` | the sustained rate at p = 1, 2, 4, 5, 8, 12 and 16 |
| `make own-checks` | flat timing, four-state reset simulation and scan shift on the final netlists |
| `tests/bad_inputs.sh` | the own checks and the router check on damaged inputs, each of which must fail |
| `make check-tile`, `make check-top` | floorplan and scan check on a placed database |
| `make check-slvt-tile`, `make check-slvt-top` | SLVT share of the level's own cells (class CORE, without fill, taps, ties and macros) on the database after the ECO, at most 28% |
| `make check-bumps` | the top's bump feed points (`signoff/fqu_top.bumps.toml`, written by `scripts/bump_sources.tcl`) equal those of the built power grid |
| `tb/run_bench.sh` | all runs of the top-level bench in Verilator |
| `python3 model/test_model.py` | model self-test |
| `python3 model/gen_cases.py` | regenerates `tests/cases/` |
| `bash .ci/run` | the landing checks (the test command) |

`build/` holds every result. It may be a link to a cache folder, and `make`
rebuilds any stage whose inputs have changed in content.
