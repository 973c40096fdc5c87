# Physical flow stages

FLOW_OUT ?= build/flow
THREADS ?= 8
RTL_FILES ?= rtl/roe_pkg.sv $(filter-out rtl/roe_pkg.sv,$(sort $(wildcard rtl/*.sv)))
export FLOW_OUT THREADS RTL_FILES

# Yosys's ABC hangs when the temporary folder's path is long
export TMPDIR := /tmp

FLOW_SETTINGS := flow/settings.tcl flow/open.tcl
FLOW_SDC := constraints/func.sdc
OPENROAD := openroad -exit -no_init

# Run one stage with its log, timing it and showing the log's end on failure
define run_stage
	@mkdir -p $(FLOW_OUT)/logs $(FLOW_OUT)/reports
	@echo "flow: $(1) started at $$(date +%H:%M:%S)"
	@start=$$(date +%s); \
	if $(2) > $(FLOW_OUT)/logs/$(1).log 2>&1; then \
	    seconds=$$(( $$(date +%s) - start )); \
	    echo "$(1) $$seconds" >> $(FLOW_OUT)/logs/times.txt; \
	    echo "flow: $(1) done in $$seconds s"; \
	else \
	    tail -n 30 $(FLOW_OUT)/logs/$(1).log; \
	    echo "flow: $(1) FAILED, log in $(FLOW_OUT)/logs/$(1).log"; \
	    exit 1; \
	fi
endef

.PHONY: synth floorplan place_global place cts grt route gds ci_place check_constraints check_floorplan \
	check_floorplan_bad_input clean_flow

# Synthesis
synth: $(FLOW_OUT)/1_synth.v
$(FLOW_OUT)/1_synth.v: $(RTL_FILES) flow/synth.tcl flow/settings.tcl
	$(call run_stage,1_synth,yosys -c flow/synth.tcl)

# Floorplan, macros, pins, power grid and scan flops
floorplan: $(FLOW_OUT)/2_5_scan.odb
$(FLOW_OUT)/2_1_floorplan.odb: $(FLOW_OUT)/1_synth.v flow/floorplan.tcl $(FLOW_SETTINGS) $(FLOW_SDC)
	$(call run_stage,2_1_floorplan,$(OPENROAD) flow/floorplan.tcl)
$(FLOW_OUT)/2_2_macros.odb: $(FLOW_OUT)/2_1_floorplan.odb flow/macros.tcl
	$(call run_stage,2_2_macros,$(OPENROAD) flow/macros.tcl)
$(FLOW_OUT)/2_3_pins.odb: $(FLOW_OUT)/2_2_macros.odb flow/pins.tcl
	$(call run_stage,2_3_pins,$(OPENROAD) flow/pins.tcl)
$(FLOW_OUT)/2_4_pdn.odb: $(FLOW_OUT)/2_3_pins.odb flow/pdn.tcl
	$(call run_stage,2_4_pdn,$(OPENROAD) flow/pdn.tcl)
$(FLOW_OUT)/2_5_scan.odb: $(FLOW_OUT)/2_4_pdn.odb flow/scan.tcl
	$(call run_stage,2_5_scan,$(OPENROAD) flow/scan.tcl)

# Placement
place_global: $(FLOW_OUT)/3_place_global.odb
$(FLOW_OUT)/3_place_global.odb: $(FLOW_OUT)/2_5_scan.odb flow/place_global.tcl
	$(call run_stage,3_place_global,$(OPENROAD) flow/place_global.tcl)
$(FLOW_OUT)/3_resize.odb: $(FLOW_OUT)/3_place_global.odb flow/resize.tcl
	$(call run_stage,3_resize,$(OPENROAD) flow/resize.tcl)
place: $(FLOW_OUT)/3_place.odb
$(FLOW_OUT)/3_place.odb: $(FLOW_OUT)/3_resize.odb flow/place_detail.tcl
	$(call run_stage,3_place,$(OPENROAD) flow/place_detail.tcl)

# Clock tree and routing
cts: $(FLOW_OUT)/4_cts.odb
$(FLOW_OUT)/4_cts.odb: $(FLOW_OUT)/3_place.odb flow/cts.tcl
	$(call run_stage,4_cts,$(OPENROAD) flow/cts.tcl)
grt: $(FLOW_OUT)/5_1_grt.odb
$(FLOW_OUT)/5_1_grt.odb: $(FLOW_OUT)/4_cts.odb flow/grt.tcl
	$(call run_stage,5_1_grt,$(OPENROAD) flow/grt.tcl)
route: $(FLOW_OUT)/5_route.odb
$(FLOW_OUT)/5_route.odb: $(FLOW_OUT)/5_1_grt.odb flow/route.tcl
	$(call run_stage,5_route,$(OPENROAD) flow/route.tcl)

# Stream the GDS from the routed DEF with the platform's KLayout technology
# The technology's LEF paths count from the DEF's folder, so the file is written there. The SRAMs are
# abstracts with no layout in the kit, so their cells stay empty.
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
GDS_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	$(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(PLATFORM_DIR)/lef/fakeram7_64x256.lef \
	$(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeram7_128x64.lef
GDS_CELLS := $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds
gds: $(FLOW_OUT)/6_final.gds
$(FLOW_OUT)/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	    --lef-files $(GDS_LEFS) --reference-dir $(FLOW_OUT)
$(FLOW_OUT)/6_final.gds: $(FLOW_OUT)/5_route.odb $(FLOW_OUT)/klayout.lyt
	$(call run_stage,6_gds,env GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=fretwork_roe \
	    -rd in_def=$(FLOW_OUT)/5_route.def -rd in_files="$(GDS_CELLS)" -rd seal_file= \
	    -rd out_file=$@ -rd tech_file=$(FLOW_OUT)/klayout.lyt -rd layer_map= \
	    -r $(FLOW_HOME)/util/def2stream.py)

# Check both modes' constraints on one checkpoint
define check_modes
	$(call run_stage,constraints_func_$(1),MODE=func CHECKPOINT=$(1) $(OPENROAD) flow/check_constraints.tcl)
	$(call run_stage,constraints_shift_$(1),MODE=shift CHECKPOINT=$(1) $(OPENROAD) flow/check_constraints.tcl)
endef

# Landing run: synthesis to global placement, then both modes' constraints on the placed netlist
ci_place: $(FLOW_OUT)/3_place_global.odb
	$(call check_modes,3_place_global)

CHECKPOINT ?= 3_place
check_constraints: $(FLOW_OUT)/$(CHECKPOINT).odb
	$(call check_modes,$(CHECKPOINT))

# Floorplan and scan targets on the placed design
PLACED_DB ?= $(FLOW_OUT)/3_place_global.odb
check_floorplan: $(PLACED_DB) $(FLOW_OUT)/2_5_scan.odb
	START_DB=$(FLOW_OUT)/2_5_scan.odb PLACED_DB=$(PLACED_DB) $(OPENROAD) scripts/check_floorplan.tcl

# The check must fail on settings that break the targets, at the items they break
check_floorplan_bad_input: $(PLACED_DB) $(FLOW_OUT)/2_5_scan.odb
	@mkdir -p $(FLOW_OUT)/logs
	@if FLOORPLAN_SETTINGS=tests/cases/floorplan_wrong_settings.tcl START_DB=$(FLOW_OUT)/2_5_scan.odb \
	    PLACED_DB=$(PLACED_DB) $(OPENROAD) scripts/check_floorplan.tcl \
	    > $(FLOW_OUT)/logs/check_floorplan_bad_input.log 2>&1; then \
	    echo "check_floorplan: wrong settings passed"; exit 1; \
	fi
	@grep "FAIL" $(FLOW_OUT)/logs/check_floorplan_bad_input.log
	@grep -q "FAIL settings_utilization" $(FLOW_OUT)/logs/check_floorplan_bad_input.log
	@grep -q "FAIL settings_routing_layers" $(FLOW_OUT)/logs/check_floorplan_bad_input.log
	@echo "check_floorplan: wrong settings failed at utilization and routing layers, as they must"

clean_flow:
	rm -rf $(FLOW_OUT)/1_* $(FLOW_OUT)/2_* $(FLOW_OUT)/3_* $(FLOW_OUT)/4_* $(FLOW_OUT)/5_* $(FLOW_OUT)/6_* \
	    $(FLOW_OUT)/logs $(FLOW_OUT)/reports
