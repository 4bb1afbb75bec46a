#!/usr/bin/env bash
# Pad cell models for Verilator
# Usage: tests/kit_pads.sh FILE, with directed pad pins, because Verilator can't drive the kit model's inout pad from an
# input

set -eu
file=${1:?give the file to write}
mkdir -p "$(dirname "$file")"
{
  echo "// Pad cell models for Verilator, written by tests/kit_pads.sh"
  echo "\`timescale 1ns/10ps"
  echo "module sg13g2_IOPadIn (inout iovdd, inout iovss, inout vdd, inout vss, input pad, output p2c);"
  echo "  assign p2c = pad;"
  echo "endmodule"
  for drive in 4mA 16mA; do
    echo "module sg13g2_IOPadOut$drive (inout iovdd, inout iovss, inout vdd, inout vss, output pad, input c2p);"
    echo "  assign pad = c2p;"
    echo "endmodule"
  done
  for supply in Vdd Vss IOVdd IOVss; do
    echo "module sg13g2_IOPad$supply (inout iovdd, inout iovss, inout vdd, inout vss);"
    echo "endmodule"
  done
} >"$file"
