#!/bin/bash
# Builds and runs the unit tests of the host receive crossing, the control
# path and clock_reset in Verilator. Exits 1 unless every test prints PASS.
# Extra arguments go to every test binary.
set -u
cd "$(dirname "$0")/../.."
stdcell=$FLOW_HOME/platforms/asap7/verilog/stdcell
cells="$stdcell/asap7sc7p5t_AO_RVT_TT_201020.v $stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
build=build/unit
status=0

run() {
  top=$1
  shift
  mkdir -p $build/$top
  if ! verilator --binary --timing -Wno-fatal -Wno-SPECIFYIGN --timescale 1ps/1ps -j 2 \
       -Mdir $build/$top --top $top "$@" $cells > $build/$top/build.log 2>&1; then
    echo "FAIL $top (build, see $build/$top/build.log)"
    status=1
    return
  fi
  $build/$top/V$top $RUN_ARGS > $build/$top/run.log 2>&1
  if grep -q "^PASS $top" $build/$top/run.log && ! grep -q "ERROR\|FAIL" $build/$top/run.log; then
    echo "PASS $top"
  else
    echo "FAIL $top (see $build/$top/run.log)"
    status=1
  fi
}

RUN_ARGS="$*"

run host_rx_crossing_tb rtl/offload_pkg.sv rtl/synchronizer.sv rtl/regfile_64x64.sv \
  models/fakeregfile_64x64.sv rtl/host_rx_crossing.sv rtl/host_rx_stream.sv \
  tests/unit/host_rx_crossing_tb.sv
run host_rx_reset_order_tb rtl/offload_pkg.sv rtl/synchronizer.sv rtl/regfile_64x64.sv \
  models/fakeregfile_64x64.sv rtl/host_rx_crossing.sv rtl/host_rx_stream.sv \
  tests/unit/host_rx_reset_order_tb.sv
run register_ring_tb rtl/offload_pkg.sv rtl/synchronizer.sv rtl/sram_128x64.sv \
  models/fakeram7_128x64.sv rtl/register_ring.sv rtl/control_registers.sv \
  rtl/control_crossing.sv rtl/statistics.sv tests/unit/register_ring_tb.sv
run control_crossing_tb rtl/offload_pkg.sv rtl/synchronizer.sv rtl/control_crossing.sv \
  rtl/host_tx_stream.sv tests/unit/control_crossing_tb.sv
run statistics_tb rtl/offload_pkg.sv rtl/sram_128x64.sv models/fakeram7_128x64.sv \
  rtl/statistics.sv tests/unit/statistics_tb.sv
run clock_reset_tb rtl/clock_mux.sv rtl/reset_synchronizer.sv rtl/clock_reset.sv \
  tests/unit/clock_reset_tb.sv

exit $status
