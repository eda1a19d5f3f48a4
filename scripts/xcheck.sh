#!/bin/bash
# Four-state check of the top level: no control output may be unknown after reset
set -u
cd "$(dirname "$0")/.."
build=${XCHECK_BUILD:-build/xcheck}
mkdir -p "$build"

# Icarus reads the RTL when it can, else the Verilog that Yosys writes from it
models=(tb/models/*.sv)
if iverilog -g2012 -o "$build/xcheck.vvp" -s xcheck_tb tb/xcheck_tb.sv rtl/*.sv "${models[@]}" \
     > "$build/iverilog.log" 2>&1; then
  source="RTL"
else
  # The macro and clock-gate models stay out of the Yosys netlist, so that Icarus takes them as written.
  if ! yosys -q -l "$build/yosys.log" -p "read_slang rtl/*.sv ${models[*]}; hierarchy -top snipefish; proc; bwmuxmap; \
       blackbox fakeregfile_32x46 ICGx1_ASAP7_75t_R; write_verilog -noattr $build/snipefish.v" > /dev/null 2>&1; then
    echo "XCHECK FAIL: Yosys could not read the RTL (see $build/yosys.log)"
    exit 1
  fi
  if ! iverilog -g2012 -o "$build/xcheck.vvp" -s xcheck_tb tb/xcheck_tb.sv "$build/snipefish.v" "${models[@]}" \
       > "$build/iverilog.log" 2>&1; then
    echo "XCHECK FAIL: Icarus could not compile the Yosys netlist (see $build/iverilog.log)"
    exit 1
  fi
  source="Yosys netlist of the RTL"
fi

timeout 300 vvp -n "$build/xcheck.vvp" > "$build/xcheck.log" 2>&1
result=$(grep -m1 "^XCHECK" "$build/xcheck.log")
if [ -z "$result" ]; then
  echo "XCHECK FAIL: the simulation gave no result (see $build/xcheck.log)"
  exit 1
fi
echo "$result ($source)"
[[ $result == "XCHECK PASS"* ]]
