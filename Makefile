# Kendal-CSI implementation flow

FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
NUM_CORES := 4
# Placement, tree and routing results repeat exactly only at a fixed thread
# count, so each level's openroad stages run at their own.
csi_lane_THREADS := 8
csi_engine_THREADS := 6
# The engine's tree, global route, detailed route and ECO run alone at the
# end and get most cores.
csi_engine_cts_THREADS := 10
# The global route stage's clock gate skew was judged at six threads (r26).
csi_engine_grt_THREADS := 6
csi_engine_drt_THREADS := 12
csi_engine_eco_THREADS := 12
export TMPDIR := /tmp
export FLOW_HOME

LEVELS := csi_lane csi_engine
STAGES := floorplan pdn gpl place cts grt route

.PHONY: all $(foreach level,$(LEVELS),$(addsuffix -$(level),synth $(STAGES) check)) \
	$(foreach level,$(LEVELS),final-$(level) gds-$(level)) views-csi_lane views ci-flow flow FORCE
all: flow

# Libraries and views
VTS := L R SL
# The kit holds two releases of some libraries. These are the ones that
# the platform itself reads.
CELL_LIB_STEMS := AO_%_211120.lib.gz INVBUF_%_220122.lib.gz OA_%_211120.lib.gz \
	SIMPLE_%_211120.lib.gz SEQ_%_220123.lib
SLOW_CELL_LIBS := $(foreach vt,$(VTS),$(patsubst %,$(LIB_DIR)/asap7sc7p5t_%,$(subst %,$(vt)VT_SS_nldm,$(CELL_LIB_STEMS))))
FAST_CELL_LIBS := $(foreach vt,$(VTS),$(patsubst %,$(LIB_DIR)/asap7sc7p5t_%,$(subst %,$(vt)VT_FF_nldm,$(CELL_LIB_STEMS))))
TYPICAL_CELL_LIBS := $(foreach vt,$(VTS),$(patsubst %,$(LIB_DIR)/asap7sc7p5t_%,$(subst %,$(vt)VT_TT_nldm,$(CELL_LIB_STEMS))))
CELL_LEFS := $(foreach vt,$(VTS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
CELL_GDS := $(foreach vt,$(VTS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
PYTHON_EXE ?= python3
SRAMS := fakeram_256x128 fakeram7_128x64 fakeram_256x64
SRAM_LIBS := $(foreach ram,$(SRAMS),$(LIB_DIR)/$(ram).lib)
SRAM_LEFS := $(foreach ram,$(SRAMS),$(PLATFORM_DIR)/lef/$(ram).lef)
LANE_LEF := build/csi_lane/csi_lane.lef
LANE_LIBS := build/csi_lane/csi_lane_slow.lib build/csi_lane/csi_lane_fast.lib build/csi_lane/csi_lane_typical.lib
LANE_VIEWS := $(LANE_LEF) $(LANE_LIBS)

csi_lane_SLOW_LIBS := $(SLOW_CELL_LIBS)
csi_lane_FAST_LIBS := $(FAST_CELL_LIBS)
csi_lane_TYPICAL_LIBS := $(TYPICAL_CELL_LIBS)
csi_lane_LEFS := $(CELL_LEFS)
csi_engine_SLOW_LIBS := $(SLOW_CELL_LIBS) $(SRAM_LIBS) build/csi_lane/csi_lane_slow.lib
csi_engine_FAST_LIBS := $(FAST_CELL_LIBS) $(SRAM_LIBS) build/csi_lane/csi_lane_fast.lib

# Early lane views
# The engine is floorplanned and placed against lane views written from the
# placed lane, so that it need not wait for the lane's route. From the clock
# tree on it reads the routed lane's views.
LANE_EARLY_LIBS := build/csi_lane/early/csi_lane_slow.lib build/csi_lane/early/csi_lane_fast.lib
EARLY_STAGES := floorplan pdn gpl place
csi_lane_EARLY_SLOW_LIBS := $(csi_lane_SLOW_LIBS)
csi_lane_EARLY_FAST_LIBS := $(csi_lane_FAST_LIBS)
csi_engine_EARLY_SLOW_LIBS := $(SLOW_CELL_LIBS) $(SRAM_LIBS) build/csi_lane/early/csi_lane_slow.lib
csi_engine_EARLY_FAST_LIBS := $(FAST_CELL_LIBS) $(SRAM_LIBS) build/csi_lane/early/csi_lane_fast.lib
stage_libs = $($(2)_$(if $(filter $(EARLY_STAGES),$(3)),EARLY_)$(1)_LIBS)
csi_engine_LEFS := $(CELL_LEFS) $(SRAM_LEFS) build/csi_lane/csi_lane.lef

# Stage inputs, hashed by content
# A stage reruns only when its digest changes. Each digest takes in the
# digest of the stage before, so a change ripples down the flow.
csi_lane_RTL = $(sort $(wildcard rtl/csi_lane*.sv)) rtl/csi_cg.sv
csi_engine_RTL = $(sort $(wildcard rtl/*.sv))
synth_INPUTS = $($*_RTL) flow/$*/config.mk flow/scripts/synth.tcl constraints/$*.sdc
floorplan_INPUTS = build/$*/synth.digest flow/scripts/load.tcl flow/scripts/floorplan.tcl \
	flow/scripts/scan.tcl flow/$*/floorplan.tcl constraints/$*.sdc $(wildcard flow/$*/pins.tcl) \
	$(if $(filter csi_engine,$*),$(LANE_LEF) $(LANE_EARLY_LIBS))
pdn_INPUTS = build/$*/floorplan.digest flow/scripts/pdn.tcl flow/$*/pdn.tcl
gpl_INPUTS = build/$*/pdn.digest flow/scripts/gpl.tcl $(wildcard flow/$*/pins.tcl)
# The engine's stitching reads only the lane's chain lengths, which the
# lane's place stage sets. The lane's tree stage rewrites the chain record
# in a new order, so the engine takes the lane's place digest instead of
# the record, which would otherwise rerun the engine after every lane tree.
place_INPUTS = build/$*/gpl.digest flow/scripts/place.tcl flow/scripts/stitch.tcl \
	$(if $(filter csi_engine,$*),build/csi_lane/place.digest)
cts_INPUTS = build/$*/place.digest flow/scripts/cts.tcl flow/scripts/clock_report.tcl flow/scripts/scan_order.tcl \
	$(if $(filter csi_engine,$*),flow/scripts/macro_clocks.tcl $(LANE_LIBS) build/csi_lane/clock.txt)
grt_INPUTS = build/$*/cts.digest flow/scripts/grt.tcl $(if $(filter csi_engine,$*),flow/scripts/hold_trim.tcl)
route_INPUTS = build/$*/grt.digest flow/scripts/drt.tcl
eco_INPUTS = build/$*/route.digest flow/scripts/eco.tcl flow/scripts/buffer_loads.tcl flow/scripts/eco_route.tcl flow/scripts/extract.tcl \
	flow/scripts/net_names.tcl flow/scripts/clock_trim.tcl
final_INPUTS = build/$*/eco.digest flow/scripts/final.tcl flow/scripts/clock_report.tcl
gds_INPUTS = build/$*/final.digest $(if $(filter csi_engine,$*),build/csi_lane/final.gds)
views_INPUTS = build/csi_lane/final.digest flow/scripts/views.tcl constraints/csi_lane.sdc \
	flow/scripts/abstract.tcl $(LANE_LEF)
early_INPUTS = build/csi_lane/place.digest flow/scripts/views.tcl constraints/csi_lane.sdc
lef_INPUTS = build/csi_lane/gpl.digest flow/scripts/lane_lef.tcl flow/scripts/abstract.tcl

define digest
	@mkdir -p $(@D)
	@sha256sum $($(1)_INPUTS) > $@.new
	@cmp -s $@.new $@ && rm -f $@.new || mv -f $@.new $@
endef

# Own openroad stages
# Each stage's wall time in seconds and peak memory in kB go to STAGE.time.
TIME := /usr/bin/time -f "%e s %M kB"

define openroad_stage
	@echo "openroad $(1) $*"
	@DESIGN=$* OUT=build/$* \
	LANE_SCAN_CHAINS=build/csi_lane/scan_chains.json LANE_CLOCK=build/csi_lane/clock.txt \
	SLOW_LIBS="$(call stage_libs,SLOW,$*,$(1))" FAST_LIBS="$(call stage_libs,FAST,$*,$(1))" CELL_LEFS="$($*_LEFS)" \
	$(TIME) -o build/$*/$(1).time \
	openroad -no_init -no_splash -threads $(or $($*_$(1)_THREADS),$($*_THREADS)) -exit flow/scripts/$(1).tcl \
		> build/$*/$(1).log 2>&1 || (tail -5 build/$*/$(1).log; false)
endef

# Synthesis through ORFS with our own Yosys script
# DONT_USE_CELLS goes on the command line because the platform sets it
# unconditionally. DFFHQx4 is added because it has no scan twin. ORFS runs
# with one job: under make -j3 it ran do-yosys beside do-yosys-canonicalize,
# whose output do-yosys reads, and synthesis stopped on a missing file.
ORFS = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/$*/config.mk PROJECT_DIR=$(CURDIR) \
	WORK_HOME=$(CURDIR)/build/$*/orfs NUM_CORES=$(NUM_CORES) \
	DONT_USE_CELLS='*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*'

build/%/synth.digest: FORCE
	$(call digest,synth)

build/%/synth.v: build/%/synth.digest
	$(ORFS) clean_synth > /dev/null
	$(TIME) -o build/$*/synth.time $(ORFS) do-yosys-canonicalize do-yosys > build/$*/synth.log 2>&1 || (tail -30 build/$*/synth.log; false)
	cp build/$*/orfs/results/asap7/$*/base/1_2_yosys.v $@
	cp build/$*/orfs/reports/asap7/$*/base/synth_stat.txt build/$*/synth_stat.txt
	@awk '/design hierarchy/ { total = 1 } total && /cells$$/ { print "synth: " $$1 " cells, " $$2 " um2"; exit }' build/$*/synth_stat.txt

# Openroad stages in order: each stage's digest, then its database
# STAGE_before is the output that the stage reads, STAGE_script its Tcl
# file and STAGE_summary the log lines that make prints afterwards.
floorplan_before := synth.v
pdn_before := floorplan.odb
gpl_before := pdn.odb
place_before := gpl.odb
cts_before := place.odb
grt_before := cts.odb
route_before := grt.odb
eco_before := route.odb
final_before := eco.odb
route_script := drt
floorplan_summary := ^(cells|area|core|scan)
place_summary := ^(tns|wns|worst slack|Design area|vt:)
cts_summary := ^(cts:|clock:|macro clock:|tns|wns|worst slack|Design area)
grt_summary := ^(tns|wns|worst slack|Design area)
route_summary := Number of violations
eco_summary := ^eco:
final_summary := ^(clock:|tns|wns|worst slack|Design area)

define stage_rules
build/%/$(1).digest: build/%/$($(1)_before) FORCE
	$$(call digest,$(1))

build/%/$(1).odb: build/%/$(1).digest
	$$(call openroad_stage,$(or $($(1)_script),$(1)))
	$(if $($(1)_summary),@grep -E "$($(1)_summary)" build/$$*/$(or $($(1)_script),$(1)).log | tail -12)
endef
$(foreach stage,$(STAGES) eco final,$(eval $(call stage_rules,$(stage))))

build/csi_engine/floorplan.digest: $(LANE_LEF) $(LANE_EARLY_LIBS)
build/csi_engine/place.digest: build/csi_lane/place.odb
build/csi_engine/cts.digest: $(LANE_LIBS) build/csi_lane/cts.odb

# GDS by KLayout from the final DEF, cells and macros merged
build/%/gds.digest: build/%/final.odb FORCE
	$(call digest,gds)

build/%/final.gds: build/%/gds.digest
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
		--template $(PLATFORM_DIR)/KLayout/asap7.lyt --output build/$*/klayout.lyt \
		--lef-files $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $($*_LEFS) \
		--reference-dir $(CURDIR)/build/$* > build/$*/gds.log 2>&1
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=$* -rd in_def=$(CURDIR)/build/$*/final.def \
		-rd in_files="$(CELL_GDS) $(if $(filter csi_engine,$*),build/csi_lane/final.gds)" \
		-rd seal_file="" -rd out_file=$@ -rd tech_file=build/$*/klayout.lyt \
		-rd layer_map='' \
		-r $(FLOW_HOME)/util/def2stream.py >> build/$*/gds.log 2>&1 || (tail -20 build/$*/gds.log; false)

# Lane abstract, from the lane's global placement
# It depends on the outline, the grid and the pins, which the gpl stage
# places, so the engine's floorplan and placement can go on while the lane
# is routed. The views stage checks that the routed lane gives the same
# abstract.
build/csi_lane/lef.digest: build/csi_lane/gpl.odb FORCE
	$(call digest,lef)

$(LANE_LEF): build/csi_lane/lef.digest
	LEF_SOURCE=build/csi_lane/gpl.odb LEF_OUT=$@ OUT=build/csi_lane CELL_LEFS="$(csi_lane_LEFS)" \
		openroad -no_init -no_splash -exit flow/scripts/lane_lef.tcl \
		> build/csi_lane/lef.log 2>&1 || (tail -5 build/csi_lane/lef.log; false)

build/csi_lane/early.digest: build/csi_lane/place.odb FORCE
	$(call digest,early)

$(LANE_EARLY_LIBS) &: build/csi_lane/early.digest
	@mkdir -p build/csi_lane/early
	@for corner in slow fast; do \
		VIEW_CORNER=$$corner VIEW_DB=build/csi_lane/place.odb OUT=build/csi_lane/early \
		CELL_LEFS="$(csi_lane_LEFS)" SLOW_LIBS="$(csi_lane_SLOW_LIBS)" FAST_LIBS="$(csi_lane_FAST_LIBS)" \
		openroad -no_init -no_splash -threads $(NUM_CORES) -exit flow/scripts/views.tcl \
			> build/csi_lane/early/views_$$corner.log 2>&1 || { tail -5 build/csi_lane/early/views_$$corner.log; exit 1; }; \
	done

# Lane timing views, one session per corner
# The typical view is for sign-off, which times the top at every corner.
build/csi_lane/views.digest: build/csi_lane/final.odb $(LANE_LEF) FORCE
	$(call digest,views)

$(LANE_LIBS) &: build/csi_lane/views.digest
	@for corner in slow fast typical; do \
		VIEW_CORNER=$$corner OUT=build/csi_lane CELL_LEFS="$(csi_lane_LEFS)" \
		SLOW_LIBS="$(csi_lane_SLOW_LIBS)" FAST_LIBS="$(csi_lane_FAST_LIBS)" \
		TYPICAL_LIBS="$(csi_lane_TYPICAL_LIBS)" \
		openroad -no_init -no_splash -threads $(NUM_CORES) -exit flow/scripts/views.tcl \
			> build/csi_lane/views_$$corner.log 2>&1 || { tail -5 build/csi_lane/views_$$corner.log; exit 1; }; \
	done

# Engine hand-off views, from the routed engine
# The netlist, GDS and parasitics are the final stage's own. ASAP7 has one
# set of extraction rules, so the SS, TT and FF SPEF files are the same
# extraction under each corner's name. The openroad sessions write the
# abstract and supply netlist, the SDC of each mode, and a func-mode
# Liberty model per corner in a session that loads that corner alone, with
# an early model beside it whose clock-to-output arcs follow the earliest
# path, for min analysis.
ENGINE_VIEW_DIR := build/csi_engine/views
ENGINE_CORNERS := ss tt ff
ENGINE_VIEWS := $(addprefix $(ENGINE_VIEW_DIR)/csi_engine,.lef .v _pg.v .gds _func.sdc _shift.sdc \
	$(foreach corner,$(ENGINE_CORNERS),_$(corner).spef _$(corner).lib _$(corner)_early.lib))
csi_engine_TYPICAL_LIBS := $(TYPICAL_CELL_LIBS) $(SRAM_LIBS) build/csi_lane/csi_lane_typical.lib
engine_views_INPUTS = build/csi_engine/final.digest build/csi_engine/gds.digest flow/scripts/engine_views.tcl \
	constraints/csi_engine.sdc constraints/csi_engine_func.sdc constraints/csi_engine_shift.sdc $(LANE_LIBS)

build/csi_engine/views.digest: build/csi_engine/final.odb build/csi_engine/final.gds $(LANE_LIBS) FORCE
	$(call digest,engine_views)

$(ENGINE_VIEWS) &: build/csi_engine/views.digest
	@mkdir -p $(ENGINE_VIEW_DIR)
	cp build/csi_engine/final.v $(ENGINE_VIEW_DIR)/csi_engine.v
	cp build/csi_engine/final.gds $(ENGINE_VIEW_DIR)/csi_engine.gds
	@for corner in $(ENGINE_CORNERS); do \
		cp build/csi_engine/final.spef $(ENGINE_VIEW_DIR)/csi_engine_$$corner.spef; \
	done
	@for step in abstract func shift slow typical fast; do \
		echo "openroad views $$step csi_engine"; \
		VIEW_STEP=$$step OUT=build/csi_engine VIEWS=$(ENGINE_VIEW_DIR) CELL_LEFS="$(csi_engine_LEFS)" \
		SLOW_LIBS="$(csi_engine_SLOW_LIBS)" TYPICAL_LIBS="$(csi_engine_TYPICAL_LIBS)" \
		FAST_LIBS="$(csi_engine_FAST_LIBS)" \
		$(TIME) -o build/csi_engine/views_$$step.time \
		openroad -no_init -no_splash -threads $(NUM_CORES) -exit flow/scripts/engine_views.tcl \
			> build/csi_engine/views_$$step.log 2>&1 || { tail -5 build/csi_engine/views_$$step.log; exit 1; }; \
	done

# Level targets
$(foreach level,$(LEVELS),$(eval synth-$(level): build/$(level)/synth.v))
$(foreach level,$(LEVELS),$(eval final-$(level): build/$(level)/final.odb))
$(foreach level,$(LEVELS),$(eval gds-$(level): build/$(level)/final.gds))
$(foreach level,$(LEVELS),$(foreach stage,$(STAGES),$(eval $(stage)-$(level): build/$(level)/$(stage).odb)))
views-csi_lane: $(LANE_VIEWS)
views: $(ENGINE_VIEWS)

$(foreach level,$(LEVELS),$(eval check-$(level): build/$(level)/place.odb ; \
	python3 scripts/check_floorplan.py $(level) build/$(level)/place.odb))

flow: place-csi_engine check-csi_lane check-csi_engine

# CI: the lane through placement, then the floorplan check and a scan of
# the stage logs for constraints that matched nothing
ci-flow: build/csi_lane/place.odb
	python3 scripts/check_floorplan.py csi_lane build/csi_lane/place.odb
	! grep -H "WARNING STA-03.*not found" build/csi_lane/*.log

# Layout pictures of a placed and a routed level, for runs/
runs/%_place.png: build/%/place.odb flow/scripts/image.tcl
	@echo 'read_db build/$*/place.odb; gui::show "source flow/scripts/image.tcl" false' > build/$*/image.tcl
	IMAGE=$@ QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit build/$*/image.tcl > build/$*/image.log 2>&1

runs/%_final.png: build/%/final.odb flow/scripts/image.tcl
	@echo 'read_db build/$*/final.odb; gui::show "source flow/scripts/image.tcl" false' > build/$*/image_final.tcl
	IMAGE=$@ QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit build/$*/image_final.tcl > build/$*/image_final.log 2>&1

# Checks
# model: the reference model's own tests. bench: sign-off's lock, design,
# bench, coverage and mutant checks at both levels. early: sign-off's
# constraint and tap checks on the lane's placed database, and its
# constraint checks on the engine's synthesized netlist. The engine's
# layout takes longer than CI should, so it is left to make signoff.
SIGNOFF_OUT := build/signoff-ci

.PHONY: model bench early ci
model:
	python3 -m pytest -q model/tests

bench:
	signoff run signoff/csi_lane.toml --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/csi_lane
	signoff run signoff/csi_engine.toml --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/csi_engine

early: build/csi_lane/place.odb build/csi_engine/synth.v
	signoff run signoff/csi_lane.toml --early build/csi_lane/place.odb --out $(SIGNOFF_OUT)/csi_lane.early
	signoff run signoff/csi_engine.toml --early build/csi_engine/synth.v --out $(SIGNOFF_OUT)/csi_engine.early

ci: model bench ci-flow early

# Full sign-off of both levels from the committed files, then the project's
# own checks of what sign-off does not measure. Every step runs; the target
# fails at the end if any of them failed. Each level's sign-off run starts
# as soon as its GDS exists, so the lane's runs while the engine is routed
# (make -j3). The own checks start once both sign-off runs have ended,
# since the engine's sign-off run and the heavier own checks together do
# not fit in 48 GB. They run side by side, each into its own log under
# build/checks, which is printed in order once all have ended: run one by
# one they took about 1 h 40 min, most of it in Verilator builds of the
# routed engine.
SIGNOFF_DIR := build/signoff
OWN_CHECKS := scan_lane scan_engine xcheck layout_figures flat_sta clock_figures idle_power
scan_lane_CHECK := python3 scripts/scan_shift.py csi_lane --out build/checks/scan_lane
scan_engine_CHECK := python3 scripts/scan_shift.py csi_engine --out build/checks/scan_engine
xcheck_CHECK := sh scripts/xcheck.sh build/checks/xcheck
layout_figures_CHECK := python3 scripts/layout_figures.py
flat_sta_CHECK := bash scripts/flat_sta.sh build/checks/flat_sta
clock_figures_CHECK := bash scripts/clock_figures.sh build/checks/clocks
idle_power_CHECK := python3 scripts/idle_power.py --target both --out build/checks/power

.PHONY: signoff signoff-runs own-checks $(foreach level,$(LEVELS),signoff-$(level))
signoff:
	@status=0; $(MAKE) --no-print-directory signoff-runs || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; exit $$status

signoff-runs: $(foreach level,$(LEVELS),signoff-$(level))

$(foreach level,$(LEVELS),signoff-$(level)): signoff-%: build/%/final.gds
	@signoff run signoff/$*.toml --record --out $(SIGNOFF_DIR)/$* > build/$*/signoff.log 2>&1; \
	status=$$?; tail -1 build/$*/signoff.log; exit $$status

own-checks: build/csi_lane/final.odb build/csi_engine/final.odb
	@mkdir -p build/checks
	@rm -f $(foreach check,$(OWN_CHECKS),build/checks/$(check).status build/checks/$(check).time)
	@$(foreach check,$(OWN_CHECKS),( $(TIME) -o build/checks/$(check).time $($(check)_CHECK) \
		> build/checks/$(check).log 2>&1; echo $$? > build/checks/$(check).status ) & ) wait
	@failed=0; \
	for check in $(OWN_CHECKS); do \
		echo "== $$check ($$(tail -1 build/checks/$$check.time 2>/dev/null))"; \
		cat build/checks/$$check.log; \
		test "$$(cat build/checks/$$check.status 2>/dev/null)" = 0 || { echo "FAILED: $$check"; failed=1; }; \
	done; \
	exit $$failed

FORCE:

.SECONDARY:
.DELETE_ON_ERROR:
