#!/bin/bash
# Window width builds
set -uo pipefail

cd "$(dirname "$0")/.."

# read the RTL and bench file lists from design.json
rtl_files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') || exit 1
bench_files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))') || exit 1

# Write a model of the kit's clock gate cell, which has no Verilog model at the L threshold.
mkdir -p build/tb
cat > build/tb/width_cells.sv <<'MODEL'
module ICGx2_ASAP7_75t_L (input logic CLK, input logic ENA, input logic SE, output logic GCLK);
  logic enable_latched;
  always_latch begin
    if (!CLK)
      enable_latched = ENA || SE;
  end
  assign GCLK = CLK && enable_latched;
endmodule
MODEL

status=0
for width in 96 192; do
  out=build/tb/width_$width
  rm -rf "$out"
  mkdir -p "$out"

  # Copy the package with the width set. WINDOW is a package parameter that the top takes
  # as its default, and the bench may not override the parameters of the design.
  sed -E "s/(parameter int WINDOW = )[0-9]+;/\1$width;/" rtl/roe_pkg.sv > "$out/roe_pkg.sv"
  if ! grep -q "parameter int WINDOW = $width;" "$out/roe_pkg.sv"; then
    echo "width $width: cannot set WINDOW in rtl/roe_pkg.sv"
    exit 1
  fi
  files=$(echo "$rtl_files" | sed "s#rtl/roe_pkg.sv#$out/roe_pkg.sv#")

  echo "width $width: building"
  if ! verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
      --top-module fretwork_roe_tb -GWINDOW=$width -DROE_WINDOW=$width \
      -Mdir "$out/obj" -o sim $files build/tb/width_cells.sv $bench_files > "$out/build.log" 2>&1; then
    tail -20 "$out/build.log"
    echo "width $width: build failed"
    status=1
    continue
  fi

  echo "width $width: running the PSN wrap test"
  "$out/obj/sim" +test=wrap +period_ns=0.888889 +verilator+quiet > "$out/wrap.log" 2>&1
  grep -E "^\[[0-9]+\] wrap: " "$out/wrap.log" | sed "s/^/  /"
  if [ "$(grep -v '^- ' "$out/wrap.log" | tail -1)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$out/wrap.log"; then
    echo "width $width: pass"
  else
    tail -5 "$out/wrap.log"
    echo "width $width: FAIL"
    status=1
  fi
done

if [ $status -ne 0 ]; then
  echo "window width runs: FAIL"
  exit 1
fi
echo "window width runs: pass"
