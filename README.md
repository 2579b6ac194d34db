# Pontypool-FQU

Pontypool-FQU is the footprint coverage-mask query unit of the texture unit.
For each shader lane it takes a texture coordinate and its screen
derivatives, and returns the texel groups that the anisotropic footprint
touches as a 64-bit mask over an 8x8 window, with the window's anchor and the
mip level. It is built in ASAP7 for 943 ps (1.06 GHz) at SS, 0.63 V, 100 C,
as a hard macro of eight `fqu_tile` partitions, the `fqu_top` logic and six
SRAM macros, placed 96 times on the chip.

![Routed top level](runs/fqu_top_route.png)

The design is not signed off. The tile has SIGNOFF PASS (run
`tile-reroute`, repeated on its rebuilt layout). The top has been routed to
GDS three times. The latest, after its ECO stage, meets setup at SS and
misses hold by 7.8 ps at SS and 2.5 ps at FF on 17 endpoints, with 83 pins
over the slew limit (run `top-reroute`); its last full sign-off run, on the
database before the ECO, passed every other check. The open items are in
`signoff/pending`.

RTL freeze: declared at commit f79569a, the RTL of the routed top of run
`top-route`. From here an RTL change needs a reason from a report, a
review or a failing test.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock at SS, tile, placed | 943 ps, WNS >= -47 ps | +47.9 ps | `trial-placement`, bae4a02 |
| Core clock at SS, top, placed | 943 ps, WNS >= -47 ps | +16.4 ps | `top-placement`, 7dec9d1 |
| Sustained rate, p <= 4, 8 keys | 8.0 cycles a wave | 8.0 | bench `test=workload` |
| Sustained rate, p = 16 | 32.0 cycles a wave | 28.4 | bench `test=p16` |
| Tile cells | about 25,000 (50,000 locked) | 44,527 at synthesis | `tile-synthesis` |
| Top's own cells | about 18,000 (36,000 locked) | 34,173 at synthesis | `trial-placement` |
| Tile outline | 1:2, 56% at the floorplan | 79.4 x 158.8 um, 55.8% | `trial-placement` |
| Top die | about 275 x 325 um | 346.1 x 398.0 um | `trial-placement` |
| Tile setup at SS, routed | WNS >= 0 | +14.6 ps | `tile-reroute`, f938e4f |
| Tile hold at FF, routed | WNS >= 0 | +4.8 ps | `tile-reroute`, f938e4f |
| Top setup at SS, routed | WNS >= 0 | met after the ECO (sign-off timing), -2.9 ps in flat timing; -52.3 ps before it | `top-reroute`, fe3532d |
| Top hold at SS and FF | no violation | -7.8 ps SS, -2.5 ps FF, sign-off timing after the ECO | `top-reroute`, fe3532d |
| Top routing | no overflow, no router violation | 0 and 0 | `top-reroute`, fe3532d |
| SLVT share | at most 28% per level | tile 0%, top 0.6% | `tile-reroute`, `top-reroute` |
| Static IR drop | 0.5% tile, 2.5% top | tile 0.157%, top passes (sign-off, before the ECO) | `tile-first-signoff`, `top-reroute` |
| Tile power, workload | none set | 5.50 mW | `tile-reroute` |
| Top power, workload | none set | 75.9 mW, estimate (typical-only SRAM models), before the ECO | `top-reroute` |
| Sign-off | SIGNOFF PASS at both levels | tile PASS, top FAIL | `tile-reroute`, `top-reroute` |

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
Python 3, GNU make and the ASAP7 platform of OpenROAD-flow-scripts in
`$FLOW_HOME/platforms/asap7`. Sign-off is the installed `signoff` command,
which the project needs as a tool. Only its SIGNOFF PASS counts as signed
off.

## Use

| Command | Does |
|---|---|
| `make tile` | the tile from synthesis through routing, the ECO, GDS and views |
| `make top` | the top from synthesis through routing, the ECO and GDS, after the tile's views (14 threads; about 2 hours) |
| `make signoff` | both levels, `signoff run` on each, the own checks and the floorplan checks |
| `make own-checks` | flat timing, four-state reset simulation and scan shift on the final netlists |
| `make check-tile`, `make check-top` | floorplan and target check on a placed database |
| `tb/run_bench.sh` | all runs of the top-level bench in Verilator |
| `python3 model/test_model.py` | model self-test |
| `python3 model/gen_cases.py` | regenerates `tests/cases/` |
| `bash .ci/run` | the landing checks (the test command) |

`build/` holds every result. It may be a link to a cache folder, and `make`
rebuilds any stage whose inputs have changed in content.
