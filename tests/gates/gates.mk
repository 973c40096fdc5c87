# Gate-level simulations

FLOW_OUT ?= build/flow
NETLIST ?= $(FLOW_OUT)/5_3_vt.v
GATES_OUT ?= build/gates

.PHONY: gates gates_four_state gates_scan_flush gates_four_state_bad_input gates_scan_flush_bad_input

gates: gates_four_state gates_scan_flush gates_four_state_bad_input gates_scan_flush_bad_input

# Check that no control output is unknown after reset
gates_four_state:
	tests/gates/run_gates.sh four_state "" $(NETLIST) $(GATES_OUT)/four_state

# Shift a pattern through every scan chain
gates_scan_flush:
	tests/gates/run_gates.sh scan_flush "" $(NETLIST) $(GATES_OUT)/scan_flush

# Cut the core reset synchronizer and expect the core outputs to go unknown
gates_four_state_bad_input:
	tests/gates/run_gates.sh four_state bad_input $(NETLIST) $(GATES_OUT)/four_state_bad_input

# Break one chain and expect the tracer and the flush to fail on it alone
gates_scan_flush_bad_input:
	tests/gates/run_gates.sh scan_flush bad_input $(NETLIST) $(GATES_OUT)/scan_flush_bad_input
