# Kendal-CSI implementation flow

FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
NUM_CORES := 4
export TMPDIR := /tmp
export FLOW_HOME

LEVELS := csi_lane csi_engine
STAGES := floorplan pdn gpl place

.PHONY: all $(foreach level,$(LEVELS),$(addsuffix -$(level),synth $(STAGES) check)) \
	views-csi_lane ci-flow flow cts route final FORCE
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
SRAMS := fakeram_256x128 fakeram7_128x64 fakeram_256x64
SRAM_LIBS := $(foreach ram,$(SRAMS),$(LIB_DIR)/$(ram).lib)
SRAM_LEFS := $(foreach ram,$(SRAMS),$(PLATFORM_DIR)/lef/$(ram).lef)
LANE_VIEWS := build/csi_lane/csi_lane.lef build/csi_lane/csi_lane_slow.lib build/csi_lane/csi_lane_fast.lib \
	build/csi_lane/csi_lane_typical.lib

csi_lane_SLOW_LIBS := $(SLOW_CELL_LIBS)
csi_lane_FAST_LIBS := $(FAST_CELL_LIBS)
csi_lane_TYPICAL_LIBS := $(TYPICAL_CELL_LIBS)
csi_lane_LEFS := $(CELL_LEFS)
csi_engine_SLOW_LIBS := $(SLOW_CELL_LIBS) $(SRAM_LIBS) build/csi_lane/csi_lane_slow.lib
csi_engine_FAST_LIBS := $(FAST_CELL_LIBS) $(SRAM_LIBS) build/csi_lane/csi_lane_fast.lib
csi_engine_LEFS := $(CELL_LEFS) $(SRAM_LEFS) build/csi_lane/csi_lane.lef

# Stage inputs, hashed by content
# A stage reruns only when its digest changes. Each digest takes in the
# digest of the stage before, so a change ripples down the flow.
csi_lane_RTL = $(sort $(wildcard rtl/csi_lane*.sv)) rtl/csi_cg.sv
csi_engine_RTL = $(sort $(wildcard rtl/*.sv))
synth_INPUTS = $($*_RTL) flow/$*/config.mk flow/scripts/synth.tcl constraints/$*.sdc
floorplan_INPUTS = build/$*/synth.digest flow/scripts/load.tcl flow/scripts/floorplan.tcl \
	flow/scripts/scan.tcl flow/$*/floorplan.tcl constraints/$*.sdc $(if $(filter csi_engine,$*),$(LANE_VIEWS))
pdn_INPUTS = build/$*/floorplan.digest flow/scripts/pdn.tcl flow/$*/pdn.tcl
gpl_INPUTS = build/$*/pdn.digest flow/scripts/gpl.tcl
place_INPUTS = build/$*/gpl.digest flow/scripts/place.tcl
views_INPUTS = build/csi_lane/place.digest flow/scripts/views.tcl constraints/csi_lane.sdc

define digest
	@mkdir -p $(@D)
	@sha256sum $($(1)_INPUTS) > $@.new
	@cmp -s $@.new $@ && rm -f $@.new || mv -f $@.new $@
endef

# Own openroad stages
define openroad_stage
	@echo "openroad $(1) $*"
	@DESIGN=$* OUT=build/$* \
	SLOW_LIBS="$($*_SLOW_LIBS)" FAST_LIBS="$($*_FAST_LIBS)" CELL_LEFS="$($*_LEFS)" \
	openroad -no_init -no_splash -threads $(NUM_CORES) -exit flow/scripts/$(1).tcl \
		> build/$*/$(1).log 2>&1 || (tail -5 build/$*/$(1).log; false)
endef

# Synthesis through ORFS with our own Yosys script
# DONT_USE_CELLS goes on the command line because the platform sets it
# unconditionally. DFFHQx4 is added because it has no scan twin.
ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/$*/config.mk PROJECT_DIR=$(CURDIR) \
	WORK_HOME=$(CURDIR)/build/$*/orfs NUM_CORES=$(NUM_CORES) \
	DONT_USE_CELLS='*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*'

build/%/synth.digest: FORCE
	$(call digest,synth)

build/%/synth.v: build/%/synth.digest
	$(ORFS) clean_synth > /dev/null
	$(ORFS) do-yosys-canonicalize do-yosys > build/$*/synth.log 2>&1 || (tail -30 build/$*/synth.log; false)
	cp build/$*/orfs/results/asap7/$*/base/1_2_yosys.v $@
	cp build/$*/orfs/reports/asap7/$*/base/synth_stat.txt build/$*/synth_stat.txt
	@awk '/design hierarchy/ { total = 1 } total && /cells$$/ { print "synth: " $$1 " cells, " $$2 " um2"; exit }' build/$*/synth_stat.txt

build/%/floorplan.digest: build/%/synth.v FORCE
	$(call digest,floorplan)

build/csi_engine/floorplan.digest: $(LANE_VIEWS)

build/%/floorplan.odb: build/%/floorplan.digest
	$(call openroad_stage,floorplan)
	@grep -E "^(cells|area|core|scan)" build/$*/floorplan.log

build/%/pdn.digest: build/%/floorplan.odb FORCE
	$(call digest,pdn)

build/%/pdn.odb: build/%/pdn.digest
	$(call openroad_stage,pdn)

build/%/gpl.digest: build/%/pdn.odb FORCE
	$(call digest,gpl)

build/%/gpl.odb: build/%/gpl.digest
	$(call openroad_stage,gpl)

build/%/place.digest: build/%/gpl.odb FORCE
	$(call digest,place)

build/%/place.odb: build/%/place.digest
	$(call openroad_stage,place)
	@grep -E "^(tns|wns|worst slack|Design area|vt:)" build/$*/place.log

# Lane views, one session per corner
# The typical view is for sign-off, which times the top at every corner.
build/csi_lane/views.digest: build/csi_lane/place.odb FORCE
	$(call digest,views)

$(LANE_VIEWS) &: build/csi_lane/views.digest
	@for corner in slow fast typical; do \
		VIEW_CORNER=$$corner OUT=build/csi_lane CELL_LEFS="$(csi_lane_LEFS)" \
		SLOW_LIBS="$(csi_lane_SLOW_LIBS)" FAST_LIBS="$(csi_lane_FAST_LIBS)" \
		TYPICAL_LIBS="$(csi_lane_TYPICAL_LIBS)" \
		openroad -no_init -no_splash -threads $(NUM_CORES) -exit flow/scripts/views.tcl \
			> build/csi_lane/views_$$corner.log 2>&1 || { tail -5 build/csi_lane/views_$$corner.log; exit 1; }; \
	done

# Level targets
$(foreach level,$(LEVELS),$(eval synth-$(level): build/$(level)/synth.v))
$(foreach level,$(LEVELS),$(foreach stage,$(STAGES),$(eval $(stage)-$(level): build/$(level)/$(stage).odb)))
views-csi_lane: $(LANE_VIEWS)

$(foreach level,$(LEVELS),$(eval check-$(level): build/$(level)/place.odb ; \
	python3 scripts/check_floorplan.py $(level) build/$(level)/place.odb))

flow: place-csi_engine check-csi_lane check-csi_engine

# CI: the engine through global placement, then the floorplan check and
# a scan of the stage logs for constraints that matched nothing
ci-flow: build/csi_engine/gpl.odb build/csi_lane/place.odb
	python3 scripts/check_floorplan.py csi_lane build/csi_lane/place.odb
	python3 scripts/check_floorplan.py csi_engine build/csi_engine/gpl.odb
	! grep -H "WARNING STA-03.*not found" build/csi_lane/*.log build/csi_engine/*.log

# Layout picture of a placed level, for runs/
runs/%_place.png: build/%/place.odb flow/scripts/image.tcl
	@echo 'read_db build/$*/place.odb; gui::show "source flow/scripts/image.tcl" false' > build/$*/image.tcl
	IMAGE=$@ QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit build/$*/image.tcl > build/$*/image.log 2>&1

# Checks
# model: the reference model's own tests. bench: sign-off's lock, design,
# bench and mutant checks at both levels. early: sign-off's constraint and tap
# checks on the lane's placed database and the engine's global placement.
SIGNOFF_OUT := build/signoff-ci

.PHONY: model bench early ci
model:
	python3 -m pytest -q model/tests

bench:
	signoff run signoff/csi_lane.toml --only lock,design,bench,mutants --out $(SIGNOFF_OUT)/csi_lane
	signoff run signoff/csi_engine.toml --only lock,design,bench,mutants --out $(SIGNOFF_OUT)/csi_engine

early: build/csi_lane/place.odb build/csi_engine/gpl.odb
	signoff run signoff/csi_lane.toml --early build/csi_lane/place.odb --out $(SIGNOFF_OUT)/csi_lane.early
	signoff run signoff/csi_engine.toml --early build/csi_engine/gpl.odb --out $(SIGNOFF_OUT)/csi_engine.early

ci: model bench ci-flow early

# Later stages
cts route final:
	@echo "$@: not in this flow yet" >&2; false

FORCE:

.SECONDARY:
.DELETE_ON_ERROR:
