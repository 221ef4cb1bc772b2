DESIGN := doradito
BUILD_DIR := build/$(DESIGN)
SCRATCH_DIR := build/flow_scratch

PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
KIT_LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
LIB_DIR := $(BUILD_DIR)/lib
PYTHON ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),python3)

RTL_DIR ?= rtl
RTL_FILES := $(sort $(wildcard $(RTL_DIR)/*.sv))
SDC_FILES := $(sort $(wildcard constraints/*.sdc constraints/*.tcl))

# Liberty by threshold and corner
libs = $(LIB_DIR)/asap7sc7p5t_AO_$(1)_$(2)_nldm_211120.lib \
       $(LIB_DIR)/asap7sc7p5t_INVBUF_$(1)_$(2)_nldm_220122.lib \
       $(LIB_DIR)/asap7sc7p5t_OA_$(1)_$(2)_nldm_211120.lib \
       $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(1)_$(2)_nldm_211120.lib \
       $(KIT_LIB_DIR)/asap7sc7p5t_SEQ_$(1)_$(2)_nldm_220123.lib
MACROS := fakeram_256x128 fakeregfile_64x64 fakeregfile_128x64
MACRO_LIBS := $(foreach macro,$(MACROS),$(KIT_LIB_DIR)/$(macro).lib)
MACRO_LEFS := $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)

SYNTH_LIBS := $(call libs,LVT,SS) $(call libs,RVT,SS)
DFF_LIB := $(KIT_LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
SLOW_LIBS := $(call libs,LVT,SS) $(call libs,RVT,SS) $(call libs,SLVT,SS) $(MACRO_LIBS)
TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS := $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
FAST_LIBS := $(call libs,LVT,FF) $(call libs,RVT,FF) $(call libs,SLVT,FF) $(MACRO_LIBS)
GZ_LIBS := $(filter $(LIB_DIR)/%,$(SLOW_LIBS) $(FAST_LIBS))

export DESIGN BUILD_DIR SCRATCH_DIR PLATFORM_DIR RTL_DIR SYNTH_LIBS DFF_LIB MACRO_LIBS \
  SLOW_LIBS TECH_LEF CELL_LEFS MACRO_LEFS
export STAGE_VARIABLES := DESIGN PLATFORM_DIR SYNTH_LIBS DFF_LIB MACRO_LIBS SLOW_LIBS TECH_LEF \
  CELL_LEFS MACRO_LEFS

STAGE := flow/stage.sh
OPENROAD := openroad -exit -no_init -no_splash
FLOW_COMMON := flow/settings.tcl flow/common.tcl

.PHONY: all libs synth floorplan global_place place cts route eco finish report-stage picture picture-final ci-flow \
  check-flow check-floorplan check-floorplan-selftest ci-flow-selftest clean-stamps

all: place

libs: $(GZ_LIBS)

$(LIB_DIR)/%.lib: $(KIT_LIB_DIR)/%.lib.gz
	@mkdir -p $(LIB_DIR)
	gzip -dc $< > $@.tmp && mv $@.tmp $@

synth: libs
	@$(STAGE) 1_synth $(BUILD_DIR)/1_synth.v $(RTL_FILES) flow/synth.tcl flow/settings.tcl -- \
	  yosys -q -l $(BUILD_DIR)/logs/1_synth.yosys.log -c flow/synth.tcl

floorplan: synth
	@$(STAGE) 2_floorplan $(BUILD_DIR)/2_floorplan.odb $(BUILD_DIR)/stamps/1_synth $(FLOW_COMMON) \
	  flow/floorplan.tcl flow/macros.tcl flow/pins.tcl flow/pdn.tcl flow/scan_swap.tcl -- \
	  $(OPENROAD) flow/floorplan.tcl

global_place: floorplan
	@$(STAGE) 3_1_global_place $(BUILD_DIR)/3_1_global_place.odb $(BUILD_DIR)/stamps/2_floorplan \
	  $(FLOW_COMMON) flow/global_place.tcl flow/scan_stitch.tcl flow/spares.tcl flow/settings_spares.tcl $(SDC_FILES) -- \
	  $(OPENROAD) flow/global_place.tcl

place: global_place
	@$(STAGE) 3_2_place_repair $(BUILD_DIR)/3_2_place_repair.odb $(BUILD_DIR)/stamps/3_1_global_place \
	  $(FLOW_COMMON) flow/place.tcl flow/scan_enable_tree.tcl $(SDC_FILES) -- \
	  env PLACE_MODE=shift $(OPENROAD) flow/place.tcl
	@$(STAGE) 3_3_place_func $(BUILD_DIR)/3_3_place_func.odb $(BUILD_DIR)/stamps/3_2_place_repair \
	  $(FLOW_COMMON) flow/place.tcl $(SDC_FILES) -- \
	  env PLACE_MODE=func $(OPENROAD) flow/place.tcl
	@$(STAGE) 3_place $(BUILD_DIR)/3_place.odb $(BUILD_DIR)/stamps/3_3_place_func \
	  $(FLOW_COMMON) flow/place.tcl $(SDC_FILES) -- \
	  env PLACE_MODE=capture $(OPENROAD) flow/place.tcl
	@for mode in func capture shift; do \
	  $(STAGE) 3_place_timing_$$mode $(BUILD_DIR)/reports/3_place_$$mode.summary \
	    $(BUILD_DIR)/stamps/3_place $(FLOW_COMMON) flow/report_timing.tcl $(SDC_FILES) -- \
	    env REPORT_MODE=$$mode REPORT_STAGE=3_place $(OPENROAD) flow/report_timing.tcl || exit 1; \
	done
	@cat $(BUILD_DIR)/reports/3_place_*.summary

# Clock tree and everything after it time both corners in one session
BACKEND := $(FLOW_COMMON) flow/settings_backend.tcl flow/backend.tcl
BACKEND_RUN := env FAST_LIBS="$(FAST_LIBS)" $(OPENROAD)

cts: place
	@$(STAGE) 4_0_tree $(BUILD_DIR)/4_0_tree.odb $(BUILD_DIR)/stamps/3_place $(BACKEND) flow/cts.tcl flow/clock_prep.tcl flow/clock_tree.tcl flow/scan_reorder.tcl \
	  flow/settings_spares.tcl \
	  $(SDC_FILES) -- $(BACKEND_RUN) flow/cts.tcl
	@$(STAGE) 4_1_cts $(BUILD_DIR)/4_1_cts.odb $(BUILD_DIR)/stamps/4_0_tree $(BACKEND) flow/cts_func.tcl \
	  $(SDC_FILES) -- $(BACKEND_RUN) flow/cts_func.tcl
	@$(STAGE) 4_2_cts_capture $(BUILD_DIR)/4_2_cts_capture.odb $(BUILD_DIR)/stamps/4_1_cts $(BACKEND) \
	  flow/cts_repair.tcl $(SDC_FILES) -- env REPAIR_MODE=capture $(BACKEND_RUN) flow/cts_repair.tcl
	@$(STAGE) 4_cts $(BUILD_DIR)/4_cts.odb $(BUILD_DIR)/stamps/4_2_cts_capture $(BACKEND) \
	  flow/cts_repair.tcl $(SDC_FILES) -- env REPAIR_MODE=shift $(BACKEND_RUN) flow/cts_repair.tcl
	@$(MAKE) --no-print-directory report-stage REPORT_STAGE=4_cts

route: cts
	@$(STAGE) 5_1_grt_func $(BUILD_DIR)/5_1_grt_func.odb $(BUILD_DIR)/stamps/4_cts $(BACKEND) \
	  flow/global_route.tcl $(SDC_FILES) -- env GRT_MODE=func $(BACKEND_RUN) flow/global_route.tcl
	@$(STAGE) 5_1_grt_capture $(BUILD_DIR)/5_1_grt_capture.odb $(BUILD_DIR)/stamps/5_1_grt_func $(BACKEND) \
	  flow/global_route.tcl $(SDC_FILES) -- env GRT_MODE=capture $(BACKEND_RUN) flow/global_route.tcl
	@$(STAGE) 5_1_grt $(BUILD_DIR)/5_1_grt.odb $(BUILD_DIR)/stamps/5_1_grt_capture $(BACKEND) \
	  flow/global_route.tcl $(SDC_FILES) -- env GRT_MODE=shift $(BACKEND_RUN) flow/global_route.tcl
	@$(STAGE) 5_route $(BUILD_DIR)/5_route.odb $(BUILD_DIR)/stamps/5_1_grt $(BACKEND) flow/detail_route.tcl \
	  -- $(BACKEND_RUN) flow/detail_route.tcl

# Scripted ECO on the routed database, one mode a session
eco: route
	@$(STAGE) 6_1_eco_func $(BUILD_DIR)/6_1_eco_func.odb $(BUILD_DIR)/stamps/5_route $(BACKEND) flow/eco.tcl flow/extract_spef.tcl \
	  $(SDC_FILES) -- env ECO_MODE=func $(BACKEND_RUN) flow/eco.tcl
	@$(STAGE) 6_1_eco_func_2 $(BUILD_DIR)/6_1_eco_func_2.odb $(BUILD_DIR)/stamps/6_1_eco_func $(BACKEND) flow/eco.tcl flow/extract_spef.tcl \
	  $(SDC_FILES) -- env ECO_MODE=func ECO_ROUND=2 $(BACKEND_RUN) flow/eco.tcl
	@$(STAGE) 6_2_eco_capture $(BUILD_DIR)/6_2_eco_capture.odb $(BUILD_DIR)/stamps/6_1_eco_func_2 $(BACKEND) \
	  flow/eco.tcl flow/extract_spef.tcl $(SDC_FILES) -- env ECO_MODE=capture $(BACKEND_RUN) flow/eco.tcl
	@$(STAGE) 6_eco $(BUILD_DIR)/6_eco.odb $(BUILD_DIR)/stamps/6_2_eco_capture $(BACKEND) flow/eco.tcl flow/extract_spef.tcl \
	  $(SDC_FILES) -- env ECO_MODE=shift $(BACKEND_RUN) flow/eco.tcl

KLAYOUT_TECH := $(PLATFORM_DIR)/KLayout/asap7.lyt
CELL_GDS := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

finish: eco
	@$(STAGE) 7_finish $(BUILD_DIR)/final.odb $(BUILD_DIR)/stamps/6_eco $(BACKEND) flow/finish.tcl -- \
	  $(BACKEND_RUN) flow/finish.tcl
	@$(STAGE) 7_gds $(BUILD_DIR)/final.gds $(BUILD_DIR)/stamps/7_finish flow/stream_gds.py -- \
	  klayout -zz -r flow/stream_gds.py -rd tech=$(KLAYOUT_TECH) -rd lefs="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" \
	  -rd def_file=$(BUILD_DIR)/final.def -rd gds="$(CELL_GDS)" -rd top=$(DESIGN) -rd empty_ok="fake.*" \
	  -rd out=$(BUILD_DIR)/final.gds
	@$(MAKE) --no-print-directory report-stage REPORT_STAGE=final REPORT_STAMP=7_finish

# Timing of a saved stage in every mode, one session a mode
report-stage:
	@for mode in func capture shift; do \
	  $(STAGE) $(REPORT_STAGE)_timing_$$mode $(BUILD_DIR)/reports/$(REPORT_STAGE)_$$mode.summary \
	    $(BUILD_DIR)/stamps/$(or $(REPORT_STAMP),$(REPORT_STAGE)) $(BACKEND) flow/report_backend.tcl flow/extract_spef.tcl $(SDC_FILES) -- \
	    env REPORT_MODE=$$mode REPORT_STAGE=$(REPORT_STAGE) $(BACKEND_RUN) flow/report_backend.tcl || exit 1; \
	done
	@cat $(BUILD_DIR)/reports/$(REPORT_STAGE)_*.summary | grep -v " 0.0 failing_endpoints 0" || true

# The routed layout: macros, cells by unit, the clock trees and the spare groups
picture-final: finish
	@$(STAGE) picture_final $(BUILD_DIR)/picture_final.txt $(BUILD_DIR)/stamps/7_finish $(FLOW_COMMON) \
	  flow/picture_final.tcl flow/settings_spares.tcl -- $(OPENROAD) flow/picture_final.tcl
	$(PYTHON) flow/picture_final.py $(BUILD_DIR)/picture_final.txt $(BUILD_DIR)/doradito_routed.png

picture: place
	@$(STAGE) picture $(BUILD_DIR)/picture_boxes.txt $(BUILD_DIR)/stamps/3_place flow/picture.tcl -- \
	  $(OPENROAD) flow/picture.tcl
	$(PYTHON) flow/picture.py $(BUILD_DIR)/picture_boxes.txt $(BUILD_DIR)/doradito_placed.png

# CI gates
CHECK_DIR := $(BUILD_DIR)/checks
SELFTEST_DIR := $(SCRATCH_DIR)/selftest
CHECK_DB ?= $(BUILD_DIR)/3_1_global_place.odb
CHECK_CONSTRAINTS ?= constraints

ci-flow: global_place
	@$(MAKE) --no-print-directory check-flow CHECK_DB=$(BUILD_DIR)/3_1_global_place.odb
	@$(MAKE) --no-print-directory check-floorplan CHECK_DB=$(BUILD_DIR)/3_1_global_place.odb

check-flow:
	@rm -rf $(CHECK_OUT) && mkdir -p $(CHECK_OUT)
	@for pair in "func shift" "capture physical"; do \
	  for part in $$pair; do \
	    env CHECK_PART=$$part CHECK_DB=$(CHECK_DB) CHECK_OUT=$(CHECK_OUT) CHECK_CONSTRAINTS=$(CHECK_CONSTRAINTS) \
	      $(OPENROAD) scripts/check_flow.tcl > $(CHECK_OUT)/$$part.log 2>&1 & \
	  done; wait; \
	done
	@env CHECK_PART=verdict CHECK_OUT=$(CHECK_OUT) tclsh scripts/check_flow.tcl

check-floorplan:
	@env CHECK_DB=$(CHECK_DB) $(OPENROAD) scripts/check_floorplan.tcl > $(CHECK_OUT_FLOORPLAN) 2>&1; \
	  status=$$?; grep "^check_floorplan\|^FAIL" $(CHECK_OUT_FLOORPLAN); exit $$status

CHECK_OUT ?= $(CHECK_DIR)/flow
CHECK_OUT_FLOORPLAN ?= $(CHECK_DIR)/floorplan.log

# Each check must fail on a damaged copy, and for the reason that its case file gives. A case
# file holds one damage line and one message line (a grep pattern) besides comments, and any
# other content fails the selftest.
SELFTEST_CASES := tests/cases/selftest

define read_case
case_file=$(SELFTEST_CASES)/$(1).case; \
if [ ! -f $$case_file ]; then echo "selftest $(1): no case file $$case_file"; exit 1; fi; \
if grep -q -v -e '^[#]' -e '^$$' -e '^damage: .' -e '^message: .' $$case_file || \
  [ $$(grep -c '^damage: .' $$case_file) -ne 1 ] || [ $$(grep -c '^message: .' $$case_file) -ne 1 ]; then \
  echo "selftest $(1): $$case_file is not one damage line and one message line"; exit 1; \
fi; \
damage=$$(sed -n 's/^damage: //p' $$case_file); \
message=$$(sed -n 's/^message: //p' $$case_file)
endef

define expect_failure
	@mkdir -p $(SELFTEST_DIR)
	@$(call read_case,$(1)); \
	if $(2) > $(SELFTEST_DIR)/$(1).log 2>&1; then \
	  echo "selftest $(1): the check passed a damaged input"; exit 1; \
	elif ! grep -q -e "$$message" $(SELFTEST_DIR)/$(1).log; then \
	  echo "selftest $(1): the check failed without '$$message'"; tail -5 $(SELFTEST_DIR)/$(1).log; exit 1; \
	else \
	  echo "selftest $(1): fails as it should"; \
	fi
endef

# The damaged copy of a case, from a source file or folder, by the tool that its damage kind
# names. Only leaf_delay is known to the clock tree check.
define damage
	@mkdir -p $(SELFTEST_DIR)
	@$(call read_case,$(1)); \
	kind=$${damage%% *}; fault=$${damage#$$kind}; fault=$${fault# }; \
	case $$kind in \
	  layout) env DAMAGE=$$fault DAMAGE_FROM=$(2) DAMAGE_TO=$(3) $(OPENROAD) scripts/damage.tcl ;; \
	  final) env CHECK_DB=$(2) CHECK_DAMAGE=$$fault DAMAGE_TO=$(3) $(OPENROAD) scripts/check_final.tcl ;; \
	  clock_tree) test "$$fault" = leaf_delay && \
	    env CLOCK_PART=damage CHECK_DB=$(2) DAMAGE_TO=$(3) $(OPENROAD) scripts/check_clock_tree.tcl ;; \
	  sim) tclsh scripts/sim_damage.tcl $$fault $(2) $(3) ;; \
	  setting) variable=$${fault%% *}; grep -q "^set $$variable " $(2) && \
	    sed "s/^set $$variable .*/set $$fault/" $(2) > $(3) ;; \
	  constraint) mode=$${fault%% *}; rm -rf $(3) && mkdir -p $(3) && cp $(2)/* $(3)/ && \
	    test -f $(3)/$$mode.sdc && printf '%s\n' "$${fault#$$mode }" >> $(3)/$$mode.sdc ;; \
	  missing) rm -rf $(3) ;; \
	  *) echo "no damage of kind $$kind"; false ;; \
	esac > $(SELFTEST_DIR)/$(1).damage.log 2>&1 || \
	  { echo "selftest $(1): no damaged copy for '$$damage'"; tail -5 $(SELFTEST_DIR)/$(1).damage.log; exit 1; }
endef

ci-flow-selftest:
	$(call damage,unmatched,constraints,$(SELFTEST_DIR)/constraints)
	$(call expect_failure,unmatched,$(MAKE) --no-print-directory check-flow CHECK_CONSTRAINTS=$(SELFTEST_DIR)/constraints CHECK_OUT=$(SELFTEST_DIR)/unmatched_out)
	$(call damage,unclocked_flop,$(CHECK_DB),$(SELFTEST_DIR)/unclocked_flop.odb)
	$(call expect_failure,unclocked_flop,$(MAKE) --no-print-directory check-flow CHECK_DB=$(SELFTEST_DIR)/unclocked_flop.odb CHECK_OUT=$(SELFTEST_DIR)/unclocked_flop_out)
	$(call damage,macro_off_grid,$(CHECK_DB),$(SELFTEST_DIR)/macro_off_grid.odb)
	$(call expect_failure,macro_off_grid,$(MAKE) --no-print-directory check-flow CHECK_DB=$(SELFTEST_DIR)/macro_off_grid.odb CHECK_OUT=$(SELFTEST_DIR)/macro_off_grid_out)
	$(call damage,macro_overlap,$(CHECK_DB),$(SELFTEST_DIR)/macro_overlap.odb)
	$(call expect_failure,macro_overlap,$(MAKE) --no-print-directory check-flow CHECK_DB=$(SELFTEST_DIR)/macro_overlap.odb CHECK_OUT=$(SELFTEST_DIR)/macro_overlap_out)
	$(call damage,supply_open,$(CHECK_DB),$(SELFTEST_DIR)/supply_open.odb)
	$(call expect_failure,supply_open,$(MAKE) --no-print-directory check-flow CHECK_DB=$(SELFTEST_DIR)/supply_open.odb CHECK_OUT=$(SELFTEST_DIR)/supply_open_out)

check-floorplan-selftest:
	$(call damage,settings_aspect,flow/settings.tcl,$(SELFTEST_DIR)/settings_aspect.tcl)
	$(call expect_failure,settings_aspect,env CHECK_DB=$(CHECK_DB) CHECK_SETTINGS=$(SELFTEST_DIR)/settings_aspect.tcl $(OPENROAD) scripts/check_floorplan.tcl)
	$(call damage,settings_layers,flow/settings.tcl,$(SELFTEST_DIR)/settings_layers.tcl)
	$(call expect_failure,settings_layers,env CHECK_DB=$(CHECK_DB) CHECK_SETTINGS=$(SELFTEST_DIR)/settings_layers.tcl $(OPENROAD) scripts/check_floorplan.tcl)
	$(call damage,channel_narrow,$(CHECK_DB),$(SELFTEST_DIR)/channel_narrow.odb)
	$(call expect_failure,channel_narrow,env CHECK_DB=$(SELFTEST_DIR)/channel_narrow.odb $(OPENROAD) scripts/check_floorplan.tcl)
	$(call damage,halo_missing,$(CHECK_DB),$(SELFTEST_DIR)/halo_missing.odb)
	$(call expect_failure,halo_missing,env CHECK_DB=$(SELFTEST_DIR)/halo_missing.odb $(OPENROAD) scripts/check_floorplan.tcl)
	$(call damage,orientation_flipped,$(CHECK_DB),$(SELFTEST_DIR)/orientation_flipped.odb)
	$(call expect_failure,orientation_flipped,env CHECK_DB=$(SELFTEST_DIR)/orientation_flipped.odb $(OPENROAD) scripts/check_floorplan.tcl)
	$(call damage,pin_east,$(CHECK_DB),$(SELFTEST_DIR)/pin_east.odb)
	$(call expect_failure,pin_east,env CHECK_DB=$(SELFTEST_DIR)/pin_east.odb $(OPENROAD) scripts/check_floorplan.tcl)
	$(call damage,chain_crossing,$(CHECK_DB),$(SELFTEST_DIR)/chain_crossing.odb)
	$(call expect_failure,chain_crossing,env CHECK_DB=$(SELFTEST_DIR)/chain_crossing.odb $(OPENROAD) scripts/check_floorplan.tcl)

clean-stamps:
	rm -rf $(BUILD_DIR)/stamps

print-%:
	@echo $($*)

# Function and models
SIGNOFF_CONFIG := signoff/doradito.toml
SIGNOFF_OUT := build/signoff

.PHONY: bench model signoff-function signoff-early ci signoff

bench:
	tb/run.sh

model:
	$(MAKE) -C model

signoff-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/function

signoff-early: global_place
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD_DIR)/3_1_global_place.odb --out $(SIGNOFF_OUT)/early

# Continuous integration: the bench and mutants, the reset structure of the RTL, the flow
# through global placement with its own checks, and the early sign-off of the constraints and
# taps on the placed database.
ci: signoff-function check-resets check-resets-selftest ci-flow signoff-early

# Sign-off scripts, simulations and hand-off views
include $(sort $(wildcard make/*.mk))

# Full sign-off from a clean checkout: the layout to GDS, the views, the sign-off command and
# the project's own checks. Every part runs, and the target fails if any of them failed.
# SIGNOFF_FLAGS=--record renews runs/signoff.csv from the run's figures.
OWN_CHECKS := check-resets check-final check-clock-tree check-latch sim-scan sim-reset sim-occ

signoff: finish
	@mkdir -p $(SIGNOFF_OUT)
	@status=0; \
	$(MAKE) --no-print-directory views || status=1; \
	$(PYTHON) scripts/scan_table.py --check $(BUILD_DIR)/views/$(DESIGN)_scan.txt || \
	  { echo "the occ test's chain table is not this layout's: make scan-table and commit it"; status=1; }; \
	signoff run $(SIGNOFF_CONFIG) -D layout=$(BUILD_DIR) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/full > $(SIGNOFF_OUT)/full.log 2>&1 || status=1; \
	tail -n 1 $(SIGNOFF_OUT)/full.log; \
	grep -q "^SIGNOFF PASS" $(SIGNOFF_OUT)/full.log || status=1; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check > $(SIGNOFF_OUT)/$$check.log 2>&1 && echo "$$check: pass" || \
	    { echo "$$check: FAIL, see $(SIGNOFF_OUT)/$$check.log"; status=1; }; \
	done; \
	exit $$status
