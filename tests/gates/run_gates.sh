#!/usr/bin/env bash
# Gate-level simulation run

set -uo pipefail

test_name=$1
variant=$2
netlist=$3
out_dir=$4
models=${GATES_MODELS:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell}
broken_chain=${GATES_BROKEN_CHAIN:-8}
reset_flop=${GATES_RESET_FLOP:-'\u_core_reset_sync.synced_n$_DFF_P_'}
here=$(dirname "$0")
run=${test_name}${variant:+_$variant}

fail() {
  echo "gates: $run FAIL: $*"
  exit 1
}

step() {
  local started=$SECONDS
  echo "gates: $run: $1"
  shift
  "$@"
  local status=$?
  echo "gates: $run: $((SECONDS - started)) s"
  return $status
}

# Check the tools and inputs
for tool in python3 iverilog vvp; do
  command -v $tool > /dev/null || fail "$tool not found"
done
[[ -f $netlist ]] || fail "netlist $netlist not found"
[[ -d $models ]] || fail "cell models $models not found"
mkdir -p "$out_dir" || fail "cannot make $out_dir"

# Map the netlist's cells to the kit's models
step "mapping cells of $netlist" python3 "$here/netlist.py" models "$netlist" --model-dir "$models" \
  --out "$out_dir/cells.v" --files "$out_dir/cell_files.txt" || fail "cell mapping"

# Make the netlist to simulate, broken for the bad input
simulated=$netlist
case $test_name/$variant in
  four_state/)
    ;;
  four_state/bad_input)
    simulated=$out_dir/netlist.v
    step "cutting the output of $reset_flop" python3 "$here/netlist.py" cut "$netlist" --instance "$reset_flop" \
      --pin QN --out "$simulated" || fail "cannot cut the reset synchronizer"
    ;;
  scan_flush/)
    step "tracing the scan chains" python3 "$here/netlist.py" chains "$netlist" --out "$out_dir/chains.svh" \
      || fail "scan chains do not trace"
    ;;
  scan_flush/bad_input)
    step "tracing the scan chains of the intact netlist" python3 "$here/netlist.py" chains "$netlist" \
      --out "$out_dir/chains.svh" || fail "scan chains of the intact netlist do not trace"
    simulated=$out_dir/netlist.v
    step "breaking chain $broken_chain" python3 "$here/netlist.py" break "$netlist" --chain "$broken_chain" \
      --out "$simulated" || fail "cannot break chain $broken_chain"

    # Expect the tracer to find the flops that the break cut off
    python3 "$here/netlist.py" chains "$simulated" --out "$out_dir/broken_chains.svh" > "$out_dir/trace.log" 2>&1
    trace_status=$?
    cat "$out_dir/trace.log"
    if [[ $trace_status -eq 0 ]] || ! grep -q "netlist: FAIL .* scan flops on no chain" "$out_dir/trace.log"; then
      fail "the tracer did not reject the broken chain"
    fi
    echo "gates: $run: the tracer rejects the broken chain as expected"
    ;;
  *)
    fail "unknown test $test_name or variant $variant"
    ;;
esac

# Compile the bench with the cells and the SRAM models
mapfile -t cell_files < "$out_dir/cell_files.txt"
step "compiling" iverilog -g2012 -s "${test_name}_tb" -I "$out_dir" -o "$out_dir/sim.vvp" \
  "$here/${test_name}_tb.sv" "$out_dir/cells.v" "${cell_files[@]}" tb/models/*.sv "$simulated" \
  > "$out_dir/compile.log" 2>&1
compile_status=$?
grep -v "sorry: ifnone with an edge-sensitive path" "$out_dir/compile.log"
[[ $compile_status -eq 0 ]] || fail "compile, log in $out_dir/compile.log"

# Run the simulation
step "simulating" bash -c 'vvp -n "$0" 2>&1 | tee "$1"; exit ${PIPESTATUS[0]}' "$out_dir/sim.vvp" "$out_dir/sim.log"
sim_status=$?

# Judge the run
case $test_name/$variant in
  four_state/)
    [[ $sim_status -eq 0 ]] && grep -q "^FOUR-STATE PASS" "$out_dir/sim.log" || fail "log in $out_dir/sim.log"
    ;;
  scan_flush/)
    [[ $sim_status -eq 0 ]] && grep -q "^SCAN PASS" "$out_dir/sim.log" || fail "log in $out_dir/sim.log"
    ;;
  four_state/bad_input)
    # Expect unknowns on the three core control outputs and on no ring output
    line=$(grep "^FOUR-STATE FAIL" "$out_dir/sim.log")
    [[ $sim_status -ne 0 && -n $line ]] || fail "the cut reset synchronizer went unnoticed"
    for port in desc_ready dlv_valid rsd_valid; do
      [[ $line == *" $port"* ]] || fail "$port stayed known with the core reset cut"
    done
    [[ $line != *ring_* ]] || fail "a ring output went unknown with only the core reset cut"
    ;;
  scan_flush/bad_input)
    # Expect the broken chain, and only that one, to fail
    [[ $sim_status -ne 0 ]] && grep -q "^SCAN FAIL: chains $broken_chain\$" "$out_dir/sim.log" \
      || fail "the broken chain $broken_chain was not the one that failed"
    ;;
esac
if [[ -n $variant ]]; then
  echo "gates: $run PASS, the check failed where expected"
else
  echo "gates: $run PASS"
fi
