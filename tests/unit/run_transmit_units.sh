#!/bin/bash
# Builds and runs the unit tests of the transmit path in Verilator, each from a zero and from two
# random start states. Exits 1 unless every run prints PASS.
set -u
cd "$(dirname "$0")/../.."
build=${UNIT_BUILD:-build/unit}
status=0

run() {
  top=$1
  shift
  mkdir -p $build/$top
  if ! verilator --binary --timing -Wno-fatal --timescale 1ps/1ps -j 2 --x-assign unique --x-initial unique \
       -Mdir $build/$top --top $top "$@" > $build/$top/build.log 2>&1; then
    echo "FAIL $top (build, see $build/$top/build.log)"
    status=1
    return
  fi
  for start in zero 1 2; do
    log=$build/$top/run_$start.log
    label="random start, seed $start"
    if [ $start = zero ]; then
      label="zero start"
      $build/$top/V$top > $log 2>&1
    else
      $build/$top/V$top +verilator+rand+reset+2 +verilator+seed+$start > $log 2>&1
    fi
    if grep -q "^PASS $top" $log && ! grep -q "ERROR\|FAIL" $log; then
      echo "PASS $top ($label)"
    else
      echo "FAIL $top ($label, see $log)"
      status=1
    fi
  done
}

run host_tx_crossing_tb rtl/offload_pkg.sv rtl/synchronizer.sv rtl/regfile_64x64.sv \
  models/fakeregfile_64x64.sv rtl/host_tx_stream.sv rtl/host_tx_crossing.sv \
  tests/unit/host_tx_crossing_tb.sv
run staging_buffer_tb rtl/offload_pkg.sv rtl/sram_256x128.sv models/fakeram_256x128.sv \
  rtl/staging_buffer.sv tests/unit/staging_buffer_tb.sv
run tx_path_tb rtl/offload_pkg.sv rtl/sram_256x128.sv models/fakeram_256x128.sv \
  rtl/tx_ingest.sv rtl/staging_buffer.sv rtl/tx_fragmenter.sv tests/unit/tx_path_tb.sv

exit $status
