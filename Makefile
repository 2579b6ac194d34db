# Thread counts are fixed, so that a stage repeats exactly. The top's
# detailed routing is the longest step, and takes twelve, which leaves
# three for the tile's sign-off run while the top is built.
FLOW_THREADS ?= 8
TOP_THREADS ?= 12
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

YOSYS ?= yosys
OPENROAD ?= openroad

TILE := build/fqu_tile
TOP := build/fqu_top
VIEWS := $(TILE)/views/fqu_tile.lef $(TILE)/views/fqu_tile_ss.lib $(TILE)/views/fqu_tile_tt.lib $(TILE)/views/fqu_tile_ff.lib \
  $(TILE)/views/fqu_tile.v
PLATFORM_LEF = $(FLOW_HOME)/platforms/asap7/lef

# STAGE INPUTS
# Each stage hashes the content of what it reads. Helpers of a level are the
# files in flow/LEVEL/ other than the numbered stage scripts. The scripts
# that only the clock tree and later stages read, cts_* among the helpers,
# are left out of the earlier stages' inputs.
RTL = $(sort $(wildcard rtl/*.sv))
SYNTH_SCRIPTS = flow/common.tcl flow/synth.tcl $(wildcard flow/synth_*.tcl)
LATE_SCRIPTS = flow/scan_stitch.tcl flow/stage_report.tcl flow/write_layout.tcl
# Scripts that only the ECO stages read.
ECO_SCRIPTS = flow/slvt_swap.tcl flow/hold_flavour.tcl flow/eco_route.tcl flow/net_split.tcl
FLOW_SCRIPTS = $(filter-out flow/synth.tcl flow/synth_%.tcl flow/views.tcl flow/early_outputs.tcl flow/stream_gds.py flow/route_check.tcl $(ECO_SCRIPTS) $(LATE_SCRIPTS),$(wildcard flow/*.*))
helpers = $(filter-out $(wildcard flow/$(1)/[0-9]_*) $(wildcard flow/$(1)/cts_*),$(wildcard flow/$(1)/*))
constraints = $(sort $(wildcard constraints/$(1)/*.sdc))
stage_inputs = flow/$(1)/$(2).tcl $(FLOW_SCRIPTS) $(call helpers,$(1)) $(call constraints,$(1))
late_stage_inputs = $(call stage_inputs,$(1),$(2)) $(LATE_SCRIPTS) $(wildcard flow/$(1)/cts_*)

threads = $(if $(filter fqu_top,$(1)),$(TOP_THREADS),$(FLOW_THREADS))

# One OpenROAD stage: level, stage, input file.
define openroad_stage
	@echo "$(1) $(2)"
	@FLOW_LEVEL=$(1) FLOW_IN=$(3) FLOW_OUT=$@ FLOW_THREADS=$(call threads,$(1)) \
	  $(OPENROAD) -no_init -threads $(call threads,$(1)) -exit flow/$(1)/$(2).tcl \
	  > build/$(1)/$(2).log 2>&1 || { tail -n 30 build/$(1)/$(2).log; exit 1; }
endef

.DELETE_ON_ERROR:
.SECONDARY:
.PHONY: all tile top check-tile check-top check-slvt-tile check-slvt-top check-bumps signoff clean FORCE handoff
.PHONY: synth-tile floorplan-tile pdn-tile place-tile cts-tile route-tile finish-tile eco-tile views-tile
.PHONY: synth-top floorplan-top pdn-top place-top cts-top route-top finish-top eco-top

all: tile top

tile: finish-tile eco-tile views-tile route-check-tile
top: finish-top eco-top route-check-top

synth-tile: $(TILE)/1_synth.v
floorplan-tile: $(TILE)/2_floorplan.odb
pdn-tile: $(TILE)/3_pdn.odb
place-tile: $(TILE)/4_place.odb
cts-tile: $(TILE)/5_cts.odb
route-tile: $(TILE)/6_route.odb
finish-tile: $(TILE)/6_final.gds
eco-tile: $(TILE)/8_eco.gds
route-check-tile: $(TILE)/route_check.rpt
views-tile: $(VIEWS)

synth-top: $(TOP)/1_synth.v
floorplan-top: $(TOP)/2_floorplan.odb
pdn-top: $(TOP)/3_pdn.odb
place-top: $(TOP)/4_place.odb
cts-top: $(TOP)/5_cts.odb
route-top: $(TOP)/6_route.odb
finish-top: $(TOP)/6_final.gds
eco-top: $(TOP)/8_eco.gds
route-check-top: $(TOP)/route_check.rpt

# SYNTHESIS
build/%/1_synth.hash: FORCE
	@scripts/stage_hash.sh $@ $(RTL) $(SYNTH_SCRIPTS)

build/%/1_synth.v: build/%/1_synth.hash
	@echo "$* 1_synth"
	@FLOW_LEVEL=$* $(YOSYS) -c flow/synth.tcl > build/$*/1_synth.log 2>&1 \
	  || { tail -n 30 build/$*/1_synth.log; exit 1; }
	@tail -n 1 build/$*/1_synth.rpt

# FLOORPLAN
# The top reads the tile as a macro, so it waits for the tile's views.
$(TOP)/2_floorplan.hash: $(VIEWS)

build/%/2_floorplan.hash: build/%/1_synth.v FORCE
	@scripts/stage_hash.sh $@ $< $(call stage_inputs,$*,2_floorplan) $(if $(filter fqu_top,$*),$(VIEWS))

build/%/2_floorplan.odb: build/%/2_floorplan.hash
	$(call openroad_stage,$*,2_floorplan,build/$*/1_synth.v)

# POWER GRID
build/%/3_pdn.hash: build/%/2_floorplan.odb FORCE
	@scripts/stage_hash.sh $@ $< $(call stage_inputs,$*,3_pdn)

build/%/3_pdn.odb: build/%/3_pdn.hash
	$(call openroad_stage,$*,3_pdn,build/$*/2_floorplan.odb)

# PLACEMENT
build/%/4_place.hash: build/%/3_pdn.odb FORCE
	@scripts/stage_hash.sh $@ $< $(call stage_inputs,$*,4_place)

build/%/4_place.odb: build/%/4_place.hash
	$(call openroad_stage,$*,4_place,build/$*/3_pdn.odb)

# SCAN CHAINS AND CLOCK TREE
build/%/5_cts.hash: build/%/4_place.odb FORCE
	@scripts/stage_hash.sh $@ $< $(call late_stage_inputs,$*,5_cts)

build/%/5_cts.odb: build/%/5_cts.hash
	$(call openroad_stage,$*,5_cts,build/$*/4_place.odb)

# ROUTING
build/%/6_route.hash: build/%/5_cts.odb FORCE
	@scripts/stage_hash.sh $@ $< $(call late_stage_inputs,$*,6_route)

build/%/6_route.odb: build/%/6_route.hash
	$(call openroad_stage,$*,6_route,build/$*/5_cts.odb)

# FINISH
# Fill, the final database, DEF, netlist and parasitics.
build/%/6_final.hash: build/%/6_route.odb FORCE
	@scripts/stage_hash.sh $@ $< $(call late_stage_inputs,$*,7_finish)

build/%/6_final.odb: build/%/6_final.hash
	$(call openroad_stage,$*,7_finish,build/$*/6_route.odb)

# GDS
# Cells stay instances of the platform's layouts. The top takes the tile's
# layout and keeps the SRAMs as black boxes.
TOP_STREAM_FILES = $(TILE)/8_eco.gds $(TILE)/views/fqu_tile.lef \
  $(PLATFORM_LEF)/fakeram7_64x256.lef $(PLATFORM_LEF)/fakeregfile_128x64.lef
TOP_STREAM_ARGS = --block $(TILE)/8_eco.gds --lef $(TILE)/views/fqu_tile.lef \
  --lef $(PLATFORM_LEF)/fakeram7_64x256.lef --lef $(PLATFORM_LEF)/fakeregfile_128x64.lef
$(TOP)/gds.hash: $(TILE)/8_eco.gds

build/%/gds.hash: build/%/6_final.odb FORCE
	@scripts/stage_hash.sh $@ $< build/$*/6_final.def flow/stream_gds.py $(if $(filter fqu_top,$*),$(TOP_STREAM_FILES))

build/%/6_final.gds: build/%/gds.hash
	@echo "$* gds"
	@python3 flow/stream_gds.py build/$*/6_final.def $@ --top $* --picture build/$*/6_final.png \
	  $(if $(filter fqu_top,$*),$(TOP_STREAM_ARGS)) > build/$*/6_final_gds.log 2>&1 \
	  || { tail -n 30 build/$*/6_final_gds.log; exit 1; }

# TILE ECO
# The tile's last setup misses after routing are fixed on the routed
# database by a change of flavour, which keeps every wire.
$(TILE)/8_eco.hash: $(TILE)/6_final.odb FORCE
	@scripts/stage_hash.sh $@ $< $(TILE)/6_final.spef $(call late_stage_inputs,fqu_tile,8_eco) $(ECO_SCRIPTS)

$(TILE)/8_eco.odb: $(TILE)/8_eco.hash
	$(call openroad_stage,fqu_tile,8_eco,$(TILE)/6_final.odb)

$(TILE)/8_eco.gds: $(TILE)/8_eco.odb
	@echo "fqu_tile eco gds"
	@python3 flow/stream_gds.py $(TILE)/8_eco.def $@ --top fqu_tile --picture $(TILE)/8_eco.png \
	  > $(TILE)/8_eco_gds.log 2>&1 || { tail -n 30 $(TILE)/8_eco_gds.log; exit 1; }

# TOP ECO
# Slew, hold and setup repair on the extracted wires, with the changed nets
# routed again.
$(TOP)/8_eco.hash: $(TOP)/6_final.odb FORCE
	@scripts/stage_hash.sh $@ $< $(TOP)/6_final.spef $(call late_stage_inputs,fqu_top,8_eco) $(ECO_SCRIPTS) \
	  flow/fqu_top/8_eco_flavour.tcl flow/fqu_top/8_eco_fix.tcl

# A second session changes flavours on the ECO's extraction, and a third
# mends what is left there with new cells, routing only their nets again.
$(TOP)/8_eco.odb: $(TOP)/8_eco.hash
	$(call openroad_stage,fqu_top,8_eco,$(TOP)/6_final.odb)
	$(call openroad_stage,fqu_top,8_eco_flavour,$(TOP)/8_eco.odb)
	$(call openroad_stage,fqu_top,8_eco_fix,$(TOP)/8_eco.odb)

# ROUTER CHECK
# The router's checker over the whole die of each level's database after
# the ECO; the step fails on any marker.
# Window edges in um: the flat tile's wires fill the checker's memory
# faster than the top's.
route_check_window = $(if $(filter fqu_top,$(1)),80,20)
build/%/route_check.hash: build/%/8_eco.odb FORCE
	@scripts/stage_hash.sh $@ $< flow/route_check.tcl flow/common.tcl

build/%/route_check.rpt: build/%/route_check.hash
	@echo "$* route check"
	@FLOW_LEVEL=$* FLOW_IN=build/$*/8_eco.odb FLOW_OUT=$@ ROUTE_CHECK_WINDOW=$(call route_check_window,$*) \
	  $(OPENROAD) -no_init -threads $(call threads,$*) -exit flow/route_check.tcl \
	  > build/$*/route_check.log 2>&1 || { tail -n 30 build/$*/route_check.log; exit 1; }

$(TOP)/8_eco.gds: $(TOP)/8_eco.odb $(TOP)/6_final.gds
	@echo "fqu_top eco gds"
	@python3 flow/stream_gds.py $(TOP)/8_eco.def $@ --top fqu_top --picture $(TOP)/8_eco.png $(TOP_STREAM_ARGS) \
	  > $(TOP)/8_eco_gds.log 2>&1 || { tail -n 30 $(TOP)/8_eco_gds.log; exit 1; }

# TILE VIEWS
# Each Liberty view comes from a session with its corner alone loaded, on
# the database after the ECO, which the top's layout takes.
$(TILE)/views.hash: $(TILE)/8_eco.odb FORCE
	@scripts/stage_hash.sh $@ $< $(TILE)/8_eco.spef flow/views.tcl flow/early_outputs.tcl flow/common.tcl $(call constraints,fqu_tile)

$(VIEWS) &: $(TILE)/views.hash
	@mkdir -p $(TILE)/views
	@for corner in ss tt ff; do \
	  echo "fqu_tile views $$corner"; \
	  FLOW_LEVEL=fqu_tile FLOW_IN=$(TILE)/8_eco.odb FLOW_OUT=$(TILE)/views FLOW_CORNER=$$corner \
	    $(OPENROAD) -no_init -threads $(FLOW_THREADS) -exit flow/views.tcl \
	    > $(TILE)/views_$$corner.log 2>&1 || { tail -n 30 $(TILE)/views_$$corner.log; exit 1; }; \
	done

# FLOORPLAN CHECKS
# Level, placed database.
define floorplan_check
	@FLOW_LEVEL=$(1) FLOW_IN=$(2) $(OPENROAD) -no_init -threads $(FLOW_THREADS) -exit scripts/check_floorplan.tcl \
	  > build/$(1)/check_floorplan.log 2>&1; status=$$?; grep -E "^(PASS|FAIL)" build/$(1)/check_floorplan.log; exit $$status
endef

check-tile: $(TILE)/4_place.odb
	$(call floorplan_check,fqu_tile,$<)

check-top: $(TOP)/4_place.odb
	$(call floorplan_check,fqu_top,$<)

# SLVT SHARE
# Cells change flavour only in the ECO stages, so the share is counted on
# each level's database after them.
define slvt_check
	@FLOW_LEVEL=$(1) FLOW_IN=$(2) $(OPENROAD) -no_init -threads 1 -exit scripts/check_slvt.tcl \
	  > build/$(1)/check_slvt.log 2>&1; status=$$?; grep -E "^(PASS|FAIL)" build/$(1)/check_slvt.log; exit $$status
endef

check-slvt-tile: $(TILE)/8_eco.odb
	$(call slvt_check,fqu_tile,$<)

check-slvt-top: $(TOP)/8_eco.odb
	$(call slvt_check,fqu_top,$<)

# BUMP SOURCES
# The top's sign-off feeds its rails at the points listed in
# signoff/fqu_top.bumps.toml, which must lie on the built grid's M9 straps.
check-bumps: $(TOP)/3_pdn.odb
	@FLOW_IN=$< BUMP_OUT=$(TOP)/bumps.toml $(OPENROAD) -no_init -threads 1 -exit scripts/bump_sources.tcl \
	  > $(TOP)/bumps.log 2>&1 || { tail -n 5 $(TOP)/bumps.log; exit 1; }
	@if cmp -s $(TOP)/bumps.toml signoff/fqu_top.bumps.toml; then \
	  echo "PASS  bump sources: signoff/fqu_top.bumps.toml matches the top's grid"; \
	else \
	  echo "FAIL  bump sources: signoff/fqu_top.bumps.toml differs from $(TOP)/bumps.toml"; exit 1; \
	fi

# SIGN-OFF
# The tile is judged while the top is built, and the top once its own run
# and the tile's are done, since the top's check of its partitions reads the
# tile's run. Each run records its figures in runs/signoff.csv, which a
# release run compares with its own. Each level's verdict is kept in a
# status file, so that both levels are judged even when the first fails.
# Once both levels are built, the top's release run, the project's own
# checks, the floorplan and SLVT checks and the hand-off views run side by side. SIGNOFF_RELEASE=1 adds a
# release run of each level after its recorded run.
SIGNOFF_JOBS ?= 8
SIGNOFF_TILE_JOBS ?= 3
SIGNOFF_RELEASE ?= 0
.PHONY: signoff-tile signoff-top release-top

# One sign-off run: level, jobs, flags, name of the run. Its output goes to
# build/signoff/NAME.log and its exit status to build/signoff/NAME.status.
define signoff_run
	@mkdir -p build/signoff
	@echo "signoff run $(4)"
	@signoff run signoff/$(1).toml -j $(2) $(3) --out build/signoff/$(4) \
	  > build/signoff/$(4).log 2>&1; echo $$? > build/signoff/$(4).status; tail -n 1 build/signoff/$(4).log
endef

signoff-tile: tile
	$(call signoff_run,fqu_tile,$(SIGNOFF_TILE_JOBS),--record,fqu_tile)
ifeq ($(SIGNOFF_RELEASE),1)
	$(call signoff_run,fqu_tile,$(SIGNOFF_TILE_JOBS),--release,fqu_tile_release)
endif

signoff-top: top signoff-tile
	$(call signoff_run,fqu_top,$(SIGNOFF_JOBS),--record,fqu_top)

release-top:
ifeq ($(SIGNOFF_RELEASE),1)
	$(call signoff_run,fqu_top,$(SIGNOFF_JOBS),--release,fqu_top_release)
endif

SIGNOFF_RUNS = fqu_tile fqu_top $(if $(filter 1,$(SIGNOFF_RELEASE)),fqu_tile_release fqu_top_release)

signoff:
	@rm -f $(foreach run,$(SIGNOFF_RUNS),build/signoff/$(run).status)
	@status=0; \
	$(MAKE) --no-print-directory -j 2 signoff-top || { echo "signoff: a level did not build"; status=1; }; \
	if [ $$status = 0 ]; then \
	  $(MAKE) --no-print-directory -j 4 release-top own-checks check-tile check-top check-slvt-tile check-slvt-top check-bumps handoff || status=1; \
	fi; \
	for run in $(SIGNOFF_RUNS); do \
	  test "$$(cat build/signoff/$$run.status 2>/dev/null)" = 0 || { echo "signoff: $$run not signed off"; status=1; }; \
	done; \
	exit $$status

clean:
	rm -rf $(TILE) $(TOP)

FORCE:

# OWN CHECKS
# Flat timing of the top with all eight tiles, a four-state reset simulation
# and a scan shift through every chain, on the final netlists. Flat timing
# reads the parasitics of the last sign-off run, one session a corner and
# mode.
.PHONY: flat-timing reset-sim scan-shift own-checks

STA ?= sta
OWN_CHECKS_THREADS ?= 2
OWN_TOP_NETLIST ?= $(TOP)/8_eco.v
OWN_TILE_NETLIST ?= $(TILE)/8_eco.v

flat-timing:
	@mkdir -p build/own_checks/flat
	@status=0; \
	for corner in ss ff; do \
	  for mode in func shift; do \
	    log=build/own_checks/flat/$${corner}_$$mode.log; \
	    FLAT_CORNER=$$corner FLAT_MODE=$$mode FLAT_TOP_NETLIST=$(OWN_TOP_NETLIST) FLAT_TILE_NETLIST=$(OWN_TILE_NETLIST) \
	      $(STA) -no_init -no_splash -threads $(OWN_CHECKS_THREADS) -exit scripts/flat_timing.tcl > $$log 2>&1 || status=1; \
	    grep -E "^(Error|flat timing: ((ss|ff) |PASS|FAIL))" $$log; \
	  done; \
	done; \
	exit $$status

reset-sim:
	@scripts/reset_sim.sh $(OWN_TOP_NETLIST) $(OWN_TILE_NETLIST)

scan-shift:
	@scripts/scan_shift.sh $(OWN_TOP_NETLIST) $(OWN_TILE_NETLIST)

own-checks:
	@status=0; \
	$(MAKE) --no-print-directory flat-timing || status=1; \
	$(MAKE) --no-print-directory reset-sim || status=1; \
	$(MAKE) --no-print-directory scan-shift || status=1; \
	exit $$status

# HANDOFF
# GDS, abstract, Liberty by corner and mode, netlist, parasitics and
# constraints of both levels, from the databases after the ECO, with a
# manifest of their checksums. The kit has one set of extraction rules, so
# one parasitics file stands for every corner. Each view is timed against
# its database at a sample of ports by flow/handoff/check.tcl.
HANDOFF := build/handoff
HANDOFF_LEVELS := fqu_tile fqu_top
HANDOFF_CORNERS := ss tt ff
HANDOFF_MODES := func shift
HANDOFF_THREADS ?= 3
HANDOFF_RUN ?= unnamed
HANDOFF_SCRIPTS = flow/common.tcl flow/early_outputs.tcl flow/handoff/abstract.tcl flow/handoff/views.tcl flow/handoff/check.tcl

handoff: $(HANDOFF)/manifest.json

$(HANDOFF)/fqu_top.hash: $(VIEWS)

$(HANDOFF)/%.hash: build/%/8_eco.gds FORCE
	@scripts/stage_hash.sh $@ build/$*/8_eco.odb build/$*/8_eco.gds build/$*/8_eco.v build/$*/8_eco.spef \
	  $(HANDOFF_SCRIPTS) signoff/$*.limits.toml $(call constraints,$*) $(if $(filter fqu_top,$*),$(VIEWS))

$(HANDOFF)/%/checks.rpt: $(HANDOFF)/%.hash
	@rm -rf $(HANDOFF)/$*
	@mkdir -p $(HANDOFF)/$*/logs $(HANDOFF)/$*/constraints
	@echo "$* handoff abstract"
	@FLOW_LEVEL=$* FLOW_IN=build/$*/8_eco.odb FLOW_OUT=$(HANDOFF)/$* \
	  $(OPENROAD) -no_init -threads $(HANDOFF_THREADS) -exit flow/handoff/abstract.tcl \
	  > $(HANDOFF)/$*/logs/abstract.log 2>&1 || { tail -n 30 $(HANDOFF)/$*/logs/abstract.log; exit 1; }
	@for corner in $(HANDOFF_CORNERS); do \
	  for mode in $(HANDOFF_MODES); do \
	    echo "$* handoff view $$corner $$mode"; \
	    log=$(HANDOFF)/$*/logs/views_$${corner}_$$mode.log; \
	    FLOW_LEVEL=$* FLOW_IN=build/$*/8_eco.odb FLOW_OUT=$(HANDOFF)/$* FLOW_CORNER=$$corner FLOW_MODE=$$mode \
	      $(OPENROAD) -no_init -threads $(HANDOFF_THREADS) -exit flow/handoff/views.tcl \
	      > $$log 2>&1 || { tail -n 30 $$log; exit 1; }; \
	    log=$(HANDOFF)/$*/logs/check_$${corner}_$$mode.log; \
	    FLOW_LEVEL=$* FLOW_OUT=$(HANDOFF)/$* FLOW_CORNER=$$corner FLOW_MODE=$$mode \
	      $(STA) -no_init -no_splash -threads 1 -exit flow/handoff/check.tcl \
	      > $$log 2>&1 || { tail -n 30 $$log; exit 1; }; \
	  done; \
	done
	@cp build/$*/8_eco.gds $(HANDOFF)/$*/$*.gds
	@cp build/$*/8_eco.v $(HANDOFF)/$*/$*.v
	@cp build/$*/8_eco.spef $(HANDOFF)/$*/$*.spef
	@cp $(call constraints,$*) $(HANDOFF)/$*/constraints/
	@cat $(HANDOFF)/$*/reports/check_*.rpt > $@

$(HANDOFF)/manifest.json: $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF)/$(level)/checks.rpt) flow/handoff/manifest.py
	@python3 flow/handoff/manifest.py $(HANDOFF) --run $(HANDOFF_RUN) --levels $(HANDOFF_LEVELS)
	@echo "handoff: $@"
