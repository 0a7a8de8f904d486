# ==========================================================================
# Makefile
# Batture-PPE flow from synthesis to placement
# ==========================================================================

LEVELS    := ppe_tile ppe_top
STAGES    := synth floorplan pdn place cts grt route eco final gds

NUM_CORES ?= 8
THREADS   ?=
BUILD     ?= build
VIEW_STAGE ?= 8_final

YOSYS     ?= yosys
OPENROAD  ?= openroad
KLAYOUT   ?= klayout
SIGNOFF   ?= signoff

export TMPDIR := /tmp

design_json = $(if $(filter ppe_top,$(1)),design.json,designs/$(1).json)
build_dir   = $(BUILD)/$(1)$(if $(THREADS),-threads$(THREADS))
run_stage   = $($(1)_env) $(2) > $($(1)_dir)/logs/$(3).log 2>&1 || (tail -20 $($(1)_dir)/logs/$(3).log; exit 1)

FLOW := flow/open.tcl flow/kit.tcl

KIT_DIR  := $(FLOW_HOME)/platforms/asap7
KIT_GDS  := $(foreach flavour,L R SL,$(KIT_DIR)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)
kit_lefs  = $(KIT_DIR)/lef/asap7_tech_1x_201209.lef \
            $(foreach flavour,L R SL,$(KIT_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
            $(if $(filter ppe_tile,$(1)),$(KIT_DIR)/lef/fakeram7_256x32.lef, \
              $(KIT_DIR)/lef/fakeram_256x64.lef $(KIT_DIR)/lef/fakeram_256x128.lef \
              $(abspath $(ppe_tile_dir)/views/ppe_tile.lef))
kit_gds   = $(KIT_GDS) $(if $(filter ppe_top,$(1)),$(abspath $(ppe_tile_dir)/8_final.gds))
json_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))

.PHONY: all model ci clean views $(LEVELS) \
        $(foreach level,$(LEVELS),$(addprefix $(level)-,$(STAGES) views check route-trial))
.DELETE_ON_ERROR:

all: $(LEVELS)

# --------------------------------------------------------------------------
# Flow stages
# --------------------------------------------------------------------------
# Each stage starts from the database that the stage before it saved.
define level_rules
$(1)_dir := $$(call build_dir,$(1))
$(1)_env := LEVEL=$(1) BUILD_DIR=$$($(1)_dir) NUM_CORES=$$(NUM_CORES) THREADS=$$(THREADS) \
            DESIGN_JSON=$$(or $$(DESIGN_JSON),$$(call design_json,$(1)))
$(1)_settings := flow/settings/$(1).tcl $$(wildcard constraints/$(1)*.sdc)
$(1)_plan     := $$(if $$(filter ppe_top,$(1)),flow/top_plan.tcl flow/top_macros.tcl)
$(1)_rtl := $$(call json_files,$$(or $$(DESIGN_JSON),$$(call design_json,$(1))))

$(1): $(1)-place
$(1)-synth:     $$($(1)_dir)/1_synth.v
$(1)-floorplan: $$($(1)_dir)/2_floorplan.odb
$(1)-pdn:       $$($(1)_dir)/3_pdn.odb
$(1)-place:     $$($(1)_dir)/4_place.odb
$(1)-cts:       $$($(1)_dir)/5_cts.odb
$(1)-grt:       $$($(1)_dir)/6_grt.odb
$(1)-route:     $$($(1)_dir)/7_route.odb
$(1)-eco:       $$($(1)_dir)/7_eco.odb
$(1)-final:     $$($(1)_dir)/8_final.odb
$(1)-gds:       $$($(1)_dir)/8_final.gds
$(1)-views:     $$($(1)_dir)/views/$(1).done
$(1)-image:     $$($(1)_dir)/$(1)_placed.png
$(1)-check:     $$($(1)_dir)/4_place.odb
	LEVEL=$(1) BUILD_DIR=$$($(1)_dir) DATABASE=$$< $$(OPENROAD) -no_init -exit scripts/check_floorplan.tcl
# The congestion map needs the GUI's heat map, so the trial runs it offscreen.
$(1)-route-trial: $$($(1)_dir)/4_place.odb
	$$(call run_stage,$(1),QT_QPA_PLATFORM=offscreen $$(OPENROAD) -gui -no_init flow/route_trial.tcl,4_route_trial)
	python3 scripts/congestion_image.py $$($(1)_dir)/reports/4_route_trial_congestion.csv \
	  $$($(1)_dir)/$(1)_congestion.png "$$$$(cat $$($(1)_dir)/reports/4_route_trial_strip.txt 2>/dev/null)"

$$($(1)_dir)/1_synth.v: flow/synth.tcl flow/kit.tcl flow/settings/$(1).tcl $$($(1)_rtl)
	@mkdir -p $$(@D)/logs
	$$(call run_stage,$(1),$$(YOSYS) -c flow/synth.tcl,1_synth)

$$($(1)_dir)/2_floorplan.odb: $$($(1)_dir)/1_synth.v flow/floorplan.tcl flow/pins.tcl $$($(1)_plan) \
                               $$(FLOW) $$($(1)_settings)
	$$(call run_stage,$(1),$$(OPENROAD) -no_init -exit flow/floorplan.tcl,2_floorplan)

$$($(1)_dir)/3_pdn.odb: $$($(1)_dir)/2_floorplan.odb flow/pdn.tcl $$(FLOW) $$($(1)_settings)
	$$(call run_stage,$(1),$$(OPENROAD) -no_init -exit flow/pdn.tcl,3_pdn)

$$($(1)_dir)/4_place.odb: $$($(1)_dir)/3_pdn.odb flow/place.tcl flow/pins.tcl flow/scan_chains.tcl \
                           $$(FLOW) $$($(1)_settings)
	$$(call run_stage,$(1),$$(OPENROAD) -no_init -exit flow/place.tcl,4_place)

$$($(1)_dir)/5_cts.odb: $$($(1)_dir)/4_place.odb flow/cts.tcl flow/hold.tcl flow/stage_report.tcl $$(FLOW) $$($(1)_settings)
	$$(call run_stage,$(1),$$(OPENROAD) -no_init -exit flow/cts.tcl,5_cts)

$$($(1)_dir)/6_grt.odb: $$($(1)_dir)/5_cts.odb flow/global_route.tcl flow/grt_setup.tcl flow/strip.tcl flow/balance.tcl flow/hold.tcl flow/stage_report.tcl $$(FLOW) $$($(1)_settings)
	$$(call run_stage,$(1),$$(OPENROAD) -no_init -exit flow/global_route.tcl,6_grt)

$$($(1)_dir)/7_route.odb: $$($(1)_dir)/6_grt.odb flow/route.tcl $$(FLOW) $$($(1)_settings)
	$$(call run_stage,$(1),$$(OPENROAD) -no_init -exit flow/route.tcl,7_route)

$$($(1)_dir)/7_eco.odb: $$($(1)_dir)/7_route.odb flow/eco.tcl flow/hold_cells.tcl flow/vt_swap.tcl flow/grt_setup.tcl flow/strip.tcl \
                         $$(FLOW) $$($(1)_settings)
	$$(call run_stage,$(1),ECO_ROUND=1 $$(OPENROAD) -no_init -exit flow/eco.tcl,7_eco)
	$$(call run_stage,$(1),ECO_ROUND=2 $$(OPENROAD) -no_init -exit flow/eco.tcl,7_eco_round2)
	$$(call run_stage,$(1),$$(OPENROAD) -no_init -exit flow/vt_swap.tcl,7_vt_swap)

$$($(1)_dir)/8_final.odb: $$($(1)_dir)/7_eco.odb flow/final.tcl $$(FLOW) $$($(1)_settings)
	$$(call run_stage,$(1),$$(OPENROAD) -no_init -exit flow/final.tcl,8_final)

# The kit's cell layouts replace the abstracts of the final DEF.
$$($(1)_dir)/8_final.gds: $$($(1)_dir)/8_final.odb flow/gds.py
	$$(call run_stage,$(1),DESIGN_TOP=$(1) GDS_STAGE=8_final \
	  GDS_LEFS="$$(call kit_lefs,$(1))" GDS_FILES="$$(call kit_gds,$(1))" \
	  $$(KLAYOUT) -b -r flow/gds.py,8_gds)

$$($(1)_dir)/$(1)_placed.png: $$($(1)_dir)/4_place.odb scripts/layout_image.py
	DEF_FILE=$$($(1)_dir)/4_place.def IMAGE_FILE=$$@ LEF_FILES="$$(call kit_lefs,$(1))" \
	  $$(KLAYOUT) -b -r scripts/layout_image.py

# The hand-off views come from the final database. CI writes them from the
# placed one (VIEW_STAGE=4_place), for the top's synthesis and early check.
# Each corner is written in a session of its own. The abstract is rewritten
# only when its content changes, so a level that reads it is rebuilt only
# then.
$$($(1)_dir)/views/$(1).lef: $$($(1)_dir)/views/$(1).done ;
$$($(1)_dir)/views/$(1).done: $$($(1)_dir)/$$(VIEW_STAGE).odb flow/views.tcl $$(FLOW) $$($(1)_settings) \
                             $$(if $$(filter 8_final,$$(VIEW_STAGE)),$$($(1)_dir)/8_final.gds)
	@mkdir -p $$(@D)
	for corner in slow fast typical; do \
	  CORNER=$$$$corner VIEW_SOURCE=$$(VIEW_STAGE).odb \
	  $$(call run_stage,$(1),$$(OPENROAD) -no_init -exit flow/views.tcl,views_$$$$corner) || exit 1; \
	done
	if [ "$$(VIEW_STAGE)" = 8_final ]; then \
	  cp $$($(1)_dir)/8_final.v $$(@D)/$(1).v && \
	  cp $$($(1)_dir)/8_final.spef $$(@D)/$(1).spef && \
	  cp $$($(1)_dir)/8_final.gds $$(@D)/$(1).gds && \
	  cp constraints/$(1).func.sdc constraints/$(1).shift.sdc $$(@D)/; \
	fi
	touch $$@
endef

$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

$(ppe_top_dir)/2_floorplan.odb: $(ppe_tile_dir)/views/ppe_tile.lef
$(ppe_top_dir)/8_final.gds: $(ppe_tile_dir)/8_final.gds

# --------------------------------------------------------------------------
# Models and checks
# --------------------------------------------------------------------------
model:
	model/murphi/run_models.sh

# Equivalence proofs of the top's surviving mutants, outside CI
.PHONY: prove-mutants
prove-mutants:
	scripts/prove_mutants.sh

# Port equivalence of the register slice with its earlier skid buffer
.PHONY: prove-slice
prove-slice:
	tests/cases/slice_equivalence/run.sh

# Port equivalence of the state bank arbiter with its earlier form
.PHONY: prove-arbiter
prove-arbiter:
	tests/cases/arbiter_equivalence/run.sh

# Ingress write buffer bound under header reads at their full rate
.PHONY: prove-buffer
prove-buffer:
	tests/cases/ingress_buffer_bound/run.sh

ci:
	$(SIGNOFF) run signoff/ppe_tile.toml --only lock,design,bench,mutants
	$(SIGNOFF) run signoff/ppe_top.toml --only lock,design,bench,mutants,coverage
	scripts/completion_loop.sh
	$(MAKE) ppe_tile-views ppe_top-synth VIEW_STAGE=4_place
	$(MAKE) ppe_tile-check
	$(SIGNOFF) run signoff/ppe_tile.toml --early $(ppe_tile_dir)/4_place.odb
	$(MAKE) ppe_top-views VIEW_STAGE=4_place
	$(SIGNOFF) run signoff/ppe_top.toml --early $(ppe_top_dir)/4_place.odb

# --------------------------------------------------------------------------
# Sign-off
# --------------------------------------------------------------------------
# Every level to GDS, the sign-off command at each level, and the
# project's own checks. make -k runs every check and fails if one failed.
# The top's synthesis reads no view of the tile, so it runs beside the
# tile's flow.
# The tile's sign-off runs while the top builds, with TILE_SIGNOFF_JOBS
# jobs beside the top's NUM_CORES threads. The top's levels check reads
# the tile's report from the build folder, so the top's sign-off waits
# for it. The own checks and the top's views read only the final
# databases, and run beside the top's sign-off. Their output is printed
# once all have ended.
TILE_SIGNOFF_JOBS ?= 4
signoff:
	$(MAKE) ppe_top-synth & synth=$$!; \
	$(MAKE) ppe_tile-views || status=1; \
	wait $$synth || status=1; \
	exit $${status:-0}
	@mkdir -p $(BUILD)/signoff
	status=0; \
	$(SIGNOFF) run signoff/ppe_tile.toml -j $(TILE_SIGNOFF_JOBS) -D build=$(BUILD) --out $(BUILD)/signoff/ppe_tile \
	  > $(BUILD)/signoff/ppe_tile.out 2>&1 & tile=$$!; \
	$(MAKE) ppe_top-gds || status=1; \
	wait $$tile || status=1; \
	cat $(BUILD)/signoff/ppe_tile.out; \
	$(MAKE) -k checks > $(BUILD)/signoff/checks.out 2>&1 & checks=$$!; \
	$(MAKE) ppe_top-views > $(BUILD)/signoff/views.out 2>&1 & views=$$!; \
	$(SIGNOFF) run signoff/ppe_top.toml -j $(NUM_CORES) -D build=$(BUILD) --out $(BUILD)/signoff/ppe_top || status=1; \
	wait $$checks || status=1; \
	wait $$views || status=1; \
	cat $(BUILD)/signoff/checks.out $(BUILD)/signoff/views.out; \
	exit $$status

CHECKS := scan-tile scan-top reset-tile reset-top flat-timing clock-trees slvt floorplan-figures \
          completion-loop power-ratios sram-enables ir-drop

.PHONY: signoff checks $(addprefix check-,$(CHECKS))
checks: $(addprefix check-,$(CHECKS))

tile_final := $(ppe_tile_dir)/8_final.odb
top_final  := $(ppe_top_dir)/8_final.odb

check-scan-tile:
	scripts/scan_shift.sh ppe_tile $(tile_final) $(ppe_tile_dir)/reports/scan_chains.txt
check-scan-top:
	scripts/scan_shift.sh ppe_top $(top_final) $(ppe_top_dir)/reports/scan_chains.txt \
	  $(tile_final) $(ppe_tile_dir)/reports/scan_chains.txt
check-reset-tile:
	scripts/reset_sim.sh ppe_tile $(tile_final)
check-reset-top:
	scripts/reset_sim.sh ppe_top $(top_final) $(tile_final)

# Flat timing reads the final netlists and the SPEF of each level.
check-flat-timing:
	status=0; \
	for mode in func shift; do for corner in slow fast; do \
	  CORNER=$$corner MODE=$$mode TOP_NETLIST=$(ppe_top_dir)/8_final.v TILE_NETLIST=$(ppe_tile_dir)/8_final.v \
	  TOP_SPEF=$(ppe_top_dir)/8_final.spef TILE_SPEF=$(ppe_tile_dir)/8_final.spef \
	  sta -threads 4 -no_init -no_splash -exit scripts/flat_sta.tcl || status=1; \
	done; done; exit $$status
check-clock-trees:
	status=0; \
	for level in ppe_tile ppe_top; do for mode in func shift; do for corner in slow fast; do \
	  LEVEL=$$level DATABASE=$(BUILD)/$$level/8_final.odb SPEF=$(BUILD)/$$level/8_final.spef \
	  CORNER=$$corner MODE=$$mode NUM_CORES=4 $(OPENROAD) -no_init -exit scripts/clock_tree.tcl || status=1; \
	done; done; done; exit $$status
check-slvt:
	TILE_INPUT=$(tile_final) TOP_INPUT=$(top_final) $(OPENROAD) -no_init -exit scripts/slvt_share.tcl
check-floorplan-figures:
	TILE_FLOORPLAN=$(ppe_tile_dir)/2_floorplan.odb TILE_FINAL=$(tile_final) TOP_DATABASE=$(top_final) \
	  $(OPENROAD) -no_init -exit scripts/floorplan_figures.tcl
check-completion-loop:
	scripts/completion_loop.sh

# The two simulations share one work folder, and IR drop reads the power
# that the ratios wrote, so they run in this order.
check-sram-enables:
	tclsh scripts/sram_enables.tcl $(top_final) $(tile_final)
check-power-ratios: check-sram-enables
	tclsh scripts/power_ratios.tcl $(top_final) $(tile_final)
check-ir-drop: check-power-ratios
	tclsh scripts/ir_drop.tcl ppe_tile $(tile_final)
	tclsh scripts/ir_drop.tcl ppe_top $(top_final)

clean:
	rm -rf $(foreach level,$(LEVELS),$(call build_dir,$(level)))
