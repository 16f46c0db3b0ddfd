#!/bin/bash
# Builds and runs the unit tests of the receive units in
# Verilator. Exits 1 unless every test prints PASS. Extra arguments go to every test binary.
set -u
cd "$(dirname "$0")/../.."
stdcell=$FLOW_HOME/platforms/asap7/verilog/stdcell
cells="$stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
build=${UNIT_BUILD:-build/unit}
status=0

run() {
  top=$1
  shift
  mkdir -p $build/$top
  if ! verilator --binary --timing -Wno-fatal -Wno-SPECIFYIGN --timescale 1ps/1ps \
       -Mdir $build/$top --top $top "$@" $cells > $build/$top/build.log 2>&1; then
    echo "FAIL $top (build, see $build/$top/build.log)"
    status=1
    return
  fi
  $build/$top/V$top $RUN_ARGS > $build/$top/run.log 2>&1
  if grep -q "^PASS $top" $build/$top/run.log && ! grep -q "ERROR\|FAIL\|Assertion failed" $build/$top/run.log; then
    echo "PASS $top"
  else
    echo "FAIL $top (see $build/$top/run.log)"
    status=1
  fi
}

RUN_ARGS="$*"

run rx_parser_tb rtl/offload_pkg.sv rtl/rx_parser.sv tests/unit/rx_parser_tb.sv
run page_allocator_tb rtl/offload_pkg.sv rtl/clock_gate.sv rtl/page_allocator.sv \
  tests/unit/page_allocator_tb.sv
run rx_buffer_tb rtl/offload_pkg.sv rtl/clock_gate.sv rtl/sram_256x128.sv \
  models/fakeram_256x128.sv rtl/rx_buffer.sv tests/unit/rx_buffer_tb.sv
run rx_reader_tb rtl/offload_pkg.sv rtl/clock_gate.sv rtl/sram_256x128.sv \
  models/fakeram_256x128.sv rtl/rx_buffer.sv rtl/frame_head.sv rtl/rx_reader.sv \
  tests/unit/rx_reader_tb.sv
run frame_match_tb rtl/offload_pkg.sv rtl/clock_gate.sv rtl/frame_match.sv tests/unit/frame_match_tb.sv
run frame_merge_tb rtl/offload_pkg.sv rtl/regfile_64x64.sv models/fakeregfile_64x64.sv rtl/frame_merge.sv \
  tests/unit/frame_merge_tb.sv

exit $status
