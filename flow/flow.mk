# Physical flow of the three levels

FLOW_DIR := flow
FLOW_BUILD := build/flow
FLOW_HOME ?= /opt/orfs/flow
FLOW_KIT := $(FLOW_HOME)/platforms/asap7
FLOW_NLDM := $(FLOW_KIT)/lib/NLDM
FLOW_THREADS ?= 8
# Threads of each level, pinned: a stage's key holds its command line, so a level rebuilt
# with another count rebuilds from synthesis, and placement depends on the count.
FLOW_THREADS_crt_slice := 8
FLOW_THREADS_crt_order := 3
# The top runs alone once the partitions are built, so it takes the machine's other cores.
FLOW_THREADS_crt_top := 14
flow_threads = $(or $(FLOW_THREADS_$(1)),$(FLOW_THREADS))
FLOW_STAGE := python3 $(FLOW_DIR)/stage.py
OPENROAD = openroad -no_init -no_splash -exit -threads $(call flow_threads,$(1))
OPENROAD_PYTHON := openroad -no_init -no_splash -exit -python
export FLOW_HOME FLOW_DIR FLOW_BUILD FLOW_THREADS

# Cell views: RVT first, then LVT and SLVT
FLOW_VTS := RVT LVT SLVT
FLOW_LIB_DIR := $(FLOW_BUILD)/lib
flow_cell_libs = $(foreach vt,$(FLOW_VTS),$(foreach group,AO_$(vt)_$(1)_nldm_211120 INVBUF_$(vt)_$(1)_nldm_220122 OA_$(vt)_$(1)_nldm_211120 SIMPLE_$(vt)_$(1)_nldm_211120,$(FLOW_LIB_DIR)/asap7sc7p5t_$(group).lib) $(FLOW_NLDM)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)
export FLOW_LIBS_SS := $(call flow_cell_libs,SS)
export FLOW_LIBS_FF := $(call flow_cell_libs,FF)
export FLOW_LIBS_TT := $(call flow_cell_libs,TT)
FLOW_LIB_FILES := $(filter $(FLOW_LIB_DIR)/%,$(FLOW_LIBS_SS) $(FLOW_LIBS_FF) $(FLOW_LIBS_TT))

$(FLOW_LIB_DIR)/%.lib: $(FLOW_NLDM)/%.lib.gz
	@mkdir -p $(dir $@)
	zcat $< > $@.tmp && mv $@.tmp $@

# Synthesis settings
export FLOW_PERIOD_PS := 1111
export FLOW_GATE_MIN := 4
export FLOW_CORE_MARGIN := 1.08
export FLOW_MACRO_HALO_X := 0.6
export FLOW_MACRO_HALO_Y := 0.54
export FLOW_PLACE_DENSITY := 0.62
# The top's band holds its logic at about a tenth of its area. At 0.62 the placer packed it
# into one block below the ordering partition, where global routing kept 182 overflows (run
# top-3); at 0.40 a five-round global route of the placed top kept 7. At 0.40 the ingress logic
# at the root ports packed a 20 um square to 70% after the tree stage's hold buffers, where the
# detailed router then held 43% of its violations; at 0.30 the densest square came to 52%, and
# the router's second round left 3,829 violations against 14,990 (top-8 record, studies A and E).
FLOW_PLACE_DENSITY_crt_top := 0.30
export FLOW_PLACE_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7_75t_* ICG* DFF* DHL* DLL*
export FLOW_SEQ_LIB := $(FLOW_NLDM)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
export FLOW_ABC_LIBS := $(filter %_RVT_SS_nldm_211120.lib %_RVT_SS_nldm_220122.lib %_LVT_SS_nldm_211120.lib %_LVT_SS_nldm_220122.lib,$(FLOW_LIBS_SS))
export FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7_75t_* SDF* ICG*

# Clock tree, hold and fill settings
export FLOW_CTS_ROOT_BUF := BUFx16f_ASAP7_75t_SL
export FLOW_CTS_BUFS := BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL
export FLOW_CTS_ROOT_GATE := ICGx4_ASAP7_75t_SL
export FLOW_CTS_GATE := ICGx2_ASAP7_75t_SL
export FLOW_HOLD_MARGIN_PS := 10

# Share of the violating endpoints that setup repair works on after the tree. The top's first
# tree misses by up to 300 ps on thousands of endpoints, where a full repair ran for hours.
FLOW_REPAIR_TNS_PCT_crt_slice := 100
FLOW_REPAIR_TNS_PCT_crt_order := 100
FLOW_REPAIR_TNS_PCT_crt_top := 5
export FLOW_FILL_CELLS := DECAPx10_ASAP7_75t_R DECAPx6_ASAP7_75t_R DECAPx4_ASAP7_75t_R DECAPx2_ASAP7_75t_R DECAPx1_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
FLOW_COMMON_RTL := rtl/common/crt_pkg.sv $(filter-out rtl/common/crt_pkg.sv,$(wildcard rtl/common/*.sv))

# Levels
FLOW_RTL_crt_slice := $(FLOW_COMMON_RTL) $(wildcard rtl/slice/*.sv)
FLOW_RTL_crt_order := $(FLOW_COMMON_RTL) $(wildcard rtl/order/*.sv)
FLOW_RTL_crt_top := $(FLOW_COMMON_RTL) $(wildcard rtl/slice/*.sv) $(wildcard rtl/order/*.sv) $(wildcard rtl/top/*.sv)
FLOW_BLACKBOXES_crt_top := crt_slice crt_order
FLOW_TOP_LAYER_crt_slice := M6
FLOW_TOP_LAYER_crt_order := M6
FLOW_TOP_LAYER_crt_top := M7
FLOW_PDN_crt_slice := $(FLOW_DIR)/pdn_partition.tcl
FLOW_PDN_crt_order := $(FLOW_DIR)/pdn_partition.tcl
FLOW_PDN_crt_top := $(FLOW_DIR)/pdn_top.tcl
FLOW_MACROS_crt_slice := fakeregfile_64x64
FLOW_MACROS_crt_order := fakeregfile_128x64
FLOW_LEFS_crt_top := $(FLOW_BUILD)/crt_slice/crt_slice.lef $(FLOW_BUILD)/crt_order/crt_order.lef
flow_corner_libs_crt_top = $(FLOW_BUILD)/crt_slice/crt_slice_$(1).lib $(FLOW_BUILD)/crt_order/crt_order_$(1).lib
FLOW_VIEWS_crt_top := $(FLOW_LEFS_crt_top) $(call flow_corner_libs_crt_top,slow) $(call flow_corner_libs_crt_top,fast)
FLOW_GDS_crt_top := $(FLOW_BUILD)/crt_slice/6_final.gds $(FLOW_BUILD)/crt_order/6_final.gds

# Global placement script of a level: its own (flow/levels/LEVEL.gpl.tcl) where it has one
flow_gpl_script = $(or $(wildcard $(FLOW_DIR)/levels/$(1).gpl.tcl),$(FLOW_DIR)/global_place.tcl)

# Stage targets of one level
define flow_level
$(1)_DIR := $(FLOW_BUILD)/$(1)
$(1)_STAMPS := $(FLOW_BUILD)/$(1)/stamps
$(1)_ENV := FLOW_LEVEL=$(1) FLOW_THREADS=$(call flow_threads,$(1)) FLOW_OUT=$(FLOW_BUILD)/$(1) FLOW_RTL="$(FLOW_RTL_$(1))" FLOW_BLACKBOXES="$(FLOW_BLACKBOXES_$(1))" \
  FLOW_MACRO_LEFS="$(foreach m,$(FLOW_MACROS_$(1)),$(FLOW_KIT)/lef/$(m).lef) $(FLOW_LEFS_$(1))" \
  FLOW_MACRO_LIBS="$(FLOW_NLDM)/fakeregfile_64x64.lib $(FLOW_NLDM)/fakeregfile_128x64.lib" \
  FLOW_MACRO_LIBS_SS="$(foreach m,$(FLOW_MACROS_$(1)),$(FLOW_NLDM)/$(m).lib) $(call flow_corner_libs_$(1),slow)" \
  FLOW_MACRO_LIBS_FF="$(foreach m,$(FLOW_MACROS_$(1)),$(FLOW_NLDM)/$(m).lib) $(call flow_corner_libs_$(1),fast)" \
  FLOW_PLACE_DENSITY=$(or $(FLOW_PLACE_DENSITY_$(1)),$(FLOW_PLACE_DENSITY)) FLOW_REPAIR_TNS_PCT=$(FLOW_REPAIR_TNS_PCT_$(1)) FLOW_PDN_GRID=$(FLOW_PDN_$(1)) FLOW_TOP_LAYER=$(FLOW_TOP_LAYER_$(1)) FLOW_SDC=$(FLOW_DIR)/sdc/$(1).func.sdc FLOW_SHIFT_SDC=$(FLOW_DIR)/sdc/$(1).shift.sdc
$(1)_ENV_NAMES := FLOW_TOP_LAYER FLOW_LEVEL FLOW_RTL FLOW_BLACKBOXES FLOW_MACRO_LEFS FLOW_MACRO_LIBS_SS FLOW_MACRO_LIBS_FF FLOW_PERIOD_PS FLOW_GATE_MIN FLOW_CORE_MARGIN FLOW_DONT_USE FLOW_MACRO_HALO_X FLOW_MACRO_HALO_Y FLOW_PLACE_DENSITY FLOW_PLACE_DONT_USE
$(1)_BACK_NAMES := $$($(1)_ENV_NAMES) FLOW_REPAIR_TNS_PCT FLOW_CTS_ROOT_BUF FLOW_CTS_BUFS FLOW_CTS_ROOT_GATE FLOW_CTS_GATE FLOW_HOLD_MARGIN_PS FLOW_FILL_CELLS
$(1)_SETUP := $(FLOW_DIR)/setup.tcl $(FLOW_LIB_FILES) $(FLOW_VIEWS_$(1))

.PHONY: flow-$(1)-synth flow-$(1)-floorplan flow-$(1)-pdn flow-$(1)-gpl flow-$(1)-stitch flow-$(1)-place flow-$(1)-report
.PHONY: flow-$(1)-cts flow-$(1)-grt flow-$(1)-route flow-$(1)-eco flow-$(1)-final flow-$(1)

flow-$(1)-synth: $(FLOW_LIB_FILES)
	@mkdir -p $$($(1)_DIR)
	$$($(1)_ENV) $(FLOW_STAGE) --name 1_synth --dir $$($(1)_DIR) --outputs 1_synth.v \
	  --inputs $(FLOW_DIR)/synth.tcl $(FLOW_DIR)/cell_count.py $$(FLOW_RTL_$(1)) --env $$($(1)_ENV_NAMES) \
	  -- sh -c 'yosys -c $(FLOW_DIR)/synth.tcl && python3 $(FLOW_DIR)/cell_count.py $$($(1)_DIR)/1_synth.v $$($(1)_DIR)/1_synth_cells.txt'

flow-$(1)-floorplan: flow-$(1)-synth
	$$($(1)_ENV) $(FLOW_STAGE) --name 2_1_floorplan --dir $$($(1)_DIR) --outputs 2_1_floorplan.odb \
	  --inputs $(FLOW_DIR)/floorplan.tcl $(FLOW_DIR)/macros.tcl $(FLOW_DIR)/levels/$(1).tcl $$($(1)_SETUP) \
	  --after $$($(1)_STAMPS)/1_synth.sha --env $$($(1)_ENV_NAMES) -- $(OPENROAD) $(FLOW_DIR)/floorplan.tcl
	$$($(1)_ENV) $(FLOW_STAGE) --name 2_2_scan_swap --dir $$($(1)_DIR) --outputs 2_2_scan_swap.odb \
	  --inputs $(FLOW_DIR)/scan_swap.py --after $$($(1)_STAMPS)/2_1_floorplan.sha \
	  -- $(OPENROAD_PYTHON) $(FLOW_DIR)/scan_swap.py $$($(1)_DIR)/2_1_floorplan.odb $$($(1)_DIR)/2_2_scan_swap.odb

flow-$(1)-pdn: flow-$(1)-floorplan
	$$($(1)_ENV) $(FLOW_STAGE) --name 2_3_pdn --dir $$($(1)_DIR) --outputs 2_3_pdn.odb \
	  --inputs $(FLOW_DIR)/pdn.tcl $(FLOW_PDN_$(1)) $$($(1)_SETUP) \
	  --after $$($(1)_STAMPS)/2_2_scan_swap.sha --env $$($(1)_ENV_NAMES) -- $(OPENROAD) $(FLOW_DIR)/pdn.tcl

flow-$(1)-gpl: flow-$(1)-pdn
	$$($(1)_ENV) $(FLOW_STAGE) --name 3_1_gpl --dir $$($(1)_DIR) --outputs 3_1_gpl.odb \
	  --inputs $$(call flow_gpl_script,$(1)) $(FLOW_DIR)/sdc/$(1).func.sdc $$($(1)_SETUP) \
	  --after $$($(1)_STAMPS)/2_3_pdn.sha --env $$($(1)_ENV_NAMES) -- $(OPENROAD) $$(call flow_gpl_script,$(1))

flow-$(1)-stitch: flow-$(1)-gpl
	$$($(1)_ENV) $(FLOW_STAGE) --name 3_2_scan_stitch --dir $$($(1)_DIR) --outputs 3_2_scan_stitch.odb \
	  --inputs $(FLOW_DIR)/scan_stitch.py $(FLOW_DIR)/levels/$(1).scan --after $$($(1)_STAMPS)/3_1_gpl.sha \
	  -- $(OPENROAD_PYTHON) $(FLOW_DIR)/scan_stitch.py $(FLOW_DIR)/levels/$(1).scan $$($(1)_DIR)/3_1_gpl.odb $$($(1)_DIR)/3_2_scan_stitch.odb

flow-$(1)-place: flow-$(1)-stitch
	$$($(1)_ENV) $(FLOW_STAGE) --name 3_3_place --dir $$($(1)_DIR) --outputs 3_3_place.odb \
	  --inputs $(FLOW_DIR)/place.tcl $(FLOW_DIR)/mirror.tcl $(FLOW_DIR)/sdc/$(1).func.sdc $$($(1)_SETUP) \
	  --after $$($(1)_STAMPS)/3_2_scan_stitch.sha --env $$($(1)_ENV_NAMES) \
	  -- sh -c '$(OPENROAD) $(FLOW_DIR)/place.tcl && FLOW_STAGE_NAME=3_3_place $(OPENROAD) $(FLOW_DIR)/mirror.tcl'

flow-$(1)-report: flow-$(1)-place
	$$($(1)_ENV) $(FLOW_STAGE) --name 3_4_report --dir $$($(1)_DIR) --outputs 3_place_timing.txt \
	  --inputs $(FLOW_DIR)/report.tcl $(FLOW_DIR)/sdc/$(1).func.sdc $(FLOW_DIR)/sdc/$(1).shift.sdc $$($(1)_SETUP) \
	  --after $$($(1)_STAMPS)/3_3_place.sha --env $$($(1)_ENV_NAMES) -- $(OPENROAD) $(FLOW_DIR)/report.tcl

flow-$(1)-cts: flow-$(1)-place
	$$($(1)_ENV) $(FLOW_STAGE) --name 4_cts --dir $$($(1)_DIR) --outputs 4_cts.odb \
	  --inputs $(FLOW_DIR)/cts.tcl $(wildcard $(FLOW_DIR)/levels/$(1).cts.tcl) \
	  $(if $(wildcard $(FLOW_DIR)/levels/$(1).cts.tcl),$(FLOW_DIR)/levels/clock_leaves.tcl) $(FLOW_DIR)/sdc/$(1).func.sdc $$($(1)_SETUP) \
	  $(FLOW_DIR)/mirror.tcl --after $$($(1)_STAMPS)/3_3_place.sha --env $$($(1)_BACK_NAMES) \
	  -- sh -c '$(OPENROAD) $(FLOW_DIR)/cts.tcl && FLOW_STAGE_NAME=4_cts $(OPENROAD) $(FLOW_DIR)/mirror.tcl'

flow-$(1)-grt: flow-$(1)-cts
	$$($(1)_ENV) $(FLOW_STAGE) --name 5_1_grt --dir $$($(1)_DIR) --outputs 5_1_grt.odb \
	  --inputs $(FLOW_DIR)/global_route.tcl $(wildcard $(FLOW_DIR)/levels/$(1).grt.tcl) $(FLOW_DIR)/sdc/$(1).func.sdc $$($(1)_SETUP) \
	  --after $$($(1)_STAMPS)/4_cts.sha --env $$($(1)_BACK_NAMES) -- $(OPENROAD) $(FLOW_DIR)/global_route.tcl

flow-$(1)-route: flow-$(1)-grt
	$$($(1)_ENV) $(FLOW_STAGE) --name 5_2_route --dir $$($(1)_DIR) --outputs 5_2_route.odb \
	  --inputs $(FLOW_DIR)/detail_route.tcl $(wildcard $(FLOW_DIR)/levels/$(1).route.tcl) $$($(1)_SETUP) \
	  --after $$($(1)_STAMPS)/5_1_grt.sha --env $$($(1)_BACK_NAMES) -- $(OPENROAD) $(FLOW_DIR)/detail_route.tcl

flow-$(1)-eco: flow-$(1)-route
	$$($(1)_ENV) $(FLOW_STAGE) --name 5_3_eco --dir $$($(1)_DIR) --outputs 5_3_eco.odb \
	  --inputs $(FLOW_DIR)/eco.tcl $(wildcard $(FLOW_DIR)/levels/$(1).eco.tcl) $(FLOW_DIR)/sdc/$(1).func.sdc $$($(1)_SETUP) \
	  --after $$($(1)_STAMPS)/5_2_route.sha --env $$($(1)_BACK_NAMES) -- $(OPENROAD) $(FLOW_DIR)/eco.tcl

flow-$(1)-final: flow-$(1)-eco
	$$($(1)_ENV) $(FLOW_STAGE) --name 6_1_final --dir $$($(1)_DIR) --outputs 6_final.odb 6_final.def 6_final.v 6_final.spef \
	  --inputs $(FLOW_DIR)/final.tcl $(FLOW_DIR)/sdc/$(1).func.sdc $(FLOW_DIR)/sdc/$(1).shift.sdc $$($(1)_SETUP) \
	  --after $$($(1)_STAMPS)/5_3_eco.sha --env $$($(1)_BACK_NAMES) -- $(OPENROAD) $(FLOW_DIR)/final.tcl
	$$($(1)_ENV) FLOW_PARTITION_GDS="$(FLOW_GDS_$(1))" $(FLOW_STAGE) --name 6_2_gds --dir $$($(1)_DIR) --outputs 6_final.gds \
	  --inputs $(FLOW_DIR)/gds.sh $(FLOW_GDS_$(1)) --after $$($(1)_STAMPS)/6_1_final.sha \
	  -- sh $(FLOW_DIR)/gds.sh

flow-$(1): flow-$(1)-final

# Run a script of your own in the level's environment, such as a study on a copy of a stage
.PHONY: flow-$(1)-run
flow-$(1)-run:
	$$($(1)_ENV) $(OPENROAD) $$(FLOW_SCRIPT)

# Run a shell script in the level's environment, such as a stage's command in a study folder
.PHONY: flow-$(1)-sh
flow-$(1)-sh:
	$$($(1)_ENV) sh $$(FLOW_SHELL_SCRIPT)
endef

$(foreach level,crt_slice crt_order crt_top,$(eval $(call flow_level,$(level))))

# CI runs the slice through global placement and stitching, and synthesizes the other levels
.PHONY: flow-ci flow-early-inputs
flow-ci: flow-crt_slice-stitch flow-crt_order-synth flow-crt_top-synth
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) flow-early-inputs

# Name each level's most advanced database for the early sign-off run
flow-early-inputs:
	@for level in crt_slice crt_order crt_top; do \
	  for file in 3_3_place.odb 3_2_scan_stitch.odb 1_synth.v; do \
	    if [ -f $(FLOW_BUILD)/$$level/$$file ]; then echo $(FLOW_BUILD)/$$level/$$file > $(FLOW_BUILD)/$$level/early_input; break; fi; \
	  done; \
	  echo "flow: early input of $$level: $$(cat $(FLOW_BUILD)/$$level/early_input 2>/dev/null)"; \
	done

# Abstract and timing models of a routed partition, one session a corner
define flow_abstract
.PHONY: flow-$(1)-abstract
flow-$(1)-abstract: flow-$(1)-final
	$$($(1)_ENV) FLOW_CORNER=slow $(FLOW_STAGE) --name 7_1_view_slow --dir $$($(1)_DIR) --outputs $(1).lef $(1)_slow.lib \
	  --inputs $(FLOW_DIR)/abstract.tcl $(FLOW_DIR)/sdc/$(1).func.sdc --after $$($(1)_STAMPS)/6_1_final.sha \
	  -- $(OPENROAD) $(FLOW_DIR)/abstract.tcl
	$$($(1)_ENV) FLOW_CORNER=typical $(FLOW_STAGE) --name 7_2_view_typical --dir $$($(1)_DIR) --outputs $(1)_typical.lib \
	  --inputs $(FLOW_DIR)/abstract.tcl $(FLOW_DIR)/sdc/$(1).func.sdc --after $$($(1)_STAMPS)/6_1_final.sha \
	  -- $(OPENROAD) $(FLOW_DIR)/abstract.tcl
	$$($(1)_ENV) FLOW_CORNER=fast $(FLOW_STAGE) --name 7_3_view_fast --dir $$($(1)_DIR) --outputs $(1)_fast.lib \
	  --inputs $(FLOW_DIR)/abstract.tcl $(FLOW_DIR)/sdc/$(1).func.sdc --after $$($(1)_STAMPS)/6_1_final.sha \
	  -- $(OPENROAD) $(FLOW_DIR)/abstract.tcl
endef

$(foreach level,crt_slice crt_order,$(eval $(call flow_abstract,$(level))))

# The top places the partitions' abstracts, and its GDS holds their layouts. FLOW_TOP_ONLY=1
# starts the top on the views already in the build folder, such as a partition's views from
# its global route, while the partitions finish.
ifneq ($(FLOW_TOP_ONLY),1)
flow-crt_top-floorplan: flow-crt_slice-abstract flow-crt_order-abstract
flow-crt_top-final: flow-crt_slice-final flow-crt_order-final
endif
