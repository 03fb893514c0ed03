#!/bin/sh
# Unreset control register case
root=$(cd "$(dirname "$0")/../.." && pwd)
out=$1
if [ -z "$out" ]; then
  echo "usage: xcheck_unreset.sh OUT"
  exit 1
fi
rm -rf "$out"
mkdir -p "$out"
cp "$root"/rtl/*.sv "$out"/

# drop the reset of the word FIFO's count, so word_valid starts and stays unknown
sed -i "0,/^      count <= '0;$/{/^      count <= '0;$/d}" "$out/word_output.sv"
if cmp -s "$root/rtl/word_output.sv" "$out/word_output.sv"; then
  echo "xcheck_unreset: the reset of count was not found in word_output.sv"
  exit 1
fi
echo "xcheck_unreset: count in word_output.sv is no longer reset, in $out"
