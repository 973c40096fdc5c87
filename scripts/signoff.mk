# Own sign-off checks on the routed design

CHECK_OUT ?= build/checks
CHECK_DB ?= $(FLOW_OUT)/5_3_vt.odb
CHECK_SPEF ?= $(CHECK_OUT)/$(notdir $(basename $(CHECK_DB))).spef
CHECK_CORNERS ?= SS TT FF
CHECK_MODES ?= func shift
PARASITICS ?= extracted
CLOCK_PARASITICS := $(if $(filter extracted,$(PARASITICS)),$(CHECK_SPEF))
CHECK_OPENROAD := openroad -exit -no_init

.PHONY: check_clocks check_cells check_clocks_bad_input check_cells_bad_input

# Extract once for every corner, since the platform has one set of extraction rules
$(CHECK_SPEF): $(CHECK_DB) scripts/extract_parasitics.tcl flow/extract.tcl
	@mkdir -p $(CHECK_OUT)/logs
	@echo "check_clocks: extracting $(CHECK_DB)"
	@ODB=$(CHECK_DB) SPEF=$@ $(CHECK_OPENROAD) scripts/extract_parasitics.tcl \
	    > $(CHECK_OUT)/logs/extract_parasitics.log 2>&1 || \
	    { tail -n 20 $(CHECK_OUT)/logs/extract_parasitics.log; rm -f $@; exit 1; }

# Run one clock session a corner and mode, all of them before judging
check_clocks: $(CHECK_DB) $(CLOCK_PARASITICS)
	@mkdir -p $(CHECK_OUT)/logs
	@failed=0; \
	for corner in $(CHECK_CORNERS); do \
	    for mode in $(CHECK_MODES); do \
	        log=$(CHECK_OUT)/logs/check_clocks_$${corner}_$${mode}.log; \
	        echo "check_clocks: $$corner $$mode started at $$(date +%H:%M:%S), log in $$log"; \
	        ODB=$(CHECK_DB) SPEF=$(CHECK_SPEF) PARASITICS=$(PARASITICS) CORNER=$$corner MODE=$$mode \
	            $(CHECK_OPENROAD) scripts/check_clocks.tcl > $$log 2>&1 || failed=1; \
	        grep -E '^check_clocks: (PASS|FAIL|PARASITICS)' $$log || \
	            { echo "check_clocks: FAIL $$corner $$mode gave no result"; tail -n 5 $$log; failed=1; }; \
	    done; \
	done; \
	exit $$failed

check_cells: $(CHECK_DB)
	@mkdir -p $(CHECK_OUT)/logs
	@ODB=$(CHECK_DB) $(CHECK_OPENROAD) scripts/check_cells.tcl > $(CHECK_OUT)/logs/check_cells.log 2>&1; \
	status=$$?; \
	grep '^check_cells:' $(CHECK_OUT)/logs/check_cells.log; \
	exit $$status

# The clock check must fail on limits far below the tree, on a missing database or SPEF, and on a SPEF that annotates none of its nets
check_clocks_bad_input: $(CHECK_DB) $(CLOCK_PARASITICS)
	@mkdir -p $(CHECK_OUT)/logs
	@log=$(CHECK_OUT)/logs/check_clocks_bad_input.log; \
	if CLOCK_LIMITS=tests/cases/clock_limits_tight.tcl ODB=$(CHECK_DB) SPEF=$(CHECK_SPEF) PARASITICS=$(PARASITICS) \
	    CORNER=SS MODE=func $(CHECK_OPENROAD) scripts/check_clocks.tcl > $$log 2>&1; then \
	    echo "check_clocks: tight limits passed"; exit 1; \
	fi; \
	grep -E '^check_clocks: FAIL' $$log; \
	grep -q 'FAIL clock_slew/clk/SS/func' $$log && grep -q 'FAIL core_skew/clk/SS/func' $$log || exit 1
	@log=$(CHECK_OUT)/logs/check_clocks_no_database.log; \
	if ODB=$(CHECK_OUT)/missing.odb SPEF=$(CHECK_SPEF) PARASITICS=$(PARASITICS) CORNER=SS MODE=func \
	    $(CHECK_OPENROAD) scripts/check_clocks.tcl > $$log 2>&1; then \
	    echo "check_clocks: a missing database passed"; exit 1; \
	fi; \
	grep 'FAIL database' $$log
	@log=$(CHECK_OUT)/logs/check_clocks_no_spef.log; \
	if ODB=$(CHECK_DB) SPEF=$(CHECK_OUT)/missing.spef PARASITICS=extracted CORNER=SS MODE=func \
	    $(CHECK_OPENROAD) scripts/check_clocks.tcl > $$log 2>&1; then \
	    echo "check_clocks: a missing SPEF passed"; exit 1; \
	fi; \
	grep 'FAIL parasitics' $$log
	@log=$(CHECK_OUT)/logs/check_clocks_unrelated_spef.log; \
	printf '%s\n' '*SPEF "IEEE 1481-1998"' '*DESIGN "fretwork_roe"' '*DATE ""' '*VENDOR ""' '*PROGRAM ""' \
	    '*VERSION ""' '*DESIGN_FLOW ""' '*DIVIDER /' '*DELIMITER :' '*BUS_DELIMITER [ ]' '*T_UNIT 1 PS' \
	    '*C_UNIT 1 FF' '*R_UNIT 1 KOHM' '*L_UNIT 1 HENRY' '*D_NET no_such_net 0' '*CONN' \
	    '*P no_such_net I' '*CAP' '1 no_such_net 0' '*END' \
	    > $(CHECK_OUT)/unrelated.spef; \
	if ODB=$(CHECK_DB) SPEF=$(CHECK_OUT)/unrelated.spef PARASITICS=extracted CORNER=SS MODE=func \
	    $(CHECK_OPENROAD) scripts/check_clocks.tcl > $$log 2>&1; then \
	    echo "check_clocks: a SPEF of no net of the design passed"; exit 1; \
	fi; \
	grep 'FAIL clock_parasitics/clk/SS/func' $$log
	@echo "check_clocks: failed at clock slew, core skew, database, missing and unrelated parasitics, as it must"

# The cell check must fail on an SLVT swap, on limits that hold cells and density break, and on a missing database
check_cells_bad_input: $(CHECK_DB)
	@mkdir -p $(CHECK_OUT)/logs
	@log=$(CHECK_OUT)/logs/check_cells_bad_input.log; \
	if CELL_LIMITS=tests/cases/cell_limits_tight.tcl CELL_EDIT=tests/cases/cells_slvt_swap.tcl ODB=$(CHECK_DB) \
	    $(CHECK_OPENROAD) scripts/check_cells.tcl > $$log 2>&1; then \
	    echo "check_cells: bad input passed"; exit 1; \
	fi; \
	grep -E '^check_cells: FAIL' $$log; \
	grep -q 'FAIL hold_share' $$log && grep -q 'FAIL slvt_share' $$log && grep -q 'FAIL local_density' $$log || exit 1
	@log=$(CHECK_OUT)/logs/check_cells_no_database.log; \
	if ODB=$(CHECK_OUT)/missing.odb $(CHECK_OPENROAD) scripts/check_cells.tcl > $$log 2>&1; then \
	    echo "check_cells: a missing database passed"; exit 1; \
	fi; \
	grep 'FAIL database' $$log
	@echo "check_cells: failed at hold share, SLVT share, local density and database, as it must"
