#!/usr/bin/env bash
# A stage must be redone on new content and never on a new date alone.
set -euo pipefail
level=${1:-bin_slice}
stamp=build/$level/synth/done

make --no-print-directory -s synth-$level > /dev/null
before=$(stat -c %Y.%N "$stamp")

sleep 1
touch $(cat build/$level/synth/rtl.f) constraints/$level.func.sdc tools/synth.tcl
make --no-print-directory -s synth-$level > /dev/null
after=$(stat -c %Y.%N "$stamp")

if [ "$before" = "$after" ]; then
    echo "PASS stamps: new dates on the inputs of $level redid no synthesis"
else
    echo "FAIL stamps: synthesis of $level ran again on new dates alone"
    exit 1
fi
