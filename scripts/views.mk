# Hand-off views

VIEWS_REVISION ?= a0
VIEWS_FLOW ?= $(if $(filter b0,$(VIEWS_REVISION)),build/eco,$(FLOW_OUT))
VIEWS_OUT ?= build/views/$(VIEWS_REVISION)
VIEWS_DB ?= $(VIEWS_FLOW)/$(if $(filter b0,$(VIEWS_REVISION)),b0_vt,5_3_vt).odb
VIEWS_GDS ?= $(VIEWS_FLOW)/6_final.gds
VIEWS_SDC_DIR ?= $(if $(filter b0,$(VIEWS_REVISION)),eco,constraints)
# B0's constraints read A0's, so the views depend on both
VIEWS_SDC_FILES := $(wildcard constraints/*.sdc $(VIEWS_SDC_DIR)/*.sdc)
VIEWS_TOP := fretwork_roe
VIEWS_CORNERS := SS TT FF
VIEWS_MODES := func shift
PIN_ORDER := doc/pin_order.txt
VIEWS_OPENROAD := openroad -exit -no_init
VIEWS_WORK := $(VIEWS_OUT)/work

VIEW := $(VIEWS_OUT)/$(VIEWS_TOP)
VIEWS_FILES := $(VIEW).gds $(VIEW).lef $(VIEW).pins $(VIEW).v $(VIEW)_pg.v $(VIEW).def \
	$(foreach corner,$(VIEWS_CORNERS),$(VIEW)_$(corner).lib $(VIEW)_$(corner).spef) \
	$(foreach mode,$(VIEWS_MODES),$(VIEW)_$(mode).sdc)

.PHONY: views pin_order views_force

# Run one step with its log, showing the log's end on failure
define views_step
	@mkdir -p $(VIEWS_WORK)/logs
	@echo "views: $(1) started at $$(date +%H:%M:%S)"
	@start=$$(date +%s); \
	if $(2) > $(VIEWS_WORK)/logs/$(1).log 2>&1; then \
	    grep -E '^(views|extract_parasitics): (pass|wrote|.*(latency|slack|routed))' $(VIEWS_WORK)/logs/$(1).log; \
	    echo "views: $(1) done in $$(( $$(date +%s) - start )) s"; \
	else \
	    tail -n 20 $(VIEWS_WORK)/logs/$(1).log; \
	    echo "views: $(1) FAILED, log in $(VIEWS_WORK)/logs/$(1).log"; \
	    exit 1; \
	fi
endef

# Record the inputs, and stop if one is missing
# The views never build the flow, so the database is no prerequisite. The record changes only when an input
# does, and every view depends on it.
$(VIEWS_WORK)/inputs.txt: views_force
	@mkdir -p $(VIEWS_WORK)
	@for input in $(VIEWS_DB) $(VIEWS_GDS); do \
	    if [ ! -f $$input ]; then \
	        echo "views: FAIL $$input is missing; build it first (VIEWS_FLOW=$(VIEWS_FLOW))"; exit 1; \
	    fi; \
	done
	@ls -l --time-style=+%Y-%m-%dT%H:%M:%S $(VIEWS_DB) $(VIEWS_GDS) | awk '{print $$6, $$5, $$7}' > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "views: inputs from $(VIEWS_FLOW)"; fi

# Copy the layout
$(VIEW).gds: $(VIEWS_WORK)/inputs.txt
	cp $(VIEWS_GDS) $@

# Write the pin order and hold it to the committed one
$(VIEW).pins: $(VIEWS_WORK)/inputs.txt scripts/views_pin_order.tcl $(PIN_ORDER)
	$(call views_step,pin_order,ODB=$(VIEWS_DB) PINS=$@ $(VIEWS_OPENROAD) scripts/views_pin_order.tcl)
	@if ! diff <(grep -v '^#' $(PIN_ORDER)) <(grep -v '^#' $@) > $(VIEWS_WORK)/logs/pin_order.diff; then \
	    head -n 10 $(VIEWS_WORK)/logs/pin_order.diff; \
	    echo "views: FAIL pin order of $(VIEWS_DB) differs from $(PIN_ORDER)"; \
	    echo "views: run make pin_order if the change is meant"; \
	    rm -f $@; exit 1; \
	fi
	@echo "views: pass pin order equals $(PIN_ORDER)"

# Write the abstract
$(VIEW).lef: $(VIEWS_WORK)/inputs.txt scripts/views_abstract.tcl flow/settings.tcl
	$(call views_step,abstract,THREADS=$(THREADS) ODB=$(VIEWS_DB) LEF=$@ $(VIEWS_OPENROAD) scripts/views_abstract.tcl)

# Write the netlists and the DEF
$(VIEW).v $(VIEW)_pg.v $(VIEW).def &: $(VIEWS_WORK)/inputs.txt scripts/views_netlist.tcl
	$(call views_step,netlist,THREADS=$(THREADS) ODB=$(VIEWS_DB) VIEWS_OUT=$(VIEWS_OUT) \
	    $(VIEWS_OPENROAD) scripts/views_netlist.tcl)

# Extract once with the platform's rules, which hold one process corner, and name the result for each corner
$(VIEWS_WORK)/extracted.spef: $(VIEWS_WORK)/inputs.txt scripts/extract_parasitics.tcl flow/extract.tcl
	$(call views_step,extract,THREADS=$(THREADS) ODB=$(VIEWS_DB) SPEF=$@ \
	    $(VIEWS_OPENROAD) scripts/extract_parasitics.tcl)
$(VIEW)_%.spef: $(VIEWS_WORK)/extracted.spef
	ln -f $< $@

# Write each corner's timing model in a session of its own
$(VIEW)_%.lib: $(VIEWS_SDC_DIR)/func.sdc $(VIEW)_%.spef $(VIEWS_SDC_FILES) scripts/views_timing.tcl flow/settings.tcl
	$(call views_step,liberty_$*,THREADS=$(THREADS) CORNER=$* MODE=func ODB=$(VIEWS_DB) SPEF=$(VIEW)_$*.spef \
	    SDC=$< LIBERTY=$@ $(VIEWS_OPENROAD) scripts/views_timing.tcl)

# Write each mode's constraints as the slow corner's session holds them
$(VIEW)_%.sdc: $(VIEWS_SDC_DIR)/%.sdc $(VIEW)_SS.spef $(VIEWS_SDC_FILES) scripts/views_timing.tcl flow/settings.tcl
	$(call views_step,sdc_$*,THREADS=$(THREADS) CORNER=SS MODE=$* ODB=$(VIEWS_DB) SPEF=$(VIEW)_SS.spef \
	    SDC=$< SDC_OUT=$@ $(VIEWS_OPENROAD) scripts/views_timing.tcl)

# Write the committed pin order from a routed database
pin_order:
	@test -f $(VIEWS_DB) || { echo "views: FAIL $(VIEWS_DB) is missing"; exit 1; }
	ODB=$(VIEWS_DB) PINS=$(PIN_ORDER) $(VIEWS_OPENROAD) scripts/views_pin_order.tcl
