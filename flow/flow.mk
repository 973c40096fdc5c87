# Physical flow stages

FLOW_OUT ?= build/flow
THREADS ?= 8
RTL_FILES ?= rtl/roe_pkg.sv $(filter-out rtl/roe_pkg.sv,$(sort $(wildcard rtl/*.sv)))
export FLOW_OUT THREADS RTL_FILES

# Yosys's ABC hangs when the temporary folder's path is long
export TMPDIR := /tmp

FLOW_SETTINGS := flow/settings.tcl flow/open.tcl flow/rc.tcl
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

.PHONY: synth floorplan place_global place cts grt route vt gds ci_place check_constraints check_floorplan \
	check_floorplan_bad_input clean_flow repair eco check_frozen_macros check_frozen_macros_bad_input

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

# Repair on the routed database, with the parasitics extracted from it
repair: $(FLOW_OUT)/5_2_repair.odb
$(FLOW_OUT)/5_route.spef: $(FLOW_OUT)/5_route.odb scripts/extract_parasitics.tcl flow/extract.tcl
	$(call run_stage,5_route_extract,ODB=$< SPEF=$@ $(OPENROAD) scripts/extract_parasitics.tcl)
# The first half repairs and legalizes, the second routes the changed nets and fills, each with its checkpoint.
REPAIR_SCRIPTS := flow/repair_common.tcl flow/extract.tcl $(FLOW_SETTINGS) $(FLOW_SDC)
# Drivers are sized up to 125 ps on their extracted wires first, buffers go only on nets that no size serves
# (slew margin 15%), and setup is repaired by sizing alone, as on runs r12e and r12f.
A0_REPAIR := REPAIR_STEPS="resize slew setup hold" REPAIR_RESIZE_TARGET=125 REPAIR_SLEW_MARGIN=15 \
	REPAIR_SETUP_SIZING=1 REPAIR_SETUP_MARGIN=5
$(FLOW_OUT)/5_2_repair_placed.odb: $(FLOW_OUT)/5_route.odb $(FLOW_OUT)/5_route.spef flow/repair_routed.tcl \
	$(REPAIR_SCRIPTS)
	$(call run_stage,5_2_repair_placed,$(A0_REPAIR) $(OPENROAD) flow/repair_routed.tcl)
$(FLOW_OUT)/5_2_repair.odb: $(FLOW_OUT)/5_2_repair_placed.odb flow/repair_route.tcl $(REPAIR_SCRIPTS)
	$(call run_stage,5_2_repair,$(OPENROAD) flow/repair_route.tcl)
# Swap the LVT cells of paths that still miss setup for their SLVT twins, on the extracted wires, which stay as
# they are, and then the clock cells of a launch register's own branch where no data cell is left
$(FLOW_OUT)/5_2_1_vt.odb: $(FLOW_OUT)/5_2_repair.odb flow/vt_swap.tcl $(REPAIR_SCRIPTS)
	$(call run_stage,5_2_1_vt,VT_RESULT=5_2_1_vt VT_LAUNCH_CLOCK=1 $(OPENROAD) flow/vt_swap.tcl)
# A second round repairs on the extraction of the first. After one round from a clean checkout (run r14, 14
# threads), sign-off read 27 pins over 150 ps at SS, most on BUFx2 to BUFx4 drivers of 70 to 90 um wires that the
# first round's slew step had added or left, and one M3 corner-to-corner fault between net23966 and the held
# trunk net clock_tree_64 at 207.10, 99.98 um. The round sizes drivers on their extracted wires first, keeps BUFx2
# and BUFx3 out of the slew repair and gives each net whose pins change a wire estimate (as B0's later rounds do),
# and routes every net of the first round's router report again with the M3 halo round the held trunk that
# B0's routing keeps. It first sizes up the tree's cells whose extracted wires they drive over 65 ps: on run r15 one
# delay cell of the tree's balancing drove its wire at 158.8 ps at SS, and the core's skew read 141.5 ps.
A0_REPAIR_2 := $(A0_REPAIR) REPAIR_STEPS="clock resize slew setup hold" REPAIR_PARASITICS=spef \
	REPAIR_SLEW_DONT_USE="BUFx2_* BUFx3_*" REPAIR_CHANGED_NET_RC="0.055 0.33" REPAIR_WIRE_RC="0.055 0.33" \
	REPAIR_CHANGED_NET_TARGET=125
$(FLOW_OUT)/5_2_2_repair_placed.odb: $(FLOW_OUT)/5_2_1_vt.odb flow/repair_routed.tcl $(REPAIR_SCRIPTS)
	$(call run_stage,5_2_2_repair_placed,REPAIR_START=$(FLOW_OUT)/5_2_1_vt.odb REPAIR_SPEF=$(FLOW_OUT)/5_2_1_vt.spef \
	    REPAIR_START_DRC=$(FLOW_OUT)/reports/5_2_repair_drc.rpt REPAIR_RESULT=5_2_2_repair $(A0_REPAIR_2) \
	    $(OPENROAD) flow/repair_routed.tcl)
# The second round lays every signal net afresh, the clock nets keeping their wires: on run r15 the first round's
# routing among the kept wires stopped at 6,604 violations spread over the die (4,116 shorts), and the second round's
# started at 40,219.
$(FLOW_OUT)/5_2_2_repair.odb: $(FLOW_OUT)/5_2_2_repair_placed.odb flow/repair_route.tcl $(REPAIR_SCRIPTS)
	$(call run_stage,5_2_2_repair,REPAIR_RESULT=5_2_2_repair REPAIR_ROUTE_ALL=1 REPAIR_HOLD_HALO="{M3 20 20}" \
	    $(OPENROAD) flow/repair_route.tcl)
$(FLOW_OUT)/5_2_2_vt.odb: $(FLOW_OUT)/5_2_2_repair.odb flow/vt_swap.tcl $(REPAIR_SCRIPTS)
	$(call run_stage,5_2_2_vt,VT_START=5_2_2_repair VT_RESULT=5_2_2_vt VT_LAUNCH_CLOCK=1 $(OPENROAD) flow/vt_swap.tcl)
# A third round mends what the second left for sign-off, changing as few cells as it can. On run r15 sign-off read 14
# pins over 150 ps at SS: nine on long wires of large buffers that only a buffer mends, and five on the SE pins of
# u_park's re-entry head gate and its clones, on the scan-enable net that the earlier rounds left alone while case
# analysis held it. It read four corner-to-corner faults between new wires and held trunk nets, two on M2 and two on
# M4, whose signal nets are routed again. Setup and hold are repaired with a small margin only, since r15's second
# round met both (+4.7 ps at SS, +2.4 ps at FF).
A0_REPAIR_3 := REPAIR_STEPS="slew setup hold" REPAIR_PARASITICS=spef REPAIR_SLEW_MARGIN=5 REPAIR_SCAN_FREE=1 \
	REPAIR_SLEW_DONT_USE="BUFx2_* BUFx3_*" REPAIR_CHANGED_NET_RC="0.055 0.33" REPAIR_WIRE_RC="0.055 0.33" \
	REPAIR_CHANGED_NET_TARGET=125 REPAIR_SETUP_SIZING=1 REPAIR_SETUP_MARGIN=2 REPAIR_HOLD_MARGIN=2 \
	REPAIR_REROUTE_NETS="_25342_ net23487 _40092_ net28834"
$(FLOW_OUT)/5_2_3_repair_placed.odb: $(FLOW_OUT)/5_2_2_vt.odb flow/repair_routed.tcl $(REPAIR_SCRIPTS)
	$(call run_stage,5_2_3_repair_placed,REPAIR_START=$(FLOW_OUT)/5_2_2_vt.odb REPAIR_SPEF=$(FLOW_OUT)/5_2_2_vt.spef \
	    REPAIR_START_DRC=$(FLOW_OUT)/reports/5_2_2_repair_drc.rpt REPAIR_RESULT=5_2_3_repair $(A0_REPAIR_3) \
	    $(OPENROAD) flow/repair_routed.tcl)
# The round lays every signal net afresh, with a halo round the held trunk on M4 as well as M3. On r15 the 49 changed
# nets routed among the kept wires, with the four trunk nets left free for the router to mend, stopped at 473
# violations, most of them along those trunk nets and beside the new buffers of the scan-enable net.
$(FLOW_OUT)/5_2_3_repair.odb: $(FLOW_OUT)/5_2_3_repair_placed.odb flow/repair_route.tcl $(REPAIR_SCRIPTS)
	$(call run_stage,5_2_3_repair,REPAIR_RESULT=5_2_3_repair REPAIR_ROUTE_ALL=1 \
	    REPAIR_HOLD_HALO="{M3 20 20} {M4 20 20}" $(OPENROAD) flow/repair_route.tcl)
$(FLOW_OUT)/5_2_3_vt.odb: $(FLOW_OUT)/5_2_3_repair.odb flow/vt_swap.tcl $(REPAIR_SCRIPTS)
	$(call run_stage,5_2_3_vt,VT_START=5_2_3_repair VT_RESULT=5_2_3_vt VT_LAUNCH_CLOCK=1 $(OPENROAD) flow/vt_swap.tcl)
# A fourth round mends the last faults that sign-off read after the third (run r16): one pin over 150 ps at SS
# (place25028/A, 164.1 ps), at the far end of a BUFx12f's 100 um wire past u_ctx_bank2, and four corner-to-corner
# faults beside held trunk nets, one on M2 and three on M4. M4 asks 40 nm between corners (M2 and M3 20 nm), so the
# third round's 20 nm halo on M4 was too small. The M2 fault sits at the C pin of _62342_, over which
# clock_tree_43's trunk jogs down to M2, and has come back in every round since r15: the cell moves to a free span
# of the row below, clear of the jog. The round buffers the slow net, routes it and the signal nets of the faults
# again among the kept wires, and keeps a halo of the layer's corner spacing round the held trunk on M2 to M4.
A0_REPAIR_4 := REPAIR_STEPS="slew setup hold" REPAIR_PARASITICS=spef REPAIR_SLEW_MARGIN=5 REPAIR_SCAN_FREE=1 \
	REPAIR_SLEW_DONT_USE="BUFx2_* BUFx3_*" REPAIR_CHANGED_NET_RC="0.055 0.33" REPAIR_WIRE_RC="0.055 0.33" \
	REPAIR_CHANGED_NET_TARGET=125 REPAIR_SETUP_SIZING=1 REPAIR_SETUP_MARGIN=2 REPAIR_HOLD_MARGIN=2 \
	REPAIR_REROUTE_NETS="_25342_ _05458_ net33882 net28382" REPAIR_CELL_MOVES="{_62342_ 204.30 64.53}"
$(FLOW_OUT)/5_2_4_repair_placed.odb: $(FLOW_OUT)/5_2_3_vt.odb flow/repair_routed.tcl $(REPAIR_SCRIPTS)
	$(call run_stage,5_2_4_repair_placed,REPAIR_START=$(FLOW_OUT)/5_2_3_vt.odb REPAIR_SPEF=$(FLOW_OUT)/5_2_3_vt.spef \
	    REPAIR_START_DRC=$(FLOW_OUT)/reports/5_2_3_repair_drc.rpt REPAIR_RESULT=5_2_4_repair $(A0_REPAIR_4) \
	    $(OPENROAD) flow/repair_routed.tcl)
$(FLOW_OUT)/5_2_4_repair.odb: $(FLOW_OUT)/5_2_4_repair_placed.odb flow/repair_route.tcl $(REPAIR_SCRIPTS)
	$(call run_stage,5_2_4_repair,REPAIR_RESULT=5_2_4_repair \
	    REPAIR_HOLD_HALO="{M2 20 20} {M3 20 20} {M4 40 40}" $(OPENROAD) flow/repair_route.tcl)
$(FLOW_OUT)/5_2_4_vt.odb: $(FLOW_OUT)/5_2_4_repair.odb flow/vt_swap.tcl $(REPAIR_SCRIPTS)
	$(call run_stage,5_2_4_vt,VT_START=5_2_4_repair VT_RESULT=5_2_4_vt VT_LAUNCH_CLOCK=1 $(OPENROAD) flow/vt_swap.tcl)
# The final database gives the write-back buffer's row-1 choice registers the names of the RTL, which synthesis's
# memory widening took from them (flow/register_names.tcl): no cell, net or wire changes.
vt: $(FLOW_OUT)/5_3_vt.odb
$(FLOW_OUT)/5_3_vt.odb: $(FLOW_OUT)/5_2_4_vt.odb flow/register_names.tcl flow/extract.tcl
	$(call run_stage,5_3_vt,NAMES_START_DB=$(FLOW_OUT)/5_2_4_vt.odb NAMES_RESULT=5_3_vt $(OPENROAD) \
	    flow/register_names.tcl)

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
$(FLOW_OUT)/6_final.gds: $(FLOW_OUT)/5_3_vt.odb $(FLOW_OUT)/klayout.lyt
	$(call run_stage,6_gds,env GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=fretwork_roe \
	    -rd in_def=$(FLOW_OUT)/5_3_vt.def -rd in_files="$(GDS_CELLS)" -rd seal_file= \
	    -rd out_file=$@ -rd tech_file=$(FLOW_OUT)/klayout.lyt -rd layer_map= \
	    -r $(FLOW_HOME)/util/def2stream.py)

# B0 hold and slew ECO on A0's routed database
# The stages write their logs under the ECO's folder, which the A0 stages before them must not inherit.
ECO_OUT ?= build/eco
# Both are taken as the file is read, since the ECO's stages give FLOW_OUT another value in their recipes. B0 starts
# from A0's last threshold swap, which swaps cells only, so its router report is that of the repair's routing; A0's
# final database differs from it only in the names of 12 registers, which B0's last stage gives its own database.
ifndef ECO_START
ECO_START := $(FLOW_OUT)/5_2_4_vt
endif
ifndef ECO_START_DRC
ECO_START_DRC := $(dir $(ECO_START))reports/5_2_4_repair_drc.rpt
endif
ECO_SDC := eco/func.sdc eco/shift.sdc
eco: $(ECO_OUT)/b0_vt.odb $(ECO_OUT)/6_final.gds
# Repair slew, setup and hold under B0's constraints, adding and resizing cells only, on A0's extraction, which holds
# the wires of every net that the router laid (the global-route estimate missed their detours on run r12c's B0)
# The resizer reads the design's transition limit, so REPAIR_MAX_TRANSITION gives it B0's 100 ps, and a 10% slew
# margin leaves room for the wires of the new buffers, which it doesn't see. Drivers are sized up first, to 90 ps on
# their kept wires, so that only the nets that no size serves get buffers. The slew step frees scan_en and
# test_mode, since B0's design-wide limit of 100 ps binds their nets too and repair_design skips them while held.
B0_REPAIR := REPAIR_MAX_TRANSITION=100 REPAIR_STEPS="resize slew setup hold" REPAIR_RESIZE_TARGET=90 \
	REPAIR_SETUP_SIZING=1 REPAIR_SDC=eco/func.sdc REPAIR_KEEP_CELLS=1 REPAIR_SLEW_MARGIN=10 REPAIR_SCAN_FREE=1
$(ECO_OUT)/b0_route_placed.odb: private override FLOW_OUT := $(ECO_OUT)
$(ECO_OUT)/b0_route_placed.odb: $(ECO_START).odb flow/repair_routed.tcl $(REPAIR_SCRIPTS) $(ECO_SDC)
	$(call run_stage,b0_route_placed,REPAIR_START=$(ECO_START).odb REPAIR_SPEF=$(ECO_START).spef \
	    REPAIR_START_DRC=$(ECO_START_DRC) REPAIR_RESULT=b0_route $(B0_REPAIR) $(OPENROAD) flow/repair_routed.tcl)
# The first round changes some 6,700 nets. Routed among the kept wires they stopped at 1,875 violations that no
# pass of the router cleared (run r12j's B0, build/eco_q), so every signal net is routed afresh (one violation left
# on build/eco_q2), the clock nets keeping their wires.
# Every routing of the change keeps a halo round the held trunk nets' shapes on M3, 20 nm across the layer's
# direction and along it, left out beside kept wires: routed afresh without one (build/eco_q2), nine new wires lay
# corner to corner with trunk pads on M3 and one on M2, which the router doesn't judge against a held wire and
# sign-off marks (M3.S.6, M2.S.6). M2, where the cells' pins are reached, keeps no halo: with M2 strips as well the
# fifth round's routing stayed at 474 violations (build/eco_q6). M4 keeps a halo of its own corner spacing, 40 nm: on
# A0 of run r16 three new M4 wires lay corner to corner with trunk pads inside that.
B0_HALO := REPAIR_HOLD_HALO="{M3 20 20} {M4 40 40}"
$(ECO_OUT)/b0_route.odb: private override FLOW_OUT := $(ECO_OUT)
$(ECO_OUT)/b0_route.odb: $(ECO_OUT)/b0_route_placed.odb flow/repair_route.tcl $(REPAIR_SCRIPTS) $(ECO_SDC)
	$(call run_stage,b0_route,REPAIR_RESULT=b0_route REPAIR_SDC=eco/func.sdc REPAIR_ROUTE_ALL=1 $(B0_HALO) \
	    $(OPENROAD) flow/repair_route.tcl)
$(ECO_OUT)/b0_1_vt.odb: private override FLOW_OUT := $(ECO_OUT)
$(ECO_OUT)/b0_1_vt.odb: $(ECO_OUT)/b0_route.odb flow/vt_swap.tcl $(REPAIR_SCRIPTS) $(ECO_SDC)
	$(call run_stage,b0_1_vt,VT_START=b0_route VT_RESULT=b0_1_vt VT_SDC=eco/func.sdc $(OPENROAD) flow/vt_swap.tcl)
# The second round repairs on the extraction of the new wires, which moved every slew that the first round sized
# for (407 pins over 100 ps at SS on build/eco_q2), and routes only the nets that it changes (build/eco_q3)
$(ECO_OUT)/b0_2_route_placed.odb: private override FLOW_OUT := $(ECO_OUT)
$(ECO_OUT)/b0_2_route_placed.odb: $(ECO_OUT)/b0_1_vt.odb flow/repair_routed.tcl $(REPAIR_SCRIPTS) $(ECO_SDC)
	$(call run_stage,b0_2_route_placed,REPAIR_START=$(ECO_OUT)/b0_1_vt.odb REPAIR_SPEF=$(ECO_OUT)/b0_1_vt.spef \
	    REPAIR_START_DRC=$(ECO_OUT)/reports/b0_route_drc.rpt REPAIR_PARASITICS=spef REPAIR_RESULT=b0_2_route \
	    $(B0_REPAIR) $(OPENROAD) flow/repair_routed.tcl)
$(ECO_OUT)/b0_2_route.odb: private override FLOW_OUT := $(ECO_OUT)
$(ECO_OUT)/b0_2_route.odb: $(ECO_OUT)/b0_2_route_placed.odb flow/repair_route.tcl $(REPAIR_SCRIPTS) $(ECO_SDC)
	$(call run_stage,b0_2_route,REPAIR_RESULT=b0_2_route REPAIR_SDC=eco/func.sdc $(B0_HALO) \
	    $(OPENROAD) flow/repair_route.tcl)
$(ECO_OUT)/b0_2_vt.odb: private override FLOW_OUT := $(ECO_OUT)
$(ECO_OUT)/b0_2_vt.odb: $(ECO_OUT)/b0_2_route.odb flow/vt_swap.tcl $(REPAIR_SCRIPTS) $(ECO_SDC)
	$(call run_stage,b0_2_vt,VT_START=b0_2_route VT_RESULT=b0_2_vt VT_SDC=eco/func.sdc $(OPENROAD) flow/vt_swap.tcl)
# Rounds 3 to 5 repair on the extraction of the round before and route the nets that they change (build/eco_q4 to
# build/eco_q6). Round 3 bars BUFx2 and BUFx3 from the slew repair, which chose them for 70 to 95 um spans that it
# read without wires on round 2 (130 pins over 100 ps at SS and setup -34.4 ps after routing), sizes drivers to
# 85 ps on their kept wires, and repairs hold with an 8 ps margin (-2.6 ps at FF after round 2). Round 4 gives each
# net whose pins change a wire estimate and sizes its driver for it; round 5 takes the estimate, and the wire that
# the slew repair spaces its buffers by, from the extraction of round 4's new nets.
B0_REPAIR_3 := $(B0_REPAIR) REPAIR_RESIZE_TARGET=85 REPAIR_SLEW_MARGIN=15 REPAIR_SLEW_DONT_USE="BUFx2_* BUFx3_*" \
	REPAIR_HOLD_MARGIN=8
B0_REPAIR_4 := $(B0_REPAIR_3) REPAIR_CHANGED_NET_RC="0.035 0.2" REPAIR_CHANGED_NET_TARGET=80
B0_REPAIR_5 := $(B0_REPAIR_3) REPAIR_CHANGED_NET_RC="0.045 0.30" REPAIR_WIRE_RC="0.045 0.30" \
	REPAIR_CHANGED_NET_TARGET=80
# b0_round: round, the round before's swap and routing, the repair's parameters, the swap that ends the round, and
# the routing's own parameters if any
define b0_round
$$(ECO_OUT)/b0_$(1)_route_placed.odb: private override FLOW_OUT := $$(ECO_OUT)
$$(ECO_OUT)/b0_$(1)_route_placed.odb: $$(ECO_OUT)/$(2).odb flow/repair_routed.tcl $$(REPAIR_SCRIPTS) $$(ECO_SDC)
	$$(call run_stage,b0_$(1)_route_placed,REPAIR_START=$$(ECO_OUT)/$(2).odb REPAIR_SPEF=$$(ECO_OUT)/$(2).spef \
	    REPAIR_START_DRC=$$(ECO_OUT)/reports/$(3)_drc.rpt REPAIR_PARASITICS=spef REPAIR_RESULT=b0_$(1)_route \
	    $(4) $$(OPENROAD) flow/repair_routed.tcl)
$$(ECO_OUT)/b0_$(1)_route.odb: private override FLOW_OUT := $$(ECO_OUT)
$$(ECO_OUT)/b0_$(1)_route.odb: $$(ECO_OUT)/b0_$(1)_route_placed.odb flow/repair_route.tcl $$(REPAIR_SCRIPTS) $$(ECO_SDC)
	$$(call run_stage,b0_$(1)_route,REPAIR_RESULT=b0_$(1)_route REPAIR_SDC=eco/func.sdc $$(B0_HALO) $(6) \
	    $$(OPENROAD) flow/repair_route.tcl)
$$(ECO_OUT)/$(5).odb: private override FLOW_OUT := $$(ECO_OUT)
$$(ECO_OUT)/$(5).odb: $$(ECO_OUT)/b0_$(1)_route.odb flow/vt_swap.tcl $$(REPAIR_SCRIPTS) $$(ECO_SDC)
	$$(call run_stage,$(5),VT_START=b0_$(1)_route VT_RESULT=$(5) VT_SDC=eco/func.sdc $$(OPENROAD) flow/vt_swap.tcl)
endef
$(eval $(call b0_round,3,b0_2_vt,b0_2_route,$(B0_REPAIR_3),b0_3_vt))
$(eval $(call b0_round,4,b0_3_vt,b0_3_route,$(B0_REPAIR_4),b0_4_vt))
$(eval $(call b0_round,5,b0_4_vt,b0_4_route,$(B0_REPAIR_5),b0_5_vt))
# Round 6 splits the long wires whose far loads still read over 100 ps on round 5's extraction: on r16's B0 the
# round left 37 pins over 100 ps at SS (worst 153.6 ps), on 2-pin wires of 60 to 80 um whose drivers were already at
# their largest. Rounds 6 to 9 of run r12j's B0 name cells of that run and are kept in flow/eco_r12j.mk, outside the
# build.
B0_REPAIR_6 := $(B0_REPAIR_5) REPAIR_SPLIT_LENGTH=30 REPAIR_SPLIT_SLEW=95
$(eval $(call b0_round,6,b0_5_vt,b0_5_route,$(B0_REPAIR_6),b0_6_vt))
# Round 7 splits again what round 6 left: on r16's B0, 9 pins over 100 ps at SS (worst 151.5 ps). Two were the inputs
# of round 6's own buffers, which legalization had put 16 and 28 um off the line (one middle lay over a macro), so the
# split takes the point nearest the middle that is off the macros (REPAIR_SPLIT_OFF_MACROS). One was a 2-pin net
# whose driver round 6 sized from BUFx3 to BUFx4 on a target of 85 ps, which routed it again 113 um long for a 65 um
# span (151.5 ps): the round sizes only drivers whose loads are over 100 ps, and splits wires from 90 ps.
B0_REPAIR_7 := $(B0_REPAIR_6) REPAIR_RESIZE_TARGET=100 REPAIR_SPLIT_SLEW=90 REPAIR_SPLIT_OFF_MACROS=1
$(eval $(call b0_round,7,b0_6_vt,b0_6_route,$(B0_REPAIR_7),b0_7_vt))
# Round 8 mends what round 7 left: on r16's B0, 4 pins over 100 ps at SS (worst 112.0 ps). Three are the far ends
# of 74 to 76 um wires that round 7's slew repair laid across the north row, from a buffer in one channel between its
# banks to one in the next, over two macros with no site to split them at, driven by BUFx4 and BUFx4f: the round
# sizes drivers whose loads are over 95 ps. The fourth is the input of one of round 7's split buffers (100.7 ps).
B0_REPAIR_8 := $(B0_REPAIR_7) REPAIR_RESIZE_TARGET=95
$(eval $(call b0_round,8,b0_7_vt,b0_7_route,$(B0_REPAIR_8),b0_8_vt))
# Round 9 mends two corner-to-corner faults on M2 that sign-off read on round 7's database (build/signoff/b0_r16_r7),
# where the first round laid every signal net afresh with no halo on M2: the Y pin of _65023_ sits under the M2 jog of
# the trunk net clock_repeater32109_net, and the B pin of _76179_ beside the M2 via of clknet_0_ring_clk, as
# _62342_'s pin did in A0's fourth round. Both cells move into free spans of their own rows, 0.6 um clear, their nets
# are routed again, and the round's routing keeps a halo of each layer's corner spacing on M2 to M4.
B0_REPAIR_9 := $(B0_REPAIR_8) REPAIR_REROUTE_NETS="_27755_ net23487" \
	REPAIR_CELL_MOVES="{_65023_ 169.56 99.36} {_76179_ 262.17 142.02}"
$(eval $(call b0_round,9,b0_8_vt,b0_8_route,$(B0_REPAIR_9),b0_9_vt,REPAIR_HOLD_HALO="{M2 20 20} {M3 20 20} {M4 40 40}"))
# The last round's swap, for setup under B0's constraints as A0's last stage does but data cells only (the clock tree
# is frozen), is renamed as A0's final database is (flow/register_names.tcl) and gives B0's final database.
$(ECO_OUT)/b0_vt.odb: private override FLOW_OUT := $(ECO_OUT)
$(ECO_OUT)/b0_vt.odb: $(ECO_OUT)/b0_9_vt.odb flow/register_names.tcl flow/extract.tcl
	$(call run_stage,b0_vt,NAMES_START_DB=$(ECO_OUT)/b0_9_vt.odb NAMES_RESULT=b0_vt $(OPENROAD) \
	    flow/register_names.tcl)

$(ECO_OUT)/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	    --lef-files $(GDS_LEFS) --reference-dir $(ECO_OUT)
$(ECO_OUT)/6_final.gds: private override FLOW_OUT := $(ECO_OUT)
$(ECO_OUT)/6_final.gds: $(ECO_OUT)/b0_vt.odb $(ECO_OUT)/klayout.lyt
	$(call run_stage,6_gds,env GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=fretwork_roe \
	    -rd in_def=$(ECO_OUT)/b0_vt.def -rd in_files="$(GDS_CELLS)" -rd seal_file= \
	    -rd out_file=$@ -rd tech_file=$(ECO_OUT)/klayout.lyt -rd layer_map= \
	    -r $(FLOW_HOME)/util/def2stream.py)

# B0's macros and keep-out against A0's database
FROZEN_DB ?= $(ECO_OUT)/b0_vt.odb
check_frozen_macros: $(ECO_START).odb $(FROZEN_DB)
	START_DB=$(ECO_START).odb ODB=$(FROZEN_DB) $(OPENROAD) scripts/check_frozen_macros.tcl

# The check must fail on a moved macro and on a cell and a wire in the keep-out
check_frozen_macros_bad_input: $(ECO_START).odb $(FROZEN_DB)
	@mkdir -p $(ECO_OUT)/logs
	@log=$(ECO_OUT)/logs/check_frozen_macros_bad_input.log; \
	if FROZEN_EDIT=tests/cases/frozen_macro_moved.tcl START_DB=$(ECO_START).odb ODB=$(FROZEN_DB) \
	    $(OPENROAD) scripts/check_frozen_macros.tcl > $$log 2>&1; then \
	    echo "check_frozen_macros: a moved macro and a filled keep-out passed"; exit 1; \
	fi; \
	grep -E '^check_frozen_macros: FAIL' $$log; \
	grep -q 'FAIL macros' $$log && grep -q 'FAIL keepout_cells' $$log && grep -q 'FAIL keepout_wires' $$log || exit 1
	@log=$(ECO_OUT)/logs/check_frozen_macros_no_database.log; \
	if START_DB=$(ECO_START).odb ODB=$(ECO_OUT)/missing.odb $(OPENROAD) scripts/check_frozen_macros.tcl > $$log 2>&1; then \
	    echo "check_frozen_macros: a missing database passed"; exit 1; \
	fi; \
	grep 'FAIL database' $$log
	@echo "check_frozen_macros: failed at macros, keep-out cells and wires, and database, as it must"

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
