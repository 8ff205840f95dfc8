# =============================================================================
# Makefile
# Implementation flow targets for the tile and the top
# =============================================================================

THREADS     ?= 4
RTL_DIR     ?= rtl
TILE_SDC    ?= constraints/vcvt_tile_flow.sdc
TOP_SDC     ?= constraints/vcvt_flow.sdc
BUILD       ?= build
KIT_LIB_DIR ?= build/kit
TILE        := $(BUILD)/vcvt_tile
TOP         := $(BUILD)/vcvt
TILE_BUILD_DIR := $(TILE)

export FLOW_HOME THREADS RTL_DIR KIT_LIB_DIR TILE_BUILD_DIR

.PHONY: all test synth-tile scan-tile floorplan-tile pdn-tile global-place-tile place-tile \
        abstract-tile synth-top scan-top floorplan-top pdn-top place-top ci-flow \
        clean-tile clean-top FORCE

all: place-tile place-top

# -----------------------------------------------------------------------------
# Content stamps
# -----------------------------------------------------------------------------
# A stage reruns when the content of its inputs changes, never for a date.
# Each stamp holds a hash of its inputs and the settings named after them,
# and is rewritten only when that hash changes.
define stamp
	@mkdir -p $(@D)
	@{ echo '$(2)'; sha256sum $(1) 2>&1; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# The ECO and timing model procedures count only for their own stages.
ECO     := flow/common/eco.tcl flow/common/extract.tcl
MODEL   := flow/common/model.tcl flow/common/shift_case.tcl scripts/model_patch.py
COMMON  := $(filter-out $(ECO) $(MODEL),$(wildcard flow/common/*.tcl)) flow/vcvt/plan.tcl
RTL     := $(wildcard $(RTL_DIR)/*.sv)
OPENROAD = openroad -no_init -exit

# -----------------------------------------------------------------------------
# Kit libraries
# -----------------------------------------------------------------------------
# ABC reads no gzip, so the kit's Liberty files are unpacked once.
KIT_NLDM     := $(FLOW_HOME)/platforms/asap7/lib/NLDM
KIT_ARCHIVES := $(wildcard $(foreach group,AO INVBUF OA SIMPLE,$(foreach vt,LVT RVT SLVT,$(KIT_NLDM)/asap7sc7p5t_$(group)_$(vt)_*_nldm_2*.lib.gz)))
KIT_LIBS     := $(patsubst $(KIT_NLDM)/%.gz,$(KIT_LIB_DIR)/%,$(KIT_ARCHIVES))

$(KIT_LIB_DIR)/%.lib: $(KIT_NLDM)/%.lib.gz
	@mkdir -p $(@D)
	zcat $< > $@.tmp && mv $@.tmp $@

# -----------------------------------------------------------------------------
# Lane tile
# -----------------------------------------------------------------------------
TILE_SETUP := flow/vcvt_tile/setup.tcl $(COMMON)
TILE_VIEWS := $(TILE)/vcvt_tile.lef $(foreach corner,ss tt ff,$(TILE)/vcvt_tile_$(corner).lib)

$(TILE)/synth.stamp: FORCE
	$(call stamp,$(RTL) flow/synth/synth.tcl $(TILE_SETUP),$(RTL_DIR))
$(TILE)/synth.v: $(TILE)/synth.stamp | $(KIT_LIBS)
	LEVEL=vcvt_tile BUILD_DIR=$(TILE) yosys -c flow/synth/synth.tcl > $(TILE)/synth.log 2>&1 \
	  || { tail -20 $(TILE)/synth.log; exit 1; }
	@grep -m1 'cells$$' $(TILE)/synth_cells.rpt

$(TILE)/scan.stamp: $(TILE)/synth.v FORCE
	$(call stamp,$(TILE)/synth.v flow/vcvt_tile/scan.tcl $(TILE_SETUP))
$(TILE)/floorplan.stamp: $(TILE)/scan.odb FORCE
	$(call stamp,$(TILE)/scan.odb flow/vcvt_tile/floorplan.tcl $(TILE_SDC) $(TILE_SETUP),$(TILE_SDC))
$(TILE)/pdn.stamp: $(TILE)/floorplan.odb FORCE
	$(call stamp,$(TILE)/floorplan.odb flow/vcvt_tile/pdn.tcl $(TILE_SETUP))
$(TILE)/global_place.stamp: $(TILE)/pdn.odb FORCE
	$(call stamp,$(TILE)/pdn.odb flow/vcvt_tile/place.tcl $(TILE_SDC) $(TILE_SETUP),$(TILE_SDC))
$(TILE)/place.stamp: $(TILE)/pdn.odb FORCE
	$(call stamp,$(TILE)/pdn.odb flow/vcvt_tile/place.tcl $(TILE_SDC) $(TILE_SETUP),$(TILE_SDC))

$(TILE)/scan.odb: $(TILE)/scan.stamp
	$(call run_stage,$(TILE),vcvt_tile,scan,)
$(TILE)/floorplan.odb: $(TILE)/floorplan.stamp
	$(call run_stage,$(TILE),vcvt_tile,floorplan,FLOW_SDC=$(TILE_SDC))
$(TILE)/pdn.odb: $(TILE)/pdn.stamp
	$(call run_stage,$(TILE),vcvt_tile,pdn,)
$(TILE)/global_place.odb: $(TILE)/global_place.stamp
	$(call run_stage,$(TILE),vcvt_tile,place,FLOW_SDC=$(TILE_SDC) STOP_AFTER=global_place,global_place)
$(TILE)/place.odb: $(TILE)/place.stamp
	$(call run_stage,$(TILE),vcvt_tile,place,FLOW_SDC=$(TILE_SDC) STOP_AFTER=)
	$(call image,$(TILE),place)

synth-tile:        $(TILE)/synth.v
scan-tile:         $(TILE)/scan.odb
floorplan-tile:    $(TILE)/floorplan.odb
pdn-tile:          $(TILE)/pdn.odb
global-place-tile: $(TILE)/global_place.odb
place-tile:        $(TILE)/place.odb

# -----------------------------------------------------------------------------
# Lane tile clock tree, routing and final views
# -----------------------------------------------------------------------------
.PHONY: clock-tile global-route-tile route-tile eco-tile final-tile

TILE_CLOSE := flow/vcvt_tile/report.tcl $(TILE_SETUP)

$(TILE)/cts.stamp: $(TILE)/place.odb FORCE
	$(call stamp,$(TILE)/place.odb flow/vcvt_tile/clock.tcl $(TILE_SDC) $(TILE_CLOSE),$(TILE_SDC))
$(TILE)/global_route.stamp: $(TILE)/cts.odb FORCE
	$(call stamp,$(TILE)/cts.odb flow/vcvt_tile/global_route.tcl $(TILE_SDC) $(TILE_CLOSE),$(TILE_SDC))
$(TILE)/route.stamp: $(TILE)/global_route.odb FORCE
	$(call stamp,$(TILE)/global_route.odb flow/vcvt_tile/route.tcl $(TILE_SETUP))
$(TILE)/eco.stamp: $(TILE)/route.odb FORCE
	$(call stamp,$(TILE)/route.odb flow/vcvt_tile/eco.tcl $(ECO) $(TILE_SDC) $(TILE_CLOSE),$(TILE_SDC))
$(TILE)/final.stamp: $(TILE)/eco.odb FORCE
	$(call stamp,$(TILE)/eco.odb flow/vcvt_tile/final.tcl $(TILE_SDC) $(TILE_CLOSE),$(TILE_SDC))

$(TILE)/cts.odb: $(TILE)/cts.stamp
	$(call run_stage,$(TILE),vcvt_tile,clock,FLOW_SDC=$(TILE_SDC))
$(TILE)/global_route.odb: $(TILE)/global_route.stamp
	$(call run_stage,$(TILE),vcvt_tile,global_route,FLOW_SDC=$(TILE_SDC))
$(TILE)/route.odb: $(TILE)/route.stamp
	$(call run_stage,$(TILE),vcvt_tile,route,)
$(TILE)/eco.odb: $(TILE)/eco.stamp
	$(call run_stage,$(TILE),vcvt_tile,eco,FLOW_SDC=$(TILE_SDC))
$(TILE)/final.odb $(TILE)/final.def $(TILE)/final.v $(TILE)/final.spef &: $(TILE)/final.stamp
	$(call run_stage,$(TILE),vcvt_tile,final,FLOW_SDC=$(TILE_SDC))
$(TILE)/gds.stamp: $(TILE)/final.def FORCE
	$(call stamp,$(TILE)/final.def flow/common/stream_gds.py)
$(TILE)/final.gds: $(TILE)/gds.stamp
	DESIGN=vcvt_tile DEF=$(TILE)/final.def GDS=$(TILE)/final.tmp.gds klayout -b -r flow/common/stream_gds.py > $(TILE)/final.gds.log 2>&1 \
	  || { tail -20 $(TILE)/final.gds.log; exit 1; }
	mv $(TILE)/final.tmp.gds $@
	$(call image,$(TILE),final)

clock-tile:        $(TILE)/cts.odb
global-route-tile: $(TILE)/global_route.odb
route-tile:        $(TILE)/route.odb
eco-tile:          $(TILE)/eco.odb
final-tile:        $(TILE)/final.gds

# Abstract and timing models, each corner and mode in a session of its own,
# from the final database and its extracted parasitics. The flow views,
# written from the flow constraints as in release 1.1, are what the top's
# flow reads. The func and shift views are corrected from STA
# (flow/common/model.tcl) and serve the top's sign-off and the hand-off.
view_mode   = $(firstword $(subst _, ,$(1)))
view_corner = $(shell echo $(lastword $(subst _, ,$(1))) | tr a-z A-Z)
TILE_MODELS := $(foreach mode,func shift,$(foreach corner,ss tt ff,$(TILE)/vcvt_tile_$(mode)_$(corner).lib))

$(TILE)/abstract.stamp: $(TILE)/final.odb FORCE
	$(call stamp,$(TILE)/final.odb $(TILE)/final.spef flow/vcvt_tile/abstract.tcl $(TILE_SDC) $(TILE_SETUP),$(TILE_SDC))
$(TILE)/vcvt_tile.lef $(TILE)/vcvt_tile_ss.lib &: $(TILE)/abstract.stamp
	$(call run_stage,$(TILE),vcvt_tile,abstract,FLOW_SDC=$(TILE_SDC) CORNER=SS MODE=flow,abstract_ss)
$(TILE)/vcvt_tile_tt.lib: $(TILE)/abstract.stamp
	$(call run_stage,$(TILE),vcvt_tile,abstract,FLOW_SDC=$(TILE_SDC) CORNER=TT MODE=flow,abstract_tt)
$(TILE)/vcvt_tile_ff.lib: $(TILE)/abstract.stamp
	$(call run_stage,$(TILE),vcvt_tile,abstract,FLOW_SDC=$(TILE_SDC) CORNER=FF MODE=flow,abstract_ff)

$(TILE)/model.stamp: $(TILE)/final.odb FORCE
	$(call stamp,$(TILE)/final.odb $(TILE)/final.spef flow/vcvt_tile/abstract.tcl $(MODEL) constraints/vcvt_tile_func.sdc constraints/vcvt_tile_shift.sdc $(TILE_SETUP))
$(TILE)/vcvt_tile_%.lib: $(TILE)/model.stamp
	$(call run_stage,$(TILE),vcvt_tile,abstract,CORNER=$(call view_corner,$*) MODE=$(call view_mode,$*),abstract_$*)

abstract-tile:     $(TILE_VIEWS) $(TILE_MODELS)

# -----------------------------------------------------------------------------
# Top
# -----------------------------------------------------------------------------
TOP_SETUP := flow/vcvt/setup.tcl flow/vcvt/layer_rc.tcl $(COMMON)
# The top's flow reads the tile's func views, which the model check holds
# to STA of the routed tile.
TOP_TILE_VIEWS := $(TILE)/vcvt_tile.lef $(foreach corner,ss tt ff,$(TILE)/vcvt_tile_func_$(corner).lib)
TOP_MACRO_LEFS := $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef $(TILE)/vcvt_tile.lef

$(TOP)/synth.stamp: FORCE
	$(call stamp,$(RTL) flow/synth/synth.tcl $(TOP_SETUP),$(RTL_DIR))
$(TOP)/synth.v: $(TOP)/synth.stamp | $(KIT_LIBS)
	LEVEL=vcvt BUILD_DIR=$(TOP) yosys -c flow/synth/synth.tcl > $(TOP)/synth.log 2>&1 \
	  || { tail -20 $(TOP)/synth.log; exit 1; }
	@grep -m1 'cells$$' $(TOP)/synth_cells.rpt

$(TOP)/scan.stamp: $(TOP)/synth.v $(TOP_TILE_VIEWS) FORCE
	$(call stamp,$(TOP)/synth.v flow/vcvt/scan.tcl $(TOP_TILE_VIEWS) $(TOP_SETUP))
$(TOP)/floorplan.stamp: $(TOP)/scan.odb FORCE
	$(call stamp,$(TOP)/scan.odb flow/vcvt/floorplan.tcl $(TOP_TILE_VIEWS) $(TOP_SDC) $(TOP_SETUP),$(TOP_SDC))
$(TOP)/pdn.stamp: $(TOP)/floorplan.odb FORCE
	$(call stamp,$(TOP)/floorplan.odb flow/vcvt/pdn.tcl $(TOP_SETUP))
$(TOP)/place.stamp: $(TOP)/pdn.odb FORCE
	$(call stamp,$(TOP)/pdn.odb flow/vcvt/place.tcl flow/vcvt/scan_order.tcl $(TOP_TILE_VIEWS) $(TOP_SDC) $(TOP_SETUP),$(TOP_SDC))

$(TOP)/scan.odb: $(TOP)/scan.stamp
	$(call run_stage,$(TOP),vcvt,scan,)
$(TOP)/floorplan.odb: $(TOP)/floorplan.stamp
	$(call run_stage,$(TOP),vcvt,floorplan,FLOW_SDC=$(TOP_SDC))
$(TOP)/pdn.odb: $(TOP)/pdn.stamp
	$(call run_stage,$(TOP),vcvt,pdn,)
$(TOP)/place.odb: $(TOP)/place.stamp
	$(call run_stage,$(TOP),vcvt,place,FLOW_SDC=$(TOP_SDC) STOP_AFTER=)
	$(call image,$(TOP),place,$(TOP_MACRO_LEFS))

synth-top:     $(TOP)/synth.v
scan-top:      $(TOP)/scan.odb
floorplan-top: $(TOP)/floorplan.odb
pdn-top:       $(TOP)/pdn.odb
place-top:     $(TOP)/place.odb

# -----------------------------------------------------------------------------
# Top clock tree, routing and final views
# -----------------------------------------------------------------------------
.PHONY: clock-top global-route-top route-top eco-top hold-top final-top abstract-top

TOP_CLOSE := flow/vcvt/report.tcl flow/vcvt/clock_tree.tcl $(TOP_SETUP)

# TOP_ECO_SKIP=1 passes the routed top on without its hold ECO, as in run P6
TOP_ECO_SKIP ?= 0
ECO_FLAT := $(TILE)/final.v $(TILE)/final.spef scripts/flat_timing.sh scripts/flat_timing.tcl scripts/kit_liberty.tcl constraints/vcvt_func.sdc

$(TOP)/cts.stamp: $(TOP)/place.odb FORCE
	$(call stamp,$(TOP)/place.odb flow/vcvt/clock.tcl $(TOP_TILE_VIEWS) $(TOP_SDC) $(TOP_CLOSE),$(TOP_SDC))
$(TOP)/global_route.stamp: $(TOP)/cts.odb FORCE
	$(call stamp,$(TOP)/cts.odb flow/vcvt/global_route.tcl $(TOP_TILE_VIEWS) $(TOP_SDC) $(TOP_CLOSE),$(TOP_SDC))
$(TOP)/route.stamp: $(TOP)/global_route.odb FORCE
	$(call stamp,$(TOP)/global_route.odb flow/vcvt/route.tcl $(TOP_SETUP))
$(TOP)/eco.stamp: $(TOP)/route.odb $(TILE)/final.v $(TILE)/final.spef FORCE
	$(call stamp,$(TOP)/route.odb flow/vcvt/eco.tcl flow/vcvt/eco_route.tcl flow/vcvt/clock_pins.tcl flow/vcvt/channel_cells.tcl $(ECO) $(TOP_TILE_VIEWS) $(TOP_SDC) $(TOP_CLOSE) $(ECO_FLAT),$(TOP_SDC) $(TOP_ECO_SKIP))
$(TOP)/hold.stamp: $(TOP)/eco.odb $(TILE)/final.v $(TILE)/final.spef FORCE
	$(call stamp,$(TOP)/eco.odb flow/vcvt/hold.tcl flow/vcvt/eco_route.tcl flow/vcvt/channel_cells.tcl $(ECO) $(TOP_TILE_VIEWS) $(TOP_SDC) $(TOP_CLOSE) $(ECO_FLAT),$(TOP_SDC))
$(TOP)/final.stamp: $(TOP)/hold.odb FORCE
	$(call stamp,$(TOP)/hold.odb flow/vcvt/final.tcl $(TOP_TILE_VIEWS) $(TOP_SDC) $(TOP_CLOSE),$(TOP_SDC))

$(TOP)/cts.odb: $(TOP)/cts.stamp
	$(call run_stage,$(TOP),vcvt,clock,FLOW_SDC=$(TOP_SDC))
$(TOP)/global_route.odb: $(TOP)/global_route.stamp
	$(call run_stage,$(TOP),vcvt,global_route,FLOW_SDC=$(TOP_SDC))
$(TOP)/route.odb: $(TOP)/route.stamp
	$(call run_stage,$(TOP),vcvt,route,)
$(TOP)/eco.odb: $(TOP)/eco.stamp
	$(call run_stage,$(TOP),vcvt,eco,FLOW_SDC=$(TOP_SDC) ECO_SKIP=$(TOP_ECO_SKIP))
$(TOP)/hold.odb: $(TOP)/hold.stamp
	$(call run_stage,$(TOP),vcvt,hold,FLOW_SDC=$(TOP_SDC))
$(TOP)/final.odb $(TOP)/final.def $(TOP)/final.v $(TOP)/final.spef &: $(TOP)/final.stamp
	$(call run_stage,$(TOP),vcvt,final,FLOW_SDC=$(TOP_SDC))

$(TOP)/gds.stamp: $(TOP)/final.def $(TILE)/final.gds FORCE
	$(call stamp,$(TOP)/final.def $(TILE)/final.gds flow/common/stream_gds.py)
$(TOP)/final.gds: $(TOP)/gds.stamp
	DESIGN=vcvt DEF=$(TOP)/final.def GDS=$(TOP)/final.tmp.gds MACRO_LEFS="$(TOP_MACRO_LEFS)" MACRO_GDS=$(TILE)/final.gds \
	  BLACK_BOXES=fakeregfile_128x64 klayout -b -r flow/common/stream_gds.py > $(TOP)/final.gds.log 2>&1 \
	  || { tail -20 $(TOP)/final.gds.log; exit 1; }
	mv $(TOP)/final.tmp.gds $@
	$(call image,$(TOP),final,$(TOP_MACRO_LEFS))

TOP_VIEWS := $(TOP)/vcvt.lef $(foreach mode,func shift,$(foreach corner,ss tt ff,$(TOP)/vcvt_$(mode)_$(corner).lib))
$(TOP)/abstract.stamp: $(TOP)/final.odb $(TILE_MODELS) FORCE
	$(call stamp,$(TOP)/final.odb $(TOP)/final.spef flow/vcvt/abstract.tcl $(MODEL) $(TILE_MODELS) constraints/vcvt_func.sdc constraints/vcvt_shift.sdc $(TOP_SETUP))
$(TOP)/vcvt.lef $(TOP)/vcvt_func_ss.lib &: $(TOP)/abstract.stamp
	$(call run_stage,$(TOP),vcvt,abstract,CORNER=SS MODE=func,abstract_func_ss)
$(TOP)/vcvt_%.lib: $(TOP)/abstract.stamp
	$(call run_stage,$(TOP),vcvt,abstract,CORNER=$(call view_corner,$*) MODE=$(call view_mode,$*),abstract_$*)

clock-top:        $(TOP)/cts.odb
global-route-top: $(TOP)/global_route.odb
route-top:        $(TOP)/route.odb
eco-top:          $(TOP)/eco.odb
hold-top:         $(TOP)/hold.odb
final-top:        $(TOP)/final.gds
abstract-top:     $(TOP_VIEWS)

# -----------------------------------------------------------------------------
# Hand-off views
# -----------------------------------------------------------------------------
HANDOFF := $(BUILD)/handoff

# Final views of both levels for the plain SDCs. The top reads the tile's
# func views in both modes, as its sign-off does.
HANDOFF_INPUTS = HANDOFF_TILE_BUILD=$(TILE) HANDOFF_TOP_BUILD=$(TOP) \
                 $(foreach corner,SS TT FF,HANDOFF_TILE_LIBERTY_$(corner)=$(TILE)/vcvt_tile_func_$(shell echo $(corner) | tr A-Z a-z).lib)

.PHONY: handoff
handoff: final-tile abstract-tile final-top abstract-top
	rm -rf $(HANDOFF) && mkdir -p $(HANDOFF)/vcvt_tile $(HANDOFF)/vcvt
	cp $(TILE)/final.gds $(TILE)/final.v $(TILE)/final.spef $(TILE)/vcvt_tile.lef $(TILE_MODELS) $(HANDOFF)/vcvt_tile/
	cp constraints/vcvt_tile_func.sdc constraints/vcvt_tile_shift.sdc $(HANDOFF)/vcvt_tile/
	cp $(TOP)/final.gds $(TOP)/final.v $(TOP)/final.spef $(TOP_VIEWS) $(HANDOFF)/vcvt/
	cp constraints/vcvt_func.sdc constraints/vcvt_shift.sdc $(HANDOFF)/vcvt/
	$(HANDOFF_INPUTS) HANDOFF_THREADS=$(THREADS) bash scripts/handoff_sdc.sh $(HANDOFF) $(BUILD)/handoff_sdc
	cd $(HANDOFF) && sha256sum */* > SHA256SUMS

# -----------------------------------------------------------------------------
# Sign-off
# -----------------------------------------------------------------------------
# Both levels from their sources to GDS and views, then the sign-off command
# at each level and the project's own scripts. Every check runs, even after
# one has failed, and the target fails if any did.
CHECKS := $(BUILD)/checks

define check
	@echo "== $(1)"
	@if $(2) > $(CHECKS)/$(1).log 2>&1; then echo "PASS $(1)" > $(CHECKS)/$(1).result; \
	 else echo "FAIL $(1): see $(CHECKS)/$(1).log" > $(CHECKS)/$(1).result; fi
endef

FLAT = FLAT_TOP_NETLIST=$(TOP)/final.v FLAT_TOP_SPEF=$(TOP)/final.spef \
       FLAT_TILE_NETLIST=$(TILE)/final.v FLAT_TILE_SPEF=$(TILE)/final.spef \
       FLAT_REPORT_DIR=$(CHECKS)/flat_$(1)_$(2) sh scripts/flat_timing.sh $(2) constraints/vcvt_$(1).sdc

# Each timing view against STA of its own level's final netlist and SPEF
# under the constraints it was written from. The top's resets are bounded
# by set_max_delay alone, which no check in a view can carry.
MODEL_CHECK = MODEL_CHECK_DIR=$(CHECKS)/model_$(1)_$(2)_$(3) MODEL_CHECK_NETLIST=$(BUILD)/$(1)/final.v \
  MODEL_CHECK_SPEF=$(BUILD)/$(1)/final.spef MODEL_CHECK_TILE_MODEL=$(TILE)/vcvt_tile_func_$(3).lib \
  MODEL_CHECK_PATH_DELAY_PORTS="$(if $(filter vcvt-func,$(1)-$(2)),rst_n apb_rst_n)" MODEL_CHECK_THREADS=$(THREADS) \
  bash scripts/model_check.sh $(1) $(shell echo $(3) | tr a-z A-Z) $(2) $(BUILD)/$(1)/$(1)_$(2)_$(3).lib

# Flat timing runs both modes at every corner. In shift the case on
# scan_en moves from the port to its loads other than the clock gates' SE
# pins (flow/common/shift_case.tcl), because with SE held at 1 OpenSTA
# passes no rising edge through the kit's clock gate.
.PHONY: signoff flat-test
signoff: handoff
	@mkdir -p $(CHECKS) && rm -f $(CHECKS)/*.result
	$(call check,signoff_vcvt_tile,signoff run signoff/vcvt_tile.toml -D tile_build=$(TILE))
	$(call check,signoff_vcvt,signoff run signoff/vcvt.toml -D top_build=$(TOP) -D tile_build=$(TILE))
	$(call check,model_vcvt_tile_func_ss,$(call MODEL_CHECK,vcvt_tile,func,ss))
	$(call check,model_vcvt_tile_func_tt,$(call MODEL_CHECK,vcvt_tile,func,tt))
	$(call check,model_vcvt_tile_func_ff,$(call MODEL_CHECK,vcvt_tile,func,ff))
	$(call check,model_vcvt_tile_shift_ss,$(call MODEL_CHECK,vcvt_tile,shift,ss))
	$(call check,model_vcvt_tile_shift_tt,$(call MODEL_CHECK,vcvt_tile,shift,tt))
	$(call check,model_vcvt_tile_shift_ff,$(call MODEL_CHECK,vcvt_tile,shift,ff))
	$(call check,model_vcvt_func_ss,$(call MODEL_CHECK,vcvt,func,ss))
	$(call check,model_vcvt_func_tt,$(call MODEL_CHECK,vcvt,func,tt))
	$(call check,model_vcvt_func_ff,$(call MODEL_CHECK,vcvt,func,ff))
	$(call check,model_vcvt_shift_ss,$(call MODEL_CHECK,vcvt,shift,ss))
	$(call check,model_vcvt_shift_tt,$(call MODEL_CHECK,vcvt,shift,tt))
	$(call check,model_vcvt_shift_ff,$(call MODEL_CHECK,vcvt,shift,ff))
	$(call check,handoff_sdc,$(HANDOFF_INPUTS) HANDOFF_THREADS=$(THREADS) bash scripts/check_handoff_sdc.sh $(HANDOFF) $(CHECKS)/handoff_sdc)
	$(call check,flat_func_ss,$(call FLAT,func,SS))
	$(call check,flat_func_ff,$(call FLAT,func,FF))
	$(call check,flat_func_tt,$(call FLAT,func,TT))
	$(call check,flat_shift_ss,$(call FLAT,shift,SS))
	$(call check,flat_shift_tt,$(call FLAT,shift,TT))
	$(call check,flat_shift_ff,$(call FLAT,shift,FF))
	$(call check,hier_flat,$(HIER_FLAT_RUN) HIER_FLAT_STRICT=1 bash scripts/hier_flat.sh $(BUILD) $(CHECKS)/hier_flat)
	$(call check,vt_share_vcvt_tile,python3 scripts/vt_share.py $(TILE)/final.v)
	$(call check,vt_share_vcvt,python3 scripts/vt_share.py $(TOP)/final.v)
	$(call check,power_ratio,THREADS=$(THREADS) TILE_BUILD_DIR=$(TILE) TOP_BUILD_DIR=$(TOP) POWER_BUILD=$(CHECKS)/power bash scripts/power_ratio.sh vcvt)
	$(call check,floorplan_vcvt_tile,LEVEL=vcvt_tile ODB=$(TILE)/final.odb $(OPENROAD) -threads $(THREADS) scripts/check_floorplan.tcl)
	$(call check,floorplan_vcvt,LEVEL=vcvt ODB=$(TOP)/final.odb $(OPENROAD) -threads $(THREADS) scripts/check_floorplan.tcl)
	$(call check,scan_sim,$(MAKE) scan-sim BUILD=$(BUILD))
	$(call check,reset_xprop,bash tests/xprop/run.sh)
	$(call check,datasheet_tables,python3 scripts/datasheet_tables.py check --out $(CHECKS)/tables --committed doc/tables --build $(BUILD) --threads $(THREADS))
	@cat $(CHECKS)/*.result
	@! grep -q '^FAIL' $(CHECKS)/*.result

# The model check, seen to fail on bad views
.PHONY: model-test
model-test: $(TILE_VIEWS) $(TILE_MODELS) $(TOP_VIEWS) final-tile final-top
	MODEL_CHECK_NETLIST=$(TILE)/final.v MODEL_CHECK_SPEF=$(TILE)/final.spef MODEL_CHECK_THREADS=$(THREADS) \
	  MODEL_TEST_VIEW=$(TILE)/vcvt_tile_ff.lib MODEL_TEST_GOOD=$(TILE)/vcvt_tile_func_ff.lib \
	  MODEL_TEST_TOP_NETLIST=$(TOP)/final.v MODEL_TEST_TOP_SPEF=$(TOP)/final.spef \
	  MODEL_TEST_TOP_VIEW=$(TOP)/vcvt_func_ff.lib bash tests/model/run.sh

# The top's slack through the tile views against flat at the tile pins,
# and the script seen to fail on each of four bad inputs
HIER_FLAT_RUN = THREADS=$(shell echo $$(( ($(THREADS) + 1) / 2 ))) HIER_FLAT_JOBS=2
.PHONY: hier-flat hier-flat-test
hier-flat: final-tile final-top
	$(HIER_FLAT_RUN) bash scripts/hier_flat.sh $(BUILD) $(BUILD)/hier_flat

hier-flat-test: final-tile final-top
	bash tests/hier_flat/run.sh $(BUILD) $(BUILD)/hier_flat_test

# The flat timing script, seen to fail on each of seven bad inputs
flat-test: final-tile final-top
	FLAT_TOP_NETLIST=$(TOP)/final.v FLAT_TOP_SPEF=$(TOP)/final.spef FLAT_TILE_NETLIST=$(TILE)/final.v \
	  FLAT_TILE_SPEF=$(TILE)/final.spef bash tests/flat/run.sh

# -----------------------------------------------------------------------------
# Datasheet tables
# -----------------------------------------------------------------------------
# Read from the final databases and views already in the build folder, so
# that no stage is rerun. The committed tables in doc/tables must match them.
.PHONY: tables tables-test
tables:
	python3 scripts/datasheet_tables.py generate --out $(BUILD)/tables --build $(BUILD) --threads $(THREADS)

tables-test: tables
	bash tests/tables/run.sh $(BUILD)/tables

# Port budgets from the clock port, from plain SDCs generated on the final
# databases already in the build folder
PORT_BUDGETS ?= $(BUILD)/port_budgets
.PHONY: port-budgets handoff-test
port-budgets:
	$(HANDOFF_INPUTS) HANDOFF_THREADS=$(THREADS) bash scripts/handoff_sdc.sh $(PORT_BUDGETS)/sdc $(PORT_BUDGETS)
	python3 scripts/port_budgets.py $(PORT_BUDGETS)/generate doc/tables/port_budgets.rst

# The plain SDC check, seen to fail on each of seven bad inputs
handoff-test:
	$(HANDOFF_INPUTS) bash tests/handoff/run.sh $(BUILD)/handoff_test

# Hold, clock, power and ECO figures of the top run in the build folder,
# with the power of the last make signoff where there is one
.PHONY: top-table
top-table:
	THREADS=1 TABLE_JOBS=$(THREADS) bash scripts/top_table.sh $(TOP) $(BUILD)/top_table $(wildcard $(CHECKS)/power)

# -----------------------------------------------------------------------------
# Stage runner and layout picture
# -----------------------------------------------------------------------------
# $(1) build folder, $(2) level, $(3) script, $(4) settings, $(5) log name
define run_stage
	@mkdir -p $(1)
	BUILD_DIR=$(1) $(4) $(OPENROAD) flow/$(2)/$(3).tcl > $(1)/$(or $(5),$(3)).log 2>&1 \
	  || { tail -30 $(1)/$(or $(5),$(3)).log; exit 1; }
	@grep -h '^[a-z_]*: ' $(1)/$(or $(5),$(3)).log || true
endef

define image
	DEF=$(1)/$(2).def PNG=$(1)/$(2).png MACRO_LEFS="$(3)" klayout -b -r flow/common/layout_image.py \
	  > $(1)/$(2).png.log 2>&1
endef

# -----------------------------------------------------------------------------
# Continuous integration
# -----------------------------------------------------------------------------
# The tile at full size through global placement. The stage stops on a
# constraint that matches nothing, an unconstrained endpoint, an illegal
# macro or an unconnected supply pin.
ci-flow: $(TILE)/global_place.odb

# -----------------------------------------------------------------------------
# Project tests
# -----------------------------------------------------------------------------
# Model tests, the tile unit bench at both SLOTS values and the four-state
# reset simulation. The sign-off checks run from .ci/run.
test:
	python3 -m pytest -q model/tests tests/power tests/table tests/flat
	THREADS=$(THREADS) sh tb/unit/run_tile_bench.sh 4 1 6
	THREADS=$(THREADS) sh tb/unit/run_tile_bench.sh 2 1 6
	bash tests/xprop/run.sh

# -----------------------------------------------------------------------------
# Cleaning
# -----------------------------------------------------------------------------
clean-tile:
	rm -rf $(TILE)
clean-top:
	rm -rf $(TOP)

FORCE:

# -----------------------------------------------------------------------------
# Scan shift simulation
# -----------------------------------------------------------------------------
# Flushes a pattern through every chain of the final tile and top netlists,
# hold buffers in the chain links included.
.PHONY: scan-sim
scan-sim: $(TILE)/final.odb $(TOP)/final.odb
	THREADS=$(THREADS) SCAN_STAGE=final SCAN_BUILD=$(BUILD)/scan-sim TILE_BUILD_DIR=$(TILE) TOP_BUILD_DIR=$(TOP) \
	  bash tests/scan/run.sh all
